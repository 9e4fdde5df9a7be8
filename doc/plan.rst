Gopalganj-TREX design plan
==========================

Gopalganj-TREX carries the trigger tracks of one endcap sector through eight
calorimeter layers. At every layer a track is predicted along a straight line with
process noise, the hits of its predicted bin are gated by chi-square, and the track is
updated with the nearest compatible hit. The x and y planes are decoupled, and every
quantity is 16-bit fixed point. An event arrives every 18 bunch crossings, which at
24 times the 40.08 MHz crossing rate is 432 cycles of ``clk`` (961.92 MHz, period
1039.58 ps). The chip carries six such subsystems, one for each sector.

The subsystem is built in ASAP7 as a top with two hardened partitions:

================ =============== ========================== =============== ========================
level            module          instances                  estimated cells SRAMs
================ =============== ========================== =============== ========================
top              ``trex``        one                        11,000 (own)    none
engine partition ``trex_engine`` ``u_engine``               24,000          one ``fakeram7_64x256``
bank partition   ``trex_bank``   ``u_bank0`` .. ``u_bank3`` 20,000 each     four ``fakeram_256x128``
================ =============== ========================== =============== ========================

As placed that is about 115,000 cells (55,000 unique) and 17 SRAMs. The ports, records
and the cycle rules seen at them are specified in the interface document
(``interface.rst``); this plan gives the schedule, the arithmetic, the units and the
physical plan behind them.

Event and track schedule
------------------------

We number events with 4 bits. ``hit_evt`` at edge ``H(N)`` opens window N. Each bank
layer has two buffers, selected by bit 0 of the event number, so event N fills its
buffer during window N, is gated from it during window N+1 while event N+1 fills the
other buffer, and the buffer is refilled by event N+2 from ``H(N+2)``.

- 24 tracks of 8 layers make 192 steps an event. At one step every 2 cycles they take
  384 of the 432 cycles.
- The engine keeps 12 tracks in flight in 12 slots. Slot s issues on the edges where
  the engine's cycle count is 2 s modulo 24, so each track steps exactly every 24
  cycles (the specification allows 32), and an event runs as two rounds of 12 tracks.
  Sixteen slots would give a 32-cycle cadence but need 2 x 8 x 32 = 512 cycles for 24
  tracks, more than the window.
- Fill close: at ``H(N+1)`` each bank layer queue keeps at most 15 hits of event N.
  They drain at one hit every 2 cycles behind the fixed path from the link to the bank
  (about 6 cycles), so every bank has written event N within 6 + 2 x 15 = 36 cycles
  of ``H(N+1)``. The top then raises the gate pulse of event N.
- The first issue of event N, T0, follows the gate pulse within one 24-cycle turn of
  the first free slot, and in normal traffic within 8 cycles, so T0 <= H(N+1) + 44.
- Admission deadline: a track is admitted only if its eighth step issues by
  H(N+1) + 426, so its first step must issue by H(N+1) + 258. The deadline counts
  from the pulse and not from T0, so a late first issue never pushes an event's reads
  past its buffer's refill. Two full rounds fit: the second round starts at
  T0 + 192 <= H(N+1) + 236.
- The last gate read of event N is 7 cycles after its last issue, at most
  H(N+1) + 433, which is one cycle after ``H(N+2)`` at the nominal spacing. Event
  N+2's first hit reaches the buffer later than that (the fill path is longer), and a
  request that arrives after the buffer has been reopened is answered stale. So a read
  never returns hits of another crossing.
- Requests carry the event number, and a bank answers stale when the buffer holds
  another event or is not closed yet. A late or misnumbered track is flagged and never
  gated against a neighbouring crossing.
- A track is returned late at once, without steps, when it misses the deadline, when
  its event is neither the one now gating (the event before the latest ``hit_evt``)
  nor the one now filling, and before the first ``hit_evt`` after reset. A track of the
  event now filling waits in the seed register until its gate pulse. This way a track
  of an event that was never opened (its pulse lost in a reset) cannot block the input
  and cannot wait 16 events for its number to come round again.
- The first issue of an event waits until no step of the previous event is left in the
  pipeline.

Arithmetic
----------

The arithmetic is exactly that of the reference model (``model/kalman.py``). Positions
count in units of a quarter of a hit coordinate, so the bin of a position is its top 4
bits, the same as the top 4 bits of a 14-bit hit coordinate.

=============== ======== ==================================== ==========================
quantity        format   unit                                 notes
=============== ======== ==================================== ==========================
``p``           u16      1 position unit                      hit ``h`` stands for 4 h
``t``           s16      2^-8 units per z unit                slope
``c00``         u16      1 unit^2                             position variance
``c01``         s16      2^-8 unit^2 per z unit               covariance
``c11``         u16      2^-16 unit^2 per z unit^2            slope variance
``DZ``          u16      Q8.8 z units                         layer distance
``dz2``         u16      2^-4 z unit^2                        ``min(DZ^2 >> 12, 65535)``
``Q``           u16      as ``c11``                           added to ``c11``
``R``, ``S``    u16      as ``c00``                           ``S`` is at least 1
``CUT``         u16      Q8.8                                 chi-square cut
=============== ======== ==================================== ==========================

Shifts below are arithmetic, ``sat`` clamps to the format's range, and each plane is
treated alike.

Predict, with ``F = [[1, DZ], [0, 1]]`` and process noise on the slope only::

    p'   = sat(p + (DZ * t >> 16))
    c01' = sat(c01 + (DZ * c11 >> 16))
    c00' = sat(c00 + (DZ * c01 >> 15) + (dz2 * c11 >> 20))
    c11' = sat(c11 + Q)
    S    = max(1, sat(c00' + R))

The four products of a plane are independent, so predict takes two register stages.
``dz2`` is formed when ``DZ`` is written, which keeps a second, dependent product out
of the recursion.

Gate, in the bank, for each stored hit ``(hx, hy)`` of the predicted bin::

    dx = 4 hx - x',   dy = 4 hy - y'
    N  = dx^2 S_y + dy^2 S_x
    pass when 256 N <= CUT * S_x * S_y

This is ``dx^2 / S_x + dy^2 / S_y <= CUT`` multiplied out, so the bank needs no
division. Since the hit lies in the predicted bin, ``|dx| < 4096`` and N fits in 41
bits. The passing hit of least N is taken; a tie goes to the hit stored first.

Reciprocal and gain, in the engine. S is normalized, ``S_n = S << l`` with ``l`` its
count of leading zeros, and ``m = min(2^31 / S_n, 65535)`` so that
``1/S = m * 2^(l - 31)``::

    k0 = min(c00' * m >> (15 - l), 65535)      # c00'/S in Q0.16
    k1 = sat(c01' * m >> (23 - l))             # c01'/S in c01 units per 2^8 unit^2

Update with a hit, ``r = 4 h - p'``::

    p''   = sat(p' + (k0 * r >> 16))
    t''   = sat(t  + (k1 * r >> 8))
    c00'' = c00' - (k0 * c00' >> 16)
    c01'' = sat(c01' - (k0 * c01' >> 16))
    c11'' = sat(c11' - (k1 * c01' >> 8))

Without a hit, or with a stale answer, the prediction is kept. The covariance update
needs only the prediction, so it runs while the gate request is out.

Engine recursion
~~~~~~~~~~~~~~~~

Edges count from a slot's issue. The recursion has no spare cycle.

====== ===================================================================
edge   step
====== ===================================================================
0      context SRAM read (even edges); a first step takes the seed register
1      track state registered
2, 3   predict, two-stage products
4      gate request in the engine's port register
5-17   normalize, reciprocal, gains and covariance update
18     gate response in the engine's port register (14-cycle access)
19-22  residual, gain times residual, state select
23     context SRAM write (odd edges); a last step sends its result instead
24     the slot's next read
====== ===================================================================

A context delay line carries the slot, layer and prediction for exactly the access
latency, and the response's slot tag is checked against it. A missing response or a
wrong tag counts as a stale answer. Seeds need no SRAM cycle, since a first step reads
the seed register and its write stores the updated state.

Gate access
~~~~~~~~~~~

====== ========================================================
cycles where
====== ========================================================
1      top request station at the crossbar centre
1      bank request port register
8      bank: buffer check and SRAM read, read data register,
       squares, products, cut test, nearest hit
1      bank response port register
2      top response station and matching stage
1      engine response port register
====== ========================================================

The four banks' ports meet at the crossbar centre, so every bank has the same top
pipeline and the bank pipeline is one design. The access is therefore 14 cycles at
every bank by construction, which the engine's context delay line relies on. Responses
never collide, because at most one request leaves the engine every 2 cycles and every
bank answers after the same latency.

Units
-----

Engine (``trex_engine``):

- seed queue of two entries, the head being the seed register, fed with credits;
- scheduler: 12 slots, admission by the rules above, a result reservation for every
  track in flight;
- context SRAM wrapper (64 x 256, addressed by event parity and track index);
- predict, request formatter, reciprocal, gain and covariance update, state update,
  context delay line;
- result queue of 16 entries with credits toward the top, and the end-of-event record;
- configuration register set and two event copies selected by the step's event number.

Bank (``trex_bank``, parameter ``COMPARATORS``, 2 to 4):

- fill port with one 16-entry queue for each of its two layers, credit-based;
- fill engine for each layer: read-modify-write of the bin word, one hit every 2
  cycles, written flags in flip-flops (256 a buffer) cleared when a buffer opens;
- four SRAM wrappers (256 x 128), two buffers for each layer;
- gate pipeline with ``COMPARATORS`` chi-square units and the nearest-hit select, the
  stale check by event number, the cut in two event copies.

A bin word holds four hits of 28 bits (x and y) and a 3-bit count.

Top (``trex``):

- track input buffer and configuration decoder, with a registered configuration bus to
  the engine and the banks;
- four hit link receivers, the layer router and a queue for each bank that keeps the
  order taken, drop counters, the event pulse distribution and its 432-cycle check, the
  gate pulse;
- request and response stations at the crossbar centre;
- result buffer toward the east edge, credit-based, which completes each event status
  record with the event's counters;
- reset distribution and scan.

Configuration
~~~~~~~~~~~~~

Packets write one register set at every level. Each event works on a copy of the whole
set, loaded in every level at the event's gate pulse, so every step of an event sees
one configuration and a write holds for every event whose gating starts later. Two
copies, selected by bit 0 of the event number, are enough, because an event's last
step issues before the next event's gate pulse.

Reset
~~~~~

``rst_n`` is registered twice at the top and once in each partition, so every level
leaves reset in the same cycle. The reset opens every clock gate, so a gated register
never misses it. A reset drops tracks in flight, queued hits and queued results.

Sizes and margins
-----------------

Area
~~~~

We size each partition for 54% utilization of the area left by its SRAMs, counting
standard cells, buffers, the clock tree and taps. The first estimate, at 0.15 um2 a
cell, is redone from the first synthesis and frozen with the outline.

=========== ========= ============ ============== ================ ===================
level       cells     cell area    SRAM area      partition area   outline (estimate)
=========== ========= ============ ============== ================ ===================
bank        20,000    3,000 um2    4 x 1,404 um2  11,170 um2       107 x 108 um
engine      24,000    3,600 um2    1,556 um2      8,220 um2        60 x 140 um
=========== ========= ============ ============== ================ ===================

The die follows from the 2 x 2 bank array east of the engine with 11.88 um channels:
60 + 11.88 + 2 x 107 + 11.88 = 298 um wide, and 2 x 108 + 11.88 = 228 um high, so
about 298 x 229 um at 1.30:1. Heights are even numbers of 0.27 um rows, and x origins
and widths fall on 0.432 um (sites of 0.054 um and M4/M5 tracks of 0.048 um), so the
mirrored banks keep their rails and their pins stay on track.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``f00a377``. From there on an RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

The outlines below are derived from the cells measured at that commit and frozen with
it. Each partition's routed cell area is estimated as its synthesized cells, plus the
step from each flop to its scan twin (0.073 um2), times the growth that the routed
layouts showed, and the partition is that area over 54% plus its SRAMs, snapped to the
grids.

=========== =========== ======= ======= ========== ============== ================
level       cell area   flops   growth  estimate   outline        routed (54%)
=========== =========== ======= ======= ========== ============== ================
bank        2,846 um2   4,245   1.04    3,282 um2  106.704 x      55.6%
                                                   112.320 um
engine      4,529 um2   7,974   1.04    5,315 um2  72.144 x       54.7%
                                                   162.000 um
=========== =========== ======= ======= ========== ============== ================

The last column is what the partitions routed at when the outlines were frozen. In the
same outlines they route at 54.2% (bank) and 54.0% (engine) after the area recovery
(section "Planned and measured size"), and the bank at 53.8% after the ECO of release 1.2.

The growth of 1.04 is what the first routed partitions showed. The bank is 1.05 times as
tall as it is wide, so that the engine's column, which takes the die's height, stays
short. The bank is placed at a lower density (0.60) than the engine, because its
written-flag reads fan out from the request's bin to flags spread over all its logic,
and packed tighter they missed setup by 159 ps after routing (``runs/utilization.rst``).

The die is two bank rows, the 11.88 um channel and 1.08 um at the north and south edges,
2 x 112.320 + 11.88 + 2.16 = 238.680 um high, and 1.3 times that wide, 310.392 um on the
grid. The engine takes the column west of the banks less its channel, 72.144 um, at the
middle of the west edge. The die is larger than the first estimate of 298 x 229 um
because the engine came out at 28,288 cells rather than 24,000.

Planned and measured size
~~~~~~~~~~~~~~~~~~~~~~~~~

The mission's estimates came before any RTL. We plan each level at the count that
synthesis gives for the RTL as it stands (commit ``f2a0078``, after the area recovery of
``runs/area-recovery.rst``), since that RTL is complete and holds no cell that the
function does not need. The outlines stay as frozen: they were sized from the same kind
of count.

=========== ================= ============= ================= ===================
level       mission estimate  planned now   synthesized       release 1.0
=========== ================= ============= ================= ===================
top         11,000            11,400        11,410            11,410
engine      24,000            29,100        29,107            29,421
bank        20,000 each       18,500 each   18,510 each       18,510 each
all levels  115,000           114,600       114,557           114,871
=========== ================= ============= ================= ===================

The bank and the top came in at or under their estimates. The engine is 5,107 cells
(21%) over its estimate, and three parts of it account for more than that:

- 6,865 of its cells are inverters, most of them beside one of its 7,975 flops. The
  flops that have a scan twin in the library have only an inverted output (``QN``), and
  synthesis keeps each register's polarity, so a register read in true form needs an
  inverter; with the polarity left free, synthesis gave the same netlist.
- The result queue holds 16 records of 86 bits (1,489 registers with its output register
  and pointers; the records' zero field is not stored), because the engine may have 12
  tracks finishing and late and status records queued while ``res_out_ready`` is low.
- The configuration is kept three times (1,756 registers): the register set that
  packets write and one copy for each event in flight, so that a write never changes a
  step that has started.

The step and gate times of the status record added 1,133 cells to the engine at
release 1.0 (29,421 against 28,288 at RTL freeze). The area recovery took 314 of them
back: the issue stamp of a step is now taken from the count at the write-back in place of
a ten-stage line, the gate time is formed once, on the entry that the pulse selects, and
the result queue no longer stores the zero field.

At the routed partitions the plan is the specification's 54% utilization. The engine
routes at 54.0% and the bank at 54.2% at release 1.1 (``make check-targets`` on the
layouts of ``runs/area-recovery.rst``), and at 53.8% in release 1.2, after an ECO on the
routed bank gave 588 cells a smaller size (``runs/eco-release-1.2.rst``).

Clock
~~~~~

``clk`` enters at the south-west corner. A top trunk on M7 and M6 runs north in the
channel east of the engine and then east along the horizontal channel to a tap at the
crossbar centre, which feeds the four banks' clock pins at their inner corners. The
engine's clock pin lies on its east edge where the trunk passes, and its branch is
padded to match the banks'. Top registers hang on branches balanced to the partitions'
mean internal latency.

=============================== ========= =============
budget at the slow corner       value     limit
=============================== ========= =============
top trunk to a partition pin    250 ps
inside a partition              300 ps
insertion to any flop or SRAM   550 ps    595 ps
skew over both levels, flat               100 ps
=============================== ========= =============

The far banks' SRAMs set the insertion delay, since the clock enters at one corner.
Hold at the crossbar stations is closed against both the earliest and the latest bank.

Power
~~~~~

VDD and VSS. Banks have M1 and M2 rails and straps up to M5 over the SRAMs' M4 supply
pins, with pins on M5. The engine has straps on M5 and M6 and pins on M6. The top has
M6 straps over the banks and in the channels and M7 straps everywhere. M8 and above
belong to the chip.

The chip feeds the top from horizontal M8 straps that repeat every 20 um for each rail,
with VDD and VSS 10 um apart. The 20 um pitch is the chip grid's, and this plan has
carried it since it was first written. It is 250 M8 tracks of 0.08 um, and it keeps
every point of a top M7 strap within 10 um of a feed. The top's supply pins are
therefore not whole straps but one M7 square, as wide as the strap, at each crossing of
a chip strap with a top strap of the same rail. The rows are centred on the die with VSS
on the middle row, so the pattern is unchanged by a flip about x. The pitch is set once,
in the grid script (``flow/pdn.tcl``), and a change of the chip grid needs only that
value.

The levels' drops add, so the 2.5% static limit per rail is shared out: 1.0% inside
each partition and 1.5% on the top grid. SRAM power is 2.0 mW for each 256x128 and
1.6 mW for the 64x256, 33.6 mW for the 17 macros.

Test
~~~~

Scan flops replace every functional flop after the floorplan, and chains are stitched
by placement inside each level, with lockup latches where a chain leaves a partition
for another partition or for the top's flops. A chain that leaves a partition only to
go straight back into it keeps both ends on that partition's tree and needs none.
Scan ports stand in the RTL of every level: two chains in each partition and six at
the top, where chains 0 to 3 run through the banks and chain 4 through the engine.
Clock gates are ICG cells behind a wrapper with their test enable on ``scan_en``.
ASAP7's scan flop has no asynchronous reset, so every flop resets synchronously. The
shift mode runs at 100 MHz with ``scan_en`` held 1.

Planning method
~~~~~~~~~~~~~~~

We plan top-down, as the reference documents advise. Following "Hierarchical ASIC
Design at Three Million Gates and Above" (section "Hierarchical design methodology"),
the partitions are fixed before block design and their ports are registered, so that
each block is timed on its own against budgets set at the top. Following "Design
Planning Methodology for Rapid Chip Deployment" (sections "High-level Floorplanning"
and "Clock Planning and Detailed Floorplanning"), the floorplan, pin placement and
clock structure are drawn from the data flow before the blocks are placed, and the
bank's pins are placed once for all four instances.

Release 1.4: masked hits
------------------------

Release 1.4 was made as a metal-only ECO, and its scripts build and sign off at commit
``3808aa9``. From release 1.6 the term below is part of ``rtl/top/trex_hit_links.sv``.

Release 1.4 gives bit 28 of the hit word its meaning (``masked``, ``doc/interface.rst``,
"Hit word"): the top drops a masked hit at its link input register, as if the link had
been idle that cycle. Every other behaviour, record and port is that of release 1.3. The
change is made in metal and vias alone on release 1.3's top, whose spare cells were
placed for it (``doc/floorplan.rst``, "Spare cells"), so the partitions and every base
layer stay as released.

**RTL.** ``rtl/r14/trex_hit_links.sv`` is ``rtl/top/trex_hit_links.sv`` with one term on
the D input of the valid registers, ``hit_valid & ~hit_data[k][28]``;
``rtl/r14/trex_hit_links.diff`` is the whole difference, and ``make r14-diff`` fails if
the two disagree. ``designs/trex_r14.json`` names this file in place of the base one, and
the base RTL, testbench and cases stay as they are, since releases 1.1 to 1.3 are built
from them.

**Cases.** The bench takes twelve runs, so release 1.4 has twelve of its own, the base
workloads with masked hits mixed in (``tests/cases/r14_*``, written by
``model/cases.py --release 1.4``). The base cases draw bit 28 at random on every hit;
the 1.4 cases still draw it, so that the random sequence and every base case file stay
as they are, but write it as 0, and set it only on the masked hits that they add. The
directed masked cases are folded into those runs: a masked fifth hit into a full bin
(``r14_reuse``), a masked hit into a full link queue (``r14_linkfull``), masked hits on
both sides of an event boundary (``r14_evtfault``), and a link that carries only masked
hits for a whole event.

**Netlist.** In release 1.3's top netlist each port ``hitK_valid`` has exactly one reader
past its port buffer, the AND2 that clears the link's valid register at reset, which
drives the register's D through one hold buffer. ``hitK_data[28]`` has no reader and
no port buffer. Each link takes five spares of its own cluster ``spare_hitK``, which
stands beside the register, and the cluster's AND2:

====== ============================================================= ===================
stage  cell and connection                                            function
====== ============================================================= ===================
1      ``buf``: A from ``hitK_data[28]``                               port buffer
2      ``or``: A from stage 1, B left on the tie net                   delay
3      ``nor``: A from stage 2, B left on the tie net                  inversion
4      ``aoi``: A1 and A2 from stage 3, B left on the tie net          inversion
5      ``inv``: A from stage 4                                         ``~masked``
6      ``and``: A from the hold buffer's output, B from stage 5        D of the register
====== ============================================================= ===================

The D pin is cut from the hold buffer's net and joined to the AND2's output. Eight
inputs leave the cluster's tie net (``spare_hitK_lo``), which keeps the NAND2, the OAI21,
and the tied inputs of stages 2 to 4. Nine nets a link are routed again: the port net,
the four nets between stages 1 and 5, the inverter's output, the AND2's output, the old D
net and the tie net, 36 in all. A buffer and an inverter alone would do the function, but the
new path would then run from the port to the register with three cells, while the other
hit bits pass through hold buffers; the flow's timer read its hold at -9.2 ps (link 0) to
-3.2 ps (link 3) at the fast corner. Stages 2 to 4 add about 30 ps there, and no cell can
be added.

**Wires.** The ports are on M7 on the north edge, at x = 191.2, 199.7, 208.1 and 216.6 um
for links 0 to 3, and the four clusters and registers lie together near (194, 199) um, so
each new port net runs about 40 um down and 3 to 23 um across, some 41 to 61 um; the
chain and the D net stay within the cluster, under 3 um each.

**Timing.** ``hitK_data[28]`` is constrained like the other hit bits (input delay 540 ps
at most and 0 at least) and leaves sign-off's list of unread inputs. We expected setup to
stay near 190 ps at the valid registers at the slow corner and hold at +20 ps or more at
the fast corner, well above the top's floor of +4.2 ps (release 1.2's figure, which
release 1.3 kept). The valid path gains one AND2, which costs it about 30 ps of setup and
adds to its hold.

**Sign-off.** ``signoff/trex_r14.toml`` judges the top with release 1.4's design
description and release 1.3's partitions, with ``[frozen]`` on release 1.3's top keeping
ports, pins, pin order, outline, clock tree, placement and base layers. Its goals are no
cell added, removed, moved or resized, the 36 planned nets at most routed again, and hold
at least +4.176 ps. The masks that change are listed by a per-layer comparison of the two
GDS files (``make masks``); only metal and via layers may differ. The sign-off deck asks
for no metal fill, so none is added.

Release 1.5: SRAM clock gates
-----------------------------

Release 1.5 was made as an ECO on release 1.3's bank, and its scripts build and sign off
at commit ``3808aa9``. From release 1.6 the gated wrapper is
``rtl/common/trex_sram_256x128.sv``, and synthesis places the gates.

Release 1.5 lowers the subsystem's power on the workload and changes no behaviour, record
or port of release 1.4. The aim is at most 80 mW at TT, against release 1.4's 109.4 mW.

**Where the power is.** ``runs/power-1.4.rst`` breaks release 1.4 down by level, kind and
unit. The 17 SRAMs take 80.0 mW of the 109.4. Sign-off counts each 256x128 SRAM with the
specification's 2.0 mW (1.6 mW for the 64x256) on top of the power of its Liberty view,
and the view charges 1.345 pJ on every clock edge, rising and falling, whether the SRAM
is selected or not, plus 0.129 mW of leakage. At 961.92 MHz that is 2.59 mW of clock
power a macro, 10.35 mW in a bank of 22.0 mW. On the workload a bank's SRAMs are selected
in 10.2% of their cycles and the engine's context SRAM in 64.2%.

**Measures.** The 256x128 wrapper gates the macro's clock, enabled in the cycles where the
SRAM is selected. With the gate, a bank macro is clocked in 10.6% of the cycles (its
selects and the reset cycles), so its clock power falls from 2.59 to about 0.28 mW, and a
bank saves about 9.2 mW. The gates, their OR2s and the removed leaf buffers change the
standard cells' power by well under 0.1 mW a bank. We estimate a bank at 12.8 mW and the
subsystem at 72.5 mW. No other measure reaches 1 mW in the breakdown. A gate on the
engine's context SRAM would save 2.59 x 0.36, about 0.9 mW, and the engine keeps release
1.3's layout. The bank's logic already sits behind its clock gates, and its largest unit,
the gate pipeline, draws 1.04 mW. The top's request fan-out (design review row P6) stays
as it is, since the top is not changed.

The saving rests on the SRAM views' clock energy, so it is an estimate. A compiled macro
that draws less on a deselected edge would save less, and the specification's added 2.0 mW
a macro stays as it is.

**Power goals.** ``trex_bank_r15`` at most 14.0 mW (the estimate and 1.2 mW for its error);
``trex_r15``, the subsystem, at most 80 mW.

**RTL.** ``rtl/r15/trex_sram_256x128.sv`` puts a clock gate (``trex_clock_gate``, the ICG
behind its wrapper) on the macro's clock, enabled by ``reset | enable`` and with its test
enable on ``scan_en``, as for every clock gate: reset opens it, and scan shift holds it
open. ``rtl/r15/trex_bank.sv`` connects ``reset`` and ``scan_en`` to the four wrappers.
``rtl/r15/trex_r15.diff`` is the whole difference from the base files, and ``make
r15-diff`` fails if they disagree. ``designs/trex_r15.json`` is release 1.4's RTL with the
two files in place of the base ones, and ``designs/trex_bank_r15.json`` pairs the release
1.5 bank with the base top. The base RTL, testbench and cases and release 1.4's RTL and
cases stay as they are. A macro's read data is used only in the cycle after a read, so a
macro that is not clocked and keeps its output changes nothing at the ports.

**Tests.** The base cases set bit 28 on half the hits, so they run on the bank description
(``make bench-1.5-base``), and release 1.4's runs on the whole release 1.5 design (``make
bench-1.5``), on the RTL and on the synthesized and final netlists in sign-off. A gate that
opens too often changes no output, so the unit test of the wrapper (``make
unit-sram-gate``, ``tests/unit/sram_gate``) replays the 16 bank SRAMs' selects of the
workload (``make trace-1.4``) through it and counts the macro's clock edges against the
selects and reset cycles. It fails with the enable held at 1, without the reset term and
with the macro clocked on writes alone (``make unit-sram-gate-fault``).

**Layout.** The gates go into release 1.3's routed bank as a scripted ECO stage
(``flow/r15.tcl``, ``flow/r15.mk``). In that bank each SRAM's clock pin is the only load
of a leaf buffer (``BUFx12f``), so each gate takes the buffer's place and its clock from
the buffer's input net, and an OR2 beside it takes the net at the SRAM's ``ce_in`` pin and
reset. The reset register and its copies stand at the bank's south edge, about 90 um from
the gates, and joined straight to a copy the OR2s' inputs broke the slew limit (372 ps
against 320 ps at SS, in a first sign-off run), so one buffer beside the nearest copy's
driver carries reset to the four OR2s. The test enable comes from the nearest buffered
copy of ``scan_en``. The cells added, removed and moved are fixed before the run:

========================= ====== ============================================================
change                    cells  reason
========================= ====== ============================================================
added: ``ICGx5``           4      the clock gates, one an SRAM
added: ``OR2x2``           4      each gate's enable, ``ce_in`` or reset
added: ``BUFx4f``          1      reset from the bank's south edge to the four OR2s
added: ``BUFx2``           2      hold, at the two register ends that the first stage left
                                  under the floor
removed: ``BUFx12f``       4      the leaf buffers that the gates replace
moved                      0      only the new cells are legalized
========================= ====== ============================================================

Only the nets whose pins change are routed again, the rows are filled again and the
flow's extraction is written beside the database. The bank keeps its outline, ports, pins
and pin order, its spares and its port registers' clock tree. A relaid bank is the
fallback only: release 1.1's flow gave 54.2% in this outline before spares. It would carry
release 1.2's resize step as a stage and at most 3,438 um2 of routed cell area with
spares.

**Timing.** The gate takes its clock one level further up the tree than the SRAM did, so
its enable must arrive earlier by the leaf buffer's delay and ahead of the gate's own
setup time. A first run with ``ICGx8DC`` and an RVT OR2 missed the enable's setup by
26.1 ps at SS behind the slowest select (``u_sram_layer1_buffer0``), on a path through the
fill and gate selects that ends at ``ce_in`` with 100.7 ps to spare. ``ICGx5`` has 33 ps
less setup time, and an LVT OR2 is 18 ps faster; with both the flow's timer reads the
enable's setup at +35.7 ps or more. The macro's clock then arrives 24 to 30 ps later at SS
and its edge is 52 to 54 ps (the clock slew limit is 60 ps at TT), so hold into the SRAM
loses as much: the flow's timer reads at least +16.2 ps at FF with the SRAM checks 10%
longer, and setup from the SRAM at least +129.2 ps at SS. The bank's worst setup stays at
+24.7 ps on the flow's timer. The port registers keep their clock within about a
picosecond. The new reset wire runs north past a
trunk net of the bank's tree and adds 1.1 fF to it by coupling, so every register below that
trunk is clocked up to 1.1 ps later at SS (0.6 ps at TT, 0.7 ps at FF). The bank's views
keep every functional port arc within 0.77 ps of release 1.3's and the scan ports' within
1.30 ps (``make port-arcs-1.5``, which allows 2 ps). A later bank clock costs hold on the
paths from the top into the bank by as much, where the top keeps +69.5 ps at the request
stations, and setup on the paths out of it, where the top keeps +118.8 ps. Inside the bank
it left two register ends under release 1.3's hold floor of +3.491 ps on sign-off's
extraction (+3.266 ps), a scan input driven by a flop and a D pin behind a cell with no
slower size, so the stage's second step (``flow/r15_hold.tcl``) puts a ``BUFx2`` ahead of
each.

**Sign-off.** ``signoff/trex_bank_r15.toml`` judges the bank with the same limits and
modes, with ``[frozen]`` on release 1.3's bank keeping ports, pins, pin order and outline,
and goals of the planned cells (11 added, 4 removed, none moved), hold at least +3.491 ps
and at most 14.0 mW. ``signoff/trex_r15.toml`` judges the whole design with release 1.3's
engine and release 1.5's bank. Its top DEF is release 1.4's own file, and sign-off takes no
``[frozen]`` start equal to the layout judged, so ``[frozen]`` starts from release 1.3's
top, against which release 1.4 was frozen, keeping ports, pins, pin order, outline, clock
tree, placement and base layers; ``make masks-1.5`` shows the top cell's own shapes equal
to release 1.4's. Its goals are no cell added,
removed, moved or resized, hold at least +4.176 ps and at most 80 mW, and release 1.4's
planted faults. The engine is judged by ``trex_engine_r13``. The masks that change are
listed cell by cell (``make masks-1.5``): the bank's base layers and metals change, and
the top's and the engine's do not.

Release 1.6: repairs at the ports
---------------------------------

Release 1.6 repairs seven behaviours at the ports that broke the interface
specification, and is laid out anew from its RTL, which holds release 1.4's masked hits
and release 1.5's SRAM clock gates. The layouts are built by the flow, the ECO that repairs
hold into the SRAMs and recovers area, and the spare stage, as for release 1.3.

================================ =========================================================
repair                           design
================================ =========================================================
crossbar order and load          one queue of 8 hits for each bank, filled in the order
                                 taken (edge, then link number) and read in that order; a
                                 hit meets a full queue only above the links' rated load
close with hits at the crossbar  the top holds a bank's close (``fill_hold``) while the
                                 bank's queue holds hits of the closing event, and a hit
                                 that is dropped is counted in its own event's record
status records                   one slot for each event number holds a record's late
                                 count, a queue of numbers keeps their order, and one set
                                 of step registers follows the event that is stepping
configuration packets            packets pass tracks waiting at the track input
reset entry                      the port registers of ``trk_in_ready`` and
                                 ``res_out_valid`` clear at the first edge that samples
                                 ``rst_n`` low
gate field                       timed at the top, where the pulse is raised, and kept
                                 with the event's counters
full-bin drops                   flagged by the banks one a hit and counted at the top to
                                 4,095
================================ =========================================================

The bank's ports change: ``fill_hold`` (in, 1), ``fill_full`` and ``fill_full_parity``
(out, 2 each) are added and ``evt_drop_full`` is gone. The top's ports do not change.

Synthesis gives the top 20,550 cells (11,410 before), most of the growth in the four
bank queues, which take up to four hits in one cycle; the engine 28,862 and a bank 18,178.
The engine's record store first held a gate time in every slot, which brought its routed
cells to 54.1% of its outline, over the specification's 54%; with the gate timed at the
top, the engine's ECO recovers area to 53.8%, and its cells with spares fill 53.9%.

Two changes came from the layout. In the bank, the fill engine reads the merged hit's
written flag in the merge cycle, from the merge registers, rather than at the pop with the
queue head's bin: the value is the same (``runs/repair-release-1.6.rst``, section 2), and
the queue head leaves the flag mux's paths, which the gate shares, so the bank meets setup
at routing with no ECO. At the top, each partition's clock pin takes delay buffers until
the mean clock arrival at its flops meets the top's (``doc/floorplan.rst``, "Clock"), so
that the flops of both levels arrive together and the top's port budgets, which count from
the mean over both levels in flat timing, hold there too.


Release 1.7: repairs at the ports
---------------------------------

Release 1.7 repairs three behaviours at the ports that broke the interface specification
(``runs/repair-release-1.7.rst``). The engine and the top are laid out again from their
RTL by the flow, the ECO and the spare stage; the bank's RTL and layout are release 1.6's.
No port of any level changes.

================================ =========================================================
repair                           design
================================ =========================================================
packets behind a full buffer     ``trk_in_ready`` also rises for a configuration packet
                                 that the port refused while two tracks waited; the sender
                                 holds it, so it is taken at the next edge
counts of an ended close         a status record that is due leaves the engine 16 edges
                                 after the engine's latest open, 19 cycles after the pulse,
                                 once the banks' late reports and the crossbar's drops of a
                                 close that the pulse ended are in the top's counters; it
                                 holds back admission while it waits (release 1.8
                                 replaces this hold)
step fields                      the gating event's open edge is taken at a first step's
                                 issue and travels with the step to its measurement, in
                                 place of a choice between the two newest records there
================================ =========================================================

Synthesis gives the engine 28,931 cells and the top 20,466 by its own count; sign-off's
synthesis figure (``synth_cells``) reads 28,930 and 20,461.

Release 1.8: status records of ended closes
-------------------------------------------

Release 1.8 repairs the hold of release 1.7's status records (``runs/repair-release-1.8.rst``),
which waited 16 edges after every open: a train of short windows held every record until
its number came round, and a record whose close had ended normally held back admission
after the next pulse. The engine is laid out again from its RTL by the flow, the ECO and
the spare stage, and the top from its unchanged netlist against the engine's new timing
views; the bank's RTL and layout are release 1.7's. No port of any level changes.

================================ =========================================================
repair                           design
================================ =========================================================
counts of an ended close         a pulse that comes before the gating event's gate pulse
                                 ended that event's close; a line of 15 stages keeps the
                                 number of each such event for the 15 edges after its
                                 pulse, and the oldest record waits while its number is in
                                 the line, 16 edges after the engine's open of that pulse
                                 (``H(N+2) + 19`` at the engine, ``+ 24`` at ``res_out``).
                                 Every other record leaves once it is due, since its gate
                                 pulse came after every bank had reported the event closed
admission                        a record that waits for its counts holds back no track:
                                 its event had no gate pulse while it gated, so it has no
                                 steps, and the step registers may follow the next event
================================ =========================================================

Synthesis gives the engine 29,161 cells by its own count (28,931 in release 1.7); the
line and its compares take 75 flops. The engine's ECO recovers area to the same 53.8% of
its outline with more cells made smaller (2,397 against 1,206).

Two changes came from the layout (``runs/repair-release-1.8.rst``, section 3). The
engine's area recovery and the spare stage's resizing keep 25 ps of setup slack on every
path through a smaller cell (10 ps at the other levels): they judge on sign-off's
extraction, but the engine's timing view is written from the flow's, which read the paths
behind downsized drivers of many loads up to 16 ps slower, and the view's minimum period
failed the top's sign-off. At the top, the flow's constraints repair hold at the inputs as
if each arrived 8 ps before its budget, since the flow's timer takes the mean clock
arrival, from which the budgets count, 5.3 ps later at FF than sign-off does.
