Masked hits in metal alone (release 1.4)
========================================

Release 1.4 drops masked hits at the top's link input registers (plan: ``doc/plan.rst``,
"Release 1.4: masked hits"; the bit: ``doc/interface.rst``, "Hit word"). The change is
made in metal and vias on release 1.3's routed top by ``flow/r14.tcl`` (rules in
``flow/r14.mk``), which writes the database, DEF, netlist, extraction, GDS and timing
views under ``build/r14/pnr-top``. The partitions are release 1.3's, and ``build/r14``
holds links to their layouts and sign-off runs. Release 1.4's RTL is the base RTL with
``rtl/r14/trex_hit_links.sv`` (one term, ``rtl/r14/trex_hit_links.diff``), and its design
description ``designs/trex_r14.json`` names that file and the twelve 1.4 bench runs.

Stage figures below are from ``build/r14/pnr-top/6_masked.log`` of ``make r14-layouts
THREADS=4`` at ``c883503`` and later (the stage has not changed since), the slack at the
changed ends from ``make r14-ends``, and the sign-off figures from the runs of
``signoff/trex_r14.toml`` named in section 4.

1. The change in the netlist
----------------------------

Release 1.3's top netlist was read before anything changed. Each ``hitK_valid`` port has
one reader past its port buffer, the AND2 that clears the link's valid register at reset
(``_19884_``, ``_19178_``, ``_19179_``, ``_19180_`` for links 0 to 3), and that AND2 drives
one hold buffer and then the register's D. ``hitK_data[28]`` had no reader and no port
buffer. The stage checks both facts again on every run and stops if either is false.

Each link takes six spares of its own cluster ``spare_hitK``, which stands beside the
register::

    masked: link 0: hit0_data[28] -> spare_hit0_buf -> spare_hit0_or -> spare_hit0_nor -> spare_hit0_aoi -> spare_hit0_inv -> spare_hit0_and/B; net3228 -> spare_hit0_and/A; spare_hit0_and/Y -> u_hit_links.link_valid[0]$_SDFF_PP0_/D
    masked: 36 nets routed again: hit0_data[28], net3228, spare_hit0_lo, masked_hit0_1, ... masked_hit3_valid

The OR2 and NOR2 have their B input left on the tie net, and the AOI21 takes the chain on
A1 and A2 with B tied, so the chain is a buffer, a buffer, an inverter, an inverter and an
inverter, and the AND2 sees the inverse of bit 28. Every cell keeps its master, place and
orientation; only the spares' input pins move from the tie net to the chain. The tie
cells stay, since each cluster keeps its NAND2 and OAI21 tied, and the tied inputs of the
OR2, NOR2 and AOI21. ``views/trex/trex.spares.csv`` marks the 24 spares taken.

Only the 36 changed nets lose their wires: the incremental global route gives them
guides and the detailed router routes them, with 0 violations in
``6_eco_drc.rpt``. Fill and every other wire stay. ``runs/changes-1.4-top.png`` (and its
zoom) draws the nets whose connections or wires differ between the two DEFs, found by
``flow/change_map.py``: exactly these 36. The port nets run on M7 and M6 from the north
edge down the channel to the clusters, 41 to 61 um.

2. Runs that decided the chain
------------------------------

The first stage took the buffer, the inverter and the AND2 alone, as the plan first had
it. The flow's timer then read the new path from the port too fast for hold at the fast
corner: the other hit bits reach their registers through hold buffers, and this path had
three cells.

============================ ======================= =======================
link                         hold at D, buffer and    hold at D, final chain
                             inverter (ps)            (ps)
============================ ======================= =======================
0                            -9.2                     +21.3
1                            -4.1                     +19.6
2                            -6.0                     +23.3
3                            -3.2                     +28.1
============================ ======================= =======================

A metal-only stage can add no hold buffer, so the chain takes three more spares of the
same cluster, the OR2, NOR2 and AOI21, as delay. That put about 30 ps on the path at the
fast corner, and the worst hold at each register now comes from the valid path or from
bit 28 alike. Setup at these registers fell by 54 to 73 ps and stays over 180 ps.

3. Slack at the changed ends
----------------------------

``make r14-ends``: the flow's timer on each release's routed top with that release's
sign-off extraction, in functional mode, one corner a session (the timer's own reading,
without sign-off's derates; the level figures below are sign-off's).

======================================= ================ ================ ================ ================
end                                     setup SS, 1.3    setup SS, 1.4    hold FF, 1.3     hold FF, 1.4
======================================= ================ ================ ================ ================
``u_hit_links.link_valid[0]``/D         +254.7           +201.0           +13.1            +21.7
``u_hit_links.link_valid[1]``/D         +262.4           +192.7           +9.6             +22.5
``u_hit_links.link_valid[2]``/D         +260.0           +197.5           +12.3            +23.6
``u_hit_links.link_valid[3]``/D         +255.0           +182.3           +16.4            +30.4
======================================= ================ ================ ================ ================

Every figure in ps. At SS the worst hold of the four is +58.6 ps (link 0, from
``hit0_data[28]``).

4. Sign-off and the levels
--------------------------

``signoff run signoff/trex_r14.toml`` (first whole run, at ``cda4326`` with the stage of
``c883503``): every check passed but three. ``goals`` failed on ``nets_rerouted`` 36
against a bound of 24, written before the chain grew; the bound is 36 since. ``faults``
failed on ``scan_enable_tied``, whose command still named release 1.3's layouts, absent
from sign-off's copy; the faults now plant and judge ``build/r14``. ``record`` had no row
yet. The figures of that run:

======================== ============ ============ =========================================
figure                   release 1.3  release 1.4  note
======================== ============ ============ =========================================
setup, top (SS)          +118.8 ps    +118.8 ps    the worst path is elsewhere
hold, top (FF)           +6.1 ps      +6.2 ps      goal at least +4.176 ps
cells added, removed,    306, 0, 0,   0, 0, 0, 0   ``[frozen]`` keeps base layers, placement
moved, resized           1
nets routed again        36           36           the planned nets
power at TT              109.4 mW     109.4 mW     the whole block, partitions counted
IR drop, top             0.70%        0.70%
DRC, LVS, routing        pass         pass         0 router violations
======================== ============ ============ =========================================

The partitions are release 1.3's, with their sign-off runs (bank +33.2/+3.6 ps, engine
+20.5/+3.1 ps, power 22.0 and 14.2 mW). Flat timing, the clock report and the SRAM margin
on release 1.4 are in ``runs/release.rst``.

5. Masks
--------

``make masks`` compares release 1.3's and release 1.4's top GDS layer by layer over the
whole hierarchy (``scripts/mask_layers.py``). Only metal and via layers differ:

======== ============= ======= =========== ==============
layer    layer/type    class   XOR shapes  XOR area (um2)
======== ============= ======= =========== ==============
M2       20/0          metal   97          0.8265
V1       21/0          via     102         0.0330
V2       25/0          via     113         0.0366
M3       30/0          metal   64          0.4251
V3       35/0          via     21          0.0091
M4       40/0          metal   13          0.3771
V4       45/0          via     6           0.0035
M5       50/0          metal   8           0.9723
V5       55/0          via     10          0.0077
M6       60/0          metal   11          0.6122
V6       65/0          via     12          0.0123
M7       70/0          metal   8           3.7510
======== ============= ======= =========== ==============

Twelve masks change: M2 to M7 and V1 to V6. M1, V0, the local interconnect and every
base layer are unchanged. The deck asks for no metal fill, so none was added.
``make masks-fault`` plants a square on the gate layer of a copy of release 1.3's top (the
check fails and names 7/0 alone) and one on M2 (it passes and lists 20/0); release 1.2's
top against release 1.3's fails on seven base layers, from the spares that release 1.3
placed.

6. Cases
--------

``make bench-1.4`` passes all twelve 1.4 runs on the 1.4 RTL; ``make bench-1.4-base``
fails all twelve on the base RTL, which still takes masked hits. First lines of the
failures, for example::

    r14_reuse edge 739: result of track 0 of event 6 x position expected 5817 got 5807
    r14_evtfault edge 756: status of event 1 hits received expected 106 got 127
    r14_linkfull edge 933: result of track 13 of event 1 x position expected 76dd got 76db

The masked hits each run adds, and the directed parts:

================== ============= =============================================================
run                masked/total  directed part
================== ============= =============================================================
r14_workload       370 / 3035
r14_burst          463 / 4033
r14_jitter         366 / 2992
r14_reuse          86 / 107      one masked hit while four fill a bin, and a fifth into the
                                 full bin, both nearer the prediction than any kept hit
r14_evtfault       352 / 2295    masked hits on every free link two cycles before to one
                                 after each of the 11 pulses
r14_reset          308 / 2241
r14_overrun        350 / 2923
r14_deadline       329 / 2747
r14_config         368 / 3116
r14_zeronoise      815 / 3250    link 0 carries only masked hits for all of event 8, link 2
                                 for all of event 9
r14_backpressure   290 / 2310
r14_linkfull       310 / 1996    64 on every link for 32 cycles from H(3) while the link
                                 queues are full (18 meet a full queue), 16 into the
                                 one-bin burst of window 4
================== ============= =============================================================

The unmasked hits of each 1.4 run are exactly its base run's hits with bit 28 written 0,
and its expected records equal the base run's, since the model drops masked hits.
``r14_linkfull`` still reports full link queues (76 crossbar drops in event 2, as the
base run) and ``r14_reuse`` a full bin (2 full-bin drops in event 6). On the base RTL
the directed parts show at once: 9 full-bin drops against 2 in reuse, 60 crossbar drops
against 0 in linkfull's event 3, and 232 and 230 hits received against 2 and 0 in
zeronoise's events 8 and 9.

Sign-off's function checks on release 1.4 (``make bench-check-1.4``): bench 15 of 15,
coverage 98.0% of lines and 95.7% of branches, mutants 30 of 30 over all modules and 18
of 20 in control logic (the two survivors at ``trex_event_gate.sv`` line 48 that
``doc/verification.rst`` explains). The draw put no mutant on the changed term; its one
mutant in ``rtl/r14`` (``started``) was caught by ``r14_reuse``. Seven mutants of the
changed line written by hand in a scratch copy (link 0 or link 3 unmasked, link 1 always
masked, bit 29 read for bit 28, the links' bits reversed, ``|`` for ``&``, the mask
inverted) each failed all twelve 1.4 runs; they are not part of the project.

7. Not done or weak
-------------------

- Few masked hits meet a full link queue (18 in ``r14_linkfull``), because the queues are
  full only just after H(3).
- A link with only masked hits for a whole event is in ``r14_zeronoise``, since in the
  workload and burst runs every link carries hits in every event and an added silence
  would have changed their base random sequence.
- The slack at the changed ends in section 3 is the flow's timer on sign-off's extraction,
  not sign-off's own reading of those ends.
