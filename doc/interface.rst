Gopalganj-TREX interfaces
=========================

The subsystem runs on one clock, ``clk`` (961.92 MHz, period 1039.58 ps), and one
synchronous active-low reset, ``rst_n``. Every transfer below is sampled at a rising
edge of ``clk``. Widths are in bits, and a field ``[a:b]`` is a slice of the port or
word that it belongs to.

Top-level ports (``trex``)
--------------------------

================================ === ===== ======================================================
port                             dir width meaning
================================ === ===== ======================================================
``clk``                          in  1     clock
``rst_n``                        in  1     synchronous reset, active low
``hit0_valid`` .. ``hit3_valid`` in  1     a hit word is on the link this cycle
``hit0_data`` .. ``hit3_data``   in  32    hit word (see below)
``hit_evt``                      in  1     one-cycle pulse that opens the window of a new event
``hit_evt_num``                  in  4     number of the event that ``hit_evt`` opens
``trk_in_valid``                 in  1     a track word or configuration packet is offered
``trk_in_data``                  in  96    track word or configuration packet
``trk_in_ready``                 out 1     the word is taken when valid and ready are both high
``res_out_valid``                out 1     a result or event status record is offered
``res_out_data``                 out 96    result or event status record
``res_out_ready``                in  1     the record is taken when valid and ready are both high
``scan_en``                      in  1     scan shift enable, 0 in functional mode
``scan_in``                      in  6     scan chain inputs
``scan_out``                     out 6     scan chain outputs
================================ === ===== ======================================================

The hit links are valid-only: a link carries at most one hit every second cycle, masked
hits counted, and nothing pushes back on it. The crossbar keeps a queue of 8 hits for
each bank, which takes the hits for that bank in the order taken, edge first and link
number second, and sends them on in that order. A hit that finds its bank's queue full,
counting the hits of lower links taken at the same edge, is dropped and counted as a
crossbar drop. ``trk_in`` and ``res_out`` are valid/ready ports: the sender holds valid
and data until the transfer, and ``trk_in_ready`` and ``res_out_valid`` are driven by
registers. ``trk_in_ready`` is low while two tracks wait in the top's input buffer (the engine
holds two more); a configuration packet offered then raises it, and is taken at the next
edge.

Hit word
~~~~~~~~

========= ======================================================
bits      field
========= ======================================================
[31:29]   layer, 0 to 7
[28]      ``masked`` from release 1.4; reserved and ignored before
[27:14]   x, unsigned 14-bit hit coordinate
[13:0]    y, unsigned 14-bit hit coordinate
========= ======================================================

From release 1.4, bit 28 is ``masked``. The front end sets it on every hit from a
calorimeter cell that it has masked, and drives it 0 on all other hits. A masked hit is
dropped at the link input register as if the link had been idle that cycle. It is not
received, queued, written to a bank or counted by any status field. The other bits of a
masked hit are free.

======== ===================================================================
release  bit 28
======== ===================================================================
1.1      reserved, ignored: no register reads it
1.2      reserved, ignored
1.3      reserved, ignored; spare cells stand beside each link's valid register
1.4      ``masked``: the hit is dropped at the link input register
======== ===================================================================

A front end that sets bit 28 on a hit for a release up to 1.3 has that hit received as
any other.

A hit coordinate ``h`` stands for the track position ``4 h`` (two more fraction bits),
and the bin of a hit is ``{x[13:10], y[13:10]}``, 256 bins a layer.

Track word (``trk_in_data[95:94] = 00``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======================================================
bits      field
========= ======================================================
[95:94]   type, 00
[93:92]   reserved, ignored
[91:84]   track number, returned in the result
[83:80]   event number
[79:64]   reserved, ignored
[63:48]   x position, unsigned
[47:32]   x slope, signed
[31:16]   y position, unsigned
[15:0]    y slope, signed
========= ======================================================

Configuration packet (``trk_in_data[95:94] = 01``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======================================================
bits      field
========= ======================================================
[95:94]   type, 01
[93:22]   reserved, ignored
[21:16]   register address
[15:0]    register value
========= ======================================================

Words of type 10 and 11 are taken and discarded.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Each address below ``0x20`` is ``{kind[2:0], layer[2:0]}``. An address that is not
listed is taken and ignored.

========== ============ ======== ===============================================
address    name         reset    meaning
========== ============ ======== ===============================================
0x00+l     ``DZ[l]``    0x1000   distance to layer l, unsigned Q8.8
0x08+l     ``Q[l]``     0x0000   process noise added to the slope variance at layer l
0x10+l     ``R[l]``     0x0010   measurement noise variance at layer l, both planes
0x18+l     ``CUT[l]``   0x0900   chi-square cut at layer l, unsigned Q8.8
0x20       ``SEED_C00`` 0x0100   position variance of a seed, both planes
0x21       ``SEED_C11`` 0x1000   slope variance of a seed, both planes
========== ============ ======== ===============================================

``Q`` and ``SEED_C11`` share the unit of the slope variance, and ``R`` and
``SEED_C00`` that of the position variance (see the plan for the formats). The seed
covariance term between position and slope is 0.

A packet writes the register set. Each event works on its own copy of the whole set,
which every level loads from the register set at the start of that event's gating
(the gate pulse below), so a write changes every event whose gating starts later and
never an event that has started. A packet taken at ``trk_in`` at edge ``A`` is in the
register set of every level at edge ``A + 3``; a gate pulse raised by the top at edge
``G`` loads the copies at edge ``G + 2`` in every level, from the set as it stands
before that edge's write.

Result record (``res_out_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======================================================
bits      field
========= ======================================================
[95:94]   kind: 00 stepped, 10 stepped with a stale answer, 01 late, 11 event status
[93:90]   event number of the track word
[89:82]   track number
[81:74]   hit mask, bit l set where layer l updated the track with a hit
[73:64]   zero
[63:48]   x position
[47:32]   x slope
[31:16]   y position
[15:0]    y slope
========= ======================================================

The event number lets a receiver tell a late track of event N from a track of event
N+1 with the same number. A late track (kind 01) carries its seed state and a zero hit
mask.

Event status record (kind 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======================================================
bits      field
========= ======================================================
[95:94]   kind, 11
[93:90]   event number
[89:78]   hits received in the event's window (saturating)
[77:66]   hits dropped at the crossbar: bank queue full, beyond 15 in a layer at the
          window's end, or unwritten where a pulse ends the close (saturating)
[65:54]   hits dropped in full bins, in all banks (saturating)
[53:48]   tracks of the event returned late (saturating)
[47:44]   ``hit_evt`` pulses that came early, since reset (saturating)
[43:40]   ``hit_evt`` pulses that were missing, since reset (saturating)
[39:30]   first issue: cycles from ``H(N+1)`` to the event's first step
[29:20]   last issue: cycles from ``H(N+1)`` to the event's last step
[19:12]   largest gap in cycles between two consecutive steps of one track of the
          event (saturating at 254)
[11:4]    gate pulse: cycles from ``H(N+1)`` to the edge at which the top raised the
          event's gate pulse (saturating at 255), 0 where none came
[3:0]     zero
========= ======================================================

The engine measures the step fields at its issue edges, counting from the edge at which
``hit_evt`` of window N+1 is taken at the port. The top times the gate pulse of the two
events that the latest two pulses closed; the pulse of an earlier event is not timed, and
its field reads 0. An event whose tracks were all returned late reports 0 in the three
step fields. The gate
pulse comes at most 36 cycles after ``H(N+1)``. Every stepped track issues its steps
exactly 24 cycles apart, so the gap reads 24, and the last issue is at most 426. The
event's cycles per step are ``(last - first + 2) / (8 x stepped tracks)``, where the
stepped tracks are the results of kind 00 and 10 that carry the event's number.

The status record of event N follows every result of a track of event N that was
stepped or returned before event N's gating closed. A track of event N that arrives
later is returned late after it.

Status records wait for ``res_out`` in event order, one for each event number, since the
top keeps its counters by event number. The record of event N must therefore be taken
before ``hit_evt`` opens the next window numbered N (window N+16 where the numbers run
in turn). The top completes a record with the counters as the record reaches it from the
engine, so a record that reaches it after that opening carries counts of the new window.
While the engine still holds the older record, the new window's own record replaces it in
its place in the order; a record that has left the engine is sent as it is.

Event windows and the schedule
------------------------------

``hit_evt`` at edge ``H(N)`` opens window N: every hit taken from that edge until the
next pulse belongs to event N, whose number is ``hit_evt_num``. The pulse is checked
against a count of 432 cycles since the previous one. A pulse after fewer than 424
cycles is counted as early. A pulse up to 440 cycles after the one before is on time;
where none has come by then, one missing pulse is counted, and another at each further
432 cycles (872, 1304 and so on). Either way the pulse that does arrive opens its
window, and none is made up. Hits taken before the first pulse after reset belong to no
event: they are not written and are counted nowhere.

The source of ``hit_evt`` must give every window a number different from the one before it.
A pulse that repeats the number of the window it closes is not an error that the design
detects: the tracks of that number are returned late, and the status record of that
number counts the hits of both windows, since the counters are kept by event number.

Event N is filled during window N and gated during window N+1. Hits of event N still
queued at the crossbar at ``H(N+1)`` drain to their banks behind the window's end. From
its ``evt_open`` a bank writes the hits of event N that it still holds and those the
crossbar still sends it, at most 15 in each layer: the first 15 in the order taken are
kept, and the rest are dropped and counted in event N's record. A bank closes event N
once the crossbar holds none of its hits (``fill_hold`` low) and each layer has written
its last hit of event N or its 15. A pulse that comes while a bank still closes event N
ends the close: the hits of event N not yet written, in the bank or at the crossbar,
are dropped and counted in event N's record. When every bank has
written its last hit of event N (within 36 cycles of ``H(N+1)``), the top raises the
gate pulse of event N, and the engine may issue event N's steps.

A track of event N is admitted only if its eighth step can issue by ``H(N+1) + 426``; its
first step must then issue by ``H(N+1) + 258``. A track is returned at once as late,
without steps, when it misses that deadline, when its event is neither the event now
gating (the one before the latest ``hit_evt``) nor the event now filling, and every track
before the first ``hit_evt`` after reset. Until the second ``hit_evt`` after a reset no
event is gating, so a track of an earlier event is returned late at once. A track of the
event now filling waits in the seed register until that event's gate pulse, and holds
back the tracks behind it but not the configuration packets. An event's status record is
due once ``H(N+1) + 258`` has passed, or ``H(N+2)`` has come if that is earlier, and its
last admitted track has finished; where the pulse at ``H(N+2)`` ended event N's close,
the record is offered at ``res_out`` no earlier than ``H(N+2) + 24``, so that it counts
every hit that the pulse dropped.

The engine holds 12 tracks in 12 slots. Slot s issues on the edges where the engine's
cycle count is ``2 s`` modulo 24, so every track steps exactly every 24 cycles and the
engine issues a step every 2 cycles. A free slot takes the seed register's track at its
next issue edge when the track is admitted, a result entry is free and no status record
is due, other than one that waits for the counts of its ended close.

Gate access
~~~~~~~~~~~

A step's gate request leaves the engine 4 cycles after its issue and its response
returns 14 cycles later, for every bank:

====== ======================================
edge   register
====== ======================================
+0     engine request port (``req_``)
+1     top request station at the crossbar
+2     bank request port
+11    bank response port (``rsp_``)
+12    top response station
+13    top matching stage
+14    engine response port
====== ======================================

The bank tests a hit by ``(dx^2 S_y + dy^2 S_x) * 256 <= CUT * S_x * S_y``, with
``dx = 4 x_hit - x_pred`` and ``dy`` alike, and answers with the passing hit of least
``dx^2 S_y + dy^2 S_x``; a tie goes to the hit stored first. A request whose event is
not the one held closed in that layer's buffer is answered stale, with no hit. Because
every request leaves the engine at least 2 cycles after the one before and every bank
answers after the same latency, responses never meet at the crossbar.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== =====================================================
case                                            outcome
=============================================== =====================================================
two hits to one bin in consecutive cycles       both are stored, in the order taken; each bin write
                                                completes before the next read of the same layer, so
                                                a layer writes one hit every 2 cycles, whatever its
                                                bin
hits of two links to one bank in one cycle      both are queued; the lower link number goes first
a gate read and a fill of one layer             never on one buffer: a request for the event that is
                                                filling is answered stale, and the filling buffer is
                                                written by the fill alone
a fifth hit in a bin                            dropped and counted as a full-bin drop
a configuration write and an in-flight step     the step keeps its event's copy; the write reaches
                                                events whose gating starts later
two tracks gating one bin                       both read the same closed buffer; order is free
a track and a configuration packet back to back both are taken; the packet is in the register
                                                set 3 edges after it is taken, also where the
                                                track waits for its event's gate pulse
reset against every interface                   see below
=============================================== =====================================================

Reset
-----

``rst_n`` is registered twice in the top and once more inside each partition, so every
level leaves reset at the same edge. With ``rst_n`` first sampled high at edge E, the
logic runs normally from edge E+3. ``trk_in_ready`` and ``res_out_valid`` are low in
every cycle after the first edge that samples ``rst_n`` low, until edge E+3, so a
transfer at that first edge is the last one taken. During reset and until edge E+3:

- hits and ``hit_evt`` are ignored;
- tracks in flight, queued hits, queued results and counters are cleared;
- configuration registers return to their reset values;
- every clock gate is open, so each gated register takes its reset.

Hits and ``hit_evt`` sampled at edge E+3 are taken, and ``trk_in_ready`` is high in
the cycle after edge E+3. A reset in mid-traffic drops everything in flight; nothing of
it reaches ``res_out``.

Partition ports
---------------

Every partition port is driven by a register or captured by one inside the partition,
but for the engine's ``res_data[73:64]``: that is the zero field of every record that the
engine sends, and the engine drives it low, through its port buffers, without storing it.
Widths follow the top-level formats.

Engine (``trex_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~

====================== === ===== ======================================================================================================
port                   dir width meaning
====================== === ===== ======================================================================================================
``clk``, ``rst_n``     in  1
``trk_valid``          in  1     a track for the seed register
``trk_data``           in  76    ``{track[7:0], event[3:0], x_pos, x_slope, y_pos, y_slope}``
``trk_credit``         out 1     one track entry freed; the top starts with 2 credits
``cfg_valid``          in  1     register write
``cfg_addr``           in  6     register address
``cfg_data``           in  16    register value
``evt_open``           in  1     window opened (``hit_evt`` as seen by the engine)
``evt_open_num``       in  4     its event number
``evt_gate``           in  1     gate pulse: every bank has closed the event
``evt_gate_num``       in  4     its event number
``req_valid``          out 1     gate request
``req_layer``          out 3     layer
``req_x``, ``req_y``   out 16    predicted positions
``req_sx``, ``req_sy`` out 16    S of each plane, at least 1
``req_evt``            out 4     event number
``req_tag``            out 4     slot
``rsp_valid``          in  1     gate response
``rsp_stale``          in  1     the buffer did not hold the event closed
``rsp_found``          in  1     a hit passed the cut
``rsp_x``, ``rsp_y``   in  14    the nearest passing hit
``rsp_tag``            in  4     slot of the request
``res_valid``          out 1     result or end-of-event record, as at ``res_out``
``res_data``           out 96    an end-of-event record carries kind 11, the event, its late count and step fields; the top fills the other counters and the gate field
``res_credit``         in  1     one entry freed in the top's result buffer; 4 credits at reset
``scan_en``            in  1
``scan_in``            in  2
``scan_out``           out 2
====================== === ===== ======================================================================================================

Bank (``trex_bank``)
~~~~~~~~~~~~~~~~~~~~

Bank k holds layers 2k (local layer 0) and 2k+1 (local layer 1). All four banks are
one design with one pin placement, so the top tells a bank its layers by routing
alone.

====================== === ===== ================================================================================================================================================================================================================================
port                   dir width meaning
====================== === ===== ================================================================================================================================================================================================================================
``clk``, ``rst_n``     in  1
``fill_valid``         in  1     a hit for one of the bank's layer queues
``fill_layer``         in  1     local layer
``fill_x``, ``fill_y`` in  14    hit coordinates
``fill_evt``           in  4     event of the hit
``fill_hold``          in  1     the crossbar still holds hits of the closing event for this bank
``fill_credit``        out 2     one entry freed in the layer queue of that bit; 16 each at reset
``fill_full``          out 2     a hit of the layer of that bit was dropped in a full bin
``fill_full_parity``   out 2     bit 0 of the event number of that hit
``cfg_valid``          in  1     write of a local layer's ``CUT``: a write sampled at edge C is in the copy that a gate pulse sampled at edge P loads when C < P
``cfg_layer``          in  1     local layer
``cfg_data``           in  16    value
``evt_open``           in  1     window opened: close the previous event and start a fill; hits of the closing event that arrive until the bank reports it closed are written, at most 15 a layer from ``evt_open``, and the rest are counted in ``evt_drop_late``
``evt_open_num``       in  4
``evt_gate``           in  1     gate pulse: load the event's copy of the cuts
``evt_gate_num``       in  4
``evt_done``           out 1     a one-cycle pulse for each closed event; none at the first open after reset
``evt_done_num``       out 4     its event number
``evt_drop_late``      out 8     its hits dropped beyond 15 at the close or when a pulse ended it (saturating)
``req_valid``          in  1     gate request; the top sends none for an event before its gate pulse, and the answer to one is free
``req_layer``          in  1     local layer
``req_x``, ``req_y``   in  16
``req_sx``, ``req_sy`` in  16
``req_evt``            in  4
``req_tag``            in  4
``rsp_valid``          out 1     9 edges after the request port register took the request
``rsp_stale``          out 1
``rsp_found``          out 1
``rsp_x``, ``rsp_y``   out 14
``rsp_tag``            out 4
``scan_en``            in  1
``scan_in``            in  2
``scan_out``           out 2
====================== === ===== ================================================================================================================================================================================================================================
