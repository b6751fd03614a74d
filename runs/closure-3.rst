closure-3: the top's clock steps, the flat margins and the shard's timing views
==============================================================================

This record covers three runs on the closure-2 databases and what they
showed.

- **closure-3a**: the fourth run of the top's timing ECO on the closure-2
  top (commit 38f7dff, the first with the SPEF read before the SDC),
  finished to GDS and views and checked by the project's scripts. Its
  shard was finished again by ``make top`` (the shard's ECO stage had run
  before commit c7ef5f4, so it ran again, without an edit), which wrote
  the shard's GDS anew. Its sign-off was stopped during the shard's part,
  to give the machine to closure-3.
- **closure-3**: ``make shard top`` at commit 54c7130 in a clean clone
  whose build folder was copied from closure-2 with its stamps, so that
  only the stages whose inputs changed ran: the shard's ECO (no edit),
  final stage, GDS and views, and the top's ECO with its new clock steps,
  final stage, GDS and views. Then ``signoff run`` at both levels and
  ``make checks``.
- **closure-4**: ``make shard top`` at commit 0e7358a, whose timing views
  are written from the SPEF. The shard's views change, so the top runs
  again from its floorplan.

Every run used ``FLOW_THREADS=8``.

closure-3a: the fourth ECO run
------------------------------

From ``reports/eco.rpt`` of the stage::

    added (hold buffers)                    320
    resized                                  47
    moved                                     6
    nets routed again                       668
    router markers at the end                 0
    added or moved, of 39245 cells        0.83%

    slack (ps), extracted                before    after
    setup, SS, func                         6.7      6.1
    hold, SS, func                         24.4     33.7
    hold, FF, func                        -11.9      2.1
    hold, FF, shift                       -72.9      4.2
    pins over the slew limit, SS             47        0

    route                                  7674 s

With the SPEF read first, the stage saw 313 hold endpoints at FF in
``func`` where the closure-2 run had seen 49, and it mended them all. The
router read 1,395, 649, 627 markers in its first passes and ended with none.

The project's checks on that top, at commit 38f7dff:

=============================  ==========================================
port register clocks           FAIL, top 36.0 ps (SS) and 32.8 ps (FF) at
                               ``u_completion_route/g_lane[1].valid_q[0]``;
                               shard 29.6 and 20.6 ps, PASS
flat timing, ``func``, SS      FAIL, setup -9.3 ps (``ing3_valid`` into
                               ingress 3's slot 0 clock gate), hold +23.9 ps
flat timing, ``func``, FF      FAIL, hold -10.2 ps, completion lane 3's
                               valid register into shard 7
=============================  ==========================================

Causes
------

**Flat setup at the top's inputs.** The top's SDC counts its port budgets
from the register nearest the mean clock arrival (the sign-off's helper).
At the top alone the mean is over the top's registers, 486.1 ps at SS and
297.9 ps at FF; flat, it is over every register and SRAM clock pin of the
hierarchy, 525.8 ps and 319.6 ps, because the shards' registers sit below
their own trees. Flat, every input of the top therefore arrives 39.7 ps
later at SS. The path from ``ing3_valid`` into ingress 3's slot 0 clock gate
keeps 30.7 ps at the top and reads -9.3 ps flat. The ECO stage now repairs
paths from the top's inputs to a setup margin 40 ps larger than its own
(commit 54c7130).

**Flat hold into shard 7.** From completion lane 3's valid register into
shard 7's lane register, the top with the shard's views read +27.8 ps at
FF and flat timing -10.2 ps. The shard alone times that pin at 93.5 ps of
hold (its clock 146.0 ps from the pin to the register, the data 56.9 ps,
the register's hold 4.4 ps). The fast model of the shard carried 57.9 ps
(fall; 51.4 ps rise), because the views stage extracted the parasitics in
its own session, whose annotation reads lighter than the SPEF that the
same extraction writes (the trap that the ECO stage had already met). The
same model written from the final stage's SPEF carries 83.6 ps. The last
10 ps are the shard's 5% derates on its clock and data paths, which a
nominal model leaves out: setting other derates in the session did not
change the model. The views now read the SPEF before the SDC (commit
0e7358a), and the top's ECO keeps 10 ps more hold and setup at the shards'
data pins for the derates. New views change the shard's files that every
top stage reads, so the top runs again from its floorplan (closure-4).

**Port register clocks.** Three small register leaves of the completion
lanes' valid registers (1 to 3 registers each) and the leaf of
``u_ingress3/accepted`` come 21 to 36 ps ahead of the mean at SS. The
latest port registers stand at +23.4 ps, so no leaf is late. The ECO's
``clock_skew`` step (commit 54c7130) puts the registers of a net that are
more than 20 ps early behind a clock buffer of their own (BUFx4) at their
centre.

**Clock slew at TT.** The routed leaves that read over 50 ps at TT on the
ECO's extraction are ``clknet_leaf_11_clk_regs`` (45 loads, worst 86.4 ps),
``clknet_leaf_18_clk_regs`` (21, 62.0 ps), ``clknet_leaf_19_clk_regs`` (33,
58.0 ps) and ``clock_split_net_1`` (2 loads 118 um apart, 57.9 ps). The
tree stage's check on placement estimates had passed all four. The ECO's
``clock_slew`` step takes each such net's loads in groups of at most 16
pins within 15 um and gives every group but the one nearest the driver a
copy of the driver on the same input net at its centre, so that no
register gets one more buffer ahead of it. On the closure-2 route database
that made 8 copies on the 4 nets.

closure-3: the top with its clock steps
---------------------------------------

``make shard top FLOW_THREADS=8`` at commit 54c7130 (clone ``/work/rel5``,
build folder copied from closure-2). The shard's ECO stage ran again with
no edit, and its final stage, GDS and views followed; the top's stages up
to routing kept their closure-2 databases. From the top's
``reports/eco.rpt``::

    added (hold and clock buffers)          356
    of them, clock delay buffers              4
    of them, clock driver copies              8
    Vt swapped to SLVT                        7
    resized                                  47
    moved                                     6
    nets routed again                       736
    router markers at the end                 0
    added or moved, of 39281 cells        0.92%

    slack (ps), extracted                before    after
    setup, SS, func                         6.7      4.9
    hold, SS, func                         24.4     28.1
    hold, FF, func                        -11.9      2.1
    hold, FF, shift                       -72.9     -7.6
    pins over the slew limit, SS             47        0

    route                                  4675 s

The router read 1,718, 660, 628, 12 and 0 markers in its five passes.

Sign-off, ``signoff run --record`` at both levels on that build:

=====================  ==============================================================
``frd_shard``          SIGNOFF PASS (setup +12.4 ps, hold +10.1 ps, clock slew 46.9 ps,
                       IR 0.25% and 0.27%, 23.22 mW)
``frd_top``            SIGNOFF FAIL. Setup +4.9 ps at SS (``g_launch[3].shard_q[2]``
                       to ``u_tap6``'s clock gate); hold -7.6 ps at FF in ``func`` and
                       ``shift`` at 6 scan inputs, worst
                       ``u_config/dispatched_count[28]`` to
                       ``u_config/accepted_count[19]``/SI (open, pending row); clock
                       slew at TT 49.1 ps, no pin over 60 ps (was 86.4 ps), which
                       failed only because the pending row for it was still there;
                       port skew 25.7 ps (SS); no slew miss (worst 311.5 ps); DRC,
                       LVS, routing, levels, gate-level simulation, equivalence and
                       mutants pass; power 205.9 mW; IR 1.50% and 1.88%
=====================  ==============================================================

The project's checks (``make -k checks`` after the sign-off):

=============================  ==============================================================
port register clocks           PASS: top 23.6 ps (SS) and 25.3 ps (FF), was 36.0 and 32.8 ps;
                               shard 29.6 and 20.6 ps
flat timing, SS                PASS in both modes: setup +4.9 ps (was -9.3 ps), hold +5.7 ps
flat timing, FF                FAIL in both modes: hold -10.4 ps from completion lane 3's
                               valid register into shard 7 (see the views below)
scan shift                     shard PASS; top FAIL: its Verilator build did not link under
                               make (below)
four-state reset               PASS at both levels
IR drop of both levels         PASS: 1.75% (VDD) and 2.16% (VSS) of 3%, and the cut-file
                               case failed as it must
level figures, feed points     PASS (SLVT 16.8% in the shard, 0.7% in the top)
=============================  ==============================================================

The top's scan shift simulation failed to build under ``make checks``:
Verilator's hierarchical build of the top with the shard as a block left
``Vfrd_shard`` unresolved at the link. Run again under make, the same build
recursed into make without end (thousands of levels) until the machine ran
out of memory, and the kernel then stopped closure-4's detailed route
(below). Run directly, outside make, it passed through all 37 chains in
242 s, and it did so with ``MAKEFLAGS``, ``MAKELEVEL`` and ``MFLAGS`` taken
out but not under make. Verilator now gets only ``PATH`` and ``HOME`` from
the script (commit abc9660), and under ``make scan-shift`` the top's
shift then passed through all 37 chains in 242 s on the closure-3 netlist;
that pass was by hand, after the run.

.. image:: closure-3-top.png
   :alt: the top of closure-3 with its eight shards merged in

The hold miss is the clock steps' own. Their new clock nets have no
parasitics in the sessions that repair hold after them, and the nets
whose loads they took keep their old ones, so the shift-mode session had
mended ``accepted_count[19]``/SI (behind the new delay buffer
``eco_clock_delay_0``) to 4 ps and routing took it to -7.6 ps; the other
five misses are scan inputs of the ingress allocator's credit registers,
on leaves that got a driver copy. Paths that start or end at a register
on such a net now keep 15 ps more hold (commit 04a0434); on the closure-2
route database that takes the shift-mode step from 39 to 89 buffers.

closure-4: the top from its floorplan, with views from the SPEF
---------------------------------------------------------------

``make shard top FLOW_THREADS=8`` in a third clone (``/work/rel6``), build
folder copied from closure-3. The new views change the shard's files that
every top stage reads, so the top ran again from its floorplan. The views
give the shard 277.3 ps of insertion delay at SS where the old ones gave
205.9 ps.

Global routing of the top, three tries (figures of the route stage's own
reports, ps; hold at FF):

=========================================  ============  ============  ============
                                           0e7358a       6497eda       82d4568
=========================================  ============  ============  ============
global route: setup / hold                 -16.1/-34.4   -16.1/-34.4   -17.9/-23.2
after repair on placement parasitics       +2.4/-35.9    -7.9/-34.4    -0.5/-23.2
hold buffers of the repair on global       2,260         1,478         1,109
routing
after that repair: setup / hold            -79.2/+3.5    -83.2/+4.8    +17.4/+4.6
=========================================  ============  ============  ============

The first two were stopped at their detailed route. In both, the worst hold
at global route sat between ingress 3's registers and the ingress
allocator's gated launch registers, whose clock came 139 ps later at FF,
and the setup path after the hold repair ran through hold buffers on
29-load nets of the ingress select logic, with the launch tree's
``clkbuf_1_0_1_clk`` at 109 ps and ``clkbuf_leaf_0_clk`` at 104 ps at SS.
The tree stage had hung four shards on each first-level net of the clock
tree (the only nets early enough for the larger insertion delay), and each
shard's clock buffer stood at the shard's pin, so those nets carried four
long wires. The second try also read the SDC again on global routing
parasitics and gave the hold repair there a 15 ps setup margin (commit
6497eda); that did not mend it, so the cause was the tree. Since
commit 82d4568 a tap buffer beside the trunk net's driver carries each
shard's wire. At the tree stage the port registers' mean arrival then came
to 542.5 ps in place of 593.6 ps, and the third try's global route ended at
+17.4 ps of setup and +4.6 ps of hold, against +15.7 and +5.0 ps for
closure-2. Its detailed route read 25,033 markers after the first pass
(closure-2: 24,497), and the kernel stopped it for memory 19 minutes into
the second pass, when the scan check above had filled the machine. The
route, the timing ECO, the final stage and sign-off of both levels are to
run again from the tree stage's database, which is kept.
