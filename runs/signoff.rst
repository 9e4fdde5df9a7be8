Sign-off runs
=============

The last whole runs, one at a time, partitions first, on the layouts of flow ``b23cf26``
(RTL ``2c000dc``: event numbers in every record, step and gate times in the status
record). Each was run with ``--record``, which wrote the figures of ``runs/signoff.csv``,
so the record check reads "written, not compared" in these runs; it compares them in
every later run. That is also why the record check read not applicable in the final runs
of flow ``3529911``: they were run with ``--record``, which writes the figures in place of
comparing them (``signoff help project``, section record). A run without the flag, such
as the first bank run of this round, compared its 17 figures and passed. Closing lines:

Bank (``signoff run signoff/trex_bank.toml --record``, 7 min 9 s)::

    PASS  rtl          7 of 7 items passed
          note: not a full proof: 489 of 13349 compare points rest on 20000 random cycles
    figures: synth_cells=18506 die_area_um2=11985 cell_area_um2=3492.2 power_mw=22.095
             setup_slack_ns=0.035909 hold_slack_ns=0.008579
    SIGNOFF PASS trex_bank: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Engine (``signoff run signoff/trex_engine.toml --record``, about 11 min)::

    PASS  rtl          7 of 7 items passed
          note: not a full proof: 670 of 25114 compare points rest on 20000 random cycles
    figures: synth_cells=29420 die_area_um2=11687 cell_area_um2=5701.8 power_mw=14.322
             setup_slack_ns=0.044596 hold_slack_ns=0.008951
    SIGNOFF PASS trex_engine: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Top (``signoff run signoff/trex.toml --record``, 15 min)::

    PASS  ir           2 of 2 items passed
          drop/VDD 0.62557 % (at most 1.5), drop/VSS 0.70743 % (at most 1.5)
          note: static, with ideal supplies: VDD over its 732 pin shapes on M7; VSS over its 671 pin shapes on M7
    PASS  levels       2 of 2 items passed
    PASS  goals        4 of 4 items passed
          die_area_um2 74084 (at most 74085)
    PASS  faults       4 of 4 items passed
          note: 2 faults are planted only at a release
    figures: bench_cycles_per_step=2 bench_step_gap_max=24 bench_tracks_per_event=24
             synth_cells=11405 die_area_um2=74084 power_mw=109.7
             setup_slack_ns=0.079336 hold_slack_ns=0.0121
    SIGNOFF PASS trex: 31 passed; not applicable: frozen, antenna, record

Before these, a first round on the same layouts failed in three ways, all mended before
the runs above:

- ``design`` failed at every level with ``bench/inside``: the bench timed the gate pulse
  through ``dut.u_engine.evt_gate``. The status record now carries the gate pulse time
  (``2c000dc``), and the bench reads it there.
- The top's ``design`` failed with ``bench/runs: 13 runs (at most 12)``. The clamp case
  of review row S6 moved into event 10 of the ``zeronoise`` run.
- The engine's ``record`` failed on five figures that the RTL change moved by more than
  2% (cells 28,288 to 29,420, cell area, wire length, power and timed endpoints), as
  expected; the runs above recorded the new figures.

Notes that the runs print and that limit what they say:

- the SRAMs have typical timing views only, so paths through them are estimates;
- the kit has no antenna rules and no LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted; the top traces to the partitions' pins
  and does not look inside them;
- the top's IR drop is fed at its 732 VDD and 671 VSS landing squares on M7, where the
  chip's M8 straps cross its M7 straps, and each partition counts with its own run's
  power;
- equivalence with the RTL rests on 20,000 random cycles for 489 of 13,349 points in the
  bank (its fill merge flags and the gate's bound products) and 670 of 25,114 in the
  engine (the configuration's squaring multiplier); every point of the top is proved.

The layout flow's own constraints (``constraints/trex.flow.sdc``) leave ``scan_en`` free,
so that shift paths get hold repair, and so they also time ``scan_en`` into the banks at the
functional period: the routed top reads -23.4 ps there (``6_route.log``, mode flow), on
``scan_en`` to ``u_bank1/scan_en``. No sign-off mode times that path: ``func`` holds
``scan_en`` at 0, and ``shift`` runs at 10 ns with 5.5 ns to spare.

The project's own checks on the same layouts all pass (``runs/flat-timing.rst``):
``make flat-timing`` (setup +35.9 ps, hold +8.6 ps), ``make clock-report`` (insertion at
most 413.3 ps, 51.3 ps of skew), ``make check-targets`` (bank 55.6%, engine 56.8%),
``make scan-sim`` (every chain of every level), ``make reset-check`` and ``make access``.

Earlier runs
------------

The first pass signed off the bank at 48.7% utilization and the engine at 49.1%; the
top then failed its levels check on the bank's mutant score and its equivalence on five
lockup latches, both since mended. The engine was then re-sized, and the bank last, with
the records in ``runs/utilization.rst``. Flow ``3529911``, with the RTL frozen at
``f00a377``, then signed off every level (setup bank +35.9, engine +41.6, top +98.2 ps;
hold +8.6, +7.7, +12.3 ps), before the second review's cases 4 to 6 changed the records.
