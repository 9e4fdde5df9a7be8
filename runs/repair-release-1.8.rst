Release 1.8: status records of ended closes
===========================================

Simulations at the top-level ports of release 1.7 showed that the way it held a status
record for the counts of an ended close broke two behaviours that release 1.6 had right,
and that the interface's sentence on that hold was not what ``res_out`` shows. Release
1.8 repairs the hold in the engine's RTL and lays the engine out again from synthesis;
the top is laid out again from its unchanged netlist against the engine's new views, and
the bank's RTL, netlist and layout are release 1.7's. This record gives the defects with
the tests that show them, then the layout, then the sign-off figures.

1. Defects, cause and repair
----------------------------

Release 1.7 set a record's ``status_settled`` from the edges since the engine's latest
open, for every record, and held admission while a due record waited. So:

- a record waited for the counts of whatever close the latest pulse had ended, also
  where its own event had closed long before; pulses fewer than 19 cycles apart held
  every record for as long as they came, until the next window of its number replaced
  it in the order queue;
- a record that fell due just after a pulse, its close long ended normally, waited 16
  edges and held back the next event's first issue;
- the interface sent a record "no earlier than 19 cycles after the latest pulse", a figure
  of the engine's send edge: a record that left the engine just before a pulse reached
  ``res_out`` after it.

Only a record whose close a pulse ended has counts still on their way: the banks report
its late drops, and the crossbar its dropped queued hits, after the pulse. A pulse ends
the close of the event then gating when that event's gate pulse has not come, since the
top raises the gate pulse only once every bank has reported the event closed. The
repaired engine (commit ``aaf7c7b``) keeps a line of 15 stages; at an open where the
gating event's gate pulse has not come (nor comes at that edge), the event's number
enters the line, and the oldest record waits while its number is in any stage, that is
16 edges from the engine's open of the pulse that ended its close and never from a later
pulse. A record that waits has no steps (admission waits for the gate pulse, which its
event never had while gating), so it no longer holds back admission: the step registers
may follow the next event while it waits. The interface's due rule now says, as seen at
``res_out``, that a record of an ended close is offered no earlier than ``H(N+2) + 24``
(commit ``8cdc6f1``).

2. Tests
--------

Four runs were added to ``make records-tests`` (``tests/records/tb_records.sv``, commit
``a56996e``), and every case now checks two rules in place of release 1.7's "19 cycles
after the latest pulse at the engine": no count of an event number reaches the top's
counters after a record of that number has read them, until a new window clears them;
and a record of an ended close (a bank took the pulse while still closing the event) is
offered at ``res_out`` no earlier than 24 cycles after that pulse.

- ``records_train``: a window with 12 tracks, a window of 432 cycles with 32 hits in its
  last cycles, then 21 pulses 12 cycles apart, the first at ``H(N) + 432``; the last opens a
  window of 432 cycles. On the RTL of ``70c42e5`` (release 1.7) 7 of 280 checks failed:
  ``a count of event 6 reached the top at edge 1566, after its record read the counters at
  edge 1158`` (the record of a number was read before its new window's counts came),
  ``status of event 1 expected, event 6 came`` and ``18 status records of 23 closed
  windows``.
- ``first_issue``: 20 tracks of event N early; at ``H(N+1) + 240`` one more of event N,
  admitted at the deadline (last issue at ``H(N+1) + 412``), behind it 24 tracks of N+1.
  Release 1.7: 1 of 187 failed: event 2's status record read 22 cycles from ``H(N+1)`` to
  its first step and 7 to its gate pulse.
- ``admit_ended``: 30 hits at a window's end, then a 12-cycle window whose pulse ends that
  close, with 12 tracks of it waiting. Release 1.7: 1 of 117 failed, event 2's status record
  reading 22 cycles to its first step with its gate pulse at 7.
- ``records_sweep``: closes of 30 hits, one layer each, with the next pulse 2 to 30 cycles
  after ``H(N+1)``. It passes on release 1.7's RTL too (424 checks).

On the repaired RTL all 14 cases pass. ``records_train`` sends every one of its 23
records in event order, window 1's with 32 hits received; its ended close's record is
offered 25 cycles after the pulse that ended it, and the least margin between a count
and the read is 7 edges. In ``first_issue`` event N's record leaves 1 cycle after its
last result (``H(N+2) + 9``) and event N+1 issues 3 cycles after its gate pulse; in
``admit_ended`` event 2 issues 3 cycles after its gate pulse while event 1's record
waits. Across the cases the least offer after an ended close's pulse is 24 cycles
(``records_close``, ``records_double``), and the least margin 7 edges.

The case input of section 2 at the first offset tried, ``H(N+1) + 236``, puts event N's
last issue at ``H(N+1) + 410``; its record fell due before the next gate pulse, and
release 1.7 offered it 7 cycles after ``H(N+2)``, which is the case of the interface's
old sentence. The run uses 240, where release 1.7's hold shows, and checks that event
N's last issue is at least ``H(N+1) + 411``, so that a change of phase fails the run
rather than passing it unseen.

Each check was seen to fail on a faulty engine, built by hand from a copy of the RTL and
not kept:

====================================================== ==============================================
fault                                                  result
====================================================== ==============================================
the line holds 7 stages (``SETTLE`` 8)                 ``records_close``, ``records_double``,
                                                       ``records_train``, ``records_sweep`` fail
                                                       (offered 16 or 17 cycles after the pulse; a
                                                       count at the edge of the read)
admission held by a record that waits (release 1.7's   ``admit_ended`` fails (first step 22, gate 7)
schedule)
every record held 16 edges from the pulse after its    ``first_issue`` fails: event N's record lost its
gating, ended or not                                   step fields to event N+1's steps, and was offered
                                                       17 cycles after its last result
a gate pulse at the edge of the open not counted as    every run passes: no run puts the gate pulse at
having come                                            the engine's open edge; that record waits 16
                                                       edges more than it needs
====================================================== ==============================================

``make bench`` (12 of 12), ``make bench-1.6`` (4 of 4), ``make crossbar-tests`` (7 of
7), ``make access``, the unit tests, the reset check and the gated wrapper's unit test
pass on the repaired RTL (``make test``).

While writing ``records_sweep``, its counts failed by one hit on every close but the
first: ``run_close`` counted a window's stores from its pulse, and the last write of the
ended close before it, which lands after that pulse, was counted twice. It now counts
from the window's first hit; the design was not the cause, and the same run on release
1.7's RTL gives the same counts.

3. Layout
---------

``make -j2 THREADS=4 spare-layouts`` with the repaired RTL synthesized the engine anew
(29,161 cells by synthesis's count, 28,931 in release 1.7; 75 flops more) and laid out the
engine and, against the engine's new views, the top. The top's netlist is release 1.7's.
The bank's stages ran again where their stamps had changed, and its final DEF, netlist
and GDS equal those of the first build of this session from release 1.7's sources, byte
for byte. The rows ``r18-*`` of ``runs/runs.csv`` give each try.

The engine's cells before the ECO's area recovery filled 5,544.7 um2, 51 um2 more than in
release 1.7, so the recovery to 53.8% of the outline took 94 um2 where release 1.7's took
43, and 2,401 cells smaller where it took 1,206. With the guard of 10 ps it judges on
sign-off's extraction of the start, the engine signed off at +10.9 ps of setup
(``trex_engine_r18``, SIGNOFF PASS), but the flow's own extraction of the result, from
which the timing views are written, read -5.2 ps, and the top's sign-off failed its
minimum period at ``u_engine/clk`` by 5.3 ps. The worst paths there ran from the
configuration registers of the predict and covariance arithmetic through inverters of
27 to 38 loads that the recovery had taken from ``INVx6`` to ``INVx2``, which the flow's
extraction reads much slower than sign-off's. Tries (all on the same routed engine):

- guard 15 ps: +4.2 ps after the ECO on the flow's extraction; guard 20: +7.9 ps after
  the ECO, but the spare stage's resizing, still at 10 ps, took it to -5.7 ps; both at 20:
  -2.0 ps;
- keeping the size of every cell of more than 16 (or 8) loads: the recovery no longer
  reached its area (5,468.9 um2 against 5,450.6) and the spare stage stopped; not kept;
- the guard of 25 ps in both stages (commit ``fdb78ad``): the same area, 2,397 cells
  smaller in the ECO and 77 in the spare stage, 53.90% with spares, +8.2 ps on the flow's
  extraction and +23.9 ps on sign-off's. Kept, for the engine only.

The top first failed hold at FF by 0.1 ps, ``trk_in_data[6]`` into
``u_track_input.entries[1][6]``, an end that the spare stage's hold repair read at
+5.0 ps. The budgets of the top's inputs count from the mean clock arrival, and the flow's
timer took it at a register whose clock arrives 5.3 ps later at FF than the one sign-off
took, both on sign-off's extraction. A wider margin in the spare stage (2.5 ps) slowed
three drivers and left eight ``trk_in`` ends, for which no slower driver kept the guards.
The top's flow constraints now repair hold at the inputs as if each arrived 8 ps before
its budget (commit ``f7e82da``); the sign-off constraints are unchanged. The top then
routed at +16.7 ps of setup on the flow's extraction, its flow ECO took hold to +9.8 ps,
and sign-off's timing (``--only timing``) read +19.1 ps of setup and +8.5 ps of hold.

4. Sign-off
-----------

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` in the working build (commit
``f41f30e``) took 45 min 28 s: SIGNOFF PASS for ``trex_bank_r18`` (30 checks),
``trex_engine_r18`` (30) and ``trex_r18`` (32; goals 9 of 9, faults 7 of 7, the two
release-only faults not run), and every project check passed. Its figures:

====================== ============ ============ ============ ============================
figure                 bank         engine       top          release 1.7 (bank, engine,
                                                              top)
====================== ============ ============ ============ ============================
setup slack, SS        +26.9 ps     +24.3 ps     +19.1 ps     +26.9, +20.4, +35.5 ps
hold slack, FF         +5.6 ps      +2.9 ps      +8.5 ps      +5.6, +3.9, +4.5 ps
power, TT              12.26 mW     14.54 mW     76.96 mW     12.26, 14.35, 76.68 mW
IR drop                0.20%        0.18%        0.62%        0.20%, 0.18%, 0.69%
mutants (of 30, 20)    27, 18       27, 19       30, 15       27/18, 28/19, 29/14
synthesized cells      18,724       29,160       20,461       18,724, 28,930, 20,461
cells resized (goal)                             0 (48)       0
====================== ============ ============ ============ ============================

Flat timing (``make flat-timing``): setup +19.1 ps at SS, hold +20.3 ps at SS and
+2.9 ps at FF in functional mode (+7.3 ps in shift). Clock (``make clock-report``):
latest sink 449.9 ps at SS, spread 29.8, 23.2 and 23.3 ps at SS, TT and FF, 87.5 ps at SS
from the earliest derated arrival; station hold at FF at least +131.7 ps (request) and
+19.0 ps (response). SRAM margin (``make sram-margin``): 13.8%, the engine's context SRAM
at FF (10.2% in release 1.7), the banks' SRAMs 26.1%. Targets: bank 53.7%, engine 53.9%,
channels 11.88 um, no SLVT, layers as specified.

The engine's hold, +2.9 ps, is at a register of its own (the flat report's worst func-FF
end is inside the engine), above the floor of the spare stage's second part (2.755 ps),
which left one end between that floor and its margin. The top's setup fell from +35.5 to
+19.1 ps; its worst end is between its own registers (``u_hit_links.link_valid[2]`` to
``u_event_counters.crossbar_enable``), in the layout that the flow gave with its new
input constraints. The mutant draws moved with the
engine's RTL; ``doc/verification.rst``, "Release 1.8 mutants", gives the survivors.

The release run on a clean clone of ``ea55e54`` (``runs/release.rst``, "Release 1.8
run") rebuilt the same layouts and gave SIGNOFF PASS at every level with ``--release``,
with every figure above.
