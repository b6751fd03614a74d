# Easel-FRD

Easel-FRD is the FUSE request dispatcher of a DPU file-system emulation
tile. It takes decoded FUSE requests from four ingress ports, keeps them in
order per file-system node, and issues them to four backend workers over
credit-based dispatch ports, in ASAP7 at 850 MHz. It is built as eight
identical shard partitions (`frd_shard`, three SRAM macros each) under one
top (`frd_top`) that holds the crossbars, the AXI4-Lite registers and the
configuration bus.

![placed shard](runs/shard-place-1.png)

The design is not signed off. The tables below give what has been measured
so far, with the run and commit each figure comes from.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, bench workload | at least 3.0 requests per cycle | 3.074 | bench `+test=workload`, d05a421 |
| ingress to dispatch, idle | at most 14 cycles | 12 | bench `+test=idle_latency`, d05a421 |
| core clock, setup at SS with 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | shard placed: WNS +3.7 ps (ideal clocks) | shard-place-1, f90c302 |
| hold at SS and FF, 8 ps | no violation | shard placed: +10 ps | shard-place-1, f90c302 |
| cells per shard, as placed | about 25,000 | 30,669 at `WINDOW_DEPTH` 16 | shard-place-1, f90c302 |
| cells in the top, as placed | about 18,000 | 28,153 at synthesis | top-synth-2 |
| SLVT share | at most 25% | shard 19.7% placed, top 0% synthesized | shard-place-1, top-synth-2 |
| mutants | 26 of 30, 14 of 20 | 18 of 30, 16 of 20 | signoff mutants, d05a421 |
| static IR drop | 3% (0.5% shard, 2.5% top) | not yet run | |
| routing, DRC, LVS, GDS | clean | not yet run | |

`WINDOW_DEPTH` stays at 16: at 14 the bench workload reaches only 2.96 to
3.00 requests per cycle and at 12 only 2.66 to 2.82, so no smaller depth
meets the throughput target, and the planned shard size is corrected to the
placed count (see the plan, section Budgets).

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
