closure-7: the top's port register clocks on the routed extraction, and the release run
=====================================================================================

Run closure-6b signed off both levels, but the project's port register
check read the top 30.7 ps from the mean at SS (plan: 30 ps), at
``u_completion_route/g_lane[1].slot_q[2]``. Run closure-7 mends that in
the second round of the top's timing ECO, and then runs ``make signoff``
and ``make release`` on the result. It ran in the clone ``/work/rel8`` on
the build folder of run closure-6 (under ``/var/cache``), in which every
stage ran again only where the content of its inputs changed: at commit
ec10811 only the top's second ECO round and what follows it (finish, GDS,
views) ran again, and every other stage's inputs are byte for byte those
it was built from.

Cause and the first fix, not taken
----------------------------------

The first round's ``clock_skew`` step measures the port registers and puts
a delay buffer in front of those more than 15 ps early; its
``clock_slew`` step then splits leaves over the clock slew limit with
copies of their drivers. Lane 1's ``slot_q[2]`` was 541.0 ps on
``clkbuf_leaf_44_clk_regs`` on the route's extraction (late, so no delay
buffer), went onto a copy with fewer loads near it, and read 500.5 ps
after the route, 30.7 ps before the mean of 531.2 ps.

The first fix tried was to run ``clock_slew`` first and measure after it.
In that session the copies' new nets have no routed parasitics. With none
the register read 458.3 ps (42 ps earlier than routed). With the routed
arrival corrected by the change that the copies make on placement
estimates of every net (estimate after less estimate before), it read
528.0 ps, a change of -13.0 ps against the -40.5 ps that the route gave.
Neither estimate is good enough to place a 15 ps delay buffer, so the
first round was left as it was (the trial ran the two steps alone on
closure-6b's route database and changed nothing in the repository).

The fix taken
-------------

The second round (``flow/eco_round2.tcl``, commit ec10811) now measures
the port register clocks on the first round's own routed extraction,
first at SS and then at FF, and swaps the leaf driver of each port register
more than 24 ps from the mean one Vt flavour slower (SLVT to LVT, LVT to
RVT). A swap keeps the cell's footprint, place and wires, so the same
parasitics time it exactly. A swap stands only if no load of that driver
then lies more than 24 ps after the mean, no clock pin slews more than the
worst clock pin did before, and, in the FF session, the SS arrival of
each of its port registers estimated from the SS session's figure plus the
FF change scaled by the ratio of the corners' means stays in the band. The
setup and hold swaps of the round then run on top of these.

Tried first on closure-6b's round 1 database (the two sessions alone):
3 drivers at SS (the three copies of ``clkbuf_leaf_44_clk_regs`` near the
completion lanes, BUFx8 LVT to RVT) and 14 at FF (12 of round 1's clock
delay buffers and two dispatch branch buffers, LVT to RVT) took the worst
from 30.7 to 22.7 ps at SS and from 28.8 to 25.4 ps at FF.

From ``reports/eco2.rpt`` of the run (the first round's figures are
closure-6b's, which this run kept):

=====================================  ==========  ==========
Figure (extracted)                     round 1     round 2
=====================================  ==========  ==========
setup, SS, ``func``                    +7.0 ps     +20.0 ps
hold, SS, ``func``                     +33.5 ps    +28.4 ps
hold, FF, ``func``                     -4.9 ps     +3.5 ps
hold, FF, ``shift``                    -4.9 ps     +3.5 ps
pins over the slew limit, SS           0           0
=====================================  ==========  ==========

Round 2 made 72 Vt swaps in 348 s: the 17 clock drivers, 50 cells to SLVT
for setup, 2 slew drivers to SLVT and 3 cells one flavour slower for hold
in ``func``. ``make port-clocks`` on the final database:

- ``frd_shard``: 29.6 ps (SS) and 20.6 ps (FF), as before;
- ``frd_top``: 22.7 ps at SS (``u_completion_route/g_lane[0].tag_q[3]``,
  mean 531.7 ps) and 25.4 ps at FF (``u_ingress1/second_valid``, mean
  335.2 ps): PORT CLOCKS PASS.

.. image:: closure-7-top.png

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` in the same clone at commit
0e6f371: every layout and view of both revisions was up to date (each
stage's inputs unchanged by content), then the base and ECO revisions ran
side by side, each ``signoff run`` on seven cores, 1 h 46 min in all. Its
``signoff run`` verdicts:

===================  ======================================================
Level                Verdict and figures
===================  ======================================================
``frd_shard``        SIGNOFF PASS, 28 passed (1,614 s): setup +12.4 ps at
                     SS, hold +10.1 ps at FF, clock slew 46.9 ps, IR
                     0.27%, 23.22 mW, mutants 28 of 30 and 20 of 20
``frd_top``          SIGNOFF PASS, 29 passed (2,959 s): setup +20.0 ps at
                     SS, hold +3.5 ps at FF in ``func`` and ``shift``,
                     clock slew 45.2 ps at TT, DRC 0, IR 1.50% (VDD) and
                     1.89% (VSS), 207.47 mW (185.79 mW in the shards),
                     mutants 29 of 30 and 19 of 20
``frd_shard-eco``    SIGNOFF PASS, 29 passed (1,752 s): setup +14.2 ps,
                     hold +11.0 ps, IR 0.28%, 23.29 mW, frozen pass,
                     mutants 29 of 30 and 20 of 20
``frd_top-eco``      SIGNOFF PASS, 29 passed (3,070 s): setup +20.0 ps,
                     hold +3.5 ps, IR 1.89%, 207.97 mW, bench 16 of 16
                     with the ECO bench, mutants 29 of 30 and 19 of 20
===================  ======================================================

The project's own checks in the same target:

=====================================  ====================================
Check                                  result
=====================================  ====================================
flat timing, ``func``, SS / FF         FLAT PASS: setup +20.0 ps, hold
                                       +28.4 / +3.5 ps (ECO revision:
                                       setup +19.5 ps, hold the same)
flat timing, ``shift``, SS / FF        FLAT PASS: hold +28.4 / +3.5 ps
port register clocks, shard            PASS: 29.6 ps (SS), 20.6 ps (FF);
                                       ECO shard 29.2 and 20.4 ps
port register clocks, top              PASS: 22.7 ps (SS), 25.4 ps (FF),
                                       in both revisions
scan shift, both levels                SCAN PASS, every chain, both
                                       revisions
four-state reset, both levels          FOUR STATE PASS, both revisions
level figures, both levels             FIGURES PASS, both revisions
IR feed points                         IR SOURCES PASS (880 vias a shard,
                                       equal in all eight), BUMP SOURCES
                                       PASS
IR drop of both levels added           IR SUM PASS: VDD 1.75%, VSS 2.16%
                                       (ECO revision 1.76% and 2.17%); the
                                       top's VDD file cut in half fails as
                                       it must
ECO cell count                         ECO COUNT PASS: 462 added or moved,
                                       1.28% of 36,194 (limit 2%); the
                                       copy with every tenth cell moved
                                       fails as it must (11.25%)
=====================================  ====================================

The rows of ``runs/signoff.csv`` come from this run (commit 4b3c218): the
top's and the ECO top's setup, hold and power rows changed, the shards'
rows are as closure-6 recorded them.

``make handoff`` on the same build (commit 4b3c218) wrote every view of
both revisions into ``build/handoff/base`` and ``build/handoff/eco``: GDS
of each level (the top with its shards merged), netlists, LEF abstracts,
Liberty at SS, TT and FF, SPEF at each corner, the SDC by mode (each read
in plain OpenSTA, HANDOFF SDC PASS) and the shard's port budgets; the
check failed as it must on an SDC that still sources the sign-off's
helper. ``make clock-table`` gave the clock table of *Easel-FRD
integration*, section Clocks.

make release
------------

``make release RELEASE_JOBS=3`` on the same build at commit 4b3c218, whose
``runs/signoff.csv`` holds the record of ``make signoff`` above, ran
``signoff run --release`` at all four levels side by side, each comparing
its figures with that record, into ``build/release/NAME``:

- ``frd_shard``: SIGNOFF PASS, 29 passed (the record check among them,
  18 of 18 figures as recorded).
- ``frd_shard-eco``: SIGNOFF PASS, 30 passed.
- ``frd_top``: SIGNOFF PASS, 30 passed (8,615 s on three jobs, DRC the
  longest part).
- ``frd_top-eco``: ended by the kernel 14 minutes in. With ``make
  handoff`` running beside the four release runs the machine ran out of
  memory, and the ECO top's run (10.6 GB) was killed.

The ECO top's release run then ran again alone into the same folder and
gave SIGNOFF FAIL with 28 passed, failed ``levels`` ("frd_shard: no run
of its own has judged this GDS") and ``record`` (power 21.687 mW against
the recorded 207.97 mW). A top's run takes its shards' verdict and power
from the shard's run in the folder beside its own; beside
``build/release/frd_top_eco`` stood the base shard's run
(``build/release/frd_shard``), which judged the other GDS, so the check
found no run of the ECO shard and the power left the shards out. Moving
the ECO shard's release run to ``build/release/eco/frd_shard``, ``signoff
run --only levels`` from ``build/release/eco`` passed. ``make release``
now writes the folders as ``make signoff`` does (``release/frd_shard``,
``release/frd_top``, ``release/eco/frd_shard``, ``release/eco/frd_top``)
and runs the shards before the tops (commit 0463d0d). The ECO top's
release run at that commit (``signoff run -j 14 --release
signoff/frd_top_eco.toml --out build/release/eco/frd_top``, beside the
moved ECO shard's run, 2,084 s on fourteen jobs): SIGNOFF PASS, 30
passed, the record and levels checks among them, each shard counted with
the 23.29 mW of the ECO shard's own run.

A release run of a top takes about 10 GB: ``make release`` should not
share the machine with another run of that size.
