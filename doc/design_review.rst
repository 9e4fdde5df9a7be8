Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read
only the requirements and the plan. Each row is a failing case that they worked
through, with the fix now in the plan and the run that covers it. Runs named
``test=NAME`` are runs of the top-level testbench (``tb/trex_tb.sv``); the access test
is ``make access``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counted from the pulse that opens window N, event N's fill closed 32 cycles into its window and kept at most 64 of up to 864 hits. A hit at +31 also missed the drain bound.
     - serious
     - Events are numbered. Event N fills over its whole window; at ``H(N+1)`` each layer queue keeps at most 15 of its hits, the rest dropped and counted; fill-done within 36 cycles and T0 within 44 cycles of ``H(N+1)``.
     - ``test=burst``, ``test=workload``
   * - R2
     - Seeds had no spare context SRAM write cycle. With events 424 cycles apart, four tracks an event found no seed and were flagged (20 tracks against 24).
     - serious
     - A first step takes its seed from the seed register, and a last step writes nothing, so seeds need no SRAM cycle.
     - ``test=jitter``
   * - R3
     - The platform's 256x128 model ORs writes into the stored word (a phantom hit at x = y = 0), drives X without a read, and the 64x256 has no model.
     - serious
     - Own plain-write models of both macros, used for RTL and netlist runs; read data registered once.
     - ``test=reuse``; gate-level runs of the bench
   * - R4
     - Tracks and windows were tied by one parity bit; after a reset or a doubled or missing pulse every track was gated against a neighbouring crossing with no flag.
     - serious
     - A 4-bit event number in the track word, on ``hit_evt_num``, stored as the buffer tag and carried in requests; a mismatch is answered stale. Pulses are checked against 432 cycles.
     - ``test=evtfault``, ``test=reset``
   * - R5
     - One overrun spread into three events: a 25th track held a slot into the next event, and each later event lost one track. Holding ``res_out_ready`` low did worse.
     - serious
     - Admission deadline: a track is admitted only if its eighth step issues by ``H(N+1) + 426``; otherwise it is returned late at once, without steps.
     - ``test=overrun``
   * - R6
     - A configuration switch at ``hit_evt`` fell inside a step: the last step of an event mixed old and new noise, and the banks' cut changed under a request in flight.
     - serious
     - Configuration copies by event at every level, loaded from the register set at the event's gate pulse.
     - ``test=config``
   * - R7
     - A register behind a closed clock gate missed the synchronous reset, so result-queue pointers could survive it and ``res_out_valid`` rise after reset.
     - serious
     - The reset opens every clock gate.
     - ``test=reset``; ``make reset-check``
   * - R8
     - The gate request had no layer field, so neither bank nor buffer could be chosen.
     - minor
     - Requests carry the 3-bit layer.
     - every run
   * - R9
     - With zero noise S = 0: every hit passed a cut of 0 <= 0 and the reciprocal got 0.
     - minor
     - S is clamped to at least 1 in the engine and in the model.
     - ``test=zeronoise``
   * - R10
     - The engine's clock pin was 125 um from the centre tap, about 75 ps more than the banks' branch, 625 ps against 595.
     - minor
     - The trunk runs north beside the engine and east to the centre; the engine's pin is on that path, padded to match.
     - ``make clock-report``: insertion at most 412.4 ps, 36.8 ps of spread at SS
   * - R11
     - Outline sizes were off the row, site and track grids.
     - minor
     - Heights in even numbers of rows, x origins and widths on 0.432 um, channels 11.88 um.
     - ``scripts/check_floorplan.py`` in CI

Second review
-------------

A second reading of the plan found six more cases. S1 to S3 and S5 held for the plan as
it then stood. S4 and S6 did not hold for the design as built, which each directed run
shows, so the design was left alone there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A write went only to the copy of the next event's parity, so a new value held for every second event until written again.
     - serious
     - One register set; each event's copy is loaded from the whole set at its gate pulse, so a write holds for every later event.
     - ``test=config``
   * - S2
     - A track of an event whose pulse was lost in a reset waited for a fill that never came, blocked the input, and was gated 16 events later against the wrong crossing.
     - serious
     - A track is returned late at once unless its event is the one now gating or the one now filling; before the first pulse after reset every track is returned late.
     - ``test=reset``
   * - S3
     - The deadline counted from the first issue, so tracks that arrived late pushed reads past the buffer's refill and delayed the next event.
     - serious
     - The deadline counts from the pulse: the eighth step must issue by ``H(N+1) + 426``.
     - ``test=deadline``
   * - S4
     - All four links send layer 0 hits for the last 60 cycles of a window, so the link queues still hold hits of the closing event at ``H(N+1)``, which the 36-cycle bound did not count. Separately, 15 hits to one bin might wait for each other's writes.
     - serious
     - The bank closes an event only once the crossbar holds none of its hits for that bank (``fill_hold``), and its close budget counts every hit of the closing event that reaches it after ``H(N+1)``, from its layer queue or from the crossbar's queue behind it: at most 15 more are written, and the rest are dropped and counted as crossbar drops. A layer writes one hit every 2 cycles whatever its bin. In the run the gate pulse came at ``H(N+1) + 36`` and the first issue at ``+ 39`` after the flood, with 76 of its 120 hits dropped, and at ``+ 22`` after 15 hits to one bin.
     - ``test=linkfull``
   * - S5
     - Results carried no event number, so a late track of event N could not be told from event N+1's track of the same number. The stamps gave only a mean step gap: a track that missed one turn read 27.4 against the limit of 32.
     - serious
     - Every result and status record carries the event number. The status record carries the event's first and last issue and the largest gap between two steps of one track, and ``step_gap_max`` is that largest gap. A slot held back one turn (``tests/faults/slot_held_back.patch``) reads 48 and fails.
     - every run; ``test=workload`` for the figures
   * - S6
     - With zero measurement noise and a predicted variance that rounds to 0, an unclamped S in the gate request makes the cut read 0 <= 0, so a hit 3000 units away passes.
     - serious
     - None needed. The engine clamps S to one unit before the request register, and the request and the reciprocal use the same value. Both planes share ``DZ``, ``Q``, ``R`` and the seed variances and are updated alike, so ``S_x`` equals ``S_y`` at every step and the case's ``S_y = 100`` cannot arise; event 10 of the run takes ``S_x = S_y = 0``. With the clamp behind the register (``tests/faults/request_unclamped.patch``) the hit passes and the run fails.
     - ``test=zeronoise``

Review of the plan for releases 1.3 and 1.4
-------------------------------------------

The plan's sections on release 1.3 (spare cells in the base layers) and release 1.4
(masked hits, a metal-only change at the top) were read against the requirements, the
interface specification, the hit-link RTL, the release 1.2 ECO scripts, the sign-off
configurations and the case generator. Each finding below changed the plan; the last
column names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The case generator draws bit 28 at random on every hit, so about half the hits of every released case have it set: with masked hits mixed in, the base tests would lose half their hits (linkfull no longer fills the link queues, reuse no longer reaches a full bin), and the base cases would fail on any 1.4 netlist.
     - serious
     - Release 1.4's generator option writes bit 28 as 0 on every base hit, still drawing the bit so that the base files stay byte-equal, and sets it only on the masked hits that it adds.
     - ``make model`` leaves every base case byte-equal; ``r14_linkfull`` and ``r14_reuse`` still report full link queues (76 crossbar drops in event 2) and a full bin (2 drops in event 6), with their masked hits neither received nor counted (``runs/eco-release-1.4.rst``)
   * - E2
     - The bench takes twelve runs at most and ``design.json`` has twelve, so directed masked cases can't be added as runs, and the 1.4 configuration would replay the base cases against the base RTL.
     - serious
     - Release 1.4 has its own design description naming the changed RTL and twelve 1.4 runs, with the directed cases folded into them.
     - ``designs/trex_r14.json`` and ``signoff/trex_r14.toml`` (bench, gate-level and rtl checks on the twelve ``r14_*`` runs); ``make bench-1.4-base``: all twelve fail on the base RTL (``runs/eco-release-1.4.rst``)
   * - E3
     - ``hit*_data[28]`` has no load, so placement gave it no port buffer; wired straight into a spare gate it would fail sign-off's electrical check, and the spare kinds first planned had no buffer, while ASAP7 has no single gate for valid AND NOT bit 28.
     - serious
     - Spares include buffers; a cluster with a buffer, an inverter, an AND2 and an OR2 stands beside each hit link's valid register.
     - release 1.3: the four clusters ``spare_hit0`` to ``spare_hit3`` beside ``u_hit_links.link_valid[k]``; release 1.4: each link's spare buffer takes ``hitK_data[28]``, and ``trex_r14``'s electrical check passes
   * - E4
     - "Metal and vias alone" was false against release 1.2: spares, ties and resized cells all change base layers, and the base-layer check could only prove a metal-only change against a spare base that was released.
     - serious
     - Release 1.3 is the spare base, released and signed off on its own; release 1.4 is the metal-only change on it.
     - release 1.3 record in ``runs/release.rst``; ``trex_r14``'s ``[frozen]`` keeping base layers and its goals of no cell added, removed, moved or resized; the per-layer comparison of release 1.3's and release 1.4's top GDS (``make masks``), in which only metal and via layers differ
   * - E5
     - The engine had 4.7 um2 of room under 54.0% and had never been resized, while a cluster is about 0.9 um2.
     - minor
     - Engine spares are paid for by giving cells with setup slack a smaller size where they stand.
     - ``make check-targets`` on release 1.3 (``runs/spare-release-1.3.rst``)
   * - E6
     - The release 1.2 ECO's hold repair aimed at release 1.1's figures plus 0.5 ps, below release 1.2's, and a metal-only step can add no hold cell.
     - minor
     - No level ends below its release 1.2 hold; the top keeps its hold for release 1.4.
     - goals on ``hold_slack_ns`` in ``trex_bank_r13``, ``trex_engine_r13``, ``trex_r13`` and ``trex_r14``; ``make flat-timing`` on releases 1.3 and 1.4
   * - E7
     - A scan flop off the chains fails the project's chain check, and a tied clock may read as an unclocked register.
     - minor
     - A spare flop only as a plain flop, and only if sign-off's checks take it.
     - release 1.3 places no spare flop (``doc/floorplan.rst``, "Spare cells"); ``make scan-sim`` and sign-off on release 1.3
   * - E8
     - The committed views were release 1.2's, which release 1.3's replace and against which ``trex_eco`` compares; redefining bit 28 in the one interface specification would make it wrong for earlier releases.
     - minor
     - Release 1.2's views move to ``views/1.2/`` and its configurations read them; the interface specification says which releases read bit 28.
     - ``make signoff-1.2`` after release 1.3 (``runs/release.rst``); release 1.3's views in ``views/1.3/``, read by ``make signoff-1.3``; ``doc/interface.rst``, "Hit word", with a table of which releases read bit 28

Review of the plan for release 1.5
----------------------------------

The plan's section on release 1.5 (power recovery in the banks' SRAMs) was read against
the release 1.4 power runs, the SRAM views, the bank's layout and the cases. Each finding
below changed the plan; the last column names the run or test that covers it, or why none
does.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The breakdown left out the SRAMs' own power. The 256x128 view charges 1.345 pJ on every clock edge whether selected or not, plus 0.129 mW of leakage, and sign-off adds the specified 2.0 mW on top, so a bank's 22.0 mW is 8.0 mW added, about 10.9 mW of SRAM view power and 3.1 mW of standard cells, which already sit behind 112 clock gates. The measures first listed could not save 11 mW anywhere.
     - serious
     - A clock gate in the 256x128 wrapper, enabled in the cycles where the SRAM is selected, about 9 mW a bank, marked as an estimate on the SRAM views; the aim is 80 mW for the subsystem.
     - ``runs/power-1.4.rst`` (breakdown by level, kind and unit, and select cycles per event); goals on ``power_mw`` in ``trex_bank_r15`` and ``trex_r15``; power by level before and after in ``runs/power-release-1.5.rst``
   * - P2
     - A relaid bank lands above the 50 to 54% band: release 1.1's flow gave 54.2% in this outline, release 1.2 reached 53.8% only by a resizing ECO, and the spares add 10.6 um2.
     - serious
     - The gates go into release 1.3's routed bank as an ECO stage, with placement, spares and port registers kept; a relaid bank is the fallback only.
     - ``flow/r15.tcl``; ``trex_bank_r15``'s ``[frozen]`` and its goals on cells added, removed and moved; ``make check-targets`` on release 1.5
   * - P3
     - The base cases set bit 28 on half the hits, so on a design with release 1.4's function the top drops them and every base run fails against its expected output.
     - serious
     - The base runs run on a bank description that pairs the release 1.5 bank with the base top, and release 1.4's runs on the whole release 1.5 design.
     - ``designs/trex_bank_r15.json`` and ``designs/trex_r15.json``: the bench and gate-level checks of ``trex_bank_r15`` and ``trex_r15``; ``make bench-1.5-base`` and ``make bench-1.5``
   * - P4
     - A check that a gated clock stops can't be a bench run: the bench is locked, and an extra bench counts neither at a release nor as gate-level simulation.
     - minor
     - A unit test of the wrapper counts the macro's clock edges against the accesses of a workload trace.
     - ``make unit-sram-gate`` in ``make test`` and ``make signoff``; ``make unit-sram-gate-fault`` fails with the enable held at 1, without the reset term and with the macro clocked on writes alone
   * - P5
     - The top keeps its clock tree, balanced against the bank's latency at its port registers; a relaid bank has no latency goal, and the crossbar stations' hold depends on it.
     - minor
     - The ECO changes only the SRAM branches of the bank's tree, and the bank's port arcs and register clock arrival in its views stay as in release 1.3.
     - ``make port-arcs-1.5`` (within 2 ps; the largest change is 1.30 ps); ``make clock-report`` and the station hold figures on release 1.5
   * - P6
     - The top's stations write each request to all four banks, so every bank's request register and flag lookup toggle every step, not one step in four.
     - minor
     - Left as a later measure: release 1.5 keeps the top unchanged, and a partition port must be registered first.
     - None in release 1.5, since the top is not changed; the bank's gate pipeline, which holds the request register and the flag lookup, draws 1.04 mW of a bank's 22.0 mW (``runs/power-1.4.rst``). Listed as open.
