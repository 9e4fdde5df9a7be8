# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each): 114,518 cells over both levels (buffers and
ties aside, by sign-off's count), 28,180 scan flops and 17 SRAMs on a die of
310.4 x 238.7 um.

<img src="runs/release-1.3-top.png" width="480" alt="Routed top level, release 1.3">

**Status: release 1.3, signed off, nothing in `tb/pending`** (the weaknesses that remain
are under "Open" below). Every level is routed to GDS and `signoff run --release` gives
SIGNOFF PASS for the release configurations `trex_bank_r13`, `trex_engine_r13` and
`trex_r13`. The project's own checks pass on the same layouts: flat timing, the clock
report, the layout targets, the SRAM margin, the scan shift simulation, the four-state
reset check and the gate access test. `tb/pending` lists nothing.

Release 1.3 adds spare cells to the base layers of every level of release 1.2 and changes
no function, so that a later change can be made in metal and vias alone
(`doc/floorplan.rst`, "Spare cells"; run record `runs/spare-release-1.3.rst`). A cluster
holds a `BUFx2`, `INVx2`, `NAND2x1`, `NOR2x1`, `AND2x2`, `OR2x2`, `AOI21x1` and `OAI21x1`
with its inputs tied low through one `TIELOx1` and its outputs open, off the clock tree and
the scan chains and marked don't-touch. Clusters stand on a 36.18 um grid (a detour to a
spare and back costs at most 5% of the period) and beside every interface's port
registers: 14 in each bank, 16 in the engine and 34 at the top, among them one beside
each hit link's valid register for a later change on bit 28. The partitions paid for
their spares by giving cells with setup slack a smaller size where they stand and are at
53.9%; a second stage on sign-off's extraction gave seven drivers slower cells of the same
or a smaller width where rerouted neighbours had cost hold. No start cell moved, and no pin, outline,
layer or clock tree cell changed. Its figures come from `make signoff` with `--release` on
a clean checkout of commit `8e34e47` (`runs/release.rst`); later commits add records, documents and pictures.

Release 1.2 (commit `6f738ef`, an ECO on release 1.1's layouts, `runs/eco-release-1.2.rst`),
release 1.1 (commit `b98e23b`, RTL `f2a0078`) and release 1.0 (commit `6be0ad8`, RTL
`2c000dc`) have their records in `runs/release.rst`. The stages of `flow/flow.mk` still
build release 1.1's databases under `build/pnr-LEVEL`, the release 1.2 ECO works from them
into `build/eco/`, and the spare stage from those into `build/spare/`. `make signoff-1.2`
and `make signoff-1.1` sign off the earlier releases with their own configurations
(`signoff/*_eco.toml`, and `signoff/trex*.toml` without a suffix), their views
(`views/1.2/`, `views/1.1/`) and the items open at each (`runs/pending-1.2`,
`runs/pending-1.1`).

| target | specification | measured (release 1.3) | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | met at every level | sign-off of each level |
| setup, SS 0.63 V 100 C, 5% OCV, 31 ps | slack at least 0 | bank +33.2, engine +20.5, top +118.8 ps; flat +20.6 ps | sign-off; `make flat-timing` |
| hold, SS and FF, 8 ps | slack at least 0 | bank +3.6, engine +3.1, top +6.1 ps; flat +3.6 ps (FF); release 1.2: +3.5, +2.8, +4.2, flat +3.5 ps | sign-off; `make flat-timing` |
| hold into the SRAMs with their hold times 10% longer | closes (`make sram-margin`) | closes up to 14.8% (the engine's context SRAM, FF); 10.2% at release 1.2, 3.0% at release 1.1 | `make sram-margin` |
| step cadence | a step every 2 cycles | 2.000 cycles a step | bench `test=workload` |
| step gap of a track | at most 32 cycles | 24 cycles, the largest gap between two steps | bench `test=workload` |
| tracks an event | 24 | 24 (least over 8 events) | bench `test=workload` |
| gate access | 14 cycles, equal at every bank | 14 at each of the four banks | `make access` |
| fill close | gate pulse by `H(N+1) + 36`, first issue by `+ 44` | +36 and +39 with every link queue full at the close | bench `test=linkfull` |
| insertion delay | at most 595 ps to any flop or SRAM | 437.8 ps at SS (a bank flop), 276.9 ps at FF | `make clock-report` |
| skew over both levels | at most 100 ps | 29.9 ps at SS between late arrivals; 86.6 ps from the earliest derated arrival | `make clock-report` |
| hold at the crossbar stations | against the earliest and latest bank | at least +69.5 ps (request) and +40.4 ps (response) at FF | `make clock-report` |
| partition utilization | 54%, spares counted | engine 53.9%, bank 53.9% (spares and ties 12.1 and 10.6 um2) | `make check-targets` |
| channels | at most 12 um | 11.88 um | `make check-targets` |
| die | at most 74,085 um2 (outline at RTL freeze) | 310.392 x 238.680 um, 74,084 um2 | sign-off goals |
| layers | banks M1-M5, engine M1-M6, top to M7 | as specified | `make check-targets`, sign-off routing |
| static IR drop | 2.5% a rail: 1.0% in each partition, 1.5% at the top | bank 0.41%, engine 0.18%, top 0.70% fed at the chip's M8 landing points | sign-off ir |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check-targets` |
| power | no level above release 1.0 | bank 22.0 mW, engine 14.2 mW, 109.4 mW for the whole subsystem at TT | sign-off power, bench workload |
| cells | bank 20,000, engine 24,000, top 11,000 | bank 18,506, engine 29,106, top 11,405 (synthesized); spares and ties added: 126 a bank, 144 in the engine, 306 at the top | sign-off size, `[frozen]` |

Figures through the SRAMs rest on their typical-only timing views with a doubled derate,
so they are estimates.

## What is closed and what is open

Closed:

- the RTL of every level at full size, its reference model and the self-checking
  testbench: all twelve bench runs pass on the RTL and on the synthesized and final
  netlists, and the mutant bars pass at every level;
- the reviews' cases (`doc/design_review.rst`), each with a bench run and a planted fault
  that the bench catches;
- the gate access test, the unit tests of the top, bank and engine, the four-state reset
  check and the scan shift simulation of every level's final netlist;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing, the hold ECO
  and GDS at every level, with the outlines kept as frozen; equivalence of every final
  netlist with its synthesized netlist and the RTL;
- the area recovery of release 1.1 (`runs/area-recovery.rst`) and the release 1.2 ECO
  (`runs/eco-release-1.2.rst`): the SRAM inputs short of the 10% margin traced and
  repaired, the bank brought to 53.8%, every ECO'd level signed off against its release
  1.1 start with `[frozen]` and goals on what the ECO may change;
- the spare cells of release 1.3 (`runs/spare-release-1.3.rst`): planned in
  `doc/floorplan.rst`, placed by a scripted stage on the release 1.2 databases, paid for
  in area by in-place resizes, every level signed off against its release 1.2 start with
  `[frozen]` keeping ports, pins, pin order, outline, clock tree, placement and logic, and
  goals of the release 1.2 hold and no more added cells than the planned spares and ties;
  releases 1.1 and 1.2 still build and sign off with their own configurations;
- flat timing, insertion, skew, station hold, utilization, channels, layers, SLVT share
  and the SRAM margin by the project's scripts, with a planted fault for each of the first
  in the top's sign-off configuration;
- the hand-off views of all three levels (`make handoff`), with the text views committed
  in `views/` (release 1.3; release 1.2's in `views/1.2/`, release 1.1's in `views/1.1/`)
  and checked by sign-off against the ones just built, the list of spare cells of each
  level, and the integration notes (`doc/integration.rst`);
- `make handoff` and `make views` no longer run a layout stage again: a layout stage
  depends on its scripts and constraints by content, and no file that a stage writes
  beside its database is a second target of the stage's rule.

Open (none of it in `tb/pending`):

- hold margins are thin: release 1.3 holds every level at or above its release 1.2
  figure, and routing new wires beside old ones moves their coupling by a fraction of a
  femtofarad, which only an extraction of the routed result shows; the spare stage's
  second stage repairs what that costs;
- the flow's timer reads the top's input-port hold ends about 1.3 ps under sign-off (the
  reference pin's clock arrival), so at the top the second stage repairs by its own
  reading and only sign-off's goal holds the top to its release 1.2 figure;
- the ECOs and the spare stage's resizes use `xp` cells and hold buffers that the flow's
  own stages keep on their don't-use list; `runs/eco-release-1.2.rst` (section 4) gives
  why that use stands and where the engine's worst slew (304.9 ps against the library's
  320) lies;
- there is no spare flop: a plain flop with a tied clock was not tried against sign-off's
  clock checks;
- the engine has 29,106 cells against the estimate of 24,000; `doc/plan.rst` (section
  "Planned and measured size") gives the reasons. No function was cut and nothing was
  padded;
- equivalence with the RTL rests on 20,000 random cycles for 485 of 13,349 points in the
  bank and 668 of 24,364 in the engine;
- survivors of the mutant draws that no port-level test can reach, and the behaviour
  where the specification was silent, are written down in `doc/verification.rst` and
  `doc/interface.rst`;
- the SRAMs have typical-only timing views;
- the design review's rows E1 and E2 belong to release 1.4 (masked hits) and stand open
  until then.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by the sign-off command, the project's tests, synthesis, the bank through placement with its checks, equivalence of the placed bank, early sign-off of every level and the floorplan check |
| `make test` | the gate access test, the unit tests and the four-state reset check |
| `make model` | regenerates the bench's cases from the reference model |
| `make bench` | runs the bench in the simulator |
| `make synth` | synthesizes every level |
| `make pnr-route-bank`, `pnr-route-engine`, `build/pnr-top/6_final.gds` | a level from floorplan to GDS |
| `make signoff` | release 1.3: release 1.1's layouts, the release 1.2 ECO, the spare stage, the sign-off runs of `signoff/*_r13.toml` (partitions first), then flat timing, the clock report, the layout targets, the scan shift simulation, the reset check, the access test and the SRAM margin; `SIGNOFF_ARGS=--release` (or `--record`) passes options to every run |
| `make signoff-1.2` | release 1.2: its layouts, its sign-off runs (`signoff/*_eco.toml`) and checks (`LAYOUTS=build/eco`, `PENDING=runs/pending-1.2`) |
| `make signoff-1.1` | release 1.1: its layouts, its sign-off runs and checks (`LAYOUTS=build`, `PENDING=runs/pending-1.1`) |
| `make eco-layouts` | the release 1.2 ECO of both partitions, the top's copy, GDS and timing views under `build/eco` |
| `make spare-layouts` | the release 1.3 spare stage of every level, GDS and timing views under `build/spare` |
| `make spare-maps` | `runs/spares-1.3-LEVEL.png`: each level with its spare clusters ringed |
| `make handoff` | after `make signoff`: gathers GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC for both modes, pin orders, port budgets and the spare list of every level under `build/handoff` |
| `make views` | rebuilds the text views from release 1.3's layouts and copies them into `views/` (`LAYOUTS=build/eco VIEWS_DIR=views/1.2` for release 1.2's, `LAYOUTS=build VIEWS_DIR=views/1.1` for release 1.1's) |
| `make margins` | the SRAM derate margin (with every SRAM input short of it listed) and the clock margins that integration asks about |
| `make area-table` | each routed partition's cell area by kind of cell and by unit |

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
- `doc/integration.rst`: what chip integration needs: outline, pins, clock, reset, scan,
  supply, the hand-off views and known limits
- `views/`: the text views of every level (LEF, Liberty, SDC, pin orders, port budgets),
  generated by `make views`
- `doc/floorplan.rst`: floorplan, pins, power grid, scan, clock and how the flat figures
  are measured
- `doc/verification.rst`: the reference model, the test plan, the mutants and the
  access test
- `runs/`: the table of runs (`runs.csv`), the sign-off figures (`signoff.csv`), the
  records and the pictures
