eco-functional-2: the functional ECO routed with the other nets held
=====================================================================

The functional ECO (the READ pass bit) of run eco-functional-1 placed its
patch of 150 cells on the closure-2 shard (base of commit 40f6d0c), but its
router stopped at 463 markers: routed among the other nets' wires in the
ECO's session, it moved untouched gated-clock wires of the window and left
markers against the rails that five more passes did not mend. This run
routes the changed nets in a session of their own in which every other
signal net is held as fixed shapes, as ``signoff help closing``
(section ECOs) describes for holding wires. Same clone and base as
eco-functional-1 (``/work/eco-func``), four threads.

The held route
--------------

``scripts/eco_held_route.py`` runs under ``openroad -python`` on the
database that the stage writes after placement, filler and incremental
global route:

- Every signal net that keeps its wires becomes a special net for the
  length of the route. Its wire is decoded (segments with the layer's or
  the rule's width and the ends' extensions, vias, patches) and copied as
  special wires; the net's own wire is detached and its guides are kept
  aside. Each decoded segment is compared with the wire's own shape at that
  point (``dbWire::getShape``): over the 36,136 routed nets of the base
  (405,353 rectangles, 422,215 vias) none differed, and with the default
  extension taken out the check stopped at the first net (``_000_``, M3
  segment 9 DBU short at one end), as it must.
- The base route's access points are taken out first: with them in the
  database and nets held, the router crashed while writing its own back
  (``dbITerm::setAccessPoint``), in pin access as after routing.
- After the route every held net gets its own wire and guides back, and
  the database is written with the nets at the markers listed. Clock nets
  that the ECO did not change are left out of that list, since the clock
  tree is frozen.
- ``flow/eco_route.tcl`` (``eco_route_held``) runs the script again on its
  result with those nets as the nets to route, three more times at most,
  eight router passes a run. A second route in one session stopped with
  DRT-0218 on the nets to route again, so each run is a process of its own.

Tries on the way, all on the same placed database (``make eco-shard``
at commit 38054be wrote it):

====================================================  =========================================
Try                                                   result
====================================================  =========================================
special wires of every held net, from ``odb``         the router crashed reading the nets
                                                      (``updateNetRouting``): the patch
                                                      rectangles had been decoded as empty boxes
                                                      at the origin; patches are now read from
                                                      the wire's data
held nets' guides left in place                       DRT-0218 on held nets, the route ended
                                                      without routing; errors of the route are
                                                      now caught and stop the script
access points of the base left in place               crash at the end of pin access
every net with a wire on M1 to M3 over a new cell     921 such nets; 4,099 markers after the
let go from the start                                 first pass against 761, stopped; off
first run, eight passes                               761, 181, 158, 75, 60, 59, 59, 31 markers
                                                      (2,132 s, 21.7 GB)
====================================================  =========================================

The markers that the first run leaves are 30 shorts and one cut short on M2
and M3, each between a changed net and a held one, in the window where the
new cells stand.

Results
-------

The stage ran with the runs on the nets at the markers (commit bce3152,
three of them at most then), and the last two runs were made by hand with
the script on the stage's result, as the later commits 2213882 (five runs)
and e84fd7b (clock leaves from the third run on) now do:

===  ===========================================  =======  =================================
Run  nets to route                                time     markers after each router pass
===  ===========================================  =======  =================================
0    341 changed nets                             2,157 s  761, 181, 158, 75, 60, 59, 59,
                                                           31, 31
1    49 nets at the markers                       992 s    265, 33, 24, 9, 9, 4, 4, 4
2    7                                            647 s    53, 13, 5, 3, 3, 2, 8, 2
3    3                                            245 s    3, 2, 2, 2, 1, 1, 1
4    1 (``patch_54_net_41_Y``), by hand           110 s    1 at every pass
5    the same and the clock leaf at its marker,   94 s     7, 0
     by hand
===  ===========================================  =======  =================================

Each run was limited by ``-droute_end_iter 8``. The memory of run 0 rose
from 14 to 22 GB in its seventh pass (the router's first on stubborn
tiles), which gained no marker (59 before and after it; the eighth pass
gave 31); on the top the same pass went past 42 GB (run closure-4), so the
runs now end after the sixth pass (commit 1ccccd3) and leave the rest to
the next run.

The marker that runs 3 and 4 left was a short on M2 between the new net and
the held clock leaf ``clknet_4_13__leaf_u_window/g_entry[2].gated_clk``'s wire over the new cell's pin; with the leaf's wire
drawn again it routed clean. The stage itself stopped after run 3 with one
marker (``eco: 1 router markers left``), as it must, having written its
final database for the record.

The DEF of run 5's database against the placed database before routing:
all 341 changed nets have wires, 35,959 untouched nets are exactly as
before, and 26 untouched nets were drawn again (the 25 signal nets and the
clock leaf let go at markers). The held route took up to 21.7 GB on four
threads, against 14 GB for the route in the ECO's session.

Open
----

- The stage has not yet run end to end at commit e84fd7b, so no ECO
  database, GDS, views, count (``make eco-count``), scan shift or sign-off
  of the ECO revision comes from this run. The next run of the stage is on
  the base of the final closure run.
- The patch is still 149 gates and one flop against the plan's 60 gates
  (run eco-functional-1).
