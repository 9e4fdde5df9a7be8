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

``flow/eco_release.tcl``, run by ``flow/eco_release.mk`` for each partition, starts from
the partition's final routed database of release 1.1 (``build/pnr-LEVEL/6_final.odb``),
which the release 1.1 stages still build unchanged, and from sign-off's own extraction of
it: a run of the release configuration with ``--only parasitics`` writes
``build/eco/start-LEVEL/parasitics/{SS,FF}.spef``, which the ECO reads one a corner. The
constraints are sign-off's functional mode. The script:

- takes the SRAMs' setup and hold times 10% longer (``set_timing_derate -cell_check`` on
  the SRAM cells, on top of the constraints' doubled derate on their delays) and lists the
  SRAM input ends under ``SRAM_HOLD_MARGIN`` (1 ps) of hold: the margin check's condition,
  with 1 ps for the rerouted nets, whose extraction is then the flow's;
- gives the driver of each such end a slower size of the same footprint, at its threshold
  or a higher one (RVT for LVT), choosing the least change that reaches the margin while
  every path through the driver keeps ``ECO_SETUP_GUARD`` (10 ps) of setup slack; an end
  that this cannot close would get hold cells from a hold repair that sees no other end
  below the margin;
- where ``AREA_RECOVERY`` is set (the bank), gives cells a smaller size of the same kind
  where they stand, the cells with most setup slack first, until the cells fill
  ``ECO_UTILIZATION`` (53.8%) of the outline less the SRAMs. A size is taken only if every
  path through the cell keeps 10 ps of setup, the level's worst hold slack is no worse,
  and the cell's outputs keep their slew under ``ECO_MAX_SLEW`` (256 ps, 80% of the
  library's 320 ps). The clock tree, its gates, and every cell in the cones of the ports
  (scan enable's tree included) keep their sizes;
- locks every start cell, legalizes only new cells (there were none), destroys the wires
  of every net whose pins or cells changed, routes them incrementally, fills, extracts
  with the platform's rules and writes ``build/eco/pnr-LEVEL/6_final.{odb,def,v,spef}``.
  GDS and the timing views (one corner a session) follow by the flow's own scripts.

The top keeps its released database, DEF, netlist and extraction
(``build/eco/pnr-top``); its GDS is streamed again with the ECO'd partitions' GDS, and its
timing views are written again with their timing views.

The sizes used include the library's ``xp`` sizes (INVxp67, AOI21xp33, NOR2xp33, ...),
which the release 1.1 stages leave out of repair (``set_dont_use``), since the ECO wants
the slowest or smallest cell that a path allows. Each such use is bounded by the setup,
slew and hold conditions above, and sign-off judges the result.

What changed, from the DEFs of release 1.1 and of the ECO (cells added, removed and moved
are sign-off's ``frozen`` figures, below):

- engine: 9 cells resized, all ``INVx1_R`` to ``INVxp67_R``: the drivers of the eight
  short ends and of ``wd_in[156]``, which met the 10% margin by 0.07 ps and not the ECO's
  1 ps. The least change that closed each end was INVxp67, which took its hold from -3.46
  to +5.50 ps at ``wd_in[59]`` (the rest +4.3 to +11.8 ps) with 536 to 746 ps of setup
  left through each. No cell was added; cell area is unchanged.
- bank: no SRAM end was short. 589 cells were resized (by kind: buffers, AOI21, NOR2,
  inverters, XOR2, OAI22 and a few others, mostly ``BUFx3`` and ``BUFx8`` to ``BUFx2``,
  ``AOI21x1`` to ``AOI21xp33``, ``NOR2x1`` to ``NOR2xp33``; 25 of them LVT to RVT), and
  their 1,375 nets routed again. Cell area went from 3,447.8 to 3,425.5 um2.

Runs that failed on the way (``runs/runs.csv``, rows ``eco-*``):

- the first bank ECO without an area goal (``recover`` by the repair command with all of
  its slack) was taken back by the repair itself: it would have cost setup;
- the first bank ECO with an own loop and no goal resized 2,860 cells, 100.6 um2, and left
  setup at 8.6 ps; a goal of 53.8% then took 561 cells;
- sign-off of that ECO failed ``electrical``: 1,075 pins over the slew limit at the slow
  corner (up to 567 ps against 320), behind downsized drivers of up to 45 loads. The
  script then bounded each new size's output slew; the second bank run still failed
  ``electrical`` with 1,008 pins, all on the scan enable's tree, whose nets are constant
  under either sign-off mode, so that the timer gave them no slew in the ECO's session.
  The scan enable's tree was then kept, and the electrical count is taken with the flow's
  constraints, where scan_en is free.
