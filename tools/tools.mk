THREADS ?= 4
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# VERSIONS
# Stamps hash these, so a new tool reruns every stage it runs.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null; poppy --version 2>/dev/null)

# LIBRARIES
# Slow corner, RVT then LVT, SRAM views last.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

# SYNTHESIS
# $(call synthesize,TOP,OUT,SDC,BOXES,FILES): BOXES is a comma list of modules kept as black boxes.
synthesize = gatesyn tools/synth.tcl top=$(1) out=$(2) sdc=$(3) platform=$(PLATFORM_DIR) threads=$(THREADS) boxes=$(4) $(5)

# PLACE AND ROUTE
# Takes OpenROAD's command line and scripts. Pictures come from the open OpenROAD shell,
# since the router draws none.
PNR = laypnr -no_splash
OPENROAD_GUI = openroad -no_splash

# EQUIVALENCE
# $(call equivalence_reference,TOP,OUT,FILES): the RTL as a word-level reference, scan outputs off.
equivalence_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --threads $(THREADS) --findings $(2).findings -o $(2) $(3)

# $(call equivalence_job,TOP,FOLDER): writes FOLDER/job.yaml for the inputs under FOLDER/in.
# An x, undriven net or unmatched case in the RTL lets the netlist take either value there.
equivalence_job = sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|g' \
  -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))|' \
  -e "s|@GOLDEN_X@|$$(grep -qwE '^(x|undriven|full_case|parallel_case)' $(2)/in/ref.v.findings && echo dont_care || echo free)|" \
  tools/equivalence.yaml > $(2)/job.yaml

# $(call equivalence,FOLDER): proves; only exit 0 passes. It must run in the real folder.
equivalence = (cd $$(realpath $(1)) && eqcheck --config job.yaml)

# SIMULATION
# $(call simulate,TOP,FILES,WORDS): four-state simulation, exit 1 on an error or a failed assertion.
simulate = poppy sim --threads $(THREADS) --top $(1) $(2) $(3)

empty :=
space := $(empty) $(empty)
comma := ,

# Four-state simulation in the scripts that make runs: the command up to the top and files.
export FOUR_STATE_SIM := poppy sim --threads 2
