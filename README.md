# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each): 114,520 cells over both levels (buffers and
ties aside, by sign-off's count), 28,180 scan flops and 17 SRAMs on a die of
310.4 x 238.7 um.

<img src="runs/release-1.4-top.png" width="480" alt="Routed top level, release 1.4">

**Status: release 1.4, signed off, nothing in `tb/pending`** (the weaknesses that remain
are under "Open" below). Every level is routed to GDS and `signoff run --release` gives
SIGNOFF PASS for the release configurations `trex_bank_r13`, `trex_engine_r13` (the
partitions, unchanged since release 1.3) and `trex_r14`. The project's own checks pass on
the same layouts: flat timing, the clock report, the layout targets, the SRAM margin, the
scan shift simulation, the four-state reset check, the gate access test and the list of
changed masks. Its figures come from `make signoff` with `--release` on a clean checkout
of commit `af48dd0` (`runs/release.rst`); later commits add records and documents.

Release 1.4 gives bit 28 of the hit word, reserved up to release 1.3, its meaning:
`masked`. The top drops a masked hit at its link input register, as if the link had been
idle that cycle, so it is neither received, queued, written nor counted
(`doc/interface.rst`, "Hit word"). The change is one term in `trex_hit_links`
(`rtl/r14/`, applied by release 1.4's design description `designs/trex_r14.json`) and was
made in metal and vias alone on release 1.3's top (`flow/r14.tcl`, run record
`runs/eco-release-1.4.rst`). Each link's spare buffer takes `hitK_data[28]` through an
OR2, NOR2, AOI21 and inverter of the cluster beside its valid register, used as delay for
hold, into the cluster's AND2 before the register. No cell was added, removed, moved or
resized, 36 nets were routed again, and twelve masks change: M2 to M7 and V1 to V6 of the
top (`make masks`). The partitions are release 1.3's. Twelve bench runs of its own
(`tests/cases/r14_*`) mix masked hits into the base workloads; they pass on the 1.4 RTL
and netlists and all fail on the base RTL.

Release 1.3 (commit `8e34e47`) added spare cells to the base layers of every level of
release 1.2 and changed no function (`doc/floorplan.rst`, "Spare cells"; run record
`runs/spare-release-1.3.rst`): clusters of a `BUFx2`, `INVx2`, `NAND2x1`, `NOR2x1`,
`AND2x2`, `OR2x2`, `AOI21x1` and `OAI21x1` tied low through a `TIELOx1`, on a 36.18 um
grid and beside every interface's port registers, 14 in each bank, 16 in the engine and
34 at the top.

Release 1.2 (commit `6f738ef`, an ECO on release 1.1's layouts, `runs/eco-release-1.2.rst`),
release 1.1 (commit `b98e23b`, RTL `f2a0078`) and release 1.0 (commit `6be0ad8`, RTL
`2c000dc`) have their records in `runs/release.rst`. The stages of `flow/flow.mk` still
build release 1.1's databases under `build/pnr-LEVEL`, the release 1.2 ECO works from them
into `build/eco/`, the spare stage from those into `build/spare/`, and release 1.4's
metal-only stage from release 1.3's top into `build/r14/`. `make signoff-1.3`, `make
signoff-1.2` and `make signoff-1.1` sign off the earlier releases with their own
configurations (`signoff/*_r13.toml`, `signoff/*_eco.toml`, and `signoff/trex*.toml`
without a suffix), their views (`views/1.3/`, `views/1.2/`, `views/1.1/`), their RTL
(`design.json`) and the items open at each (`runs/pending-1.3`, `runs/pending-1.2`,
`runs/pending-1.1`).

| target | specification | measured (release 1.4) | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | met at every level | sign-off of each level |
| setup, SS 0.63 V 100 C, 5% OCV, 31 ps | slack at least 0 | bank +33.2, engine +20.5, top +118.8 ps; flat +20.6 ps | sign-off; `make flat-timing` |
| hold, SS and FF, 8 ps | slack at least 0 | bank +3.6, engine +3.1, top +6.2 ps; flat +3.6 ps (FF); release 1.3: top +6.1 ps; release 1.2: +3.5, +2.8, +4.2, flat +3.5 ps | sign-off; `make flat-timing` |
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
| cells | bank 20,000, engine 24,000, top 11,000 | bank 18,506, engine 29,106, top 11,407 (release 1.4 synthesized); spares and ties added at release 1.3: 126 a bank, 144 in the engine, 306 at the top, of which release 1.4 took 24 | sign-off size, `[frozen]` |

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
- masked hits in release 1.4 (`runs/eco-release-1.4.rst`): the interface specification
  and plan, one reviewable RTL term, twelve bench runs with masked hits that fail on the
  base RTL, the change made on release 1.3's top in metal and vias alone and signed off
  with `[frozen]` keeping base layers and goals of no cell added, removed, moved or
  resized and the 36 planned nets, hold kept at +6.2 ps against the +4.2 ps floor, and
  the changed masks listed; releases 1.1 to 1.3 still build and sign off with their own
  configurations, RTL and views;
- flat timing, insertion, skew, station hold, utilization, channels, layers, SLVT share
  and the SRAM margin by the project's scripts, with a planted fault for each of the first
  in the top's sign-off configuration;
- the hand-off views of all three levels (`make handoff`), with the text views committed
  in `views/` (release 1.4; release 1.3's in `views/1.3/`, release 1.2's in `views/1.2/`,
  release 1.1's in `views/1.1/`) and checked by sign-off against the ones just built, the
  list of spare cells of each level with each spare free, taken or a tie cell, and the
  integration notes (`doc/integration.rst`);
- `make handoff` and `make views` no longer run a layout stage again: a layout stage
  depends on its scripts and constraints by content, and no file that a stage writes
  beside its database is a second target of the stage's rule.

Open (none of it in `tb/pending`):

- hold margins are thin: releases 1.3 and 1.4 hold every level at or above its release
  1.2 figure, and routing new wires beside old ones moves their coupling by a fraction of a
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
- in release 1.4's cases only 18 masked hits meet a full link queue, since the queues are
  full only just after H(3); the mutant draw put no mutant on the changed term, which
  seven mutants written by hand and run once outside the project covered;
- the slack at release 1.4's changed ends is the flow's timer on sign-off's extraction
  (`make r14-ends`); sign-off judges the level as a whole.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by the sign-off command for the base RTL and for release 1.4, release 1.4's diff check and twelve runs, the project's tests, synthesis, the bank through placement with its checks, equivalence of the placed bank, early sign-off of every level and the floorplan check |
| `make test` | the gate access test, the unit tests and the four-state reset check |
| `make model` | regenerates the bench's cases from the reference model |
| `make bench` | runs the bench in the simulator |
| `make synth` | synthesizes every level |
| `make pnr-route-bank`, `pnr-route-engine`, `build/pnr-top/6_final.gds` | a level from floorplan to GDS |
| `make signoff` | release 1.4: release 1.1's layouts, the release 1.2 ECO, the spare stage, the metal-only stage, the sign-off runs of `signoff/trex_bank_r13.toml`, `trex_engine_r13.toml` and `trex_r14.toml` (partitions first), then flat timing, the clock report, the layout targets, the scan shift simulation, the reset check, the access test, the SRAM margin and the mask list; `SIGNOFF_ARGS=--release` (or `--record`) passes options to every run |
| `make signoff-1.3` | release 1.3: its layouts, its sign-off runs (`signoff/*_r13.toml`) and checks (`LAYOUTS=build/spare`, `PENDING=runs/pending-1.3`, base RTL) |
| `make signoff-1.2` | release 1.2: its layouts, its sign-off runs (`signoff/*_eco.toml`) and checks (`LAYOUTS=build/eco`, `PENDING=runs/pending-1.2`) |
| `make signoff-1.1` | release 1.1: its layouts, its sign-off runs and checks (`LAYOUTS=build`, `PENDING=runs/pending-1.1`) |
| `make eco-layouts` | the release 1.2 ECO of both partitions, the top's copy, GDS and timing views under `build/eco` |
| `make spare-layouts` | the release 1.3 spare stage of every level, GDS and timing views under `build/spare` |
| `make spare-maps` | `runs/spares-1.3-LEVEL.png`: each level with its spare clusters ringed |
| `make r14-layouts` | release 1.4's metal-only stage on release 1.3's top, GDS and timing views under `build/r14` |
| `make masks` | the GDS layers that differ between release 1.3's and release 1.4's top; fails if one is not metal, via or fill (`make masks-fault` shows it failing on a planted base-layer square) |
| `make bench-1.4`, `make bench-check-1.4` | release 1.4's twelve runs on its RTL, and sign-off's bench, coverage and mutant checks on release 1.4 (`make bench-1.4-base`: the same runs on the base RTL, where they fail) |
| `make r14-images` | `runs/release-1.4-top.png` and `runs/changes-1.4-top.png` (with its zoom), the nets that release 1.4 changed |
| `make handoff` | after `make signoff`: gathers GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC for both modes, pin orders, port budgets and the spare list of every level under `build/handoff` |
| `make views` | rebuilds the text views from release 1.4's layouts and copies them into `views/` (`LAYOUTS=build/spare VIEWS_DIR=views/1.3` for release 1.3's, `LAYOUTS=build/eco VIEWS_DIR=views/1.2` for release 1.2's, `LAYOUTS=build VIEWS_DIR=views/1.1` for release 1.1's) |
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
