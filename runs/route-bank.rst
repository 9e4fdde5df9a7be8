Bank clock tree, routing and sign-off
=====================================

The bank (RTL ``56f43d1``, two comparators) was taken from placement through the clock
tree, routing, GDS and its three timing views, and signed off whole twice. The tree is
built of LVT buffers with the skew bound at 40 ps, and repair after the tree and after
global routing sees the slow and the fast corner together.

SRAM clock pins
---------------

We first took the four SRAMs' clock pins off the clock before the tree was built and
fed each from a buffer at its pin, hung on the nearest tree net that carried the clock
about as late as the leaf buffers' inputs. At the slow corner the SRAMs then came within
10 ps of the flops' mean (232 ps). At the fast corner they did not, because the feed
wires run up to 80 um from a mid-level net, and wire delay does not shrink with the
cells. Hold into the SRAMs missed after routing::

    Endpoint: u_sram_layer0_buffer1.u_macro (wd_in[64]), corner fast
      132.8  clock at the launching flop (gen_layer[0].u_fill.merge_y[8])
      242.5  clock at the SRAM, 126.7 ps of it in the feed wire and its buffer
       50.0  library hold time
     -13.2   slack

Left on the tree as ordinary sinks, the SRAMs came out balanced at both corners, so the
tree stage now leaves them there:

================= ======================= =======================
clock arrival     SRAMs fed by script     SRAMs on the tree
================= ======================= =======================
slow, SRAMs       225 to 232 ps           224 to 234 ps
slow, flops       232 ps mean             about 230 ps
fast, SRAMs       up to 243 ps            136 to 146 ps
fast, flops       133 ps                  130 to 143 ps
fast hold         -13.2 ps                +8.6 ps
================= ======================= =======================

The skew bound of 40 ps reaches the tree builder from the make command line
(``CTS_ARGS``), since its option belongs in the tool include. A tree built on the same
placement without it came out looser and left less hold in hand:

================= ============ ============
tree              bound 40 ps  no bound
================= ============ ============
latency           221-237 ps   200-226 ps
skew              16.7 ps      26.0 ps
setup, SS         +32.2 ps     +29.4 ps
hold, FF          +7.6 ps      +5.2 ps
hold buffers      537          509
================= ============ ============

Routing
-------

The first detailed route left one fault, an M4 spacing marker 20 nm wide and 84 um tall
at x = 54.84 um, between the two middle SRAMs. Each was snapped to the site grid on its
own, which left a 20 nm slot between their M4 obstructions. They now abut exactly, and
every later route of the bank ended with no fault.

Global routing ends with 10 gcell edges over the adjusted capacity by 11 tracks in all,
each with free tracks left, so no edge is over its real capacity.

Sign-off
--------

The first whole run failed four checks. The electrical check found four inputs that
reach logic with no buffer::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          cfg_valid, evt_gate, evt_open, fill_valid

Placement now puts a buffer on every port (135 inputs, 58 outputs), and the check
passes. The record check asked for the row in ``runs/signoff.csv``, which the second
run wrote (that row is now in ``runs/signoff-earlier.csv``). The second run (flow ``985aea4``, GDS written without time stamps) ends::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    5 of 6 items passed
          fail unread_input: 3 unread inputs not listed under [[allow]]
          what = "unread_input": evt_gate_num[1], evt_gate_num[2], evt_gate_num[3]
    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL trex_bank (not signed off): 25 passed; failed: mutants, structure

=============================== ============ ============ ============
figure                          first run    second run   limit
=============================== ============ ============ ============
setup, func, SS                 +38.1 ps     +27.0 ps     0
hold, func, FF                  +9.0 ps      +9.4 ps      0
insertion, SS                                212.5 ps     300 ps
skew at the flops, SS                        25.2 ps
port register skew, SS                       12.3 ps      52 ps
clock slew, TT                               36.4 ps      60 ps
IR drop, VDD                                 0.43%        1.0%
router faults, DRC                           0, 0         0
cell area                       3,433 um2    3,446 um2
power, TT                       21.9 mW      22.0 mW
=============================== ============ ============ ============

Neither failure comes from the layout. The bank reads only bit 0 of ``evt_gate_num``,
and the testbench catches 25 of 30 mutants. Both are for the RTL and testbench owners;
we list them as open items. The SRAMs have typical views only, so every slack through
them is an estimate.
