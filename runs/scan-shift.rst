Scan shift simulation of the routed levels
==========================================

We flushed every chain of the three routed levels with ``make scan-sim``, on the final
netlists of the last routes (``6_final.v``, SHA-256 prefixes ``5cd1675f5bec`` for the bank,
``717b7f6c4e89`` for the engine and ``9688b8524456`` for the top without lockup latches).
Every chain shifted every bit it was given, with the inversion its netlist predicts.

Results
-------

From ``build/scan/top/run.log``::

    chain 4: 23947 bits checked, all match
    chain 5: 28696 bits checked, all match
    SCAN PASS: 6 chains, 31920 cycles

========= ============================== ============== ========== ======== ========
level     chains (flops)                 scan flops     inverting  result   run time
========= ============================== ============== ========== ======== ========
bank      2,122, 2,123                   4,245          1          pass     2 s
engine    3,987, 3,987                   7,974          0, 1       pass     4 s
top       4,245 (0 to 3), 7,974 (4),     28,179         0 to 3, 5  pass     15 s
          3,225 (5)
========= ============================== ============== ========== ======== ========

The times are the simulation's, on three threads. Tracing the chains takes about
another second at a partition and three at the top, and ``make scan-sim`` took about 30 s
in all. The
first routed top, with a lockup latch on each of the five hops between a partition's
chains, passed the same way before it was replaced.

Failures seen
-------------

We broke copies of the bank's netlist under ``build/scan/broken/`` and ran
``make scan-sim-bank`` on each, with ``SCAN_NETLIST_bank`` pointing at the copy and
``SCAN_DIR`` at a folder of its own:

- ``SI`` of the 1,000th flop of chain 0 left open. The trace stopped with::

      chains: chain 0 is open at gen_layer[1].u_fill.u_flags.gen_buffer[1].gen_row[12].row_written[15]$_SDFFE_PP0P_

  and make exited 2. The same copy simulated against the intact netlist's table gave
  ``chain 0: 6395 of 6395 bits mismatch (6395 unknown) ... the pattern never shows``.
- ``SE`` of the 1,501st flop of chain 1 (``u_gate.request_y[15]$_DFF_P_``) tied low. The trace
  passes, since the chain's wiring is whole, and the simulation failed with
  ``chain 1: 3197 of 6394 bits mismatch (0 unknown), the first after edge 2122`` and
  ``SCAN FAIL: 1 of 2 chains``.

A missing netlist failed with ``cannot read``, and a missing chain table with
``SCAN FAIL: cannot read``. A table with one parity flipped and one length one too long
failed both chains.

What went unchecked
-------------------

- Shift timing. The simulation has no delays besides the 50 ps launch delay, so hold on
  the chain hops is left to the sign-off's shift mode. The four-state simulator passed the
  bank and the top without that delay as well.
- Capture. Only ``scan_en`` at 1 is simulated, with the functional inputs and ``rst_n``
  held at 0.
- The two-state simulator that the sign-off uses ran the bank's check once by hand and
  passed it in 16 s after a build of 3.5 minutes, and failed it on the flipped parity.
  Its build time keeps it out of the make targets.
