# REFERENCE MODEL CASES, TOP-LEVEL BENCH AND ACCESS TEST

VERIF_DIR ?= build/verif
VERIF_JOBS ?= 3
VERIF_PERIOD_NS ?= 1.03958
VERILATOR ?= verilator
PYTHON ?= python3

# The runs that design.json names for sign-off's bench.
BENCH_RUNS ?= $(shell $(PYTHON) -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")
VERIF_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv)
VERIF_MODELS ?= $(wildcard tb/models/*.sv)
VERILATE = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(VERIF_JOBS)

.PHONY: model bench access model-1.4 model-1.6 bench-1.6

# CASES
model:
	$(PYTHON) model/cases.py

# BENCH
$(VERIF_DIR)/bench/trex_tb: tb/trex_tb.sv $(VERIF_RTL) $(VERIF_MODELS)
	@mkdir -p $(@D)
	$(VERILATE) --top-module trex_tb -Mdir $(@D) -o trex_tb $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench: $(VERIF_DIR)/bench/trex_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $< +test=$$run +period_ns=$(VERIF_PERIOD_NS) > $(VERIF_DIR)/bench/$$run.log 2>&1 || true; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  if [ "$$(grep -v '^- ' $(VERIF_DIR)/bench/$$run.log | grep -v '^%\|^Aborting' | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); printf '%-14s pass  %6d ms\n' $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-14s FAIL  %6d ms\n' $$run $$milliseconds; \
	    grep -m 3 'MISMATCH\|watchdog' $(VERIF_DIR)/bench/$$run.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ACCESS TEST
# On the RTL of the release judged (RELEASE_DESIGN, the top's design description).
ACCESS_RTL = $(shell python3 scripts/design_files.py $(RELEASE_DESIGN))
ACCESS_DIR = $(VERIF_DIR)/access-$(basename $(notdir $(RELEASE_DESIGN)))

$(ACCESS_DIR)/trex_access_tb: tests/access/trex_access_tb.sv $$(ACCESS_RTL) $(VERIF_MODELS)
	@mkdir -p $(@D)
	$(VERILATE) --top-module trex_access_tb -Mdir $(@D) -o trex_access_tb $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

access: $(ACCESS_DIR)/trex_access_tb
	$< +period_ns=$(VERIF_PERIOD_NS)

# MASKED-HIT RUNS
# The base runs with masked hits mixed in, named r14_NAME, which the bench runs.
model-1.4:
	$(PYTHON) model/cases.py --release 1.4

# RELEASE 1.6
# Runs named r16_NAME for the status records held by number, their late counts and the
# bank's close rule, with masked hits mixed in as in the r14 runs. model-1.6 also writes
# r16_reuse, r16_linkfull and r16_overrun, r14 runs followed by these, which the bench runs.
R16_RUNS := $(addprefix r16_,latecount closepush holdwrap holdorder)

model-1.6:
	$(PYTHON) model/cases.py --release 1.6

bench-1.6:
	$(MAKE) --no-print-directory bench BENCH_RUNS="$(R16_RUNS)"
