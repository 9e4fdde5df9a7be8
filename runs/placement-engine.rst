Engine placement
================

The engine takes the column west of the banks, so its outline follows the bank's. When
the bank shrank to two comparators (RTL ``56f43d1``), the engine's floorplan stopped::

    floorplan: trex_bank outline 112.752 x 112.320 um
    Error: floorplan.tcl, 124 floorplan: the engine needs 252.72000000000003 um, more than the die's 238.68 um

A square bank of 112.3 um makes the die 239 um high and, at 1.3:1, 311 um wide, which
leaves 61 um for the engine. The engine's 5,585 um2 of cells and its SRAM need about
15,200 um2 at 54%, so 253 um of height. A taller bank raises the die and widens the
column faster than it narrows the banks:

================== ================= ================= ===================
bank aspect        bank              engine            rows above, below
================== ================= ================= ===================
1.00               112.5 x 112.5     61.1 x 248.4      none (does not fit)
1.05               109.8 x 115.3     73.8 x 205.8      19 um
1.10               107.3 x 118.0     85.9 x 176.8      37 um
================== ================= ================= ===================

We took 1.05, the least that leaves the top rows for the track input and the clock
and scan control, and which still fits with four comparators (36 um of rows).

The engine (RTL ``2b2d4ba``) then placed at 77.328 x 196.560 um:

=========================== =================
figure                      value
=========================== =================
synthesized cell area       5,585 um2
flops                       8,441
placed cell area            6,427 um2
placed utilization          47.1%
WNS / TNS, functional       -12.2 / -29.4 ps
scan chains                 4,220 and 4,221
=========================== =================

Four ends miss, all within the -52 ps target: ``u_y_plane.u_predict.c01_high_2[23]``
and ``[22]`` (-12.2 and -6.0 ps) and ``u_x_plane.u_covariance.updated_c00[15]`` and
``[14]`` (-6.8 and -4.5 ps). In the earlier, narrower outline (66.96 x 226.80 um) the
same netlist met with 9.6 to 11.7 ps, so the wider column costs some wire on the
predict and covariance products; the tree stage's repair has room for it.

Not checked at placement: hold, the clock tree, congestion and routing. The context
SRAM's timing rests on its typical-only view.
