closure-9: every level again on a new machine, the ECO's fourth round, the router on a routed database
=======================================================================================================

The build folder of run closure-8, with the top's third ECO round in its
second form under way, was gone with its machine, so run closure-9 builds
every stage again from committed files (stage inputs of commit 1e9f205,
the head of closure-8) in ``/work/main`` with its build folder under
``/var/cache``: ``make shard`` (eight threads), beside it ``make
synth-top``, then ``make top TOP_THREADS=12`` beside ``make eco-gds-shard
eco-views-shard`` (three threads).

The shard
---------

``make shard`` from an empty folder took 73 minutes (06:16 to 07:29; its
detailed route 48 min 53 s, peak 16.6 GB). Its timing ECO made no edit
and read closure-6's and closure-8's figures (``reports/eco.rpt``):

=============================  ========
slack (ps), extracted          closure-9
=============================  ========
setup, SS, func                    12.4
hold, SS, func                     33.7
hold, FF, func                     10.1
hold, FF, shift                    11.3
pins over the slew limit, SS          0
=============================  ========

The top up to its route
-----------------------

The top's stages repeated closure-8's exactly: placement +71.9 ps of
setup and +5.4 ps of hold on estimates, the clock tree +14.7 and +5.0 ps,
and the detailed route read 24,876, 5,666, 4,889, 179, 7, 2, 2 and 0
markers, as closure-8's did, in 1 h 11 min 53 s (peak 19.8 GB, closure-8
2 h 12 min beside other work). The timing ECO's first round read the
routed extraction at +18.7 ps of setup at SS, and -11.4 ps (``func``) and
-67.3 ps (``shift``) of hold at FF (``reports/eco_before_*``).

The router on a routed database
-------------------------------

Each ECO round that adds cells routes every signal net again from its
guides (``::eco_route_mode all``, about two hours on the top), since the
router, run on the routed database with only the changed nets unrouted,
read hundreds of markers between wires that no edit had touched (run
closure-4: 749 markers with 1,159 nets; closure-5b: 1,150 after one pass
with 107 nets; closure-8: 659 after one pass with 21 nets). To tell
whether the edits or the router cause them, the ECO's own steps ran on the
routed shard of this run with no edit at all, and then the router, for
one pass (probe in ``/var/cache``, two threads, not kept)::

    source flow/common.tcl
    source flow/eco_route.tcl
    read_views {slow}
    read_db $out/final.odb
    set ::clock_tree_built 1
    read_constraints func
    eco_begin
    set counts [eco_place probe]
    detailed_route -output_drc $out/reports/probe.drc.rpt -droute_end_iter 1 -or_seed 1 -verbose 1

``eco_place`` took out no net's wires and put every filler back as before
(43,710 of 43,710). The router then assigned tracks to every net as on an
unrouted block (``Done with 172210 vertical wires in 5 frboxes and 126879
horizontal wires``, the route stage's figure to the wire), read 126
markers by the first 30% of its first pass, and stopped after 18 min 34 s
(12.8 GB) with ``[ERROR DRT-1231] Pin u_fifo/g_entry\[0\].desc_q\[81\]$_DFF_P_/D
does not have access point``, a pin whose net had kept its wires. So the
router of this OpenROAD (26Q2) reroutes a routed database in its first
pass and makes markers there with no edit, and a routed pin can lose its
access point: the markers of the session form come from the router, not
from the edits. Every round that adds cells keeps routing every net again.

The top's first two ECO rounds
------------------------------

Both repeated closure-8's exactly. Round 1 (``reports/eco.rpt``): 3,895
cells added (40 clock delay buffers, 7 clock driver copies), 51 resized,
4 to SLVT; 38,042 nets routed again in 4,861 s (25,559, 5,833, 5,009,
266, 22, 0 markers); setup at SS +45.2 ps, hold at FF -2.4 ps (``func``)
and +3.1 ps (``shift``), 8 pins over the slew limit; whole stage 5,318 s.
Round 2 ran on the script of commit 4942737 (the same swaps, now named by
their input and output rounds) and made closure-8's 4 swaps, one of them a
clock leaf driver, with the same figures (347 s).

The third round in its second form (commit 2b634da) made its edits on
round 2's database as in closure-8's tests (``eco3/slew.tcl`` 85 edits,
``eco3/hold_func.tcl`` 46 hold buffers, ``eco3/hold_shift.tcl`` 39); 295
nets changed, and every signal net (44,675) was being routed again at the
end of this record.

The shards' sign-off
--------------------

``make signoff-shard SIGNOFF_JOBS=3`` on this build, beside the top's
first ECO round, from 10:33 to 11:23 (its ``rtl`` check 3,010 s, 6 of 6):
SIGNOFF PASS frd_shard, 29 passed (not applicable: frozen, antenna,
rebuilt, levels, faults), with closure-8's figures (setup +12.4 ps, hold
+10.1 ps, 3.116 requests per cycle, 23.224 mW; not recorded again).
``make eco-signoff-shard SIGNOFF_JOBS=3`` followed it and was running at
the end of this record.

The ECO's fourth round
----------------------

A full reroute has moved single paths by up to 15 ps (closure-8: an AXI
input path from +8 to -2.5 ps of hold at FF, a port's first buffer from
under 310 to 320.5 ps of slew). The third round reroutes every net, so
what it moves would need another two-hour round. A fourth round now
follows it (commit 4942737): the second round's Vt swaps, with the
second round's margins, on the third round's routed database and its
extraction (``flow/eco_round2.tcl`` with ``FRD_ECO_SWAP_FROM=eco3
FRD_ECO_SWAP_NAME=eco4``; ``reports/eco4.rpt``). Swaps keep every
footprint and wire, so the round needs no route, and its own extraction
and timing sessions give its figures. ``make top`` started before that commit was stopped once
the third round had written its database, and started again to run the
fourth round and the stages after it.

Result of the third and fourth rounds
-------------------------------------

The third round's full reroute ended at 0 markers (25,686, 5,856, 4,639,
234, 14, 1, 0) and the stage at 12:01. From its own extraction
(``reports/eco3.rpt``): setup at SS +45.2 to +47.3 ps, hold at SS +32.1
ps, hold at FF +10.9 ps in ``func`` (from -2.4) and +10.9 ps in
``shift`` (from +3.1), and no pin over the slew limit (from 8). The
fourth round (``reports/eco4.rpt``) swapped 3 clock leaf drivers one
flavour slower and left every figure as it was; ``make top`` then wrote
the final database, GDS and views (rc 0 at 12:12). ``make
eco-signoff-shard``: SIGNOFF PASS frd_shard-eco, 30 passed. The top's
sign-off in both revisions is the next run.
