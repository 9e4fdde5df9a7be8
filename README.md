# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each): 122,085 cells over both levels (buffers and
ties aside, by sign-off's count), 28,838 scan flops and 17 SRAMs on a die of
310.4 x 238.7 um.

<img src="runs/release-1.6-top.png" width="480" alt="Routed top level, release 1.6">

**Status: release 1.6 is not signed off.** `signoff run --release` gives SIGNOFF PASS for
both partitions (`trex_bank_r16`, `trex_engine_r16`) and SIGNOFF FAIL for the top
(`trex_r16`): flat timing across the levels misses (hold -54.5 ps, setup -41.1 ps at SS,
at the top's ports) and the clock spread over both levels is 147.3 ps against 100, so
the top's faults on those checks can't be judged, and its power record is wrong. Release
1.5 (commit `6034289`) is the last release signed off at every level. The figures below
come from `make signoff` with `--release` on a clean checkout of commit `660776b`
(`runs/release.rst`, "Release 1.6 run").

Release 1.6 repairs seven behaviours at the ports that broke the interface specification
(`runs/repair-release-1.6.rst`): a hit of the closing event that waited at the crossbar
was lost, the crossbar let a later hit overtake a waiting one and starved link 3, status
records were lost once four waited, a configuration packet behind a waiting track missed
its event, `trk_in` and `res_out` kept transferring after reset was sampled, the gate
field read one cycle high, and full-bin drops stopped at 255 a bank. The RTL is repaired
at its source and holds release 1.4's masked hits and release 1.5's SRAM clock gates, and
every level is laid out again from synthesis through the flow, the ECO stage and the spare
stage. The bank's ports change (`fill_hold` in, `fill_full` and `fill_full_parity` out,
`evt_drop_full` gone); the top's do not. The hand-off now holds each level's IR report and
the flat timing and clock reports.

Releases 1.0 to 1.5 build and sign off at commit `3808aa9`, with their ECO and metal-only
scripts (`flow/eco_release.*` and `flow/spare*` still serve release 1.6; `flow/r14*`,
`flow/r15*`, `flow/masks*.mk` and `tests/r15.mk` stay in the tree for those releases and
are not part of the build or CI). Their records are in `runs/release.rst`.

| target | specification | measured (release 1.6) | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | met inside every level | sign-off of each level |
| setup, SS 0.63 V 100 C, 5% OCV, 31 ps | slack at least 0 | bank +25.7, engine +28.0, top +20.5 ps; **flat -41.1 ps (MISS)** | sign-off; `make flat-timing` |
| hold, SS and FF, 8 ps | slack at least 0 | bank +4.0, engine +3.4, top +1.8 ps; **flat -54.5 ps at SS, -37.7 ps at FF (MISS)** | sign-off; `make flat-timing` |
| hold into the SRAMs with their hold times 10% longer | closes (`make sram-margin`) | **MISS at the top** (its SRAM-bound paths fail flat already); every SRAM input closes with the margin inside the bank and the engine | `make sram-margin` |
| step cadence | a step every 2 cycles | 2.000 cycles a step | bench `test=r14_workload` |
| step gap of a track | at most 32 cycles | 24 cycles | bench `test=r14_workload` |
| tracks an event | 24 | 24 | bench `test=r14_workload` |
| gate access | 14 cycles, equal at every bank | 14 at each of the four banks | `make access` |
| fill close | gate pulse by `H(N+1) + 36`, first issue by `+ 44` | met in `r16_linkfull` and the crossbar test `close` | bench, `make crossbar-tests` |
| insertion delay | at most 595 ps to any flop or SRAM | 568.7 ps at SS (a crossbar queue flop of the top) | `make clock-report` |
| skew over both levels | at most 100 ps | **147.3 ps at SS, 106.8 ps at TT (MISS)**, 83.9 ps at FF | `make clock-report` |
| partition utilization | 54%, spares counted | bank 53.9%, engine 53.9% | `make check-targets` |
| channels | at most 12 um | 11.88 um | `make check-targets` |
| die | at most 74,085 um2 | 310.392 x 238.680 um, 74,084 um2 | sign-off goals |
| layers | banks M1-M5, engine M1-M6, top to M7 | as specified | `make check-targets`, sign-off routing |
| static IR drop | 2.5% a rail: 1.0% in each partition, 1.5% at the top | bank 0.27%, engine 0.18%, top 0.80% | sign-off ir |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check-targets` |
| power | no level above release 1.0; release 1.5's aim of 80 mW | bank 12.4 mW, engine 14.3 mW, 77.4 mW for the subsystem at TT | sign-off power, bench workload |
| cells | bank 20,000, engine 24,000, top 11,000 (estimates) | bank 18,174, engine 28,861, top 20,545 synthesized; the top's four bank queues take most of its growth (`doc/plan.rst`, "Release 1.6") | sign-off size |
| mutants | 26 of 30, 14 of 20 in control logic | top 30 and 14, bank 28 and 18, engine 28 and 19 | sign-off mutants |

Figures through the SRAMs rest on their typical-only timing views with a doubled derate,
so they are estimates.

## What is closed and what is open

Closed:

- the RTL of every level at full size, with the seven repairs of release 1.6, release
  1.4's masked hits and release 1.5's SRAM clock gates at their source, its reference
  model and the self-checking testbench: the twelve bench runs pass on the RTL and on the
  synthesized and final netlists, and the mutant bars pass at every level;
- a test of our own for each repair that fails on the RTL before it (`make
  records-tests`, `make crossbar-tests`; `runs/repair-release-1.6.rst`), and three
  bench runs (`r16_reuse`, `r16_overrun`, `r16_linkfull`) that extend r14 runs with the
  scenarios that the new logic's mutants need;
- the interface specification where a repair changes what is seen at the ports, and the
  outcomes it left open (`doc/interface.rst`);
- synthesis, floorplan, power grid, scan, placement, clock tree, routing, the routed ECO,
  the release ECO, the spare stage and GDS at every level from the repaired RTL;
- sign-off of both partitions with `--release`, and every check of the top but faults and
  record;
- the gate access test, the unit tests, the four-state reset check, the scan shift
  simulation of every level and the layout targets on the release 1.6 layouts;
- the hand-off gathers each level's IR report and the flat timing and clock reports,
  each checked to pass and to be newer than the layouts; the views of release 1.6 are in
  `views/`, those of releases 1.5 to 1.1 in `views/1.5/` to `views/1.1/`.

Open:

- flat timing across the levels misses: hold -54.5 ps at SS and -37.7 ps at FF at the
  top's `trk_in` ports, setup -41.1 ps to `res_out_data`, and the clock spread over both
  levels is 147.3 ps at SS and 106.8 ps at TT against 100 ps. The bank's setup repair
  clocks `u_gate.written_1` about 60 ps late (three clock buffers), which raises the
  bank's largest clock tree path in its Liberty view from 253.0 to 295.8 ps, and the
  top's tree balances the banks' clock pins against it, so the banks' other flops are
  clocked about 100 ps ahead of the top's. A setup repair of that register that leaves
  its clock alone, and a top tree balanced against the bank's port registers, were not
  run. The top's sign-off fails its flat faults for this reason, and the SRAM margin
  check at the top fails with it;
- the top's power record: the `--record` run recorded the top's own 13.49 mW, while the
  full run measures the subsystem's 77.43 mW; a record run with the levels check is
  needed;
- the integration notes give release 1.6's clock spread and leave the chip no allowance
  between sibling copies at SS and TT; release 1.5 stays the last hand-off signed off;
- the bank's floorplan keeps a 4.32 um strip north of its SRAMs, and the bank routes
  only with its setup repair on the routed database; its layout closes with little room
  (`runs/repair-release-1.6.rst`, section 2);
- the top grew to 20,545 cells (estimate 11,000) for the bank queues, which take up to
  four hits in one cycle; the engine has 28,861 against 24,000 (`doc/plan.rst`);
- mutant survivors that no port-level run reaches, and the behaviour where the
  specification was silent, are in `doc/verification.rst`; the directed testbenches read
  a few internal signals and check the step fields loosely; `r16_holdorder` catches its
  mutant only at one timing offset;
- the gate pulse is timed for the two events that the latest two pulses closed; an older
  one reads 0;
- a status record of an event that an early pulse ends is sent before the banks' late
  counts reach the counters, as in release 1.5;
- `fill_hold` was not shown necessary at the top level: with the 8-entry bank queues no
  input was found where it changes a result, though the bank's unit tests fail without it;
- equivalence with the RTL rests on random simulation for the points that the checker
  could not prove, as before; the SRAMs have typical-only timing views; the saving of the
  SRAM clock gates is an estimate on placeholder views;
- `tb/pending` lists each miss of release 1.6 with its figure (flat hold and setup, the
  clock spread, the top's SRAM margin, and the top sign-off's faults and power record),
  and still holds release 1.5's station-hold row.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on the top, the project's tests, the gated wrapper's faulty copies, synthesis, the bank through placement with its checks, equivalence of the placed bank, early sign-off of every level and the floorplan check |
| `make test` | the gate access test, the unit tests, the four-state reset check, the gated SRAM wrapper's unit test, and the directed runs of status records, packets, reset entry and the gate field (`records-tests`) and of the crossbar and the close (`crossbar-tests`) |
| `make model`, `make model-1.4`, `make model-1.6` | regenerate the bench's cases from the reference model: the base runs, the masked-hit runs (`r14_*`) and the release 1.6 runs (`r16_*`) |
| `make bench` | runs the bench's twelve runs in the simulator (`make bench-1.6`: the four release 1.6 scenarios on their own) |
| `make synth` | synthesizes every level |
| `make signoff` | the flow, ECO and spare stages of every level, the sign-off runs of `signoff/trex_engine_r16.toml`, `trex_bank_r16.toml` and `trex_r16.toml` (partitions first), then flat timing, the clock report, the layout targets, the scan shift simulation, the reset check, the access test, the SRAM margin and the wrapper's unit test; `SIGNOFF_ARGS=--release` passes options to every run |
| `make pnr-route-bank`, `pnr-route-engine`, `build/pnr-top/6_final.gds` | a level from floorplan to GDS through the flow's own stages |
| `make eco-layouts`, `make spare-layouts` | the ECO stage and the spare stage of every level, GDS and timing views under `build/eco` and `build/spare` |
| `make release-images` | `runs/release-1.6-LEVEL.png`, each routed level |
| `make views` | rebuilds the text views from the release's layouts and copies them into `views/` |
| `make handoff` | after `make signoff`: gathers GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC for both modes, pin orders, port budgets, spare lists and IR reports of every level, and the flat timing and clock reports, under `build/handoff` |
| `make margins` | the SRAM derate margin and the clock margins that integration asks about |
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
- `doc/verification.rst`: the reference model, the test plan, the directed runs, the
  mutants and the access test
- `runs/`: the table of runs (`runs.csv`), the sign-off figures (`signoff.csv`), the
  records and the pictures
