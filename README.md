# Easel-FRD

Easel-FRD is the FUSE request dispatcher of a DPU file-system emulation
tile. It takes decoded FUSE requests from four ingress ports, keeps them in
order per file-system node, and issues them to four backend workers over
credit-based dispatch ports, in ASAP7 at 850 MHz. It is built as eight
identical shard partitions (`frd_shard`, three SRAM macros each) under one
top (`frd_top`) that holds the crossbars, the AXI4-Lite registers and the
configuration bus.

![the top placed with its eight shards](runs/top-place-4.png)

The design is not signed off. Both levels are placed at the real clock;
clock trees, scan stitching, routing, GDS and the full sign-off runs come
next. The table gives what has been measured so far, with the run and the
commit each figure comes from.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, bench workload | at least 3.0 requests per cycle | 3.074 | bench `+test=workload`, 5e8e800 |
| ingress to dispatch, idle | at most 14 cycles | 12 | bench `+test=idle_latency`, 5e8e800 |
| setup at SS, 5% OCV, 35 ps, 850 MHz | WNS 0 at sign-off; within 0.06 ns at placement | shard +46.8 ps, top +89.2 ps (placed, ideal clocks) | shard-place-2, top-place-4, 3271727 |
| hold at SS and FF, 8 ps | no violation | shard +9.8 ps, top +10.1 ps (placed) | shard-place-2, top-place-4, 3271727 |
| cells per shard, as placed | about 25,000 | 30,970 at `WINDOW_DEPTH` 16 | shard-place-2, 3271727 |
| cells in the top, as placed | about 18,000 | 33,092 | top-place-4, 3271727 |
| cells in all, as placed | about 218,000 | 280,852 | shard-place-2, top-place-4 |
| SRAM macros | 24 | 24 | |
| SLVT share | at most 25% | shard 19.9%, top 0% (placed) | shard-place-2, top-place-4 |
| global route overflow at placement | none | 0 at both levels | shard-place-2, top-place-4 |
| mutants, top draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants run final_top_mut, ca07706 |
| mutants, shard draw | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants run shard_mut2, c95dbfc |
| static IR drop | 3% (0.5% shard, 2.5% top) | not yet run | |
| clock tree, routing, DRC, LVS, GDS | clean | not yet run | |

`WINDOW_DEPTH` stays at 16. At 14 the bench workload reaches only 2.96 to
3.00 requests per cycle and at 12 only 2.66 to 2.82 (run window-depth-1),
so no smaller depth meets the throughput target. The planned sizes are
corrected to the placed counts (the plan, section Budgets). The top is over
its estimate because its buffers, launch registers and column FIFOs alone
hold about 6,900 flops.

Nothing stands in a pending list yet, because the layout checks have not run. The checks that `signoff` does not
make (flat timing, scan shift simulation, the four-state check after reset,
the SLVT share, IR drop across levels) are not written yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/cases/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the message protocol and the shard pipeline, and the queue model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/`, `mk/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan (specification), interface, design review table, verification and physical design |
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
and `make place-shard` or `make place-top` the flow to placement.
