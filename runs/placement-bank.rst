Bank placement
==============

The bank was placed twice from the make flow, with four chi-square units (RTL
``b4c71a2``) and with two (``56f43d1``, the default since). Both runs are synthesis,
floorplan, scan swap, power grid, timing-driven global placement, scan stitching,
``repair_design`` and detailed placement, timed at the slow corner with ideal clocks.

=========================== ================= =================
figure                      4 comparators     2 comparators
=========================== ================= =================
synthesized cell area       3,636 um2         2,846 um2
flops                       5,049             4,245
outline                     120.528 x 120.960 109.728 x 116.640
placed cell area            4,167 um2         3,293 um2
placed utilization          46.5%             45.9%
WNS / TNS, functional       -3.5 / -3.5 ps    -2.1 / -3.0 ps
scan chains                 2,524 and 2,525   2,122 and 2,123
=========================== ================= =================

Both meet the placement target of -52 ps. The remaining ends at two comparators are
two bits of the bound product in the gate (``u_gate.bound_part_7[0][23]`` and
``[1][23]``, -0.95 and -2.1 ps), which the tree stage's timing repair is expected to
take.

Between these runs the bank RTL moved several times, and one placement of an
intermediate four-comparator version missed by 53.9 ps on four ends of the first
product stage of a chi-square unit::

    Startpoint: u_gate.gen_unit[1].u_chi.y_distance[5]
    Endpoint:   u_gate.gen_unit[1].u_chi.y_low_low[15]
      149.5  QN (SDFHx1)        the distance bit drives the whole partial-product row
      147.7  INVx1, 131.9 INVx1 two x1 inverters that repair left on that fanout
       88.2  AO332x1, then six full adders, NAND2, OR2, XNOR2 (15 stages)
      -53.9  slack

That version was replaced before it could be repaired; the record keeps it because the
same first product stage, with x1 drivers on a fanout of eight, is the bank's longest
logic and the first place to look if the bank misses again.

The bank was first sized square. With two comparators it came to 112.8 x 112.3 um,
which left the engine too narrow a column (see the engine record), so the bank is now
1.05 times as tall as wide.

Not checked at placement: hold, clock skew and insertion, congestion and routing. The
SRAM timing rests on their typical-only views, so the slack is an estimate.
