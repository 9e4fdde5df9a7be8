# RELEASE 1.3: SPARE CELLS
# Release 1.3 adds spare cells to the base layers of every level of release 1.2 and changes
# no function (doc/floorplan.rst, "Spare cells"). The spare stage (flow/spare.tcl) reads each
# level's release 1.2 routed database, from the ECO of flow/eco_release.mk, and sign-off's
# extraction of it, and writes the database, DEF, netlist and extraction under
# SPARE_DIR/pnr-LEVEL; GDS and timing views follow as in the flow. SPARE_DIR then holds
# pnr-LEVEL and signoff-LEVEL folders as build/ and ECO_DIR do, so LAYOUTS=$(SPARE_DIR)
# serves the views, the checks and the hand-off.
SPARE_DIR ?= build/spare

# Grid pitch (um) of the clusters: the detour to a spare and back costs at most 5% of the
# period at the slow corner (scripts/spare_pitch.py prints the derivation).
SPARE_PITCH := 36.18
# Each partition's cells with its spares fill at most this share (%) of its outline less
# the SRAMs; the specification's limit is 54.0%.
SPARE_UTILIZATION := 53.9
# Resizing to pay for the spares keeps this much setup slack (ps) on every path through a
# changed cell, and this much hold slack (ps) over the level's worst on every pin of the
# cell and of its inputs' drivers, so that no rerouted net lies near the level's hold figure.
# The engine keeps the guard of its area recovery (flow/eco_release.mk).
SPARE_SETUP_GUARD_bank := 10
SPARE_SETUP_GUARD_engine := $(ECO_SETUP_GUARD_engine)
SPARE_SETUP_GUARD_top := 10
SPARE_HOLD_GUARD := 10

# The second stage repairs hold, by slower drivers where they stand and no added cell, to
# each level's release 1.2 sign-off figure (ps) and this margin beyond it, and into the
# SRAMs, with their checks SRAM_DERATE percent longer, to SRAM_HOLD_MARGIN (ps,
# flow/eco_release.mk).
HOLD_FLOOR_R12_bank := 3.491
HOLD_FLOOR_R12_engine := 2.755
HOLD_FLOOR_R12_top := 4.176
SPARE_HOLD_MARGIN_bank := 0.5
SPARE_HOLD_MARGIN_engine := 0.5
SPARE_HOLD_MARGIN_top := 0.5
# An end left under the floor stops the stage, but at the top: the flow's timer reads the
# top's input-port ends, whose delays count from a reference pin's clock arrival, about
# 1.3 ps under sign-off (rst_stage1: +2.8 against +4.2 ps on release 1.2's own layout), so
# there it repairs by its own reading and sign-off's goal on hold judges the floor. With no
# second stage the top's hold fell from +4.176 to +4.114 ps at sign-off, as the mean clock
# arrival that the port budgets count from moved to another register.
HOLD_FLOOR_FAILS_bank := 1
HOLD_FLOOR_FAILS_engine := 1
HOLD_FLOOR_FAILS_top := 0
# The second stage loads the slow and the fast corner: hold binds at the fast one, and a
# slower driver keeps its level's SPARE_SETUP_GUARD of setup slack and ECO_MAX_SLEW at the slow one.
# (Loaded alone, the fast corner let an SRAM input's driver of the engine take INVxp33,
# whose 370 ps of slew at the slow corner broke the library's 320 ps at sign-off.) Release
# 1.5's stage (flow/r15.mk) kept the fast corner alone, with this fast-corner guard.
SPARE_FAST_SETUP_GUARD := 200

# Port clusters: NAME:ports:PATTERN beside the registers that the matching ports feed or
# that feed them, NAME:cells:PATTERN beside the registers of that name.
PORT_CLUSTERS_bank := fill:ports:fill_* cfg:ports:cfg_* evt:ports:evt_* req:ports:req_* rsp:ports:rsp_*
PORT_CLUSTERS_engine := trk:ports:trk_* cfg:ports:cfg_* evt:ports:evt_* req:ports:req_* rsp:ports:rsp_* res:ports:res_*
PORT_CLUSTERS_top := hit0:cells:u_hit_links.link_valid*0]* hit1:cells:u_hit_links.link_valid*1]* \
  hit2:cells:u_hit_links.link_valid*2]* hit3:cells:u_hit_links.link_valid*3]* \
  track:cells:u_track_input.* result:ports:res_out_* \
  xbar_req:cells:u_gate_stations.bank_req_* xbar_rsp:cells:u_gate_stations.rsp_*

spare_env = LEVEL=$* DESIGN_NAME=$(DESIGN_NAME_$*) RESULTS_DIR=$(SPARE_DIR)/pnr-$* \
  START_DB=$(ECO_DIR)/pnr-$*/6_final.odb START_PARASITICS=$(SPARE_DIR)/start-$*/parasitics \
  SDC_FILE=$(SDC_FILE_$*) FUNC_SDC_FILE=$(FUNC_SDC_FILE_$*) SHIFT_SDC_FILE=constraints/$(DESIGN_NAME_$*).shift.sdc \
  SRAM_DERATE=$(SRAM_DERATE) SPARE_PITCH=$(SPARE_PITCH) SPARE_UTILIZATION=$(SPARE_UTILIZATION) \
  SETUP_GUARD=$(SPARE_SETUP_GUARD_$*) HOLD_GUARD=$(SPARE_HOLD_GUARD) ECO_MAX_SLEW=$(ECO_MAX_SLEW) \
  PORT_CLUSTERS='$(PORT_CLUSTERS_$*)' HOLD_FLOOR=$(HOLD_FLOOR_R12_$*) HOLD_FLOOR_FAILS=$(HOLD_FLOOR_FAILS_$*) HOLD_MARGIN=$(SPARE_HOLD_MARGIN_$*) \
  SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER_$*)

# $(call spare_stage,SCRIPT,LOG[,VARIABLES]): one stage of the level $* in its spare folder.
spare_stage = mkdir -p $(SPARE_DIR)/pnr-$* $(SPARE_DIR)/route-$* && $(spare_env) $(3) $(PNR) -threads $(THREADS) -exit $(1) > $(SPARE_DIR)/pnr-$*/$(2).log 2>&1 \
  || { tail -n 30 $(SPARE_DIR)/pnr-$*/$(2).log; exit 1; }

$(SPARE_DIR)/pnr-%/settings.stamp: FORCE
	@mkdir -p $(@D) && scripts/stamp $@ $(spare_env) $(TOOL_VERSIONS) --

# START
# Sign-off's extraction of a level's release 1.2 layout, from a run of its release 1.2
# configuration that extracts and times it and judges nothing else.
$(SPARE_DIR)/start-%/parasitics/FF.spef: $(ECO_DIR)/pnr-%/6_final.gds $(ECO_DIR)/pnr-%/6_final.def $(ECO_DIR)/pnr-%/7_abstract.stamp
	mkdir -p $(SPARE_DIR)
	signoff run signoff/$(DESIGN_NAME_$*)_eco.toml --only parasitics --out $(SPARE_DIR)/start-$* > $(SPARE_DIR)/start-$*.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/start-$*.log; exit 1; }
	tail -n 1 $(SPARE_DIR)/start-$*.log
	for corner in SS FF; do [ -s $(SPARE_DIR)/start-$*/parasitics/$$corner.spef ] || { echo "no $$corner.spef"; exit 1; }; done

# The top's spare stage times the top with release 1.3's partitions.
$(SPARE_DIR)/route-top/6_final.odb: $(SPARE_DIR)/pnr-bank/7_abstract.stamp $(SPARE_DIR)/pnr-engine/7_abstract.stamp

# First stage: spares, resizes, routing and fill (SPARE_DIR/route-LEVEL). Second stage:
# hold after routing, on sign-off's extraction of the first stage's result
# (SPARE_DIR/mid-LEVEL), from a run of the release 1.3 configuration with its layout
# folder set to the first stage's; it writes the final layout (SPARE_DIR/pnr-LEVEL).
$(SPARE_DIR)/route-%/6_final.odb: $(ECO_DIR)/pnr-%/6_final.odb $(SPARE_DIR)/start-%/parasitics/FF.spef \
  $$(call sum,flow/spare.tcl flow/eco_common.tcl flow/setup.tcl $$(FUNC_SDC_FILE_$$*) $$(SDC_FILE_$$*) \
  constraints/$$(DESIGN_NAME_$$*).shift.sdc) $(SPARE_DIR)/pnr-%/settings.stamp
	$(call spare_stage,flow/spare.tcl,6_spare,CORNERS="$(TREE_CORNERS)" RESULTS_DIR=$(SPARE_DIR)/route-$*)
	grep -E '^spare: [0-9]|^spare: start|^spare: grid|^spare: port|^spare: slew|^spare: logic|^spare: cell|^spare: hold|^final' $(SPARE_DIR)/pnr-$*/6_spare.log

# The top's extraction reads the partitions' final layouts.
$(SPARE_DIR)/mid-top/parasitics/FF.spef: $(SPARE_DIR)/pnr-bank/6_final.gds $(SPARE_DIR)/pnr-engine/6_final.gds

$(SPARE_DIR)/mid-%/parasitics/FF.spef: $(SPARE_DIR)/route-%/6_final.odb
	signoff run signoff/$(DESIGN_NAME_$*)_r13.toml -D layout=$(SPARE_DIR)/route-$* --only parasitics --out $(SPARE_DIR)/mid-$* \
	  > $(SPARE_DIR)/mid-$*.log 2>&1 || { tail -n 20 $(SPARE_DIR)/mid-$*.log; exit 1; }
	tail -n 1 $(SPARE_DIR)/mid-$*.log
	for corner in SS FF; do [ -s $(SPARE_DIR)/mid-$*/parasitics/$$corner.spef ] || { echo "no $$corner.spef"; exit 1; }; done

$(SPARE_DIR)/pnr-%/6_final.odb: $(SPARE_DIR)/route-%/6_final.odb $(SPARE_DIR)/mid-%/parasitics/FF.spef \
  $$(call sum,flow/spare_hold.tcl flow/eco_common.tcl) $(SPARE_DIR)/pnr-%/settings.stamp
	$(call spare_stage,flow/spare_hold.tcl,6_spare_hold,CORNERS="$(TREE_CORNERS)" \
	  START_DB=$(SPARE_DIR)/route-$*/6_final.odb START_PARASITICS=$(SPARE_DIR)/mid-$*/parasitics)
	grep -E '^spare: routed|^spare: [0-9]|^spare: nothing|^spare: hold|^final' $(SPARE_DIR)/pnr-$*/6_spare_hold.log
	cp -p $(ECO_DIR)/pnr-$*/1_floorplan_pins.csv $(@D)/

$(SPARE_DIR)/pnr-%/6_final.def $(SPARE_DIR)/pnr-%/6_final.v: $(SPARE_DIR)/pnr-%/6_final.odb ;

# GDS AND VIEWS
$(SPARE_DIR)/pnr-top/6_final.gds: $(SPARE_DIR)/pnr-bank/6_final.gds $(SPARE_DIR)/pnr-engine/6_final.gds \
  $(SPARE_DIR)/pnr-bank/7_abstract.stamp $(SPARE_DIR)/pnr-engine/7_abstract.stamp

$(SPARE_DIR)/pnr-%/6_final.gds: $(SPARE_DIR)/pnr-%/6_final.def $$(call sum,flow/gds.py)
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LAYOUT_LEFS) $(subst build/,$(SPARE_DIR)/,$(PARTITION_LEFS_$*))" \
	  -rd gds="$(CELL_GDS) $(subst build/,$(SPARE_DIR)/,$(PARTITION_GDS_$*))" \
	  > $(SPARE_DIR)/pnr-$*/6_gds.log 2>&1 || { tail -n 30 $(SPARE_DIR)/pnr-$*/6_gds.log; exit 1; }
	grep '^gds:' $(SPARE_DIR)/pnr-$*/6_gds.log

# Timing views one corner a session, so the fast view never takes slow arcs.
$(SPARE_DIR)/pnr-%/7_abstract.stamp: $(SPARE_DIR)/pnr-%/6_final.odb $$(call sum,flow/abstract.tcl)
	$(call spare_stage,flow/abstract.tcl,7_abstract_slow,CORNER=slow)
	$(call spare_stage,flow/abstract.tcl,7_abstract_typical,CORNER=typical)
	$(call spare_stage,flow/abstract.tcl,7_abstract_fast,CORNER=fast)
	touch $@

spare-layouts: $(foreach level,bank engine top,$(SPARE_DIR)/pnr-$(level)/6_final.gds $(SPARE_DIR)/pnr-$(level)/7_abstract.stamp)

.PRECIOUS: $(SPARE_DIR)/pnr-%/settings.stamp $(SPARE_DIR)/start-%/parasitics/FF.spef $(SPARE_DIR)/pnr-%/6_final.odb \
  $(SPARE_DIR)/route-%/6_final.odb $(SPARE_DIR)/mid-%/parasitics/FF.spef \
  $(SPARE_DIR)/pnr-%/6_final.def $(SPARE_DIR)/pnr-%/6_final.v $(SPARE_DIR)/pnr-%/6_final.gds $(SPARE_DIR)/pnr-%/7_abstract.stamp
.PHONY: spare-layouts

# PICTURES
# Release 1.3's layouts, and each level with its spares marked.
runs/release-1.3-%.png: $(SPARE_DIR)/pnr-%/6_final.def flow/image.tcl
	$(call draw_layout,$(SPARE_DIR)/pnr-$*,6_final)

spare-images: $(foreach level,bank engine top,runs/release-1.3-$(level).png)
.PHONY: spare-images

# Each level with its spare clusters ringed (flow/spare_map.py).
SPARE_MAP_LEFS := $(foreach flavor,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

runs/spares-1.3-%.png: $(SPARE_DIR)/pnr-%/6_final.def flow/spare_map.py
	klayout -zz -r flow/spare_map.py -rd layout_def=$< -rd spares=$(SPARE_DIR)/pnr-$*/spares.csv -rd out=$@ \
	  -rd lefs="$(SPARE_MAP_LEFS) $(subst build/,$(SPARE_DIR)/,$(PARTITION_LEFS_$*))" > $(SPARE_DIR)/pnr-$*/spare_map.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/pnr-$*/spare_map.log; exit 1; }
	grep '^spare_map:' $(SPARE_DIR)/pnr-$*/spare_map.log

spare-maps: $(foreach level,bank engine top,runs/spares-1.3-$(level).png)
.PHONY: spare-maps
