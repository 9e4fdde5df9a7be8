Engine clock tree, routing and sign-off
=======================================

The engine (RTL ``ada084d``, with the reciprocal, gain and covariance units shared
between the planes) was synthesized again, 28,288 cells against 36,931 before, and
placed in the column west of the banks, now 77.328 x 166.320 um. It then went through
the same tree and route stages as the bank (flow ``985aea4``, GDS from ``f7a0b97``).

Placement missed by 13.0 ps on two ends (TNS -24.7 ps), within the placement target.
The tree stage's repair took them, and slack grew through routing:

=========================== ============ ============ ==============================
stage                       setup, SS    hold, FF     notes
=========================== ============ ============ ==============================
placement, ideal clocks     -13.0 ps                  TNS -24.7 ps
clock tree                  +32.3 ps     +9.4 ps      495 tree buffers, 1,201 hold
global route                +21.2 ps     +10.0 ps     700 more hold buffers
routed, extracted           +27.4 ps     +8.5 ps      no router fault
sign-off                    +35.6 ps     +9.3 ps
=========================== ============ ============ ==============================

The hold buffers sit mostly on the scan paths, which the flow's constraints time with
``scan_en`` free. Global routing left 3 gcell edges over the adjusted capacity, each
with free tracks.

The first whole run passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS trex_engine: 27 passed

=============================== ============ ============
figure                          sign-off     limit
=============================== ============ ============
setup, func, SS                 +35.6 ps     0
hold, func, FF                  +9.3 ps      0
insertion, SS                   170.6 ps     300 ps
skew at the flops, SS           12.1 ps
port register skew, SS          4.6 ps       52 ps
clock slew, TT                  27.6 ps      60 ps
IR drop, VDD                    0.17%        1.0%
router faults, DRC              0, 0         0
cell area                       5,490 um2
wire                            149,700 um
power, TT                       14.0 mW
=============================== ============ ============

The worst setup path runs from ``u_gain_path.y_k0[10]`` to
``u_y_plane.u_update.position_high_20[16]``. The context SRAM has a typical view only,
so slack through it is an estimate.
