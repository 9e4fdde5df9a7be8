Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read
only the requirements and the plan. Each row is a failing case that they worked
through, with the fix now in the plan and the run that covers it. Runs named
``test=NAME`` are runs of the top-level testbench (``tb/trex_tb.sv``); the access test
is ``make access``.

First review
------------

===== ============================================================ ======== ============================================================ ================================
id    failing case                                                 severity fix                                                          covered by
===== ============================================================ ======== ============================================================ ================================
R1    Counted from the pulse that opens window N, event N's fill   serious  Events are numbered. Event N fills over its whole window; at  ``test=burst``, ``test=workload``
      closed 32 cycles into its window and kept at most 64 of up            ``H(N+1)`` each layer queue keeps at most 15 of its hits,
      to 864 hits. A hit at +31 also missed the drain bound.                the rest dropped and counted; fill-done within 36 cycles
                                                                            and T0 within 44 cycles of ``H(N+1)``.
R2    Seeds had no spare context SRAM write cycle. With events 424 serious  A first step takes its seed from the seed register, and a    ``test=jitter``
      cycles apart, four tracks an event found no seed and were             last step writes nothing, so seeds need no SRAM cycle.
      flagged (20 tracks against 24).
R3    The platform's 256x128 model ORs writes into the stored      serious  Own plain-write models of both macros, used for RTL and      ``test=reuse``; gate-level runs
      word (a phantom hit at x = y = 0), drives X without a read,           netlist runs; read data registered once.                     of the bench
      and the 64x256 has no model.
R4    Tracks and windows were tied by one parity bit; after a      serious  A 4-bit event number in the track word, on ``hit_evt_num``,  ``test=evtfault``, ``test=reset``
      reset or a doubled or missing pulse every track was gated             stored as the buffer tag and carried in requests; a mismatch
      against a neighbouring crossing with no flag.                         is answered stale. Pulses are checked against 432 cycles.
R5    One overrun spread into three events: a 25th track held a    serious  Admission deadline: a track is admitted only if its eighth   ``test=overrun``
      slot into the next event, and each later event lost one               step issues by ``H(N+1) + 426``; otherwise it is returned
      track. Holding ``res_out_ready`` low did worse.                        late at once, without steps.
R6    A configuration switch at ``hit_evt`` fell inside a step:    serious  Configuration copies by event at every level, loaded from    ``test=config``
      the last step of an event mixed old and new noise, and the            the register set at the event's gate pulse.
      banks' cut changed under a request in flight.
R7    A register behind a closed clock gate missed the             serious  The reset opens every clock gate.                            ``test=reset``; four-state reset
      synchronous reset, so result-queue pointers could survive                                                                          simulation
      it and ``res_out_valid`` rise after reset.
R8    The gate request had no layer field, so neither bank nor    minor    Requests carry the 3-bit layer.                              every run
      buffer could be chosen.
R9    With zero noise S = 0: every hit passed a cut of 0 <= 0 and  minor    S is clamped to at least 1 in the engine and in the model.   ``test=zeronoise``
      the reciprocal got 0.
R10   The engine's clock pin was 125 um from the centre tap, about minor    The trunk runs north beside the engine and east to the      flat insertion and skew report
      75 ps more than the banks' branch, 625 ps against 595.                centre; the engine's pin is on that path, padded to match.   of the first full pass (not run
                                                                                                                                         yet)
R11   Outline sizes were off the row, site and track grids.       minor    Heights in even numbers of rows, x origins and widths on     ``scripts/check_floorplan.py``
                                                                            0.432 um, channels 11.88 um.                                  in CI
===== ============================================================ ======== ============================================================ ================================

Second review
-------------

A second reading of the plan found three more cases. Each held for the plan as it
then stood.

===== ============================================================ ======== ============================================================ ================================
id    failing case                                                 severity fix                                                          covered by
===== ============================================================ ======== ============================================================ ================================
S1    A write went only to the copy of the next event's parity, so serious  One register set; each event's copy is loaded from the whole  ``test=config``
      a new value held for every second event until written                 set at its gate pulse, so a write holds for every later
      again.                                                                event.
S2    A track of an event whose pulse was lost in a reset waited   serious  A track is returned late at once unless its event is the     ``test=reset``
      for a fill that never came, blocked the input, and was                one now gating or the one now filling; before the first
      gated 16 events later against the wrong crossing.                     pulse after reset every track is returned late.
S3    The deadline counted from the first issue, so tracks that    serious  The deadline counts from the pulse: the eighth step must     ``test=deadline``
      arrived late pushed reads past the buffer's refill and                issue by ``H(N+1) + 426``.
      delayed the next event.
===== ============================================================ ======== ============================================================ ================================
