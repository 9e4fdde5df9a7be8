Sign-off runs
=============

The last whole runs, one at a time, partitions first (layouts of flow ``5af7003``, RTL
frozen at ``f00a377``; the bank's layout is that of flow ``f7a0b97``). Closing lines:

Bank (``signoff run signoff/trex_bank.toml``)::

    PASS  mutants      2 of 2 items passed, 325 s
    PASS  rtl          7 of 7 items passed, 337 s
    PASS  gatesim      22 of 22 items passed, 363 s
    PASS  drc          3 of 3 items passed, 407 s
    PASS  power        3 of 3 items passed, 432 s
    figures: synth_cells=18506 cell_area_um2=3446 power_mw=21.967 setup_slack_ns=0.027023 hold_slack_ns=0.009412
    SIGNOFF PASS trex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Engine (``signoff run signoff/trex_engine.toml``)::

    PASS  rtl          7 of 7 items passed, 607 s
          note: not a full proof: 669 of 24361 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    figures: synth_cells=28288 cell_area_um2=5542.2 power_mw=13.984 setup_slack_ns=0.034628 hold_slack_ns=0.009038
    SIGNOFF PASS trex_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top (``signoff run signoff/trex.toml``)::

    PASS  ir           2 of 2 items passed
          drop/VDD 0.45529 % (at most 1.5), drop/VSS 0.47014 % (at most 1.5)
    PASS  lvs          7 of 7 items passed, 586 s
    PASS  levels       2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_cycles_per_step=2 bench_step_gap_max=24 bench_tracks_per_event=24 synth_cells=11408 power_mw=108.88 setup_slack_ns=0.09319 hold_slack_ns=0.011922
    SIGNOFF PASS trex: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Notes that the runs print and that limit what they say:

- the SRAMs have typical timing views only, so paths through them are estimates;
- the kit has no antenna rules and no LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted; the top traces to the partitions' pins
  and does not look inside them;
- the top's IR drop is fed over its 63 M7 pin shapes for each rail, not at the chip's
  M8 strap points, and each partition counts with its own run's power;
- the engine's equivalence with its RTL rests on 20,000 random cycles for 669 of 24,361
  points (the configuration's squaring multiplier).

The project's own checks on the same layouts: ``make flat-timing`` and
``make clock-report`` pass (``runs/flat-timing.rst``), ``make scan-sim`` passes every
chain of every level (``runs/scan-shift.rst``), and ``make check-targets`` fails on the
bank's utilization alone (``runs/utilization.rst``).
