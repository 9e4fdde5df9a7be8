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
records-tests``), and each failed on the RTL before the repairs (commit ``76c58b5``) with
the line quoted. All pass on the repaired RTL.

================================ ============================================= ==================================================
defect                           cause and repair                              test, and what it printed before
================================ ============================================= ==================================================
a closing event's hit that       the bank judged the close from its own layer  ``close``: ``event 1: received 6 = written 5 +
waits at the crossbar is lost    queues; the top now holds a bank's close      crossbar 0 + full 0``, 7 of 16 checks failed
                                 (``fill_hold``) while its queue holds hits of
                                 the closing event, and a refused hit counts in
                                 its own event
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

The 4.32 um strip stays, and the routed-database ECO (``flow/eco.tcl``) now repairs setup
too. A full setup repair brought the bank to +17.6 ps but routed 277 nets again, and its
buffers' wires came out of detailed routing at up to 523 ps of slew against 320. Sizing
alone reached -25.1 ps, and with two clock buffers +17.8 ps, but it had resized the driver
of a 16-load net, whose wire was routed again round the SRAMs: sign-off read 436 ps of slew
there. The stage now changes only the short end's clock: an end short of setup takes its
register's clock later through buffers on its clock pin, where every path that the
register launches has twice the time. ``u_gate.written_1`` was 40.2 ps short of the 5 ps
margin and launches with +569 ps, so three ``BUFx2`` stand on its clock pin. The bank
then reads +18.2 ps at SS and +4.9 ps of hold at FF on the flow's timer, with 9 nets routed
again, and sign-off's electrical check passes.

The ECO's area recovery then refused all 3,325 candidates. Its hold floor was taken under
the flow's constraints (4.27 ps) and each trial judged under the functional ones (4.05 ps),
so no trial could pass. Taken under the same constraints, 813 cells take a smaller size and
the bank reaches 53.8%; the spare stage's resize had the same fault and takes the same
mend. The engine and the top needed no change to the flow.

3. Sign-off
-----------

Figures of the release run are in ``runs/release.rst`` ("Release 1.6 run").
