# Layout stages of the bank, the engine and the top, each in build/pnr-LEVEL, with PNR and
# OPENROAD_GUI from tools/tools.mk.

THREADS ?= 4
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# LEVELS
DESIGN_NAME_bank := trex_bank
DESIGN_NAME_engine := trex_engine
DESIGN_NAME_top := trex

SYNTH_NETLIST_bank ?= build/synth/trex_bank/synth.v
SYNTH_NETLIST_engine ?= build/synth/trex_engine/synth.v
SYNTH_NETLIST_top ?= build/synth/trex/synth.v

SDC_FILE_bank ?= constraints/trex_bank.flow.sdc
SDC_FILE_engine ?= constraints/trex_engine.flow.sdc
SDC_FILE_top ?= constraints/trex.flow.sdc

# Placement is judged in functional mode, with scan_en held low.
FUNC_SDC_FILE_bank ?= constraints/trex_bank.func.sdc
FUNC_SDC_FILE_engine ?= constraints/trex_engine.func.sdc
FUNC_SDC_FILE_top ?= constraints/trex.func.sdc

# FLOORPLAN
# Partitions are sized for CORE_UTILIZATION of the area beside their SRAMs once scan, the
# clock tree and repair have grown the synthesized cells by CELL_GROWTH. The bank's
# CORE_ASPECT_RATIO is height over width, the die's DIE_ASPECT width over height, and the
# engine takes the width of the column west of the banks.
CORE_UTILIZATION := 54
# The growth is measured on the routed levels: both partitions' routed cells came to about
# 1.05 times their scan netlists.
CELL_GROWTH_bank := 1.04
CELL_GROWTH_engine := 1.04
CELL_GROWTH_top := 1.15
CORE_ASPECT_RATIO_bank := 1.05
# Outlines fixed at RTL freeze (f00a377): width and height in um.
FROZEN_OUTLINE_bank := 106.704 112.320
FROZEN_OUTLINE_engine := 72.144 162.000
DIE_ASPECT := 1.3
CHANNEL_WIDTH := 11.88
MACRO_HALO := 2.16 1.08

# ROUTING LAYERS
MIN_ROUTING_LAYER := M2
MIN_CLK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER_bank := M5
MAX_ROUTING_LAYER_engine := M6
MAX_ROUTING_LAYER_top := M7

# SLEW MARGIN
# Repair after global routing leaves this share (%) of the slew and capacitance limits
# free. At 55% utilization the bank's written-flag selects came out of detailed routing
# up to 42% over the slew limit on 17 pins, and with 30% left free still 25% over on 2,
# against their global-route estimate.
SLEW_MARGIN_bank := 50
SLEW_MARGIN_engine := 0
SLEW_MARGIN_top := 0

# PLACEMENT
# The bank spreads its cells wider: at 0.70 and 54% utilization its written-flag reads,
# which fan out from the request's bin to flags all over the logic, detoured in routing and
# missed setup by 159 ps; at 0.60 they met it.
PLACE_DENSITY_bank := 0.60
PLACE_DENSITY_engine := 0.70
PLACE_DENSITY_top := 0.60
# Timing-driven placement repairs at overflows of 0.3 and 0.18 and keeps the buffers of the
# passes at or under PLACE_KEEP_REPAIR; 0 only weights nets by timing. The engine gave up
# 118.6 um2 of such buffers, and its tree stage met setup without them. The bank keeps the
# pass at 0.18: without any, its written-flag selects and SRAM data inputs were placed
# unbuffered, repair after global routing added 35 um2 for slew and 58 um2 for hold, and
# the routed bank missed setup by 5.5 ps; the pass at 0.3 buffers wires between cells that
# are still clumped (runs/area-recovery.rst).
PLACE_KEEP_REPAIR_bank := 0.2
PLACE_KEEP_REPAIR_engine := 0
PLACE_KEEP_REPAIR_top := 1

# CLOCK TREE
# The tree is built of LVT buffers and timed at the slow and fast corners together, so that
# hold is repaired where it binds. The SRAMs' 50 ps of hold is in their views, and the
# margins allow for the gap between the estimate and extraction. The skew bound (ps) keeps
# the builder from spending skew on timing: without it the bank's tree had 26 ps of skew
# against 16.7, and 2.4 ps less hold.
TREE_CORNERS := slow fast
CLOCK_WIRE_LAYER := M5
CTS_BUFFERS := x4 x6f x8 x12f
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 30
CTS_ARGS ?= -max_skew 40
# At the top the tree is built for balance alone (-no_timing). Built with an eye on the
# data paths it had put the top's own flops 20 to 40 ps ahead of the banks', and the
# engine's 10 to 20 ps, on any small change of the partitions (CTS-0912 read a tree skew
# of 45.2 ps on one build and 14.9 ps on the one before); -may_skew 0 changed nothing. The
# top meets setup with over 60 ps to spare, so no path there needs skew
# (runs/area-recovery.rst, "Clock").
CTS_ARGS_top ?= -max_skew 40 -no_timing
SETUP_MARGIN := 5
# The flow repairs hold to this margin (ps) beyond the constraints, which already hold
# sign-off's 8 ps of hold uncertainty. It covers the gap between the flow's estimate and
# sign-off's extraction, which was 0.6 ps at most at release 1.0 (routed flow hold 8.5 and
# 9.2 ps, sign-off 9.0 and 8.6 ps in the engine and the bank). A margin of 10 ps took most
# of the hold buffers, 1,277 of the engine's 1,881 before scan inputs
# (runs/area-recovery.rst, lines E5 and B2).
HOLD_MARGIN := 4
# The hold ECO on the routed database repairs the ends under this margin (ps), judged on
# the extraction, which matched sign-off within 0.6 ps at release 1.0.
HOLD_ECO_MARGIN := 2

# ROUTING
# The platform's adjustment of 0.25 on every routing layer.
ROUTING_LAYER_ADJUSTMENT := 0.25

pnr_env = LEVEL=$* DESIGN_NAME=$(DESIGN_NAME_$*) RESULTS_DIR=build/pnr-$* \
  SYNTH_NETLIST=$(SYNTH_NETLIST_$*) SDC_FILE=$(SDC_FILE_$*) FUNC_SDC_FILE=$(FUNC_SDC_FILE_$*) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) CELL_GROWTH=$(CELL_GROWTH_$*) \
  CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO_$*) FROZEN_OUTLINE="$(FROZEN_OUTLINE_$*)" DIE_ASPECT=$(DIE_ASPECT) CHANNEL_WIDTH=$(CHANNEL_WIDTH) MACRO_HALO="$(MACRO_HALO)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$*) PLACE_DENSITY=$(PLACE_DENSITY_$*) \
  PLACE_KEEP_REPAIR=$(PLACE_KEEP_REPAIR_$*)

# $(call pnr_stage,SCRIPT,LOG[,VARIABLES]): runs one stage of the level $* and keeps its log.
pnr_stage = mkdir -p build/pnr-$* && $(pnr_env) $(3) $(PNR) -threads $(THREADS) -exit $(1) > build/pnr-$*/$(2).log 2>&1 \
  || { tail -n 30 build/pnr-$*/$(2).log; exit 1; }

# SOURCES BY CONTENT
# A stage depends on its scripts and constraints through $(call sum,FILES): one stamp a file
# under build/sums, which changes only when the file's content does. A new checkout then
# redoes no stage whose inputs read the same.
sum = $(patsubst %,build/sums/%.sum,$(1))

build/sums/%.sum: FORCE
	@scripts/stamp $@ -- $*

# The top is floorplanned around the routed partitions' abstracts.
build/pnr-top/1_floorplan.odb: build/pnr-bank/7_abstract.stamp build/pnr-engine/7_abstract.stamp

# STAGES
build/pnr-engine/1_floorplan.odb: build/pnr-bank/1_floorplan.odb

# The settings of a level, as a stamp that changes only with their values, so that a
# changed setting redoes the level from its floorplan.
build/pnr-%/settings.stamp: FORCE
	@scripts/stamp $@ $(pnr_env) $(TREE_CORNERS) $(CLOCK_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
	  $(CTS_CLUSTER_DIAMETER) $(or $(CTS_ARGS_$*),$(CTS_ARGS)) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_ECO_MARGIN) $(ROUTING_LAYER_ADJUSTMENT) \
	  $(SLEW_MARGIN_$*) $(TOOL_VERSIONS) --

build/pnr-%/1_floorplan.odb: $$(SYNTH_NETLIST_$$*) $$(call sum,$$(SDC_FILE_$$*) flow/setup.tcl flow/floorplan.tcl) build/pnr-%/settings.stamp
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan)
	grep '^floorplan:' build/pnr-$*/1_floorplan.log

# The stage writes the pin order beside its database. A file that a stage writes beside its
# database is made by the database's rule alone: as a second target of a pattern rule, make
# ran the whole rule again when it met that file after a stamp had been remade.
build/pnr-%/1_floorplan_pins.csv: build/pnr-%/1_floorplan.odb ;

build/pnr-%/2_scan.odb: build/pnr-%/1_floorplan.odb $$(call sum,flow/scan.tcl)
	$(call pnr_stage,flow/scan.tcl,2_scan)
	grep '^scan:' build/pnr-$*/2_scan.log

build/pnr-%/3_pdn.odb: build/pnr-%/2_scan.odb $$(call sum,flow/pdn.tcl)
	$(call pnr_stage,flow/pdn.tcl,3_pdn)

build/pnr-%/4_place.odb: build/pnr-%/3_pdn.odb $$(call sum,flow/place.tcl $$(FUNC_SDC_FILE_$$*))
	$(call pnr_stage,flow/place.tcl,4_place)
	grep -E '^scan:|^mode|^Design area' build/pnr-$*/4_place.log

build/pnr-%/5_cts.odb: build/pnr-%/4_place.odb $$(call sum,flow/cts.tcl $$(FUNC_SDC_FILE_$$*))
	$(call pnr_stage,flow/cts.tcl,5_cts,CORNERS="$(TREE_CORNERS)" CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	  CTS_BUFFERS="$(CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	  CTS_ARGS="$(or $(CTS_ARGS_$*),$(CTS_ARGS))" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN))
	grep -E '^mode' build/pnr-$*/5_cts.log

build/pnr-%/6_route.odb: build/pnr-%/5_cts.odb $$(call sum,flow/route.tcl)
	$(call pnr_stage,flow/route.tcl,6_route,CORNERS="$(TREE_CORNERS)" ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SLEW_MARGIN=$(SLEW_MARGIN_$*))
	grep -E '^global route|^routed' build/pnr-$*/6_route.log

build/pnr-%/6_final.odb: build/pnr-%/6_route.odb $$(call sum,flow/eco.tcl)
	$(call pnr_stage,flow/eco.tcl,6_eco,CORNERS="$(TREE_CORNERS)" HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN))
	grep -E '^eco:|^final' build/pnr-$*/6_eco.log

build/pnr-%/6_final.def build/pnr-%/6_final.v: build/pnr-%/6_final.odb ;

# The layout is streamed with the platform's layer map, each cell an instance of its own
# GDS. The top takes the partitions' abstracts and GDS as well.
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach flavor,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
PARTITION_LEFS_top := build/pnr-bank/trex_bank.lef build/pnr-engine/trex_engine.lef
PARTITION_GDS_top := build/pnr-bank/6_final.gds build/pnr-engine/6_final.gds

build/pnr-top/6_final.gds: build/pnr-bank/6_final.gds build/pnr-engine/6_final.gds

build/pnr-%/6_final.gds: build/pnr-%/6_final.def $$(call sum,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LAYOUT_LEFS) $(PARTITION_LEFS_$*)" -rd gds="$(CELL_GDS) $(PARTITION_GDS_$*)" \
	  > build/pnr-$*/6_gds.log 2>&1 || { tail -n 30 build/pnr-$*/6_gds.log; exit 1; }
	grep '^gds:' build/pnr-$*/6_gds.log

# Timing views are written one corner a session, so the fast view never takes slow arcs.
build/pnr-%/7_abstract.stamp: build/pnr-%/6_final.odb $$(call sum,flow/abstract.tcl)
	$(call pnr_stage,flow/abstract.tcl,7_abstract_slow,CORNER=slow)
	$(call pnr_stage,flow/abstract.tcl,7_abstract_typical,CORNER=typical)
	$(call pnr_stage,flow/abstract.tcl,7_abstract_fast,CORNER=fast)
	touch $@

# $(call draw_layout,FOLDER,STAGE): the picture $@ of the level $* from FOLDER/STAGE.def.
draw_layout = LEVEL=$* DESIGN_NAME=$(DESIGN_NAME_$*) RESULTS_DIR=$(1) LAYOUT_STAGE=$(2) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
  $(OPENROAD_GUI) -exit flow/image.tcl > $(1)/$(2)_image.log 2>&1 || { tail -n 30 $(1)/$(2)_image.log; exit 1; }

runs/placement-%.png: build/pnr-%/4_place.def flow/image.tcl
	$(call draw_layout,build/pnr-$*,4_place)

runs/route-%.png: build/pnr-%/6_final.def flow/image.tcl
	$(call draw_layout,build/pnr-$*,6_final)

pnr-floorplan-%: build/pnr-%/3_pdn.odb ;

pnr-place-%: build/pnr-%/4_place.odb ;

pnr-abstract-%: build/pnr-%/7_abstract.stamp ;

pnr-cts-%: build/pnr-%/5_cts.odb ;

pnr-route-%: build/pnr-%/6_final.odb build/pnr-%/6_final.gds ;

pnr-images: $(foreach level,bank engine top,runs/placement-$(level).png runs/route-$(level).png)

# CHECKS
# CI places the bank alone; each placed level has a check of its own.
check-floorplan: check-floorplan-bank

check-floorplan-%: build/pnr-%/4_place.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $*

.PRECIOUS: build/sums/%.sum build/pnr-%/settings.stamp build/pnr-%/1_floorplan.odb build/pnr-%/1_floorplan_pins.csv build/pnr-%/2_scan.odb build/pnr-%/3_pdn.odb build/pnr-%/4_place.odb build/pnr-%/5_cts.odb build/pnr-%/6_route.odb build/pnr-%/6_final.odb build/pnr-%/6_final.def build/pnr-%/6_final.v build/pnr-%/6_final.gds build/pnr-%/7_abstract.stamp
.PHONY: pnr-images check-floorplan
-include flow/targets.mk
