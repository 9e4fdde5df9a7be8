Timing constraints
==================

Every level is constrained in two modes, each by its own SDC file in ``constraints/``:

========= ========================== =========================== ==========================
level     functional                 shift                       layout flow
========= ========================== =========================== ==========================
top       ``trex.func.sdc``          ``trex.shift.sdc``          ``trex.flow.sdc``
engine    ``trex_engine.func.sdc``   ``trex_engine.shift.sdc``   ``trex_engine.flow.sdc``
bank      ``trex_bank.func.sdc``     ``trex_bank.shift.sdc``     ``trex_bank.flow.sdc``
========= ========================== =========================== ==========================

The files are in ps and fF, as the ASAP7 libraries are. Synthesis reads the functional
file, the sign-off runs both modes, and the layout flow reads its own file, which is the
functional one with ``scan_en`` left free.

Clock and variation
-------------------

There is one clock, ``clk``, on the port of the same name at every level.

============ ============ ===================== ===========
mode         period       ``scan_en``           uncertainty
============ ============ ===================== ===========
functional   1039.58 ps   held 0                31 ps setup, 8 ps hold
shift        10000 ps     held 1                31 ps setup, 8 ps hold
============ ============ ===================== ===========

The period is 24 times the 40.08 MHz crossing rate. The uncertainty and the shift period
are the specification's limits, and both modes keep the same uncertainty.

- Cells and nets are derated by 5%, early and late, on clock and data paths alike.
- The SRAM views (``fakeram_256x128`` and ``fakeram7_64x256``) exist at the typical corner
  only, so their cells are derated by 10%. At the top the derate applies only where the
  SRAMs are visible, which is in flat timing of the partitions' netlists. The partitions'
  own timing views are built for each corner and need no extra derate.
- Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output
  drives 10 fF.

The only exception is the case analysis on ``scan_en``. There are no false paths,
multicycle paths or clock groups.

The layout flow leaves ``scan_en`` free. The shift paths from one flop to the scan input of
the next then get hold repair at every corner, and ``scan_en`` gets a buffer tree, because
the flow times it as an ordinary input with the functional budget. The sign-off modes hold
it at 0 and at 1.

Port budgets
------------

Port delays count from the mean clock arrival at the level's own registers. Each file
sources the sign-off's procedures (``/opt/signoff/sdc.tcl``) and applies ``at_mean_arrival
clk`` to every port delay. Before the clock tree that gives the ideal clock. The flow sets
``::clock_tree_built`` to 1 after the tree and sources the SDC again, which propagates the
clock and adds the register nearest the mean arrival as reference pin. A port with a
reference pin can't be given a new delay in the same session, so the SDC is sourced at
most once after the tree in a session.

Every minimum delay is 0. Data may then change at the mean clock arrival itself, which
assumes nothing of the neighbouring level, and each level closes hold at its ports on its
own. Hold across the levels is judged in flat timing.

Top
~~~

The top's budgets are the specification's limits, taken as they stand.

=============== ============================================================ ======== =========
interface       ports                                                        input    output
=============== ============================================================ ======== =========
reset           ``rst_n``                                                    540 ps
hit links       ``hit0_valid`` .. ``hit3_valid``, ``hit0_data`` ..           540 ps
                ``hit3_data``, ``hit_evt``, ``hit_evt_num``
track input     ``trk_in_valid``, ``trk_in_data``, ``trk_in_ready``          400 ps   470 ps
result          ``res_out_valid``, ``res_out_data``, ``res_out_ready``       540 ps   470 ps
scan            ``scan_en``, ``scan_in``, ``scan_out``                       540 ps   470 ps
=============== ============================================================ ======== =========

In shift mode every port has 40% of the 10 ns period outside, 4000 ps in and out.

Partitions
~~~~~~~~~~

Every partition port is captured or driven by a register inside the partition, and the
top registers each crossing at its own end: the request and response stations at the
crossbar centre, the track and configuration registers north-west of the engine and the
result stations along the horizontal channel. So every path through a partition port runs
from a register of one level to a register of the other, and one budget serves all
ports. We split the period between the two ends.

The time for data on one crossing is the period less the setup uncertainty:

    1039.58 - 31 = 1008.58 ps

We estimate each end at the slow corner from the library tables and the platform's wire
values (M4 and M5 about 20 ohm and 0.18 fF per um).

================================================ ============= =========================
part of the path                                 estimate      source
================================================ ============= =========================
flop clock to QN (``DFFHQNx2``)                  80 ps         SS table, 0.5 fF
buffer driving 60 um of wire (``BUFx4``)         60 ps         SS table, 11 fF
wire of 60 um                                    6 ps          0.5 R C
setup of the capturing flop                      25 ps         SS table, slow edge
================================================ ============= =========================

- The longest top side is from the engine's east edge to the crossbar centre, about 120 um.
  It takes a flop, two buffered wire segments of 60 um and their wire delay, 80 + 2 x 60 +
  2 x 6 = 212 ps, or 223 ps with the 5% derate. We add 50 ps for the offset between the
  two levels' mean arrivals (half the 100 ps skew limit over both levels), so the top side
  needs 273 ps.
- The partition side of an output is its port register, one buffer and the wire to the
  pin, 80 + 60 + 6 = 146 ps, or 153 ps derated. The side of an input (a buffer, the wire
  and the setup, 60 + 6 + 25 = 91 ps, or 96 ps derated) is shorter, so the output sets the
  estimate.

Both estimates together take 273 + 153 = 426 ps, which leaves 582.58 ps to share. An equal
split in ps would give the top 273 + 291 = 564 ps; a split in proportion to the estimates
would give it 273 x 1008.58 / 426 = 646 ps. We round to 600 ps, between the two, because
the top's wires through the channels are the less certain part.

====================== ============== =================================================
partition port         budget         left inside the partition
====================== ============== =================================================
input, functional      600 ps         1008.58 - 600 = 408.58 ps from pin to the setup
output, functional     600 ps         1039.58 - 600 = 439.58 ps from the clock to the pin
any, shift             4000 ps        40% of 10 ns, as at the top's scan ports
====================== ============== =================================================

The partition side keeps 408.58 ps against its estimate of 153 ps, and the top side keeps
600 ps against 273 ps. The same budget holds for every port of the engine and the bank,
including ``rst_n``, which the top registers twice before it reaches the partitions.

Drivers and loads at the partitions follow the same plan. Each partition pin is driven by
a top buffer (``BUFx4_ASAP7_75t_R``), and each partition output sees a top buffer within
about 50 um, 50 x 0.18 fF of wire plus its pin, which we round up to 10 fF.

The budgets stand in the partitions' sign-off configuration (``signoff/trex_engine.ports.toml``
and ``signoff/trex_bank.ports.toml``) and in their SDC files. The four banks share one set
of budgets, since they share one layout and one pin placement.
