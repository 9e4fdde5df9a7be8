Release 1.5: SRAM clock gates
=============================

Release 1.5 gates the clock of each 256x128 SRAM in the bank, so that a macro takes an edge
only in a cycle where it is read or written, or in reset. The subsystem falls from
109.4 mW to 71.7 mW at TT on the workload, against the aim of 80 mW, with no change of
behaviour, record or port. The change is an ECO on release 1.3's routed bank; the engine
is release 1.3's and the top release 1.4's. The plan is ``doc/plan.rst``, "Release 1.5:
SRAM clock gates", and the breakdown that it starts from is ``runs/power-1.4.rst``.

The figures below come from the sign-off runs written with ``--record`` at commits
``91fc32f`` (``trex_bank_r15``) and ``455f81e`` (``trex_r15``), and from the project's
checks on the same layouts (``make flat-timing clock-report sram-margin`` with
``LAYOUTS=build/r15``). The release run of ``runs/release.rst`` repeats them.

1. The change
-------------

``flow/r15.tcl`` reads release 1.3's routed bank and the flow's extraction of it. Each SRAM's
clock pin is the only load of a leaf buffer (``BUFx12f``). The buffer is taken out, and a
clock gate takes its place and its input net; an OR2 beside the gate joins the net at the
SRAM's ``ce_in`` pin and reset, and the gate's test enable comes from the nearest buffered
copy of ``scan_en``. One buffer carries reset from beside a copy of the reset register at
the bank's south edge to the four OR2s, about 100 um north. Only the new cells are
legalized, the nets whose pins changed are routed again, and the rows are filled again.
The second stage, ``flow/r15_hold.tcl``, reads sign-off's extraction of the first stage's
layout and repairs hold under release 1.3's floor.

================================================ ======= =========================================
cell                                             master  where
================================================ ======= =========================================
``u_sram_layer0_buffer0.u_clock_gate.u_cell``    ICGx5   (19.5, 111.5) um, for ``clkbuf_leaf_50_clk``
``u_sram_layer0_buffer1.u_clock_gate.u_cell``    ICGx5   (32.3, 111.0) um, for ``clkbuf_leaf_51_clk``
``u_sram_layer1_buffer0.u_clock_gate.u_cell``    ICGx5   (72.7, 110.4) um, for ``clkbuf_leaf_52_clk``
``u_sram_layer1_buffer1.u_clock_gate.u_cell``    ICGx5   (85.6, 111.5) um, for ``clkbuf_leaf_54_clk``
``u_sram_layer*_buffer*.gate_enable_or`` (4)      OR2x2   beside each gate
``sram_gate_reset_buffer``                       BUFx4f  (64.4, 13.8) um
``r15_hold2309``, ``r15_hold2310``               BUFx2   ahead of two ``u_chi`` registers
================================================ ======= =========================================

Eleven cells were added, four removed and none moved. The first stage routed 21 nets again
and the second 6, each with 0 router violations. The cell area is 3,432.7 um2 over the
6,367.1 um2 outside the SRAMs, 53.91% with the spares, as at release 1.3. The bank's LEF and
pin order are release 1.4's, and ``trex_bank_r15``'s ``[frozen]`` on release 1.3's bank
keeps ports, pins, pin order and outline. ``runs/gates-1.5-bank.png`` marks the cells.

2. Attempts
-----------

- The gate first chosen was ``ICGx8DC``, for the sharpest clock edge, with an RVT OR2. Its
  enable missed setup by 26.1 ps at SS behind the slowest select
  (``u_sram_layer1_buffer0``): the gate takes its clock one level of the tree earlier
  than the SRAM did, and ``ICGx8DC`` asks 89.6 ps of setup there. ``ICGx5`` asks 33 ps less
  and an LVT OR2 is 18 ps faster, and the enable then keeps +35.7 ps on the flow's timer.
- The OR2s were first joined straight to the nearest copies of reset. Sign-off's bank run
  read 372 ps of slew at their inputs against the library's 320 ps at SS, since the
  copies stand at the south edge and were never meant to reach the north one. One buffer
  of its own now carries reset, and the stage fails on any slew or capacitance violation
  (it read 30 on that layout).
- With the buffer, sign-off read the bank's hold at +3.266 ps against release 1.3's floor
  of +3.491 ps. The new reset wire runs past a trunk net of the bank's clock tree and adds
  1.1 fF to it by coupling, so the registers below that trunk are clocked up to 1.1 ps
  later. The two ends under the floor are a scan input driven by a flop
  (``u_gate.gen_unit[0].u_chi.sum_present``) and a D pin behind an OAI22 with no slower
  size of its width (``u_gate.gen_unit[1].u_chi.difference_present``), so the second
  stage puts a ``BUFx2`` ahead of each: +3.22 to +16.39 ps and +3.32 to +15.84 ps on the
  flow's timer with sign-off's extraction.

3. Power
--------

Sign-off's power check at TT, on the bench's ``workload`` run for the bank and
``r14_workload`` for the top (4,356 ns each). The top counts each partition with its own
run. Release 1.4's figures are the runs of ``runs/power-1.4.rst``.

============== ================ ================ ================ ================
kind (mW)      bank, 1.4        bank, 1.5        top, 1.4         top, 1.5
============== ================ ================ ================ ================
internal       12.22            2.92             4.97             4.97
switching      1.25             1.15             2.16             2.16
leakage        0.53             0.53             0.00             0.00
added SRAM     8.00             8.00             -                -
partitions     -                -                102.22           64.59
total          22.00            12.59            109.36           71.73
============== ================ ================ ================ ================

============== ================ ================ ================ ================
group (mW)     bank, 1.4        bank, 1.5        top, 1.4         top, 1.5
============== ================ ================ ================ ================
clock          1.26             1.20             1.76             1.76
sequential     1.21             1.21             3.97             3.97
combinational  0.62             0.59             1.40             1.40
macro          18.91            9.60             102.22           64.59
============== ================ ================ ================ ================

By level: a bank 22.00 to 12.59 mW, the engine 14.22 mW in both, the top's own cells
7.14 mW in both, the subsystem 109.36 to 71.73 mW. Each SRAM's view power fell from 2.73
to between 0.39 and 0.42 mW (``python3 scripts/power_breakdown.py build/r15/signoff-bank``);
the specification's 2.0 mW a macro stays. The plan estimated 12.8 mW a bank and 72.5 mW.
The gate keeps a macro's clock in 10.6% of the cycles on the workload, its selects and
the reset cycles (``make trace-1.5``).

The saving rests on the SRAM views' clock energy (1.345 pJ on every edge, selected or
not), so it is an estimate: a compiled macro that draws less on a deselected edge would
save less.

4. Timing
---------

================================ ================= ================= =====================
figure                           release 1.4       release 1.5       run
================================ ================= ================= =====================
bank setup, SS                   +33.2 ps          +33.2 ps          sign-off
bank hold (floor +3.491 ps)      +3.6 ps           +4.5 ps           sign-off
top setup, SS                    +118.8 ps         +118.8 ps         sign-off
top hold (floor +4.176 ps)       +6.2 ps           +6.2 ps           sign-off
flat setup, SS                   +20.6 ps          +20.6 ps          ``make flat-timing``
flat hold, FF                    +3.6 ps           +3.9 ps           ``make flat-timing``
insertion, SS                    437.8 ps          456.2 ps          ``make clock-report``
skew over both levels, SS        29.9 ps           48.3 ps           ``make clock-report``
request station hold, FF         +69.5 ps          +69.3 ps          ``make clock-report``
response station hold, FF        +40.4 ps          +40.6 ps          ``make clock-report``
SRAM margin (hold, FF)           14.8%             14.8%             ``make sram-margin``
================================ ================= ================= =====================

The latest sink is now an SRAM's clock pin (``u_bank1/u_sram_layer0_buffer0.u_macro/clk``,
456.2 ps at SS, 285.7 ps at FF), 24 to 30 ps later than before, since the gate is slower
than the leaf buffer that it replaced. The skew over both levels is measured as before,
between late arrivals; from the earliest derated early arrival the spread is 104.3 ps at
SS (86.6 ps at release 1.4). The request stations' hold fell by 0.2 ps, because the banks'
registers are clocked about 0.7 ps later at FF: release 1.4's figure is not held there.

The SRAM margin is still set by the engine's context SRAM. The banks' SRAMs close hold
with their checks up to 42.2% longer at FF (+21.1 ps at the 10% of the constraints), and
setup into and out of them keeps +129.8 and +135.0 ps at SS on sign-off's extraction.

At the gates, on the flow's timer with its own extraction: enable setup +35.7 to +74.5 ps,
hold into the SRAMs at FF with their checks 10% longer at least +16.2 ps, setup from the
SRAMs at SS at least +129.2 ps.

5. Port arcs and clock latency
------------------------------

``make port-arcs-1.5`` compares the bank's views with release 1.3's:

=========== ====================================== ====================================
corner      reference register, 1.3 / 1.5 (ps)     mean over registers, 1.3 / 1.5 (ps)
=========== ====================================== ====================================
slow        228.1 / 229.2                          228.0 / 229.1
typical     168.3 / 168.9                          168.2 / 169.0
fast        134.7 / 135.4                          134.8 / 135.3
=========== ====================================== ====================================

=========== ========== ========== ========== ========== ========== ========== ==========
corner      cfg        evt        fill       req        rsp        rst_n      scan
=========== ========== ========== ========== ========== ========== ========== ==========
slow        0.67       0.77       0.67       0.70       0.66       0.67       1.30
typical     0.41       0.41       0.41       0.43       0.41       0.41       0.95
fast        0.25       0.25       0.25       0.27       0.26       0.25       0.70
=========== ========== ========== ========== ========== ========== ========== ==========

The second table gives the largest change of any arc of each port group (ps). The clock
pin's own arcs follow the SRAM branches: the clock tree's longest path is 17 ps longer,
and the minimum period at SS stays 1,014.9 ps.

6. Checks
---------

- ``trex_bank_r15``: SIGNOFF PASS, 30 checks (frozen, goals of 11 added, 4 removed and none
  moved, hold at least +3.491 ps, at most 14.0 mW).
- ``trex_r15``: SIGNOFF PASS, 32 checks, faults 7 of 7 (the two release-only faults run
  with ``--release``), goals of no cell added, removed, moved or resized, hold at least
  +4.176 ps and at most 80 mW.
- Mutants: in both runs the draw put one mutant on the changed term, and the bench missed
  it (``reset`` stuck at 0 in the bank's run, the gate's enable stuck at 1 in the top's).
  The unit test of the wrapper fails on both (``make unit-sram-gate-fault``).
- ``make masks-1.5``: only ``trex_bank`` differs, in M2 to M5 and its instances; the top
  cell, the engine and every library cell are equal.
- ``make unit-sram-gate``: 7,130 macro edges for 6,842 selects and 288 reset cycles of the
  16 bank SRAMs, as wanted.

7. Open
-------

- The spread from the earliest derated arrival is 104.3 ps against release 1.4's 86.6 ps.
  It comes from the gates: the latest sink is now a bank SRAM's clock pin, 24 to 30 ps
  later than before, since a gate is slower than the leaf buffer that it replaced.
- The request stations' hold at FF is +69.3 ps against release 1.4's +69.5 ps. That
  0.2 ps comes from the reset wire's coupling onto the bank's clock trunk, which clocks
  the bank's registers about 0.7 ps later at FF. Routing the wire clear of the trunk, or
  from the north end of the reset tree, was not tried.
- Two hold buffers at ``u_chi`` registers were needed for the same reason.
- The saving is an estimate on the SRAMs' placeholder views.
