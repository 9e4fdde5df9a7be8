Sign-off runs
=============

The last whole runs, one at a time, partitions first, on the layouts of flow ``3529911``
(RTL frozen at ``f00a377``). Closing lines:

Bank (``signoff run signoff/trex_bank.toml``)::

    figures: synth_cells=18506 die_area_um2=11985 cell_area_um2=3492.2 power_mw=22.095
             setup_slack_ns=0.035909 hold_slack_ns=0.008579
    SIGNOFF PASS trex_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Engine (``signoff run signoff/trex_engine.toml``)::

    PASS  rtl          7 of 7 items passed
          note: not a full proof: 669 of 24361 compare points rest on 20000 random cycles
    figures: synth_cells=28288 die_area_um2=11687 cell_area_um2=5491.4 power_mw=14.038
             setup_slack_ns=0.041639 hold_slack_ns=0.007713
    SIGNOFF PASS trex_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top (``signoff run signoff/trex.toml``)::

    PASS  ir           2 of 2 items passed
          drop/VDD 0.43286 % (at most 1.5), drop/VSS 0.43014 % (at most 1.5)
    PASS  levels       2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_cycles_per_step=2 bench_step_gap_max=24 bench_tracks_per_event=24
             synth_cells=11408 die_area_um2=74084 power_mw=109.49
             setup_slack_ns=0.098167 hold_slack_ns=0.012278
    SIGNOFF PASS trex: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Notes that the runs print and that limit what they say:

- the SRAMs have typical timing views only, so paths through them are estimates;
- the kit has no antenna rules and no LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted; the top traces to the partitions' pins
  and does not look inside them;
- the top's IR drop is fed over its 61 M7 pin shapes for each rail, not at the chip's
  M8 strap points, and each partition counts with its own run's power;
- the engine's equivalence with its RTL rests on 20,000 random cycles for 669 of 24,361
  points (the configuration's squaring multiplier).

The project's own checks on the same layouts all pass: ``make flat-timing`` (setup
+35.9 ps, hold +7.7 ps), ``make clock-report`` (insertion at most 412.4 ps, 36.8 ps of
spread), ``make check-targets`` (bank 55.6%, engine 54.7%), and ``make scan-sim`` (every
chain of every level).

Earlier runs
------------

The first pass signed off the bank at 48.7% utilization and the engine at 49.1%; the
top then failed its levels check on the bank's mutant score and its equivalence on five
lockup latches, both since mended. The engine was then re-sized, and the bank last, with
the records in ``runs/utilization.rst``.
