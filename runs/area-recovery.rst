Area recovery toward 54% utilization
=====================================

The specification gives each partition a utilization of 54% (standard-cell area with
buffers, clock tree and taps, fill and decap aside, over the outline less its SRAMs).
Release 1.0 came out at 55.6% in the bank and 56.8% in the engine, in outlines frozen at
RTL freeze. At those outlines 54% is 3,438.2 um2 of cells in the bank and 5,470.8 um2 in
the engine, so the bank had 102.2 um2 too many and the engine 280.6 um2.

Outcome: the engine is at 54.0% (5,466.2 um2) and the bank at 54.2% (3,447.8 um2), 9.6 um2
over. The bank's miss stands in ``tb/pending``; what limits it is at the end.

Where the area went in release 1.0
----------------------------------

``make area-table`` (``scripts/area_breakdown.py``) on the routed layouts of release 1.0
(flow ``b23cf26``, RTL ``2c000dc``). Kinds: *flop, D tied* is a flop whose data pin a tie
cell holds; *flop, delay only* one whose data is another flop's output through one
inverter; *inv Q to D*, *inv at QN* and *inv at D* are the inverters that the QN-only
scan flop brings, from one flop straight to the next, after a flop, and before one.
*timing repair* is every buffer that timing repair added (placement, tree, global route),
*design repair* those for slew, capacitance and wire length. A gate belongs to the unit of
the nearest flop, clock gate or SRAM that it feeds; *(to outputs)* is logic that feeds
only output ports.

::

    bank: 3540.4 um2 of cells (fill and decap aside) over 6367.1 um2, 55.6%

    kind             cells   area um2  share
    logic              12044    1497.2  42.3%
    flop                2973    1090.1  30.8%
    flop, delay only    1264     461.1  13.0%
    timing repair       1179     109.3   3.1%     line B1
    hold                1103      91.1   2.6%     line B2
    clock gate           112      61.4   1.7%     line B3
    clock tree           320      50.4   1.4%
    tap                 1652      48.2   1.4%
    inv at QN            856      39.7   1.1%
    inv at D             689      30.4   0.9%
    inv Q to D           508      22.8   0.6%
    design repair        172      17.9   0.5%
    port buffer          193      15.1   0.4%
    flop, D tied           8       2.9   0.1%
    tie                   60       2.6   0.1%

    engine: 5751.4 um2 of cells (fill and decap aside) over 10131.2 um2, 56.8%

    kind             cells   area um2  share
    logic              16802    2105.3  36.6%
    flop                4960    1812.9  31.5%
    flop, delay only    3105    1132.2  19.7%     line E2
    hold                1881     145.4   2.5%     line E5
    timing repair       1284     134.3   2.3%     line E4
    inv at QN           2177     100.7   1.8%
    clock tree           516      76.9   1.3%
    inv Q to D          1747      76.4   1.3%
    flop, D tied         160      58.3   1.0%     line E1
    tap                 1701      49.6   0.9%
    port buffer          322      23.8   0.4%
    inv at D             397      17.4   0.3%
    tie                  231      10.1   0.2%     line E1
    clock gate            20       7.0   0.1%
    design repair          7       1.0   0.0%

    engine unit        cells   area um2  share
    u_y_plane           6067     991.2  17.2%
    u_x_plane           6050     990.0  17.2%
    u_gain_path         5937     962.0  16.7%
    u_config            4128     889.3  15.5%
    u_result_queue      3295     780.7  13.6%
    (flow)              5711     431.1   7.5%
    (own registers)     1461     311.4   5.4%
    u_events            1266     186.4   3.2%     line E3
    u_schedule           742     118.3   2.1%
    u_seed_queue         409      79.6   1.4%

Lines that call for a cut
-------------------------

E1, flops that store a constant. All 160 *flop, D tied* of the engine are bits [73:64]
of the 16 result-queue entries. Every record that the engine sends has zeros there (the
result record's zero field, and zeros in the late and status records), yet each entry
stored them, each bit held by a tie cell. The tie cells are most of the 231 *tie*.

E2, flops that only delay data. Of the engine's own registers, 90 carry the issue stamp
of a step (9 bits) from its first edge to the write-back at edge 22. The step pipeline
moves on fixed edges of the free-running count, so the stamp at edge 22 is the count less
11 pairs of cycles.

E3, the event entries. ``trex_engine_events.sv`` formed the gate time of all four
entries, where one subtraction on the entry that the pulse selects serves, and wrote
the select of the newest entry of an event three times over.

E4 and B1, timing repair. Timing-driven global placement repaired against ideal clocks
and kept what it added: 118.6 um2 in the engine and 103.8 um2 in the bank (GPL-1013 in
the placement logs). Of the bank's timing-repair buffers, 311 (44 um2) stood on scan_en:
the flow's constraints leave scan_en free and time it at the functional period, although
sign-off times it only in shift mode, at the 10 ns shift period.

E5 and B2, hold buffers. 1,277 of the engine's 1,881 hold buffers and 619 of the bank's
1,103 stood before scan inputs. The flow repaired hold to 10 ps beyond the constraints,
which already hold 8 ps of uncertainty, and on top of that the repair padded ends that
met the margin, "for coupling and variation" (RSZ-9495), 309 hold buffers in one engine
trial. Placement had stitched the chains by location alone, so many hops joined flops of
two clock leaves or two clock gates 15 to 20 ps apart in arrival.

B3, clock gates. The tree builder sizes 61 of the bank's 112 gates up to ICGx8DC
(0.70 um2 against 0.28 for ICGx2).

Lines that call for no cut
--------------------------

- *flop, delay only* in the planes (1,503 flops): the prediction and covariance delay
  lines already shift on every second edge, one register for two edges.
- The configuration copies (``u_config``, 833 delay-only flops): the interface keeps a
  register set and one copy for each event in flight (``doc/interface.rst``,
  "Configuration registers").
- The result queue's depth of 16 sets when the scheduler admits a track under
  back-pressure, a cycle rule seen at the ports.
- The bank's layer queues (16 entries a layer, the credits at reset).
- *inv at QN*: synthesis gave the same netlist, cell for cell, with stored polarity left
  free (both partitions, a trial outside the flow), so these inverters come from the
  QN-only scan flop and the logic that reads it.
- *inv Q to D*: each such inverter is also the hold delay of its hop. Without it the hop
  is a flop output straight into a data pin, the shape of the scan hops that took most of
  the hold buffers (E5).
- The y plane's covariance equals the x plane's, since both planes share DZ, Q, R and
  the seed variances and gate one hit. Sharing it would remove some 400 flops and the
  y plane's covariance products, and take the engine under 50% in its frozen outline; it
  changes the plane structure of the plan, and is left for a new outline.

What was changed
----------------

RTL, each its own commit:

- E1: the engine's result queue keeps 86 bits an entry and puts the zero field back on
  the way out; ``res_data[73:64]`` is driven low (an ``[[allow]]`` for constant outputs in
  ``signoff/trex_engine.toml``, and a sentence in ``doc/interface.rst``, "Partition
  ports").
- E2: the write-back takes the issue stamp from the count. A wrong offset (10 for 11)
  fails the bench's step gap: ``status of event 3 step gap expected 24 got 22``.
- E3: one gate-time subtraction on the selected entry, and one newest-entry function for
  late seeds, steps and pulses. The three selects remain three pieces of logic, since
  they look for three different event numbers.

Flow:

- Placement weighs and repairs timing in functional mode, scan_en held; design and hold
  repair see scan_en free, so that it still gets its buffer tree and the shift paths their
  hold buffers. Setup is repaired in functional mode at the tree and after global routing
  too (E4, B1).
- The engine's placement keeps none of its own repair, the bank's only the pass at
  overflow 0.18 (E4, B1).
- The tree stage stitches each partition's chains again by clock leaf (E5, B2).
- Hold is repaired to 4 ps, not 10, and to the margin only, without padding; a hold ECO
  on the routed and extracted database repairs ends under 2 ps (E5, B2).

Trials
------

Each was judged on the routed, extracted layout (setup at the slow corner, hold at the
fast one; "func" for functional mode). Figures from ``make area-table`` and the route
summaries; the rows ``area-t*`` of ``runs/runs.csv`` hold them, with the area table's cell
area in the area column.

===== ================================================== ========= ========= ===================== =====================
trial change                                             bank      engine    bank setup, hold      engine setup, hold
===== ================================================== ========= ========= ===================== =====================
0     release 1.0                                        55.6%     56.8%     +28.4, +9.2 ps        +36.7, +8.5 ps
1     E1 to E3, hold margin 4 ps, no placement repair    56.3%     55.1%     -5.5, +6.7 ps         +30.7, +7.4 ps
2     chains stitched again by clock leaf; the bank      55.1%     54.6%     +40.2, +7.2 ps        +28.1, +8.8 ps
      keeps its placement repair
2a    power recovery after global routing                same      same      no change             no change
3     hold repair without padding                        54.8%     54.3%     +42.8, +5.6 ps        +27.6, -0.3 ps
4     trial 3, bank without placement repair             55.1%               +30.5, +2.3 ps
5     scan_en given the shift allowance as an input      none      none      hold -4,920 ps        none
      delay of -4,960 ps in the flow's constraints
6     setup repaired in functional mode; hold ECO        54.2%     54.0%     +22.4, +3.6 ps func   +13.1, +2.7 ps func
7     no DC clock gates in the tree                      54.5%               gates -29.4 um2,
                                                                             tree +18.6,
                                                                             hold +22.8
8     hold margin 2 ps                                   54.2%     53.9%     -225.0, +3.3 ps       +9.6, +1.9 ps
9     flag rows gated in pairs (RTL)                     54.5%               -90.6, +5.8 ps; 568
                                                                             fewer cells
                                                                             synthesized
10    bank keeps only the placer's second repair pass    54.2%               +25.8, +4.8 ps func
11    density 0.65 in the bank                           54.8%               -83.1, +4.9 ps
===== ================================================== ========= ========= ===================== =====================

Trial 2a changed no cell: the setup repair already sizes all cells. Trial 5 gave no
area or setup figures: the timer took the negative maximum, under the minimum of 0, as
the minimum, and hold read -4,920 ps.

Kept: trials 1 to 3, 6 and 10 (without trial 1's bank placement change). Trial 10 is
kept for its reason, that the placer's first repair pass buffers wires between cells that
are still clumped, since its 6.3 um2 lie within the noise described below. Rejected:

- 2a changed nothing; 4, 7, 9 and 11 took the bank up, and 8, 9 and 11 missed setup in
  the bank, each on paths through the fill queue and the SRAMs' enables, where long wires
  across the bank set the slack. These paths move with any change of placement, so a
  bank figure within 10 um2 of another is not a gain by itself.
- Two RTL changes were tried and dropped before layout. Storing the written flags as
  "empty" synthesized to 476 more cells. Reading the bank's cut at stage 6 from the
  event's copy, in place of carrying it from stage 1 (80 flops), failed two random cases
  of the bank's unit tests (``tests/unit/bank/run.sh``, random_2 and random_3): a gate
  pulse that reloads the copy while a read is in flight then changes the answer, so the
  change is not the same function at the bank's ports.

Before and after
----------------

``make area-table`` on release 1.0 and on the final layouts (release 1.1, RTL ``f2a0078``).

::

    bank kind          release 1.0         final
    logic              12044  1497.2   12015  1494.4
    flop (all kinds)    4245  1554.1    4245  1556.6
    inverters by flops  2053    92.9    2069    92.9
    timing repair       1179   109.3    1007    84.9
    hold                1103    91.1     322    26.9
    design repair        172    17.9     157    13.5
    clock gate           112    61.4     112    61.1
    clock tree           320    50.4     326    52.4
    port buffer          193    15.1     192    14.0
    tap, tie            1712    50.8    1712    50.8
    cell area                 3540.4          3447.8 um2   (54% is 3438.2)
    utilization               55.6%           54.2%

    engine kind        release 1.0         final
    logic              16802  2105.3   16783  2096.1
    flop (all kinds)    8225  3003.4    7975  2913.5
    inverters by flops  4321   194.5    4383   196.3
    timing repair       1284   134.3       0     0.0
    hold                1881   145.4     305    24.7
    design repair          7     1.0     420    70.3
    clock gate            20     7.0      20     6.9
    clock tree           516    76.9     492    81.9
    port buffer          322    23.8     322    23.9
    tap, tie            1932    59.7    1772    52.7
    cell area                 5751.4          5466.2 um2   (54% is 5470.8)
    utilization               56.8%           54.0%

Sign-off of each level, release 1.0 against release 1.1 (``runs/signoff.rst``; power at
the typical corner on the bench's workload run):

=========== ================== ================== ================== ==================
level       setup slack        hold slack         power              cell area (sign-off)
=========== ================== ================== ================== ==================
bank        +35.9 / +34.2 ps   +8.6 / +2.4 ps     22.1 / 22.0 mW     3,492.2 / 3,399.6 um2
engine      +44.6 / +20.1 ps   +9.0 / +1.6 ps     14.3 / 14.2 mW     5,701.8 / 5,416.6 um2
top         +79.3 / +118.8 ps  +12.1 / +4.2 ps    109.7 / 109.4 mW   2,421.8 / 2,411.6 um2
=========== ================== ================== ================== ==================

No level's power rose; the top's figure is the whole subsystem's. Setup stays positive
everywhere, and hold now closes with little to spare: the flow no longer adds hold
buffers past the 2 ps that its ECO keeps on its extraction, which sign-off reads within
0.6 ps.

Synthesis: the engine 29,421 cells to 29,107, 8,225 registers to 7,975; the bank is
unchanged at 18,510. In the final engine the scan_en tree is 220 slew-repair buffers
(41.9 um2, *design repair*), built after placement; in release 1.0 the placer's timing
repair had built it.

Clock
-----

Release 1.0's skew was 51.3 ps at the slow corner, with the top's and the engine's flops
at 362 to 377 ps and the banks' at 387 to 413 ps. The figures below are ``make
clock-report`` on the flow's own netlists and extraction (``tests/faults/flat_layouts.sh``);
the sign-off extraction's are in ``runs/flat-timing.rst``.

================================ ============= ============= ============= ======= ==========
slow corner                      top's flops   bank flops    engine flops  skew    from the
                                                                                   earliest
                                                                                   derated
================================ ============= ============= ============= ======= ==========
new partitions, top as before    377.8-392.6   382.1-404.4   364.2-384.3   40.2    90.5
same, engine clock pin delayed   379.4-392.5   381.3-403.6   395.9-416.0   36.6    90.0
engine changed by one port       346.1-366.0   384.8-407.0   377.0-397.1   60.9    107.4
buffer, top rebuilt
same, top tree built for         399.5-414.5   401.2-423.0   396.6-416.7   27.0    81.1
balance alone (final)
================================ ============= ============= ============= ======= ==========

What was found:

- The partitions' own insertion agrees with their views: from the clock pin to the flops
  it was 230 to 253 ps in a bank and 168 to 188 ps in the engine, and the views' late arcs
  (``max_clock_tree_path``) give 232 to 264 and 175 to 206 ps over the slews of their
  tables. The offsets come from the top's tree.
- The top's tree builder weighs the data paths while it balances, and spends skew within
  its bound of 40 ps. How it spends it moved with small changes of the partitions: a port
  buffer added to the engine (one cell) took the tree's own skew from 14.9 to 45.2 ps
  (CTS-0912) and put the top's flops 20 to 40 ps ahead of the banks'. ``-may_skew 0``
  changed nothing; ``-no_timing``, which builds the tree for balance alone, brought the
  tree's own skew to 17.0 ps and every group of flops within 7 ps of the others at the
  slow corner.
- Release 1.0's offsets, with the top's and the engine's flops about 25 ps ahead of the
  banks', fit the same cause, though that tree was not rebuilt to show it.
- A delay buffer in front of the engine's clock pin, tried first on the tree of the
  second row, moved the engine by 32 ps at the slow corner and 17 ps at the fast one,
  since a cell slows more than a wire does at the slow corner; it overshot at the slow
  corner and was dropped once the balanced tree needed none.

The top now builds its tree with ``-no_timing`` (``CTS_ARGS_top`` in ``flow/flow.mk``). The
top meets setup with about 100 ps to spare, so no path there needs skew. Measured from the
earliest derated arrival the spread is 81.1 ps, under the 100 ps that release 1.0 missed.
On the sign-off extraction of release 1.1 the skew is 26.2 ps and that spread 82.8 ps at
the slow corner (``runs/flat-timing.rst``).

What limits the bank
--------------------

The bank's RTL was not changed: its flops carry the gate pipeline's request fields, the
written flags, the layer queues and the two comparators, and the two RTL changes tried
were rejected above. The 92.6 um2 recovered came from the flow: hold (64.2 um2) and
placement's timing repair (24.4 um2). What stands between the bank and 54% is 9.6 um2,
about 0.3% of its cells, and of the same order as the change that any placement step
brings on the bank's wire-bound fill and SRAM-enable paths (trials 8 to 11). The clock
gates (61.1 um2) are sized by the tree builder to balance the gated branches; barred from
the DC gates it added more tree and hold buffers than it saved (trial 7).

Pictures of the final layouts: ``runs/release-1.1-bank.png``, ``runs/release-1.1-engine.png``
and ``runs/release-1.1-top.png`` (``flow/image.tcl`` on the routed databases).
