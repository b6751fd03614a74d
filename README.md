# Easel-FRD

Easel-FRD is the FUSE request dispatcher of a DPU file-system emulation
tile. It takes decoded FUSE requests from four ingress ports, keeps them in
order per file-system node, and issues them to four backend workers over
credit-based dispatch ports, in ASAP7 at 850 MHz. It is built as eight
identical shard partitions (`frd_shard`, three SRAM macros each) under one
top (`frd_top`) that holds the crossbars, the AXI4-Lite registers and the
configuration bus.

![the top of run closure-7 with its eight shards merged in: black outlines, grey SRAM macros, cell density in green, the M7 fabric bus channels in light blue](runs/closure-7-top.png)

The head of main is not signed off: the top on the current RTL (section
RTL freeze) has passed sign-off in neither revision, and the design that
is signed off and handed off is release 1.0, whose RTL lets a port take a
transfer at an edge at which the logic behind it is in reset. Both shards
on the current RTL pass sign-off (`frd_shard` 29 passed and
`frd_shard-eco` 30 passed, run closure-12). The last finished layout of
the top on the current RTL is run closure-12's, on the floorplan of commit
0aa54ec: its sign-off failed on five pins over the slew limit and two
clock pins 1.3 ps over the clock slew limit at TT, and the project's flat
timing of the whole hierarchy fails hold at FF on it (section Open and
signoff/pending). The table of targets gives release 1.0's figures, but
for the flat timing, which the current check has not passed.

Release 1.0 is commit 0463d0d: both levels of both revisions, the base
revision (RTL frozen at 0993062) and the ECO revision with the READ pass
bit, are signed off. `make signoff SIGNOFF_FLAGS=--record` ran at commit
0e6f371 (the commits up to 0463d0d add its record and mend the release
target's folders, and change no stage's input) on the build of run
closure-7, in which every stage had been built from committed files and
ran again only where the content of its inputs changed (the shard's stages
on eight threads, the top's on twelve, the ECO revision's on three; runs
closure-6 and closure-7). It gave:

- SIGNOFF PASS `frd_shard` (28 passed): setup +12.4 ps at SS, hold
  +10.1 ps at FF, die 13,718 um2 against the outline goal of 13,720 um2;
- SIGNOFF PASS `frd_top` (29 passed): setup +20.0 ps at SS, hold +3.5 ps
  at FF in both modes, no pin over the slew limit, routing, DRC and LVS
  clean, 207.47 mW with its eight shards, die 150,080 um2 against the goal
  of 150,100 um2;
- SIGNOFF PASS `frd_shard-eco` (29 passed): the ECO revision's shard, 462
  cells added and 64 removed (1.28% of the shard's cells, the limit is
  2%), the new register on the CTRL clock gate's leaf and in scan chain 0
  (1,619 flops), setup +14.2 ps, hold +11.0 ps, 23.29 mW;
- SIGNOFF PASS `frd_top-eco` (29 passed): the same top over the ECO
  shards, setup +20.0 ps, hold +3.5 ps, 207.97 mW;
- and the project's own checks at both levels of both revisions: flat
  timing of the whole hierarchy in both modes at SS and FF (in the form
  of that commit, whose `shift` held `scan_en` at 1 and so left every
  register behind a clock gate untimed; the current form has not run on
  this layout), port register
  clocks (top 22.7 ps at SS and 25.4 ps at FF against the plan's 30 ps),
  scan shift through every chain, four-state reset, level figures, IR drop
  of both levels added (VDD 1.75%, VSS 2.16%) and the ECO's cell count.

`signoff run --release` then passed at all four levels on the same build,
each comparing its figures with that record: `frd_shard` (29 passed),
`frd_shard-eco` (30) and `frd_top` (30) by `make release` at 4b3c218, and
`frd_top-eco` (30) again alone at 0463d0d, after its first
release run had been killed for memory and its second had failed on its
shards' run standing in another folder (run record *closure-7: the top's port
register clocks on the routed extraction, and the release run*, section
make release). `make handoff` built every view of both revisions on it.

The top's timing ECO runs on its routed database in four rounds: the
first keeps margins of 14 ps (setup) and 13 ps (hold) against the moves of
its full reroute, balances the port registers' clock leaves and splits
clock leaves and long nets by place; the second measures the first's
routed extraction and makes only Vt swaps, which keep every footprint and
wire: clock leaf drivers of early port registers one flavour slower, each
such swap undone where it takes a clock pin over 56 ps at TT, then setup,
slew and hold (10 ps more hold at a shard's pins); the third adds the cells that no swap gives (a
buffer beside a scan flop or a port whose net still has a pin over 290 ps
at SS, a larger driver where another cell drives it, or a buffer at the
route's turn where that cell has its largest drive, a buffer beside each
AXI input whose loads all lie beyond 20 um, a delay buffer at an endpoint
under 40 ps of hold at FF on a path from an AXI input, under 15 ps from
another input port, under 16 ps from or into a shard's pins and under 6 ps
on others) and routes every net again, and on a database that needs none it
changes nothing; the fourth makes the second's swaps again on the third's
routed extraction, for what its full reroute moved. The run records in
runs/ give each run that decided something, closure-14, closure-13 and
closure-12 the latest.

## RTL freeze

The RTL is frozen at commit cbb28dc, its last change. In resets no port
takes a transfer at an edge at which the logic behind it is in reset
(*Easel-FRD interface*, section Resets; R is the first `clk` edge that
samples `rst_n` low): the core reset is asserted one `clk` edge after its
synchronizer sees the pin low, so the core is in reset from R+3; each
ingress ready is gated with the synchronizer's output and is low from R+2;
the AXI4-Lite slave sees the core reset through a synchronizer of its own
whose second register runs on `aclk` and gates its readies with it, and
gates `s_axi_rvalid` and `s_axi_bvalid` with the `aresetn` pin. The
bench's `slave_core_reset`, `axi_reset_responses` and `reset_handshakes`
check these edges. Any later RTL change needs a reason from a report, a
review or a failing test, stated in its commit.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, bench workload | at least 3.0 requests per cycle | 3.116 (ECO revision with READ pass: 3.139) | closure-7 sign-off bench, 0e6f371 |
| ingress to dispatch, idle | at most 14 cycles | 13 | closure-7 sign-off bench, 0e6f371 |
| setup at SS, 5% OCV, 35 ps, 850 MHz | no violation | shard +12.4 ps; top +20.0 ps; ECO shard +14.2 ps; ECO top +20.0 ps | closure-7 sign-off, 0e6f371 |
| hold at SS and FF, 8 ps | no violation | shard +10.1 ps; top +3.5 ps (FF, both modes); ECO shard +11.0 ps; ECO top +3.5 ps | closure-7 sign-off, 0e6f371 |
| slew at SS | at most 320 ps | no cell pin over at either level | closure-7 sign-off, 0e6f371 |
| clock slew at TT | at most 60 ps | shard 46.9 ps; top 45.2 ps | closure-7 sign-off, 0e6f371 |
| port register clock | within 30 ps of the mean (plan) | shard 29.6 ps (SS) and 20.6 ps (FF); top 22.7 ps (SS) and 25.4 ps (FF), by `scripts/port_clocks.tcl`; ECO shard 29.2 and 20.4 ps | closure-7 `make signoff`, 0e6f371 |
| flat timing, whole hierarchy | no violation | **missed** on the last finished top of the current RTL: hold at FF -11.2 ps in `shift` (`s_axi_wdata[2]` to `u_axi_slave/request_wdata[2]`) and -0.3 ps in `func` (a crossing from shard 2 into a column FIFO), setup +202.3 ps at FF; SS not run on it (signoff/pending `flat_timing`). Release 1.0's figure came from the check's earlier form and is not repeated here | closure-12 (floorplan of 0aa54ec), `scripts/flat_timing.tcl` at FF |
| static IR drop | 3% (0.5% shard, 2.5% top) | shard 0.25% (VDD) and 0.27% (VSS); top 1.50% and 1.89%; both levels added 1.75% and 2.16% (ECO revision 1.76% and 2.17%) | closure-7 sign-off and `make ir-sum`, 0e6f371 |
| die area | outline goals 13,720 and 150,100 um2 | shard 13,718 um2; top 150,080 um2 (543.888 x 275.940 um) | closure-7 sign-off, 0e6f371 |
| DRC, LVS, routing | clean | all four levels clean (LVS by tracing, no deck for ASAP7), with every net routed again after each ECO's edits | closure-7 sign-off, 0e6f371 |
| gate-level simulation, equivalence | pass | all four levels pass | closure-7 sign-off, 0e6f371 |
| functional ECO size | at most 2% of the shard's cells added or moved | 1.28% (462 of 36,194) | closure-7 `make eco-count`, 0e6f371 |
| cells per shard | about 25,000 planned, limit 75,000 | 29,293 logic cells (sign-off count), 31,428 after synthesis, 36,191 placed | closure-7 sign-off, 0e6f371 |
| cells in the top | about 18,000 after its tree | 45,013 placed after the timing ECO (4,819 of them ECO hold, clock and slew buffers), 29,212 after synthesis | closure-7 sign-off, 0e6f371 |
| all cells, both levels | about 218,000 | 260,889 | closure-7 sign-off, 0e6f371 |
| SRAM macros | 24 | 24 | closure-7 sign-off, 0e6f371 |
| SLVT share | at most 25% | shard 16.8%; top 1.0% | closure-7 `make level-figures`, 0e6f371 |
| coverage, lines and branches | at least 90% | 100% and 99.3% | closure-7 sign-off, 0e6f371 |
| mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | closure-7 sign-off, 0e6f371 |
| mutants, shard draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (ECO shard 29 of 30, 20 of 20) | closure-7 sign-off, 0e6f371 |
| power, bench workload (TT) | | shard 23.22 mW, 16.3 of it the SRAMs; top with its eight shards 207.47 mW (ECO revision 207.97 mW) | closure-7 sign-off, 0e6f371 |

`WINDOW_DEPTH` stays at 16. At 14 the bench workload reaches only 2.96 to
3.00 requests per cycle and at 12 only 2.66 to 2.82 (run window-depth-1),
so no smaller depth meets the throughput target. The planned sizes are
corrected to the placed counts (the plan, section Budgets). Clock and hold
buffers add about 4,600 cells to the shard after placement.

## Open

Three items are on the pending list, the top's slew, its clock slew at TT
and the flat timing of the whole hierarchy (below). What is left and the
known weaknesses:

- The top on the current RTL is not signed off in either revision. Its
  last finished layout, run closure-12 on the floorplan of commit 0aa54ec
  with rows for the first cell of each north and south input under its
  pin, passed sign-off's setup (+31.1 ps), hold (+8.1 ps), DRC and LVS but
  failed on five repeaters over the slew limit (worst 416.2 ps at SS
  against 320 ps) and two clock pins over the clock slew limit at TT (61.3
  ps against 60 ps); the project's flat timing fails hold at FF on it
  (-11.2 ps in `shift` on an AXI write data path, -0.3 ps in `func` on a
  crossing from a shard). The causes and what the flow now does about
  them: the repairs' repeaters on a scan input's net were legalized into
  the south band beside the port, so the last drove the rowless channel
  and up to 170 um of the spine (the global placement now puts a turn
  buffer at the channel's spine end under each band cell, commit
  6512d46); the second round's slower clock drivers took a leaf over the
  limit at TT (rounds 2 and 4 now undo such a swap, commit 6512d46); the
  third round's full reroute moved the AXI write data paths' hold by up to
  30.2 ps, and flat timing reads hold at a shard's pins about 8 ps worse
  than the shard's views (the third round now keeps 40 ps of hold on paths
  from an AXI input and 16 ps at a shard's pins, rounds 2 and 4 10 ps more
  at a shard's pins, commits 6512d46 and 333a903). Runs closure-13 and
  closure-14 lay the design out again with them, each from a build
  folder without flow results: the shard passes sign-off again with every
  recorded figure unchanged, and the top has its 101 turn buffers and is
  routed without a marker (the detailed route took 2 h 17 min and 1 h 38
  min on this machine, against 58 min in closure-12), but the top's timing
  ECO had not finished at the time of either record, so none of the mends
  has yet run through a whole layout of the top. Then: `make signoff-top
  eco-signoff-top SIGNOFF_FLAGS=--record` with `make checks eco-checks
  eco-count`, and `make release`.
- Each stage runs a copy of its script taken when it starts
  (`scripts/run_stage.sh`): OpenROAD reads a script a line at a time as
  it runs it, and an edit of the checkout's copy of the third round's
  script during that stage stopped run closure-12's second form of the
  round with a Tcl error while it wrote its report.
- Every round of the top's timing ECO that adds cells routes every signal
  net again (about 80 to 115 minutes on twelve threads). The router run
  on a routed database with only the changed nets unrouted made markers
  between untouched wires; on the routed shard with no edit at all it
  assigned tracks to every net as on an unrouted block, read 126 markers
  by 30% of its first pass and stopped with DRT-1231 at a pin whose net
  kept its wires (run closure-9), so no faster form of the route is in
  use.
- The shard's `rtl` check failed once in run closure-8 (322 RTL registers
  without a partner, 4,707 next states reported different), in a run of
  3 h 36 min beside the top's layout with memory nearly exhausted, and
  passed on the same build alone and in the whole run after it; the
  command gave no time-out or other reason for that failure.
- CI is near its aim of 20 minutes with coverage and the ECO revision's
  function checks. `.ci/run` on a clean clone of commit 3e07c67 passed in
  1,441 s beside the top's sign-off (run closure-10). The CI run after commit f16d0fe passed in 1,175 s;
  `.ci/run` on a clean clone passed at commit 9b9cb39 in 46 min 36 s and
  at commits 1695d68 and 2b634da in 38 and 45 min, each beside the top's
  layout on twelve
  threads, where the top's and the ECO top's mutant checks take most of
  the time.

- Release 1.0 was signed off on the build folder of runs closure-6 and
  closure-7, whose stages ran from committed files with their inputs
  compared by content; `make signoff` has not run from an empty build
  folder at a release commit. A build from an empty folder takes about
  six hours on 15 cores (the shard one to two hours, then the top and the
  ECO shard side by side about three, then the sign-off about two). Run
  closure-6 showed the stages repeat byte for byte at their pinned thread
  counts, and run closure-8 gave the shard's figures again.
- `make release` in its mended form (the ECO revision's runs in
  `release/eco`, the shards before the tops) has not run in one piece: the
  release runs of closure-7 ran by its first form and, for the ECO top,
  by hand into the folder that the new form uses.
- Release 1.0's top has thin hold slack: +3.5 ps at FF, read the same by
  sign-off and by the earlier form of the flat timing. The shard's port register
  clocks lie 29.6 ps from their mean at SS, within the plan's 30 ps by
  0.4 ps.
- The mutants leave survivors that change no output (*Easel-FRD verification*,
  section What is not checked): in the shard draw the link store's write
  enable stuck at 1 and the reset value of `u_admission.last_was_write`;
  in the top draw the link write skipped on an append to a one-slot queue
  beside a pop, and port 0's second request held back by another port's
  second. A second shard draw (`--seed 2`) left six survivors in base
  logic, not given tests.
- The views are nominal: they leave out the shard's own 5% derates at its
  pins (about 10 ps of hold at FF), for which the top's ECO keeps a margin.
- The shards' input pins see slews up to 0.837 ns at SS on the routed top
  (`u_shard3/req_desc[127]`, run closure-6b). Sign-off sets no limit at a
  partition's pins, so no check fails.
- The SRAM macros have typical views only; their timing at SS and FF and
  the power figures that include them are estimates (*Easel-FRD integration*).

The project's own checks, which `signoff` does not make, are
`scripts/scan_shift_sim.sh` (scan shift through every chain, Verilator),
`scripts/four_state_sim.sh` (no unknown control output after reset,
Icarus), `scripts/flat_timing.tcl` (the whole hierarchy in sta),
`scripts/port_clocks.tcl` (insertion delay and skew at the port registers),
`scripts/level_figures.tcl` (SLVT share, utilization, channels, aspect ratio)
and the two feed-point scripts for the IR analyses. `make checks` runs them
and `make signoff` runs them after the command at both levels.
`scripts/layout_image.py` draws a stage's DEF for a run record and is run
by hand (the north port band picture of run closure-12); no target or CI
step runs it.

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

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels of both revisions (base and ECO, the ECO revision's RTL and bench
patched from `eco/`), the flow through global placement of `frd_shard` with
its constraint, macro, supply and untimed-endpoint checks, `signoff run
--early` at all four levels (the ECO shard on its synthesized netlist), and
the floorplan and scan check. `make bench` runs the testbench alone, `make model` the models,
`make shard` and `make top` each level to GDS and its views, `make handoff`
the hand-off views of both levels in both revisions (base and ECO), and
`make signoff` the whole sign-off: first every layout and view of both
revisions, then side by side both levels of the base revision through the
command and the project's own checks (`make checks`), and the ECO
revision's (`make eco-signoff`: both levels through the command, the ECO's
cell count against the base and the same checks, in the revision's own
folder, `build/eco/root`). `SIGNOFF_FLAGS=--record` writes the figures
into `runs/signoff.csv`; `make release` then runs `signoff run --release`
at all four levels, which compares them with that record. `make
clock-table` measures the clock insertion delays that *Easel-FRD integration*
gives.

Each stage runs again only when the content of its inputs changes, and its
stamp counts the thread count, since a run repeats exactly only at a fixed
count: the shard's stages run on eight threads (`FLOW_THREADS`), the top's
on twelve (`TOP_THREADS`) and the ECO revision's on three (`ECO_THREADS`),
so that the top and the ECO shard run side by side on 15 cores. A build
with other counts is another run.
