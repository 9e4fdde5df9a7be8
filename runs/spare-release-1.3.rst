Spare cells on the release 1.2 layouts (release 1.3)
=====================================================

Release 1.3 adds spare cells to the base layers of every level of release 1.2 and
changes no function (plan: ``doc/floorplan.rst``, "Spare cells"). The spare stage,
``flow/spare.tcl`` with its rules in ``flow/spare.mk``, works on each level's release 1.2
routed database (the engine's and the bank's from the release 1.2 ECO, the top's release
1.2 layout) with sign-off's extraction of it, and writes a new routed database, DEF,
netlist, extraction, GDS and timing views under ``build/spare/pnr-LEVEL``. The RTL, the
constraints, synthesis, the stage scripts that build release 1.1 and the release 1.2 ECO
scripts are unchanged.

Figures in section 1 are from the stage's logs (``6_spare.log``, ``6_spare_hold.log``) of
``make -j2 spare-layouts THREADS=4`` on the final scripts, section 2 tells the runs that
changed the stage, and the sign-off figures come from the runs of the release 1.3
configurations named in section 3.

1. The stage
------------

For each level, in one session:

1. read the release 1.2 database and sign-off's SPEF at the slow and the fast corner,
   with the SRAMs' setup and hold times 10% longer as ``make sram-margin`` takes them;
2. place the grid nodes (pitch 36.18 um, centred on the core) and the port clusters, as
   planned; a node on a macro moves to just outside its nearest edge if that lies within
   half a pitch, and is dropped if deeper;
3. pay for the spares in the partitions: cells with setup slack take a smaller size of
   their kind where they stand, largest slack first, until the cells with the spares fill
   at most 53.9%; every path through a changed cell keeps 10 ps of setup slack, every pin
   of it and of its inputs' drivers 10 ps of hold slack over the level's worst, and its
   outputs' slew stays under 256 ps; the clock tree, the clock gates and the cells on
   port paths keep their sizes;
4. remove the fill, create each cluster's cells and tie cell (names ``spare_NAME_KIND``
   and ``spare_NAME_tie``, tie net ``spare_NAME_lo``), tie every input to the cluster's
   tie net, leave every output open, and let the detailed placer put them into the
   nearest free sites with every other cell locked; mark cells and tie nets don't-touch;
5. route the new nets and the nets of the resized cells again (incremental global route,
   then detailed route), fill the rows again, connect the supplies, and write the
   database, DEF and netlist under ``build/spare/route-LEVEL``; extract, and list every
   spare in ``spares.csv``;
6. a second stage (``flow/spare_hold.tcl``) on sign-off's extraction of that routed result
   (``build/spare/mid-LEVEL``), in a session with the fast corner alone: every end under
   the release 1.2 hold plus 0.5 ps, and every SRAM input under 1 ps of hold with the
   SRAMs' checks 10% longer, gets a slower driver where it stands (a slower size of its
   kind or, for a buffer, a hold buffer, no wider); no cell is added, and in the
   partitions an end left under the release 1.2 figure, or an SRAM input that no longer
   closes, stops the stage. At the top the flow's timer reads the input-port ends about
   1.3 ps under sign-off, so there the stage repairs by its own reading and does not stop
   on it; sign-off's goal on hold judges the top (section 2).

Planned and placed, from the stage's logs:

======= ======================== ========= ========= ======= ==================== =================
level   grid (kept, dropped)     port      clusters  cells   furthest logic cell  largest cluster
                                 clusters  placed    added   from a cluster       spread
======= ======================== ========= ========= ======= ==================== =================
bank    3 x 4 (9, 3 in SRAMs)    5         14        126     35.3 um              8.8 um
engine  2 x 5 (10, 0)            6         16        144     35.9 um              5.4 um
top     9 x 7 (26, 37 in blocks) 8         34        306     29.5 um              4.7 um
======= ======================== ========= ========= ======= ==================== =================

Every level placed what the plan gives: 8 spare cells and one tie cell a cluster. No logic
cell lies further from its nearest cluster than the pitch (36.18 um), the bound of the
plan's detour budget. The detailed placer put one bank cluster's AOI21 (``spare_fill``)
4.5 um from its point and one engine NAND2 (``spare_g0_2``) 3.7 um, for want of nearer
room; no start cell moved. At the top the four hit-link clusters ``spare_hit0`` to
``spare_hit3`` stand at (194.5 to 194.9, 198.0 to 200.5) um, beside the four link valid
registers ``u_hit_links.link_valid[k]`` at the north end of the vertical channel; each has
the buffer, inverter, AND2 and OR2 that release 1.4's change takes on its link. The full
list is ``build/spare/pnr-LEVEL/spares.csv``; the pictures ``runs/spares-1.3-bank.png``,
``runs/spares-1.3-engine.png`` and ``runs/spares-1.3-top.png`` ring each cluster in red
over the macros (blue) and the logic cells (grey).

Resizing to pay for the spares:

======= ================= ========= ========== ================= ===========
level   candidates        resized   area freed spares and ties   cell area
======= ================= ========= ========== ================= ===========
bank    2,425             105       4.5 um2    10.6 um2          3,425.7 to 3,431.8 um2
engine  2,580             366       17.6 um2   12.1 um2          5,466.2 to 5,460.7 um2
top     none (no limit)   0         0          25.8 um2          2,529.1 to 2,554.9 um2
======= ================= ========= ========== ================= ===========

The resizes take the same kinds of smaller cells as the release 1.2 ECO, ``xp`` sizes
among them (``runs/eco-release-1.2.rst``, section 4); the spares themselves use none.
Slew and capacitance violations stayed at 0 in both partitions. Routing: 275 nets in the
bank, 972 in the engine and 36 at the top were routed again, each detailed route ending
at 0 violations.

The flow's own extraction after the first stage (``6_spare_summary.rpt``) against release
1.2's (``build/eco/pnr-LEVEL/6_eco_summary.rpt``; for the top, whose layout is release
1.1's, ``build/pnr-top/6_route_summary.rpt``, timed there with release 1.1's partitions),
functional mode:

======= ========================== ==========================
level   release 1.2 (slow setup,   release 1.3
        fast hold)
======= ========================== ==========================
bank    +24.6 ps, +5.7 ps          +24.6 ps, +5.7 ps
engine  +13.1 ps, +3.5 ps          +13.1 ps, +3.5 ps
top     +98.4 ps, +5.8 ps          +99.8 ps, +5.8 ps
======= ========================== ==========================

The second stage, on sign-off's extraction of the first stage's result, in the bank:
three hold buffers on ends that had come to +2.79, +2.99 and +3.19 ps (``y_distance[10]``
of the first chi unit through its scan input, ``request_x[14]`` and ``request_y[13]``) went
from ``BUFx2`` to ``HB2xp67``, ``HB2xp67`` and ``HB1xp67`` where they stand, which takes them
to +12.3, +12.5 and +4.3 ps; ``sum_present`` of the first chi unit, driven straight by a
flop, stays at +3.55 ps, as at release 1.2 (+3.6 ps at its sign-off). In the engine: the
inverters that drive ``wd_in[138]``, ``[143]`` and ``[135]`` of the context SRAM, at -0.56,
-0.02 and +0.45 ps with the SRAM's checks 10% longer, went from ``INVx1`` to ``INVxp67``
(+8.6, +8.3 and +9.4 ps), as the release 1.2 ECO did for nineteen others. At the top the
hold buffer before ``rst_stage1`` (``hold2940``) went from ``BUFx2`` to ``HB2xp67`` (+2.8 to
+12.6 ps by the flow's reading); five track-input ends that the flow reads at +3.2 to
+4.6 ps are driven by ``AO32x1``, which has no slower cell of its width, and stay, at +6.1
ps and more by sign-off. Eight nets were routed again in each partition, to 0
violations. Hold buffers and ``xp`` inverters are on the
flow stages' don't-use list; ``runs/eco-release-1.2.rst``, section 4, gives why their use
in place on a routed layout stands.

2. Runs that changed the stage
------------------------------

Rows ``spare-*`` in ``runs/runs.csv``:

- ``spare-dev-bank``, ``spare-dev-engine``: the first script started the grid half a pitch
  from the core's lower left corner. The engine's north strip then lay 50.6 um from any
  cluster, over the pitch. The grid is centred on the core since, with as many nodes a
  side as leave no cell more than half a pitch from a node.
- ``spare-24137ee-bank-signoff``: with one stage, the bank's sign-off hold fell from +3.5
  to +2.8 ps (goal failed). The end was a scan hop of release 1.2's worst path, whose
  capture clock net ``clkbuf_0__04768_`` had gained 0.56 fF of coupling beside rerouted
  wires, for 0.7 ps of later capture. The 10 ps hold guard of the resizes can't see such
  a neighbour; only an extraction of the routed result shows it. Hence the second stage.
  The engine's one-stage layout passed every check but the record (+3.1 ps of hold).
- ``spare-083f142-engine-hold``: the second stage's first version checked the SRAM margin
  only after its repair, and stopped: ``wd_in[138]`` had fallen from +0.02 to -0.56 ps with
  the SRAM checks 10% longer. Its launch net kept its wire and loads and lost 0.11 fF of
  coupling as neighbours were routed again. SRAM inputs under 1 ps now get a slower
  driver in the same stage.
- ``spare-083f142-top-hold``: at the top, the flow's timer read the input-port ends
  (``rst_stage1``, track input entries) under +4.2 ps with both corners loaded and with
  the fast corner alone. On release 1.2's own layout it reads ``rst_stage1`` at +2.8 ps
  where sign-off gives +4.2 ps: the input delay counts from a reference pin whose clock
  arrival it takes 1.3 ps earlier. The top's second stage was then left out.
- ``spare-76ec6ef-top-signoff``: with no second stage, the top's sign-off hold came to
  +4.114 ps against its release 1.2 +4.176 ps (goal failed; every other check up to DRC
  passed, and the faults 7 of 7). Its worst end is ``rst_stage1`` behind ``rst_n``, whose
  input delay counts from the register nearest the mean clock arrival: that register
  changed, 0.1 ps earlier. The top gets the second stage since, repairing by the flow's
  reading without stopping on it, and its one resize takes ``rst_stage1`` out of the
  list; the top's hold is then +6.1 ps (``spare-b424507-top-record``).

3. Before and after
-------------------

Release 1.2 from its sign-off rows (``*_eco`` in ``runs/signoff-earlier.csv``) and the project's
checks on its layouts; release 1.3 from the release run of ``runs/release.rst`` (sign-off
with ``--release``, whose record check found every figure within 2% of the ``*_r13`` rows)
and the project's checks in the same run. Setup at the slow corner, hold at the fast one,
functional mode; utilization by ``make check-targets`` (spares and ties counted); cell
area by sign-off's count (taps aside); power at TT on the bench's workload.

======================= ===================== =====================
figure                  release 1.2           release 1.3
======================= ===================== =====================
bank setup, hold        +33.2 ps, +3.5 ps     +33.2 ps, +3.6 ps
engine setup, hold      +20.1 ps, +2.8 ps     +20.5 ps, +3.1 ps
top setup, hold         +118.8 ps, +4.2 ps    +118.8 ps, +6.1 ps
flat setup, hold        +20.1 ps, +3.5 ps     +20.6 ps, +3.6 ps
SRAM margin             10.2%                 14.8%
bank utilization        53.8%                 53.9%
engine utilization      54.0% (53.95%)        53.9%
bank cell area          3,377.5 um2           3,383.7 um2
engine cell area        5,416.6 um2           5,411.1 um2
top cell area           2,411.5 um2           2,437.3 um2
bank power              22.0 mW               22.0 mW
engine power            14.24 mW              14.22 mW
block power             109.38 mW             109.36 mW
======================= ===================== =====================

The spares leak (RVT, inputs low) and switch nothing; the resized cells save a little
leakage. The SRAM margin rose because the second stage gave three more of the context
SRAM's write-data inverters the slower cell. The top's hold rose because its one resize
took ``rst_stage1`` out of the worst list; its next end, a track-input register, has
+6.1 ps.

4. Review of the stage's scripts
--------------------------------

Read after the release run: ``flow/spare.mk``, ``flow/spare_hold.tcl`` and
``signoff/trex_r13.toml`` as they changed after ``c3a8901``. Found, and left as they are,
since the release 1.2 ECO scripts (``flow/eco_common.tcl``, ``flow/eco_hold.tcl``,
``flow/eco_release.tcl``) stay unchanged in this release and any edit to a stage script
reruns that stage on the next build:

- ``hold_ends`` in ``flow/spare_hold.tcl`` is a copy of the procedure of the same name in
  ``flow/eco_hold.tcl``; ``slow_down`` there does what ``slow_drivers`` in
  ``flow/eco_common.tcl`` does, with hold buffers and narrower cells among the choices; the
  resize loop of ``flow/spare.tcl`` repeats the area recovery of ``flow/eco_release.tcl``
  with a wider hold guard. Shared procedures belong in ``flow/eco_common.tcl`` once the
  release 1.2 scripts may change.
- The second stage's settings (``HOLD_FLOOR``, ``HOLD_FLOOR_FAILS``, ``HOLD_MARGIN``,
  ``SRAM_HOLD_MARGIN``) are part of ``spare_env`` and so of the first stage's settings
  stamp: changing one redoes the first stage too, which it does not read. Nothing is
  built too little, only too much.
- The header of ``flow/spare_hold.tcl`` says that an end left under the release 1.2
  figure stops the stage; since the top's second stage it does so only where
  ``HOLD_FLOOR_FAILS`` is 1 (the partitions), as the comment at the check and
  ``flow/spare.mk`` say.
- The release 1.2 hold figures stand twice, in ``flow/spare.mk`` (``HOLD_FLOOR_R12_*``) and
  in the goals of the ``*_r13`` configurations.
