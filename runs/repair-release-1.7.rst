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
a pulse that ends a close leaves the engine sent event N's record as soon      ``records_close``: ``status of event 1: 30
the dropped hits out of every    as ``H(N+2)`` came, and the banks' late       received, 15 stored, 0 dropped (crossbar 0,
record                           reports reached the top's counters an edge    full-bin 0)``, and so for each of the five
                                 after the record had read them; a due record  windows; 5 of 44 checks failed
                                 now leaves 16 edges after the engine's latest
                                 open, and holds back admission meanwhile
step fields measured from the    a first step took its origin from the two     ``step_origin``: event 0's record put its first
wrong pulse when two pulses      newest records at its measurement, 3 edges    step at 2 cycles after H(N+1) where the engine
follow a gate pulse              after the step began; the gating event's open stepped at 10, its last step 8 cycles short, and
                                 edge is now taken at the step and travels     its first step before the gate pulse at 7; 3 of
                                 with the step to its measurement              30 checks failed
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

``make -j3 THREADS=4 spare-layouts`` at commit ``d932728`` rebuilt the engine and the top
from synthesis through the flow, the ECO stage and the spare stage in 11 min 37 s. In the
working build the bank's stages ran again from the flow's ECO on, since that build held
an earlier state; its final DEF equals, byte for byte, the one of release 1.6's release
run. Synthesis (sign-off's count): engine 28,930 cells (28,861 in release 1.6), top
20,461 (20,545). The stages' figures are in ``runs/runs.csv`` (rows ``r17-*``).

- Engine: routed at +8.6 ps of setup and -1.3 ps of hold on the flow's extraction; the
  flow's ECO mended hold, and the release ECO repaired 18 SRAM input ends (17 drivers
  resized, 5 hold cells), recovered area to 53.8% (1,206 cells smaller) and repaired 9
  hold ends. The spare stage added 16 clusters (128 spares) at 53.9%.
- Top: routed at +17.5 ps and +7.4 ps, nothing for the ECO to repair; 34 spare clusters
  (272 spares). The top's tree gave each partition's clock pin one delay buffer.

The first sign-off run of the engine failed its electrical check: one pin over the slew
limit, ``_31822_/Y`` at 370.2 ps at SS against the library's 320 ps, in both modes. The
spare stage's hold repair had slowed that driver of the context SRAM's ``wd_in[37]``
from ``INVxp67`` to ``INVxp33`` (hold into the SRAM with its checks 10% longer from 0.99
to 26.44 ps). That stage loaded the fast corner alone, with a fast-corner setup guard,
and did not look at slew. It now loads the slow and the fast corner, keeps the setup
guard of the spare stage's first part at the slow corner, and takes a slower size only
where the cell's outputs stay under ``ECO_MAX_SLEW`` (256 ps) (commit ``b2aaf5d``). Run
again (2 min 5 s), it gave ``wd_in[58]``'s driver ``INVxp67`` (from ``INVx1``; 0.42 to
7.73 ps) and left ``wd_in[37]`` at 0.99 ps, above the stage's floor of 0. The bank's stage
found nothing to repair and its DEF is unchanged; the top's found one end under its aim
and no slower size for it, as before. The sign-off run was stopped and started again on
these layouts.

3. Sign-off
-----------

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` in the working build (commit
``994eaf5``) took 38 min 29 s: SIGNOFF PASS for ``trex_bank_r17`` (30 checks),
``trex_engine_r17`` (30) and ``trex_r17`` (32; goals 9 of 9, faults 7 of 7, the two
release-only faults not run), and every project check passed. Its figures:

====================== ============ ============ ============ ============================
figure                 bank         engine       top          release 1.6 (bank, engine,
                                                              top)
====================== ============ ============ ============ ============================
setup slack, SS        +26.9 ps     +20.4 ps     +35.5 ps     +26.9, +28.0, +13.0 ps
hold slack, FF         +5.6 ps      +3.9 ps      +4.5 ps      +5.6, +3.4, +0.8 ps
power, TT              12.26 mW     14.35 mW     76.68 mW     12.26, 14.34, 76.62 mW
IR drop                0.20%        0.18%        0.69%        0.20%, 0.18%, 0.80%
mutants (of 30, 20)    27, 18       28, 19       29, 14       27/18, 28/19, 30/14
cells resized (goal)                             0 (48)       48
====================== ============ ============ ============ ============================

Flat timing (``make flat-timing``): setup +20.4 ps at SS, hold +22.1 ps at SS and
+3.9 ps at FF in both modes. Clock (``make clock-report``): latest sink 447.0 ps at SS,
spread 36.3, 34.5 and 33.9 ps at SS, TT and FF, 89.6 ps at SS from the earliest derated
arrival; station hold at FF at least +132.4 ps (request) and +22.1 ps (response). SRAM
margin (``make sram-margin``): 10.2%, the engine's context SRAM at FF (14.7% in release
1.6). Targets: bank 53.7%, engine 53.9%, channels 11.88 um, no SLVT, layers as
specified.

The top's hold rose from +0.8 to +4.5 ps with no resize in the spare stage's second
part: its worst ends are now between registers (``u_hit_links.g_bank[3].u_fill.fill_x``,
+4.5 ps, then the fill-done masks of ``u_event_gate``), no longer the ``trk_in`` inputs
of ``u_track_input`` (sign-off's ``timing/func/FF/hold.rpt``).
The top's mutant draw moved with the RTL; its one survivor over all modules is in
``doc/verification.rst``, "Release 1.7 mutants".

The release run on a clean clone of ``bacec01`` (``runs/release.rst``, "Release 1.7
run") rebuilt the same layouts and gave SIGNOFF PASS at every level with ``--release``,
with every figure above.
