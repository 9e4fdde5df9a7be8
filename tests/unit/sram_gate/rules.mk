# GATED SRAM UNIT TEST
# The bench's workload under a wrapper that records, in every cycle, the select, write and
# macro clock edge of each SRAM, the resets and the event pulses; select_counts.py sums
# them by event window. The unit test replays the bank SRAMs' selects through the gated
# wrapper. SRAM_GATE_FAULT=hold_enable, drop_reset or write_only runs it on a faulty copy
# of the wrapper, and unit-sram-gate-fault passes only where each faulty copy fails its own
# check: the clock edges for the first two, the read data for the third.
TRACE_DIR ?= build/trace
TRACE_RUN := r14_workload
SRAM_GATE_WRAPPER := rtl/common/trex_sram_256x128.sv
SRAM_GATE_FAULT ?=

.PHONY: trace unit-sram-gate unit-sram-gate-fault

$(TRACE_DIR)/obj/trex_trace: tests/trace/trex_trace.sv tb/trex_tb.sv $(VERIF_RTL) $(VERIF_MODELS)
	@mkdir -p $(@D)
	$(VERILATE) --top-module trex_trace -Mdir $(@D) -o trex_trace $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# The trace is written to a part file and kept only once the bench has passed.
$(TRACE_DIR)/trace.hex: $(TRACE_DIR)/obj/trex_trace $(wildcard tests/cases/$(TRACE_RUN)/*.hex)
	rm -f $@.part
	$< +test=$(TRACE_RUN) +period_ns=$(VERIF_PERIOD_NS) +trace=$@.part > $(@D)/run.log 2>&1 || true
	[ "$$(grep -v '^- ' $(@D)/run.log | grep -v '^%\|^Aborting' | tail -n 1)" = "BENCH PASS" ] \
	  || { tail -n 20 $(@D)/run.log; echo "trace: $(TRACE_RUN) did not pass the bench"; exit 1; }
	mv $@.part $@

trace: $(TRACE_DIR)/trace.hex tests/trace/select_counts.py
	$(PYTHON) tests/trace/select_counts.py --run $(TRACE_RUN) --csv $(TRACE_DIR)/select.csv $< | tee $(TRACE_DIR)/summary.txt

unit-sram-gate: $(TRACE_DIR)/trace.hex
	SRAM_GATE_TRACE=$< SRAM_GATE_FAULT=$(SRAM_GATE_FAULT) SRAM_GATE_WRAPPER=$(SRAM_GATE_WRAPPER) bash tests/unit/sram_gate/run.sh

unit-sram-gate-fault: $(TRACE_DIR)/trace.hex
	mkdir -p build/unit/sram_gate
	for check in hold_enable:'clock edges' drop_reset:'clock edges' write_only:'reads wrong'; do \
	  fault=$${check%%:*}; \
	  log=build/unit/sram_gate/fault_$$fault.log; \
	  if SRAM_GATE_TRACE=$< SRAM_GATE_FAULT=$$fault SRAM_GATE_WRAPPER=$(SRAM_GATE_WRAPPER) bash tests/unit/sram_gate/run.sh > $$log 2>&1; then \
	    tail -n 5 $$log; echo "unit-sram-gate-fault: the wrapper with fault $$fault passed"; exit 1; \
	  fi; \
	  grep "^FAIL .*$${check#*:}" $$log | sed "s/^/$$fault: /" \
	    || { tail -n 10 $$log; echo "unit-sram-gate-fault: fault $$fault did not fail on $${check#*:}"; exit 1; }; \
	done
	@echo "unit-sram-gate-fault: every faulty wrapper failed, as it must"

.PRECIOUS: $(TRACE_DIR)/obj/trex_trace $(TRACE_DIR)/trace.hex
