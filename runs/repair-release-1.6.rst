Release 1.6: repairs at the ports
=================================

Simulations at the top-level ports of release 1.5 showed seven behaviours that break the
interface specification, and the hand-off lacked the flat timing and IR reports. Release
1.6 repairs the RTL at its source, folds release 1.4's masked-hit term and release 1.5's
SRAM clock gates into it, and lays every level out again from synthesis. This record gives
each repair with the test that shows it, then the layout work that the new netlists
needed, then the sign-off figures.

1. Repairs and their tests
--------------------------

Each test below is a run of our own testbenches (``make crossbar-tests``, ``make
records-tests``), and each failed on the RTL before the repairs with the line quoted:
first at a commit that was not kept (``76c58b5``, see the note below), and again in this
record's last round on the RTL of commit ``3808aa9`` (records 0 of 6, crossbar 0 of 7
passed, with the same lines). All pass on the repaired RTL.

================================ ============================================= ==================================================
defect                           cause and repair                              test, and what it printed before
================================ ============================================= ==================================================
a closing event's hit that       the bank judged the close from its own layer  ``close``: ``event 1: received 6 = written 5 +
waits at the crossbar is lost    queues; the top now holds a bank's close      crossbar 0 + full 0``, 7 of 16 checks failed
                                 (``fill_hold``) while its queue holds hits of
                                 the closing event, and a refused hit counts
                                 in its own event
crossbar order and starvation    lowest link first in every cycle; now one     ``order``: ``bank 1 received hit 3 after hit 4``,
                                 queue of 8 hits a bank in the order taken     289 out of order; ``rate_1`` to ``rate_4``: 25,
                                                                               35, 33 and 30 of 7,400 hits dropped
status records lost once four    four entries; now a slot for each event       ``records_stall``: ``status of event 8 expected,
wait                             number and a queue of numbers                 event 9 came``; ``records_hold``: ``5 status
                                                                               records of 16 closed windows``
a packet behind a waiting track  one in-order buffer for tracks and packets;   ``config_bypass``: ``DZ[2] taken at edge 222 is
misses its event                 packets now pass waiting tracks               not in the engine's set at edge 225``
reset entry                      the port registers cleared by the third       ``reset_entry``: ``trk_in_ready high after edge
                                 reset stage; now by the first low sample      755 (L 755, E 756)``, a word taken at edge 756
gate field one cycle high        the engine stamped the pulse two edges after  ``gate_field``: ``gate field 18, the top raised
                                 the top raised it; now timed at the top       the pulse 17 cycles after H(N+1)``
full-bin drops stop at 255       eight bits a bank; now flagged per hit and    ``full``: field 255 for 326 drops, 1,020 for 4,568
                                 counted at the top to 4,095
================================ ============================================= ==================================================

A note on commits: the first rounds of this work ran at commits that were not kept when
the machine they ran on was stopped (``76c58b5``, ``638c7ae``, ``0ee0148``, ``5cd5ee5``,
``511e01f``, ``b6a73a2``, ``9bfaf6e``, ``660776b``, ``84eab95``, ``9ce71ca``, named in
``runs.csv`` and ``runs/release.rst``). Their content came back as uncommitted changes and
is in commits ``7e66ea8`` to ``336ff5e``; the hashes stay in the records as the runs
named them.

The gate field first moved to the engine's new record store, with a gate time in each of
its 16 slots. That brought the engine's routed cells to 54.1% of its outline (the ECO's
area recovery stopped at 5,480.1 um2 against its 53.8% goal, and the spare stage failed at
5,477.8 against 5,448.6). The top raises the pulse and already keeps counters by event
number, so the gate time went there, and the engine recovers to 53.8%.

The bench's mutant check then left 11 of 20 control mutants caught at the top (the bar is
14). Four runs written from the reference model catch three of the survivors (late counts
of held records, the order queue's replacement rule, a hit of the closing event pushed
during the close). The bench holds twelve runs, so each of ``r16_reuse``,
``r16_overrun`` and ``r16_linkfull`` is its r14 run followed by the new scenarios, with
every earlier stimulus kept. The top then catches 30 of 30 mutants and 14 of 20 in control
logic.

2. Layout
---------

The bank needed the most work. With the SRAM clock gates synthesized into its netlist and
the SRAMs flush with the north edge, one clock net that joins the two logic channels was
routed round the south end of the middle SRAM pair (275 um against 92), and the routed bank
missed setup by 164 ps. A strip of 2.16 um north of the SRAMs fixed that (+8.0 ps) on the
netlist before the repairs, but the repaired netlist split a chi-square unit between the two
channel tops and overflowed global routing: 621 nets had to cross the middle pair against
604 tracks. What was tried, in ``runs.csv``:

=================================== ========================================== =========
change                              result                                     slack
=================================== ========================================== =========
layer adjustment 0.20, then 0.15    overflow near the strip (151%, 149%)       --
routability-driven placement        the same placement and overflow            --
fence for the gate's registers      2,117 sites short in detailed placement    --
fence for the gate's cones          973 nets through a 714-track channel mouth --
SRAMs flush with the edge           routes; a written-flag wire round the      -34.4 ps
                                    SRAMs
placement density 0.55, 0.57, 0.63  the placer raises the first two to 0.61;   -190.7 ps
                                    0.63 is worse
strip of 3.24 um                    routes                                     -41.7 ps
strip of 4.32 um                    routes, one end short, the next at +18.2   -35.2 ps
=================================== ========================================== =========

The 4.32 um strip stays. The end short of setup was the gate's ``u_gate.written_1``, and
its path began at a layer queue's read pointer: each buffer's written flags have one read
port, which takes the queue head's bin while the buffer fills or closes, so the head's bin
(read pointer, 16-entry mux) fed the 256-bin flag mux into the gate's register as well as
into the fill engine's own ``merge_written``, about 980 ps at SS before routing.

The first release run took this end by useful skew: the routed-database ECO
(``flow/eco.tcl``) put three ``BUFx2`` on ``written_1``'s clock pin. That raised the
bank's latest clock arrival (its view's longest clock tree path from 253.0 to 295.8 ps at
SS), and the top's tree, which balances a partition's pin against that path, clocked the
banks' flops 110 ps on average ahead of the top's. Flat timing and the clock spread over
both levels failed on it (runs/release.rst, "Release 1.6 run"). What followed:

=================================== ========================================== =========
change                              result                                     slack
=================================== ========================================== =========
setup paths from the queue heads    the fill's own ``merge_written`` (a true   -34.5 ps
to ``written_1`` declared false     path) short after routing; the ECO's area  routed,
(bank constraints, with a check in  recovery then let the router detour the    -223.1 ps
the bank's unit test)               head's bin net (13.9 to 55.8 fF)           ECO
the same, area recovery kept off    the router detoured the same kind of net   -163.6 ps
nets under 60 ps of setup slack     with no cell on it changed (13.6 to        ECO
                                    53.6 fF)
the merged hit's flag read in the   the queue head leaves both paths; routed   +19.5 ps
merge cycle (RTL), exception        with no setup ECO; the spare stage stopped routed
removed                             on a scan hop at +3.38 ps of hold
... and the ECO's hold repair to    every stage passes                         +19.4 ps
3.5 ps in the bank                                                             flat
=================================== ========================================== =========

The flag read moved to the merge cycle gives the same value as the read at the pop: no
merge is in flight at a pop, so no flag is set at that edge, and a buffer is cleared only
by an open that kills the live hits of its parity at the head, which then take no engine.
The bank's unit tests (42 runs), the bench (12 runs) and the four r16 runs pass on it,
and sign-off proves the netlists equivalent to it.

At the top, each partition's clock pin now takes delay buffers after the tree is built
until the mean clock arrival at its flops meets the mean at the top's (``flow/cts.tcl``,
with the mean from each partition's abstract stage; ``doc/floorplan.rst``, "Clock"). With
the first form (``BUFx4`` of the slower flavor, 36 ps a step) the banks' means landed
-15 to +15 ps from the top's; with the faster flavor one buffer a bank and one for the
engine put them within -1.0 to +10.7 ps at placement.

The ECO's area recovery had refused all 3,325 candidates in the first layout: its hold
floor was taken under the flow's constraints (4.27 ps) and each trial judged under the
functional ones (4.05 ps), so no trial could pass. Taken under the same constraints, the
bank reaches 53.8%; the spare stage's resize had the same fault and takes the same mend.
The ECO's second stage repairs the bank's hold to the spare stage's floor (3.5 ps), since
that stage adds no cell.

The first sign-off of these layouts failed the bank's equivalence: its final netlist
differed from the synthesized one in 260 registers and 231 SRAM inputs, all behind layer
1's merge registers, and the bench on the final netlist counted a full-bin drop too many.
eqcheck on the tree stage's netlist found the cause: the scan restitch (``flow/cts.tcl``)
took the first buffer after a chain's old last flop as the chain's end and moved its
input to the new last flop, and that buffer also fed the written flags' lookup. The walk
now stops at a net with other loads, and the tree stage's netlist is equivalent again.

With the flow's own extraction, flat timing over both levels of the layouts that were
signed off read setup +19.0 ps at SS, hold +11.8 ps at SS and +3.1 ps at FF, and every
flop and SRAM between 381.6 and 428.5 ps at SS (46.9 ps of spread; 34.1 ps at TT and
27.8 ps at FF). There the banks' pins took no delay buffer (their flops came 11 ps ahead
of the top's mean at placement) and the engine's one.

3. Sign-off
-----------

Figures of the release run are in ``runs/release.rst`` ("Release 1.6 run").
