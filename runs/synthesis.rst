First synthesis and the number of comparators
=============================================

The first synthesis of every level ran at commit ``b4c71a2``, at the slow corner with
RVT and LVT cells and the functional constraints of each level, with the bank at its
planned four chi-square units. Rows of ``synthesis.csv``:

=============== ====== ========== ============ =========
level           units  cells      registers    estimate
=============== ====== ========== ============ =========
top (own)              10,802     3,045        11,000
engine                 36,931     8,441        24,000
bank            4      23,684     5,049        20,000
bank            3      22,074     4,801
bank            2      19,068     4,305
=============== ====== ========== ============ =========

The two- and three-unit rows came from trial copies whose default was changed; the
flow never overrides the parameter.

Decision
--------

Two units came nearest the bank's estimate at both commits that were measured (19,068
and 18,401 against 22,074 and 21,998 for three), so ``COMPARATORS`` is 2 from commit
``56f43d1``. With two units the four hits of a bin take two passes over the read data,
which is registered once, inside the same 9-edge bank latency. At ``56f43d1`` the bank
has 18,510 cells.

Engine
------

The engine came out far over its estimate. Its own synthesis at ``0c3bbb7``, after
the reciprocal, gain and covariance units were shared between the two planes (x one
cycle ahead of y), gives 31,775 cells and 7,928 registers. The rest of the excess has
two causes that no change of function removes:

- the scan-compatible flops of ASAP7 have only an inverted output, and with registers
  kept at their polarity that costs about 5,800 inverters;
- the 16-entry result queue of 96 bits and the two event copies of the configuration
  (1,088 bits) are about 2,600 registers.

Not checked here: the engine's figure comes from a synthesis in the RTL owner's build
folder, not yet from ``make synth`` at that commit.
