Partition utilization
=====================

The first routed partitions came out under the 54% target: the bank at 48.7% and the
engine at 49.1% of their outlines less the SRAMs (``make check-targets`` on the layouts
of flow ``f7a0b97``). The floorplan sizes each partition from its synthesized cells, the
step to their scan twins, and a growth factor for the tree, repair and hold buffers,
which was 1.15 for both. Measured on the routed levels, the factor was about 1.05.

Bank at 1.04
------------

We floorplanned and routed the bank again with a factor of 1.04, in a scratch build. The
outline shrank from 109.728 x 116.640 um to 106.704 x 112.320 um. Placement and the tree
met setup (+32.4 ps after the tree), but global routing read -350 ps (TNS -6,837 ps),
and the routed, extracted bank missed by 159.3 ps at the slow corner::

    Startpoint: u_gate.request_y[12]   Endpoint: u_gate.written_1
      483.2  rebuffer1193/Y    fanout 6, 37.0 fF, 254 ps slew
      629.5  rebuffer490/Y     fanout 2, 39.1 fF, 172 ps slew
      745.2  load_slew2955/A   116 ps of wire
     -159.3  slack (VIOLATED)

The failing paths are the reads of the written flags, where the request's bin selects one
of 256 flags in each buffer. The flags are spread over the logic between the SRAMs, so
the select lines are long and heavily loaded, and at the higher density the router had to
detour them; eleven pins also broke the slew limit.

Bank at 1.04, placed at a density of 0.60
-----------------------------------------

Global placement packed the bank's cells to its target density of 0.70, so at the
smaller outline the flag selects ran through crowded rows. With the target at 0.60 the
placer spreads the logic over the whole area between the SRAMs, and the same outline
routed with +26.0 ps of setup (global route +19.0 ps, no overflow) and +9.3 ps of hold
at the fast corner.

=============== ============= ============= ============= ===============
bank            factor 1.15,  factor 1.04,  factor 1.04,  limit
                density 0.70  density 0.70  density 0.60
=============== ============= ============= ============= ===============
outline         109.7 x 116.6 106.7 x 112.3 106.7 x 112.3
utilization     48.7%         about 54%     55.4%         54%
setup, routed   +21.8 ps      -159.3 ps     +26.0 ps      0
=============== ============= ============= ============= ===============

Slew at the bank's first sign-off
---------------------------------

The first sign-off of that bank failed one check::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 17 pins over; worst rebuffer33/A 0.456 ns (at most 0.32),
          _20930_/B1 0.3843 ns (at most 0.32)

Every pin over the limit sat on a written-flag select, such as ``net1211``, a BUFx10
driving four AO32 and two OR4 inputs spread across the logic between the SRAMs. Repair
after global routing had judged these nets by their estimated wires, which the detailed
router made far longer. Repair now leaves part of the slew and capacitance limits free
at the bank: with 30% two pins were still 0.399 ns, and with 50% none was over, at +28.4
ps of setup and +9.2 ps of hold after routing.

Engine at 1.04
--------------

The engine has no such wire-bound logic, so it took the factor of 1.04 first, which
shortened it from 196.560 um to 151.200 um at the same width, with the die unchanged.
With the smaller bank the die shrank to 310.392 x 238.680 um, and the engine's column to
72.144 um, so it is now 72.144 x 162.000 um, at 54.7%.

=============== ============= ============= ===============
engine          factor 1.15   factor 1.04   limit
=============== ============= ============= ===============
outline         77.3 x 196.6  77.3 x 151.2
utilization     49.1%         55.2%         54%
setup, routed   +27.4 ps      +28.5 ps      0
setup, sign-off +35.6 ps      +34.6 ps      0
hold, sign-off  +9.3 ps       +9.0 ps       0
verdict         PASS          PASS
=============== ============= ============= ===============

Both partitions now meet the 54% target: after the slew repair the bank routes at 55.6%
and the engine at 54.7% (``make check-targets``), and both pass their sign-off runs. The
sign-off figures of the final layouts are in the README and ``runs/signoff.rst``.
