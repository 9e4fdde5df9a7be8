Area recovery toward 54% utilization
=====================================

The specification gives each partition a utilization of 54% (standard-cell area with
buffers, clock tree and taps, fill and decap aside, over the outline less its SRAMs).
Release 1.0 came out at 55.6% in the bank and 56.8% in the engine, in outlines frozen at
RTL freeze. At those outlines 54% is 3,438.2 um2 of cells in the bank and 5,470.8 um2 in
the engine, so the bank had 102.2 um2 too many and the engine 280.6 um2.

Where the area goes in release 1.0
----------------------------------

``make area-table`` (``scripts/area_breakdown.py``) on the routed layouts of release 1.0
(flow ``b23cf26``, RTL ``2c000dc``). Kinds: *flop, D tied* is a flop whose data pin a tie
cell holds; *flop, delay only* one whose data is another flop's output through one
inverter; *inv Q to D*, *inv at QN* and *inv at D* are the inverters that the QN-only
scan flop brings, from one flop straight to the next, after a flop, and before one.
*timing repair* is every buffer that timing repair added (placement, tree, global route),
*design repair* those for slew, capacitance and wire length. A gate belongs to the unit of
the nearest flop that it feeds.

::

    bank: 3540.4 um2 of cells (fill and decap aside) over 6367.1 um2, 55.6%

    kind             cells   area um2  share
    logic              12044    1497.2  42.3%
    flop                2973    1090.1  30.8%
    flop, delay only    1264     461.1  13.0%
    timing repair       1179     109.3   3.1%     line B1
    hold                1103      91.1   2.6%     line B2
    clock gate           112      61.4   1.7%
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
    logic              16729    2097.0  36.5%
    flop                4960    1812.9  31.5%
    flop, delay only    3105    1132.2  19.7%     line E2
    hold                1881     145.4   2.5%     line E5
    timing repair       1361     142.7   2.5%     line E4
    inv at QN           2173     100.5   1.7%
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
    u_y_plane           5561     929.5  16.2%
    u_x_plane           5451     916.5  15.9%
    u_gain_path         5268     881.4  15.3%
    u_config            3953     872.3  15.2%
    u_result_queue      3018     759.4  13.2%
    (own registers)     3850     576.3  10.0%
    (flow)              5902     444.5   7.7%
    u_events            1222     182.0   3.2%     line E3
    u_schedule           730     117.0   2.0%
    u_seed_queue         278      68.6   1.2%

Lines that call for a cut
-------------------------

E1, flops that store a constant. All 160 *flop, D tied* of the engine are bits [73:64]
of the 16 result-queue entries. Every record that the engine sends has zeros there (the
result record's zero field, and zeros in the late and status records), yet each entry
stored them, each bit held by a tie cell. The tie cells are most of the 231 *tie*.

E2, flops that only delay data. Of the engine's own 401, 90 carry the issue stamp of a
step (9 bits) from its first edge to the write-back at edge 22. The step pipeline moves
on fixed edges of the free-running count, so the stamp at edge 22 is the count less 11
pairs of cycles.

E3, the event entries. ``trex_engine_events.sv`` forms the gate time of all four
entries, where one subtraction on the entry that the pulse selects serves, and writes
the select of the newest entry of an event three times over.

E4 and B1, timing repair. Timing-driven global placement repaired against ideal clocks
and kept what it added: 118.6 um2 in the engine and 103.8 um2 in the bank (GPL-1013 in
the placement logs), most of the *timing repair* lines. The tree stage repairs timing
again with the tree in place.

E5 and B2, hold buffers. 1,277 of the engine's 1,881 hold buffers and 619 of the bank's
1,103 stand before scan inputs. The flow repairs hold to 10 ps beyond the sign-off
constraints, which already hold 8 ps of uncertainty. With the hold buffers taken out of
the engine's tree-stage database, 712 scan inputs read below 10 ps at the fast corner and
15 below 0 (placement estimate, a probe outside the flow). The routed flow's hold and
sign-off's differed by 0.5 ps in the engine (8.5 against 9.0 ps) and 0.6 ps in the bank
(9.2 against 8.6 ps).

Lines that call for no cut
--------------------------

- *flop, delay only* in the planes (1,503 flops): the prediction and covariance delay
  lines already shift on every second edge, one register for two edges.
- The configuration copies (``u_config``, 833 delay-only flops): the interface keeps a
  register set and one copy for each event in flight (``doc/interface.rst``,
  "Configuration registers").
- The result queue's depth of 16 sets when the scheduler admits a track under
  back-pressure, a cycle rule seen at the ports.
- The bank's layer queues (16 entries a layer, the credits at reset) and its request
  fields along the gate pipeline. Selecting the cut at stage 6 in place of stage 1 would
  read a copy that a gate pulse of the same parity may reload meanwhile.
- *inv at QN*: the synthesis gave the same netlist, cell for cell, with stored polarity
  left free (both partitions, a trial outside the flow), so the inverters come from the
  QN-only scan flop and the logic that reads it.
- *inv Q to D*: each such inverter is also the hold delay of its hop. Without it the hop
  is a flop output straight into a data pin, the shape of the scan hops that take most of
  the hold buffers (E5).
- The y plane's covariance equals the x plane's, since both planes share DZ, Q, R and
  the seed variances and gate one hit. Sharing it would remove some 400 flops and the
  y plane's covariance products, and take the engine under 50% in its frozen outline; it
  changes the plane structure of the plan, and is left for a new outline.
