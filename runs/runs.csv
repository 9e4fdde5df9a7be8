run,flow,rtl,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
bank-place-4-comparators,6142aaa,b4c71a2,bank,place,-3.5,-3.5,,,,4167,runs/placement-bank.rst
top-place-scan-corner,6142aaa,5c06992,top,place,-306.0,-3772.6,,,,2145,runs/placement-top.rst
top-place-scan-channel,7ad3940,5c06992,top,place,-201.7,-2687.0,,,,2129,runs/placement-top.rst
engine-floorplan-square-bank,a8be725,2b2d4ba,engine,floorplan,,,,,,,runs/placement-engine.rst
bank-place-2-comparators,a8b53f4,56f43d1,bank,place,-2.1,-3.0,,,,3293,runs/placement-bank.rst
engine-place,a8b53f4,2b2d4ba,engine,place,-12.2,-29.4,,,,6427,runs/placement-engine.rst
top-place,a8b53f4,5c06992,top,place,-228.9,-3975.2,,,,2159,runs/placement-top.rst
bank-route-first,eebc963,56f43d1,bank,detailed route,,,,0,1,,runs/route-bank.rst
bank-route-sram-branches,eebc963,56f43d1,bank,route,38.0,0.0,-13.2,0,0,3483,runs/route-bank.rst
bank-route,eebc963,56f43d1,bank,route,30.5,0.0,8.6,0,0,3483,runs/route-bank.rst
bank-signoff-1,eebc963,56f43d1,bank,signoff,38.1,0.0,9.0,0,0,3433,runs/route-bank.rst
bank-place-port-buffers,985aea4,56f43d1,bank,place,-7.4,-7.4,,,,3311,runs/route-bank.rst
bank-cts,985aea4,56f43d1,bank,cts,32.2,0.0,7.6,,,3437,runs/route-bank.rst
bank-route-port-buffers,985aea4,56f43d1,bank,route,21.8,0.0,7.4,0,0,3496,runs/route-bank.rst
bank-signoff-2,f7a0b97,56f43d1,bank,signoff,27.0,0.0,9.4,0,0,3446,runs/route-bank.rst
engine-place,985aea4,ada084d,engine,place,-13.0,-24.7,,,,5309,runs/route-engine.rst
engine-cts,985aea4,ada084d,engine,cts,32.3,0.0,9.4,,,5501,runs/route-engine.rst
engine-route,985aea4,ada084d,engine,route,27.4,0.0,8.5,0,0,5548,runs/route-engine.rst
engine-signoff,f7a0b97,ada084d,engine,signoff,35.6,0.0,9.3,0,0,5490,runs/route-engine.rst
top-place,985aea4,ceb2ec1,top,place,18.4,0.0,,,,2326,runs/route-top.rst
top-cts,985aea4,ceb2ec1,top,cts,70.6,0.0,10.2,,,2349,runs/route-top.rst
top-route,985aea4,ceb2ec1,top,route,60.3,0.0,10.9,0,0,2576,runs/route-top.rst
top-signoff,f7a0b97,ceb2ec1,top,signoff,64.9,0.0,10.8,0,0,2454,runs/route-top.rst
bank-cts-no-skew-bound,985aea4,56f43d1,bank,cts,29.4,0.0,5.2,,,,runs/route-bank.rst
flat-func,f7a0b97,ceb2ec1,flat,flat timing,27.0,0.0,9.3,,,,runs/flat-timing.rst
flat-shift,f7a0b97,ceb2ec1,flat,flat timing,4714.2,0.0,9.9,,,,runs/flat-timing.rst
top-route-no-latch,9902ca0,f00a377,top,route,70.4,0.0,33.8,0,0,,runs/route-top.rst
top-signoff-no-latch,9902ca0,f00a377,top,signoff,77.9,0.0,6.5,0,0,2401,runs/route-top.rst
bank-signoff-3,f7a0b97,56f43d1,bank,signoff,27.0,0.0,9.4,0,0,3446,runs/route-bank.rst
bank-route-growth-1.04,scratch,56f43d1,bank,route,-159.3,-226.3,26.7,0,0,,runs/utilization.rst
engine-route-growth-1.04,5af7003,36da31a,engine,route,28.5,0.0,9.8,0,0,,runs/utilization.rst
top-route-engine-151,5af7003,f00a377,top,route,63.7,0.0,11.6,0,0,,runs/utilization.rst
engine-signoff-growth-1.04,5af7003,36da31a,engine,signoff,34.6,0.0,9.0,0,0,5542,runs/utilization.rst
top-signoff-engine-151,5af7003,f00a377,top,signoff,93.2,0.0,11.9,0,0,2427,runs/utilization.rst
bank-route-density-0.60,9720d45,56f43d1,bank,route,26.0,0.0,9.3,0,0,,runs/utilization.rst
bank-signoff-density-0.60,9720d45,56f43d1,bank,signoff,34.2,0.0,8.5,0,0,3479,runs/utilization.rst
bank-route-slew-30,scratch,56f43d1,bank,route,44.7,0.0,9.5,0,0,,runs/utilization.rst
engine-route-72,9720d45,36da31a,engine,route,30.1,0.0,7.5,0,0,,runs/utilization.rst
engine-signoff-72,9720d45,36da31a,engine,signoff,41.6,0.0,7.7,0,0,5491,runs/utilization.rst
bank-route-slew-50,3529911,56f43d1,bank,route,28.4,0.0,9.2,0,0,,runs/utilization.rst
top-route-die-310,3529911,f00a377,top,route,86.8,0.0,12.2,0,0,,runs/utilization.rst
bank-signoff-final,3529911,56f43d1,bank,signoff,35.9,0.0,8.6,0,0,3492,runs/signoff.rst
top-signoff-final,3529911,f00a377,top,signoff,98.2,0.0,12.3,0,0,2395,runs/signoff.rst
flat-func-final,3529911,f00a377,flat,flat timing,35.9,0.0,7.7,,,,runs/signoff.rst
bank-route-final,b23cf26,2c000dc,bank,route,28.4,0.0,9.2,0,0,,runs/signoff.rst
engine-route-final,b23cf26,2c000dc,engine,route,36.7,0.0,9.1,0,0,,runs/signoff.rst
top-route-final,b23cf26,2c000dc,top,route,81.7,0.0,12.9,0,0,,runs/signoff.rst
bank-signoff-b23cf26,b23cf26,2c000dc,bank,signoff,35.9,0.0,8.6,0,0,3492,runs/signoff.rst
engine-signoff-b23cf26,b23cf26,2c000dc,engine,signoff,44.6,0.0,9.0,0,0,5702,runs/signoff.rst
top-signoff-b23cf26,b23cf26,2c000dc,top,signoff,79.3,0.0,12.1,0,0,2422,runs/signoff.rst
flat-b23cf26,b23cf26,2c000dc,flat,flat timing,35.9,0.0,8.6,,,,runs/flat-timing.rst
bank-signoff-inside,b23cf26,a31b65e,bank,signoff failed: design (bench/inside),35.9,0.0,8.6,0,0,3492,runs/signoff.rst
engine-signoff-record,b23cf26,2c000dc,engine,signoff failed: record (5 figures moved),44.6,0.0,9.0,0,0,5702,runs/signoff.rst
top-signoff-runs,b23cf26,2c000dc,top,signoff failed: design (13 bench runs) and levels,79.3,0.0,12.1,0,0,2422,runs/signoff.rst
release-6be0ad8,b23cf26,2c000dc,all,make signoff on a clean checkout,35.9,0.0,8.6,0,0,,runs/release.rst
area-t1-bank,127e30b,f2a0078,bank,route,-5.5,-8.8,6.7,0,0,3586.2,runs/area-recovery.rst
area-t1-engine,127e30b,f2a0078,engine,route,30.7,0.0,7.4,0,0,5585.0,runs/area-recovery.rst
area-t2-bank,db01883,f2a0078,bank,route,40.2,0.0,7.2,0,0,3508.3,runs/area-recovery.rst
area-t2-engine,db01883,f2a0078,engine,route,28.1,0.0,8.8,0,0,5529.9,runs/area-recovery.rst
area-t2a-bank-power-recovery,db01883,f2a0078,bank,route,39.7,0.0,11.2,0,0,3508.3,runs/area-recovery.rst
area-t2a-engine-power-recovery,db01883,f2a0078,engine,route,28.2,0.0,8.8,0,0,5529.9,runs/area-recovery.rst
area-t3-bank,caafee5,f2a0078,bank,route,42.8,0.0,5.6,0,0,3487.7,runs/area-recovery.rst
area-t3-engine,caafee5,f2a0078,engine,route,27.6,0.0,-0.3,0,0,5496.3,runs/area-recovery.rst
area-t4-bank-no-placement-repair,caafee5,f2a0078,bank,route,30.5,0.0,2.3,0,0,3509.1,runs/area-recovery.rst
area-t5-scan-en-input-delay,caafee5,f2a0078,bank,route failed: hold -4924.7 ps from a negative scan_en input delay,,,,,,,runs/area-recovery.rst
area-t6-bank,ee12813,f2a0078,bank,route,22.4,0.0,3.6,0,0,3454.1,runs/area-recovery.rst
area-t6-engine,ee12813,f2a0078,engine,route,13.1,0.0,2.7,0,0,5466.1,runs/area-recovery.rst
area-t7-bank-no-dc-gates,ee12813,f2a0078,bank,route,27.6,0.0,3.7,0,0,3473.1,runs/area-recovery.rst
area-t8-bank-hold-margin-2,ee12813,f2a0078,bank,route,-225.0,-1229.2,3.3,0,0,3448.2,runs/area-recovery.rst
area-t8-engine-hold-margin-2,ee12813,f2a0078,engine,route,9.6,0.0,1.9,0,0,5465.2,runs/area-recovery.rst
area-t9-bank-flag-pairs,ee12813,f2a0078,bank,route,-90.6,-190.3,5.8,0,0,3471.4,runs/area-recovery.rst
area-t10-bank-second-pass,db2ebef,f2a0078,bank,route,25.8,0.0,4.8,0,0,3447.8,runs/area-recovery.rst
area-t11-bank-density-65,db2ebef,f2a0078,bank,route,-83.1,-133.2,4.9,0,0,3491.1,runs/area-recovery.rst
engine-signoff-first-rel11,db2ebef,f2a0078,engine,signoff failed: structure (allow matches nothing) and electrical (scan_in[1] unbuffered),20.1,0.0,1.6,0,0,5416.5,runs/signoff.rst
top-signoff-pending-key,aed35ca,f2a0078,top,signoff error: tb/pending key names no check,,,,,,,runs/signoff.rst
bank-route-rel11,d1eeef9,f2a0078,bank,route,25.8,0.0,4.8,0,0,3447.8,runs/area-recovery.rst
engine-route-rel11,d1eeef9,f2a0078,engine,route,13.1,0.0,2.7,0,0,5466.2,runs/area-recovery.rst
top-route-rel11,d1eeef9,f2a0078,top,route,98.4,0.0,5.8,0,0,,runs/area-recovery.rst
bank-signoff-rel11,d1eeef9,f2a0078,bank,signoff,34.2,0.0,2.4,0,0,3399.6,runs/signoff.rst
engine-signoff-rel11,d1eeef9,f2a0078,engine,signoff,20.1,0.0,1.6,0,0,5416.6,runs/signoff.rst
top-signoff-rel11,d1eeef9,f2a0078,top,signoff failed: faults (check-targets failed on the open utilization),118.8,0.0,4.2,0,0,2411.5,runs/signoff.rst
top-signoff-faults-rel11,1b514ef,f2a0078,top,signoff --only faults: 7 of 7 passed,,,,,,,runs/signoff.rst
flat-rel11,d1eeef9,f2a0078,flat,flat timing,20.2,0.0,1.6,,,,runs/flat-timing.rst
release-b98e23b,d1eeef9,f2a0078,all,make signoff on a clean checkout,20.1,0.0,1.6,0,0,,runs/release.rst
release-bars-b98e23b,d1eeef9,f2a0078,all,signoff --release at every level,20.1,0.0,1.6,0,0,,runs/release.rst
eco-trace-rel11,a9a4447,f2a0078,all,make sram-margin on release 1.1 failed: 8 engine SRAM inputs short at 10% (worst -3.44 ps),20.1,0.0,1.6,,,,runs/eco-release-1.2.rst
eco-a1-bank-recover,3d6ef9e,f2a0078,bank,ECO area by the repair command's power recovery: taken back by the command (cost setup),33.8,0.0,2.4,,,3447.8,runs/eco-release-1.2.rst
eco-a2-bank-no-goal,3d6ef9e,f2a0078,bank,ECO own downsizing without a goal: 2860 cells 100.6 um2 setup 8.6 ps (ECO estimate),8.6,0.0,2.4,,0,3347.2,runs/eco-release-1.2.rst
eco-a3-bank-goal,3d6ef9e,f2a0078,bank,ECO downsizing to 53.8%: sign-off failed electrical (1075 slew pins at SS),,,,,0,3425.5,runs/eco-release-1.2.rst
eco-a1-engine,3d6ef9e,f2a0078,engine,ECO SRAM hold (9 inverters to INVxp67): sign-off all checks pass but record (no row),20.1,0.0,2.9,,0,5466.2,runs/eco-release-1.2.rst
eco-a4-bank-slew,3d6ef9e,f2a0078,bank,ECO with output slew bound: sign-off failed electrical (1008 pins on the scan enable's tree),,,,,0,3425.5,runs/eco-release-1.2.rst
eco-a5-bank-scan-en-kept,3d6ef9e,f2a0078,bank,ECO with scan enable's tree kept: sign-off failed goals (hold +0.4 ps against +2.4),32.9,0.0,0.4,,0,3425.5,runs/eco-release-1.2.rst
eco-a6-bank-hold-guard,fd20fff,f2a0078,bank,ECO with hold guard: quick sign-off (parasitics and slack) hold +0.5 ps; clock net rerouted,33.2,0.0,0.5,,0,3425.5,runs/eco-release-1.2.rst
eco-b-bank-two-stage,fd20fff,f2a0078,bank,two-stage ECO: quick sign-off (parasitics and slack),33.2,0.0,3.5,,,3425.7,runs/eco-release-1.2.rst
eco-b-engine-two-stage,fd20fff,f2a0078,engine,two-stage ECO: quick sign-off (parasitics and slack),20.1,0.0,2.8,,,5466.2,runs/eco-release-1.2.rst
bank-signoff-rel12,fd20fff,f2a0078,bank,signoff signoff/trex_bank_eco.toml --record,33.2,0.0,3.5,0,0,3377.5,runs/signoff.rst
engine-signoff-rel12,fd20fff,f2a0078,engine,signoff signoff/trex_engine_eco.toml --record,20.1,0.0,2.8,0,0,5416.6,runs/signoff.rst
top-signoff-rel12,fd20fff,f2a0078,top,signoff signoff/trex_eco.toml --record,118.8,0.0,4.2,0,0,2411.5,runs/signoff.rst
flat-rel12,fd20fff,f2a0078,flat,flat timing on the ECO'd layouts,20.1,0.0,3.5,,,,runs/flat-timing.rst
release-6f738ef,fd20fff,f2a0078,all,make signoff SIGNOFF_ARGS=--release on a clean checkout: SIGNOFF PASS at the three ECO configurations and every project check passing,20.1,0.0,3.5,0,0,,runs/release.rst
rel11-configs-56317fa,d1eeef9,f2a0078,all,make signoff-1.1 on a clean checkout: engine and bank SIGNOFF PASS with their recorded figures; top not ended (machine replaced),20.1,0.0,1.6,0,0,,runs/release.rst
rebuild-34897c9,fd20fff,f2a0078,all,make signoff then make signoff-1.1 from an empty build on a new machine: ECO configurations SIGNOFF PASS and every check passing; release 1.1 top failed faults (check-targets on its 54.2% bank) with its figures equal,20.1,0.0,3.5,0,0,,runs/release.rst
eco-top-frozen-def-start,fd20fff,f2a0078,top,signoff stopped: [frozen] start was the final layout itself (the ECO copies the top's DEF); start moved to the release 1.1 netlist,,,,,,,runs/signoff.rst
spare-dev-bank,24137ee,f2a0078,bank,first spare stage by hand on release 1.2 with sign-off's extraction (grid started half a pitch from the core edge): 12 clusters; logic cells up to 34.3 um from a cluster,24.6,0.0,5.7,,0,3431.8,runs/spare-release-1.3.rst
spare-dev-engine,24137ee,f2a0078,engine,first spare stage by hand: grid started half a pitch from the core edge left the north strip 50.6 um from any cluster; grid centred on the core since,13.1,0.0,3.5,,0,5460.7,runs/spare-release-1.3.rst
spare-24137ee-bank-signoff,24137ee,f2a0078,bank,signoff trex_bank_r13 on the one-stage spare layout: FAIL goals (hold +2.8 ps against +3.5; a scan hop's capture clock net gained 0.56 fF beside rerouted wires) and record; every other check PASS,33.2,0.0,2.8,0,0,3383.7,runs/spare-release-1.3.rst
spare-24137ee-engine-signoff,24137ee,f2a0078,engine,signoff trex_engine_r13 on the one-stage spare layout: every check PASS but record (no row yet); hold +3.1 ps,20.5,0.0,3.1,0,0,5411.1,runs/spare-release-1.3.rst
spare-083f142-bank-hold,083f142,f2a0078,bank,second spare stage on sign-off's extraction of the first: 3 hold buffers BUFx2 to HB2xp67/HB1xp67 in place; 1 end left at +3.55 ps (its release 1.2 figure) between the floor and the margin,24.6,0.0,5.7,,0,3431.8,runs/spare-release-1.3.rst
spare-083f142-engine-hold,083f142,f2a0078,engine,second spare stage stopped on its SRAM check: wd_in[138] at -0.56 ps with the SRAM checks 10% longer (+0.02 ps at release 1.2); its launch net lost 0.11 fF of coupling as neighbours were routed again (own wire and loads unchanged); the stage since gives SRAM inputs under 1 ps a slower driver too,20.0,0.0,3.9,,0,5460.7,runs/spare-release-1.3.rst
spare-083f142-top-hold,083f142,f2a0078,top,"second spare stage stopped: the flow's timer read the top's input-port ends (rst_stage1, track input entries) under +4.2 ps, with both corners loaded and with the fast corner alone; on release 1.2's own layout it reads rst_stage1 at +2.8 ps where sign-off gives +4.2, the launch counting from a reference pin whose arrival it takes 1.3 ps earlier; the top has no second stage since, and sign-off's goal judges its hold",105.5,0.0,2.8,,0,2554.9,runs/spare-release-1.3.rst
spare-76ec6ef-top-signoff,76ec6ef,f2a0078,top,"signoff trex_r13 --record on the top with no second stage: FAIL goals, hold +4.114 ps against +4.176 (rst_stage1; the input delay's reference pin, the register nearest the mean clock arrival, moved to another register 0.1 ps earlier); every other check up to drc PASS; the top gets a second stage since",118.8,0.0,4.1,0,0,,runs/spare-release-1.3.rst
spare-b424507-top-record,b424507,f2a0078,top,"signoff trex_r13 --record --only bench,size,placement,routing,power,slack,constrained,exceptions,rebuilt,levels,frozen,goals on the two-stage top (one hold buffer BUFx2 to HB2xp67 before rst_stage1): 12 checks PASS, goals 9 of 9, hold +6.1 ps (u_track_input.entries[1][20]); the whole run is the release run",118.8,0.0,6.1,0,0,2437.3,runs/spare-release-1.3.rst
release-8e34e47,8e34e47,f2a0078,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release on a clean clone with an empty build: SIGNOFF PASS trex_bank_r13 (31), trex_engine_r13 (31), trex_r13 (33, faults 9 of 9), record 17/17 each; flat timing and clock, targets, scan, reset, access and SRAM margin (14.8%) PASS; 7,247 s",20.6,0.0,3.6,0,0,,runs/release.rst
rel12-configs-f228ba9,fd20fff,f2a0078,all,"make -j2 signoff-1.2: trex_bank_eco, trex_engine_eco, trex_eco SIGNOFF PASS, record 17/17 each; every project check PASS with runs/pending-1.2 (SRAM margin 10.2%)",20.1,0.0,3.5,0,0,,runs/release.rst
rel11-configs-8e34e47,d1eeef9,f2a0078,all,"make signoff-trex LAYOUTS=build: trex_bank, trex_engine, trex SIGNOFF PASS (faults 7 of 7 with bank_pin_on_m6), record 17/17 each; check-targets with runs/pending-1.1 OPEN 1 (bank 54.2%), the rest pass",20.1,0.0,1.6,0,0,,runs/release.rst
rel11-checks-7c691f5,d1eeef9,f2a0078,all,"make flat-timing clock-report check-targets scan-sim reset-check access LAYOUTS=build PENDING=runs/pending-1.1 (release 1.1's project checks, last run at 34897c9): flat PASS timing (setup +20.2 ps, hold +1.6 ps FF into the engine's SRAM), PASS clock (433.9 ps, skew 26.2 ps), targets OPEN 1 listed in runs/pending-1.1 (bank 54.2%), the rest pass; SCAN PASS at each level; RESET CHECK PASS; ACCESS PASS; 9 min 47 s",20.2,0.0,1.6,0,0,,runs/release.rst
r14-first-chain,c883503,96db94e,top,"flow/r14.tcl before c883503 (not committed): each link's spare buffer and inverter into the cluster's AND2 before the valid register; 24 nets routed again, 0 router violations; flow timer hold at the valid registers -9.2 (link 0) to -3.2 ps (link 3) at FF, from hitK_data[28]; the chain takes three more spares as delay since",99.8,0.0,-9.2,0,0,,runs/eco-release-1.4.rst
r14-chain-c883503,c883503,96db94e,top,"flow/r14.tcl: buffer, OR2, NOR2, AOI21 and inverter of each link's cluster into its AND2; 36 nets routed again, 0 router violations; flow timer hold at the valid registers +21.3 to +28.1 ps at FF, setup over 184 ps; the top's worst +99.8 setup (SS) and +5.8 hold (FF) elsewhere, as before",99.8,0.0,5.8,0,0,,runs/eco-release-1.4.rst
r14-signoff-cda4326,c883503,96db94e,top,"signoff run trex_r14 (whole, no --release): 30 checks PASS incl. frozen (base layers), equiv, rtl, drc, lvs, electrical, slack; FAIL goals (nets_rerouted 36 against a bound of 24 written for the first chain), faults (scan_enable_tied read release 1.3's layouts, absent from the copy), record (no row); setup +118.8, hold +6.2 ps FF, power 109.4 mW, IR 0.70%",118.8,0.0,6.2,0,0,2437.3,runs/eco-release-1.4.rst
r14-faults-f04d175,c883503,96db94e,top,"signoff run trex_r14 --only faults with the faults on build/r14: 7 of 7 (the 2 release-only faults not run)",,,,,,,runs/eco-release-1.4.rst
r14-record-f04d175,c883503,96db94e,top,"signoff run trex_r14 --record --only bench,placement,exceptions,slack,power,size,routing, then --only constrained --record: the trex_r14 rows of runs/signoff.csv",118.8,0.0,6.2,0,0,2437.3,runs/signoff.csv
r14-masks-1238c09,c883503,96db94e,top,"make masks (release 1.3 top against release 1.4 top): MASKS PASS, 12 layers differ, M2-M7 and V1-V6; make masks-fault: a square on 7/0 fails and is named, one on 20/0 passes; release 1.2 against 1.3 FAIL on 7 base layers",,,,,,,runs/eco-release-1.4.rst
r14-cases-61f0031,,96db94e,top,"make bench-1.4: 12 of 12 r14 runs pass on the 1.4 RTL; make bench-1.4-base: 0 of 12 on the base RTL (e.g. r14_reuse event 6 9 full-bin drops against 2); make model leaves the base cases byte-equal; signoff trex_r14 --only design,bench,coverage,mutants: mutants 30/30 and 18/20",,,,,,,runs/eco-release-1.4.rst
release-c13b98f,c883503,96db94e,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release on a clean clone: SIGNOFF PASS trex_bank_r13 (31), trex_engine_r13 (31), trex_r14 (33, faults 9 of 9, record 17 of 17); reset check and targets PASS; then make masks stopped: MASKS FAIL build/spare/pnr-top/6_final.gds not found (a release 1.4 build never streamed release 1.3's top); the run ended there; fixed in af48dd0",118.8,0.0,6.2,0,0,,runs/release.rst
rel12-af48dd0,fd20fff,f2a0078,all,"make -j2 signoff-trex_eco LAYOUTS=build/eco at ffd34ff (views rebuilt for the spare list rule) and then release 1.2's project checks with PENDING=runs/pending-1.2 RELEASE_DESIGN=design.json at af48dd0: SIGNOFF PASS trex_bank_eco, trex_engine_eco (31 each), trex_eco (33, faults 7 of 7 without --release), record 17/17; flat PASS (+20.1/+3.5 ps), clock PASS, targets PASS, SCAN PASS at every level, RESET CHECK PASS, ACCESS PASS, SRAM margin 10.2%",20.1,0.0,3.5,0,0,,runs/release.rst
ci-af48dd0,,,all,"env -i PATH=$PATH HOME=/tmp/nohome bash .ci/run on a clean clone of af48dd0: 13 passed, 0 failed (bench-check, r14-diff, bench-1.4, bench-check-1.4, test, synth, the bank's placement and checks, equivalence, early sign-off of every level, floorplan check), 1,401 s beside the release run",,,,,,,
release-af48dd0,c883503,96db94e,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release on a clean clone with an empty build: SIGNOFF PASS trex_bank_r13 (31), trex_engine_r13 (31), trex_r14 (33, faults 9 of 9, record 17/17, frozen base layers 0 changes, goals 10/10); flat +20.6/+3.6 ps, clock 437.8 ps skew 29.9 ps, targets, scan, reset, access, SRAM margin 14.8%, masks (12 metal and via layers) PASS; 6,673 s; make handoff twice 5.1 and 4.8 s, no tool",20.6,0.0,3.6,0,0,,runs/release.rst
rel13-af48dd0,76ec6ef,f2a0078,all,"make -j2 signoff-trex_r13 LAYOUTS=build/spare SIGNOFF_ARGS=-j 3 (views from views/1.3) and release 1.3's project checks with PENDING=runs/pending-1.3 RELEASE_DESIGN=design.json: SIGNOFF PASS trex_bank_r13, trex_engine_r13 (31 each), trex_r13 (33, faults 7 of 7 without --release), record 17/17; flat, clock, targets, scan, reset, access PASS, SRAM margin 14.8%",20.6,0.0,3.6,0,0,,runs/release.rst
ci-51b3ab0,,,all,"env -i PATH=$PATH HOME=/tmp/nohome bash .ci/run on a clean clone of 51b3ab0: 13 passed, 0 failed, 1,186 s",,,,,,,
rel11-configs-51b3ab0,d1eeef9,f2a0078,all,"make -j2 signoff-trex LAYOUTS=build SIGNOFF_ARGS=-j 3 (the three configurations of make signoff-1.1): SIGNOFF PASS trex_bank, trex_engine (29 each), trex (32, faults 7 of 7 without --release), record 17/17 each",20.1,0.0,1.6,0,0,,runs/release.rst
power-1.4-b431be9,,,all,"signoff run --only power of trex_bank_r13, trex_engine_r13 and trex_r14 (own --out each) at TT on the workload: bank 22.00, engine 14.22, subsystem 109.36 mW; the 17 SRAMs 80.0 mW, of which 44.0 mW is view clock energy (runs/power-1.4.rst)",,,,,,,runs/power-1.4.rst
r15-gates-icgx8dc,,,bank,"flow/r15.tcl, first form: ICGx8DC and an RVT OR2 in place of each SRAM's leaf buffer: enable setup -26.1 ps at SS at u_sram_layer1_buffer0 on the flow's timer; stopped",-26.1,,,0,0,,runs/power-release-1.5.rst
r15-gates-icgx5,,,bank,"ICGx5 and an LVT OR2, OR2 B straight to the nearest reset copies: enable setup +35.7 ps; 8 added, 4 removed, 53.91%",24.7,0.0,3.9,0,0,3432.4,runs/power-release-1.5.rst
r15-signoff-bank-1,,,bank,"signoff run trex_bank_r15 --release on the layout without a reset buffer: FAIL electrical, slew 372 ps at the OR2 inputs against 320 at SS (4 pins); stopped before its end once the cause was known",,,,0,,,runs/power-release-1.5.rst
r15-signoff-bank-2,,,bank,"with one BUFx4f carrying reset to the OR2s: FAIL goals, hold +3.266 ps against +3.491 (sum_present SI, difference_present D), and no record row; 12.594 mW; mutant survivor on the changed term (reset stuck at 0)",33.2,0.0,3.3,0,0,3384.4,runs/power-release-1.5.rst
r15-hold-spare-stage,,,bank,"flow/spare_hold.tcl on the mid extraction: 0 drivers resized, 2 ends left under 3.491 ps (a flop drives one, the other has no slower size); stopped",,,3.2,0,0,,runs/power-release-1.5.rst
r15-signoff-bank-record,91fc32f,13a6245,bank,"flow/r15_hold.tcl: a BUFx2 ahead of each end (+16.4, +15.8 ps); signoff run trex_bank_r15 --record: SIGNOFF PASS (30), 12.59 mW, 11 added, 4 removed, 0 moved",33.2,0.0,4.5,0,0,3384.5,runs/power-release-1.5.rst
r15-signoff-top-record,455f81e,13a6245,top,"signoff run trex_r15 --record: SIGNOFF PASS (32, faults 7 of 7), 71.73 mW for the subsystem; [frozen] from release 1.3's top after sign-off refused release 1.4's own DEF as the start",118.8,0.0,6.2,0,0,2437.3,runs/power-release-1.5.rst
r15-checks-455f81e,,,all,"make flat-timing clock-report sram-margin LAYOUTS=build/r15: flat +20.6/+3.9 ps, insertion 456.2 ps (a bank SRAM), skew 48.3 ps, station hold +69.3 (request) and +40.6 ps (response) at FF, SRAM margin 14.8% (banks 42.2%)",20.6,0.0,3.9,,,,runs/power-release-1.5.rst
ci-24bf625,,,all,"env -i PATH=$PATH HOME=/tmp/nohome bash .ci/run on a clean clone of 24bf625: 17 passed, 0 failed (adds r15-diff, bench-1.5, bench-1.5-base, bench-check-1.5; the gated wrapper's unit test in test), 1,673 s beside the release run and make signoff-1.4",,,,,,,
release-6034289,91fc32f,13a6245,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release on a clean clone with an empty build: SIGNOFF PASS trex_bank_r15 (31), trex_engine_r13 (31), trex_r15 (33, faults 9 of 9, record 17/17); flat +20.6/+3.9 ps, clock 456.2 ps skew 48.3 ps, targets, scan, reset, access, unit-sram-gate, port arcs (1.30 ps), SRAM margin 14.8%, masks by cell PASS; power 12.59 mW a bank, 71.73 mW for the subsystem; 6,166 s; make handoff twice 3.6 s, no tool, views equal",20.6,0.0,3.9,0,0,,runs/release.rst
rel14-configs-254be2b,c883503,96db94e,all,"make signoff-1.4 THREADS=4 SIGNOFF_ARGS=--release -j 3 in the working build (views from views/1.4): SIGNOFF PASS trex_engine_r13, trex_bank_r13 (31 each), trex_r14 (33, faults 9 of 9, record 17/17); its project checks had not ended at the end of the session",118.8,0.0,6.2,0,0,,runs/release.rst
r16-bank-gated-flush,76c58b5,76c58b5,bank,route,-164.0,-360.4,3.3,0,0,3547,runs/repair-release-1.6.rst
r16-bank-strip216,638c7ae,76c58b5,bank,route,8.0,0.0,3.0,0,0,3444,runs/repair-release-1.6.rst
r16-bank-strip216-repaired,638c7ae,b6a73a2,bank,"global route: 621 nets across the middle SRAM pair against 604 tracks, overflow",,,,2306,,,runs/repair-release-1.6.rst
r16-bank-strip216-adj020,638c7ae,b6a73a2,bank,"global route at a layer adjustment of 0.20: overflow, 151% near the strip",,,,2187,,,runs/repair-release-1.6.rst
r16-bank-strip216-adj015,638c7ae,b6a73a2,bank,"global route at a layer adjustment of 0.15: overflow, 149% near the strip",,,,1550,,,runs/repair-release-1.6.rst
r16-bank-fence-registers,0ee0148,b6a73a2,bank,"detailed placement failed: a fence of the gate's 1,988 registers south of the SRAMs left 2,117 sites short",,,,,,,runs/repair-release-1.6.rst
r16-bank-fence-cones,0ee0148,b6a73a2,bank,"global route: a fence of the gate's registers and cones (10,855 cells) south of the SRAMs put 973 nets through a channel mouth of 714 tracks",,,,,,,runs/repair-release-1.6.rst
r16-bank-flush,0ee0148,b6a73a2,bank,route,-34.4,-109.4,3.7,0,0,,runs/repair-release-1.6.rst
r16-bank-flush-density063,0ee0148,b6a73a2,bank,route,-190.7,-905.5,2.4,0,0,,runs/repair-release-1.6.rst
r16-bank-strip324,0ee0148,b6a73a2,bank,route,-41.7,-186.1,4.0,0,0,,runs/repair-release-1.6.rst
r16-bank-strip432,0ee0148,b6a73a2,bank,route,-35.2,-35.2,4.9,0,0,,runs/repair-release-1.6.rst
r16-bank-strip432-eco-full,5cd5ee5,b6a73a2,bank,"routed-database ECO with a full setup repair: 277 nets routed again, +17.6 ps, but 36 slew violations up to 523 ps",17.6,0.0,5.5,0,,3467,runs/repair-release-1.6.rst
r16-bank-strip432-eco-size,5cd5ee5,b6a73a2,bank,"routed-database ECO sizing alone: 14 nets routed again",-25.1,-25.1,4.9,0,,,runs/repair-release-1.6.rst
r16-bank-strip432-eco-skew,5cd5ee5,b6a73a2,bank,"routed-database ECO sizing and two clock buffers on u_gate.written_1 (31.2 ps short, +569 ps launched): 19 nets routed again; sign-off read 436 ps of slew on a resized driver's 16-load net",17.8,0.0,4.9,0,,,runs/repair-release-1.6.rst
r16-engine-slots,28760b2,1a244f6,engine,"ECO area recovery stopped at 5,480.1 um2 (54.1%) against the 53.8% goal; the spare stage failed at 5,477.8 against 5,448.6",19.6,0.0,1.6,0,0,5480,runs/repair-release-1.6.rst
r16-engine,5cd5ee5,b6a73a2,engine,"gate times at the top: ECO to 5,450.6 um2 (53.8%), spares to 53.9%",27.8,0.0,1.3,0,0,5461,runs/repair-release-1.6.rst
r16-top,5cd5ee5,b6a73a2,top,route,22.0,0.0,3.1,0,0,,runs/repair-release-1.6.rst
r16-bank-strip432-eco-skew3,511e01f,b6a73a2,bank,"routed-database ECO by clock skew alone: three BUFx2 on u_gate.written_1 (40.2 ps short of the 5 ps margin, +569 ps launched), 9 nets routed again; sign-off electrical PASS",18.2,0.0,4.9,0,,,runs/repair-release-1.6.rst
release16-660776b,511e01f,b6a73a2,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release on a clean clone (layouts of 9bfaf6e, equal DEFs): SIGNOFF PASS trex_bank_r16 (31), trex_engine_r16 (31); SIGNOFF FAIL trex_r16 (faults: the flat faults' clean runs fail; record: power 77.43 against 13.49 recorded); then flat hold -54.5 ps, setup -41.1 ps, skew 147.3 ps at SS, targets PASS, scan, reset, access, unit-sram-gate PASS, SRAM margin FAIL at the top",-41.1,,-54.5,0,0,,runs/release.rst
ci-660776b,,,all,".ci/run on a clean clone of 84eab95: 11 passed, 0 failed in 717 s",,,,,,,
ci-9ce71ca,,,all,"env -i PATH=$PATH bash .ci/run on a clean clone of 9ce71ca: 11 passed, 0 failed in 462 s",,,,,,,
r16-bank-falsepath,0844df5,7e66ea8,bank,"setup paths from the layer queues' heads to u_gate.written_1 declared false; routed: gen_layer[1].u_fill.merge_written 34.5 ps short at SS, so the flow's ECO put 2 BUFx2 on its clock and 1 on written_1; the release ECO's area recovery (1,276 cells, 2,923 nets routed again) detoured the head's bin net (13.9 to 55.8 fF), ECO result on the flow's extraction",-223.1,,16.1,0,,3425.5,runs/repair-release-1.6.rst
r16-top-balance-bufx4r,0844df5,7e66ea8,top,"partition clock pins take BUFx4_ASAP7_75t_R delay buffers until the mean at their flops meets the top's (flow/cts.tcl as at 46f9c8b with the slower flavor): 36 ps a step, 2 to 3 a bank, banks -15 to +15 ps from the top's mean at placement; flat timing on the flow's extraction: hold +17.9 ps at SS, +4.3 at FF, setup -223.6 ps (the bank above), spread 127.5 ps (the bank's skewed flops)",-223.6,,4.3,,,,runs/repair-release-1.6.rst
r16-bank-rerouteguard,0844df5,7e66ea8,bank,"as r16-bank-falsepath, and the release ECO resizes no cell on a net under 60 ps of setup slack (2,573 candidates, 1,273 resized): the router still detoured a head's bin net with no cell on it changed (13.6 to 53.6 fF); guard removed",-163.6,,16.1,0,,3425.5,runs/repair-release-1.6.rst
r16-bank-mergeread,46f9c8b,59cf79d,bank,"merged hit's flag read in the merge cycle, exception removed: global route +24.4 ps, routed +19.5 ps at SS, no setup ECO; the spare stage stopped on a scan hop at +3.38 ps of hold under its 3.491 ps floor",19.5,0.0,12.2,0,,3425.5,runs/repair-release-1.6.rst
r16-layouts-2b08dc7,2b08dc7,59cf79d,all,"make -j3 THREADS=4 spare-layouts with the bank's ECO hold repaired to 3.5 ps: every stage passes; top tree: one delay buffer at each partition pin; flat timing on the flow's extraction: setup +19.4 ps at SS, hold +9.2 ps at SS and +4.3 ps at FF, spread 36.7 ps at SS (25.4 TT, 23.9 FF); sign-off with --record then failed the bank's equiv and rtl (260 registers, 231 SRAM inputs of layer 1 differ) and gatesim on its final netlist: the tree stage's scan restitch had moved a buffer that also fed the merge registers' logic (eqcheck of the tree stage's netlist: not equivalent after the restitch, equivalent before it); run stopped",19.4,0.0,4.3,0,,,runs/repair-release-1.6.rst
r16-layouts-315d481,315d481,59cf79d,all,"make -j3 THREADS=4 spare-layouts with the restitch mended: bank routed +18.8 ps at SS; top tree: no delay buffer at the banks' pins (their flops 11 ps ahead of the top's mean at placement), one at the engine's; flat timing on the flow's extraction: setup +19.0 ps at SS, hold +11.8 ps at SS and +3.1 ps at FF, spread 46.9 ps at SS (34.1 TT, 27.8 FF)",19.0,0.0,3.1,0,,,runs/repair-release-1.6.rst
record-b5a35a2,315d481,59cf79d,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record in the working build: SIGNOFF PASS trex_bank_r16 (30) and trex_engine_r16 (30); trex_r16 failed only its goal on resized cells (48 against 1) and two pending rows that nothing failed; then flat timing, clock report, targets, scan, reset, access, SRAM margin (14.7%) and the wrapper test PASS",13.0,0.0,0.8,0,0,,runs/release.rst
release16-b5a35a2,315d481,59cf79d,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release on a clean clone of b5a35a2 (layouts equal the working build's): SIGNOFF PASS trex_bank_r16 (31), trex_engine_r16 (31), trex_r16 (33, faults 9 of 9, record 17/17); flat setup +19.2 ps, hold +1.5 ps at FF, spread 46.9 ps at SS, SRAM margin 14.7%, every project check PASS; exit 0 after about 46 min",19.2,0.0,1.5,0,0,,runs/release.rst
ci-71d8cd1,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of 71d8cd1: 11 passed, 0 failed",,,,,,,
ci-51a254e,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of 51a254e: 11 passed, 0 failed in 666 s",,,,,,,
ci-dbefa8b,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of dbefa8b: 11 passed, 0 failed in 630 s",,,,,,,
r17-engine-route,d932728,d932728,engine,"route (flow's extraction, before the flow's ECO)",8.6,0.0,-1.3,0,0,,runs/repair-release-1.7.rst
r17-engine-eco,d932728,d932728,engine,"ECO stage: 17 drivers resized and 5 hold cells for the SRAM inputs, 1206 cells smaller, then 8 hold drivers resized",9.7,0.0,3.3,0,0,5450.6,runs/repair-release-1.7.rst
r17-engine-spare-fastonly,d932728,d932728,engine,"spare stage, hold repair with the fast corner alone: wd_in[37]'s driver INVxp67 to INVxp33; sign-off electrical FAIL, 370.2 ps of slew at SS (at most 320)",10.1,0.0,3.2,0,0,5460.7,runs/repair-release-1.7.rst
r17-top-route,d932728,d932728,top,"route (flow's extraction); ECO nothing to repair",17.5,0.0,7.4,0,0,,runs/repair-release-1.7.rst
r17-engine-spare,b2aaf5d,d932728,engine,"spare stage, hold repair at the slow and fast corners with the slew bound: wd_in[58]'s driver INVx1 to INVxp67, wd_in[37] left at 0.99 ps",10.1,0.0,3.3,0,0,5460.7,runs/repair-release-1.7.rst
record-r17,b2aaf5d,d932728,all,"make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record in the working build at 994eaf5: SIGNOFF PASS trex_bank_r17 (30), trex_engine_r17 (30), trex_r17 (32; goals 9 of 9, faults 7 of 7); flat setup +20.4 ps, hold +22.1 ps at SS and +3.9 ps at FF; spread 36.3 ps at SS, 89.6 ps from the earliest derated arrival",35.5,0.0,4.5,0,0,,runs/repair-release-1.7.rst
ci-994eaf5,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of 994eaf5: 11 passed, 0 failed in 750 s",,,,,,,
release17-bacec01,b2aaf5d,d932728,all,"clean clone of bacec01: make -j2 THREADS=4 spare-layouts (674 s; DEFs equal the working build's), make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release (2070 s): SIGNOFF PASS trex_bank_r17 (31), trex_engine_r17 (31), trex_r17 (33, faults 9 of 9, record 17/17); every project check PASS; make handoff exit 0",35.5,0.0,4.5,0,0,,runs/release.rst
ci-f94a09d,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of f94a09d: 11 passed, 0 failed in 497 s",,,,,,,
ci-5089f61,,,all,"bash .ci/run on a clean clone of 5089f61: 11 passed, 0 failed in 537 s",,,,,,,
release17-f37c06c,b2aaf5d,d932728,all,"another machine, clean clone of f37c06c: make -j2 THREADS=4 spare-layouts (563 s), make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release (2117 s): SIGNOFF PASS trex_bank_r17 (31), trex_engine_r17 (31), trex_r17 (33, faults 9 of 9, record 17/17 each, rebuilt 9/9); every project check PASS with the same figures as release17-bacec01; make handoff exit 0",35.5,0.0,4.5,0,0,,runs/release.rst
ci-f37c06c,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of f37c06c, beside the release run: 11 passed, 0 failed in 814 s",,,,,,,
ci-eb98b58,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of eb98b58: 11 passed, 0 failed in 540 s",,,,,,,
procs-0113562,0113562,d932728,all,"output_slew and electrical_violations moved to flow/eco_common.tcl: ECO, spare and spare-hold stages rerun (make -j2 THREADS=4 spare-layouts, 415 s), 112 of 112 DEF/netlist/GDS/LEF/Liberty files byte-equal; make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release (1965 s): SIGNOFF PASS trex_bank_r17 (31), trex_engine_r17 (31), trex_r17 (33, faults 9 of 9, record 17/17 each); every project check PASS with the same figures",35.5,0.0,4.5,0,0,,runs/release.rst
ci-d55b95c,,,all,"env -i PATH=$PATH HOME=(empty) bash .ci/run on a clean clone of d55b95c: 11 passed, 0 failed in 559 s",,,,,,,
r18-engine-route,ff61852,aaf7c7b,engine,"route (flow's extraction, before the flow's ECO); synthesis 29161 cells",36.0,0.0,1.1,0,0,,runs/repair-release-1.8.rst
r18-engine-eco-g10,ff61852,aaf7c7b,engine,"ECO stage, setup guard 10 ps: 15 SRAM drivers resized, 2401 cells smaller (area 5544.7 to 5450.6 um2, 94 um2 where release 1.7 took 43); flow's extraction",-3.7,,2.9,0,0,5450.6,runs/repair-release-1.8.rst
r18-engine-spare-g10,ff61852,aaf7c7b,engine,"spare stage, guard 10 ps: flow's extraction -5.2 ps (sign-off's +10.5); sign-off PASS trex_engine_r18 at +10.9/+3.1 ps, but the engine's view gave the top a minimum period 5.3 ps over the clock's",-5.2,,3.1,0,0,5460.7,runs/repair-release-1.8.rst
r18-top-first,ff61852,aaf7c7b,top,"top against the g10 engine views: sign-off FAIL, min_period at u_engine/clk -5.3 ps and hold -0.1 ps at trk_in_data[6] into u_track_input (flow's reading +5.0 ps)",-5.3,,-0.1,0,0,,runs/repair-release-1.8.rst
r18-engine-eco-g15,ff61852,aaf7c7b,engine,"trial (ECO_SETUP_GUARD=15): ECO stage alone, 2406 cells smaller, same area; flow's extraction",4.2,,2.6,0,0,5450.6,runs/repair-release-1.8.rst
r18-engine-g20,ff61852,aaf7c7b,engine,"trial (ECO guard 20, spare guard 10): ECO +7.9 ps, after the spare stage -5.7 ps on the flow's extraction (+6.4 on sign-off's)",-5.7,,3.8,0,0,5460.7,runs/repair-release-1.8.rst
r18-engine-g20s20,ff61852,aaf7c7b,engine,"trial (guards 20 and 20): after the spare stage -2.0 ps on the flow's extraction at u_y_plane.u_predict.c01_low_2[11], behind an inverter of 38 loads that the recovery took from INVx6 to INVx2",-2.0,,3.8,0,0,5460.7,runs/repair-release-1.8.rst
r18-engine-keep16,ff61852,aaf7c7b,engine,"trial, not kept: cells of more than 16 loads keep their size in the recovery; area goal missed (5468.9 against 5450.6 um2), -7.0 ps on the flow's extraction, spare stage failed",-7.0,,,0,0,5468.9,runs/repair-release-1.8.rst
r18-engine-keep8,ff61852,aaf7c7b,engine,"trial, not kept: the same with 8 loads; area 5471.6 um2, -2.5 ps, spare stage failed",-2.5,,,0,0,5471.6,runs/repair-release-1.8.rst
r18-engine-e3,ff61852,aaf7c7b,engine,"trial: guards 20 and 20 with the spare stage's keep of 16 loads: +7.0 ps on the flow's extraction (+19.2 on sign-off's); not kept, as the guard alone serves",7.0,,3.8,0,0,5460.7,runs/repair-release-1.8.rst
r18-engine-g25,fdb78ad,aaf7c7b,engine,"ECO and spare guard 25 ps (kept): 2397 cells smaller, 77 in the spare stage, 53.90%; flow's extraction +8.2 ps, sign-off's +23.9 ps",8.2,,2.9,0,0,5460.7,runs/repair-release-1.8.rst
r18-top-margin,fdb78ad,aaf7c7b,top,"trial, not kept: the top's spare-hold margin 2.5 ps: 3 drivers slowed, 8 trk_in ends left (no slower driver within the guards); sign-off still -0.1 ps at trk_in_data[6]",19.1,,-0.1,0,0,,runs/repair-release-1.8.rst
r18-top-inputs,f7e82da,aaf7c7b,top,"flow constraints repair input hold 8 ps beyond the budget: routed +16.7/+0.4 ps (flow's extraction), ECO +9.8 ps hold; signoff --only timing +19.1 ps setup, +8.5 ps hold",16.7,0.0,9.8,0,0,,runs/repair-release-1.8.rst
ci-ea55e54,f7e82da,aaf7c7b,all,".ci/run on a clean clone of ea55e54 with an empty HOME: 11 of 11 steps passed in 710 s (records-tests 14 of 14), beside the release run",,,,,,,runs/release.rst
release18-ea55e54,f7e82da,aaf7c7b,all,"clean clone of ea55e54: make -j2 THREADS=4 spare-layouts (951 s; DEFs equal the working build's, the bank's release 1.7's), make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release (2924 s): SIGNOFF PASS trex_bank_r18 (31), trex_engine_r18 (31), trex_r18 (33, faults 9 of 9, record 17/17 each, rebuilt 9/9); every project check PASS; make handoff exit 0",19.1,0.0,8.5,0,0,,runs/release.rst
ci-4d9f0ab,f7e82da,aaf7c7b,all,".ci/run on a clean clone of 4d9f0ab with an empty HOME: 11 of 11 steps passed in 684 s",,,,,,,runs/release.rst
ci-4702890,18cd661,aaf7c7b,all,".ci/run on a clean clone of 4702890 with an empty HOME: 11 of 11 steps passed in 652 s",,,,,,,runs/release.rst
serial-57fd6ee,57fd6ee,aaf7c7b,all,"clean clone of 57fd6ee, empty build and HOME: make signoff (one job, THREADS=4) exit 0 in 7899 s: SIGNOFF PASS trex_engine_r18 (31), trex_bank_r18 (31), trex_r18 (33, faults 7 of 7, record 17/17 each, rebuilt 9/9); every project check PASS; make handoff exit 0; DEFs equal the working build's",19.1,0.0,8.5,0,0,,runs/release.rst
ci-74a8fb5,57fd6ee,aaf7c7b,all,".ci/run on a clean clone of 74a8fb5 with an empty HOME: 11 of 11 steps passed in 1027 s, beside two sign-off runs",,,,,,,runs/release.rst
serial-74a8fb5,57fd6ee,aaf7c7b,all,"clean clone of 74a8fb5, empty build and HOME: make signoff (one job, THREADS=4) exit 0 in 7190 s: SIGNOFF PASS trex_engine_r18 (31), trex_bank_r18 (31), trex_r18 (33, faults 7 of 7, record 17/17 each, rebuilt 9/9); every project check PASS; make handoff exit 0; DEFs, flat, clock, targets and SRAM reports equal the 57fd6ee run's",19.1,0.0,8.5,0,0,,runs/release.rst
ci-9946d85,57fd6ee,aaf7c7b,all,".ci/run on a clean clone of 9946d85 with an empty HOME: 11 of 11 steps passed in 876 s (records-tests 14 of 14)",,,,,,,runs/release.rst
spare-23efe34,23efe34,aaf7c7b,all,"clean clone of 23efe34, empty build and HOME: make spare-layouts (one job, THREADS=4) exit 0 in 2137 s; final DEFs of every level byte-equal to the serial-74a8fb5 run's; sign-off not run",,,,,,,runs/release.rst
ci-23efe34,23efe34,aaf7c7b,all,".ci/run on a clean clone of 23efe34 with an empty HOME: 11 of 11 steps passed in 845 s",,,,,,,runs/release.rst
