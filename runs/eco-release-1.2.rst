ECO on the release 1.1 layouts (release 1.2)
============================================

Release 1.1 (commit ``b98e23b``, RTL ``f2a0078``) signed off every level with two items
open: ``make sram-margin`` failed, and the bank routed at 54.2%. This record follows an ECO
on the released routed databases that repairs hold into the SRAMs and recovers bank area,
with the RTL, constraints, stage scripts and settings of release 1.1 left as they are.

1. SRAM input ends short of the margin, before the ECO
------------------------------------------------------

``make sram-margin MARGIN_DIR=build/margins-r11`` on the release 1.1 layouts of this
build (byte for byte the databases of the release 1.1 run), with their sign-off netlists
and extraction. ``scripts/sram_margin.tcl`` now also lists every SRAM input end that fails
with the SRAMs' delays and their setup and hold times both taken 10% worse
(``short_ends.tsv``, printed by ``scripts/margin_report.py``).

The largest derate at which setup and hold close, delays and checks together:

========  ======  ======================  =============================
level     corner  margin                  binding
========  ======  ======================  =============================
bank      slow    80.7%                   hold
bank      fast    67.7%                   hold
engine    slow    94.5%                   hold
engine    fast    **3.0%**                hold into the context SRAM
top       fast    **3.1%**                hold into the engine's SRAM
========  ======  ======================  =============================

No bank SRAM input is short, at any corner, alone or in the top. The engine's context SRAM
(``u_context.u_macro``, fakeram7_64x256) has eight inputs short at the fast corner, the
same eight in the engine alone and flat in the top (slack with the hold time 10% longer,
engine alone):

=====================  ================  =========  ===========================
SRAM pin               kind              slack ps   driver
=====================  ================  =========  ===========================
``wd_in[59]``          write data        -3.44      ``_32002_`` INVx1_ASAP7_75t_R
``wd_in[155]``         write data        -1.80      ``_32098_`` INVx1_ASAP7_75t_R
``wd_in[159]``         write data        -1.60      ``_32102_`` INVx1_ASAP7_75t_R
``wd_in[147]``         write data        -1.38      ``_32090_`` INVx1_ASAP7_75t_R
``wd_in[50]``          write data        -1.33      ``_31993_`` INVx1_ASAP7_75t_R
``ce_in``              chip enable       -1.15      ``_31936_`` INVx1_ASAP7_75t_R
``wd_in[23]``          write data        -0.62      ``_31966_`` INVx1_ASAP7_75t_R
``wd_in[54]``          write data        -0.32      ``_31997_`` INVx1_ASAP7_75t_R
=====================  ================  =========  ===========================

No address, write-mask or write-enable pin is short. Every short end has the same shape:
a covariance or control flop (SDFHx1, which has only QN) drives an INVx1 that drives the
SRAM pin alone. The worst, ``wd_in[59]`` from ``u_x_plane.u_update.c01[11]``: the flop's
clock arrives at 95.3 ps, its QN at 135.6 ps, the inverter's output at 160.4 ps and the
pin at 165.3 ps, while the SRAM's clock arrives at 109.0 ps and its hold time is 50 ps.
With 8 ps of hold uncertainty the end meets hold by 1.6 ps, and a hold time 10% longer
(5 ps) takes that to -3.4 ps. The SRAM is clocked 14 ps after these flops, and the
release 1.1 flow repaired hold to 2 ps beyond the constraints, with nothing for the
SRAM's typical-only view.

2. The ECO
----------

The ECO runs in two stages for each partition, by ``flow/eco_release.mk``, on the
partition's final routed database of release 1.1 (``build/pnr-LEVEL/6_final.odb``), which
the release 1.1 stages still build unchanged. Both stages read the constraints of
sign-off's functional mode and parasitics that sign-off extracted; neither moves or removes
a start cell. Shared procedures are in ``flow/eco_common.tcl``.

First stage, ``flow/eco_release.tcl`` (``build/eco/route-LEVEL``). Its parasitics are
sign-off's extraction of the release database, from a run of the release configuration
with ``--only parasitics`` (``build/eco/start-LEVEL``). It:

- takes the SRAMs' setup and hold times 10% longer (``set_timing_derate -cell_check`` on
  the SRAM cells, on top of the constraints' doubled derate on their delays) and lists the
  SRAM input ends under ``SRAM_HOLD_MARGIN`` (1 ps) of hold;
- gives the driver of each such end a slower size of the same footprint, at its threshold
  or a higher one (RVT for LVT): the least change that reaches the margin while every
  path through the driver keeps ``ECO_SETUP_GUARD`` (10 ps) of setup. An end that this
  cannot close gets hold cells from a hold repair that sees no other end under the
  margin; none needed one;
- in the bank (``AREA_RECOVERY``), gives cells a smaller size of the same kind where they
  stand, the cells with most setup slack first, until the cells fill ``ECO_UTILIZATION``
  (53.8%) of the outline less the SRAMs. A size is taken only if every path through the
  cell keeps 10 ps of setup, the level's worst hold slack is no worse, the cell's outputs
  keep their slew under ``ECO_MAX_SLEW`` (256 ps, 80% of the library's 320 ps), and no
  path through a driver of the cell's inputs, which a smaller load speeds up, falls within
  ``ECO_HOLD_GUARD`` (2 ps) of the worst hold slack. The clock tree, its gates and every
  cell in the cones of the ports, the scan enable's tree among them, keep their sizes, so
  that the tree and the timing views stay as they are;
- destroys the wires of every net whose pins or cells changed, routes them incrementally,
  fills, and writes the routed database.

Second stage, ``flow/eco_hold.tcl`` (``build/eco/pnr-LEVEL``). Routing the first stage's
nets again moves neighbouring wires, the clock's among them: in the bank one clock net
came out 1.5 fF heavier and took a capture clock 2.6 ps later, which turned a scan hop
from +2.4 to +0.5 ps of hold. Only an extraction of the routed result shows that. A run of
the ECO configuration with its layout folder set to the first stage's result
(``-D layout=build/eco/route-LEVEL --only parasitics``, ``build/eco/mid-LEVEL``) extracts
it as sign-off does, and the second stage repairs every end under the level's release 1.1
hold figure plus ``ECO_HOLD_MARGIN`` (0.5 ps), the SRAMs' checks still 10% longer: a
slower driver of the same width first, hold cells for what stays short. Its own few
changed nets are routed again.

The top keeps its released database, DEF, netlist and extraction
(``build/eco/pnr-top``); its GDS is streamed again with the ECO'd partitions' GDS, and its
timing views are written again with theirs. GDS and views of every level come from the
flow's own scripts (``flow/gds.py``, ``flow/abstract.tcl``, ``make views``).

The sizes used include the library's ``xp`` sizes (INVxp67, AOI21xp33, NOR2xp33, ...),
which the release 1.1 stages leave out of repair (``set_dont_use``): the ECO wants the
slowest or the smallest cell that a path allows, and each use is bounded by the setup,
slew and hold conditions above and judged by sign-off.

What changed (from the stage logs, and sign-off's ``frozen`` figures against the release
1.1 DEFs):

- engine: 19 cells resized, all ``INVx1_R`` to ``INVxp67_R``, each the driver of one input
  of the context SRAM. The first stage took the eight short ends and ``wd_in[156]`` (at
  +0.07 ps of the 1 ps margin): INVxp67 was the least change that closed each, and took
  ``wd_in[59]`` from -3.46 to +5.50 ps with 720 ps of setup left through it. On the
  routed result ten more write-data inputs read +0.88 to +1.96 ps with the 10% checks,
  under the second stage's 2.1 ps; the same change took them to +7.5 to +14.8 ps. No cell
  was added, removed or moved; 31 nets were routed again; cell area is unchanged.
- bank: no SRAM input was short. The first stage gave 588 cells a smaller size: 233
  ``AOI21x1`` to ``AOI21xp33``, 72 OAI22 (65 ``OAI22x1`` to ``OAI22xp33``), 71 buffers
  (49 ``BUFx3`` to ``BUFx2``), 66 ``NOR2x1`` to ``NOR2xp33``, 50 inverters, 38 XOR2, 20
  AO32, 14 NAND2 and 24 others; 24 went from LVT to RVT. (These counts compare the
  release 1.1 and 1.2 netlists by instance name, ``build/pnr-bank/6_final.v`` against
  ``build/eco/pnr-bank/6_final.v``; an earlier text of this record gave counts of an
  earlier ECO try: 247 buffers, 133 AOI21, 59 NOR2, 41 inverters, 33 XOR2, 19 OAI22, 25
  to RVT.) The second stage found three scan hops under 2.9 ps
  on the routed result (+0.47, +1.85 and +2.83 ps) and gave them three hold cells
  (0.2 um2). Cell area went from 3,447.8 to 3,425.7 um2; 3 cells added, none removed or
  moved, 1,402 nets routed again.

Runs that failed or were dropped on the way (rows ``eco-*`` in ``runs/runs.csv``):

- the repair command's own power recovery over all of the bank's slack was taken back by
  the command itself, since it cost setup;
- an own downsizing loop with no goal gave 2,860 cells smaller sizes, 100.6 um2, and left
  setup at 8.6 ps; a goal of 53.8% then took 561 cells;
- sign-off of that ECO failed ``electrical``: 1,075 pins over the slew limit at the slow
  corner (up to 567 ps against 320), behind downsized drivers of up to 45 loads. The slew
  bound was added; the next bank ECO still failed ``electrical`` with 1,008 pins, all on
  the scan enable's tree, whose nets are constant under either sign-off mode, so that the
  ECO's session saw no slew there. The scan enable's tree was then kept, and the slew
  count is taken with the flow's constraints, where scan_en is free;
- that ECO passed every check but the goal on hold: +0.43 ps against +2.4. The hold guard
  beside downsized loads did not move it (+0.47 ps in a quick run of parasitics and
  slack): the cause was the clock net above, which led to the second stage;
- the top's first sign-off run, with ``[frozen]`` starting from the top's release 1.1 DEF,
  stopped at ``frozen.start is the final layout itself``, since the ECO copies that DEF
  unchanged; its start became the release 1.1 netlist (``runs/signoff.rst``, section
  "Release 1.2").

3. Before and after
-------------------

Release 1.1 is its sign-off runs (``runs/signoff.rst``, section "Release 1.1") and its
``make sram-margin``, above; release 1.2 the sign-off runs of ``signoff/*_eco.toml`` with
``--record`` (``runs/signoff.rst``, section "Release 1.2"), ``make sram-margin``,
``make flat-timing`` and ``make check-targets`` on their netlists and extraction. Hold
into an SRAM is the worst hold slack at an SRAM input at the fast corner, at the
constraints' derate; the margin is the largest derate at which setup and hold still
close with the SRAMs' delays and their setup and hold times scaled together (10% needed).

========================= ================== ================== ==================
figure                    bank               engine             top
========================= ================== ================== ==================
hold into an SRAM         +33.9 / +33.8 ps   +1.6 / +5.1 ps     +1.6 / +5.1 ps
SRAM margin               67.7% / 67.5%      3.0% / 10.2%       3.1% / 10.2%
setup (sign-off)          +34.2 / +33.2 ps   +20.1 / +20.1 ps   +118.8 / +118.8 ps
hold (sign-off)           +2.4 / +3.5 ps     +1.6 / +2.8 ps     +4.2 / +4.2 ps
utilization               54.2% / 53.8%      54.0% / 54.0%      (no target)
cell area, with taps      3,447.8 / 3,425.7  5,466.2 / 5,466.2  2,529.1 / 2,529.1
cell area, sign-off's     3,399.6 / 3,377.5  5,416.6 / 5,416.6  2,411.5 / 2,411.5
power at TT (workload)    22.01 / 22.00 mW   14.24 / 14.24 mW   109.42 / 109.38 mW
========================= ================== ================== ==================

Each cell reads release 1.1 / release 1.2; areas in um2. The top's power is the whole
subsystem's. Flat, over both levels: setup +20.2 / +20.1 ps, hold +1.6 / +3.5 ps.

No level's hold slack ended below its release 1.1 figure, setup stayed positive in every
mode at every level and flat, and neither partition ended above its release 1.1 cell
area. The bank is at 53.8%, so its row has left ``tb/pending``, and ``make sram-margin``
passes at every level, so the margin's row has left it too.

What is thin: the SRAM margin clears 10% by 0.2 points. Its binding input,
``wd_in[138]``, met 2.1 ps of hold with the 10% checks on sign-off's extraction of the
first stage's result, so the second stage left its INVx1; routing the second stage's 22
nets again moved it to +0.1 ps. A third round would widen it, and move other wires again.

4. Fractional-drive (xp) cells
------------------------------

Why the flow leaves them out: the platform's ``config.mk`` gives its reason above
``DONT_USE_CELLS``, "Dont use cells to ease congestion". The ``xp`` and ``x1p`` sizes are
small cells whose pins sit close together and offer the router fewer access points, which
matters where placement packs many of them. This project keeps the platform's list as given,
``set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}``, in ``flow/place.tcl``, ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/eco.tcl``; ``tools/synth.tcl`` bars the same two patterns
among others. ``flow/eco_release.tcl`` and ``flow/eco_hold.tcl`` set no dont-use list.

What the ECO used, by master, in ``build/pnr-LEVEL/6_final.v`` (1.1) and
``build/eco/pnr-LEVEL/6_final.v`` (1.2); no ``x1p`` cell is in either:

======  =====================  ===  ===    ======  =====================  ===  ===
level   master                 1.1  1.2    level   master                 1.1  1.2
======  =====================  ===  ===    ======  =====================  ===  ===
bank    AOI21xp33_ASAP7_75t_R  0    233    bank    HB1xp67_ASAP7_75t_R    0    3
bank    OAI22xp33_ASAP7_75t_R  0    68     bank    NAND2xp5_ASAP7_75t_R   0    3
bank    NOR2xp33_ASAP7_75t_R   0    66     bank    OAI22xp5_ASAP7_75t_R   0    2
bank    XOR2xp5_ASAP7_75t_R    0    38     bank    OAI22xp5_ASAP7_75t_L   0    2
bank    NAND2xp33_ASAP7_75t_R  0    11     bank    OAI21xp33_ASAP7_75t_R  0    1
bank    AOI22xp33_ASAP7_75t_R  0    7      engine  INVxp67_ASAP7_75t_R    0    19
bank    XNOR2xp5_ASAP7_75t_R   0    5
======  =====================  ===  ===    ======  =====================  ===  ===

Release 1.1 has none: synthesis bars them, and ``build/synth/trex_{bank,engine}/synth.v``
hold none. Matched by instance name, 436 bank cells and 19 engine cells changed master to
an xp size; the bank's 3 HB1xp67 are new hold cells. By kind these counts differ from
the counts that section 2 first gave, which came from an earlier ECO try; section 2 now
gives the netlists' counts.

What shows the use is sound:

- Routing: ``build/eco/signoff-{bank,engine}/report.json`` give routing, drc and lvs
  pass, antenna n/a (no antenna rules in the kit), router_violations 0 at both levels.
  Their limits: the DRC deck ran on 36 of 132 (bank) and 36 of 136 (engine) windows; LVS
  traces metal to cell pins and extracts no device. Detailed routing in
  ``build/eco/pnr-{bank,engine}/6_eco.log`` and ``6_eco_hold.log`` ends at 0 violations in
  all four (the bank's first stage from 170 at its first iteration); none holds DRT-1231
  or another pin-access message.
- Liberty: all 13 xp masters above are defined in the slow, typical and fast files that
  ``flow/setup.tcl`` reads (AO, OA, SIMPLE 211120, INVBUF 220122; RVT and LVT): 13 of 13
  at SS, TT and FF. The FF SIMPLE RVT file of that date links to the 250407 file, whose
  XOR2/XNOR2 arcs (every size, release 1.1 as 1.2) the timer partly passes by (STA-1122).
- Slew: ``ECO_MAX_SLEW`` is 256 ps (``flow/eco_release.mk``). ``flow/eco_release.tcl``
  applies it to area recovery only: the bank's 436, with 0 slew violations after
  (``build/eco/pnr-bank/6_eco.log``) and a sign-off worst of 244.0 ps at SS
  (``report.json``, on a BUFx2's net). The engine's 19 INVxp67 came from the hold repair
  (``slow_drivers``, ``flow/eco_common.tcl``), which does not apply it: the engine's
  worst sign-off slew is 304.9 ps at SS, at ``_51675_/C2``, a load of INVxp67 ``_31974_``
  (``wd_in[31]``), against 234.8 ps at 1.1 (``build/signoff-engine/report.json``); 15.1 ps
  inside the library's 320 ps (``build/eco/signoff-engine/timing/func/SS/max_slew.rpt``),
  48.9 ps over the ECO's bound.
- Congestion: no cell moved: the ``frozen`` check gives cells_moved 0 at both levels (588
  and 19 resized), and every common instance keeps its origin in
  ``build/eco/pnr-LEVEL/6_final.def`` against ``build/pnr-LEVEL/6_final.def``. The bank's
  436 got narrower (AOI21 0.432 to 0.270 um, cell LEF), which only frees room; the 3
  HB1xp67 took free room; the engine's 19 keep their 0.162 um.

The platform's reason concerns placement packing many small cells; an in-place resize of a
routed layout moves none, and every ECO route closed at 0 with no pin-access message, so it
does not apply here. The use stands on routing, Liberty and placement; the 256 ps slew
bound holds in the bank only, and the engine's worst slew is at an INVxp67 load.

Release 1.3 keeps these cells. The engine's 19 INVxp67 are what closes hold into the
context SRAM with its hold time 10% longer; an INVx1 there brings back the eight short
ends of section 1. The slew at their loads stays inside the library's limit, which
sign-off's electrical check judges at every corner. The resizes that pay for release 1.3's
spares take the same sizes under the ECO's slew bound (``runs/spare-release-1.3.rst``).
