SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all
.SECONDEXPANSION:

include tools/tools.mk

# RELEASES
# A release's layouts are built in three stages: the flow (flow/flow.mk, build/pnr-LEVEL),
# the ECO that repairs hold into the SRAMs and recovers area (flow/eco_release.mk, ECO_DIR)
# and the spare stage (flow/spare.mk, SPARE_DIR), whose layouts are the ones released.
# LAYOUTS names the folder whose layouts and sign-off runs the views, checks and hand-off
# read. RELEASE_DESIGN is the top's design description, whose RTL the reset check and the
# access test simulate. Release 1.5 and the releases before it, with their ECO and
# metal-only scripts (flow/r14.*, flow/r15*, flow/masks*.mk, tests/r15.mk), build and sign
# off at commit 3808aa9.
ECO_DIR ?= build/eco
SPARE_DIR ?= build/spare
LAYOUTS ?= $(SPARE_DIR)
RELEASE_DESIGN ?= design.json

# LEVELS
# The top is built with the partitions as black boxes, and each partition on its own.
LEVELS := trex trex_engine trex_bank
design_trex := design.json
design_trex_engine := designs/trex_engine.json
design_trex_bank := designs/trex_bank.json
boxes_trex := trex_engine,trex_bank
# In a recipe, $(call rtl,LEVEL) sets the shell variable files, and fails where a named file is missing.
rtl = files=$$(python3 scripts/design_files.py $(design_$(1)))

# The layout stages name levels by their short names.
short_trex := top
short_trex_engine := engine
short_trex_bank := bank

all: synth

# SYNTHESIS
synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)

synth-%: build/synth/%/synth.v ;

build/synth/%/inputs.stamp: FORCE
	@$(call rtl,$*) && scripts/stamp $@ $(TOOL_VERSIONS) $* $(boxes_$*) -- $$files $(design_$*) constraints/$*.func.sdc tools/synth.tcl $(SLOW_LIBS)

# A netlist that comes out the same keeps its old date, so the layout stages behind it stand,
# and so does the stamp of its inputs, so that the next make does not synthesize it again.
build/synth/%/synth.v: build/synth/%/inputs.stamp
	[ ! -f $@ ] || cp -p $@ $@.before
	$(call rtl,$*) && $(call synthesize,$*,build/synth/$*,constraints/$*.func.sdc,$(boxes_$*),$$files) > build/synth/$*/synth.log 2>&1 \
	  || { tail -n 30 build/synth/$*/synth.log; exit 1; }
	if cmp -s $@ $@.before; then touch -r $@.before $@; touch -r $@.before $<; fi
	rm -f $@.before
	grep -E 'FLOW-04[0-2]|PROOF-001' build/synth/$*/synth.log

# One row a level for the synthesis record, with the commit of the RTL.
synthesis-record: synth
	python3 scripts/synthesis_record.py runs/synthesis.csv $(LEVELS)

# LAYOUT
-include flow/flow.mk
-include flow/margins.mk
-include flow/eco_release.mk
-include flow/spare.mk

# The placed layout as DEF and netlist, for the early sign-off run and for equivalence.
build/pnr-%/4_place.def: build/pnr-%/4_place.odb $$(call sum,scripts/export_layout.tcl)
	LAYOUT=build/pnr-$*/4_place $(PNR) -threads $(THREADS) -exit scripts/export_layout.tcl > build/pnr-$*/4_place_export.log 2>&1 \
	  || { tail -n 30 build/pnr-$*/4_place_export.log; exit 1; }

build/pnr-%/4_place.v: build/pnr-%/4_place.def ;

# The placed layout under each sign-off mode: an unconstrained end, a name that matches
# nothing, an illegal macro or an unconnected supply fails.
placement-check-%: build/pnr-%/4_place.odb scripts/check_placed.tcl
	for mode in func shift; do \
	  log=build/pnr-$*/4_place_check_$$mode.log; \
	  $(pnr_env) SDC=constraints/$(DESIGN_NAME_$*).$$mode.sdc LAYOUT=build/pnr-$*/4_place \
	    $(PNR) -threads $(THREADS) -exit scripts/check_placed.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  if grep -E 'not found|does nothing|matches nothing' $$log; then exit 1; fi; \
	done

# EQUIVALENCE
# The last netlist of the layout flow against the RTL, with scan held off.
equivalence-%: build/pnr-$$(short_$$*)/4_place.v
	rm -rf build/equivalence/$*
	mkdir -p build/equivalence/$*/in/net
	$(call rtl,$*) && $(call equivalence_reference,$*,build/equivalence/$*/in/ref.v,$$files) > build/equivalence/$*/reference.log 2>&1 \
	  || { tail -n 30 build/equivalence/$*/reference.log; exit 1; }
	python3 scripts/strip_ports.py $< build/equivalence/$*/in/net/net.v $* scan_out
	cp -r build/synth/$*/hints build/equivalence/$*/in/hints
	$(call equivalence_job,$*,build/equivalence/$*)
	$(call equivalence,build/equivalence/$*) > build/equivalence/$*/run.log 2>&1 \
	  || { tail -n 30 build/equivalence/$*/run.log; exit 1; }
	tail -n 3 build/equivalence/$*/run.log

# VIEWS
# The text views that integration reads first (LEF, Liberty, SDC, pin order and port budgets)
# are built from the layouts under LAYOUTS into VIEWS_BUILD, and `make views` copies them into
# views/, where sign-off compares them with the ones just built. LAYOUTS holds pnr-LEVEL and
# signoff-LEVEL folders.
VIEWS_BUILD ?= $(LAYOUTS)/views
HANDOFF ?= build/handoff
VIEW_CORNERS := slow typical fast
layout_of = $(LAYOUTS)/pnr-$(short_$(1))

$(VIEWS_BUILD)/%/views.stamp: $$(call layout_of,$$*)/7_abstract.stamp \
  $$(call sum,constraints/$$*.func.sdc constraints/$$*.shift.sdc flow/setup.tcl scripts/write_constraints.tcl scripts/views.py scripts/spare_list.py)
	rm -rf $(@D)
	mkdir -p $(@D)/timer
	for mode in func shift; do \
	  LEVEL=$(short_$*) DESIGN_NAME=$* RESULTS_DIR=$(call layout_of,$*) CORNERS="$(VIEW_CORNERS)" \
	    SDC=constraints/$*.$$mode.sdc OUT=$(@D)/timer/$*.$$mode.sdc \
	    $(PNR) -threads $(THREADS) -exit scripts/write_constraints.tcl > $(@D)/timer/$$mode.log 2>&1 \
	    || { tail -n 30 $(@D)/timer/$$mode.log; exit 1; }; \
	done
	python3 scripts/views.py --design $* --layout $(call layout_of,$*) --timer $(@D)/timer --out $(@D)
	[ ! -f $(call layout_of,$*)/spares.csv ] || python3 scripts/spare_list.py --def $(call layout_of,$*)/6_final.def \
	  --spares $(call layout_of,$*)/spares.csv --out $(@D)/$*.spares.csv
	touch $@

views-build: $(foreach level,$(LEVELS),$(VIEWS_BUILD)/$(level)/views.stamp)

# views/ holds the release's views, views/1.6 to views/1.1 the earlier releases'. Each
# level's views include its list of spare cells, each free, taken or a tie cell.
VIEWS_DIR ?= views

views: views-build
	for level in $(LEVELS); do \
	  rm -rf $(VIEWS_DIR)/$$level; \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp $(VIEWS_BUILD)/$$level/*.lef $(VIEWS_BUILD)/$$level/*.lib $(VIEWS_BUILD)/$$level/*.sdc $(VIEWS_BUILD)/$$level/*.csv $(VIEWS_DIR)/$$level/; \
	done
	git status --short $(VIEWS_DIR)

# PORT SLACK
# Worst setup slack at the slow corner through each partition port group: inside each
# partition against its own budgets, and across the crossing in the top's timing with the
# partitions' views. The doc on constraints quotes these figures.
port_groups_bank := reset rst_n fill fill_* configuration cfg_* events evt_* requests req_* responses rsp_* scan scan_*
port_groups_engine := reset rst_n seeds trk_* configuration cfg_* events evt_* requests req_* responses rsp_* results res_* scan scan_*
port_groups_top := $(foreach group,reset:rst_n fill:fill_* configuration:cfg_* events:evt_* requests:req_* responses:rsp_* scan:scan_*,\
    bank_$(word 1,$(subst :, ,$(group))) u_bank*/$(word 2,$(subst :, ,$(group)))) \
  $(foreach group,reset:rst_n seeds:trk_* configuration:cfg_* events:evt_* requests:req_* responses:rsp_* results:res_* scan:scan_*,\
    engine_$(word 1,$(subst :, ,$(group))) u_engine/$(word 2,$(subst :, ,$(group))))

PORT_SLACK ?= build/port-slack

port-slack: $(foreach level,bank engine top,port-slack-$(level))

port-slack-%: scripts/port_slack.tcl
	mkdir -p $(PORT_SLACK)
	LEVEL=$* DESIGN_NAME=$(DESIGN_NAME_$*) RESULTS_DIR=$(LAYOUTS)/pnr-$* CORNER=slow SPEF=$(LAYOUTS)/signoff-$*/parasitics/SS.spef \
	  SDC=constraints/$(DESIGN_NAME_$*).func.sdc PORT_GROUPS='$(port_groups_$*)' \
	  $(PNR) -threads $(THREADS) -exit scripts/port_slack.tcl > $(PORT_SLACK)/$*.log 2>&1 \
	  || { tail -n 30 $(PORT_SLACK)/$*.log; exit 1; }
	grep '^port_slack' $(PORT_SLACK)/$*.log

# SIGN-OFF
# Early runs judge each level's constraints: the bank on its placed DEF, the others on their netlists.
early: early-trex early-trex_engine early-trex_bank

early-trex_bank: build/pnr-bank/4_place.def
	signoff run signoff/trex_bank_r18.toml --early $< --out build/early-trex_bank

early-%: build/synth/%/synth.v
	signoff run signoff/$*_r18.toml --early $< --out build/early-$*

# Whole runs, partitions first, since the top's level check needs their passes, then the
# project's own scripts: flat timing and clock figures over both levels, the layout targets,
# the scan shift simulation, the reset check, the access test, the SRAM margin and the
# gated SRAM wrapper's unit test.
project_checks := flat-timing clock-report check-targets scan-sim reset-check access sram-margin unit-sram-gate

signoff_out_trex_r18 := $(SPARE_DIR)/signoff-top
signoff_out_trex_engine_r18 := $(SPARE_DIR)/signoff-engine
signoff_out_trex_bank_r18 := $(SPARE_DIR)/signoff-bank

signoff: signoff-trex_r18
	$(MAKE) --no-print-directory $(project_checks)

signoff-trex_r18: signoff-trex_engine_r18 signoff-trex_bank_r18 $(SPARE_DIR)/pnr-top/6_final.gds $(SPARE_DIR)/pnr-top/7_abstract.stamp \
  build/synth/trex/synth.v $(VIEWS_BUILD)/trex/views.stamp
signoff-trex_engine_r18: $(SPARE_DIR)/pnr-engine/6_final.gds build/synth/trex_engine/synth.v $(VIEWS_BUILD)/trex_engine/views.stamp
signoff-trex_bank_r18: $(SPARE_DIR)/pnr-bank/6_final.gds build/synth/trex_bank/synth.v $(VIEWS_BUILD)/trex_bank/views.stamp

# SIGNOFF_ARGS adds options to every run, such as --release or --record.
signoff-%:
	signoff run signoff/$*.toml -D views_build=$(VIEWS_BUILD) --out $(signoff_out_$*) $(SIGNOFF_ARGS)

# PICTURES
# The release's layouts as routed.
runs/release-1.8-%.png: $(SPARE_DIR)/pnr-%/6_final.def flow/image.tcl
	$(call draw_layout,$(SPARE_DIR)/pnr-$*,6_final)

release-images: $(foreach level,bank engine top,runs/release-1.8-$(level).png)

# HAND-OFF
# GDS, netlist and SPEF at each corner of every level from its sign-off run, beside the
# views, the list of spare cells, each level's static IR drop report, and the flat timing
# and clock reports over both levels. The hand-off takes the runs that `make signoff` left
# and runs none again: each level's report must say PASS and be newer than its GDS, and
# each flat report must end in PASS and be newer than every level's GDS, or nothing is
# gathered.
handoff_ready = python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" $(1) \
  || { echo "handoff: $(1) is missing or does not say PASS"; exit 1; }; \
  [ $(1) -nt $(2) ] || { echo "handoff: $(1) is older than $(2), the layout it judged"; exit 1; }

flat_ready = tail -n 1 $(1) 2>/dev/null | grep -q '^flat: PASS' || { echo "handoff: $(1) is missing or does not end in PASS"; exit 1; }; \
  $(foreach level,$(LEVELS),[ $(1) -nt $(LAYOUTS)/pnr-$(short_$(level))/6_final.gds ] \
    || { echo "handoff: $(1) is older than $(LAYOUTS)/pnr-$(short_$(level))/6_final.gds"; exit 1; };) true

FLAT_REPORTS := build/flat/timing.txt build/flat/clock.txt

handoff:
	$(foreach level,$(LEVELS),$(call handoff_ready,$(LAYOUTS)/signoff-$(short_$(level))/report.json,$(LAYOUTS)/pnr-$(short_$(level))/6_final.gds);)
	$(foreach report,$(FLAT_REPORTS),$(call flat_ready,$(report));)
	$(MAKE) --no-print-directory handoff-files

handoff-files: views-build
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	  short=$$(case $$level in trex) echo top;; trex_engine) echo engine;; trex_bank) echo bank;; esac); \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(LAYOUTS)/pnr-$$short/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(LAYOUTS)/signoff-$$short/layout/final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in SS TT FF; do cp $(LAYOUTS)/signoff-$$short/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef; done; \
	  cp $(VIEWS_BUILD)/$$level/*.lef $(VIEWS_BUILD)/$$level/*.lib $(VIEWS_BUILD)/$$level/*.sdc $(VIEWS_BUILD)/$$level/*.csv $(HANDOFF)/$$level/; \
	  python3 scripts/ir_report.py $(LAYOUTS)/signoff-$$short > $(HANDOFF)/$$level/$$level.ir.txt; \
	done
	mkdir -p $(HANDOFF)/flat
	cp build/flat/timing.txt $(HANDOFF)/flat/flat_timing.txt
	cp build/flat/clock.txt $(HANDOFF)/flat/clock.txt
	ls -l $(HANDOFF)/*

design-check:
	signoff run signoff/trex_r18.toml --only lock,design --out build/design-check

# The sources alone: the bench, its coverage and its mutants.
bench-check:
	signoff run signoff/trex_r18.toml --only lock,design,bench,coverage,mutants --out build/bench-check

lock:
	signoff lock

# TESTS
-include tests/tests.mk
-include tests/unit/sram_gate/rules.mk
-include tests/records/rules.mk
-include tests/crossbar/rules.mk
-include tests/scan/scan.mk

# The project's own tests beside the sign-off bench: the gate access of every bank, the
# unit tests of each level, the four-state reset check, the gated SRAM wrapper's unit test
# and the directed runs of the whole design.
test: access unit-tests reset-check unit-sram-gate records-tests crossbar-tests

# Four-state simulation from an unknown start: no control output of any level may be
# unknown once the reset has acted.
reset-check:
	mkdir -p build/reset-check
	files=$$(python3 scripts/design_files.py $(RELEASE_DESIGN)) && $(call simulate,trex_reset_tb,tests/reset/trex_reset_tb.sv $$files tb/models/*.sv,) > build/reset-check/run.log 2>&1 \
	  || { tail -n 20 build/reset-check/run.log; exit 1; }
	tail -n 2 build/reset-check/run.log

unit-tests:
	bash tests/unit/top/run.sh
	bash tests/unit/bank/run.sh
	bash tests/unit/engine/run.sh

# CI
ci:
	scripts/ci_steps.sh

FORCE:

.PRECIOUS: build/synth/%/synth.v build/synth/%/inputs.stamp build/pnr-%/4_place.def build/pnr-%/4_place.v $(VIEWS_BUILD)/%/views.stamp
.PHONY: all synth synthesis-record early signoff release-images design-check bench-check lock test unit-tests reset-check views-build views port-slack handoff handoff-files ci FORCE
