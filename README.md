# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each): 124,285 cells over both levels (buffers and
ties aside, by sign-off's count), 28,830 scan flops and 17 SRAMs on a die of
310.4 x 238.7 um.

<img src="runs/release-1.6-top.png" width="480" alt="Routed top level, release 1.6">

**Status: release 1.6, signed off at every level.** `signoff run --release` gives SIGNOFF
PASS for `trex_bank_r16`, `trex_engine_r16` and `trex_r16`, and flat timing, the clock
report, the layout targets, the scan shift simulation, the reset check, the access test,
the SRAM margin and the gated wrapper's unit test pass on the same layouts. The figures
below come from `make signoff` with `--release` on a clean checkout of commit `b5a35a2`
(`runs/release.rst`, "Release 1.6 run"); later commits add records and documents.
`tb/pending` is empty: its one row at that commit, the top's SRAM margin, closed in the
same run (14.7%) and was taken out after it.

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

Two changes came from the layout (`runs/repair-release-1.6.rst`, section 2): the bank's
fill engine reads a merged hit's written flag in the merge cycle, which gives the same
value and takes the queue head off the flag mux's paths, so the bank meets setup with no
ECO; and the top's tree delays each partition's clock pin until the mean arrival at its
flops meets the top's, so the flops of both levels arrive within 46.9 ps at SS. A fault
of the scan restitch that moved a buffer feeding logic, found by sign-off's equivalence
check, is mended in the tree stage.

Releases 1.0 to 1.5 build and sign off at commit `3808aa9`, with their ECO and metal-only
scripts (`flow/eco_release.*` and `flow/spare*` still serve release 1.6; `flow/r14*`,
`flow/r15*`, `flow/masks*.mk` and `tests/r15.mk` stay in the tree for those releases and
are not part of the build or CI). Their records are in `runs/release.rst`.

| target | specification | measured (release 1.6) | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | met at every level and flat | sign-off of each level; `make flat-timing` |
| setup, SS 0.63 V 100 C, 5% OCV, 31 ps | slack at least 0 | bank +26.9, engine +28.0, top +13.0 ps; flat +19.2 ps | sign-off; `make flat-timing` |
| hold, SS and FF, 8 ps | slack at least 0 | bank +5.6, engine +3.4, top +0.8 ps; flat +12.6 ps at SS, +1.5 ps at FF (+1.2 ps in shift mode) | sign-off; `make flat-timing` |
| hold into the SRAMs with their hold times 10% longer | closes (`make sram-margin`) | closes up to 14.7%, set by the engine's context SRAM at FF; the banks' SRAMs close up to 26.1% | `make sram-margin` |
| step cadence | a step every 2 cycles | 2.000 cycles a step | bench `test=r14_workload` |
| step gap of a track | at most 32 cycles | 24 cycles | bench `test=r14_workload` |
| tracks an event | 24 | 24 | bench `test=r14_workload` |
| gate access | 14 cycles, equal at every bank | 14 at each of the four banks | `make access` |
| fill close | gate pulse by `H(N+1) + 36`, first issue by `+ 44` | met in `r16_linkfull` and the crossbar test `close` | bench, `make crossbar-tests` |
| insertion delay | at most 595 ps to any flop or SRAM | 438.1 ps at SS (an engine flop), 272.5 ps at FF | `make clock-report` |
| skew over both levels | at most 100 ps | 46.9 ps at SS, 33.8 ps at TT, 27.0 ps at FF between late arrivals; 101.6 ps at SS from the earliest derated arrival | `make clock-report` |
| partition utilization | 54%, spares counted | bank 53.9%, engine 53.9% | `make check-targets` |
| channels | at most 12 um | 11.88 um | `make check-targets` |
| die | at most 74,085 um2 | 310.392 x 238.680 um, 74,084 um2 | sign-off goals |
| layers | banks M1-M5, engine M1-M6, top to M7 | as specified | `make check-targets`, sign-off routing |
| static IR drop | 2.5% a rail: 1.0% in each partition, 1.5% at the top | bank 0.20%, engine 0.18%, top 0.80% | sign-off ir |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check-targets` |
| power | no level above release 1.0; release 1.5's aim of 80 mW | bank 12.3 mW, engine 14.3 mW, 76.6 mW for the subsystem at TT | sign-off power, bench workload |
| cells | bank 20,000, engine 24,000, top 11,000 (estimates) | bank 18,724, engine 28,861, top 20,545 synthesized; the top's four bank queues take most of its growth (`doc/plan.rst`, "Release 1.6") | sign-off size |
| mutants | 26 of 30, 14 of 20 in control logic | top 30 and 14, bank 27 and 18, engine 28 and 19 | sign-off mutants |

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
  the release ECO, the spare stage and GDS at every level from the repaired RTL, signed
  off with `--release` at every level;
- flat timing, the clock report, the layout targets, the SRAM margin, the gate access
  test, the unit tests, the four-state reset check and the scan shift simulation of every
  level on the release 1.6 layouts;
- the hand-off gathers each level's IR report and the flat timing and clock reports,
  each checked to pass and to be newer than the layouts; the views of release 1.6 are in
  `views/`, those of releases 1.5 to 1.1 in `views/1.5/` to `views/1.1/`; the integration
  notes give release 1.6's clock figures and the allowance they leave between sibling
  copies at every corner.

Open:

- hold is thin at the top: sign-off reads +0.8 ps at FF, and flat timing +1.5 ps at FF
  (+1.2 ps in shift mode), both at `trk_in` into `u_track_input`. The flow repairs the
  top's input-port hold against its own reading of the mean clock arrival, which sign-off
  puts lower; on sign-off's extraction of the ECO's top these ends read down to -4.6 ps,
  and the spare stage's second stage gave 48 drivers a slower size to repair them, which
  its goal on resized cells now allows (`signoff/trex_r16.toml`);
- counted from the earliest derated arrival, the clock spreads 101.6 ps at SS, so the
  chip has no derated allowance between sibling copies at that corner
  (`doc/integration.rst`, "Release 1.6");
- the bank's floorplan keeps a 4.32 um strip north of its SRAMs, and the bank's routed
  setup slack is +26.9 ps; the top grew to 20,545 cells (estimate 11,000) for the bank
  queues, and the engine has 28,861 against 24,000 (`doc/plan.rst`);
- the scan restitch and the ECOs are checked by sign-off's equivalence on the final
  netlist only; no stage of the flow proves its own netlist (the restitch fault of
  this release showed in the first sign-off run);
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
  SRAM clock gates is an estimate on placeholder views.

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
