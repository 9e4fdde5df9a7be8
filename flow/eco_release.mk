# RELEASE ECO
# Release 1.2 is an ECO on the final routed databases of release 1.1, which the stages of
# flow/flow.mk still build unchanged. Each partition's ECO reads its release database and
# sign-off's extraction of it, in two stages (flow/eco_release.tcl, then flow/eco_hold.tcl
# on sign-off's extraction of the first stage's result), and writes a new final database,
# DEF, netlist and extraction under ECO_DIR/pnr-LEVEL, beside the release's pin order;
# timing views and GDS follow as in the flow.
# The top's own layout stays as released: its ECO folder takes the top's database as it is,
# with the ECO'd partitions' views and GDS beside it. ECO_DIR then holds pnr-LEVEL and
# signoff-LEVEL folders as build/ does, so LAYOUTS=$(ECO_DIR) serves the views, the
# port slack and the hand-off.
ECO_DIR ?= build/eco

# The SRAMs' setup and hold times are taken SRAM_DERATE percent longer, and hold into them
# is repaired SRAM_HOLD_MARGIN (ps) beyond that, for the rerouted nets whose extraction is
# the flow's and no longer sign-off's.
SRAM_HOLD_MARGIN := 1
# Resizing keeps this much setup slack (ps) on every path through a changed cell, judged on
# sign-off's extraction of the start. The engine keeps more: its timing view is written
# from the flow's own extraction, which reads the paths behind its downsized drivers of
# many loads up to 16 ps slower, and the top's sign-off checks the view's minimum period
# (runs/repair-release-1.8.rst, section 3).
ECO_SETUP_GUARD_bank := 10
ECO_SETUP_GUARD_engine := 25
# Each partition takes smaller cells until it fills this share (%) of its outline less the
# SRAMs. The engine's status record store brought its routed cells over 54%.
AREA_RECOVERY_bank := 1
AREA_RECOVERY_engine := 1
ECO_UTILIZATION := 53.8
# A smaller cell's outputs keep their slew (ps) under 80% of the library's 320 ps, for the
# gap between the rerouted nets' extraction and sign-off's. The first ECO, without this,
# had downsized drivers of up to 45 loads to 567 ps at the slow corner.
ECO_MAX_SLEW := 256
# No path through the driver of a smaller cell's input may come within this (ps) of the
# level's worst hold slack. Without it, a scan hop behind a downsized load fell from above
# +2.4 ps to +0.4 ps at sign-off, once the shared net was routed again.
ECO_HOLD_GUARD := 2
# The second stage repairs hold to each level's release 1.1 sign-off figure (ps) and this
# margin beyond it, on sign-off's extraction of the first stage's routed result. The bank
# is repaired to the spare stage's floor instead (HOLD_FLOOR_R12_bank, 3.491 ps), since that
# stage can only slow a driver and adds no cell: at 2.4 ps here, release 1.6's bank kept a
# scan hop driven by a flop at +3.38 ps, and the spare stage stopped on it.
HOLD_FLOOR_bank := 3.5
HOLD_FLOOR_engine := 1.6
ECO_HOLD_MARGIN := 0.5

eco_env = LEVEL=$* DESIGN_NAME=$(DESIGN_NAME_$*) RESULTS_DIR=$(ECO_DIR)/pnr-$* \
  START_DB=build/pnr-$*/6_final.odb START_PARASITICS=$(ECO_DIR)/start-$*/parasitics \
  SDC_FILE=$(SDC_FILE_$*) FUNC_SDC_FILE=$(FUNC_SDC_FILE_$*) SHIFT_SDC_FILE=constraints/$(DESIGN_NAME_$*).shift.sdc \
  SRAM_DERATE=$(SRAM_DERATE) SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) SETUP_GUARD=$(ECO_SETUP_GUARD_$*) \
  AREA_RECOVERY=$(AREA_RECOVERY_$*) AREA_UTILIZATION=$(ECO_UTILIZATION) ECO_MAX_SLEW=$(ECO_MAX_SLEW) ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) \
  HOLD_FLOOR=$(HOLD_FLOOR_$*) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$*)

# $(call eco_stage,SCRIPT,LOG[,VARIABLES]): one stage of the level $* in its ECO folder.
eco_stage = mkdir -p $(ECO_DIR)/pnr-$* $(ECO_DIR)/route-$* && $(eco_env) $(3) $(PNR) -threads $(THREADS) -exit $(1) > $(ECO_DIR)/pnr-$*/$(2).log 2>&1 \
  || { tail -n 30 $(ECO_DIR)/pnr-$*/$(2).log; exit 1; }

$(ECO_DIR)/pnr-%/settings.stamp: FORCE
	@scripts/stamp $@ $(eco_env) $(TOOL_VERSIONS) --

# START
# Sign-off's extraction of a released partition, from a run of its release configuration
# that extracts and times it and judges nothing else.
$(ECO_DIR)/start-%/parasitics/FF.spef: build/pnr-%/6_final.gds build/pnr-%/6_final.def
	mkdir -p $(ECO_DIR)
	signoff run signoff/$(DESIGN_NAME_$*).toml --only parasitics --out $(ECO_DIR)/start-$* > $(ECO_DIR)/start-$*.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/start-$*.log; exit 1; }
	tail -n 1 $(ECO_DIR)/start-$*.log
	for corner in SS FF; do [ -s $(ECO_DIR)/start-$*/parasitics/$$corner.spef ] || { echo "no $$corner.spef"; exit 1; }; done

# PARTITIONS
# First stage: SRAM hold and area, routed (ECO_DIR/route-LEVEL). Second stage: hold after
# routing, on sign-off's extraction of the first stage's result (ECO_DIR/mid-LEVEL),
# which a run of the ECO configuration with its layout folder set to the first stage's
# gives (ECO_DIR/pnr-LEVEL).
$(ECO_DIR)/route-bank/6_final.odb $(ECO_DIR)/route-engine/6_final.odb: $(ECO_DIR)/route-%/6_final.odb: build/pnr-%/6_final.odb \
  $(ECO_DIR)/start-%/parasitics/FF.spef $$(call sum,flow/eco_release.tcl flow/eco_common.tcl flow/setup.tcl $$(FUNC_SDC_FILE_$$*) \
  $$(SDC_FILE_$$*) constraints/$$(DESIGN_NAME_$$*).shift.sdc) $(ECO_DIR)/pnr-%/settings.stamp
	$(call eco_stage,flow/eco_release.tcl,6_eco,CORNERS="$(TREE_CORNERS)" RESULTS_DIR=$(ECO_DIR)/route-$*)
	grep -E '^eco: [0-9]|^eco: start|^eco: slew|^eco: cell|^final' $(ECO_DIR)/pnr-$*/6_eco.log

$(ECO_DIR)/mid-%/parasitics/FF.spef: $(ECO_DIR)/route-%/6_final.odb
	signoff run signoff/$(DESIGN_NAME_$*)_eco.toml -D layout=$(ECO_DIR)/route-$* --only parasitics --out $(ECO_DIR)/mid-$* \
	  > $(ECO_DIR)/mid-$*.log 2>&1 || { tail -n 20 $(ECO_DIR)/mid-$*.log; exit 1; }
	tail -n 1 $(ECO_DIR)/mid-$*.log
	for corner in SS FF; do [ -s $(ECO_DIR)/mid-$*/parasitics/$$corner.spef ] || { echo "no $$corner.spef"; exit 1; }; done

$(ECO_DIR)/pnr-bank/6_final.odb $(ECO_DIR)/pnr-engine/6_final.odb: $(ECO_DIR)/pnr-%/6_final.odb: $(ECO_DIR)/route-%/6_final.odb \
  $(ECO_DIR)/mid-%/parasitics/FF.spef $$(call sum,flow/eco_hold.tcl flow/eco_common.tcl)
	$(call eco_stage,flow/eco_hold.tcl,6_eco_hold,CORNERS="$(TREE_CORNERS)" START_DB=$(ECO_DIR)/route-$*/6_final.odb \
	  START_PARASITICS=$(ECO_DIR)/mid-$*/parasitics)
	grep -E '^eco: [0-9]|^eco: routed|^eco: nothing|^final' $(ECO_DIR)/pnr-$*/6_eco_hold.log
	cp -p build/pnr-$*/1_floorplan_pins.csv $(@D)/

# TOP
# The top's database, DEF, netlist, extraction and pin order as released.
$(ECO_DIR)/pnr-top/6_final.odb: build/pnr-top/6_final.odb build/pnr-top/6_final.def build/pnr-top/6_final.v
	mkdir -p $(@D)
	for file in 6_final.def 6_final.v 6_final.spef 1_floorplan_pins.csv 6_final.odb; do cp -p build/pnr-top/$$file $(@D)/$$file; done
	touch $@

# The top's views are written with the ECO'd partitions' views.
$(ECO_DIR)/pnr-top/7_abstract.stamp: $(ECO_DIR)/pnr-bank/7_abstract.stamp $(ECO_DIR)/pnr-engine/7_abstract.stamp

$(ECO_DIR)/pnr-%/6_final.def $(ECO_DIR)/pnr-%/6_final.v: $(ECO_DIR)/pnr-%/6_final.odb ;

# GDS AND VIEWS
$(ECO_DIR)/pnr-top/6_final.gds: $(ECO_DIR)/pnr-bank/6_final.gds $(ECO_DIR)/pnr-engine/6_final.gds \
  $(ECO_DIR)/pnr-bank/7_abstract.stamp $(ECO_DIR)/pnr-engine/7_abstract.stamp

$(ECO_DIR)/pnr-%/6_final.gds: $(ECO_DIR)/pnr-%/6_final.def $$(call sum,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LAYOUT_LEFS) $(subst build/,$(ECO_DIR)/,$(PARTITION_LEFS_$*))" \
	  -rd gds="$(CELL_GDS) $(subst build/,$(ECO_DIR)/,$(PARTITION_GDS_$*))" \
	  > $(ECO_DIR)/pnr-$*/6_gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/pnr-$*/6_gds.log; exit 1; }
	grep '^gds:' $(ECO_DIR)/pnr-$*/6_gds.log

$(ECO_DIR)/pnr-%/7_abstract.stamp: $(ECO_DIR)/pnr-%/6_final.odb $$(call sum,flow/abstract.tcl)
	$(call eco_stage,flow/abstract.tcl,7_abstract_slow,CORNER=slow)
	$(call eco_stage,flow/abstract.tcl,7_abstract_typical,CORNER=typical)
	$(call eco_stage,flow/abstract.tcl,7_abstract_fast,CORNER=fast)
	touch $@

eco-layouts: $(foreach level,bank engine top,$(ECO_DIR)/pnr-$(level)/6_final.gds $(ECO_DIR)/pnr-$(level)/7_abstract.stamp)

.PRECIOUS: $(ECO_DIR)/pnr-%/settings.stamp $(ECO_DIR)/start-%/parasitics/FF.spef $(ECO_DIR)/pnr-%/6_final.odb \
  $(ECO_DIR)/route-%/6_final.odb $(ECO_DIR)/mid-%/parasitics/FF.spef \
  $(ECO_DIR)/pnr-%/6_final.def $(ECO_DIR)/pnr-%/6_final.v $(ECO_DIR)/pnr-%/6_final.gds $(ECO_DIR)/pnr-%/7_abstract.stamp
.PHONY: eco-layouts

# PICTURES
runs/release-1.2-%.png: $(ECO_DIR)/pnr-%/6_final.def flow/image.tcl
	$(call draw_layout,$(ECO_DIR)/pnr-$*,6_final)

eco-images: $(foreach level,bank engine top,runs/release-1.2-$(level).png)
.PHONY: eco-images
