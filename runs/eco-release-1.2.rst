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
