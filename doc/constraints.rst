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
functional one with ``scan_en`` left free. At the top the flow's file also repairs hold at
the inputs as if each arrived 8 ps before its budget, since the flow's timer takes the
mean clock arrival, from which the budgets count, at another reference register than
sign-off does (``constraints/trex.flow.sdc`` gives the figures).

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

The top's share is the delay outside the partition, and the partition keeps the rest of the
crossing. An output check takes the setup uncertainty as an input check does, so the
partition keeps the same time either way:

====================== ============== =================================================
partition port         outside        left inside the partition
====================== ============== =================================================
input, functional      600 ps         1008.58 - 600 = 408.58 ps from the pin to the setup
output, functional     600 ps         1008.58 - 600 = 408.58 ps from the clock to the pin
any, shift             4000 ps        40% of 10 ns, as at the top's scan ports
====================== ============== =================================================

Both shares count from the mean clock arrival of their own level, and each level's timing
derates its own side by 5%, so at the slow corner the two sides of a crossing add up to the
period with the uncertainty: 600 + 408.58 + 31 = 1039.58 ps. The partition side keeps
408.58 ps against its estimate of 153 ps, and the top side keeps 600 ps against 273 ps.

Port groups
~~~~~~~~~~~

Every group of the engine and the bank takes the same split, including ``rst_n``, which
the top registers twice before it reaches the partitions. The table gives the split of each
group with two measured margins, both setup slack at the slow corner with the uncertainty
and the 5% derate:

- inside: the partition's own timing with its functional constraints, on the paths from
  the group's inputs or to its outputs. It shows the partition side within its 408.58 ps.
- across: the top's timing with the partitions' views, on the paths from a register of one
  level through the group's pins to a register of the other. It shows both sides together
  within the crossing.

========= ================= ========= ======= ========= ============ ============
level     group             direction outside inside    slack inside slack across
========= ================= ========= ======= ========= ============ ============
bank      reset             input     600 ps  408.58 ps 219.9 ps     232.7 ps
bank      fill              input     600 ps  408.58 ps 228.8 ps     657.7 ps
bank      fill credit       output    600 ps  408.58 ps 180.2 ps     532.8 ps
bank      configuration     input     600 ps  408.58 ps 226.3 ps     346.5 ps
bank      event pulses      input     600 ps  408.58 ps 229.7 ps     297.3 ps
bank      event status      output    600 ps  408.58 ps 190.7 ps     379.2 ps
bank      gate requests     input     600 ps  408.58 ps 200.8 ps     288.5 ps
bank      gate responses    output    600 ps  408.58 ps 125.4 ps     560.7 ps
bank      scan in, enable   input     600 ps  408.58 ps 239.3 ps     170.9 ps
bank      scan out          output    600 ps  408.58 ps 200.2 ps     105.7 ps
engine    reset             input     600 ps  408.58 ps 232.0 ps     593.1 ps
engine    seed tracks       input     600 ps  408.58 ps 227.9 ps     545.5 ps
engine    seed credit       output    600 ps  408.58 ps 189.4 ps     474.8 ps
engine    configuration     input     600 ps  408.58 ps 214.4 ps     585.8 ps
engine    event pulses      input     600 ps  408.58 ps 250.9 ps     373.6 ps
engine    gate requests     output    600 ps  408.58 ps 140.0 ps     551.8 ps
engine    gate responses    input     600 ps  408.58 ps 241.9 ps     654.9 ps
engine    result credit     input     600 ps  408.58 ps 260.3 ps     701.2 ps
engine    results           output    600 ps  408.58 ps 160.3 ps     120.5 ps
engine    scan in, enable   input     600 ps  408.58 ps 233.7 ps     147.8 ps
engine    scan out          output    600 ps  408.58 ps 169.0 ps     156.6 ps
========= ================= ========= ======= ========= ============ ============

The margins come from ``make port-slack`` on the layouts and sign-off extraction of
release 1.2 (the ECO of ``runs/eco-release-1.2.rst``, flow ``fd20fff``, RTL ``f2a0078``); the
ECO kept the cells on port paths, and the figures moved by at most 5.1 ps from release
1.1's (the engine's gate requests and scan outputs, both up).
The partition side uses at most 283.2 ps of its 408.58 ps (the bank's gate
responses). The least margins across are at the banks' scan outputs (105.7 ps), the
engine's results (120.5 ps) and the scan inputs (147.8 ps at the engine, 170.9 ps
at the banks). Flat timing of the same layouts, which times every crossing with both
levels' netlists and parasitics, has a worst setup slack of +20.1 ps at the slow corner,
and that path lies inside the engine.

Drivers and loads at the partitions follow the same plan. Each partition pin is driven by
a top buffer (``BUFx4_ASAP7_75t_R``), and each partition output sees a top buffer within
about 50 um, 50 x 0.18 fF of wire plus its pin, which we round up to 10 fF.

The budgets stand in the partitions' sign-off configuration (``signoff/trex_engine.ports.toml``
and ``signoff/trex_bank.ports.toml``) and in their SDC files. The four banks share one set
of budgets, since they share one layout and one pin placement.

Hand-off constraints
--------------------

Integration receives constraints that stand alone. For each level and mode the timer reads
the signed-off file on the final layout, with the tree built and all three corners loaded,
and writes it back (``views/LEVEL/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``). Every port delay
is then a number with the register nearest the mean clock arrival at all three corners as its
reference pin, and nothing is sourced. The first line names the constraint file and the
layout. A sign-off session loads one corner and may choose another register, so a slack can
move: at release 1.1 by under 1 ps in the partitions and by 14 ps at the top, where the
hand-off file gives the lower figure. Read back on the final layouts of release 1.1 (flow ``d1eeef9``, RTL
``f2a0078``) with the sign-off extraction, the hand-off files give at the slow corner (not
run again on release 1.2):

========= ================================= ===============================
level     setup slack, hand-off file        setup slack, sign-off run
========= ================================= ===============================
bank      +33.8 ps                          +34.2 ps
engine    +19.6 ps                          +20.1 ps
top       +104.7 ps                         +118.8 ps
========= ================================= ===============================

The read-back is ``scripts/handoff_slack.tcl`` in the timer, one session a level, with
``RESULTS_DIR`` set to the layout, ``SPEF`` to the sign-off run's ``parasitics/SS.spef``
and ``SDC`` to ``views/LEVEL/LEVEL.func.sdc`` as committed. It stops with an error where
the file leaves no path constrained, which an SDC with no clock was seen to do.

The port budget view (``views/LEVEL/LEVEL.budgets.csv``) is generated from the two written
files. It lists each port, a bus as one row, with its delays in both modes and the time
that a functional path keeps inside the level after the uncertainty. ``make views`` builds
both, with the LEF, Liberty and pin order of each level, and sign-off compares the committed
copies with the ones just built.
