Top placement
=============

The top is placed around the placed partitions' abstracts and slow-corner views: four
banks and the engine as blocks, the top's own 1,616 um2 of cells (3,045 flops) in the
channels and the strips above and below the engine. The last run (flow ``a8b53f4``,
top RTL ``5c06992``, bank ``56f43d1``, engine ``2b2d4ba``) gave a die of
321.624 x 247.320 um.

Scan pins
---------

The first placement had the scan pins at the south-west corner. Bank 0's chain then
crossed the die to ``scan_out[0]``, which the functional constraints time with 470 ps
outside::

    Startpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
      215.5  u_bank0/scan_out[1]  clock to pin through the bank's view
      557.8  eight buffers, up to 170 ps of slew, about 250 um of top wire
     -254.7  slack

The pins now stand at the south end of the vertical channel, the nearest point of the
south edge to the banks' port corners. The top's own chain is turned to end at the flop
nearer its ``scan_out``.

================================== =============== ===============
figure (functional)                pins at corner  pins at channel
================================== =============== ===============
WNS                                -306.0 ps       -201.7 ps
TNS                                -3,772.6 ps     -2,687.0 ps
worst scan_out end                 -254.7 ps       met
================================== =============== ===============

Lockup latches
--------------

After the chain order changed, the top log showed a latch after ``u_engine/scan_out[0]``
only. Timing-driven global placement had buffered the hops from each bank's first
chain to its second, and the stage, which looked at a hop's direct loads only, took
those hops for hops to a port. The floorplan check
failed it (``chain 2 leaves u_bank2 without a lockup latch``); the stage now looks
through buffers, and all five latches stand.

Result port
-----------

The last run misses by 228.9 ps (TNS -3,975.2 ps) in functional mode, on 36 ends:

=================================================== ===== ==============
start and ends                                      ends  worst
=================================================== ===== ==============
``res_out_ready`` to ``u_result_path.res_out_data`` 26    -228.9 ps
``res_out_ready`` to ``count``, ``read_pointer``,   7     -148.7 ps
``res_credit``, ``res_out_valid``
``u_hit_links.pulse`` to                            2     -14.2 ps
``u_event_counters.received_add``
``scan_in[4]`` to ``u_engine`` (its scan input)     1     -4.7 ps
=================================================== ===== ==============

The worst path, 14 stages::

    540.0  input external delay, res_out_ready
     42.6  OR2x6, 42.0 INVx6            ready or not valid: the load enable
    193.6  four buffers and two slew buffers, fanout 16 at the end
    120.5  OA332x2                      enable mux of res_out_data[2]
    147.7  two buffers, INVx1, AO21x1   to the flop's D
   -228.9  slack

``res_out_ready`` arrives 540 ps into the cycle and loads all 96 data flops of the
output register, through the queue's read mux, in what is left. On one fixed netlist
the slack of this path moved with the placement alone (-252 ps at a target density of
0.60, -50 ps at 0.70, -85 ps at 0.80, +12 ps at 0.90), and a placement region that held
``u_result_path`` at the east end of the horizontal channel gave -85.7 ps, because only
its flops carry the unit's name and its logic stayed behind. No setting closes it
reliably, so we left the density at 0.60. The RTL should not load the output register
from the ready input in the same cycle: a registered ready or a two-entry skid buffer
at the port removes the path.

In the flow's constraints, where ``scan_en`` is free, the TNS is -11,527 ps: ``scan_en``
with 540 ps outside reaches the partitions' scan enable trees, which only shift mode
uses.

Not checked at placement: hold, the clock trunk and insertion delay, congestion in the
channels and routing. The partitions' views are from placed, untreed layouts.
