Verification
============

We verify ``trex`` at its ports against a reference model written from the interface
document alone. The model turns each run's stimulus into the records that must leave
``res_out``, a generator writes both into ``tests/cases/<run>/``, and the self-checking
testbench ``tb/trex_tb.sv`` replays the stimulus and checks every record. A separate
access test measures the gate latency of every bank at the engine's ports.

================= ==================================================================
command           what it does
================= ==================================================================
``make model``    regenerates every case in ``tests/cases/`` from ``model/cases.py``
``make bench``    builds the testbench once with the simulator and runs every case
``make access``   builds and runs the access test in ``tests/access/``
================= ==================================================================

The bench runs as the sign-off command runs it: one build, one run for each
``+test=NAME``, with ``+period_ns=1.03958`` last. A run passes only when its last line
is ``BENCH PASS``; any mismatch prints ``MISMATCH`` with the run, the edge, the record,
the field and the expected and received values, and the run ends with ``BENCH FAIL``
and ``$error``. All eleven runs together take about 1.5 s.

Reference model
---------------

``model/trex_model.py`` works event by event, not cycle by cycle. It uses the step
arithmetic of ``model/kalman.py`` unchanged and adds what the interface document states
at the ports:

- event windows opened by ``hit_evt``, the hits of each window in the order taken
  (edge, then link number), four hits a bin and the fifth dropped and counted;
- the register set, written by packets, and each event's copy loaded at its gate pulse;
- admission: a track of the event now gating or filling is stepped if its first step can
  issue by ``H(N+1) + 258``, and every other track is returned late with its seed;
- stale answers once a buffer has been reopened by ``H(N+2)``, resets that drop
  everything in flight, and the pulse check (early below 424 cycles, one missing pulse
  after 440 and another every further 432);
- the status record of every event with its counters and its place after the event's
  results.

Cycle details that the specification leaves to the design are bounded, not guessed.
The model runs the schedule twice, with the quickest and the slowest timing that we
consider within the specification, and refuses a case whose records differ between the
two unless the case checks that field by rule. The bounds are:

=================================================== ========== ==========
quantity                                            quickest   slowest
=================================================== ========== ==========
gate pulse after ``H(N+1)``, normal traffic         3          16
gate pulse after ``H(N+1)``, burst at window's end  8          40
first issue after the gate pulse                    0          4
``trk_in`` to the seed register                     2          8
step issue to the bank's buffer check               6          14
``hit_evt`` to a buffer answering stale             1          6
last issue to the result queue                      24         24
top result buffer to ``res_out``                    1          6
records reserved or queued in the engine            24         14
an event's status waits for ``H(N+1)`` plus         258        426
=================================================== ========== ==========

Cases are built so that these bounds never change an outcome: tracks, hits, packets and
pulses stay tens of cycles away from the edges that matter, except where a case is about
that edge. Except in the burst run, each layer gets at most one hit in any two edges and
a bank at most two hits in one edge, so no queue depth of the design can drop a hit. A
layer step whose buffer check may fall on either side of a reopening reads a bin that the
generator leaves empty, so the track's state is the same either way. Stale layers that
are certain get trap hits in the buffer's new event, which a step gated against the wrong
crossing would pick up.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - run
     - drives
     - review case
     - checks beyond the common ones
   * - ``workload``
     - 8 events of 24 tracks, 432 cycles apart, about 330 hits an event spread over each window, a full configuration at the start
     - R1, R8
     - the throughput figures and their limits
   * - ``burst``
     - 6 events; 20 hits to layer 5 in the last 10 edges of window 3, each in the bin of one of 20 tracks; 48 hits to layer 6 at one an edge in the last 48 edges of window 5, in bins that no track visits
     - R1
     - crossbar drops against the burst hits missing from results; kept hits at most 15 plus those written before the close; first issue after the burst at most 40 cycles later than after a calm window; every other field exact
   * - ``jitter``
     - 8 events of 24 tracks with ``hit_evt`` spacing of 424, 432, 436, 428 and 440 cycles, event numbers wrapping from 15 to 0
     - R2
     - every track unflagged, no early or missing pulse, the throughput figures
   * - ``reuse``
     - four hits in one bin read back, a fifth and sixth dropped, equal chi from consecutive edges and from two links in one edge, two failing hits in bin 0, the bin reused two and four events later
     - R3
     - nearest hit and tie order, full-bin drops, no hit of an older event after the buffer is reused
   * - ``evtfault``
     - an extra pulse 100 cycles into a window; a window of 850 cycles with one pulse missing; tracks of an unopened and of a closed event; a pulse doubled 16 cycles after the one before it
     - R4
     - stale kind with the trap hits unseen, early and missing counters, late tracks of other events; the tracks of the event that the doubled pulse pushes out of gating stepped without hits or late
   * - ``reset``
     - a reset with the result path idle, then ``hit_evt``, a hit on every link and a track in the first cycles after it, resuming on event 5; a reset held over a pulse and released in the middle of its window, with tracks of that event and a packet behind them
     - R4, R7, S2
     - nothing of the dropped events, ready high in the cycle after reset, late tracks before the first pulse, the packet behind them taken in time
   * - ``overrun``
     - an event of 26 tracks; ``res_out_ready`` low for 300 cycles during the gating of event 4
     - R5
     - two late tracks in the 26-track event; in the stalled event every track stepped or late, and its late count equal to the late results before it; every other event exact
   * - ``deadline``
     - tracks arriving 120, 200, 300 and 380 cycles after ``H(N+1)``, and the rest of a full event after the deadline
     - S3
     - admitted before ``H(N+1) + 258``, late after it, the next event complete
   * - ``config``
     - packets in the middle of window 3 and 30 cycles before the end of window 4, unlisted addresses, discarded word types, a packet right behind a track
     - R6, S1
     - every later event of either parity uses the new values; unlisted addresses and word types 10 and 11 change nothing
   * - ``zeronoise``
     - ``Q`` and ``R`` zero, later also both seed variances, so S is clamped to 1 in most steps; then the largest distances, noises and seed variances with tracks at the edges of the plane and the largest slopes
     - R9
     - every step against the model, the clamps of predict, S and update included
   * - ``backpressure``
     - random ``res_out_ready``, low at most 3 cycles at a time
     - protocol
     - valid held and data stable until taken

Every run checks:

- every field of every result (kind, track, hit mask, state) against the model, and the
  stamps by rule: ``last - first = 84`` modulo 128 for a stepped track, both zero for a
  late one;
- every field of every status record, with the pulse counters between the count at
  ``H(N+1) + 250`` and the count at the record's arrival;
- that the status record of an event follows every result that must precede it, and
  that a late track returned after it does come after it;
- that every expected record arrives exactly once and no other record arrives;
- that ``res_out_valid`` stays high and ``res_out_data`` stable until taken;
- that ``trk_in_ready`` and ``res_out_valid`` are low from the fourth edge of a reset
  until ``E + 3``, and ``trk_in_ready`` is high in the cycle after ``E + 3``;
- that input words with a deadline are taken by it, and that every word is taken.

No output is judged before the fourth edge of the first reset, so netlist runs from
random states are judged fairly. A watchdog ends each run 1,000 cycles after its last
edge.

Fields checked by rule
~~~~~~~~~~~~~~~~~~~~~~

================ ======================================================================
run              rule
================ ======================================================================
``burst``        each of the 20 tracks that meets a burst hit matches one of two
                 records, with or without that hit; the status record's crossbar drops
                 equal the number that came without it; the crossbar drops of the
                 48-hit flood lie between 9 and 48, since no track shows which were kept
``overrun``      six tracks of the stalled event match either their stepped record or
                 the late one, and the event's late count equals the late results
                 received before its status record
``evtfault``     six tracks of event 7, which the doubled pulse pushes out of gating,
                 match their stepped record (stale, no hit) or the late one, with the
                 same rule for the late count
every run        early and missing pulse counts lie between two bounds, since the
                 specification does not fix when a status record takes its counters
================ ======================================================================

Figures
~~~~~~~

The ``workload`` and ``jitter`` runs print the three figures and fail when one misses its
limit. The bench places each stepped track's last issue by its arrival and its last
stamp, since a stamp counts only 256 cycles, and its first issue from the stamp
difference.

==================== ===================================================== =======
figure               measured as                                           limit
==================== ===================================================== =======
``cycles_per_step``  (last issue - first issue + 2) / steps, worst event   2
``step_gap_max``     largest (last stamp - first stamp) x 2 / 7            32
``tracks_per_event`` fewest unflagged tracks over the events               24
==================== ===================================================== =======

Case files
----------

Each run's folder holds six files for ``$readmemh``, each with one generated comment
line at the top. Fields are listed from the most significant bit, all in hex.

================ ===== =================================================================
file             bits  fields
================ ===== =================================================================
``run.hex``      32    timeline, hit, word, expected and anomaly counts; last edge;
                       figures flag; burst event, its ``H(N+1)``; calm event, its
                       ``H(N+1)``; largest first-issue delay after the burst
``timeline.hex`` 64    edge [63:32], code [31:24] (1 reset low, 2 reset high, 3 pulse,
                       4 ``res_out_ready``, 6 end), argument [23:0] (event or level)
``hits.hex``     80    edge [79:48], link [33:32], hit word [31:0]
``words.hex``    160   first edge offered [159:128], edge by which it must be taken or 0
                       [127:96], ``trk_in_data`` [95:0]
``expect.hex``   256   type [255:248] (1 result, 2 status), flags [247:240], status it
                       must precede [239:224], status it must follow [223:208], event
                       [207:192], record [191:96], alternate record or upper bounds [95:0]
``anomaly.hex``  64    edge [63:32], kind [31:24] (1 early, 2 missing, 3 reset)
================ ===== =================================================================

Expected flags are 01 (the alternate is the late record), 02 (the alternate lacks the
burst hit), 04 (counts toward the figures) and 08 (crossbar drops follow the burst
records). Stamps in expected results are zero, since they are checked by rule. Edges
count rising clock edges from the start of the run, and every input is driven half a
period before the edge that samples it.

Access test
-----------

``tests/access/trex_access_tb.sv`` sends twelve tracks of one event with a hit on every
layer, so each bank answers 24 requests. It watches ``u_engine.req_valid``,
``req_layer`` and ``req_tag`` and ``u_engine.rsp_valid`` and ``rsp_tag``, pairs each
request with the response of its tag, and counts from the edge that loads the engine's
request register to the edge that takes the response into the engine. It prints
``FIGURE access_bank<k>`` for each bank and exits non-zero unless every request of every
bank took exactly 14 cycles and got its response.

We showed once that it fails on a wrong design. A copy of the RTL under
``build/verif/access_bad/`` got one extra register on bank 2's response valid and tag
ahead of the top's response station::

    mkdir -p build/verif/access_bad && cp -r rtl build/verif/access_bad/
    sed -i -e '/\/\/ RESPONSE STATIONS/a\
      logic       late_valid;\
      logic [3:0] late_tag;\
      always_ff @(posedge clk) begin\
        late_valid <= bank_rsp_valid[2];\
        late_tag <= bank_rsp_tag[2];\
      end' \
      -e 's/station_valid <= bank_rsp_valid;/station_valid <= {bank_rsp_valid[3], late_valid, bank_rsp_valid[1:0]};/' \
      -e 's/station_tag <= bank_rsp_tag;/station_tag <= {bank_rsp_tag[3], late_tag, bank_rsp_tag[1:0]};/' \
      build/verif/access_bad/rtl/top/trex_gate_stations.sv
    make access VERIF_DIR=build/verif/access_bad \
      VERIF_RTL="$(echo build/verif/access_bad/rtl/*/*.sv)"

It printed ``FIGURE access_bank2 15`` and the other banks at 14, and exited with an
error, while the unchanged RTL gives 14 at all four.

Choices where the specification is silent
-----------------------------------------

The interface document leaves a few outcomes open. We chose the least surprising one,
or checked the field by rule:

- The engine's cycle count has no stated phase against the ports, so the bench cannot
  place the first issue against ``H(N+1)`` in absolute terms. After the burst it
  compares the first issue with a calm event of the same run (at most 40 cycles later),
  and every track of the burst event must step without a stale answer.
- The first ``hit_evt`` after a reset has no earlier pulse, so it counts neither as
  early nor as missing.
- A status record is sent only for an event whose window opened since the last reset.
- A track returned late for an event that has not opened yet is counted in no status
  record, including that of a later event with the same number. A track of an opened
  event whose status record has not left is counted in it, whatever made it late.
- Which ``H(N+1)`` deadline gates the status record (``+258`` or ``+426``) is open, so no
  case returns a late track near it.
- Which of more than 15 queued hits a layer keeps at the close is open; see the burst
  rule above.
- An extra pulse in the middle of a window counts two early pulses, itself and the
  next regular one, because each pulse is checked against the one before it.
- The bench never sends a track of the event now gating when that event has not been
  filled since a reset, since its outcome is not specified.

Last run
--------

At commit a8be725 the access test passes (14 cycles at every bank) and nine of the
eleven bench runs pass, also under the sign-off command's bench check. Two fail, both
from one cause: tracks reach the engine's slots more slowly than one every 2 cycles.

- ``workload``: the first round of an event issues at 0, 2, 6, 8, 12, 14, 18, 20, 28,
  34, 40 and 46 cycles instead of every 2, so an event spans 406 cycles and
  ``cycles_per_step`` is 2.125 against 2. Every record matches the model.
- ``jitter``: the same delay pushes the eighth step of track 95, the last of event 15,
  past the reopening of its buffer in a 424-cycle window. Its record comes back with
  kind 10 instead of 00 and hit mask 01111110 instead of 11111110, so
  ``tracks_per_event`` is 23 and ``cycles_per_step`` 2.185.

Line coverage over the runs leaves three groups of RTL unreached: the banks' drops of
hits beyond 15 in a layer queue (the top drops them at the crossbar first, even in the
48-hit flood), the second report slot of the banks' event close, and a few clamps that
the step arithmetic cannot reach (a negative ``c01`` or ``c00`` sum, a position above
65535 after an update). Gate-level runs and the sign-off coverage and mutant checks have
not been run here.
