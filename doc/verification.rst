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
and ``$error``. All twelve runs together take about 1.8 s of simulation, after a build
of about 16 s.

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
  results;
- a status record that has not left when the engine sees the pulse that closes the next
  window of its number, which that window's record replaces in its place. The model
  refuses a case where a record may leave after that window opens and before then,
  since it would carry part of the new window's counts.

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
a bank at most two hits in one edge, so no queue depth of the design can drop a hit. The
rushes of the burst run send one hit an edge to a single layer while its bank takes
nothing else, so only the bank's layer queue backs up, to 12 of its 16 entries. The
floods that a skipped event number cuts off end 12 edges before the pulse, so none of
their hits is still on its way to the bank when the pulse reopens the buffer. A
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
     - 12 events; a rush of 24 aimed hits, one an edge, to layer 1 in window 2 and to layer 6 in window 4; 20 hits to layer 5 in the last 10 edges of window 3, each in the bin of one of 20 tracks; 48 hits to layer 6 at one an edge in the last 48 edges of window 5, in bins that no track visits, and the same flood to layer 7 in window 7; then 30 flood hits to layer 1 ending 12 edges before the pulse of event 10, which follows event 8 and so reopens its buffer at once, and the same to layer 6 with events 12 and 14
     - R1
     - every rush hit kept and found; crossbar drops against the burst hits missing from results; kept hits at most 15 plus those written before the close; each pair of floods drops the same number; nothing dropped in events 10 and 14; first issue after the burst at most 40 cycles later than after a calm window; every other field exact
   * - ``jitter``
     - 8 events of 24 tracks with ``hit_evt`` spacing of 424, 432, 436, 428 and 440 cycles, event numbers wrapping from 15 to 0; a new ``DZ[0]`` just before the tracks of event 0
     - R2
     - every track unflagged, no early or missing pulse, the throughput figures; event 0 steps with the new distance only after its gate pulse
   * - ``reuse``
     - four hits in one bin read back, a fifth and sixth dropped, equal chi from consecutive edges and from two links in one edge, two failing hits in bin 0, the bin reused two and four events later; a hit on the last edge of window 6, the first window after reset; a layer 0 bin hit in event 7, met again by event 9 after event 10 sends a hit to the same bin
     - R3
     - nearest hit and tie order, full-bin drops, no hit of an older event after the buffer is reused, also when the other buffer writes the same bin; a hit queued at the first close after reset is written
   * - ``evtfault``
     - an extra pulse 100 cycles into a window; a window of 850 cycles with one pulse missing; tracks of an unopened and of a closed event; a pulse doubled 16 cycles after the one before it
     - R4
     - stale kind with the trap hits unseen, early and missing counters, late tracks of other events; the tracks of the event that the doubled pulse pushes out of gating stepped without hits or late
   * - ``reset``
     - a reset with the result path idle, then ``hit_evt``, a hit on every link and a track in the first cycles after it, resuming on event 5; a reset held over a pulse and released in the middle of its window, with tracks of that event and a packet behind them; a reset of one cycle while 12 tracks of event 11 take their last steps, resuming on event 14
     - R4, R7, S2
     - nothing of the dropped events, also after the one-cycle reset, ready high in the cycle after reset, late tracks before the first pulse, the packet behind them taken in time
   * - ``overrun``
     - an event of 26 tracks; ``res_out_ready`` low for 300 cycles during the gating of event 4; ``res_out_ready`` low from ``H(9) + 100`` to ``H(11) + 60`` with 24 late tracks of the unopened event 15 behind it
     - R5
     - two late tracks in the 26-track event; in the stalled event every track stepped or late, and its late count equal to the late results before it; the status records of events 8, 9 and 10, which wait in the engine together, each with its own number and counters; every other event exact
   * - ``deadline``
     - tracks arriving 120, 200, 300 and 380 cycles after ``H(N+1)``, and the rest of a full event after the deadline; a packet 14 cycles after the calm close of windows 2, 7, 8 and 9, ahead of the closed event's own tracks; six hits in one bin of layer 4 in window 7, and ``res_out_ready`` low from 40 cycles before ``H(9)`` to 30 after it
     - S3, R6
     - admitted before ``H(N+1) + 258``, late after it, the next event complete; each packet reaches the events after the closed one only; the status of event 7, read after ``H(9)``, counts its full-bin drops once
   * - ``config``
     - packets in the middle of window 3 and 30 cycles before the end of window 4, unlisted addresses, discarded word types, a packet right behind a track
     - R6, S1
     - every later event of either parity uses the new values; unlisted addresses and word types 10 and 11 change nothing
   * - ``zeronoise``
     - ``Q`` and ``R`` zero, later also both seed variances, so S is clamped to 1 in most steps; then the largest distances, noises and seed variances with tracks at the edges of the plane and the largest slopes; then two tracks of event 8 with a hit on the cut's edge in y; then in event 10 ``R`` zero and seed variances whose prediction rounds to 0, so S is 0 in both planes before the clamp, with one track that has a hit at ``dx = 0``, ``dy = 3000`` in its layer 0 bin and one exactly on its layer 1 prediction
     - R9, S6
     - every step against the model, the clamps of predict, S and update included; the gate at the cut's edge where the curvature term of ``c00`` is one unit from its next step; in event 10 layer 0 rejected and layer 1 kept (hit mask 10). An engine whose request carries S before the clamp (``tests/faults/request_unclamped.patch``) keeps both and fails the run
   * - ``linkfull``
     - all four links send layer 0 hits on every edge they may for the last 60 edges of window 2 (120 hits, in bins no track visits), so the layer queue and every link queue are full at ``H(3)``; 15 hits to one bin of layer 3 in the last 16 edges of window 4, one an edge; event 3's hits start 70 edges into its window, behind the flood
     - S4
     - every status record's gate pulse at most 36 cycles after ``H(N+1)`` and its first issue at most 44; the flood's crossbar drops between 120 minus the 45 that the bank can keep and 120; the 11 full-bin drops of the one-bin burst counted exactly. A fill that waits a cycle more after each write (``tests/faults/fill_three_cycles.patch``) gates at 52 and fails
   * - ``backpressure``
     - random ``res_out_ready``, low at most 3 cycles at a time
     - protocol
     - valid held and data stable until taken

Every run checks:

- every field of every result (kind, event number, track, hit mask, state) against the
  model, and the reserved bits zero;
- every counter of every status record, with the pulse counters between the count at
  ``H(N+1) + 250`` and the count at the record's arrival;
- the step times of every status record by rule: all zero where no track of the event
  stepped, otherwise a gap of exactly 24 and a last issue between ``first + 168`` and
  426, and in runs that set a bound, a first issue within it. A step's bank reads its
  buffer 7 cycles after the issue (request at +4, bank request port at +6), so a last
  issue by 426 keeps the last bank read by ``H(N+1) + 433``, which is ``H(N+2) + 1`` in
  windows of 432 cycles;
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
``burst``        the flood of window 7 drops as many hits at the crossbar as the same
                 flood of window 5 on the other layer of bank 3, and the cut-off flood
                 on layer 6 in window 12 as many as that on layer 1 in window 8, since
                 the layer queues and the banks are one design and see the same traffic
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
limit. They are taken from the status records' step times and the number of stepped
results of each event.

==================== ===================================================== =======
figure               measured as                                           limit
==================== ===================================================== =======
``cycles_per_step``  (last issue - first issue + 2) / steps, worst event   2
``step_gap_max``     largest step gap of any event, never an average        32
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
                       ``H(N+1)``; largest first-issue delay after the burst; bound on
                       every event's first issue, or 0 for none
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
burst hit), 04 (counts toward the figures), 08 (crossbar drops follow the burst
records) and 10 (crossbar drops equal those of the status record that the "must follow"
field names, whose flood this one repeats). Stamps in expected results are zero, since
they are checked by rule. Edges count rising clock edges from the start of the run, and
every input is driven half a period before the edge that samples it.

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
- An extra pulse in the middle of a window counts two early pulses, itself and the
  next regular one, because each pulse is checked against the one before it.

Mutants
-------

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in control
logic, and counts one as caught when some run fails or hangs with it. Its first pass on
the present RTL left eight survivors. Six of them change what leaves ``res_out``, and a
run now catches each:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - mutant
     - what it changes at the ports
     - caught by
   * - ``trex_clock_gate.sv:9``, entry 0 of the layer 1 queue of ``u_bank0``, enable
       stuck at 1
     - the entry reloads from the fill port on every edge, so a hit that waits in it
       takes the coordinates of a later hit and its own track misses it
     - ``burst``, the rush of window 2
   * - ``trex_bank_fill.sv:149``, layer 0 of ``u_bank0``, ``added != removed`` inverted
     - the live count of a buffer falls by one on every idle edge, so the close waits
       until it passes zero and the gate pulse comes up to 31 cycles late
     - ``deadline``, the packet after the close of window 2 reaches event 2
   * - ``trex_bank_events.sv:77``, ``u_bank2``, ``filling[1]`` inverted in ``report_new``
     - the open of every odd window reports the event that held buffer 1 before, so its
       drops count twice in a status record read after that open
     - ``deadline``, the status of event 7 (5 full-bin drops against 3)
   * - ``trex_bank_fill.sv:161``, layer 1 of ``u_bank3``, bit 0 of the close budget stuck
       at 0
     - the close keeps 14 hits instead of 15
     - ``burst``, the flood of window 7 (10 drops against 9 in window 5)
   * - ``trex_event_gate.sv:42`` as reported, in the netlist the enable that clears the
       bank 0 bit of the mask of event 7, inverted
     - the bit is cleared in every cycle but the pulse of event 7, so the gate pulse of
       event 7 comes only where bank 0 reports it in the same cycle as the last bank
     - ``burst``, the flood of window 7 makes bank 3 report 29 cycles after bank 0, and
       the tracks of event 7 come back late
   * - ``trex_engine_events.sv:48``, ``gate`` inverted in ``gate_seen`` at an open
     - with event 0 closing, the engine counts it as gated at the open, before its gate
       pulse, so its first steps use the copy of event 14
     - ``jitter``, the new ``DZ[0]`` of event 0

Survivors
~~~~~~~~~

Two mutants change nothing that a run can judge against the interface document, and we
leave them. They are ``trex_event_gate.sv:48`` with ``window_open`` inverted, and with
``window_open`` stuck at 1, in the term that clears ``done_mask``. Both clear the mask of
the event now filling all through its window instead of only at its pulse. A bank
reports the event now filling only when ``hit_evt`` repeats the number of the window
that it closes (interface, "Event windows and the schedule"). A scratch case
with pulses of events 3, 4, 4 and 5 shows the difference: the design returns the six
tracks of event 4 late, and both mutants step them against the second window of event
4. Design and mutants alike send the status record of the first window with the hits of
the second counted so far (101 against its own 40), since the counters are kept by
event number.

The clock gate mutant above looked like a power-only change, but the entry's flops hold
a queued hit, so a reload in every cycle loses it.

Partition runs
~~~~~~~~~~~~~~

The sign-off runs of the bank and the engine keep the top's testbench and draw their
mutants inside the partition, in its module as every instance of it uses it. A twin
flood in another bank therefore carries the same mutant, and only a twin on the other
local layer can show a difference. The first passes left eight survivors in the bank
(25 of 30 caught, 17 of 20 in control logic) and six in the engine. Stimulus added since
catches eight of them:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - mutant
     - what it changes at the ports
     - caught by
   * - ``trex_bank_flags.sv:36``, layer 0, buffer 1, row 5, the set term inverted
     - every write to a bin of row 5 in buffer 0 also marks that bin written in buffer
       1, so a closed odd event reads the word that an older odd event left there
     - ``reuse``, event 9 finds the layer 0 hit of event 7 after a hit of event 10
   * - ``trex_bank_events.sv:76``, ``closing_any`` stuck at 1 in ``report_old``
     - every open closes buffer 0 at once, so an even event loses the hits still queued
       at its close
     - ``reuse``, the hit on the last edge of window 6
   * - ``trex_bank_events.sv:78``, layer 0, ``open_parity`` stuck at 0 in
       ``budget_load``
     - the close budget is loaded only for odd events, and after reset an even close
       starts from a budget of 0
     - ``reuse``, the same hit
   * - ``trex_bank_fill.sv:222``, layer 1, ``in_flight[0]`` stuck at 0
     - the write that a reopening pulse cancels in buffer 0 is not counted as dropped
     - ``burst``, the cut-off flood of window 8 (10 drops against 11 in window 12)
   * - ``trex_engine_events.sv:116``, entry 2 of the status queue placed without its
       event number
     - a third status record waiting behind two others carries a stale event number
     - ``overrun``, the status of event 10 arrives as event 15
   * - ``trex_engine_predict.sv:43``, y plane, bit 11 of ``curvature_low`` stuck at 0
     - ``c00`` of y one unit low where the curvature term is a unit from its next step
     - ``zeronoise``, the hit exactly on the cut at layer 1 is lost
   * - ``trex_engine_config.sv:103``, layer 3, ``square[1]`` stuck at 1 as a new ``DZ``
       lands
     - ``DZ^2`` two units high, so ``c00`` one unit high in such a step
     - ``zeronoise``, the hit a unit outside the cut at layer 3 is taken
   * - ``trex_engine.sv:234``, reset stuck at 0 in the step pipeline, stage 3
     - a step in stage 2 survives a reset of one cycle and sends a result of a dropped
       track
     - ``reset``, the one-cycle reset during the last steps of event 11

Eight survivors are left, four in the bank, two in the engine and two at the top (the
top's appeared at release 1.1, when the engine's RTL changed and moved the top's draw):

- ``trex_bank_events.sv``, ``late_count`` written at address 0 for parity 1 (all), and
  ``slot_late`` moved at the wrong address (all) or taken from ``late_count`` (control)
  while the second report slot is in use. The late counter holds only drops that the
  bank counts after a close has begun: hits that pop beyond the budget while the other
  layer still writes, and hits whose event no longer owns a buffer. A bank takes one
  hit a cycle and each layer writes one every second cycle, so in a flood of both
  layers the second layer holds only a few hits at the close and drains before the
  first runs out of budget. The second kind arrives only where a pulse reopens a
  buffer while its hits are still on their way, which no run allows (see the choices
  above). The mutant of
  ``late_count`` clears both parities alike, so a twin cannot show it. The second
  report slot is used only when a pulse opens a buffer that is still filling while the
  other buffer is still closing, and the late counts would then have to differ.
- ``trex_bank_fill.sv:182``, layer 1, ``merge_valid`` set by reset instead of cleared
  (control). It writes one hit of stale coordinates into a buffer in the cycle after
  reset. Every buffer is empty after reset, and the first open of its parity clears its
  written flags before any read, so nothing reaches the ports.
- ``trex_engine_update.sv:65``, y plane, bit 24 of ``position_sum`` stuck at 0 (all).
  The sum is 256 times the updated position, which lies between the prediction and the
  hit position ``4 h`` because the gain ``k0`` is below 65536. Both are below 65536, so
  the bit is never set and the upper clamp of the update never acts.
- ``trex_engine_schedule.sv:46``, bit 7 of the cycle count's reset value (control). All
  stamps move by 64, which only the count's phase against the ports could show, and the
  interface does not state that phase (see the choices above).
- ``trex_event_gate.sv:48``, ``window_open`` inverted or stuck at 1 in the clear of the
  fill-done masks (control, two mutants). Either way the mask of the event whose number
  the open window carries is cleared in the cycles after the window opens too. A bank
  reports an event done only after that event's window has closed, when the window
  number is already the next one, so the mask that a report sets is never the one being
  cleared. Only a source that repeats a window's number could show it, which the
  interface leaves undetected (section "Event windows and the schedule").

Release 1.6 mutants
~~~~~~~~~~~~~~~~~~~

The repairs of the record store, the gate field and the bank's close moved the draw. On
the repaired RTL the top's check caught 29 of 30 mutants over all modules and 11 of 20 in
control logic with the r14 runs alone. With the bench's runs, which carry the release 1.6
runs (see "Release 1.6 runs"), it catches 30 of 30 and 14 of 20, which meets the bar of
70%. Lines are covered to 98.0% and branches to 95.2%. The release 1.6 parts catch:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - mutant
     - what it changes at the ports
     - caught by
   * - ``trex_engine_events.sv:252``, ``late_counted_event == slot`` stuck at 0 for one
       slot
     - the late count of that event number is never written, so its record reads 0
     - ``r16_reuse`` (``r16_latecount``), every number has late tracks
   * - ``trex_engine_events.sv:128``, ``pending[filling_event]`` stuck at 0
     - a record whose number comes round while it waits is queued a second time, and
       the store sends an extra record
     - ``r16_overrun`` (``r16_holdwrap``), unexpected records of events 2, 4 and 5
   * - ``trex_bank_events.sv:69``, ``u_bank0``, event parity test stuck at 1 in
       ``closing_push``
     - any hit reaching the bank holds the close, so a stream of the filling event's
       hits delays the gate pulse until it stops
     - ``r16_linkfull`` (``r16_closepush``), gate pulse of event 4 at 127 cycles
   * - ``trex_engine_events.sv:139``, bit 3 of ``read_pointer_next`` stuck at 1 (over
       all modules)
     - with eight records waiting and the ninth joining as one leaves, the head takes
       the new record's number, which leaves early and again in its place, while the
       oldest never leaves
     - ``r16_overrun`` (``r16_holdorder``), an extra record of event 8 and none of
       event 0

Six control survivors are left at the top, none of which a run at the ports can show:

- ``trex_bank_events.sv:79``, ``u_bank2``, ``filling[1]`` inverted in ``report_new``.
  Every odd open reports again the event that held buffer 1, with that buffer's late
  count. The count holds only hits dropped over the budget while the close still waits
  for the other layer or for ``fill_hold``. Both layers write one hit every second cycle
  from ``evt_open`` with a budget of 15, and the crossbar's 8 entries reach the layer
  queues within 16 cycles, so both budgets run out at the same edge, which reports the
  event. A flood of both layers of bank 2 read after the next odd open gives 46
  crossbar drops with the mutant and without it.
- ``trex_bank_gate.sv:110``, ``u_bank2`` and ``u_bank1``, the buffer select of
  ``read_enable`` stuck at 1. A request then also reads the other SRAMs of its bank.
  A buffer that fills or closes belongs to the fill engine, whose port the gate never
  drives, and a read of any other buffer changes no word and is used by nothing.
- ``trex_sram_256x128.sv:20``, the SRAM clock gate's enable stuck at 1. The macro is
  clocked in idle cycles, which costs power only; the unit test of the wrapper catches
  it.
- ``trex_event_gate.sv:48``, ``window_open`` inverted or stuck at 1 in the clear of the
  fill-done masks, as above.

We ran the partitions' checks once with the r16 runs added to their design
descriptions, which the design check refuses for more than twelve runs. The bank caught
28 of 30 and 18 of 20, with mutant 23 (``trex_bank_fill.sv:141``, ``removed`` inverted)
caught by ``r16_closepush`` alone, and the same four survivors as the bank section above
describes (``late_count`` and ``slot_late``, and ``merge_valid`` set by reset). The engine
caught 28 of 30 and 19 of 20, with three mutants caught by the r16 runs alone: the late
count's slot select and the clock gate of slot 11 (``r16_latecount``) and the pending
flag's set (``r16_holdwrap``). Its survivors are ``position_sum[24]`` (above), bit 2 of
``track_first``, which the step fields' rules leave free and the figures of these runs
do not show, and
``filling_event == track_event`` stuck at 0 in the clear of ``track_valid``. That one
shows only where a number comes round with no stepped track in between, so that its new
record takes the old step fields, and no run does that yet.

Release 1.7 mutants
~~~~~~~~~~~~~~~~~~~

The repairs of release 1.7 change the engine's record logic and the top's track input,
which moved the top's draw. The top's check catches 29 of 30 mutants over all modules
and 14 of 20 in control logic, the bar (``signoff run --record`` at commit ``994eaf5``).
The control survivors are the six above. The survivor over all modules is
``trex_engine_events.sv:128``, bit 3 of ``read_pointer_next`` stuck at 1 in the compare
that loads ``head_event`` straight from an append to an empty order queue. With it,
``head_event`` holds a stale number for one cycle after such an append, and the next edge
loads it from the queue. Nothing reads it in that cycle: the queue then holds one
record, which is due only once its deadline has passed, and the append comes with an
open, which restarts the deadline count. By that reasoning, not by a proof, no input at the ports shows this mutant, so no test
was added for it.

The bank's RTL is release 1.6's, and its check catches 27 of 30 and 18 of 20 as before.
The engine's catches 28 of 30 and 19 of 20, with the three survivors named above
(``position_sum[24]``, bit 2 of ``track_first`` and ``filling_event == track_event`` in
the clear of ``track_valid``).

Release 1.8 mutants
~~~~~~~~~~~~~~~~~~~

The engine's record logic of release 1.8 moved the draws of the engine and the top
(``signoff run --record`` at commit ``f41f30e``). The top's check catches 30 of 30 over
all modules and 15 of 20 in control logic; its survivors are of the kinds named under
"Release 1.6 mutants" (``filling[1]`` in ``report_new``, the buffer select of
``read_enable`` in banks 1 and 2, the SRAM clock gate's enable, ``window_open`` in the
clear of the fill-done masks), and two more were proved equivalent. The bank's check
catches 27 of 30 and 18 of 20, as before.

The engine's catches 27 of 30 and 19 of 20. Three survivors are those of release 1.7
(``position_sum[24]``, bit 2 of ``track_first`` and ``filling_event == track_event`` in
the clear of ``track_valid``). The new one is ``trex_engine_events.sv:192``, bit 3 of
``ended_event[stage - 1]`` inverted in the line of ended closes, so that a record whose
close a pulse ended is taken for another number on alternate stages and leaves before its
counts. The bench's cases end no close with dropped hits that a record then misses, so
they do not show it. The directed runs ``records_close`` and ``records_double`` fail with
it (a count reaches the top after its record read the counters), built by hand from a
copy of the RTL; the sign-off draw itself is not changed.

Four faults of the new logic, each built by hand from a copy of the RTL and not kept,
were run against the directed runs (``runs/repair-release-1.8.rst``, section 2): a line
of 7 stages, admission held by a waiting record, every record held from the pulse after
its gating, and a gate pulse at the open's edge not counted. The first three fail runs;
the last survives every run, since no run brings the gate pulse to the engine at the
edge of its open, where the record then waits 16 edges more than it needs.

Masked-hit runs
---------------

The r14 runs, ``r14_NAME``, are the bench's runs or their first parts (see "Release 1.6
runs" below). Each is the base run ``NAME`` with masked hits (bit 28 of the hit word)
mixed in. The generator (``model/cases.py --release 1.4``) still draws bit 28 for every
base hit, so that the random sequence, and with it every base case file, stays as it is,
but writes it as 0. The masked hits come from a random generator of their own
(``model/masking.py``), after every base hit is placed, and keep the link rule of one
hit every second cycle. The model drops them, so each run expects exactly its base run's
records. The base runs set bit 28 on about half their hits, so the design, which drops
masked hits, no longer fits them.

Every run has at least 12 masked hits and one in eight of its hits, with one on each side
of every event pulse, most of them in the bins of nearby base hits. The directed cases
are folded in:

================== =====================================================================
run                directed masked hits
================== =====================================================================
``r14_reuse``      one while four hits fill a bin, and a fifth into the full bin, both
                   nearer the prediction than any kept hit
``r14_linkfull``   64 on every link for 32 cycles from H(3), and 16 into the one-bin
                   burst of window 4
``r14_evtfault``   every free link two cycles before to one after each of the 11 pulses,
                   the early and doubled ones too
``r14_zeronoise``  link 0 carries only masked hits for all of event 8, link 2 for all
                   of event 9
================== =====================================================================

Release 1.6 runs
----------------

Four runs drive the status records held by event number, their late counts and the
bank's close rule. ``make model-1.6`` writes them (``model/cases.py --release 1.6``) and
``make bench-1.6`` runs them. They are named ``r16_NAME`` and mix in masked hits as the
r14 runs do.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - drives
     - checks beyond the common ones
   * - ``r16_latecount``
     - 18 windows numbered 0 to 15 and then 0 and 1, each with 24 tracks; 300 cycles
       after each pulse, 1 to 3 tracks of the event that it closed, past the deadline of
       their first step
     - the late tracks of every event number returned ahead of its status record and
       counted in it
   * - ``r16_closepush``
     - 11 windows of 12 tracks; in windows 2 to 9, one bank in turn gets a hit of the
       filling event on every edge for 120 edges from the pulse (links 0 and 1, its two
       layers in turn), and in every other one of them the 8 edges before the pulse send
       it hits of the closing event
     - every gate pulse within 36 cycles of ``H(N+1)`` and every first issue within 44
   * - ``r16_holdwrap``
     - ``res_out_ready`` low for 20 windows numbered 0 to 13 in turn; 30 tracks of event
       15, which never opens, returned late ahead of every record; the last pulse opens
       event 14
     - the records of windows 15 to 20 replace those of windows 1 to 6 in their places,
       each with its own window's counts, so 14 records leave for 20 windows
   * - ``r16_holdorder``
     - the same hold with 22 late tracks and nine windows of events 0 to 8;
       ``res_out_ready`` high for one cycle two edges before the pulse that closes the
       ninth window
     - every record leaves once, in event order

The late tracks of the two hold runs fill the result path, so that every status record
waits in the engine's store of records by number. A record that has already passed to
the engine's result queue or the top's buffer is not replaced, since the top completes
its counters as it arrives. In ``r16_holdorder`` the one-cycle rise of ``res_out_ready``
lets one record leave the store in the cycle after the ninth joins it, while eight wait.
That is the edge at which the store's head is chosen between its queue and the new
record, and the pulses fall on odd edges to put the departure on an issue edge.

The sign-off design check allows twelve runs in a design description, so the bench
carries the r16 runs as the later part of three r14 runs, which ``design.json`` names in
place of those r14 runs. ``make model-1.6`` writes them too:

================== ==========================================================
run                parts
================== ==========================================================
``r16_reuse``      ``r14_reuse``, then ``r16_latecount``
``r16_linkfull``   ``r14_linkfull``, then ``r16_closepush``
``r16_overrun``    ``r14_overrun``, then ``r16_holdwrap`` and ``r16_holdorder``
================== ==========================================================

Each part starts at the end of the part before it, with the reset that opens its own
run, so every part keeps its stimulus edge for edge and the model expects the records of
the separate runs. The testbench holds 8,192 hits, which the 6,841 of ``r16_latecount``
fit only beside the 107 of ``r14_reuse``. ``r16_closepush`` shares the gate and
first-issue bounds of ``r14_linkfull`` (36 and 44 cycles), and the two hold runs follow
another run whose records wait at a held ``res_out_ready``. The sign-off runs of the bank
and the engine keep the r14 runs.

Directed runs
-------------

Some rules at the ports need inputs that the cases do not hold, so two testbenches of our
own drive the whole design and check those rules by edge. Each run below but
``records_sweep`` failed on the RTL before the repair that it covers and passes now: the
first six and the crossbar runs on the RTL of commit ``3808aa9``, ``config_full`` to
``step_origin`` on that of commit ``8b0395c`` (12, 6, 3 and 3 checks failed), and
``records_train``, ``first_issue`` and ``admit_ended`` on that of commit ``70c42e5``
(release 1.7's RTL; 7, 1 and 1 checks failed). ``records_sweep`` passes on both of the
last two.

``make records-tests`` (``tests/records``):

================== ===================================================================
run                what it checks
================== ===================================================================
``records_stall``  workload tracks with ``res_out_ready`` low for 2,600 cycles: one
                   status record a window, in event order, after the event's results,
                   with its late count and step fields
``records_early``  the same with early pulses 44, 8, 57 and 45 cycles apart
``records_hold``   a stall from window 0 to window 15, so that 15 records wait at once
``config_bypass``  a packet behind three waiting tracks is in every level's register set
                   at ``A + 3``, and ``trk_in_ready`` stays high
``reset_entry``    ``rst_n`` low for 1 and for 6 edges: both port outputs low from the
                   first low sample to ``E + 3``, ``trk_in_ready`` high after ``E + 3``,
                   and no word taken in between
``gate_field``     bits [11:4] of every status record equal the edge at which the top's
                   gate register rose less ``H(N+1)``
``config_full``    four tracks of the filling event, two of them waiting at the top, and
                   a packet of each register kind offered later (at ``H(N)`` + 74 to
                   + 420): the packet is taken at the edge after it is offered and is in
                   the register set at ``A + 3``, before ``H(N+1)``
``records_close``  hits on one layer in a window's last 22 to 34 edges (one bin each, or
                   six to a bin), then ``hit_evt`` of N+2 1 to 16 cycles after ``H(N+1)``:
                   event N's record counts every hit as received, and the hits not
                   stored (counted at the banks' fill engines) as crossbar or full-bin
                   drops; the later windows count none
``records_double`` the same where the pulse that ends the close also reopens the
                   buffer of the event now filling, so that every bank reports two
                   events at once
``step_origin``    ``hit_evt`` of N+2 and N+3 8 to 14 and 9 to 15 cycles after ``H(N+1)``:
                   the first and last issue of event N equal the engine's issue edges less
                   ``H(N+1)``, and the first issue follows the gate pulse
``records_train``  a window with 12 tracks, a window with 32 hits in its last cycles,
                   then 21 pulses 12 cycles apart, numbers in turn: every window's record
                   in event order with its own counts (32 received, each stored or
                   dropped, and none in the train's windows)
``first_issue``    20 tracks of event N, then one more offered at ``H(N+1) + 240`` and
                   admitted at the deadline, behind it 24 tracks of N+1: every first
                   issue within 8 cycles of its gate pulse, and event N's record within
                   4 cycles of its last result
``admit_ended``    a window of 30 hits whose close the pulse after a 12-cycle window
                   ends, with tracks of that window waiting: they issue within 8 cycles
                   of their gate pulse while the ended close's record waits
``records_sweep``  closes of 30 hits on each layer in turn, with the next pulse 2 to 30
                   cycles after ``H(N+1)``, so that some are ended and some close before
                   it; counts as in ``records_close``
================== ===================================================================

Every case also checks that no count of an event number reaches the top's counters after
a status record of that number has read them, until a new window of the number clears
them, and that a record of a close that a pulse ended (a bank took the pulse while it
still closed the event) is offered at ``res_out`` no earlier than 24 cycles after that
pulse. It prints the least edges between a counter's last update and the read: 7 in
``records_train``, 8 in ``records_close`` and more elsewhere.

``make crossbar-tests`` (``tests/crossbar``, whose README gives the runs): the close of
an event whose hits wait at the crossbar, the order in which hits reach each bank, the
links' rated load without a crossbar drop, and the full-bin field past 255.

Both testbenches read a few internal signals by name (the top's gate register, counter
updates and record reads, the engine's configuration registers and issue edges, the banks'
fill ports, stores and close state), and
check the step fields exactly only in ``step_origin``; elsewhere loosely (first plus 168
at most the last, at most 426, gap 24). They are directed, not driven by the reference
model.

Gated SRAM wrapper
------------------

Each 256x128 SRAM of the bank is clocked through a clock gate in its wrapper. A gate that
opens too often changes no output, and one that never opens in reset changes none either,
since the macro has no reset. The bench can't see either, so a unit test of the wrapper
(``tests/unit/sram_gate``, ``make unit-sram-gate``) replays the selects of the 16 bank
SRAMs in the workload (``make trace``, which records every SRAM's select in every cycle of
the bench's ``r14_workload`` run) and counts the macro's clock edges. Every cycle with a
select or reset must bring exactly one edge and no other cycle any; reads are checked
against a model of the macro, and with ``scan_en`` high every cycle must bring an edge.
``make unit-sram-gate-fault`` runs three faulty copies of the wrapper and passes only if
each fails: the enable held at 1, the reset term left out and the macro clocked on writes
alone.

Last run
--------

The RTL last changed in commit ``aaf7c7b`` (release 1.8's status records), and the bench
and its cases are held equal to the lock. On that RTL ``make test`` (the access test, the
unit tests, the reset check, the gated wrapper's unit test, ``make records-tests`` and
``make crossbar-tests``), ``make bench`` and ``make bench-1.6`` pass, and the sign-off
runs of release 1.8 (``runs/repair-release-1.8.rst``, section 4, at commit ``f41f30e``)
give the figures below.

========================== ===============================================================
check                      result
========================== ===============================================================
``make bench``             all 12 runs pass
``make bench-1.6``         all 4 runs pass
``make records-tests``     14 of 14
``make crossbar-tests``    7 of 7
``make access``            14 cycles at every bank
``make unit-tests``        top 7 of 7 (lint and six unit benches); bank lint at 2, 3 and 4
                           comparators and its cases; engine traffic and reset cases, all
                           passing
``make reset-check``       RESET CHECK PASS
sign-off bench             15 of 15 items at each level
sign-off mutants           top 30 of 30 and 15 of 20, bank 27 and 18, engine 27 and 19
sign-off gatesim           24 of 24 items at each level, from three random starts and
                           from all ones, on the synthesized and final netlists
sign-off coverage, top     98.0% of lines (1,375 of 1,403) and 95.2% of branches (452 of
                           475)
sign-off equivalence       final netlist equal to the synthesized one at every level (top
                           3,967 registers, engine 8,116, bank 4,212)
========================== ===============================================================

The two paragraphs below describe the runs of release 1.1; they were not checked again
for later releases.

``make reset-check`` writes into a fixed folder, so we ran its simulation command by hand
with the log in the scratch folder. The top's gate-level runs hold the top alone, and the
top's sign-off configuration gives no netlist for the engine and the bank, so there the
partitions ran from their RTL. Each partition's own sign-off run puts its netlists into
the top's bench in their place. Those runs take the eleven runs that
``designs/trex_bank.json`` and ``designs/trex_engine.json`` list, which do not yet
include ``linkfull``. The partitions' netlists have therefore not run the link flood,
and their mutants were judged without it.

Coverage at the top leaves four groups of RTL unreached: the saturation of the drop and
hit counters and of the gate pulse time, the second report slot of the banks' event
close and the second entry of the top's report queue (both need two events closing at
once), drops at the crossbar in the pulse cycle itself, and a few clamps that the step arithmetic cannot reach (a negative
``c01`` or ``c00`` sum, a position above 65535 after an update).
