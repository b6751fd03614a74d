closure-2: both levels with the timing ECO stage, from make on a clean checkout
===============================================================================

Both levels were built by make in a clean clone at eight threads
(``FLOW_THREADS=8``), with the targets of ``make signoff`` run as a script:
``make route-shard``, ``make shard``, then ``signoff run`` on the shard beside
``make top``, ``signoff run`` on the top and ``make -k checks``. The clone
started at commit 7a600ac and was moved forward to later commits while the
run went on. A stage runs again only when the content of its inputs changes
(``scripts/run_stage.sh``), and no input of a stage that had already run was
changed by those commits, so every stage ran from the same content as at the
run's final commit (see the end of this record).

.. image:: closure-2-shard.png
   :width: 400

frd_shard
---------

Detailed routing took 1 hour 17 minutes on eight threads, beside the top's
trial, and ended with no violation after six passes (15,747, 2,736, 2,361,
102, 8, 0). The route stage's electrical repair with 15 ps of margin (commit
7a600ac) cleared the slew miss of run closure-1: the worst pin now reads
290.9 ps at SS against 320 ps.

The timing ECO stage ran and found nothing to do, so ``eco.odb`` is the
routed database::

    slack (ps), extracted                before    after
    setup, SS, func                        15.4     15.4
    hold, SS, func                         34.6     34.6
    hold, FF, func                         11.3     11.3
    hold, FF, shift                        11.3     11.3
    whole stage                             283 s

``signoff run signoff/frd_shard.toml``::

    SIGNOFF PASS frd_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
figure                                 closure-1       closure-2
=====================================  ==============  ==============
setup, SS                              +14.4 ps        +12.4 ps
hold, FF                               +9.8 ps         +10.1 ps
slew, SS (limit 320 ps)                349 ps, 59 over 290.9 ps
clock slew, TT (limit 60 ps)           49.3 ps         46.9 ps
port register skew, SS (58.8 ps)                       28.3 ps
static IR drop, VDD and VSS            0.274%          0.254%, 0.273%
die area (goal 13,720 um2)             13,718.26 um2   13,718 um2
power, bench workload, TT              23.22 mW        23.22 mW
logic cells (limit 75,000)             29,293          29,293
mutants, all and control               93.3%           93.3%, 100%
router violations, DRC, LVS            0, pass         0, pass
=====================================  ==============  ==============

frd_top
-------

The top's floorplan stage gave the outline of run closure-1 (die 543.888 x
275.940 um, 150,080 um2, channels of 9.936 um, 95 fabric bus channels of
1.920 um on M7), and 38,808 cells after the tree. The tree stage hung the
``aclk`` tree behind five ``BUFx12`` (its registers 2.0 ps after the ``clk``
registers' mean on the placement estimate) and moved 127 port registers to
other leaves. The shards' insertion delay from their routed slow view was
205.9 ps, against 293.3 ps from the tree-stage views of the trial.

With the repairs on global routing parasitics (run top-trial-2), the route
stage went into detailed routing with setup and hold met:

=======================================  ============  ============
global route, route stage steps          setup WNS SS  hold WNS
=======================================  ============  ============
before repair                            -54.8 ps      -9.6 ps
repair on the placement estimate         -53.6 ps      -9.6 ps
Vt swaps and hold on global routing      +15.7 ps      +5.0 ps
=======================================  ============  ============

Detailed routing took 2 hours 39 minutes on eight threads, far longer than
in closure-1, since the functional ECO's router and a CI run shared the
machine for its first passes. It ended with no violation after eight passes
(24,497, 5,894, 4,529, 276, 24, 1, 1, 0).

Timing ECO
----------

On its own extraction of the routed top, the ECO stage read setup met and a
few hold misses, all at inputs into their first register::

    setup, SS, func     +6.7 ps
    hold, SS, func      +33.9 ps
    hold, FF, func      -12.1 ps   s_axi_wdata[9] to u_axi_slave/request_wdata[9]
    hold, FF, shift     -73.3 ps   aresetn to u_axi_reset/u_sync/first_stage

The first run of the stage (commit 194eed4) made no Vt swap and put in 98
hold buffers at the loads (49 in ``func`` in three rounds, 49 in ``shift``
in eight, six of them in front of the ``aresetn`` synchronizer). Placement
moved only the new cells, 185 nets lost their wires, and 497 of 120,474
filler cells came out other than before. Its detailed route read 762
markers after the first pass and 555 after the second, and stopped 11
minutes into the third with ``[ERROR DRT-1231] Pin
u_config/accepted_count\[2\]$_SDFF_PP0_/SI does not have access point``,
on a net that the ECO had not touched. The stage then took that net's wires
out and started the router again from the first pass, and the session ended
during it.

The markers are not the hold buffers' own. Two control runs on the routed
database without any edit showed that:

- The router's own checker (``drt::check_drc``) over the whole die of
  ``route.odb`` read 515 markers (332 end-of-line keep-out, 84 spacing, 50
  corner spacing, 34 end-of-line spacing, 15 minimum width), where the route
  stage's last pass had read none.
- ``detailed_route`` on ``route.odb`` with no edit read 56 markers at 20% and
  198 at 30% of its first pass, against 58 and 275 in the ECO's run.

So any detailed route on the reloaded database sweeps the whole die again
and starts from several hundred markers, about 33 minutes a pass on eight
threads, whatever the edit. The route stage's own passes on this top (24,497,
5,894, 4,529, 276, 24, 1, 1, 0) show the same shape: the first three passes
change little and the fourth takes most markers out. The ECO's two passes
had only come that far. The net at the pin where the router stopped now
loses its wires before the first route (``::eco_clear_pins``, commit
3b40a09), so that run does not repeat.

The sign-off of the same top without the ECO (below) also read 47 pins over
the slew limit at SS, which the ECO stage did not repair. Drivers of cell
pins over 305 ps on the routed extraction now take the next drive strength
before hold repair (commit 7ab02e2). On this top the step sized 48 drivers
in three rounds and left two pins (``wire6303/A`` and ``wire16577/A``) between
305 and 320 ps, whose drivers cannot be sized. A second rerun of the stage
was stopped by the kernel for memory 30 minutes into its first pass, with the
functional ECO's router and a sign-off beside it, and the stage was started a
third time with both changes.

The clock slew misses at TT (40 register clock pins over 60 ps, worst 86.4
ps at ``u_ingress_alloc/has_credit[1]``) were tried in the same way and not
mended. The worst pin hangs on ``clkbuf_leaf_11_clk_regs`` (``BUFx8``, 45
sinks, 41.5 fF), whose output reads 52.0 ps at TT and its far sinks 86.4 ps,
so the slew is the leaf wire's. Sizing that leaf and four others up to
``BUFx16f`` in a trial session left 38 register clock pins over 55 ps at TT.
Those leaves need splitting, with a second leaf buffer beside their far
sinks, which the ECO stage does not yet do.

The third run of the stage (commit 7ab02e2) sized 48 drivers for slew (47
of them changed footprint), then put in 49 hold buffers in ``func`` and 49
in ``shift``. Placement moved only new and resized cells, 242 nets lost their
wires, and 567 of 120,397 filler cells came out other than before. This time
the router went through::

    [INFO DRT-0199]   Number of violations = 1032.
    [INFO DRT-0199]   Number of violations = 598.
    [INFO DRT-0199]   Number of violations = 587.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route in 6191 s

The stage wrote ``eco.odb`` and then stopped in its report step, which read
a count of router runs that the routing procedures did not keep. That was
mended (commit 64f8e5a) without touching anything before the database is
written, and the stage's stamp was written by hand for the mended inputs, so
that the final, GDS and sign-off ran on that database. Its report, from the
stage's own measurements and ``scripts/eco_count.py`` on ``route.def``
against ``final.def``:

=====================================  ==========  ==========
timing ECO, frd_top                    before      after
=====================================  ==========  ==========
setup, SS, ``func``                    +6.7 ps     +6.4 ps
hold, SS, ``func``                     +33.9 ps    +33.7 ps
hold, FF, ``func``                     -12.1 ps    +2.1 ps
hold, FF, ``shift``                    -73.3 ps    -0.7 ps
pins over the slew limit, SS           47          0
cells added (hold buffers)                         98
cells resized (slew)                               47
cells moved                                        6
added or moved, of 38,933                          0.27%
router runs, markers at the end                    1, 0
=====================================  ==========  ==========

Sign-off read the hold at FF 11.7 ps worse than the stage (below). A session
that reads the SDC again after the SPEF reads -9.8 ps on the same database,
against sign-off's -9.6 ps. The SDC's port budgets count from a reference pin
that the mean-arrival helper picks when the SDC is read, and the stage's
sessions read the SDC before the parasitics, so they picked another pin and
saw the ingress inputs' hold 16 ps better. The sessions now read the SPEF
first (commit c7ef5f4). The same order is likely behind the finding that the
flow's own stage reports read input paths about 15 ps off sign-off at FF,
since the route and final stages also read the SDC before their parasitics;
those stages were not changed in this run. The stage was started a fourth
time with the mended order, after this record's sign-off had begun.

Sign-off of the top
-------------------

``signoff run -j 10 --record signoff/frd_top.toml`` on the ECO database, in
the clean clone at commit 38f7dff::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        fail hold/func/FF: -0.009575 ns, ing0_desc[145] to u_ingress0/g_slot[0].desc_q[145]$_DFF_P_/D; 101 of 19247 endpoints miss
                       fail hold/shift/FF: -0.009608 ns, ing0_desc[145] to u_ingress0/g_slot[0].desc_q[145]$_DFF_P_/D; 101 of 19249 endpoints miss
    OPEN  clocks       fail slew/func/TT: 86.422 ps (at most 60), u_ingress_alloc/has_credit[1]$_SDFF_PP1_/CLK; 40 of 8576 pins over
    PASS  drc          3 of 3 items passed, 4816 s (308 of 1,540 windows)
    FAIL  levels       fail frd_shard: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  lock, placement, size, design, structure, grid, crossings, parasitics, corners, equiv, macros, bench,
          rtl, coverage, gatesim, power, lvs, routing, exceptions, constrained, sdc, ir, goals
    SIGNOFF FAIL frd_top (not signed off): 26 passed; failed: levels; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at +6.4 ps (SS) and no pin is over the slew limit, so the
pending rows of both were taken out before the run. The make of the shard's
views beside the top had written the shard's GDS again, the same records
with new dates, so sign-off no longer took the shard's own run for its power
and read the power and IR drop of this run as estimates without the shards
(``the power of frd_shard is only what Liberty and power.macro_mw state``).
The GDS of the shard's sign-off was put back from the copy of the build
folder while the run was in DRC, but sign-off had read the files at its
start, so ``levels`` failed: the shard's PASS was given on the GDS with the
earlier dates. The verdict is therefore FAIL. With the shard's own GDS back in place,
``signoff run --only levels,power,ir`` on the same top database gave::

    PASS  power        each frd_shard counts with the 23.22 mW of its own run (205.8 mW)
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL frd_top (not signed off): 3 passed

so a whole run on these files would read OPEN on the two pending rows; that
run has not been made. A shard stage
must not be made again in a clone whose shard is signed off, or the shard
must be signed off again before the top. The recorded power (20.0 mW in
``runs/signoff.csv``) is the top's own cells without the shards, and the
IR drop of this run (0.36% and 0.56%) leaves out the shards' current. The
IR drop of the closure-2 layout with the shards' power is the diagnosis
run's below (1.50% and 1.88%).

The project's own checks
------------------------

``make -k flat-timing port-clocks level-figures ir-sources scan-shift
four-state`` in the same clone, with the finish stages taken as built
(``-o finish-shard -o finish-top -o pdn-top``)::

    FLAT FAIL: flat func slow: setup WNS -9.6 ps, TNS -9.6 ps, hold WNS 23.9 ps, 0 loaded drivers unannotated, 0 partly
    FLAT FAIL: flat func fast: setup WNS 256.4 ps, TNS 0.0 ps, hold WNS -10.4 ps, 0 loaded drivers unannotated, 0 partly
    FLAT PASS: flat shift slow: setup WNS 3919.3 ps, TNS 0.0 ps, hold WNS 23.9 ps, 0 loaded drivers unannotated, 0 partly
    FLAT FAIL: flat shift fast: setup WNS 4348.1 ps, TNS 0.0 ps, hold WNS -10.4 ps, 0 loaded drivers unannotated, 0 partly
    PORT CLOCKS PASS: frd_shard slow: 1222 port registers, mean clk arrival 270.4 ps, worst 29.6 ps from it (limit 30 ps)
    PORT CLOCKS PASS: frd_shard fast: 1222 port registers, mean clk arrival 155.3 ps, worst 20.6 ps from it (limit 30 ps)
    PORT CLOCKS FAIL: frd_top slow: 3448 port registers, mean clk arrival 518.7 ps, worst 35.9 ps from it at u_completion_route/g_lane[1].valid_q[0]$_SDFF_PP0_/CLK (limit 30 ps)
    PORT CLOCKS FAIL: frd_top fast: 3448 port registers, mean clk arrival 324.0 ps, worst 32.7 ps from it at u_completion_route/g_lane[1].valid_q[0]$_SDFF_PP0_/CLK (limit 30 ps)
    FIGURES PASS (both levels: SLVT 16.8% and 0.7%, start utilization 51.9%, channels 9.936 um, aspect ratio 1.971)
    IR SOURCES PASS: 880 vias per shard, equal in all eight shards
    BUMP SOURCES PASS
    SCAN PASS (frd_shard, 4 chains; frd_top, 37 chains, each out after its length)
    FOUR STATE PASS (frd_shard 27 s, frd_top 217 s)

The flat setup miss is one clock gate enable, ``ing3_valid`` into ingress
3's slot 0, which the top's sign-off passes. The flat run counts the port
budgets from the mean over every register of the hierarchy, the shards'
included (559.4 ps at SS, at a shard's SRAM clock pin), later than the top's
own mean. The flat hold misses at FF are the completion lanes' valid
registers into shard 7 (-10.4 ps) and the configuration bus into shard 7
(-9.9 ps), inside the 4 to 6 ps by which a block's hold reads worse in flat
timing than alone, plus the shard's own margin. The port registers now lie
within 35.9 ps of their mean at SS (51.3 ps in top-route-2). The IR sum,
which adds the shard's drop to the top's, was run on the diagnosis run's
sign-off folder, where the top's drop includes the shards' power::

    VDD: top 10.49 mV (1.50%) at u_shard1, shard 1.78 mV (0.25%), sum 12.27 mV (1.75%), limit 21.00 mV (3%)
    VSS: top 13.18 mV (1.88%) at u_shard7, shard 1.91 mV (0.27%), sum 15.09 mV (2.16%), limit 21.00 mV (3%)
    IR SUM PASS: VDD 1.75%, VSS 2.16% within 3%

The top without its timing ECO
------------------------------

To learn which misses remain beside hold while the ECO's router ran, the
routed top was also signed off without the ECO. This was done by hand in a
copy of the build folder at commit 3b40a09: ``route.odb`` was copied to
``eco.odb`` with a stamp of its own, then the final and GDS stages and
``signoff run -j 4 signoff/frd_top.toml`` ran as make runs them. It is a
diagnosis and counts for no closure::

    PASS  drc          3 of 3 items passed, 9924 s (308 of 1,540 windows)
    OPEN  electrical   fail slew/func/SS: 47 pins over; worst place14344/Y 0.3998 ns (at most 0.32), u_tap3/_0871_/Y 0.3851 ns
    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row frd_top:slack:setup/func/SS: remove the row
                       fail hold/func/FF: -0.011924 ns, s_axi_wdata[9] to u_axi_slave/request_wdata[9]$_DFF_P_/D; 114 of 19247 endpoints miss
                       fail hold/shift/SS: -0.03386 ns, aresetn to u_axi_reset/u_sync/first_stage$_DFF_P_/D; 1 of 19249 endpoints miss
                       fail hold/shift/TT: -0.054896 ns, aresetn to u_axi_reset/u_sync/first_stage$_DFF_P_/D; 1 of 19249 endpoints miss
                       fail hold/shift/FF: -0.072219 ns, aresetn to u_axi_reset/u_sync/first_stage$_DFF_P_/D; 115 of 19249 endpoints miss
    OPEN  clocks       fail slew/func/TT: 86.425 ps (at most 60), u_ingress_alloc/has_credit[1]$_SDFF_PP1_/CLK; 40 of 8576 pins over
    PASS  lvs, routing, gatesim, equiv, crossings, structure, macros, mutants, power, ir, sdc and 10 more
    SIGNOFF FAIL frd_top (not signed off): 26 passed; failed: slack, record; open: clocks, electrical

The ``record`` failure is the setup slack against the figure of run
top-route-2 in ``runs/signoff.csv``, since the run was not recorded.

=====================================  ================  ====================
figure                                 top-route-2       closure-2, no ECO
=====================================  ================  ====================
setup, SS, ``func``                    -41.2 ps (77)     +6.7 ps
hold, FF, ``func``                     -38.3 ps (64)     -11.9 ps (114)
hold, FF, ``shift``                    -64.1 ps (65)     -72.2 ps (115)
slew, SS (limit 320 ps)                1.044 ns, 122     399.8 ps, 47
clock slew, TT (limit 60 ps)           65.8 ps, 1        86.4 ps, 40
port register skew, SS (sign-off)                        44.0 ps
static IR drop (VDD, VSS)              1.49%, 1.88%      1.88% (worst rail)
power, bench workload, TT              205.7 mW          205.8 mW
wire length                            920,277 um        906,977 um
DRC, LVS, router violations            pass, pass, 0     pass, pass, 0
=====================================  ================  ====================

So the setup misses of top-route-2 are closed by the route stage's repairs
on global routing parasitics, and the slew misses at the spine's port
buffers are gone; what is left at the north and south edges are 47 drivers
of long spine nets (``u_tap3`` and ``u_config``). The hold misses are the
ECO's targets. The clock slew grew from one pin to 40, on the leaves
described above.

Weaknesses seen on the way
--------------------------

- On the routed extraction the shards' input pins see slews up to 682 ps at
  SS (``u_shard3/req_desc[148]``, a two-pin net driven by an ``INVx8``), and
  the configuration bus's pins into the shards 470 to 640 ps. Sign-off sets
  no limit on a partition's pins, so no check fails, but the shards' timing
  views were characterized for input slews within the kit's 320 ps. These
  nets need repeaters, not sizing.
- ``scan_out[18]`` reads 456 ps at its port, where the SDC sets no limit.

The shard again at commit be55b24
---------------------------------

The timing ECO's margins changed (commit 194eed4) after the shard's ECO stage
had run, so the shard was built again by ``make shard FLOW_THREADS=8`` in a
fresh clone of commit be55b24, on a copy of the closure-2 shard folder. ORFS
synthesized again (its file dates were new) and gave the same netlist, so
every stage from the floorplan to the route kept its database. The ECO stage
ran again with the new margins and again made no edit, and the final, GDS
and view stages wrote the same netlists, DEF, timing views and abstract, byte
for byte. The SPEF differs only in its date line and the GDS only in its
library and structure dates (the same 6,110,429 records otherwise).
