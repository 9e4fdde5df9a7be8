SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all
.SECONDEXPANSION:

include tools/tools.mk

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

# A netlist that comes out the same keeps its old date, so the layout stages behind it stand.
build/synth/%/synth.v: build/synth/%/inputs.stamp
	[ ! -f $@ ] || cp -p $@ $@.before
	$(call rtl,$*) && $(call synthesize,$*,build/synth/$*,constraints/$*.func.sdc,$(boxes_$*),$$files) > build/synth/$*/synth.log 2>&1 \
	  || { tail -n 30 build/synth/$*/synth.log; exit 1; }
	if cmp -s $@ $@.before; then touch -r $@.before $@; fi
	rm -f $@.before
	grep -E 'FLOW-04[0-2]|PROOF-001' build/synth/$*/synth.log

# One row a level for the synthesis record, with the commit of the RTL.
synthesis-record: synth
	python3 scripts/synthesis_record.py runs/synthesis.csv $(LEVELS)

# LAYOUT
-include flow/flow.mk

# The placed layout as DEF and netlist, for the early sign-off run and for equivalence.
build/pnr-%/4_place.def build/pnr-%/4_place.v: build/pnr-%/4_place.odb scripts/export_layout.tcl
	LAYOUT=build/pnr-$*/4_place $(PNR) -threads $(THREADS) -exit scripts/export_layout.tcl > build/pnr-$*/4_place_export.log 2>&1 \
	  || { tail -n 30 build/pnr-$*/4_place_export.log; exit 1; }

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

# SIGN-OFF
# Early runs judge each level's constraints: the bank on its placed DEF, the others on their netlists.
early: early-trex early-trex_engine early-trex_bank

early-trex_bank: build/pnr-bank/4_place.def
	signoff run signoff/trex_bank.toml --early $<

early-%: build/synth/%/synth.v
	signoff run signoff/$*.toml --early $<

# Whole runs, partitions first, since the top's level check needs their passes, then the
# project's own scripts: flat timing and clock figures over both levels, the layout targets
# and the scan shift simulation.
signoff_out_trex := build/signoff-top
signoff_out_trex_engine := build/signoff-engine
signoff_out_trex_bank := build/signoff-bank

signoff: signoff-trex
	$(MAKE) --no-print-directory flat-timing clock-report check-targets scan-sim

signoff-trex: signoff-trex_engine signoff-trex_bank build/pnr-top/6_final.gds
signoff-trex_engine: build/pnr-engine/6_final.gds build/synth/trex_engine/synth.v
signoff-trex_bank: build/pnr-bank/6_final.gds build/synth/trex_bank/synth.v

signoff-%:
	signoff run signoff/$*.toml --out $(signoff_out_$*)

# HAND-OFF
# GDS, LEF, Liberty, netlist, SPEF and SDC of every level, gathered from the signed-off
# layouts and the sign-off runs' extraction.
HANDOFF := build/handoff

handoff: signoff
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in trex trex_engine trex_bank; do \
	  short=$$(case $$level in trex) echo top;; trex_engine) echo engine;; trex_bank) echo bank;; esac); \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/pnr-$$short/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/signoff-$$short/layout/final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in SS TT FF; do cp build/signoff-$$short/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
	for level in trex_engine trex_bank; do \
	  short=$${level#trex_}; \
	  cp build/pnr-$$short/$$level.lef build/pnr-$$short/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	ls -R $(HANDOFF)

design-check:
	signoff run signoff/trex.toml --only lock,design

# The sources alone: the bench, its coverage and its mutants.
bench-check:
	signoff run signoff/trex.toml --only lock,design,bench,coverage,mutants

lock:
	signoff lock

# TESTS
-include tests/tests.mk
-include tests/scan/scan.mk

# The project's own tests beside the sign-off bench: the gate access of every bank and
# the unit tests of each level.
test: access unit-tests reset-check

# Four-state simulation from an unknown start: no control output of any level may be
# unknown once the reset has acted.
reset-check:
	mkdir -p build/reset-check
	$(call rtl,trex) && $(call simulate,trex_reset_tb,tests/reset/trex_reset_tb.sv $$files tb/models/*.sv,) > build/reset-check/run.log 2>&1 \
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

.PRECIOUS: build/synth/%/synth.v build/synth/%/inputs.stamp build/pnr-%/4_place.def build/pnr-%/4_place.v
.PHONY: all synth synthesis-record early signoff design-check bench-check lock test unit-tests reset-check handoff ci FORCE
