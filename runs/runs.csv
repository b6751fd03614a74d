run,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
shard-synth-1,frd_shard,synthesis,,,,,,6775,30138,cells (flops at their scan twins) and macros; 6203 flops; SLVT 25.0%
shard-pdn-1,frd_shard,pdn (failed),,,,,,,,check_power_grid: bottom VSS rail unconnected with core = die
shard-place-0,frd_shard,place,3.3,0,10.0,,,6839,30543,scan_en net of 6244 pins left unbuffered by repair_design
shard-place-1,frd_shard,place,3.7,0,10.0,0,,6881,30669,SLVT 19.7%; ideal clock; SS setup; hold SS and FF
shard-synth-2,frd_shard,synthesis,,,,,,6886,31076,registered FIFO head and admission out of the CAM loop; 6308 flops; SLVT 24.6%
shard-place-2,frd_shard,place,46.8,0,9.8,0,,6932,30970,no setup repair needed; SLVT 19.9%; 419 hold buffers
top-synth-1,frd_top,floorplan,,,,,,4273,28146,SLVT 38.6% with ABC offered SLVT
top-synth-2,frd_top,floorplan,,,,,,4286,28153,LVT and RVT only; 7232 flops
top-place-1,frd_top,place,85.2,0,10.0,4696,,5510,33195,AXI cells in the channel under the north pins; area of top cells only
top-place-2,frd_top,place (failed),,,,,,,,channels under placement blockages; DPL-0033 on 4656 end caps and taps
top-place-3,frd_top,place,91.7,0,10.0,4786,,,33070,rows only in the spine; AXI pins packed on M7 overflow over column 2
top-place-4,frd_top,place,89.2,0,10.1,0,,5361,33092,north and south pins spread over the gap; with the shard of shard-place-2
floorplan-check-bad,frd_shard,check,,,,,,,,check_floorplan.tcl and ci_flow_checks.tcl fail on a macro turned to R0
window-depth-1,frd_shard,bench,,,,,,,,WINDOW_DEPTH 12 and 14 miss 3.0 requests per cycle; 16 kept
shard-route-1,frd_shard,signoff (full),-4.3,-11.0,-2.4,0,1,5256,35397,"first full sign-off; gatesim checks before reset, IR 0.77% at the narrow SRAMs, one lockup latch clock slew 67 ps"
shard-route-2,frd_shard,signoff (full),-22.0,-57.3,0.0,0,1,,35809,"checks start at reset (gatesim passes), SRAM M5 grid (VDD passes, VSS 0.64%), setup miss on req_desc inputs, 7 clock pins at 62.8 ps"
top-route-1,frd_top,signoff (full),-109.7,-1048,-89.6,0,0,,40183,first full sign-off on the shard-route-1 views; flat -266.8 ps across the spine; IR 5.9%; LEF and LVS against the moved shard pins
shard-route-3,frd_shard,signoff (full),18.6,0,7.4,0,0,5374,35901,pins fixed at the floorplan; 256x32 macros under the M7 pair with a 2 um gap; clock slew 36.8 ps; IR 0.27%/0.26%; sdc config and mutants (25 of 30) miss
top-route-2,frd_top,signoff (full),-41.2,-1319,-64.1,0,,,39274,"tap registers and M7 channels: spine crossing closes (flat -41.2 ps at the west end), IR 1.49%/1.88%, LVS and gatesim pass; aclk hold -38.3 ps (FF), AXI input slew"
closure-1,frd_shard,signoff (full),14.4,0,9.8,0,0,,36186,make from a clean checkout of f7870f1; only fail: 59 window pins at up to 349 ps slew (one BUFx10 with 54 loads); die 13718.26 um2
closure-1,frd_top,route,-53.6,,-9.6,0,,,38808,make from f7870f1; router 0 violations; machine replaced during sign-off (verdict not recorded); flat func SS setup -38.2 ps
eco-functional-1,frd_shard,eco detailed route (stopped),,,,,5224,,36194,READ pass ECO on the final database of 40f6d0c: 150 cells added (one flop) and 5 removed; 4492 nets lose their wires; 9936 markers after the first pass and 5224 at 60% of the second; stopped at 15.2 GB (limit 14)
closure-2,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,make from a clean clone (stage content of 07316ec); SIGNOFF PASS; timing ECO stage made no edit; slew 290.9 ps; IR 0.25%/0.27%
closure-2,frd_top,signoff (full),6.4,0,-9.6,0,,150080,38933,"timing ECO routed clean (98 hold buffers, 47 resized, 0 markers); slew and setup closed; hold -9.6 ps at 101 ingress inputs (ECO read SDC before SPEF); clock slew 86.4 ps at TT; sign-off at 38f7dff"
closure-3a,frd_top,eco and checks,6.1,,2.1,0,,,39245,fourth timing ECO on the closure-2 route database at 38f7dff (SPEF before SDC): 320 hold buffers; 47 resized; 668 nets; 0 markers; shift hold +4.2 ps; port clocks 36.0/32.8 ps; flat func SS setup -9.3 ps and FF hold -10.2 ps; sign-off stopped for closure-3
closure-3,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,make at 54c7130 from the closure-2 build; shard ECO without edit; SIGNOFF PASS
closure-3,frd_top,signoff (full),4.9,0,-7.6,0,0,150080,39281,make at 54c7130: ECO clock steps (4 delay buffers; 8 driver copies) and 344 hold buffers; 736 nets; 0 markers; clock slew TT 49.1 ps; hold -7.6 ps at 6 scan inputs behind changed clocks; SIGNOFF FAIL (stale clock slew pending row; hold open); port clocks 23.6/25.3 ps pass; flat FF hold -10.4 ps into shard 7 (shard views too light)
closure-4,frd_top,route (stopped by the kernel),17.4,0,4.6,,,,,make at 82d4568 with views from the SPEF (shard insertion 277.3 ps): global route after repair; two earlier route tries (0e7358a and 6497eda) stopped at setup -79.2 and -83.2 ps after hold repair on a tree with four shards on each first-level net; the third route stopped for memory in its second detailed pass (25033 markers after the first)
closure-4,frd_top,eco (held route running),-16.1,-31.5,-10.1,0,,,,make at 7d7ab32 from the kept tree database (82d4568 tap buffers): global route +17.4/+4.6 ps after repair; detailed route 25033/5709/4156/159/7/0 markers in 2 h 07; on its extraction setup -16.1 ps and FF hold -10.1 (func) and -103.6 ps (shift) with 47 slew pins; timing ECO (77 clock delay buffers for ingress port registers 27 to 45 ps early; 9 driver copies; 58 SLVT; 527 hold buffers) stuck at 749 markers routing in its own session (passes 5 to 64 and a marker round); ECO again with the held route at 2213882
eco-functional-2,frd_shard,eco route (trial),,,,,,,37794,functional ECO (READ pass bit) on the closure-2 shard: held route of 341 changed nets with every other net held as special wires; runs of 31/4/2/1 markers then 0 with a clock leaf drawn again (last two runs by hand); 26 untouched nets drawn again; 35959 as before; 21.7 GB
closure-4,frd_top,signoff (full),6.4,0,-21.4,0,183,150080,40807,make at cbd8c96: timing ECO with the held route (1159 nets; runs of 88/11/4/0 markers; 21.0 GB); 613 added; 58 SLVT; 48 sized; setup +6.4 ps; hold -21.4 ps at FF (14 endpoints; buffers measured on estimated parasitics); 20-24 slew pins on one u_tap7 net behind a BUFx12; 183 corner-spacing pairs between rerouted and held wires (the router does not report corner spacing against held wires); LVS; equivalence; IR and power pass; SIGNOFF FAIL
eco-functional-3,frd_shard,signoff (full),-12.8,,,,143,13718,36336,functional ECO at 761d440 on the closure-4 base shard: 150 cells (0.41%); held route 59/3/3/0 markers; sign-off FAIL: equivalence (42 dependency registers differ from the ECO netlist; the patch proves replacement points but only simulates register inputs); RTL check 4714 registers; 3 shorts at a new cell under held wires; 143 corner-spacing pairs; 46 slew pins behind the new register; setup -12.8 ps; frozen list named added cells
eco-functional-3b,frd_shard,signoff (full),-13.0,,,,503,13718,,functional ECO at 9121ea6 (same patch): nets over new cells routed again in the first held run (996); patch nets buffered; held runs 16/4/0; LVS; slew and frozen now pass; 503 corner-spacing pairs between rerouted and held wires; setup -13.0 ps through two patch gates; equivalence and RTL as before
eco-functional-3c,frd_shard,signoff (full),-43.2,,,,751,13718,36587,functional ECO at 2dd6172 with the patch that proves every reached register input: 460 added (1.27%); 64 removed; held runs 44/4/0 over 3526 nets; equivalence; RTL; LVS; frozen; gate-level simulation; power and IR pass; 7 slew pins at patch OR inputs; setup -43.2 ps (11 endpoints; completion lanes into u_window/dependency); 751 corner-spacing pairs between rerouted and held wires
closure-5,frd_top,signoff (full),-3.6,-3.6,-4.5,0,0,150080,42708,make at 2998c02 from closure-4's route: the ECO's sessions time the scan inputs in func and the gated registers in shift as sign-off does (closure-4's -21.4 ps read here exactly); 2514 added (1614+814 hold buffers; 77 clock delay buffers); every signal net (39895) routed again from its guides in 7863 s to 0 markers; sign-off: setup -3.6 ps (2 endpoints); hold -4.5 ps at FF (2); 14 slew pins on u_tap7; routing (no corner-spacing pair); DRC; LVS pass; levels failed (the shard's GDS written again with a new date); SIGNOFF FAIL
closure-5b,frd_top,eco round 2 (swaps),13.3,0,-0.7,0,,150080,42708,make at 2791bdc on a copy of closure-5's build: second ECO round of Vt swaps only on the routed extraction (9 to SLVT for setup; 3 slew drivers to SLVT; 15 one flavour slower for hold); no route; the first form of the round (51 hold buffers; 107 nets routed in session) read 1150 markers after its first pass and was stopped; figures from the stage's extraction; sign-off in the record
eco-functional-4,frd_shard,signoff (full),14.2,0,11.0,0,0,13718,36589,functional ECO at 44d086d: every signal net routed again from its guides (35450; 0 markers; 5426 s); 18 base cells to SLVT on the routed extraction; 462 added; 64 removed; 1.28%; chain 0 of 1619 flops; sign-off: 29 checks pass (equivalence; RTL; LVS; routing; DRC; frozen; slack; electrical; gate-level simulation; mutants; power 23.29 mW; IR); record failed against eco-functional-3's row
closure-6,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,make from an empty build folder (stage inputs of 00236a4; eight threads): closure-4's shard byte for byte; detailed route 40 min 48 s; timing ECO without edit; SIGNOFF PASS (28 passed; 23.22 mW)
closure-6,frd_shard-eco,signoff (full),14.2,0,11.0,0,0,13718,36589,functional ECO on three threads: eco-functional-4 repeated exactly (16888/2986/.../0 markers; 7692 s route; 462 added; 64 removed; 1.28%; 18 SLVT after route); ECO COUNT PASS; SCAN PASS; SIGNOFF PASS (29 passed)
closure-6a,frd_top,eco round 2 (swaps),12.0,0,3.6,0,0,150080,45013,make at 57015cc (twelve threads): route as closure-4 (25033/5709/4156/.../0 markers; 1 h 12 min); ECO round 1 with margins 14/13 ps: 4819 added (3703+986 hold buffers; 44 driver copies on 12 long nets); 38178 nets routed to 0 markers in 3466 s; setup -56.1 ps from the copies' load on u_tap7's AND4x1; round 2: 58 swaps; setup +12.0 ps; hold +3.6 ps at FF; 31 slew pins up to 0.400 ns; figures from the stage's extraction
closure-6b,frd_top,signoff (full),11.7,0,3.6,0,0,150080,45013,make at 83c62c5 (twelve threads) from the route of closure-6a: ECO round 1 with buffer trees for 12 long nets (44 BUFx4f); 4819 added; 38185 nets routed to 0 markers in 3479 s; setup +7.0 ps; hold -4.9 ps; 0 slew pins; round 2: 13 swaps; SIGNOFF PASS frd_top (29 passed): setup +11.7 ps; hold +3.6 ps at FF both modes; clock slew 45.2 ps; IR 1.89%; 207.47 mW; flat timing pass; port register clocks 30.7 ps at SS (plan 30 ps); make ir-sum 1.75%/2.16%; make handoff built
closure-7,frd_top,signoff (full),20.0,0,3.5,0,0,150080,45013,make at ec10811 (twelve threads) from closure-6b's first ECO round: round 2 measures the port register clocks on the round's extraction and swaps 17 leaf drivers one Vt flavour slower (3 at SS; 14 at FF) besides 55 setup; slew and hold swaps; make signoff SIGNOFF_FLAGS=--record at 0e6f371: SIGNOFF PASS at all four levels; port register clocks 22.7 ps (SS) and 25.4 ps (FF); flat timing; scan; four-state; IR sum and ECO count pass; signoff run --release: SIGNOFF PASS (30 passed) at 4b3c218
closure-7,frd_top-eco,signoff (full),20.0,0,3.5,0,0,150080,45013,the base top of closure-7 over the ECO shards (eco-gds-top on three threads): SIGNOFF PASS frd_top-eco (29 passed; 207.97 mW); eco-checks pass (IR sum 1.76%/2.17%); signoff run --release at 0463d0d beside the ECO shard's release run: SIGNOFF PASS (30 passed)
closure-8,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,make from an empty build folder at 5f36767 (eight threads; detailed route 1 h 14 min beside other work): closure-6's figures; timing ECO without edit; SIGNOFF FAIL (27 passed): rtl 4 of 6 (322 RTL registers without partner; 4707 next states and 30 macro inputs reported different) where closure-6 passed on the same shard; signoff run --only rtl alone on the same build: PASS (6 of 6; 1988 s); figures not recorded
closure-8,frd_top,route,,,,0,,,,new AXI slave RTL (acee301); make on twelve threads beside the ECO shard: place +71.9/+5.4 ps and clock tree +14.7/+5.0 ps on estimates; detailed route 24876/5666/4889/179/7/2/2/0 markers in 2 h 12 min (peak 20.5 GB); timing ECO running at the record
closure-8,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,same build: make signoff-shard SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 at f16d0fe beside the top's timing ECO: SIGNOFF PASS (28 passed; rtl 6 of 6; 4289 s); figures recorded (924c83e)
closure-8,frd_shard-eco,signoff (full),14.2,0,11.0,0,0,13718,,make eco-signoff-shard SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3: SIGNOFF PASS (29 passed); 23.286 mW; figures recorded (4ba744f)
closure-8,frd_top,eco round 2,45.2,0,-2.4,0,0,,,round 1: 3895 cells added; every net routed again to 0 markers in 6903 s; SS setup +45.2 ps; FF hold -2.4 ps (func) and +3.1 ps (shift); 8 pins over the slew limit; round 2: 4 Vt swaps and no change; signoff --only slack and electrical read the same and failed
closure-8,frd_top,eco round 3 (first form),46.8,0,-2.5,0,0,,,1695d68: 8 slew and 3 hold buffers; every net routed again to 0 markers in 6665 s; FF hold -2.5 ps at request_addr[10] (+31.1 ps before: its port net 20.2 to 11.9 fF); 2 pins over the slew limit (326.4 and 320.5 ps); flat shift: SS +1159.9/+26.5 ps and FF hold +0.5 ps; not signed off; second form (2b634da) started
closure-9,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,new machine: make shard from an empty build folder at 1e9f205 (eight threads) in 73 min (detailed route 48 min 53 s); timing ECO without edit; make signoff-shard SIGNOFF_JOBS=3 beside the top: SIGNOFF PASS (29 passed; rtl 6 of 6 in 3010 s); closure-8's figures; not recorded again
closure-9,frd_top,eco round 2,45.2,0,-2.4,0,0,,,make top TOP_THREADS=12 from the same empty folder: placement; tree and route as closure-8 (24876/5666/4889/179/7/2/2/0 markers in 1 h 12 min); round 1: 3895 added; 38042 nets routed again in 4861 s; round 2 on the script of 4942737: the same 4 swaps; round 3 (second form: 85 slew and 85 hold edits) routing at the record
closure-9,frd_shard,probe (router),,,,,,,,session-form detailed route on the routed shard with no edit (two threads): tracks assigned to every net as on an unrouted block; 126 markers by 30% of the first pass; stopped with DRT-1231 at a pin whose net kept its wires after 18 min 34 s
closure-9,frd_top,eco round 4,47.3,0,10.9,0,0,,,round 3 second form (2b634da): every net routed again to 0 markers; SS setup +47.3 ps; FF hold +10.9 ps in func and shift; 0 slew pins; round 4: 3 clock leaf drivers slower; final; GDS and views written; not yet signed off
closure-10,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,RTL of cbb28dc with bench of 5e2f10e (core reset one edge later; reset_handshakes): shard synthesis ran again to the same netlist and kept every later stage; make signoff-shard SIGNOFF_JOBS=3 beside the top: SIGNOFF PASS (28 passed) with the recorded figures; make eco-signoff-shard: SIGNOFF PASS frd_shard-eco (29 passed)
closure-10,frd_top,eco round 4,28.3,0,11.6,0,0,,,make top TOP_THREADS=12 from synthesis of cbb28dc (29681 cells): placement +29.9/+5.1 ps; tree +24.6/+4.8; route 24500/5289/4456/167/24/4/4/0 markers in 1 h 2 min; round 1: 4672 added; routed extraction before it +0.1/-12.5/-83.7 ps and 54 slew pins; round 3: 69 slew and 396 hold buffers; every net routed again to 0 markers; round 4: 3 swaps; SS setup +28.3 ps; FF hold +11.6 ps in func and shift; 1 slew pin (eco3_slew_49/A 353.1 ps on the s_axi_wdata[23] port net)
closure-10,frd_top,signoff (full),17.1,0,11.6,0,0,150080,,signoff run -j 7 without --record on the top of closure-10 (20:19 to 21:13; drc 3004 s): SIGNOFF FAIL 28 passed; failed electrical (eco3_slew_49/A 353.1 ps against 320 ps at SS in func and shift) and record (two new bench figures and 14 excepted endpoints against release 1.0 record of 8); DRC and LVS clean; 207.22 mW; frd_top-eco not run (same layout)
closure-11,frd_top,global route,15.2,0,4.5,0,,,,"98ac0c2 (north and south inputs on M5, outputs on M3): make top from the floorplan; global route without overflow; -155.6 ps before repair; worst AXI input slew at SS on the global-route estimate 221.1 ps against closure-10 193.3 ps; stopped in detailed route; reverted by e0f36cb and closure-10 top folder restored"
closure-12,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,port bands (0aa54ec); shard rebuilt twice from an empty build folder with the same figures; make signoff-shard: SIGNOFF PASS (29 passed) with every recorded figure unchanged; make eco-signoff-shard: SIGNOFF PASS frd_shard-eco (30 passed)
closure-12,frd_top,eco round 4,31.1,0,-11.2,0,0,,,make top TOP_THREADS=12 from synthesis on the port bands (second build after the machine was replaced; placement +107.6/+5.2 ps and tree +8.0/+5.0 as the first); route 25083/5393/4326/210/0 markers in 58 min; round 1: 7902 added; routed extraction before it -1.6/-46.1/-98.1 ps and 40 slew pins; round 3: 3 slew and 7 hold buffers; every net routed again to 0 markers; round 4: 3 swaps; SS setup +31.1 ps; FF hold +8.1 ps func and -11.2 ps shift (u_axi_slave/request_wdata[2]); 5 slew pins (scan_in nets from the south band; wire16591/A 416.2 ps)
closure-12,frd_top,signoff (full),31.1,0,8.1,0,0,150080,,"make signoff-top SIGNOFF_JOBS=7 without --record (20:12 to 21:18; drc 3329 s): SIGNOFF FAIL 27 passed; failed electrical (5 pins over the slew limit at SS and 4 at TT and FF; wire16591/A 416.2 ps on scan_in[32]'s net from the south band), clocks (2 pins at TT 61.3 ps against 60 ps; u_dispatch_alloc/credit_dropped[2]/CLK) and record (figures --record renews; cell area 6964.3 against 6731.2 um2); slack passed in both modes; DRC and LVS clean; 208.21 mW; frd_top-eco not run (same layout)"
closure-12,frd_top,eco round 3 (second form),15.2,0,-0.2,0,0,,,"78bb032 round 3 on closure-12's round-2 database: 9 turn buffers at the channel's spine end and 3 slew buffers; 3 hold buffers in func and 36 in shift (30 ps on AXI input paths); every net routed again to 0 markers in 4280 s; own extraction SS setup +15.2 ps; FF hold +7.9 ps func and -0.2 ps shift; 1 slew pin; stage stopped on a Tcl error writing reports/eco3.rpt (extra characters after close-quote), no stamp, round 4 not run"
closure-13,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,"6512d46 and 333a903 on an empty build folder: make shard FLOW_THREADS=8 06:58 to 09:13 (detailed route 103 min, 2.5 times closure-12's on this machine); ECO report +12.4/+10.1/+11.3 ps and no edit as closure-12; make signoff-shard SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record: SIGNOFF PASS frd_shard (28 passed), every recorded figure unchanged"
closure-13,frd_top,route,-16.2,,-77.5,0,0,,,"turn buffers (6512d46): 101 at the channel's spine end; placement +107.6/+5.1 ps; tree +8.0/+5.0 ps; global route 1009782 um without overflow, -49.5/-38.0 ps before repair and +15.7/-2.7 ps after; detailed route 24661/5403/4135/124/9/1/1/0 markers in 2 h 17 min; routed extraction SS setup -16.2 ps, FF hold -20.2 ps func and -77.5 ps shift (aresetn into u_axi_reset/u_sync/first_stage), 49 slew pins (logic outputs in the spine, none on a band net)"
closure-14,frd_shard,signoff (full),12.4,0,10.1,0,0,13718,36191,"closure-13's inputs (checkout c1d113b) on a build folder without flow results: make shard FLOW_THREADS=8 02:11 to 03:52 (detailed route 77 min); ECO report +12.4/+10.1/+11.3 ps and no edit; make signoff-shard SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record 03:52 to 05:38: SIGNOFF PASS frd_shard (28 passed), runs/signoff.csv unchanged"
closure-14,frd_top,route,-16.2,,-77.5,0,0,,,"make top TOP_THREADS=12 from 03:52: every stage as closure-13 (101 turn buffers; placement +107.6/+5.1 ps; tree +8.0/+5.0 ps; global route 1009782 um without overflow, +15.7/-2.7 ps after repair); detailed route 24661/5403/4135/124/9/1/1/0 markers in 1 h 38 min, 925991 um; routed extraction SS setup -16.2 ps, FF hold -20.2 ps func and -77.5 ps shift, 49 slew pins; ECO round 1 placed its cells in 465 s and rerouted every signal net from 06:10"
