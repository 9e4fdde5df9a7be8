Flat timing, clock and layout targets
=====================================

We timed the routed design flat, with every level's own extracted parasitics, and
checked the layout targets of the plan against the routed DEFs. The layouts are those of
flow ``b23cf26`` (RTL ``2c000dc``), as exported by their sign-off runs of the same
layouts, which all gave SIGNOFF PASS. Timing, the clock, channels, utilization, SLVT
share and layers pass.

Runs
----

``make flat-timing clock-report check-targets`` ran on 4 threads, one ``sta`` session a
mode and corner. A session links the four banks and the engine into the top and reads
five partition SPEFs and the top's own. The three targets took 5 min 12 s together.

Timing
------

No driver with a load is left without parasitics (``unannotated 0`` in every session).
The worst paths of each mode, from ``build/flat/timing.txt``::

    func   slow    setup   35.91   u_bank0/u_gate.area_6[2] -> u_bank0/u_gate.bound_part_7[0][22]
    func   slow    hold    24.76   u_engine/u_x_plane.u_predict.c01_low_2[3] -> u_engine/track_number[9][5] (SI)
    func   fast    hold     8.58   u_bank2/gen_layer[1].u_fill.gen_entry[8].stored_y[13] -> gen_entry[9].stored_y[13] (SI)
    shift  slow    setup 5549.43   trk_in_valid -> u_track_input.trk_in_ready
    shift  slow    hold    31.35   u_engine/u_gain_path.u_reciprocal.divisor3[6][0] -> remainder[6][0] (SI)
    shift  fast    hold    10.48   u_engine/u_gain_path.u_reciprocal.divisor3[6][0] -> remainder[6][0] (SI)

What limits them:

- Functional setup binds in the banks' chi-square stage that forms the bound
  ``CUT * S_x * S_y / 256`` from the partial products (stage 7 of the gate pipeline),
  the same path in all four copies, within 2.6 ps of each other. It equals the bank's
  own sign-off figure (+35.9 ps), so the top adds nothing to it.
- Hold binds on scan hops, where a flop's output feeds the next flop's scan input with
  no logic between. At the fast corner the tightest are the hops between neighbouring
  entries of a bank's layer queue (+8.6 ps) and of the engine's result queue (+9.0 ps).
  The layout flow repairs hold with a 10 ps margin on its own extraction; sign-off's
  extraction and 5% OCV leave 8.6 ps of it.
- In shift mode the 10 ns period leaves 5.5 ns of setup. The worst path is the input
  budget of ``trk_in_valid``.

========================== ============== ============ ============
worst slack (ps)           level runs     flat         limit
========================== ============== ============ ============
setup, func, slow          35.9 (bank)    35.9         0
hold, func, slow           24.7 (engine)  24.8         0
hold, func, fast           8.6 (bank)     8.6          0
setup, shift, slow                        5549.4       0
hold, shift, slow                         31.4         0
hold, shift, fast                         10.5         0
========================== ============== ============ ============

Clock
-----

Every one of the 28,447 flop and SRAM clock pins is reached. The figures are late
arrivals of the rising edge, which carry the SDC's 5% derate (``build/flat/clock.txt``):

=========== ============= ============ ============ =========== ===========
corner      earliest      latest       skew         from early  limit
=========== ============= ============ ============ =========== ===========
slow        361.9 ps      413.3 ps     51.3 ps      103.3 ps    595, 100 ps
typical     271.0 ps      318.8 ps     47.8 ps      83.2 ps     595, 100 ps
fast        218.8 ps      265.6 ps     46.9 ps      73.9 ps     595, 100 ps
=========== ============= ============ ============ =========== ===========

The latest sink is an SRAM of ``u_bank1`` and the earliest a flop of the top's event
counters. The banks' trees spread by 24.8 ps at the slow corner, the engine's by 14.5 ps
and the top's by 13.5 ps. The top's flops and the engine's (362 to 377 ps) are clocked
about 25 ps ahead of the banks' (387 to 413 ps).

The skew is 51.3 ps against the specification's 100 ps. On flow ``3529911`` it was
36.8 ps, with the latest sink at 412.4 ps and so the earliest at 375.6 ps; now the top's
and the engine's earliest flops are at 362 ps while the banks' latest sinks stayed at
413 ps. We have not traced which part of the rebuilt engine's tree or of the top's
balance moved them. The "from early" column
subtracts the earliest early arrival instead, so it holds the whole tree's derate,
which the common path takes back on any one path. At the slow corner it reads 103.3 ps,
over 100 ps. We judge skew on late arrivals, as ``doc/floorplan.rst`` defines it, and
list the derated figure as a weakness in the README.

The four banks' mean flop arrivals lie within 0.5 ps of each other, ``u_bank0`` and
``u_bank2`` earliest and ``u_bank1`` latest. Hold at the crossbar stations, from the
request station into each bank and from each bank into its response station, against
the earliest and the latest bank:

=========== ========== ============ ============= ==============
corner      bank                    request hold  response hold
=========== ========== ============ ============= ==============
slow        u_bank0    earliest     218.0 ps      109.1 ps
slow        u_bank1    latest       243.9 ps      105.3 ps
fast        u_bank0    earliest     80.5 ps       59.2 ps
fast        u_bank1    latest       95.6 ps       53.7 ps
=========== ========== ============ ============= ==============

Targets
-------

::

    bank       3540.4 um2 over    6367.1 um2   55.6%
    engine     5751.4 um2 over   10131.2 um2   56.8%
    top        2539.4 um2 over   14457.1 um2   17.6%

=========================== ============ ============ ============ ============
figure                      bank         engine       top          limit
=========================== ============ ============ ============ ============
utilization                 55.6%        56.8%        17.6%        50 to 60%
SLVT share of cells         0.0%         0.0%         0.0%         25%
highest layer               M5           M6           M7           M5, M6, M7
=========================== ============ ============ ============ ============

All six channels between partitions are 11.880 um, against at most 11.88 um. The top's
utilization is reported but not judged, because its area is the channels and strips
around the partitions. The engine rose from 54.7% to 56.8% in its frozen outline with
the 1,133 cells of the new status fields.

Failures on purpose
-------------------

Each script was seen to fail when it was written (flow ``f7a0b97``): a missing SPEF, a
SPEF of the wrong level, tightened hold, skew and insertion limits, a narrower channel
limit, a lower top layer, a missing DEF and a cut DEF. The sign-off configuration of the
top now plants a bad input for each of the project's checks as a ``[[fault]]``
(``tests/faults/``); the flat timing and clock report faults run only with
``--release``.

Not checked
-----------

- One extraction serves every corner, since the sign-off run writes the same SPEF for
  SS, TT and FF. There is no coupling or noise analysis.
- The SRAMs have typical views only, so every arrival and slack through them rests on
  the SDC's doubled derate.
- Setup is judged at the slow corner alone, and the top's utilization not at all.
