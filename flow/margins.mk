# MARGINS
# The SRAM derate and clock margins of the final layouts, from the sign-off runs' netlists
# and extraction, one session a level and corner.
MARGIN_DIR ?= build/margins
MARGIN_LEVELS := bank engine top
MARGIN_CORNERS := slow fast
CLOCK_CORNERS := slow typical fast

# The SDC's derate on the SRAMs (%), which the margin must reach.
SRAM_DERATE ?= 10
margin_layouts = TOP_SIGNOFF=$(TOP_SIGNOFF) ENGINE_SIGNOFF=$(ENGINE_SIGNOFF) BANK_SIGNOFF=$(BANK_SIGNOFF)

SRAM_SESSIONS := $(foreach level,$(MARGIN_LEVELS),$(foreach corner,$(MARGIN_CORNERS),sram-$(level)-$(corner)))

$(foreach session,$(SRAM_SESSIONS),$(MARGIN_DIR)/$(session)/summary.txt): $(MARGIN_DIR)/sram-%/summary.txt: scripts/sram_margin.tcl
	rm -rf $(MARGIN_DIR)/sram-$*
	mkdir -p $(MARGIN_DIR)/sram-$*
	LEVEL=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) MODE=func OUT=$(MARGIN_DIR)/sram-$* \
	  NOMINAL_DERATE=$(SRAM_DERATE) $(margin_layouts) \
	  sta -no_splash -exit scripts/sram_margin.tcl > $(MARGIN_DIR)/sram-$*.log 2>&1 \
	  || { grep -v '^Warning' $(MARGIN_DIR)/sram-$*.log | tail -n 20; exit 1; }

# The flat clock sessions of the clock report, in a folder of their own.
$(foreach corner,$(CLOCK_CORNERS),$(MARGIN_DIR)/clock-$(corner)/summary.txt): $(MARGIN_DIR)/clock-%/summary.txt: scripts/flat_timing.tcl
	rm -rf $(MARGIN_DIR)/clock-$*
	mkdir -p $(MARGIN_DIR)/clock-$*
	MODE=func CORNER=$* OUT=$(MARGIN_DIR)/clock-$* $(margin_layouts) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(MARGIN_DIR)/clock-$*.log 2>&1 \
	  || { grep -v '^Warning 1212' $(MARGIN_DIR)/clock-$*.log | tail -n 20; exit 1; }

# Every report starts from fresh sessions, since a sign-off run rewrites its netlist and
# parasitics in place.
sram-margin: scripts/margin_report.py
	rm -rf $(foreach session,$(SRAM_SESSIONS),$(MARGIN_DIR)/$(session))
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach session,$(SRAM_SESSIONS),$(MARGIN_DIR)/$(session)/summary.txt)
	python3 scripts/margin_report.py sram --dir $(MARGIN_DIR) --derate $(SRAM_DERATE) | tee $(MARGIN_DIR)/sram.txt

clock-margin: scripts/margin_report.py
	rm -rf $(foreach corner,$(CLOCK_CORNERS),$(MARGIN_DIR)/clock-$(corner))
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach corner,$(CLOCK_CORNERS),$(MARGIN_DIR)/clock-$(corner)/summary.txt)
	python3 scripts/margin_report.py clock --dir $(MARGIN_DIR) --insertion-limit $(INSERTION_LIMIT) --skew-limit $(SKEW_LIMIT) \
	  | tee $(MARGIN_DIR)/clock.txt

margins: sram-margin clock-margin

.PHONY: sram-margin clock-margin margins
