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
place        ``place.tcl``         timing-driven global placement, port buffers, scan chains,
                                   repair, detailed placement, reports
clock tree   ``cts.tcl``           clock tree, chains stitched again by clock leaf
                                   (partitions), constraints read again, setup and hold repair
route        ``route.tcl``         global route, repair, detailed route, fill, extraction
eco          ``eco.tcl``           hold ECO on the extraction, buffers for unbuffered input
                                   ports, final database, DEF, netlist and extraction
GDS          ``gds.py``            ``6_final.gds``, streamed by KLayout
abstract     ``abstract.tcl``      a partition's LEF abstract and one timing view a corner,
                                   from the routed layout
picture      ``image.tcl``         ``runs/placement-LEVEL.png``, ``runs/route-LEVEL.png``
============ ===================== ============================================================

``make pnr-place-LEVEL`` runs a level to placement in ``build/pnr-LEVEL``,
``make pnr-route-LEVEL`` on to the GDS, and ``make pnr-abstract-LEVEL`` writes a
partition's views. The engine needs the bank's floorplan first, and the top needs both
partitions' routed abstracts.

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

    routed area = (cell area + flops x 0.073 um2) x growth + taps

The 0.073 um2 is the step from ``DFFHQNx1`` to ``SDFHx1``. The growth allows for the
clock tree, repair and hold buffers: 1.04 for both partitions, as the first routed
layouts showed (``runs/utilization.rst``; the first layouts were sized with 1.15). The
partition area is then the SRAM footprint plus the routed area over 0.54. Two limits stand under it: a bank must hold its four SRAMs with two logic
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
of the routed layouts of release 1.1 (flow ``d1eeef9``, RTL ``f2a0078``). The cell areas and flops are
those of synthesis as the floorplan stage reads them (``1_floorplan.log``), and the routed
utilization is that of ``make check-targets`` (``runs/flat-timing.rst``).

=========== ========== ======= =========== ===================== ==========
level       cell area  flops   SRAM area   outline (um)          routed
=========== ========== ======= =========== ===================== ==========
bank        2,846 um2  4,245   5,618 um2   106.704 x 112.320     53.8%
engine      4,606 um2  7,975   1,556 um2   72.144 x 162.000      54.0%
top         1,718 um2  3,225   blocks      310.392 x 238.680     17.5%
=========== ========== ======= =========== ===================== ==========

Utilization is the standard-cell area with taps, the tree and repair over the outline
less the SRAMs. ``make check-targets`` holds the partitions to the band of 50 to 54%,
whose upper edge is the specification's. The engine routes at 54.0% and the bank at 53.8%
in release 1.2 (54.2% at release 1.1, before the ECO of ``runs/eco-release-1.2.rst`` gave
588 of its cells a smaller size). Scan, taps, the tree, repair and hold buffers grew the
cells by 21% over synthesis in the bank (3,448 um2 at release 1.1, 3,426 um2 after the
ECO) and by 19% in the engine (5,466 um2). At
release 1.0 they grew them by 24% and 22%, to 55.6% and 56.8%; the area recovery
(``runs/area-recovery.rst``) took the engine's RTL and the flow's repair back. The
outlines have stayed fixed since the RTL freeze (``f00a377``). The top's figure counts
its own cells over the die less the partitions.

Bank
----

The four SRAMs stand along the north edge, which is outer for every copy, in two facing
pairs: MY and R0 for layer 0, MY and R0 for layer 1, by instance name. The pins of a pair
face each other across a logic channel that holds that layer's fill and read logic, and
the rest of the logic lies in the strip south of the SRAMs, toward the port corner. The
SRAMs are placed 4.9 um below the north edge, snapped down to the M4 track grid so their
pins are on track. The middle pair abuts and blocks M2 to M4, so nets that join the two
channels near the north edge cross in the strip above the SRAMs, which must hold them:
with the SRAMs 0.54 um from the edge a clock net was routed round the south end of the
pair, and with 2.7 um a chi-square unit split between the channel tops overflowed it.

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
top       M5 over the top's own rows, stopping at the partitions; M6,   M7 squares
          0.288 um at 5.4 um over the banks and channels; M7, 0.544 um
          at 5.12 um everywhere
========= ============================================================= ===========

The top's M6 straps join the banks' M5 pins, and its M7 straps the engine's M6 pins.
M6 to M7 cuts stand at a 0.078 um pitch, since the default via array breaks the V6
spacing rule. The top's rows need a vertical layer between M2 and M6, which the plan
does not name: we use M5 straps over the top's own rows. A bank's M5 straps carry its
current to the top's M6 at every crossing, 5.4 um apart, so the drop inside a bank is
in its vias and rails over at most 2.16 um, well under its 1.0%.

The top's supply pins are not its whole M7 straps. The grid script keeps as pins only
the 0.544 um M7 squares where the chip's M8 straps, 20 um apart on each rail, will cross
the top's M7 straps of the same rail (``integration.rst``, section "Power").

Sign-off's IR check feeds each level over its own supply pins with ideal supplies, so
the top is measured where the chip will feed it. On the layouts of release 1.1 (flow
``d1eeef9``, RTL ``f2a0078``) the sign-off runs gave:

========= ============ ============ ===================================
level     worst drop   share        fed over
========= ============ ============ ===================================
bank      0.41% (VDD)  1.0%         70 M5 pin shapes a rail
engine    0.19% (VSS)  1.0%         90 M6 pin shapes a rail
top       0.70% (VSS)  1.5%         732 (VDD) and 671 (VSS) M7 squares
========= ============ ============ ===================================

Clock
-----

Each level builds its own tree from its ``clk`` pin, of LVT buffers (``BUFx4``,
``BUFx6f``, ``BUFx8``, ``BUFx12f``, the last at the root) on M4 and up, with the trunk
under a non-default rule. Clock wires are estimated at M5's resistance, since the
platform's 51 ohm/um is about 2.5 times what the tree sees once routed. The tree
builder's skew bound is 40 ps. At the top the tree is built for balance alone
(``-no_timing``): built with an eye on the data paths, it had spent skew that put the top's
own flops up to 40 ps ahead of the banks', and moved with any small change of the
partitions (``runs/area-recovery.rst``, section "Clock"). Once the tree stands the
constraints are read again, so that the port budgets count from the mean clock arrival,
and repair then works on the slow and the fast corner together.

In the partitions the tree stage also stitches the scan chains again, now that each
flop's clock net is known: the flops of one leaf follow each other, so that most hops
share a clock net and need no hold buffer.

The SRAMs are ordinary sinks of their partition's tree. Fed by a branch of their own
from the tree's nets, they came out late at the fast corner and missed hold
(``runs/route-bank.rst``). The top's tree reaches the partitions' clock pins and the
top's own flops. The tree builder balances a partition's pin against the latest register
inside it, the longest clock tree path of its view, which puts the partition's other
registers early, and most registers of the design are in the partitions. So each
partition's abstract stage also writes the mean late clock arrival at its flops
(``trex_PART_CORNER.clock`` beside its views), and once the top's tree stands each
partition's clock pin takes ``BUFx4`` delay buffers (faster flavor, about 25 ps each at
SS) until the mean at its flops is within half a buffer of the mean at the top's flops at
the slow corner. In release 1.7 each partition's pin takes one: at placement the banks'
flops lie 18.2 to 20.5 ps and the engine's 14.9 ps ahead of the top's mean of 422.9 ps,
and 6.8 to 12.3 ps after the buffer, as the top's clock tree stage (``flow/cts.tcl``)
logged it in the release 1.7 run. Routed and extracted, the flat clock report puts every
flop and SRAM of both levels between 410.7 and 447.0 ps at SS (``runs/release.rst``,
"Release 1.7 run").

The figures in this part are those of the first routed layouts (flow ``985aea4``,
``runs/route-bank.rst``, ``runs/route-engine.rst`` and ``runs/route-top.rst``), which
have not been measured again level by level. There the tree builder ran the top's trunk
from the south-west corner straight toward the crossbar centre, over the engine's
north-east corner and bank 2, rather than along the channels. Its buffers stood in the
top's rows at (83, 77) and (171, 124) um, and the engine's branch left it at the second
of these. Routed, the trunk reached the banks' pins in 157 ps and the engine's in
185 ps at the slow corner.

========================== ============ ============ ============ =============
slow corner, routed        bank         engine       top          limit
========================== ============ ============ ============ =============
trunk to partition pins                              157, 185 ps  250 ps
insertion to own flops     212.5 ps     170.6 ps     335.5 ps     300 ps in a
                                                                  partition
skew at own flops          25.2 ps      12.1 ps      12.5 ps
insertion, flat                                      up to 401 ps 595 ps
========================== ============ ============ ============ =============

The flat insertion is the top's arrival at a partition pin plus the internal latency
that the partition's slow view gives. Counted so, every sink of the top and the
partitions lies between 294 and 401 ps, 97 ps apart at most (``runs/route-top.rst``),
close to the 100 ps skew limit. The flat timing run measures it on the extracted
netlists of all levels. On the final layouts of release 1.1 (flow ``d1eeef9``, RTL
``f2a0078``) the flat clock report puts every sink between 407.7 and 433.9 ps at the slow
corner, 26.2 ps apart (``runs/flat-timing.rst``); release 1.0's were 51.3 ps apart.

Routing
-------

Signals route on M2 up to the level's top layer (M5 in the bank, M6 in the engine, M7
at the top) and clocks from M4. Global routing takes the platform's 0.25 adjustment on
every layer and stops the stage on overflow, with the congestion report beside the
log. Repair after global routing sees both corners, and the detailed router cures
antennas, of which the kit states none. Every row is filled with plain fillers of both
flavours (decap cells are left out, since their metal can come too close to wires
routed before them), and the taps stay where the floorplan put them.

The bank's two middle SRAMs abut exactly. Snapped to the site grid one by one, they
left a 20 nm slot between their M4 obstructions, which the router reported as a
spacing fault along the whole edge.

``6_final.def`` is streamed by KLayout with the platform's layer map, each cell an
instance of its own GDS, and the top takes the partitions' GDS as cells too. The SRAMs
have no GDS and stay black boxes. The GDS is written without time stamps, so a rebuilt
partition keeps the digest that its sign-off run recorded.

The routed layouts of release 1.1 (flow ``d1eeef9``, RTL ``f2a0078``), with cell area and wire as the
sign-off runs recorded them (``runs/signoff-earlier.csv``) and faults and capacity from the
router's log (``6_route.log``):

=========== ================ ============== =========== ================
level       cell area        wire           faults      over capacity
=========== ================ ============== =========== ================
bank        3,400 um2        146,900 um     0           none
engine      5,417 um2        157,300 um     0           none
top         2,412 um2        169,500 um     0           none
=========== ================ ============== =========== ================

Global routing left a few gcell edges over the adjusted capacity in the bank (at most 7
tracks on one edge, 416 in all) and at the top (2 tracks, 7 in all), none in the engine,
the router's last count, each with free tracks, so none is over its real capacity.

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
the falling edge. Nor has a hop from a partition's first chain straight back into its
second: both ends hang on the partition's own tree, and the top wire between them only
adds hold margin. The top's chains are of that kind, so the top has no lockup latch
today. The first routed top had one on each such hop, which changed the partitions'
second scan inputs against the RTL's wiring and failed the sign-off's equivalence and
RTL checks.

Placement
---------

Global placement is timing-driven at a target density of 0.70 in the engine and 0.60 in
the bank and at the top, in functional mode, with ``scan_en`` held low: sign-off times
``scan_en`` only in shift mode, at the 10 ns shift period, and timed at the functional
period it had drawn timing-repair buffers. The engine keeps none of the buffers that the
placer's own repair adds, the bank those of its second pass (at an overflow of 0.18), the
top all (``PLACE_KEEP_REPAIR``). ``repair_design`` and detailed placement follow the
chains. Design and hold repair work on the flow's constraints, which leave ``scan_en``
free so that the shift paths and the ``scan_en`` tree are repaired, and setup repair on
the functional constraints, as sign-off times them. Hold is repaired to 4 ps beyond the
constraints before routing, and only where an end misses that (no padding of ends that
meet it); the ECO stage repairs what the extracted routes leave under 2 ps.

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
  partition passes a lockup latch (a chain may go straight back into the partition it
  left).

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

Setup at the slow corner and hold at the fast corner, in functional mode (``scan_en``
held low), of the final layouts (release 1.1, flow ``d1eeef9``, RTL ``f2a0078``). The routed
figures are the flow's own extraction after the hold ECO (``6_route_summary.rpt``), and the
sign-off figures and verdicts those of ``runs/signoff.rst``:

=========== ============ ============ ==================
level       routed       sign-off     sign-off verdict
=========== ============ ============ ==================
bank        +25.8 ps,    +34.2 ps,    PASS
            +4.8 ps      +2.4 ps
engine      +13.1 ps,    +20.1 ps,    PASS
            +2.7 ps      +1.6 ps
top         +98.4 ps,    +118.8 ps,   PASS
            +5.8 ps      +4.2 ps
=========== ============ ============ ==================

Every check of the sign-off passes at every level, and so do the project's own figures
in the README, but for the bank's utilization, which is open.

The pictures of the final layouts are ``runs/release-1.1-bank.png``,
``runs/release-1.1-engine.png`` and ``runs/release-1.1-top.png``; ``runs/route-LEVEL.png``
and ``runs/placement-LEVEL.png`` show the first routed layouts. The SRAMs are timed by their
typical-only views, so every slack through them is an estimate.

Spare cells
-----------

Release 1.3 adds spare cells to the base layers of every level of release 1.2, so that a
later change of function can be made in metal and vias alone, and changes no function.
This section is the plan; ``flow/spare.tcl`` places what it gives, and the run record is
``runs/spare-release-1.3.rst``.

**Cluster.** Spares stand in clusters named ``spare_NAME``. A cluster holds one cell of
each of these kinds, in RVT, which leaks least, at the smallest sizes that the flow's own
stages may use (their don't-use list bars the fractional-drive ``xp`` and ``x1p`` cells),
and one tie cell:

============ ============================ ======== =====================================
kind         cell                         width    use in a metal-only fix
============ ============================ ======== =====================================
buf          ``BUFx2_ASAP7_75t_R``        0.270 um port buffer, delay, fanout split
inv          ``INVx2_ASAP7_75t_R``        0.216 um polarity
nand         ``NAND2x1_ASAP7_75t_R``      0.324 um two-input gating
nor          ``NOR2x1_ASAP7_75t_R``       0.324 um two-input gating
and          ``AND2x2_ASAP7_75t_R``       0.324 um a qualifier on a valid or enable
or           ``OR2x2_ASAP7_75t_R``        0.324 um a forcing term
aoi          ``AOI21x1_ASAP7_75t_R``      0.432 um a select of two terms (ASAP7 has no mux)
oai          ``OAI21x1_ASAP7_75t_R``      0.432 um the same in the other polarity
tie          ``TIELOx1_ASAP7_75t_R``      0.162 um holds the cluster's 16 inputs low
============ ============================ ======== =====================================

A cluster is 2.808 um of row and 0.758 um2. Every input of the cluster is tied low
through its own tie cell (net ``spare_NAME_lo``), every output is left open, and the cells
and the tie net are marked don't-touch, so that no later repair or resize takes them. No
spare is a flop: the spares are on no clock net and in no scan chain. A plain flop with a
tied clock would read as an unclocked register in sign-off's clock checks (design review,
row E7); it was not tried, and release 1.4's planned change needs none.

**Pitch.** A metal-only fix joins a spare into a path: the wire runs from the path to the
nearest cluster and back. On a square grid of pitch P no cell is further than P from a
node (half a pitch in x and in y), so the detour is at most 2P of wire. The detour may
cost 5% of the 1,039.6 ps period at the slow corner, 52.0 ps: the wire's own delay
(0.38 r c L\ :sup:`2`) and the delay that its load adds to the driving gate. With the
platform's average signal wire (32.3 ohm/um, 0.173 fF/um) and a ``BUFx2`` at the slow
corner (3.23 ps/fF), 72.7 um of wire costs 52.0 ps (11.2 ps in the wire, 40.7 ps at the
driver), so P = 36.18 um, rounded down to whole rows (134) and sites.
``scripts/spare_pitch.py`` prints this derivation from the platform's files. The grid is
centred on the core, with as many nodes a side as leave no cell more than half a pitch
from a node. A node that falls on a macro (an SRAM, or a partition at the top) with its
halo moves to just outside the nearest edge if that is within half a pitch, so that
channels and strips beside macros keep their clusters; a node deeper inside is dropped.

**Port clusters.** Beside every interface's port registers stands one more cluster, at
the median place of the registers that the interface's input ports feed, or that feed its
output ports:

- bank: the fill, configuration, event, request and response ports (5);
- engine: the track seeds, configuration, event, request, response and result ports (6);
- top: the hit-link receivers, one cluster beside each link's valid register
  (``u_hit_links.link_valid[k]``, at the north end of the vertical channel), which holds
  the buffer, the inverter, the AND2 and the OR2 that release 1.4's change takes on that
  link (design review, row E3); the track input and its configuration decoder
  (``u_track_input``); the result path (the registers behind ``res_out_*``); and the
  crossbar's request and response stations (``u_gate_stations``) (8).

**Counts and area.** Partition utilization counts spares and tie cells (fill and decap
aside), and each partition stays at or below 54.0% with them. The bank had 12.5 um2 of
room under 54.0% at release 1.2 and the engine 4.7 um2 (design review, row E5), so both
pay for their spares as the release 1.2 ECO paid in the bank: cells with setup slack take
a smaller size where they stand until the cells with the spares fill at most 53.9%.

======= ============= ============ ======== ======== ============ =========================
level   grid nodes    port         spare    tie      spare area   utilization
        (kept)        clusters     cells    cells
======= ============= ============ ======== ======== ============ =========================
bank    3 x 4 (10)    5            120      15       11.4 um2     53.80% to 53.90%
engine  2 x 5 (10)    6            128      16       12.1 um2     53.95% to 53.90%
top     9 x 7 (26)    8            272      34       25.8 um2     17.49% to 17.67% (not
                                                                  held to the band)
======= ============= ============ ======== ======== ============ =========================

That is 15, 16 and 34 clusters: 135, 144 and 306 cells added, the bound that each level's
configuration sets on ``cells_added``. The bank's strip north of its SRAMs holds the
tenth grid node; before it, nine nodes gave 14 clusters and 126 cells. The four banks' copies are one layout,
so the top holds 4 x 14 bank clusters as well.

**Timing.** Spares and tie cells are on no timing path. A cell resized to pay for spares
keeps 10 ps of setup slack on every path through it, and 10 ps of hold slack over the
level's worst on every pin of the cell and of its inputs' drivers, so the nets routed
again lie nowhere near the level's hold figure or the SRAM margin. The clock tree, the
clock gates and the cells on port paths keep their sizes. No level may end below its
release 1.2 hold (bank +3.5, engine +2.8, top +4.2, flat +3.5 ps; design review, row
E6), and the top keeps its hold for release 1.4, which can add no hold cell. The routed
result is extracted by sign-off and a second stage (``flow/spare_hold.tcl``) gives every
end under the release 1.2 figure plus 0.5 ps a slower driver where it stands, a slower
size of its kind or, for a buffer, a hold buffer no wider than it. It adds no cell, and in
a partition an end that stays under the release 1.2 figure stops the stage; at the top,
whose input-port ends the flow's timer reads about 1.3 ps under sign-off, sign-off's goal
on hold judges the figure.

Flat timing and targets
-----------------------

Three make targets measure the routed design as a whole. Each fails on a missing or
unreadable input, on a report it can't find, and on any figure over its limit, and a
limit can be tightened on the command line (``INSERTION_LIMIT``, ``SKEW_LIMIT``,
``HOLD_LIMIT``, ``SETUP_LIMIT``).

- ``make flat-timing`` runs ``scripts/flat_timing.tcl`` in ``sta`` once a mode and
  corner. Each session links the engine's and the bank's final netlists into the top's,
  reads the bank's SPEF once for each of the four instances and the engine's for its
  own, both with ``-path``, and then the top's SPEF. It stops if a driver with a load is
  left without parasitics. The top's ``func`` and ``shift`` constraints are then read
  with the tree taken as built, so the derates, uncertainty and port budgets are those
  of sign-off. Setup is judged at the slow corner and hold at the slow and the fast
  corner, in both modes. ``scripts/flat_report.py`` prints WNS, TNS and the worst paths.
- ``make clock-report`` adds a typical session and takes, at each corner, the late
  arrival of the rising clock at every flop and SRAM clock pin. Insertion is the latest
  of these (at most 595 ps) and skew their spread over both levels (at most 100 ps).
  Hold is measured from the request station registers into each bank and from each bank
  into the response station registers, and the banks with the earliest and the latest
  mean flop arrival are marked.
- ``make check-targets`` runs ``scripts/check_targets.py`` on the three routed DEFs.
  Utilization is counted as above, and a partition must lie between 50 and 60%. Below
  50% the partition is larger than its logic needs, which widens the die and lengthens
  the top's wires and tree. Above 60% the router and any later repair are short of room
  on the partition's few layers. The check also holds every channel between facing
  partitions to at most 11.88 um, the SLVT cells to at most 25% of the cells of each
  level (fill and decap left out), and every wire, via and pin to the level's top layer
  (M5 in the bank, M6 in the engine, M7 at the top).

Results are in ``build/flat`` and in ``runs/flat-timing.rst``. Figures that miss a
limit stand in ``signoff/pending``.

Scan shift check
----------------

``make scan-sim`` simulates the final netlist of every level in four states with
``scan_en`` held at 1, and ``scan-sim-bank``, ``scan-sim-engine`` and ``scan-sim-top``
run one level each. The top runs with the partitions' final netlists linked in. Cells
come from a run-time copy of the platform's models in ``build/scan/cells.v``, with the
timing checks taken out, LVT copies of the RVT cells and a 50 ps delay on every flop and
latch output, because the clock tree has no delay in the simulation. The SRAMs use the
models in ``tb/models/``.

``tests/scan/chains.py`` derives the chains from the netlist. It walks each chain back
from ``scan_out[k]`` through buffers, inverters, scan flops (``QN`` to ``SI``), lockup
latches and, at the top, the partitions' own chains, to ``scan_in[k]``. It counts the
flops and the inversions, and fails on a missing or unreadable netlist, an open or tied
chain, any other cell on the way, and a scan flop on no chain or on two.

The testbench (``tests/scan/scan_shift_tb.sv``) reads that table and shifts three phases
into every chain, each 8 bits longer than the longest chain: alternating bits, a single
one among zeros and a single zero among ones. The phase of the alternation and the place
of the single bit depend on the chain number, so two chains of equal length that were
swapped would not pass. From the chain's length on, every bit at ``scan_out`` must equal
the bit that went in that many cycles before, inverted where the chain's inversions are
odd. A wrong or unknown bit, or a table that can't be read, fails the run. The other
inputs are held at 0, ``rst_n`` included.

On the final netlists of release 1.1 (flow ``d1eeef9``, RTL ``f2a0078``), ``make scan-sim``
gave:

========= ====== ============================================== ========== ======== =====
level     chains flops a chain                                  inverting  cycles   time
========= ====== ============================================== ========== ======== =====
bank      2      2,122 and 2,123                                1          8,516    2 s
engine    2      3,987 and 3,988                                1          15,976   4 s
top       6      4,245 (0 to 3, a bank each), 7,975 (4, the     all        31,924   19 s
                 engine), 3,225 (5)
========= ====== ============================================== ========== ======== =====

Repair put an even number of inverters into every chain, so each chain inverts exactly
when its length is odd, as the simulation finds. Each run takes
three threads, so the levels run one after another.
