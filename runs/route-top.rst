Top clock tree, routing and sign-off
====================================

The top (RTL ``ceb2ec1``, whose result path now steers only the valids of its two
output slots from ``res_out_ready``) was synthesized again and placed around the routed
partitions' abstracts and views (bank ``56f43d1``, engine ``ada084d``). The engine's
outline is now 77.328 x 166.320 um, so the strips of top rows above and below it are
taller than at the last placement.

The result port no longer limits the top. In functional mode placement met with
18.4 ps to spare, against -228.9 ps before the RTL change:

=========================== ============ ============ ==============================
stage (functional mode)     setup, SS    hold, FF     notes
=========================== ============ ============ ==============================
placement, ideal clocks     +18.4 ps                  TNS 0
clock tree                  +70.6 ps     +10.2 ps     259 tree buffers, 401 hold
global route                                          2,528 repair buffers
routed, extracted           +60.3 ps     +10.9 ps     no router fault
sign-off                    +64.9 ps     +10.8 ps
=========================== ============ ============ ==============================

The flow's own constraints leave ``scan_en`` free and time it against the 1039.58 ps
clock, so their worst paths (``scan_en`` into the banks' scan enables, -3.8 ps routed)
stand in no sign-off mode. After global routing, repair buffered 2,419 long nets in the
channels for slew and load. Global routing left 5 gcell edges over the adjusted
capacity, each with free tracks.

Clock
-----

The tree builder took the trunk from the clock pin at (9, 12) um straight toward the
crossbar centre, with buffers at (83, 77), (171, 124) and (202, 123) um, where the four
banks' pins meet. The engine's branch leaves at (171, 124). Routed, at the slow corner:

=================================== ================ ============
arrival                             value            limit
=================================== ================ ============
bank clock pins                     157 ps           250 ps
engine clock pin                    185 ps           250 ps
top registers, mean                 335.5 ps
all sinks, rising edge              294 to 386 ps    595 ps
all sinks, falling edge             304 to 401 ps    595 ps
=================================== ================ ============

The last two rows count each partition pin with the internal latency of its view.
The earliest sinks are the lockup latches, and the latest the banks' pins with their
internal latency. The spread is 92 ps on the rising edge and 97 ps on the falling
edge, within 3 ps of the 100 ps skew limit.

These come from ``report_clock_latency -include_internal_latency`` on the routed top.
Flat timing was not run here.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    4 of 6 items passed
          fail latch: 5 latches not listed under [[allow]] what = "latch":
          u_bank0_scan_out_0_lockup_latch, ... u_engine_scan_out_0_lockup_latch
          fail unread_input: 22 unread inputs not listed under [[allow]]
          what = "unread_input": hit0_data[28], hit1_data[28], hit2_data[28],
          hit3_data[28], trk_in_data[64] and 17 more
    FAIL  equiv        5 of 6 items passed
          fail macros: 5 of 715 macro inputs differ from the synthesised netlist:
          u_engine/scan_in[1], u_bank3/scan_in[1], ... u_bank0/scan_in[1]
    FAIL  rtl          5 of 6 items passed
          fail macros: 5 of 715 macro inputs differ from the RTL: (the same five)
    FAIL  levels       1 of 2 items passed
          fail trex_bank: .../signoff-bank/report.json says FAIL
    SIGNOFF FAIL trex (not signed off): 25 passed; failed: equiv, rtl, structure, levels

=============================== ============ ============
figure                          sign-off     limit
=============================== ============ ============
setup, func, SS                 +64.9 ps     0
hold, func, FF                  +10.8 ps     0
top registers' skew, SS         12.5 ps
port register skew, SS          5.6 ps       52 ps
clock slew, TT                  26.2 ps      60 ps
IR drop, VSS                    0.53%        1.5%
router faults, DRC              0, 0         0
cell area (top's own)           2,454 um2
wire                            178,300 um
power, TT                       108.9 mW
cells, all levels               113,703
=============================== ============ ============

Every layout check passes. The five lockup latches stand where a chain leaves a
partition and enters its second chain in the same partition, as the floorplan check
demands, and each causes one failure of structure, equiv and rtl. The latches need an
``[[allow]]`` entry, and the equivalence checks compare a partition's ``scan_in[1]``
with ``scan_out[0]`` of the same partition, which the latch delays by half a cycle; with
``scan_en`` held low that input is never read. The unread inputs are the top RTL's, and
the levels check fails on the bank's own open items. None of these is for the layout.
