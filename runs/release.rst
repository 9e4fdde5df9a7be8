Release runs
============

The rows of ``runs/signoff.csv`` that the runs of releases 1.1 to 1.7 name are now in
``runs/signoff-earlier.csv`` (``runs/signoff.rst``).

Release 1.8 run
---------------

Release 1.8 takes its figures from one run on a clean clone of commit ``ea55e54``, with an
empty ``build/``: ``make -j2 THREADS=4 spare-layouts`` (951 s) built every level from
synthesis through the flow, the ECO stage and the spare stage, then ``make -j2 signoff
THREADS=4 SIGNOFF_ARGS=--release`` (2,924 s) signed off ``trex_bank_r18`` and
``trex_engine_r18`` side by side, then ``trex_r18``, and ran the project's checks on the
same layouts, and ``make handoff`` gathered the hand-off. All three ended with exit
status 0 (18:56 to 20:00 by the machine's clock), beside a CI run on another clean clone
of the same commit. Every level's final DEF equals the working build's, and the bank's
equals release 1.7's. Closing lines (log kept outside the repository)::

    SIGNOFF PASS trex_bank_r18: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_r18: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_r18: 33 passed; not applicable: antenna
    RESET CHECK PASS
    targets: PASS
    flat: PASS timing
    flat: PASS clock
    SCAN PASS: 2 chains, 8440 cycles      (bank)
    SCAN PASS: 2 chains, 16256 cycles     (engine)
    SCAN PASS: 6 chains, 32488 cycles     (top)
    ACCESS PASS
    PASS tb_sram_gate
    margins: PASS sram

Every ``record`` check passed (17 of 17 figures at each level, against the record of
``runs/repair-release-1.8.rst``, section 4), and every ``rebuilt`` check (9 of 9 at each
level) found the committed views equal to those just built. ``trex_r18``'s goals passed
(306 cells added, none removed, moved or resized, 76.96 mW against 80), and its faults,
9 of 9, include the two planted only at a release. Figures: setup +26.9, +24.3 and
+19.1 ps and hold +5.6, +2.9 and +8.5 ps (bank, engine, top); flat setup +19.1 ps at SS,
hold +20.3 ps at SS and +2.9 ps at FF in functional mode, +7.3 ps at FF in shift; latest
sink 449.9 ps at SS, spread 29.8, 23.2 and 23.3 ps at SS, TT and FF, 87.5 ps at SS from
the earliest derated arrival; station hold at FF at least +131.7 ps (request) and
+19.0 ps (response); SRAM margin 13.8%; power 12.26 mW a bank, 14.54 mW the engine and
76.96 mW the subsystem at TT; IR drop 0.20%, 0.18% and 0.62%; mutants 27 and 18 (bank),
27 and 19 (engine), 30 and 15 (top). The flat timing, clock and SRAM margin reports equal
the working build's.

Serial ``make signoff`` on a clean checkout
-------------------------------------------

A plain ``make signoff`` (one job, the default ``THREADS=4``, no ``SIGNOFF_ARGS``) on a
clean clone of commit ``74a8fb5``, with an empty ``build/`` and an empty ``HOME``, built
every level from synthesis through the flow, the ECO stage and the spare stage, signed
off ``trex_engine_r18``, ``trex_bank_r18`` and ``trex_r18`` in that order and ran the
project's checks, with exit status 0 in 7,190 s (15:57 to 17:57 by the machine's clock,
beside other runs); ``make handoff`` then ended with exit status 0. An earlier run of
the same command on a clean clone of ``57fd6ee``, the commit before, ended the same way
in 7,899 s. Closing lines (log kept outside the repository)::

    SIGNOFF PASS trex_engine_r18: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_bank_r18: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_r18: 33 passed; not applicable: antenna
    flat: PASS timing
    flat: PASS clock
    targets: PASS
    SCAN PASS: 2 chains, 8440 cycles      (bank)
    SCAN PASS: 2 chains, 16256 cycles     (engine)
    SCAN PASS: 6 chains, 32488 cycles     (top)
    RESET CHECK PASS
    ACCESS PASS
    margins: PASS sram
    PASS tb_sram_gate

Each level's ``record`` check passed 17 of 17 against ``runs/signoff.csv`` and its
``rebuilt`` check 9 of 9; the top's faults passed 7 of 7 (the two planted only at a
release are not planted without ``--release``). Both runs' final DEFs of every level are
byte-equal to each other and to those of a ``make -j2 THREADS=4 spare-layouts`` in the
working build, and setup, hold and power of every level equal those of the release 1.8
run above (+26.9, +24.3, +19.1 ps; +5.6, +2.9, +8.5 ps; 12.26, 14.54, 76.96 mW). The
flat timing, clock, targets and SRAM margin reports of the two runs are equal.

After ``23efe34``, which leaves the folder to the ECO's start extraction alone, a plain
``make spare-layouts`` (one job) on a clean clone of that commit built every level with
exit status 0 in 2,137 s, and its final DEFs are byte-equal to those above; sign-off was
not run again on that clone.

Release 1.7 run
---------------

Release 1.7 takes its figures from one run on a clean clone of commit ``bacec01``, with an
empty ``build/``: ``make -j2 THREADS=4 spare-layouts`` (674 s) built every level from
synthesis through the flow, the ECO stage and the spare stage, then ``make -j2 signoff
THREADS=4 SIGNOFF_ARGS=--release`` (2,070 s) signed off ``trex_bank_r17`` and
``trex_engine_r17`` side by side, then ``trex_r17``, and ran the project's checks on the
same layouts, and ``make handoff`` gathered the hand-off. All three ended with exit
status 0 (10:03 to 11:35 by the machine's clock). Every level's final DEF equals the
working build's, and the bank's equals release 1.6's. Closing lines (log kept outside
the repository)::

    SIGNOFF PASS trex_bank_r17: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_r17: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_r17: 33 passed; not applicable: antenna
    flat: PASS timing
    flat: PASS clock
    targets: PASS
    SCAN PASS: 2 chains, 8440 cycles      (bank)
    SCAN PASS: 2 chains, 16108 cycles     (engine)
    SCAN PASS: 6 chains, 32188 cycles     (top)
    RESET CHECK PASS
    ACCESS PASS
    PASS tb_sram_gate
    margins: PASS sram

Every ``record`` check passed (17 of 17 figures at each level, against the record of
``runs/repair-release-1.7.rst``, section 3), and every ``rebuilt`` check found the
committed views equal to those just built. ``trex_r17``'s goals passed (306 cells added,
none removed, moved or resized, 76.68 mW against 80), and its faults, 9 of 9, include the
two planted only at a release. Figures: setup +26.9, +20.4 and +35.5 ps and hold +5.6,
+3.9 and +4.5 ps (bank, engine, top); flat setup +20.4 ps at SS, hold +22.1 ps at SS and
+3.9 ps at FF in both modes; latest sink 447.0 ps at SS, spread 36.3, 34.5 and 33.9 ps at
SS, TT and FF, 89.6 ps at SS from the earliest derated arrival; station hold at FF at
least +132.4 ps (request) and +22.1 ps (response); SRAM margin 10.2%; power 12.26 mW a
bank, 14.35 mW the engine and 76.68 mW the subsystem at TT; IR drop 0.20%, 0.18% and
0.69%; mutants 27 and 18 (bank), 28 and 19 (engine), 29 and 14 (top). The flat timing,
clock and SRAM margin reports equal the working build's.

The run was made again on another machine, on a clean clone of commit ``f37c06c`` (later
commits change the directed testbench, records and documents only) with an empty
``build/``: ``make -j2 THREADS=4 spare-layouts`` (563 s), ``make -j2 signoff THREADS=4
SIGNOFF_ARGS=--release`` (2,117 s) and ``make handoff``, all with exit status 0 (12:14 to
12:59 by the machine's clock). It gave the same closing lines, every ``record`` and
``rebuilt`` check passed again, and the sign-off figures, the flat timing table and the
clock report read the same values as above.

Commit ``0113562`` moves the procedures ``output_slew`` and ``electrical_violations`` of
the ECO and spare stages into ``flow/eco_common.tcl``. In the build of the run above, the
ECO, spare and spare-hold stages ran again (``make -j2 THREADS=4 spare-layouts``, 415 s)
and gave byte-equal DEF, netlist, GDS, LEF and Liberty files at every level (112 of 112
by SHA-256). ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release`` on them (1,965 s,
exit status 0) gave the same closing lines and figures.

Release 1.6 run
---------------

Release 1.6 takes its figures from one run on a clean clone of commit ``b5a35a2``:
``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release``. Before it, ``make -j2 THREADS=4
spare-layouts`` had built every level from synthesis through the flow, the ECO stage and
the spare stage in that clone's empty ``build/``, at commit ``71d8cd1``, whose layout
inputs equal ``b5a35a2``'s (the pull to ``b5a35a2`` redid no stage, and the DEFs equal the
working build's). The run signs off ``trex_bank_r16`` and ``trex_engine_r16`` side by
side, then ``trex_r16``, with ``signoff run --release``, and runs the project's checks on
the same layouts. It ended with exit status 0 after about 46 minutes (06:36 to 07:23 by the
machine's clock), beside the working build's own project checks.
Closing lines (log kept outside the repository)::

    SIGNOFF PASS trex_bank_r16: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_r16: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_r16: 33 passed; not applicable: antenna
    RESET CHECK PASS
    targets: PASS
    flat: PASS timing
    flat: PASS clock
    SCAN PASS: 2 chains, 8440 cycles      (bank)
    SCAN PASS: 2 chains, 16088 cycles     (engine)
    SCAN PASS: 6 chains, 32148 cycles     (top)
    ACCESS PASS
    PASS tb_sram_gate
    margins: PASS sram

Every ``record`` check passed (17 of 17 figures at each level), and every ``rebuilt``
check found the committed views in ``views/`` equal to those just built. ``trex_r16``'s
goals passed (306 cells added, none removed or moved, 48 resized against 48, 76.62 mW
against 80), and its faults, 9 of 9, include the two planted only at a release. Figures of
this run: setup +26.9, +28.0 and +13.0 ps and hold +5.6, +3.4 and +0.8 ps (bank, engine,
top); flat setup +19.2 ps at SS, hold +12.6 ps at SS and +1.5 ps at FF, +1.2 ps at FF in
shift mode (``build/flat/timing.txt``); insertion 438.1 ps at SS, spread 46.9 ps at SS,
33.8 ps at TT and 27.0 ps at FF, 101.6 ps at SS from the earliest derated arrival; station
hold at FF at least +128.5 ps (request) and +16.6 ps (response) (``build/flat/clock.txt``);
SRAM margin 14.7%, set by the engine's context SRAM at FF (``build/margins/sram.txt``);
power 12.26 mW a bank, 14.34 mW the engine and 76.62 mW for the subsystem at TT; IR drop
0.20%, 0.18% and 0.80%; mutants 27 and 18 (bank), 28 and 19 (engine), 30 and 14 (top) of
30 and of 20 in control logic. Every figure equals the working build's on the same
layouts.

``make handoff`` first stopped at once in that clone: the check of the flat reports that
release 1.6 added had a shell syntax error. Mended (commit after ``b5a35a2``), it gathered
every level's files with their IR reports and the flat timing and clock reports (exit 0),
and it was seen to fail with a flat timing report whose last line was not a PASS and with
a clock report older than the top's GDS.

The record that the run compared against came from ``make -j2 signoff THREADS=4
SIGNOFF_ARGS=--record`` in the working build on the same layouts (commit ``b5a35a2``):
SIGNOFF PASS for both partitions, and for the top every check but its goal on resized
cells (48 against the 1 that release 1.5's run had needed) and the two pending rows of the
first run, which nothing failed any more; the goal now allows 48, with the reason, and the
rows went. The project's checks passed in that build too (flat timing, clock report,
targets, scan, reset, access, SRAM margin, wrapper test).

The first release run of release 1.6 (a clean clone of commit ``660776b``, one of the
commits that were not kept, see ``runs/repair-release-1.6.rst``) gave SIGNOFF PASS for
``trex_bank_r16`` (31; setup +25.7 ps, hold +4.0 ps, 12.40 mW, IR 0.27%) and
``trex_engine_r16`` (31; +28.0 and +3.4 ps, 14.34 mW, IR 0.18%), and SIGNOFF FAIL for
``trex_r16``: the clean runs of its two flat faults failed, and its recorded power
(13.49 mW, from a record run without the levels check) was not the 77.43 mW measured. The
project's checks then gave flat hold -54.5 ps at SS and -37.7 ps at FF (``trk_in`` into
``u_track_input``), flat setup -41.1 ps (``res_out_data``), a clock spread of 147.3 ps at
SS and 106.8 ps at TT, and an SRAM margin that failed at the top; targets, scan, reset,
access and the wrapper test passed. The causes and the repairs are in
``runs/repair-release-1.6.rst``, section 2.

Release 1.5 run
---------------

Release 1.5 takes its figures from one run on a clean clone of commit ``6034289`` with an
empty ``build/``: ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release``, which builds
release 1.1's databases from synthesis, runs the release 1.2 ECO, the spare stage of
release 1.3, the metal-only stage of release 1.4 and the gate stage of
``runs/power-release-1.5.rst`` on those, signs off ``trex_bank_r15``, ``trex_engine_r13``
(side by side) and then ``trex_r15`` with ``signoff run --release``, and runs the
project's checks, the wrapper's unit test, the bank's port arcs and the mask list on the
release 1.5 layouts. It ended with exit status 0 after 1 h 42 min 46 s (6,166 s), beside
``make signoff-1.4`` and a CI run in other checkouts. Closing lines (log kept outside the
repository)::

    SIGNOFF PASS trex_bank_r15: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_r13: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_r15: 33 passed; not applicable: antenna
    RESET CHECK PASS
    targets: PASS
    flat: PASS timing
    flat: PASS clock
    SCAN PASS: 2 chains, 8516 cycles      (bank)
    SCAN PASS: 2 chains, 15976 cycles     (engine)
    SCAN PASS: 6 chains, 31924 cycles     (top)
    ACCESS PASS
    PASS tb_sram_gate
    port_arcs: PASS every arc within 2.0 ps (largest change 1.30 ps)
    MASKS PASS: 229 cells compared, trex_bank changed as listed, every other cell equal
    margins: PASS sram

Every ``record`` check passed (17 of 17 figures at each run), and every ``rebuilt`` check
found the committed views in ``views/`` equal to those just built. ``trex_bank_r15``'s
goals passed (11 cells added, 4 removed, none moved, hold +4.5 ps against +3.491, 12.59 mW
against 14.0), and so did ``trex_r15``'s (no cell added, removed, moved or resized, hold
+6.2 ps against +4.176, 71.73 mW against 80). ``trex_r15``'s faults, 9 of 9, include the
two planted only at a release. Figures of this run: setup +33.2, +20.5 and +118.8 ps and
hold +4.5, +3.1 and +6.2 ps (bank, engine, top); flat setup +20.6 ps and hold +3.9 ps (FF)
(``build/flat/timing.txt``); insertion 456.2 ps at SS, skew 48.3 ps, station hold +69.3 ps
(request) and +40.6 ps (response) at FF (``build/flat/clock.txt``); SRAM margin 14.8%
(``build/margins/sram.txt``); power 12.59 mW a bank and 71.73 mW for the subsystem at TT;
IR drop 0.32%, 0.18% and 0.52%. The reset check and the access test ran on release 1.5's
RTL. Every figure equals the working build's of ``runs/power-release-1.5.rst``.

``make handoff`` then ran twice in the same clone (3.6 s each, no layout or synthesis
tool run), and every text view that it gathered equals the one committed in ``views/``.

``make signoff-1.4 THREADS=4 SIGNOFF_ARGS="--release -j 3"`` ran in the working build at
``254be2b``, with release 1.4's views now read from ``views/1.4/``: SIGNOFF PASS
``trex_engine_r13`` (31), ``trex_bank_r13`` (31) and ``trex_r14`` (33, faults 9 of 9,
record 17/17). Its project checks on ``build/r14`` (``PENDING=runs/pending-1.4``, release
1.4's RTL) were still running when the session ended and have no result here; on the same
layouts they passed at ``af48dd0``.

On a new build machine, at ``733b51e``, the layouts of every release were rebuilt from
synthesis in the working build (9 min 55 s, ``make -j3 THREADS=4``) and copied into three
other checkouts, where ``make -j2 signoff-1.1``, ``signoff-1.2``, ``signoff-1.3`` and
``signoff-1.4`` were started at once. Seven sign-off runs then ran side by side, more than
the machine's 48 GB held: the kernel's log shows sign-off and layout processes killed for
want of memory, and every run ended with SIGNOFF FAIL on checks that had not run (for
example ``record``: "7 recorded figures were not measured"). These runs judged nothing
and give no figure; the state of ``make signoff-1.1`` to ``make signoff-1.4`` is the one
given above.

Five clean runs came before this one. The first (``1757538``) stopped at once: release
1.4's top extraction had no rule, which ``2cd3be6`` added. The others were stopped by hand
when the working build showed a fault that their commit carried: the reset wire's slew
(``2cd3be6``), the first port-arc comparison (``932809f``), views not committed with the
new layout (``a34a877``) and the bank's hold under its floor (``c86d325``).

Release 1.4 run
---------------

Release 1.4 takes its figures from one run on a clean clone of commit ``af48dd0`` with an
empty ``build/``: ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release``, which builds
release 1.1's databases from synthesis, runs the release 1.2 ECO, the spare stage of
release 1.3 and the metal-only stage of ``runs/eco-release-1.4.rst`` on those, signs off
``trex_bank_r13``, ``trex_engine_r13`` (side by side) and then ``trex_r14`` with ``signoff
run --release``, and runs the project's checks and the mask list on the release 1.4
layouts. It ended with exit status 0 after 1 h 51 min 13 s (6,673 s), beside sign-off
runs of releases 1.1 and 1.3 in ``/work/main``'s working build. Closing lines (log kept
outside the repository)::

    SIGNOFF PASS trex_bank_r13: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_r13: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       9 of 9 items passed, 465 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trex_r14: 33 passed; not applicable: antenna
    RESET CHECK PASS
    targets: PASS
    flat: PASS timing
    flat: PASS clock
    SCAN PASS: 2 chains, 8516 cycles      (bank)
    SCAN PASS: 2 chains, 15976 cycles     (engine)
    SCAN PASS: 6 chains, 31924 cycles     (top)
    ACCESS PASS
    MASKS PASS: 12 layers differ, all metal, via or fill
    margins: PASS sram

Every ``record`` check passed (17 of 17 figures at each run), and every ``rebuilt`` check
found the committed views in ``views/`` equal to those just built. ``trex_r14``'s
``frozen`` check found no change to ports, pins, pin order, outline, clock tree,
placement or base layers, and its goals passed: no cell added, removed, moved or
resized, 36 nets routed again, hold +6.2 ps against +4.176. Its faults, 9 of 9, include
the two planted only at a release. Figures of this run: setup +33.2, +20.5 and +118.8 ps
and hold +3.6, +3.1 and +6.2 ps (bank, engine, top); flat setup +20.6 ps and hold +3.6 ps
(FF) (``build/flat/timing.txt``); insertion 437.8 ps at SS, skew 29.9 ps
(``build/flat/clock.txt``); SRAM margin 14.8% (``build/margins/sram.txt``); top power
109.4 mW at TT, IR drop 0.41%, 0.18% and 0.70%; twelve masks changed, M2 to M7 and V1 to
V6 (``build/masks/layers.txt``). The reset check and the access test ran on release
1.4's RTL.

The first clean run, at ``c13b98f``, gave the same three SIGNOFF PASS and then stopped at
the mask list: a build of release 1.4 alone never streamed release 1.3's top GDS, which
``make masks`` read without naming it. ``af48dd0`` makes both GDS files prerequisites.

``make handoff`` then ran twice in the release run's checkout, 5.1 s and 4.8 s. It ran no
layout stage and no tool, and the text views that it gathered, the spare lists among
them, equal those in ``views/``.

Earlier releases on the same machine, in the working build of ``/work/main``'s checkout:

- ``make -j2 signoff-trex_r13 LAYOUTS=build/spare SIGNOFF_ARGS="-j 3"`` (the three
  configurations of ``make signoff-1.3``) at ``af48dd0``: ``SIGNOFF PASS trex_bank_r13``
  and ``trex_engine_r13`` (31 checks each) and ``SIGNOFF PASS trex_r13`` (33, its faults 7
  of 7; the two faults planted only at a release were not run), record 17 of 17 each,
  the views compared being those now in ``views/1.3/``. Then release 1.3's project checks
  (``LAYOUTS=build/spare PENDING=runs/pending-1.3 RELEASE_DESIGN=design.json``): flat
  PASS timing and clock, ``targets: PASS``, ``SCAN PASS`` at every level, ``RESET CHECK
  PASS``, ``ACCESS PASS`` and ``margins: PASS sram`` (14.8%).
- ``make -j2 signoff-trex_eco LAYOUTS=build/eco`` at ``ffd34ff`` and release 1.2's project
  checks at ``af48dd0`` (``PENDING=runs/pending-1.2 RELEASE_DESIGN=design.json``):
  ``SIGNOFF PASS`` for ``trex_bank_eco``, ``trex_engine_eco`` (31 each) and ``trex_eco``
  (33, faults 7 of 7), record 17 of 17 each; flat PASS (+20.1 and +3.5 ps), clock PASS,
  ``targets: PASS``, ``SCAN PASS`` at every level, ``RESET CHECK PASS``, ``ACCESS PASS``
  and ``margins: PASS sram`` (10.2%).
- Release 1.1's project checks on its own layouts (``make flat-timing clock-report
  check-targets scan-sim reset-check access LAYOUTS=build PENDING=runs/pending-1.1`` with
  the base RTL), at ``7c691f5``: ``flat: PASS timing`` (setup +20.2 ps, hold +1.6 ps at FF),
  ``flat: PASS clock`` (433.9 ps, skew 26.2 ps), ``targets: OPEN 1 listed in
  runs/pending-1.1, the rest pass`` (the bank at 54.2%), ``SCAN PASS`` at every level,
  ``RESET CHECK PASS`` and ``ACCESS PASS``, in 9 min 47 s. The three release 1.1
  configurations (``make -j2 signoff-trex LAYOUTS=build SIGNOFF_ARGS="-j 3"`` at ``51b3ab0``):
  ``SIGNOFF PASS trex_bank`` and ``SIGNOFF PASS trex_engine`` (29 checks each) and
  ``SIGNOFF PASS trex`` (32, its faults 7 of 7; the two faults planted only at a release
  were not run), record 17 of 17 each.

Release 1.3 run
---------------

Release 1.3 takes its figures from one run on a clean clone of commit ``8e34e47`` with an
empty ``build/``: ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release``, which builds
release 1.1's databases from synthesis, runs the release 1.2 ECO on them and the spare
stage of ``runs/spare-release-1.3.rst`` on those, signs off the three release 1.3
configurations with ``signoff run --release`` (partitions first, side by side) and then
runs the project's checks on the release 1.3 layouts. It ended with exit status 0 after 2 h 0 min 47 s (7,247 s), beside ``make signoff-1.2`` and ``make signoff-1.1`` runs in another checkout.
Closing lines (log kept outside the repository)::

    SIGNOFF PASS trex_bank_r13: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_r13: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       9 of 9 items passed, 546 s
    SIGNOFF PASS trex_r13: 33 passed; not applicable: antenna
    RESET CHECK PASS
    targets: PASS
    flat: PASS timing
    flat: PASS clock
    SCAN PASS: 2 chains, 8516 cycles      (bank)
    SCAN PASS: 2 chains, 15976 cycles     (engine)
    SCAN PASS: 6 chains, 31924 cycles     (top)
    ACCESS PASS
    margins: PASS sram

Every ``record`` check passed (17 of 17 figures at each of the three runs): the
clean build reproduces the figures of the ``--record`` runs in ``runs/signoff.csv``, and
every ``rebuilt`` check found the committed views in ``views/`` equal to those just built.
The top's faults, 9 of 9, include the two planted only at a release (flat timing and the
clock report, on the release 1.3 layouts). Figures of this run: setup +33.2, +20.5 and
+118.8 ps and hold +3.6, +3.1 and +6.1 ps (bank, engine, top); flat setup +20.6 ps and
hold +3.6 ps (FF) (``build/flat/timing.txt``); insertion 437.8 ps at SS, skew 29.9 ps
(``build/flat/clock.txt``); utilization 53.9% in both partitions
(``build/flat/targets.txt``); SRAM margin 14.8% (the engine's context SRAM at FF, hold; 67.5% in the banks; ``build/margins/sram.txt``); top power 109.4 mW at TT, IR drop 0.41%,
0.18% and 0.70%.

Earlier releases on the same machine, in the working build of ``/work/main``'s checkout
(the layouts of releases 1.1 and 1.2 are built by the same unchanged stages and ECO
scripts, and the release run above rebuilt them on its way):

- ``make -j2 signoff-1.2 THREADS=4`` at ``f228ba9`` gave ``SIGNOFF PASS trex_bank_eco``
  and ``SIGNOFF PASS trex_engine_eco`` (31 checks each) and ``SIGNOFF PASS trex_eco`` (33,
  its faults 7 of 7; the two faults that are planted only at a release were not run, as
  the run had no ``--release``), every record check 17 of 17 figures equal to release
  1.2's rows, and then ``targets: PASS`` against ``runs/pending-1.2``, ``flat: PASS
  timing``, ``flat: PASS clock``, ``SCAN PASS`` at every level, ``RESET CHECK PASS``,
  ``ACCESS PASS`` and ``margins: PASS sram`` (10.2%, as recorded). The views it compared
  are those now in ``views/1.2/``. It took about 99 min beside the other runs.
- ``make signoff-trex LAYOUTS=build THREADS=4``, the three release 1.1 configurations of
  ``make signoff-1.1``, at ``8e34e47``, gave ``SIGNOFF PASS trex_engine`` and ``SIGNOFF PASS
  trex_bank`` (29 checks each) and ``SIGNOFF PASS trex`` (32, its faults 7 of 7, the
  ``bank_pin_on_m6`` fault among them, which had failed since release 1.2), each record
  check 17 of 17; then ``make check-targets LAYOUTS=build PENDING=runs/pending-1.1``
  gave ``targets: OPEN 1 listed in runs/pending-1.1, the rest pass`` (release 1.1's bank
  at 54.2%). The rest of ``make signoff-1.1`` (flat timing, clock report, scan shift,
  reset check, access test on release 1.1's layouts) was not run this time; it last
  passed in the rebuild on the new machine below.

``make handoff`` then ran twice in the release run's checkout, 4.6 s and 4.1 s, and ran no
layout stage and no tool; it gathered each level's list of spares (``LEVEL.spares.csv``)
with the other files, and the text views that it gathered equal those in ``views/``.
CI (``make ci``) ran on clean clones of ``f228ba9`` and ``7709913`` with an empty
``HOME``: ``10 passed, 0 failed``, the second in 19 min 34 s, beside the release run.

Release 1.2 run
---------------

Release 1.2 takes its figures from one run on a clean clone of commit ``6f738ef`` with an
empty ``build/``: ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release``, which builds
release 1.1's databases from synthesis, runs the ECO of ``runs/eco-release-1.2.rst`` on
them, signs off the three ECO configurations with ``signoff run --release`` (partitions
first, side by side) and then runs the project's checks on the ECO'd layouts. It ended
with exit status 0 after 51 min 9 s. Its log stood on the build machine, which has since
been replaced; what it showed, as noted when it ended:

- ``SIGNOFF PASS trex_bank_eco`` (31 checks passed, the record check 17 of 17 figures),
  ``SIGNOFF PASS trex_engine_eco`` (31 passed) and ``SIGNOFF PASS trex_eco`` (33 passed,
  its faults 9 of 9, the three release faults among them);
- ``flat: PASS timing``, ``flat: PASS clock``, ``targets: PASS``, ``SCAN PASS`` (6 chains,
  the longest 31,924 cycles), ``RESET CHECK PASS``, ``ACCESS PASS`` and the SRAM margin
  passing at every level (10.2%, the engine's context SRAM at FF);
- the final DEFs of all three levels byte-equal to those of the working build that the
  ``--record`` runs of ``runs/signoff.rst`` read, and the 15 rows of ``runs/signoff.csv``
  of each ECO configuration equal to the figures of this run.

``make handoff`` then ran twice on the same build, 1.6 s each, and ran no layout stage
and no tool: the pin order file is no longer taken for stale (item 6 of the ECO,
``runs/eco-release-1.2.rst``). The 24 text views that it gathered equal those in
``views/``.

Release 1.1's configurations stay runnable on the databases that ``make signoff`` builds.
``make signoff-1.1`` on a clean clone of ``56317fa`` (which adds to ``6f738ef`` records, documents,
the rule that draws the layout pictures, and takes the SRAM margin's row out of
``tb/pending``) gave ``SIGNOFF PASS trex_engine`` and
``SIGNOFF PASS trex_bank``, 29 checks each, with the record check finding their figures
equal to release 1.1's rows of ``runs/signoff.csv``: the stages of ``flow/flow.mk`` still
build release 1.1 exactly. That run's top was still running when its machine was
replaced; see "Rebuild on a new machine" below.

CI (``make ci``) ran on a clean clone of ``56317fa`` with an empty ``HOME``:
``10 passed, 0 failed`` in 13 min 51 s.

Rebuild on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced after the release run. On the new machine, with an empty
``build/`` and the checkout at ``34897c9`` (``6f738ef`` with records and documents), ``make
-j2 signoff THREADS=4`` rebuilt release 1.1 from synthesis, ran the ECO and signed it off
in about 78 min (CI ran beside it for 17 of them); ``make -j2 signoff-1.1 THREADS=4``
then ran release 1.1's configurations on the same build in about 44 min. Closing lines
(log kept outside the repository)::

    SIGNOFF PASS trex_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trex_engine_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       7 of 7 items passed, 117 s
    SIGNOFF PASS trex_eco: 33 passed; not applicable: antenna
    RESET CHECK PASS
    targets: PASS
    flat: PASS timing
    flat: PASS clock
    SCAN PASS: 2 chains, 8516 cycles      (bank)
    SCAN PASS: 2 chains, 15976 cycles     (engine)
    SCAN PASS: 6 chains, 31924 cycles     (top)
    ACCESS PASS
    margins: PASS sram
    SIGNOFF PASS trex_bank: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS trex_engine: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    ERROR faults       6 of 7 items passed, 99 s
    SIGNOFF FAIL trex (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna

Every ``record`` check passed (17 of 17 figures at each of the six runs) and every
``rebuilt`` check found the committed text views equal to those just built: the new
machine builds both releases with the recorded figures. The SRAM margin came out at
10.2% again (engine and top at FF, hold, ``build/margins/sram.txt``).

Release 1.1's top configuration fails one fault only: its ``bank_pin_on_m6`` fault runs
``make check-targets LAYOUTS=build`` on the unplanted layouts first, and that reports
release 1.1's bank at 54.2% as a miss, since the utilization row has left ``tb/pending``
with release 1.2. Its 17 recorded figures are equal, and so is every other check. The
release 1.1 configurations stay runnable and rebuild release 1.1 exactly; its top no
longer gives SIGNOFF PASS on its own, because ``tb/pending`` lists only what is open now.

``make handoff`` then ran twice, 3.3 s and 2.9 s, and ran no layout stage and no tool;
the 24 text views in ``views/`` equal those under ``build/eco/views``.
CI (``make ci``) on a clean clone of ``34897c9`` with an empty ``HOME``: ``10 passed,
0 failed`` in 17 min 20 s, beside the sign-off run.

Release 1.1 run
---------------

Release 1.1 takes its figures from one run on a clean clone of commit ``b98e23b`` with an
empty ``build/``: ``make signoff`` and then ``make handoff``, on 4 threads, one stage after
another. ``make signoff`` took 44 min 5 s and ended with every sign-off run at SIGNOFF
PASS and every project check passing, the bank's utilization open as ``tb/pending``
lists it; ``make handoff`` took 29 s and gathered the files of all three levels under
``build/handoff``.

The run rebuilt every level from synthesis, and the layouts came out the same as those
signed off with ``--record`` (flow ``d1eeef9``, ``runs/signoff.rst``): sign-off's ``rebuilt``
check found the committed text views equal to the ones just built, its ``record`` check
found all 17 main figures of every level within 2% of ``runs/signoff.csv``, and the 24
text views that ``make handoff`` gathered equal those in ``views/``. Closing lines::

    SIGNOFF PASS trex_engine: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS trex_bank: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS trex: 32 passed; not applicable: frozen, antenna
    flat: PASS timing
    flat: PASS clock
    targets: OPEN utilization bank routed at 54.2% against the band of 50 to 54% (tb/pending, targets:utilization:bank)
    targets: OPEN 1 listed in tb/pending, the rest pass
    SCAN PASS: 6 chains, 31924 cycles
    RESET CHECK PASS
    ACCESS PASS

Stage times from ``runs/release-1.1-times.csv`` (``scripts/stage_times.py``): synthesis 21 s
for the three levels; the engine's layout to GDS 2 min, its views 29 s and its sign-off
10 min 8 s; the bank's layout 67 s, views 7 s, sign-off 7 min 25 s; the top's layout 61 s,
views 10 s, sign-off 16 min 9 s; flat timing 2 min 26 s, clock report 1 min 58 s, layout
targets 7 s, scan shift simulation 18 s. ``make handoff`` ran the floorplan stage of each
level again before it rebuilt the text views, for 21 s: the text views depend on the
floorplan's pin order file, and make took that file for stale although nothing it is
made from had changed. We have not found why. The layouts were not touched, and the
views came out equal to those committed.

Release bars
~~~~~~~~~~~~

After the run, ``signoff run --release`` ran on every level of the same build, partitions
first, which also plants the faults marked for a release (the flat timing and clock
report faults). Every level passed with nothing open and nothing left unrun; the
utilization row of ``tb/pending`` is the project's own and names no sign-off check::

    SIGNOFF PASS trex_engine: 29 passed; not applicable: frozen, antenna, levels, goals, faults   (11 min 34 s)
    SIGNOFF PASS trex_bank: 29 passed; not applicable: frozen, antenna, levels, goals, faults     (8 min 6 s)
    PASS  faults       9 of 9 items passed, 281 s
    SIGNOFF PASS trex: 32 passed; not applicable: frozen, antenna                                 (18 min 52 s)

Continuous integration (``make ci``) ran on clean clones with an empty ``HOME``:
``10 passed, 0 failed`` on ``b98e23b`` in 12 min 36 s, beside the release run, and on
``cc0af7a`` in 12 min 21 s, beside the release bars.

Release 1.0 run
---------------

Release 1.0 takes its figures from one run on a clean clone of commit ``6be0ad8`` with an
empty ``build/``: ``make signoff`` and then ``make handoff``, on 4 threads, one stage after
another. ``make signoff`` took 44 min 1 s and ended with every sign-off run at SIGNOFF PASS
and every project check passing; ``make handoff`` took 2.3 s and gathered the views of all
three levels under ``build/handoff``.

The run rebuilt every level from synthesis, and the layouts came out the same as those of
flow ``b23cf26``: sign-off's ``rebuilt`` check found the committed text views in ``views/``
equal to the ones just built at every level, and its ``record`` check found all 17 main
figures of every level within 2% of ``runs/signoff.csv`` (every figure equal). Closing
lines::

    SIGNOFF PASS trex_engine: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS trex_bank: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS trex: 32 passed; not applicable: frozen, antenna
    flat: PASS timing
    flat: PASS clock
    targets: PASS
    SCAN PASS: 6 chains, 32924 cycles
    RESET CHECK PASS
    ACCESS PASS

Stage times
~~~~~~~~~~~

``scripts/stage_times.py`` takes each stage's time from the dates of its last output, so
a stage counts from the output before it (``runs/release-times.csv``). Make builds the
engine and signs it off before it lays out the bank, because the top's sign-off lists the
engine first. The last row also holds the reset check and the access test, which leave
no file of their own.

=============================== ============ =============================== ============
stage                           time         stage                           time
=============================== ============ =============================== ============
synthesis, three levels         19 s         engine sign-off                 9 min 11 s
engine layout to GDS            62 s         bank sign-off                   7 min 56 s
bank layout to GDS              96 s         top sign-off                    16 min 25 s
top layout to GDS               53 s         flat timing                     2 min 27 s
timing and text views           51 s         clock report                    2 min 30 s
                                             layout targets                  9 s
                                             scan shift simulation           26 s
                                             reset check, access, hand-off   20 s
=============================== ============ =============================== ============

Release bars
~~~~~~~~~~~~

After the run, ``signoff run --release`` ran on every level of the same build, partitions
first, which also plants the faults marked for a release (the flat timing and clock
report faults). Every level passed with nothing open and nothing left unrun::

    SIGNOFF PASS trex_engine: 29 passed; not applicable: frozen, antenna, levels, goals, faults   (11 min 11 s)
    SIGNOFF PASS trex_bank: 29 passed; not applicable: frozen, antenna, levels, goals, faults     (6 min 43 s)
    PASS  faults       9 of 9 items passed, 279 s
    SIGNOFF PASS trex: 32 passed; not applicable: frozen, antenna                                 (19 min 26 s)

The top's nine faults are the six that plant a bad input for each of the project's own
checks and the three review-case faults of ``doc/design_review.rst`` (S4 to S6), each
caught by the bench. The partitions list no fault of their own: the bank's and the
engine's RTL faults are planted through the top's bench, which runs them in place.

Continuous integration (``make ci``) ran on a clean clone of ``9c2df3d``, which differs from
``6be0ad8`` only in ``runs/``, with an empty ``HOME``: ``10 passed, 0 failed`` in 11 min
38 s, while the release bars ran beside it.
