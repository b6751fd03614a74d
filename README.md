# Easel-FRD

Easel-FRD is the FUSE request dispatcher of a DPU file-system emulation
tile. It takes decoded FUSE requests from four ingress ports, keeps them in
order per file-system node, and issues them to four backend workers over
credit-based dispatch ports, in ASAP7 at 850 MHz. It is built as eight
identical shard partitions (`frd_shard`, three SRAM macros each) under one
top (`frd_top`) that holds the crossbars, the AXI4-Lite registers and the
configuration bus.

![the top of run closure-6b with its eight shards merged in: black outlines, grey SRAM macros, cell density in green, the M7 fabric bus channels in light blue](runs/closure-6b-top.png)

Both levels of the base revision are signed off. Run closure-6 built every
stage again from an empty build folder (the shard's stages on eight threads,
the top's on twelve, the ECO revision's on three; stage inputs of commit
83c62c5), and `signoff run` gives:

- SIGNOFF PASS `frd_shard` (28 passed): setup +12.4 ps at SS, hold
  +10.1 ps at FF, die 13,718 um2 against the outline goal of 13,720 um2,
  byte for byte the shard of closure-4;
- SIGNOFF PASS `frd_top` (29 passed, run closure-6b): setup +11.7 ps at SS,
  hold +3.6 ps at FF in both modes, no pin over the slew limit, routing,
  DRC and LVS clean, 207.47 mW with its eight shards, die 150,080 um2
  against the goal of 150,100 um2;
- SIGNOFF PASS `frd_shard-eco` (29 passed), the ECO revision's shard with
  the READ pass bit: 462 cells added and 64 removed (1.28% of the shard's
  cells, the limit is 2%), the new register on the CTRL clock gate's leaf
  and in scan chain 0 (1,619 flops), setup +14.2 ps, hold +11.0 ps,
  23.29 mW, as in run eco-functional-4.

The top's timing ECO on its routed database now keeps margins of 14 ps
(setup) and 13 ps (hold) against the moves of its full reroute, gives long
nets of many loads a buffer tree by place, and a second round of Vt swaps
on the routed extraction finishes it. Of the project's own checks, the port
register clocks of the top miss the plan's 30 ps at SS by 0.7 ps (see
Open). Run records: runs/closure-6.rst, runs/closure-5.rst,
runs/eco-functional-4.rst and the earlier ones in runs/.

## RTL freeze

The RTL is frozen at commit 0993062. The last changes before it were the
tap register beside each shard with the fifth input FIFO entry (commit
1124651, from the spine crossing that flat timing showed 266.8 ps short in
run top-route-1) and the checks arming after four cycles of reset (from the
top's gate-level runs). Any later RTL change needs a reason from a report, a
review or a failing test, stated in its commit.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, bench workload | at least 3.0 requests per cycle | 3.116 (ECO revision with READ pass: 3.139) | closure-6 sign-off bench, 83c62c5 |
| ingress to dispatch, idle | at most 14 cycles | 13 | closure-6 sign-off bench |
| setup at SS, 5% OCV, 35 ps, 850 MHz | no violation | shard +12.4 ps; top +11.7 ps; ECO shard +14.2 ps | closure-6 and closure-6b sign-off, 83c62c5 |
| hold at SS and FF, 8 ps | no violation | shard +10.1 ps; top +3.6 ps (FF, both modes); ECO shard +11.0 ps | closure-6 and closure-6b sign-off |
| slew at SS | at most 320 ps | no cell pin over at either level (top: SS, TT and FF) | closure-6 and closure-6b sign-off |
| clock slew at TT | at most 60 ps | shard 46.9 ps; top 45.2 ps | closure-6 and closure-6b sign-off |
| port register clock | within 30 ps of the mean (plan) | shard 29.6 ps (SS) and 20.6 ps (FF); top 30.7 ps (SS, miss) and 28.8 ps (FF), by `scripts/port_clocks.tcl` | closure-6b checks |
| flat timing, whole hierarchy | no violation | func and shift, SS and FF: setup +11.7 ps, hold +3.6 ps (FF) | closure-6b checks |
| static IR drop | 3% (0.5% shard, 2.5% top) | shard 0.25% (VDD) and 0.27% (VSS); top 1.50% and 1.89%; both levels added 1.75% and 2.16% | closure-6b sign-off and `make ir-sum` |
| die area | outline goals 13,720 and 150,100 um2 | shard 13,718 um2; top 150,080 um2 (543.888 x 275.940 um) | closure-6 sign-off |
| DRC, LVS, routing | clean | shard, top and ECO shard clean (LVS by tracing, no deck for ASAP7), with every net routed again after each ECO's edits | closure-6 and closure-6b sign-off |
| gate-level simulation, equivalence | pass | shard, top and ECO shard pass | closure-6 and closure-6b sign-off |
| cells per shard | about 25,000 planned, limit 75,000 | 29,293 logic cells (sign-off count), 31,428 after synthesis, 36,191 placed | closure-6 |
| cells in the top | about 18,000 after its tree | 45,013 placed after the timing ECO (4,819 of them ECO hold, clock and slew buffers), 29,212 after synthesis | closure-6b |
| all cells, both levels | about 218,000 | 260,889 | closure-6b sign-off |
| SRAM macros | 24 | 24 | |
| SLVT share | at most 25% | shard 16.8%; top 0.9% | closure-6b `make level-figures` |
| coverage, lines and branches | at least 90% | 100% and 99.3% | closure-6 sign-off |
| mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | closure-6b sign-off |
| mutants, shard draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | closure-6 sign-off |
| power, bench workload (TT) | | shard 23.22 mW, 16.3 of it the SRAMs; top with its eight shards 207.47 mW | closure-6 and closure-6b sign-off |

`WINDOW_DEPTH` stays at 16. At 14 the bench workload reaches only 2.96 to
3.00 requests per cycle and at 12 only 2.66 to 2.82 (run window-depth-1),
so no smaller depth meets the throughput target. The planned sizes are
corrected to the placed counts (the plan, section Budgets). Clock and hold
buffers add about 4,600 cells to the shard after placement.

## Open

- The port register clocks of the top (`scripts/port_clocks.tcl`, the
  plan's 30 ps from the mean) read 30.7 ps at SS in run closure-6b, at
  `u_completion_route/g_lane[1].slot_q[2]` (500.5 ps against a mean of
  531.2 ps), and 28.8 ps at FF; `make checks` fails on it. Sign-off's own
  clocks check passes. Cause: the timing ECO measures the port registers'
  arrivals and gives early ones a delay buffer before it splits the clock
  leaves over the clock slew limit, and the split put that register on a
  copy of its leaf driver with fewer loads, where it arrives earlier. The
  next run measures after the split.
- The ECO revision of the top (the base top of closure-6b over the ECO
  shards) is not signed off: its sign-off gave SIGNOFF FAIL with 29 checks
  passed (slack, electrical, clocks, routing, DRC, LVS, equivalence, bench,
  gate-level simulation, mutants, IR, levels) and one error in its
  configuration: its [frozen] table started from the base top's final
  database, which is the revision's own layout file, and the check refuses
  that. The table is now removed (the top's database is the base's file
  itself); the sign-off has to run again. Its own checks (`make
  eco-checks`) pass but for the base top's port register clock miss
  (30.7 ps at SS): flat timing in both modes at SS and FF (hold +3.6 ps at
  FF), scan, four-state, level figures, IR of both levels added (1.76% and
  2.17%), and the cell count (1.28%). Its bench passes with the
  ECO bench (16 of 16 runs); in run eco-functional-4 its sign-off
  configuration had named the base revision's design file and so the base
  bench, whose `registers` test expects one `CTRL` bit.
- `make handoff` built every view of both revisions on the closure-6b
  build (GDS, netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC by mode,
  each hand-off SDC read in plain OpenSTA). Release 1.0 has not been cut:
  `signoff run --release` has not run, and doc/integration.rst still gives
  the figures of runs closure-2 and top-route-2.
- The ECO shard's mutants leave two survivors, the link store's write
  enable stuck at 1 and the reset value of `u_admission.last_was_write`
  (the bit that decides the SRAM turns). Neither changes an output: the
  link macro returns the old word on a write and the slot so written is
  read again only after a later append has written it, and the turn bit is
  set by the first arrival's write before anything can be read after a
  reset (doc/verification.rst, section What is not checked). The mutants
  check passes with them.
- The views are nominal: they leave out the shard's own 5% derates at its
  pins (about 10 ps of hold at FF), for which the top's ECO keeps a margin.
- The shards' input pins see slews up to 0.837 ns at SS on the routed top
  (`u_shard3/req_desc[127]`, run closure-6b). Sign-off sets no limit at a
  partition's pins, so no check fails.
- The top's hold slack is thin: +3.6 ps at FF, read the same by sign-off
  and by flat timing of the whole hierarchy.

The project's own checks, which `signoff` does not make, are
`scripts/scan_shift_sim.sh` (scan shift through every chain, Verilator),
`scripts/four_state_sim.sh` (no unknown control output after reset,
Icarus), `scripts/flat_timing.tcl` (the whole hierarchy in sta),
`scripts/port_clocks.tcl` (insertion delay and skew at the port registers),
`scripts/level_figures.tcl` (SLVT share, utilization, channels, aspect ratio)
and the two feed-point scripts for the IR analyses. `make checks` runs them
and `make signoff` runs them after the command at both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/cases/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the message protocol and the shard pipeline, and the queue model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/`, `mk/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan (specification), interface, design review table, verification, physical design and integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, `jq` and, for the models, `rumur` from
Debian.

## Use

The test command, which CI runs:

    make test

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
flow through global placement of `frd_shard` with its constraint, macro and
supply checks, `signoff run --early` at both levels, and the floorplan and
scan check. `make bench` runs the testbench alone, `make model` the models,
`make shard` and `make top` each level to GDS and its views, `make handoff`
the hand-off views of both levels in both revisions (base and ECO; not run
yet), and `make signoff` the whole sign-off: both levels of the base
revision through the command and the project's own checks (`make checks`),
then the ECO revision's (`make eco-signoff`: both levels through the
command, the ECO's cell count against the base and the same checks, in
the revision's own folder, `build/eco/root`).

Each stage runs again only when the content of its inputs changes, and its
stamp counts the thread count, since a run repeats exactly only at a fixed
count: the shard's stages run on eight threads (`FLOW_THREADS`), the top's
on twelve (`TOP_THREADS`) and the ECO revision's on three (`ECO_THREADS`),
so that the top and the ECO shard run side by side on 15 cores. A build
with other counts is another run.
