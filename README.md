# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each).

<img src="runs/placement-top.png" width="480" alt="Placed top level">

**Status: not signed off.** Every level is synthesized and placed at full size; the
clock tree, routing, GDS and the whole sign-off runs are not done yet. Figures below
come from commit `9997d12` unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | all levels placed at this period | `runs/runs.csv` |
| step cadence | a step every 2 cycles | 2.000 cycles a step | bench `test=workload` |
| step gap of a track | at most 32 cycles | 24 cycles | bench `test=workload` |
| tracks an event | 24 | 24 (least over 8 events) | bench `test=workload` |
| gate access | 14 cycles, equal at every bank | 14 at each of the four banks | `make access` |
| placed setup, bank | within 5% (-52 ps) at placement | -2.1 ps | `runs/placement-bank.rst` |
| placed setup, engine | within 5% (-52 ps) at placement | -12.2 ps | `runs/placement-engine.rst` |
| placed setup, top | within 5% (-52 ps) at placement | -228.9 ps before the result-port fix; not placed again yet | `runs/placement-top.rst` |
| cells, bank | about 20,000 (COMPARATORS 2 to 4) | 18,510 with 2 comparators | `runs/synthesis.csv` |
| cells, engine | about 24,000 | 31,775 (over the estimate, see below) | engine synthesis at `0c3bbb7` |
| cells, top's own logic | about 11,000 | 10,802 | `runs/synthesis.csv` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `runs/synthesis.csv` |
| partition utilization | 54% routed | 45.9% bank, 47.1% engine at placement, before the tree | `runs/runs.csv` |
| channels | at most 12 um | 11.88 um | `scripts/check_floorplan.py` |
| die outline | 1.3:1 | 321.624 x 247.320 um (1.30) | `runs/placement-top.rst` |
| insertion delay, skew, hold, flat timing, IR drop, DRC, LVS | see the plan | not measured yet | |

## What is closed and what is open

Closed:

- the RTL of every level at full size, its reference model and the self-checking
  testbench: all eleven bench runs pass on the RTL, with coverage and mutants passing
  the sign-off bars (`signoff run signoff/trex.toml --only lock,design,bench,coverage,mutants`);
- the gate access test, and the unit tests of the top, bank and engine;
- synthesis, floorplan, power grid, scan swap and placement at every level, held to
  the floorplan and scan targets by `scripts/check_floorplan.py`.

Open:

- clock tree, routing, GDS, the partitions' views and the whole sign-off runs of every
  level, flat timing, insertion and skew, and IR drop;
- the engine is 31,775 cells against the estimate of 24,000. ASAP7's scan-compatible
  flops have only an inverted output, which costs about 5,800 inverters, and the
  16-entry result queue and the two event copies of the configuration are about 2,600
  registers. No function was cut and nothing was padded;
- some mutants survive the bench; each gets a better test or a written reason in
  `doc/verification.rst`.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by the sign-off command, the project's tests, synthesis, the bank through placement with its checks, equivalence of the placed bank, early sign-off of every level and the floorplan check |
| `make test` | the gate access test and the unit tests |
| `make model` | regenerates the bench's cases from the reference model |
| `make bench` | runs the bench in the simulator |
| `make synth` | synthesizes every level |
| `make pnr-place-bank`, `pnr-place-engine`, `pnr-place-top` | floorplan to placement of a level |
| `make signoff` | whole sign-off runs, partitions first |

Sign-off is the installed `signoff` command, configured in `signoff/`; the limits in
`signoff/*.limits.toml` are the specification's and are never edited. Synthesis, the
router, the simulator and the equivalence checker are named only in `tools/`, whose
README gives their versions and which one runs each step. Build results go to `build/`,
which is not part of the repository.

## Documents

- `doc/plan.rst`: the specification, with its schedule, arithmetic, units, floorplan,
  clock, power and test plans
- `doc/interface.rst`: ports, records, registers and the cycle rules seen at them
- `doc/design_review.rst`: the review of the plan and the tests that cover it
- `doc/constraints.rst`: the port budgets and exceptions
- `doc/floorplan.rst`: floorplan, pins, power grid and scan
- `doc/verification.rst`: the reference model, the test plan and the access test
- `runs/`: the table of runs, their records and pictures
