Flat timing, clock and layout targets
=====================================

Release 1.2
-----------

``make flat-timing clock-report check-targets sram-margin`` on the layouts of release 1.2
(the ECO, flow ``fd20fff``, RTL ``f2a0078``), as exported by their sign-off runs
(``runs/signoff.rst``, section "Release 1.2"), 4 threads, one session a mode and corner.
Everything passes:

=================== ============================== ==============================
figure              release 1.2                    release 1.1 (below)
=================== ============================== ==============================
setup, func, slow   +20.1 ps (inside the engine)   +20.2 ps
hold, func, fast    +3.5 ps (inside a bank)        +1.6 ps (into the engine's SRAM)
hold, shift, fast   +3.9 ps (reset input)          +3.9 ps
insertion, slow     437.4 ps (a bank flop)         433.9 ps
skew, slow          29.7 ps                        26.2 ps
derated spread      86.3 ps                        82.8 ps
station hold, fast  +69.6 ps request, +40.1 ps     +69.8 ps, +40.1 ps
                    response
utilization         engine 54.0%, bank 53.8%       engine 54.0%, bank 54.2%
SRAM margin         10.2% (engine's SRAM, fast)    3.0%
=================== ============================== ==============================

The ECO routed some of the banks' clock wires again, which took their internal skew from
24.4 to 27.8 ps; the flat figures follow from that.

Release 1.1
-----------

We timed the routed design flat, with every level's own extracted parasitics, and
checked the layout targets of the plan against the routed DEFs. The layouts are those of
release 1.1 (flow ``d1eeef9``, RTL ``f2a0078``), as exported by their sign-off runs of the
same layouts (``runs/signoff.rst``). Timing, the clock, channels, SLVT share and layers
pass; the bank's utilization of 54.2% was open in ``tb/pending`` until release 1.2.

Runs
----

``make flat-timing clock-report check-targets`` ran on 4 threads, one ``sta`` session a
mode and corner. A session links the four banks and the engine into the top and reads
five partition SPEFs and the top's own.

Timing
------

No driver with a load is left without parasitics (``unannotated 0`` in every session).
The worst paths of each mode, from ``build/flat/timing.txt``::

    func   slow    setup   20.15   u_engine/u_y_plane.c01_line[7][2] -> u_gain_path.u_covariance.c01_low_1[11]
    func   slow    hold    22.59   u_engine/u_x_plane.u_update.residual_19[16] -> u_y_plane.c00_line[5][12]
    func   fast    hold     1.57   u_engine/u_x_plane.u_update.c01[11] -> u_engine/u_context.u_macro
    shift  slow    setup 5556.18   u_result_path.slot_select -> res_out_data[77]
    shift  slow    hold    28.17   rst_n -> rst_stage1
    shift  fast    hold     3.85   u_engine/u_schedule.context_enable -> u_engine/u_context.u_macro

What limits them:

- Functional setup binds in the engine, from the covariance delay line into the gain
  path's covariance products, +20.1 ps as in the engine's own sign-off: the top adds
  nothing to it. The engine's setup repair now works on its functional constraints after
  placement, and its placement keeps none of the placer's own buffers
  (``runs/area-recovery.rst``).
- Hold binds at the engine's context SRAM, whose inputs need 50 ps of hold, at +1.6 ps
  (+3.8 ps in shift mode); inside a bank the tightest hold is +2.4 ps. The layout flow
  repairs hold to 4 ps on its estimates and then, by ECO, to 2 ps on its extraction, and
  no longer pads ends that meet that; release 1.0 kept +8.6 ps here.
- In shift mode the 10 ns period leaves 5.6 ns of setup.

========================== ============== ============ ============
worst slack (ps)           level runs     flat         limit
========================== ============== ============ ============
setup, func, slow          20.1 (engine)  20.2         0
hold, func, slow                          22.6         0
hold, func, fast           1.6 (engine)   1.6          0
setup, shift, slow                        5556.2       0
hold, shift, slow                         28.2         0
hold, shift, fast                         3.9          0
========================== ============== ============ ============

Clock
-----

Every one of the 28,197 flop and SRAM clock pins is reached. The figures are late
arrivals of the rising edge, which carry the SDC's 5% derate (``build/flat/clock.txt``):

=========== ============= ============ ============ =========== ===========
corner      earliest      latest       skew         from early  limit
=========== ============= ============ ============ =========== ===========
slow        407.7 ps      433.9 ps     26.2 ps      82.8 ps     595, 100 ps
typical     307.2 ps      331.8 ps     24.6 ps      65.3 ps     595, 100 ps
fast        245.2 ps      273.0 ps     27.7 ps      56.8 ps     595, 100 ps
=========== ============= ============ ============ =========== ===========

At the slow corner the top's flops lie at 414.9 to 427.3 ps, a bank's at 408.9 to 433.3
ps and the engine's at 407.7 to 426.2 ps: the top's tree, built now for balance alone,
brings every level within a few picoseconds of the others (release 1.0: 51.3 ps of skew,
with the top's and the engine's flops about 25 ps ahead of the banks';
``runs/area-recovery.rst``, section "Clock"). The "from early" column subtracts the
earliest early arrival instead, so it holds the whole tree's derate, which the common path
takes back on any one path; at 82.8 ps it is now under 100 ps too.

The four banks' mean flop arrivals lie within 0.7 ps of each other. Hold at the crossbar
stations, from the request station into each bank and from each bank into its response
station, against the earliest and the latest bank:

=========== ========== ============ ============= ==============
corner      bank                    request hold  response hold
=========== ========== ============ ============= ==============
slow        u_bank2    earliest     176.4 ps      79.5 ps
slow        u_bank1    latest       240.0 ps      81.8 ps
fast        u_bank2    earliest     69.8 ps       41.4 ps
fast        u_bank1    latest       98.7 ps       42.1 ps
=========== ========== ============ ============= ==============

Targets
-------

::

    bank       3447.8 um2 over    6367.1 um2   54.2%   open (tb/pending)
    engine     5466.2 um2 over   10131.2 um2   54.0%
    top        2526.6 um2 over   14457.1 um2   17.5%

=========================== ============ ============ ============ ============
figure                      bank         engine       top          limit
=========================== ============ ============ ============ ============
utilization                 54.2%        54.0%        17.5%        50 to 54%
SLVT share of cells         0.0%         0.0%         0.0%         25%
highest layer               M5           M6           M7           M5, M6, M7
=========================== ============ ============ ============ ============

All six channels between partitions are 11.880 um, against at most 11.88 um. The top's
utilization is reported but not judged, because its area is the channels and strips
around the partitions. The utilization band now ends at the specification's 54%; it
ran to 60% at release 1.0, when the partitions stood at 55.6% and 56.8%.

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
