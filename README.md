# Easel-FRD

Easel-FRD is the FUSE request dispatcher of a DPU file-system emulation
tile. It takes decoded FUSE requests from four ingress ports, keeps them in
order per file-system node, and issues them to four backend workers over
credit-based dispatch ports, in ASAP7 at 850 MHz. It is built as eight
identical shard partitions (`frd_shard`, three SRAM macros each) under one
top (`frd_top`) that holds the crossbars, the AXI4-Lite registers and the
configuration bus.

![the top of run closure-5b with its eight shards merged in: black outlines, grey SRAM macros, cell density in green, the M7 fabric bus channels in light blue](runs/closure-5b-top.png)

Run closure-6 built every stage again from an empty build folder (shard
stages on eight threads, the top's on twelve, the ECO revision's on three).
The shard partition is signed off: `signoff run signoff/frd_shard.toml`
gives SIGNOFF PASS on `frd_shard`, at +12.4 ps of setup slack at SS and
+10.1 ps of hold slack at FF, within its outline goal of 13,720 um2
(13,718 um2), byte for byte the shard of closure-4. The ECO revision's
shard (the READ pass bit) gives SIGNOFF PASS (`frd_shard-eco`), with 462
cells added and 64 removed (1.28% of the shard's cells, the limit is 2%),
the new register on the CTRL clock gate's leaf and in scan chain 0 (1,619
flops), setup +14.2 ps and hold +11.0 ps, power 23.29 mW, as in run
eco-functional-4.

The top is not signed off. In closure-6 its route repeated closure-4's, and
the timing ECO, now with margins of 14 ps (setup) and 13 ps (hold) against
the moves of its full reroute, met hold at FF in both modes for the first
time (+3.6 ps on the stage's extraction and in flat timing of the whole
hierarchy) and, after its second round of Vt swaps, setup (+12.0 ps); but
its split of long nets, by copies of their drivers, loaded the gates ahead
of them and left 31 pins over the slew limit (run closure-6a). The split
now builds a buffer tree (run closure-6b). Run records: runs/closure-6.rst,
runs/closure-5.rst, runs/eco-functional-4.rst and the earlier ones in
runs/.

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
| throughput, bench workload | at least 3.0 requests per cycle | 3.116 | closure-2 sign-off bench, 07316ec |
| ingress to dispatch, idle | at most 14 cycles | 13 | closure-2 sign-off bench |
| setup at SS, 5% OCV, 35 ps, 850 MHz | no violation | shard +12.4 ps; top +13.3 ps; ECO shard +14.2 ps | closure-4 shard sign-off; closure-5b sign-off, 2791bdc; eco-functional-4 sign-off, 44d086d |
| hold at SS and FF, 8 ps | no violation | shard +10.1 ps (FF, both modes); top -0.7 ps at FF at one scan input (pending); ECO shard +11.0 ps | closure-4 shard sign-off; closure-5b sign-off, 2791bdc; eco-functional-4 sign-off |
| slew at SS | at most 320 ps | shard and ECO shard no pin over; top 12 pins over on one tap net, worst 334 ps (pending) | closure-5b and eco-functional-4 sign-off |
| clock slew at TT | at most 60 ps | shard 46.9 ps; top 49.1 ps | closure-3 sign-off |
| port register clock | within 30 ps of the mean (plan) | shard 29.6 ps (SS) and 20.6 ps (FF); top 29.9 ps (SS) and 29.9 ps (FF), by `scripts/port_clocks.tcl` | closure-5b checks |
| static IR drop | 3% (0.5% shard, 2.5% top) | shard 0.25% (VDD) and 0.27% (VSS); top 1.50% and 1.88%, both levels added 1.75% and 2.16% | closure-3 sign-off and checks |
| die area | outline goals 13,720 and 150,100 um2 | shard 13,718 um2; top 150,080 um2 (543.888 x 275.940 um) | closure-2 floorplan stages |
| DRC, LVS, routing | clean | shard, top and ECO shard clean (LVS by tracing, no deck for ASAP7), with every net routed again after each ECO's edits | closure-5b and eco-functional-4 sign-off |
| gate-level simulation, equivalence | pass | shard and top pass | closure-3 sign-off |
| cells per shard | about 25,000 planned, limit 75,000 | 29,293 logic cells (sign-off count), 31,428 after synthesis | closure-2 |
| cells in the top, after its tree | about 18,000 | 38,808 (34,227 placed) | closure-2 |
| SRAM macros | 24 | 24 | |
| SLVT share | at most 25% | shard 16.8% | closure-2 timing ECO report |
| coverage, lines and branches | at least 90% | 100% and 99.1% | signoff coverage, c7a2acd |
| mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff top_function, 47d53d5 |
| mutants, shard draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | shard closure-2 |
| power, bench workload (TT) | | shard 23.22 mW, 16.3 of it the SRAMs; top with its eight shards 205.9 mW | closure-3 sign-off |

`WINDOW_DEPTH` stays at 16. At 14 the bench workload reaches only 2.96 to
3.00 requests per cycle and at 12 only 2.66 to 2.82 (run window-depth-1),
so no smaller depth meets the throughput target. The planned sizes are
corrected to the placed counts (the plan, section Budgets). Clock and hold
buffers add about 4,600 cells to the shard after placement.

## Open

- The top is not signed off. In run closure-5b (commit 2791bdc) hold at FF
  misses by 0.7 ps at one scan input fed straight from a flop in another
  module (`u_column_fifo1/read_pointer[0]` into `u_completion_route`'s lane 3
  slot register), which needs a delay buffer, and 12 A2 pins of `u_tap7`'s
  47 multiplexers on one select net read up to 0.334 ns against 0.32 at SS,
  which needs a buffer tree; both stand in `signoff/pending` with their
  attempts. Both need a routed ECO round: routed among the untouched wires
  in its own session, the router read 1,150 markers after one pass with 107
  changed nets, and the held route checks no corner spacing, so the only
  clean route of an ECO so far is that of every signal net from its guides
  (two hours at the top).
- The top's sign-off reads the shard through the shard's own sign-off run
  on the same GDS (levels). A rerun of the shard's stages wrote its GDS
  again with a new date, so the top's levels check failed in closure-5; the
  GDS is now written without date stamps (commit 5e3251f), and the shard's
  sign-off runs again on the GDS of closure-5b.
- Flat timing and the port register clocks have not run on closure-5b
  (`flat_timing` in `signoff/pending` keeps closure-4's figures).
- The ECO revision of the top failed its bench's `registers` test in run
  eco-functional-4 because its sign-off configuration named the base
  revision's design file, and so the base bench, whose expected `CTRL`
  values have one bit; the ECO revision reads `read_pass` (bit 1) back as
  written. The configuration now names the ECO revision's design file with
  the patched bench (`build/eco/frd_top_eco.json`), and its bench passes
  (16 of 16 runs, `signoff run signoff/frd_top_eco.toml --only
  lock,design,bench`, commit 9998a6c). The ECO top's full sign-off has not
  run since.
  `make handoff` and release 1.0 have not run.
- The ECO shard's mutants leave two survivors, the link store's write
  enable stuck at 1 and the reset value of `u_admission.last_was_write`
  (the bit that decides the SRAM turns). Neither changes an output: the
  link macro returns the old word on a write and the slot so written is
  read again only after a later append has written it, and the turn bit is
  set by the first arrival's write before anything can be read after a
  reset (doc/verification.rst, section What is not checked). No test can
  catch them; the mutants check passes with them.
- The views are nominal: they leave out the shard's own 5% derates at its
  pins (about 10 ps of hold at FF), for which the top's ECO keeps a margin.
- The shards' input pins see slews up to 682 ps at SS on the routed top
  (run closure-2). Sign-off sets no limit at a partition's pins, so no
  check fails.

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
