Flat timing, clock and layout targets
=====================================

We timed the routed design flat for the first time, with every level's own extracted
parasitics, and checked the layout targets of the plan against the routed DEFs. The
layouts are those of flow ``f7a0b97`` (bank RTL ``56f43d1``, engine ``ada084d``, top
``ceb2ec1``), as exported by their sign-off runs. Timing, clock tree, channels, SLVT
share and layers pass. The bank and the engine are under the utilization band.

Runs
----

Each make target runs on 4 threads, one ``sta`` session a mode and corner. A session
links the four banks and the engine into the top, reads five partition SPEFs and the
top's own, and takes about 2.3 GB.

================== =========================================== ==========
target             sessions                                    time
================== =========================================== ==========
``flat-timing``    func and shift, each at slow and fast       2 min 17 s
``clock-report``   func at typical, after the two above        2 min 40 s
``check-targets``  the three routed DEFs                       10 s
================== =========================================== ==========

Timing
------

No driver with a load is left without parasitics. Setup binds inside the banks and
hold inside the engine, within 0.1 ps of the figures of those levels' own sign-off
runs::

    func   slow    setup  0.00      0.00      27.02
    func   fast    hold   0.00      0.00      9.33
    shift  fast    hold   0.00      0.00      9.94

    27.00  u_bank1/u_gate.product_sx[12]$_DFF_P_ -> u_bank1/u_gate.gen_unit[0].u_chi.y_part[1][23]$_DFF_P_
     9.30  u_engine/u_config.step_dz2[3]$_DFF_P_ -> u_engine/u_config.square_high[22]$_DFF_P_

========================== ============== ============ ============
worst slack (ps)           level runs     flat         limit
========================== ============== ============ ============
setup, func, slow          27.0 (bank)    27.0         0
hold, func, slow                          23.5         0
hold, func, fast           9.3 (engine)   9.3          0
setup, shift, slow                        4714.2       0
hold, shift, slow                         31.5         0
hold, shift, fast                         9.9          0
========================== ============== ============ ============

Clock
-----

Every one of the 28,196 flop and SRAM clock pins is reached. The figures are late
arrivals of the rising edge, which carry the SDC's 5% derate. The floorplan notes had
estimated the flat insertion from the top's arrival at a partition pin and the
partitions' views, which put the sinks between 294 and 401 ps. Measured flat, the spread
is half that:

=========== ============= ============ ============ =========== ===========
corner      earliest      latest       skew         from early  limit
=========== ============= ============ ============ =========== ===========
slow        353.4 ps      400.0 ps     46.5 ps      93.6 ps     595, 100 ps
typical     265.7 ps      308.3 ps     42.6 ps      77.2 ps     595, 100 ps
fast        216.2 ps      256.2 ps     39.9 ps      67.3 ps     595, 100 ps
=========== ============= ============ ============ =========== ===========

The latest sink is an SRAM of ``u_bank1`` and the earliest a flop of the top's result
path. The banks' trees spread by 26.5 ps at the slow corner, the engine's by 15.4 ps and
the top's by 10.2 ps. The "from early" column subtracts the earliest early arrival
instead, so it holds the derate of the whole tree, which the common path takes back on
any one path.

The four banks' mean flop arrivals lie within 0.4 ps of each other, ``u_bank2``
earliest and ``u_bank1`` latest. Hold at the crossbar stations, from the request
station into each bank and from each bank into its response station:

=========== ========== ============ ============= ==============
corner      bank                    request hold  response hold
=========== ========== ============ ============= ==============
slow        u_bank2    earliest     194.4 ps      119.4 ps
slow        u_bank1    latest       260.1 ps      126.3 ps
fast        u_bank2    earliest     75.4 ps       49.9 ps
fast        u_bank1    latest       110.6 ps      56.0 ps
=========== ========== ============ ============= ==============

The other two banks lie between these.

Targets
-------

::

    bank       3496.1 um2 over    7180.8 um2   48.7%
    engine     5547.4 um2 over   11305.1 um2   49.1%
    top        2523.5 um2 over   15488.2 um2   16.3%

=========================== ============ ============ ============ ============
figure                      bank         engine       top          limit
=========================== ============ ============ ============ ============
utilization                 48.7%        49.1%        16.3%        50 to 60%
SLVT share of cells         0.0%         0.0%         0.0%         25%
highest layer               M5           M6           M7           M5, M6, M7
=========================== ============ ============ ============ ============

All six channels between partitions are 11.880 um, against at most 11.88 um. The top's
utilization is reported but not judged, because its area is the channels and strips
around the partitions. Both partitions miss the band from below. The floorplan allowed
for scan and a further 15% of growth, and scan, the tree and repair grew the cells by
only 21% over synthesis, so the outlines came out larger than the cells needed. A smaller
outline for each partition would move the top as well, so both misses stand in
``signoff/pending`` until the partitions are floorplanned again.

Failures on purpose
-------------------

Each script was seen to fail:

- The timing session with the bank's sign-off folder swapped for one without
  parasitics stopped with ``flat: FAIL cannot read build/flat/nospef/parasitics/SS.spef``.
  Through make, the same folder stops with ``No rule to make target``.
- With the bank's SPEF read for the engine, the session stopped after 82 s with
  ``flat: FAIL 100025 loaded drivers have no parasitics``.
- ``make flat-timing HOLD_LIMIT=10`` failed on both fast-corner hold figures (9.33 and
  9.94 ps), and ``make clock-report SKEW_LIMIT=40 INSERTION_LIMIT=300`` on the skew at
  slow and typical and the insertion at those corners.
- ``scripts/check_targets.py --channel 11.8 --top-layer top=M6`` failed on all six
  channels and on the top's M7 wires and V6 cuts, beside the two utilization misses.
  ``--def top=build/flat/missing.def`` failed with ``cannot read``, and a copy of the
  bank's DEF cut after 20 MB with ``has no NETS section``.

Not checked
-----------

- One extraction serves every corner, since the sign-off run writes the same SPEF for
  SS, TT and FF. There is no coupling or noise analysis.
- The SRAMs have typical views only, so every arrival and slack through them rests on
  the SDC's doubled derate.
- Setup is judged at the slow corner alone, and the top's utilization not at all.
