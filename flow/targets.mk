# FLAT TIMING
# The top is timed with the partitions' routed netlists and extracted parasitics in place of
# their views, one session for each mode and corner.
TOP_SIGNOFF ?= $(LAYOUTS)/signoff-top
ENGINE_SIGNOFF ?= $(LAYOUTS)/signoff-engine
BANK_SIGNOFF ?= $(LAYOUTS)/signoff-bank
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
CLOCK_SESSIONS := func-slow func-typical func-fast
spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Limits in ps, which can be set on the command line.
INSERTION_LIMIT ?= 595
SKEW_LIMIT ?= 100
HOLD_LIMIT ?= 0
SETUP_LIMIT ?= 0

# A static pattern, so that a missing netlist or SPEF stops make instead of leaving an older
# session standing.
$(foreach session,$(sort $(FLAT_SESSIONS) $(CLOCK_SESSIONS)),build/flat/$(session)/summary.txt): build/flat/%/summary.txt: scripts/flat_timing.tcl constraints/trex.func.sdc constraints/trex.shift.sdc \
  $(TOP_SIGNOFF)/layout/final.v $(ENGINE_SIGNOFF)/layout/final.v $(BANK_SIGNOFF)/layout/final.v \
  $$(foreach level,$(TOP_SIGNOFF) $(ENGINE_SIGNOFF) $(BANK_SIGNOFF),$$(level)/parasitics/$$(call spef_corner,$$(lastword $$(subst -, ,$$*))).spef)
	rm -rf build/flat/$*
	mkdir -p build/flat/$*
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) OUT=build/flat/$* \
	  TOP_SIGNOFF=$(TOP_SIGNOFF) ENGINE_SIGNOFF=$(ENGINE_SIGNOFF) BANK_SIGNOFF=$(BANK_SIGNOFF) \
	  sta -no_splash -exit scripts/flat_timing.tcl > build/flat/$*.log 2>&1 \
	  || { grep -v '^Warning 1212' build/flat/$*.log | tail -n 20; exit 1; }

# Sessions run one to a thread. Every report starts from fresh sessions, because a sign-off
# run rewrites its netlist and parasitics in place, and a session left from an earlier
# layout must never stand for the current one.
# The groups are phony, so each has a rule of its own: make looks for no pattern rule for a
# phony target.
flat-sessions-timing:
	rm -rf $(foreach session,$(FLAT_SESSIONS),build/flat/$(session))
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach session,$(FLAT_SESSIONS),build/flat/$(session)/summary.txt)

flat-sessions-clock:
	rm -rf $(foreach session,$(CLOCK_SESSIONS),build/flat/$(session))
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach session,$(CLOCK_SESSIONS),build/flat/$(session)/summary.txt)

flat-timing: flat-sessions-timing scripts/flat_report.py
	python3 scripts/flat_report.py timing --setup-limit $(SETUP_LIMIT) --hold-limit $(HOLD_LIMIT) | tee build/flat/timing.txt

clock-report: flat-sessions-clock scripts/flat_report.py
	python3 scripts/flat_report.py clock --insertion-limit $(INSERTION_LIMIT) --skew-limit $(SKEW_LIMIT) \
	  --hold-limit $(HOLD_LIMIT) | tee build/flat/clock.txt

# TARGETS
# Utilization, channels, threshold voltages and layers of the routed levels. The DEFs are not
# prerequisites, so that the check never starts the layout stages. It fails on a missing DEF.
# PENDING is the list of items open at the release judged: tb/pending for the current
# release, runs/pending-RELEASE for an earlier one, committed with its record.
PENDING ?= tb/pending

check-targets: scripts/check_targets.py
	mkdir -p build/flat
	python3 scripts/check_targets.py --layouts $(LAYOUTS) --pending $(PENDING) | tee build/flat/targets.txt

# AREA
# Where each routed partition's cell area goes, by kind of cell and by unit.
area-table: scripts/area_breakdown.py
	mkdir -p build/flat
	python3 scripts/area_breakdown.py --table --level bank $(LAYOUTS)/pnr-bank/6_final.def $(LAYOUTS)/pnr-bank/6_final.v \
	  --level engine $(LAYOUTS)/pnr-engine/6_final.def $(LAYOUTS)/pnr-engine/6_final.v | tee build/flat/area.txt

.PHONY: area-table flat-timing clock-report check-targets flat-sessions-timing flat-sessions-clock
