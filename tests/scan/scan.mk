# SCAN SHIFT SIMULATION
# Each level's final netlist shifts patterns through every chain with scan_en held high.
# The chains' lengths and parities come from the netlist, and the top links the
# partitions' final netlists.

SCAN_DIR ?= build/scan
SCAN_NETLIST_bank ?= $(LAYOUTS)/pnr-bank/6_final.v
SCAN_NETLIST_engine ?= $(LAYOUTS)/pnr-engine/6_final.v
SCAN_NETLIST_top ?= $(LAYOUTS)/pnr-top/6_final.v

scan_module_bank := trex_bank
scan_module_engine := trex_engine
scan_module_top := trex
scan_partitions_top := --partition trex_bank=$(SCAN_NETLIST_bank) --partition trex_engine=$(SCAN_NETLIST_engine)
scan_linked_top := $(SCAN_NETLIST_bank) $(SCAN_NETLIST_engine)

# The platform's ICG models serve every clock gate size, so the bench's ICG model stays out.
SCAN_MACROS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

scan-sim: scan-sim-bank scan-sim-engine scan-sim-top

$(SCAN_DIR)/cells.v: tests/scan/cells.py
	python3 tests/scan/cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# The netlists are not prerequisites, so a missing one fails here rather than rebuilding a layout.
scan-sim-bank scan-sim-engine scan-sim-top: THREADS = 3
scan-sim-bank scan-sim-engine scan-sim-top: scan-sim-%: $(SCAN_DIR)/cells.v
	rm -rf $(SCAN_DIR)/$*
	mkdir -p $(SCAN_DIR)/$*
	python3 tests/scan/chains.py --top $(scan_module_$*) --netlist $(SCAN_NETLIST_$*) $(scan_partitions_$*) \
	  --out $(SCAN_DIR)/$*
	start=$$(date +%s); \
	$(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(SCAN_DIR)/$*/scan_dut.sv $(SCAN_NETLIST_$*) \
	  $(scan_linked_$*) $(SCAN_DIR)/cells.v $(SCAN_MACROS),+chains=$(SCAN_DIR)/$*/chains.txt) > $(SCAN_DIR)/$*/run.log 2>&1 \
	  || { grep -v '^chain .*flops' $(SCAN_DIR)/$*/run.log | tail -n 20; exit 1; }; \
	grep '^chain .*bits' $(SCAN_DIR)/$*/run.log && grep '^SCAN PASS' $(SCAN_DIR)/$*/run.log && \
	echo "scan-sim-$*: $$(($$(date +%s) - start)) s"

.PHONY: scan-sim scan-sim-bank scan-sim-engine scan-sim-top
