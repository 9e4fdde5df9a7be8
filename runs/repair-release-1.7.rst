Release 1.7: repairs at the ports
=================================

Simulations at the top-level ports of release 1.6 showed three behaviours that break the
interface specification. Release 1.7 repairs them in the engine's and the top's RTL and
lays the engine and the top out again from synthesis; the bank's RTL, netlist and layout
are those of release 1.6. This record gives each repair with the test that shows it, then
the layout, then the sign-off figures.

1. Repairs and their tests
--------------------------

Each test is a run of ``make records-tests`` (``tests/records/tb_records.sv``). Each
failed on the RTL of commit ``8b0395c`` (release 1.6's RTL) with the line quoted, and
passes on the repaired RTL (commit ``d932728`` and later).

================================ ============================================= ==================================================
defect                           cause and repair                              test, and what it printed before
================================ ============================================= ==================================================
a packet behind four waiting     ``trk_in_ready`` came from the input          ``config_full``: ``packet offered at edge 327,
tracks misses its event          buffer's count alone, so with two tracks      H(N) + 305, taken at edge 467, H(N) + 445``;
                                 waiting at the top the port refused packets   12 of 32 checks failed (every packet of the six)
                                 too; the ready register now also rises for a
                                 packet that the port refused, which the
                                 sender holds until the transfer
a pulse that ends a close leaves the engine sent event N's record as soon    ``records_close``: ``status of event 1: 30
the dropped hits out of every    as ``H(N+2)`` came, and the banks' late       received, 15 stored, 0 dropped (crossbar 0,
record                           reports reached the top's counters an edge    full-bin 0)``, and so for each of the five
                                 after the record had read them; a due record  windows; 5 of 44 checks failed
                                 now leaves 16 edges after the engine's latest
                                 open, and holds back admission meanwhile
step fields measured from the    a first step took its origin from the two     ``step_origin``: ``status of event 0 first issue
wrong pulse when two pulses      newest records at its measurement, 3 edges    2, the engine issued it 10 cycles after H(N+1)``,
follow a gate pulse              after its issue; the gating event's open      the last issue 8 cycles short, and the first
                                 edge is now taken at the issue and travels    issue before the gate pulse at 7; 3 of 30 checks
                                 with the step to its measurement              failed
================================ ============================================= ==================================================

In ``config_full`` the check on the packet's wait then allowed 2 cycles; it now asks for
the edge after the packet is offered, which the repaired RTL gives.

Every case of the testbench now also checks that a status record leaves the engine no
earlier than 19 cycles after the latest pulse, as the interface states, and prints the
least number of edges between the latest update of an event number's counters and the
edge at which a record of that number reads them. On the RTL of ``8b0395c`` the check
failed in ``records_close`` (a record left 4 cycles after the pulse, and a count reached
its counter at the edge of the read, 0 edges); on the repaired RTL ``records_close``
prints 8 edges and 19 cycles, the least of every case.

Where the cause could occur elsewhere:

- Packets: a packet can be refused only while the buffer holds two tracks, and the new
  term serves every such cycle. A packet behind a track that the port holds is behind it
  in the sender's order, which the port does not see.
- Counts of an ended close: the banks' late reports (every bank reports at the pulse,
  one a cycle through the top's lane, so the last of four reaches the counter latest),
  the crossbar's drops of queued hits at the pulse (one edge) and the full-bin flags of
  the last writes before the pulse all reach the counters before the banks' last report.
  ``records_close`` ends closes with hits on banks 0 to 3 and with full bins, where the
  least margin is 8 edges. ``records_double`` (added after the first three, and failing
  3 of 35 checks on the RTL of ``8b0395c``) ends closes with a pulse that also reopens
  the filling event's buffer, so that every bank reports two events at that pulse (the
  run checks that a bank's second report slot was used); the closed event's reports go
  first, and the least margin there is 10 edges.
- Step fields: the first issue and the last issue both count from the first step's
  origin; the gate field is timed at the top from the pulses that closed the event,
  which the release 1.6 repair already did.

The bench's twelve runs (``make bench``) and the four release 1.6 runs (``make
bench-1.6``), the crossbar runs and the unit tests pass on the repaired RTL; the sign-off
mutant check on the top's bench passed with the new RTL (``make bench-check``).

2. Layout
---------

``make -j3 THREADS=4 spare-layouts`` rebuilt the engine and the top from synthesis through
the flow, the ECO stage and the spare stage in 11 min 37 s; the bank's stages were not
redone, since their inputs are unchanged. Synthesis: engine 28,931 cells (28,861 in
release 1.6), top 20,466 (20,545). Flow and ECO figures of each stage are in
``runs/runs.csv`` (rows ``r17-*``).
