# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each): 113,703 placed cells over both levels, 28,179
scan flops and 17 SRAMs on a die of 310.4 x 238.7 um.

<img src="runs/route-top.png" width="480" alt="Routed top level">

**Status: signed off.** Every level is routed to GDS, `signoff run` gives SIGNOFF PASS
for `trex_bank`, `trex_engine` and `trex`, and the project's own checks pass: flat
timing, the clock report, the layout targets, the scan shift simulation, the four-state
reset check and the gate access test. The RTL is frozen at `f00a377`. The figures come
from the layouts of flow `3529911` and their sign-off runs (`runs/runs.csv`,
`runs/signoff.csv`, `runs/signoff.rst`) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | met at every level | sign-off of each level |
| setup, SS 0.63 V 100 C, 5% OCV, 31 ps | slack at least 0 | bank +35.9, engine +41.6, top +98.2 ps; flat +35.9 ps | sign-off; `make flat-timing` |
| hold, SS and FF, 8 ps | slack at least 0 | bank +8.6, engine +7.7, top +12.3 ps; flat +7.7 ps (FF) | sign-off; `make flat-timing` |
| step cadence | a step every 2 cycles | 2.000 cycles a step | bench `test=workload` |
| step gap of a track | at most 32 cycles | 24 cycles | bench `test=workload` |
| tracks an event | 24 | 24 (least over 8 events) | bench `test=workload` |
| gate access | 14 cycles, equal at every bank | 14 at each of the four banks | `make access` |
| insertion delay | at most 595 ps to any flop or SRAM | 412.4 ps at SS (a bank SRAM), 265.7 ps at FF | `make clock-report` |
| skew over both levels | at most 100 ps | 36.8 ps at SS between late arrivals; 86.5 ps from the earliest derated arrival | `make clock-report` |
| hold at the crossbar stations | against the earliest and latest bank | at least +94.7 ps (request) and +54.5 ps (response) at FF | `make clock-report` |
| partition utilization | 54% | bank 55.6%, engine 54.7% | `make check-targets` |
| channels | at most 12 um | 11.88 um | `make check-targets` |
| layers | banks M1-M5, engine M1-M6, top to M7 | as specified | `make check-targets`, sign-off routing |
| static IR drop | 2.5% a rail: 1.0% in each partition, 1.5% at the top | bank 0.41%, engine 0.18%, top 0.43% | sign-off ir |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check-targets` |
| power | | bank 22.1 mW, engine 14.0 mW, 109.5 mW for the whole subsystem at TT | sign-off power, bench workload |
| cells | bank 20,000, engine 24,000, top 11,000 | bank 18,506, engine 28,288, top 11,408 (synthesized) | sign-off size |

Figures through the SRAMs rest on their typical-only timing views with a doubled derate,
so they are estimates.

## What is closed and what is open

Closed:

- the RTL of every level at full size, its reference model and the self-checking
  testbench: all eleven bench runs pass on the RTL and on the synthesized and final
  netlists, coverage is 97.9% of lines and 95.5% of branches, and the mutant bars pass
  at every level (top 30/30 and 18/20, bank 28/30 and 18/20, engine 29/30 and 19/20);
- the gate access test, the unit tests of the top, bank and engine, the four-state reset
  check and the scan shift simulation of every level's final netlist;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS at every
  level; equivalence of every final netlist with its synthesized netlist and the RTL;
- flat timing, insertion, skew, station hold, utilization, channels, layers and SLVT
  share by the project's scripts.

Open:

- the engine has 28,288 cells against the estimate of 24,000. ASAP7's scan-compatible
  flops have only an inverted output, which costs about 5,800 inverters, and the
  16-entry result queue and the two event copies of the configuration are about 2,600
  registers. No function was cut and nothing was padded;
- survivors of the mutant draws that no port-level test can reach, and the behaviour
  where the specification was silent, are written down in `doc/verification.rst` and
  `doc/interface.rst`;
- the top's IR drop is fed over its M7 pin shapes, not at the chip's M8 strap points;
- `make signoff` and `make handoff` have not been run end to end from a clean checkout:
  the stages and sign-off runs behind these figures were run one by one.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by the sign-off command, the project's tests, synthesis, the bank through placement with its checks, equivalence of the placed bank, early sign-off of every level and the floorplan check |
| `make test` | the gate access test, the unit tests and the four-state reset check |
| `make model` | regenerates the bench's cases from the reference model |
| `make bench` | runs the bench in the simulator |
| `make synth` | synthesizes every level |
| `make pnr-route-bank`, `pnr-route-engine`, `build/pnr-top/6_final.gds` | a level from floorplan to GDS |
| `make signoff` | every level to GDS, the sign-off runs (partitions first), then flat timing, the clock report, the layout targets and the scan shift simulation |
| `make handoff` | gathers GDS, LEF, Liberty, netlists, SPEF and SDC of every level under `build/handoff` |

Sign-off is the installed `signoff` command, configured in `signoff/`; the limits in
`signoff/*.limits.toml` are the specification's and are never edited. Synthesis, the
router, the simulator and the equivalence checker are named only in `tools/`, whose
README gives their versions and which one runs each step. Build results go to `build/`,
which is not part of the repository.

## Documents

- `doc/plan.rst`: the specification, with its schedule, arithmetic, units, sizes, RTL
  freeze and outlines, clock, power and test plans
- `doc/interface.rst`: ports, records, registers and the cycle rules seen at them
- `doc/design_review.rst`: the reviews of the plan and the tests that cover them
- `doc/constraints.rst`: the port budgets and exceptions
- `doc/floorplan.rst`: floorplan, pins, power grid, scan, clock and how the flat figures
  are measured
- `doc/verification.rst`: the reference model, the test plan, the mutants and the
  access test
- `runs/`: the table of runs (`runs.csv`), the sign-off figures (`signoff.csv`), the
  records and the pictures
