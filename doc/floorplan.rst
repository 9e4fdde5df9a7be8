Floorplan, pins, power and clock
================================

The subsystem is laid out in two levels. The bank (``trex_bank``) and the engine
(``trex_engine``) are placed as partitions of their own, and the top (``trex``) places
one engine and four copies of the bank as blocks, from the partitions' LEF abstracts and
timing views. The bank has one layout and one pin placement, and the four copies differ
only in orientation. We plan top-down: the partitions' ports are registered and their
pins placed from the top's data flow before the blocks are placed, as "Hierarchical
ASIC Design at Three Million Gates and Above" advises (sections "You have to start at
the top (level)" and "Block-level design"), and the block shapes, pin entries and macro
places follow "Design Planning Methodology for Rapid Chip Deployment" (section
"High-level Floorplanning").

The flow is one script a stage under ``flow/``, driven by ``flow/flow.mk``:

============ ===================== ============================================================
stage        script                work
============ ===================== ============================================================
floorplan    ``floorplan.tcl``     outline, tracks, macros, row keep-outs, taps, pins
scan         ``scan.tcl``          every flop swapped for its scan twin
power        ``pdn.tcl``           power grid of the level
place        ``place.tcl``         timing-driven global placement, scan chains, repair,
                                   detailed placement, reports
abstract     ``abstract.tcl``      a partition's LEF abstract and one timing view a corner
picture      ``image.tcl``         ``runs/placement-LEVEL.png``
============ ===================== ============================================================

``make pnr-place-LEVEL`` runs a level to placement in ``build/pnr-LEVEL``. The engine
needs the bank's floorplan first, and the top needs both partitions' abstracts.

Grids
-----

Rows are 0.27 um high and sites 0.054 um wide. The M4 tracks run at y = 0.012 + 0.048 k
and the M5 tracks at x = 0.012 + 0.048 k, at every level. A bank pin that lies on a track
at the bank level must land on a track at the top in all four orientations:

- R0 at (X, Y) needs X and Y on 0.048 um.
- MX in a bank of height h needs Y + h = 0.024 modulo 0.048, and MY in a bank of width
  w needs X + w = 0.024 modulo 0.048.

With h and w on 0.048 um, the south bank row must start 0.024 off the grid and the north
row on it, so the rows differ by h plus an odd multiple of 0.024 um. A channel of
11.88 um (247.5 tracks) gives exactly that, in both directions. We therefore keep:

- partition widths on 0.432 um (8 sites, 9 tracks);
- partition heights on 2.16 um (8 rows, 45 tracks), so that mirrored copies keep their
  rails and their pins on track;
- the south bank row at y = 1.08 um (4 rows), the north row at 1.08 + h + 11.88;
- the west bank column on 0.432 um, the east column 11.88 um further east, which puts
  its x origin on 0.216 um rather than 0.432 um;
- channels of 11.88 um (44 rows, 220 sites) between all partitions.

The floorplan check holds every bank and engine pin to the top's tracks.

Sizes
-----

Utilization is standard-cell area (buffers, clock tree and taps included, fill and
decap not) over partition area less the SRAM footprints, 54% at the routed partition.
The floorplan reads the synthesized netlist and sizes the partition for the routed cell
area:

    routed area = (cell area + flops x 0.073 um2) x 1.15 + taps

The 0.073 um2 is the step from ``DFFHQNx1`` to ``SDFHx1``. The factor 1.15 is our
allowance for the clock tree, repair and hold buffers. The partition area is then the SRAM footprint plus the routed
area over 0.54. Two limits stand under it: a bank must hold its four SRAMs with two logic
channels of at least 10.8 um, and the engine its SRAM with one.

- The die is 1.3 times as wide as it is high, and its height is set by two bank rows,
  the 11.88 um channel and 1.08 um at the north and south edges.
- The engine takes the whole width of the column west of the banks, less its channel,
  and its height follows from its area. It stands at the middle of the west edge.
- The bank is 1.05 times as tall as it is wide (``CORE_ASPECT_RATIO``). A taller bank
  raises the die and so widens the engine's column faster than it narrows the banks.
  A square two-comparator bank left the engine 61 um of width and needed 253 um of
  height in a die of 239 um; at 1.05 the engine fits with about 20 um of top rows above
  and below it, and it still fits with four comparators. The engine's floorplan stops
  when it does not fit.

So the engine follows the bank, and the top follows both. The figures below are those
of the last placement (flow ``a8b53f4``, bank RTL ``56f43d1`` with two comparators,
engine ``2b2d4ba``, top ``5c06992``). The cell areas are those of synthesis.

=========== ========== ======= =========== ===================== ============
level       cell area  flops   SRAM area   outline (um)          placed
                                                                 utilization
=========== ========== ======= =========== ===================== ============
bank        2,846 um2  4,245   5,618 um2   109.728 x 116.640     45.9%
engine      5,585 um2  8,441   1,556 um2   77.328 x 196.560      47.1%
top         1,616 um2  3,045   blocks      321.624 x 247.320     16.4%
=========== ========== ======= =========== ===================== ============

The placed utilization is lower than 54% because the tree and the hold buffers are still
to come. The top's figure counts its own cells over the die less the partitions.

Bank
----

The four SRAMs stand along the north edge, which is outer for every copy, in two facing
pairs: MY and R0 for layer 0, MY and R0 for layer 1, by instance name. The pins of a pair
face each other across a logic channel that holds that layer's fill and read logic, and
the rest of the logic lies in the strip south of the SRAMs, toward the port corner. The
SRAMs are placed 0.54 um below the north edge, snapped down to the M4 track grid so
their pins are on track.

Rows are cut 2.16 um beside and 1.08 um above and below every macro at every level,
which keeps cells off the SRAM pin edges and leaves the router room to reach them. The
same cut keeps the top's cells 2.16 um from the partitions.

The ports sit at the south-east corner, which the orientations turn toward the crossbar
centre for all four copies. Pins take every fourth track (0.192 um):

===================================== =========== ================================================
ports                                 edge        place
===================================== =========== ================================================
``clk``                               east, M4    first pin above the corner
``cfg_*``, ``evt_*``, ``fill_*``      east, M4    north from the clock, in name order
``req_*``, ``rsp_*``, ``rst_n``,      south, M5   west from 0.5 um inside the corner, in name order
``scan_*``
===================================== =========== ================================================

Engine
------

The context SRAM stands at the west edge, mirrored (MY) so its pins face the logic, at
mid-height. All ports face the crossbar on the east edge on M4, centred on the engine's
middle and so on the horizontal channel: the clock first, then ``cfg_*``, ``evt_*`` and
``trk_*`` northward, and ``req_*``, ``res_*``, ``rsp_*``, ``rst_n`` and ``scan_*``
southward.

Top
---

=============== =========== ==============================================================
instance        orientation place
=============== =========== ==============================================================
``u_bank0``     R0          north-west of the bank array
``u_bank1``     MY          north-east
``u_bank2``     MX          south-west
``u_bank3``     R180        south-east
``u_engine``    R0          middle of the west column, 11.88 um west of the banks
=============== =========== ==============================================================

The banks and the engine are found by their masters, and bank k by name order. The
top's own cells fill the channels and the strips north and south of the engine.

=========================== =========== ===================================================
ports                       edge        place
=========================== =========== ===================================================
``hit*``                    north, M7   centred on the vertical channel between the banks
``trk_in_*``                west, M4    centred in the strip north of the engine, on
                                        every other track
``res_out_*``               east, M6    centred on the horizontal channel
``clk``                     south, M5   2 um from the south-west corner
``scan_*``                  south, M5   centred on the vertical channel
``rst_n``                   west, M4    2 um above the south-west corner
=========================== =========== ===================================================

The hit and result pins span more than a channel, so they stand on M7 and M6, which the
top may route over the banks. The scan pins stand at the south end of the vertical
channel, the nearest point of the south edge to the banks' port corners, because the
last hop of every chain is timed in functional mode too.

Power
-----

The static IR limit of 2.5% a rail is split 1.0% inside each partition and 1.5% on the
top. Every level has M1 and M2 rails on the rows. Strap pitches are whole numbers of
M5 tracks and row pairs.

========= ============================================================= ===========
level     straps                                                        pins
========= ============================================================= ===========
bank      M5, 0.12 um at 4.32 um, over the logic and across the SRAMs'  M5
          M4 supply pins
engine    M5 as in the bank; M6, 0.288 um at 5.4 um                     M6
top       M5 over the top's own rows, stopping at the partitions; M6,   M7
          0.288 um at 5.4 um over the banks and channels; M7, 0.544 um
          at 5.12 um everywhere
========= ============================================================= ===========

The top's M6 straps join the banks' M5 pins, and its M7 straps the engine's M6 pins.
M6 to M7 cuts stand at a 0.078 um pitch, since the default via array breaks the V6
spacing rule. The top's rows need a vertical layer between M2 and M6, which the plan
does not name: we use M5 straps over the top's own rows. A bank's M5 straps carry its
current to the top's M6 at every crossing, 5.4 um apart, so the drop inside a bank is
in its vias and rails over at most 2.16 um, well under its 1.0%. Sign-off's IR check
measures it.

Clock
-----

``clk`` enters on the south edge at the south-west corner. The trunk is to run north in
the channel between the engine and the banks and then east along the horizontal
channel to the crossbar centre, where the four banks' clock pins meet at their port
corners. The engine's clock pin lies on its east edge at the height of the horizontal
channel, where the trunk turns. Placement times the clock as ideal; the tree and its
insertion budget (250 ps on the top, 300 ps inside a partition, 595 ps in all) belong
to the clock tree stage.

Scan
----

After the floorplan every functional flop is rebuilt as its scan twin (``DFFHQNxN`` to
``SDFHxN``) on the same nets, with ``SE`` on ``scan_en``. A flop without a twin stops the
stage. ``SDFHx1`` has only ``QN``, so the chains invert at every flop.

After global placement the flops are walked from the first ``scan_in`` pin, always to
the nearest flop left, cut into chains of equal length, and joined from ``scan_in``
through ``SI`` and ``QN`` to ``scan_out``. A chain whose ``scan_out`` the netlist already
drives through the partitions is left alone. Each chain is turned so that it ends at
the flop nearer its ``scan_out`` pin. The walk gives 40 to 60% less chain wire than bands
swept back and forth, which at the top crossed a bank in every band.

========= ====== ==========================================================================
level     chains chain contents
========= ====== ==========================================================================
bank      2      the bank's flops, in two halves
engine    2      the engine's flops, in two halves
top       6      chains 0 to 3 through bank 0 to 3 (both bank chains), 4 through the
                 engine, 5 the top's own flops
========= ====== ==========================================================================

Where a top chain leaves a partition for another partition or a flop, a lockup latch
(``DLLx1``, open while the clock is low) holds the bit for half a cycle. A hop to a port
has none, because the port takes no clock on the die and the latch would launch it on
the falling edge.

Placement
---------

Global placement is timing-driven at a target density of 0.70 in the partitions and 0.60
at the top. ``repair_design`` and detailed placement follow the chains. Repair works on
the flow's constraints, which leave ``scan_en`` free so that the shift paths and the
``scan_en`` tree are repaired; the report then reads the functional constraints too, with
``scan_en`` held low, as sign-off times them.

The floorplan check
-------------------

``scripts/check_floorplan.py LEVEL`` reads ``build/pnr-LEVEL/4_place.def``, the LEFs and
``flow/flow.mk``, and fails when a file is missing or unreadable, or unless:

- the flow's utilization, channel, keep-out and top routing layer are the plan's, and the
  grid script puts the level's supply pins on its top layer;
- every instance is placed, the outline is on its grid, and the placed utilization is at
  most 54% and at least 40% (or the outline is at its least size);
- no cell lies inside a macro's keep-out, and every macro is fixed inside the die;
- the SRAMs, banks and engine stand in the orientations and places above, with channels
  of at most 11.88 um, and every partition pin lands on the top's tracks;
- every pin is on its planned edge, layer and stretch, and none lies above the level's
  top layer;
- no flop is left without scan, every chain runs from ``scan_in`` to ``scan_out``
  through all scan flops, and a chain that leaves a partition for a flop or another
  partition passes a lockup latch.

``make check-floorplan`` checks the bank, which CI places; ``make check-floorplan-LEVEL``
checks any placed level.

To see it fail, we copied the bank's DEF with the first SRAM turned from MY to R0
(``FN`` to ``N`` in its ``COMPONENTS`` line) and ran the check on the copy with
``--def``. It failed with::

    bank: FAIL macro: SRAM orientations west to east are ['R0', 'R0', 'MY', 'R0'], not MY R0 MY R0

A copy of the top's DEF with ``u_bank1`` moved 24 nm east failed twice, on the channel
(11.904 um) and on 115 pins of ``u_bank1`` off the top's tracks, and a missing DEF
failed with ``cannot read``.

Results
-------

Setup at the slow corner with ideal clocks, in functional mode (``scan_en`` held low),
from the last placement:

=========== ============ ============ ====================================================
level       WNS          TNS          worst ends
=========== ============ ============ ====================================================
bank        -2.1 ps      -3.0 ps      ``u_gate.bound_part_7[*][23]``, bound product
engine      -12.2 ps     -29.4 ps     ``u_y_plane.u_predict.c01_high_2[23]``,
                                      ``u_x_plane.u_covariance.updated_c00[15]``
top         -228.9 ps    -3,975.2 ps  ``res_out_ready`` to the 96 flops of
                                      ``u_result_path.res_out_data`` (26 ends) and to
                                      the queue's count and pointers (7 ends)
=========== ============ ============ ====================================================

The partitions meet the placement target of -52 ps. The top misses it on the result
port, which loads its output register from ``res_out_ready`` in the cycle that the ready
arrives, 540 ps late; the records in ``runs/placement-*.rst`` give the paths and what
was tried. The pictures are ``runs/placement-bank.png``, ``runs/placement-engine.png``
and ``runs/placement-top.png``.

Hold, the clock tree, congestion and routing are not judged at placement, and the SRAMs
are timed by their typical-only views, so every figure here is an estimate.
