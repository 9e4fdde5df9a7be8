# Gopalganj-TREX

Gopalganj-TREX is the Kalman track extrapolator of one endcap sector of a forward
trigger correlator. It carries trigger tracks through eight calorimeter layers, and at
each layer predicts the track, gates the hits of its predicted bin by chi-square and
updates it with the nearest compatible hit, in 16-bit fixed point, one event every 432
cycles. It is built in ASAP7 at 961.92 MHz as a top (`trex`) with a crossbar, one
engine partition (`trex_engine`, one 64x256 SRAM) and four copies of a bank partition
(`trex_bank`, four 256x128 SRAMs each): 124,500 cells over both levels (buffers and
ties aside, by sign-off's count), 28,915 scan flops and 17 SRAMs on a die of
310.4 x 238.7 um.

<img src="runs/release-1.8-top.png" width="480" alt="Routed top level, release 1.8">

**Status: release 1.8, signed off at every level.** `signoff run --release` gives SIGNOFF
PASS for `trex_bank_r18`, `trex_engine_r18` and `trex_r18`, and flat timing, the clock
report, the layout targets, the scan shift simulation, the reset check, the access test,
the SRAM margin and the gated wrapper's unit test pass on the same layouts. The figures
below come from `make signoff` with `--release` on a clean checkout of commit `ea55e54`
(`runs/release.rst`, "Release 1.8 run"); later commits change records and documents, a
comment and an unread setting of `flow/eco_release.mk`, and the ECO stage's start
extraction rule, which now makes its folder first; none of them changes a layout. A
plain `make signoff` (one job, default settings) on a clean checkout of `74a8fb5` ends
with exit status 0, SIGNOFF PASS at every level and the same layouts and figures
(`runs/release.rst`, "Serial `make signoff` on a clean checkout"); at `23efe34` a plain
`make spare-layouts` on a clean checkout builds the same layouts, and sign-off was not
run again there.
`tb/pending` is empty.

Release 1.8 repairs the hold of release 1.7's status records (`runs/repair-release-1.8.rst`).
Release 1.7 held every due record 16 edges after the latest pulse, so a train of short
windows held every record until its number came round and lost it, and a record whose
close had ended normally held back the next event's first issue. A record now waits only
for the counts of its own close where a pulse ended it, 16 edges from that pulse, and a
waiting record holds back no track. The engine is laid out again from synthesis through
the flow, the ECO stage and the spare stage, and the top from its unchanged netlist; the
bank's layout is release 1.7's, byte for byte. No port of any level changes. The engine's
resizing now keeps 25 ps of setup slack, since its timing view, written from the flow's
extraction, read the downsized drivers of many loads slower than sign-off does, and the
top's flow repairs hold at its inputs 8 ps beyond their budget, since the flow's timer
takes the mean clock arrival later than sign-off does.

Release 1.7 (`runs/repair-release-1.7.rst`) is built and signed off by `make signoff` at
commit `70c42e5`, with its configurations `signoff/trex_*_r17.toml`; its views are in
`views/1.7/`.
Release 1.6 (`runs/repair-release-1.6.rst`) is built and signed off by `make signoff` at
commit `8b0395c`, with its configurations `signoff/trex_*_r16.toml` (its release run was
at `b5a35a2`; the commits between change records and documents only); its views are in
`views/1.6/`. Releases 1.0
to 1.5 build and sign off at commit `3808aa9`, with their ECO and metal-only
scripts (`flow/eco_release.*` and `flow/spare*` still serve release 1.8; `flow/r14*`,
`flow/r15*`, `flow/masks*.mk` and `tests/r15.mk` stay in the tree for those releases and
are not part of the build or CI). Their records are in `runs/release.rst`.

| target | specification | measured (release 1.8) | run |
|---|---|---|---|
| clock | 961.92 MHz (1039.58 ps) | met at every level and flat | sign-off of each level; `make flat-timing` |
| setup, SS 0.63 V 100 C, 5% OCV, 31 ps | slack at least 0 | bank +26.9, engine +24.3, top +19.1 ps; flat +19.1 ps | sign-off; `make flat-timing` |
| hold, SS and FF, 8 ps | slack at least 0 | bank +5.6, engine +2.9, top +8.5 ps; flat +20.3 ps at SS, +2.9 ps at FF (functional; +7.3 ps in shift) | sign-off; `make flat-timing` |
| hold into the SRAMs with their hold times 10% longer | closes (`make sram-margin`) | closes up to 13.8%, set by the engine's context SRAM at FF; the banks' SRAMs close up to 26.1% | `make sram-margin` |
| step cadence | a step every 2 cycles | 2.000 cycles a step | bench `test=r14_workload` |
| step gap of a track | at most 32 cycles | 24 cycles | bench `test=r14_workload` |
| tracks an event | 24 | 24 | bench `test=r14_workload` |
| gate access | 14 cycles, equal at every bank | 14 at each of the four banks | `make access` |
| fill close | gate pulse by `H(N+1) + 36`, first issue by `+ 44` | met in `r16_linkfull` and the crossbar test `close` | bench, `make crossbar-tests` |
| insertion delay | at most 595 ps to any flop or SRAM | 449.9 ps at SS (a fill-port flop of the top's crossbar), 277.9 ps at FF | `make clock-report` |
| skew over both levels | at most 100 ps | 29.8 ps at SS, 23.2 ps at TT, 23.3 ps at FF between late arrivals; 87.5 ps at SS from the earliest derated arrival | `make clock-report` |
| partition utilization | 54%, spares counted | bank 53.7%, engine 53.9% | `make check-targets` |
| channels | at most 12 um | 11.88 um | `make check-targets` |
| die | at most 74,085 um2 | 310.392 x 238.680 um, 74,084 um2 | sign-off goals |
| layers | banks M1-M5, engine M1-M6, top to M7 | as specified | `make check-targets`, sign-off routing |
| static IR drop | 2.5% a rail: 1.0% in each partition, 1.5% at the top | bank 0.20%, engine 0.18%, top 0.62% | sign-off ir |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check-targets` |
| power | no level above release 1.0; release 1.5's aim of 80 mW | bank 12.3 mW, engine 14.5 mW, 77.0 mW for the subsystem at TT | sign-off power, bench workload |
| cells | bank 20,000, engine 24,000, top 11,000 (estimates) | bank 18,724, engine 29,160, top 20,461 synthesized; the top's four bank queues take most of its growth (`doc/plan.rst`, "Release 1.6") | sign-off size |
| mutants | 26 of 30, 14 of 20 in control logic | top 30 and 15, bank 27 and 18, engine 27 and 19 | sign-off mutants |

Figures through the SRAMs rest on their typical-only timing views with a doubled derate,
so they are estimates.

## What is closed and what is open

Closed:

- the RTL of every level at full size, with the repair of release 1.8, the three of
  release 1.7, the seven of release 1.6, release 1.4's masked hits and release 1.5's SRAM
  clock gates at their source, its reference model and the self-checking testbench: the
  twelve bench runs pass on the RTL and on the synthesized and final netlists, and the
  mutant bars pass at every level;
- a test of our own for each repair that fails on the RTL before it (`make
  records-tests`, `make crossbar-tests`; `runs/repair-release-1.8.rst`,
  `runs/repair-release-1.7.rst` and `runs/repair-release-1.6.rst`), and three bench runs
  (`r16_reuse`, `r16_overrun`, `r16_linkfull`) that extend r14 runs with the scenarios
  that the new logic's mutants need; every directed case checks that no count reaches
  the top after its record read the counters;
- the interface specification where a repair changes what is seen at the ports
  (`doc/interface.rst`): a packet is taken at the edge after it is offered while tracks
  fill the input buffer, and where the pulse at `H(N+2)` ended event N's close, its status
  record is offered at `res_out` no earlier than `H(N+2) + 24`, so that it counts every
  hit that the pulse dropped;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing, the routed ECO,
  the release ECO, the spare stage and GDS at every level from the repaired RTL, signed
  off with `--release` at every level;
- hold into the SRAMs with their checks 10% longer, as asked: it closes up to 13.8%;
- flat timing, the clock report, the layout targets, the SRAM margin, the gate access
  test, the unit tests, the four-state reset check and the scan shift simulation of every
  level on the release 1.8 layouts; the spread from the earliest derated arrival, 87.5 ps
  at SS, leaves the chip 12.5 ps between sibling copies at that corner;
- the hand-off gathers each level's IR report and the flat timing and clock reports,
  each checked to pass and to be newer than the layouts; the views of release 1.8 are in
  `views/`, those of releases 1.7 to 1.1 in `views/1.7/` to `views/1.1/`; the integration
  notes give release 1.8's clock figures and the allowance they leave between sibling
  copies at every corner.

Open:

- the bank's floorplan keeps a 4.32 um strip north of its SRAMs, and the bank's routed
  setup slack is +26.9 ps; the top grew to 20,461 cells (estimate 11,000) for the bank
  queues, and the engine has 29,160 against 24,000 (`doc/plan.rst`); the engine's area
  recovery to 53.8% now makes 2,397 cells smaller, and its hold at sign-off is +2.9 ps;
- the flow's timer takes the top's mean clock arrival at another register than sign-off
  does (5.3 ps later at FF in this layout); the flow repairs the inputs' hold 8 ps beyond
  their budget to cover it, and the top's hold is +8.5 ps at sign-off; the two readings
  are not reconciled;
- the engine's timing view is written from the flow's extraction, which reads its
  downsized drivers of many loads slower than sign-off's; the engine's resizing keeps
  25 ps of setup slack for it, and its view reads +8.2 ps where sign-off reads +24.3 ps;
- the scan restitch and the ECOs are checked by sign-off's equivalence on the final
  netlist only; no stage of the flow proves its own netlist;
- mutant survivors that no port-level run reaches, and the behaviour where the
  specification was silent, are in `doc/verification.rst`; the engine's new survivor
  (`ended_event` bit 3) is caught by the directed runs but not by the bench; the case
  where a gate pulse reaches the engine at the edge of the pulse that ends its gating is
  run by no test; the directed testbenches read a few internal signals and check the step
  fields exactly only in `step_origin`; `r16_holdorder` catches its mutant only at one
  timing offset, and `first_issue` checks that its input meets the deadline at the phase
  it was written for;
- the gate pulse is timed for the two events that the latest two pulses closed; an older
  one reads 0;
- `fill_hold` was not shown necessary at the top level: with the 8-entry bank queues no
  input was found where it changes a result, though the bank's unit tests fail without it;
- the resize goal of `trex_r18` allows 48 cells, where this layout resizes none;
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
| `make signoff` | the flow, ECO and spare stages of every level, the sign-off runs of `signoff/trex_engine_r18.toml`, `trex_bank_r18.toml` and `trex_r18.toml` (partitions first), then flat timing, the clock report, the layout targets, the scan shift simulation, the reset check, the access test, the SRAM margin and the wrapper's unit test; `SIGNOFF_ARGS=--release` passes options to every run |
| `make pnr-route-bank`, `pnr-route-engine`, `build/pnr-top/6_final.gds` | a level from floorplan to GDS through the flow's own stages |
| `make eco-layouts`, `make spare-layouts` | the ECO stage and the spare stage of every level, GDS and timing views under `build/eco` and `build/spare` |
| `make release-images` | `runs/release-1.8-LEVEL.png`, each routed level |
| `make views` | rebuilds the text views from the release's layouts and copies them into `views/` |
| `make handoff` | after `make signoff`: gathers GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC for both modes, pin orders, port budgets, spare lists and IR reports of every level, and the flat timing and clock reports, under `build/handoff` |
| `make margins` | the SRAM derate margin and the clock margins that integration asks about |
| `make area-table` | each routed partition's cell area by kind of cell and by unit |

Sign-off is the installed `signoff` command, configured in `signoff/`; the limits in
`signoff/*.limits.toml` are the specification's and are never edited. `make signoff`
signs off the `*_r18` configurations; the ECO and spare stages run the configurations of
releases 1.1 to 1.3 (`trex_bank`, `trex_engine`, `*_eco`, `*_r13`) only to extract their
layouts; `trex`, `trex_r14`, `trex_r15` and `trex_bank_r15` are those of releases 1.1, 1.4
and 1.5, which build and sign off at commit `3808aa9`. Synthesis, the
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
- `runs/`: the table of runs (`runs.csv`), the sign-off figures of the configurations
  that `make signoff` signs off (`signoff.csv`, which sign-off's record check reads), the
  figures of releases 1.1 to 1.7 as their `--record` runs wrote them
  (`signoff-earlier.csv`, each release signed off at the commit that builds it), the
  records and the pictures
