eco-functional-1: the READ pass bit on the shard's final database
=================================================================

The ECO revision's shard was built by ``make eco-shard FLOW_THREADS=4`` from
commit 101f7cc on the base shard of commit 40f6d0c (``make shard``, eight
threads, copied whole into this build folder with its stamps). The base's
timing ECO stage had made no edit there (setup +15.4 ps at SS, hold +11.3 ps
at FF), so its ``final.odb`` is the routed database.

The stage synthesizes the patched RTL with the base's ORFS settings, dumps
both netlists from OpenROAD, computes the patch with ``scripts/eco_patch.py``,
adds the new register on the ``CTRL`` clock gate's leaf beside
``issue_enable`` and next after it in its scan chain, places only the new
cells with every other cell locked, and routes the nets whose pins changed
and those of the cells beside the new ones.

The patch
---------

The patched netlist has 6,474 flops against the base's 6,473, the one new
register being ``u_regs/read_pass``. The first version of the patch script
copied 26 cones of the new netlist, each down to nets that the database
already had, and added 2,722 cells on the base's scan netlist, mostly the
window's node-ID compare copied again for every point. Two causes were found
and fixed.

- Every proof had to show two differently built window compares equal, so a
  template search took minutes a point and most searches gave up. Nets of the
  new netlist that the register does not reach are now proved equal (or
  inverse) to a database net of their signature from the leaves up, and stand
  for it in later proofs. The template proofs then took tenths of a second.
- A database net that the new netlist keeps unchanged beside the changed one
  (``u_window/_08049_``, read both by the new row compare and, unchanged, by
  another term of the same row) was taken as a point, and all its loads moved
  to the gated net. Such a net is no longer a point.

Register inputs are left to the check on fresh stimulus, and logic that
several copies share is copied once. From ``reports/eco_patch.rpt``::

    registers: 6518 in the new netlist, 1 new: u_regs/read_pass$_SDFF_PP0_
    observed points: 6937, 241 reached by the new register, 19 seen to change
    nets reached by the new register: 354, points of replacement: 51; cut points 3415 proved of 3429 tried (5 undecided), 17850 candidates
    points: 21 by template, 0 by copy
    check on fresh stimulus, round 0: 6937 points, 3 differ; 51 cells added, 0 removed
    check on fresh stimulus, round 1: 6937 points, 0 differ; 150 cells added, 5 removed
    cells added: 150 (one register); removed: 5; loads moved: 61

===========================================  ==========  ==========  ==========
Patch on the final database                  first try   cut points  final
===========================================  ==========  ==========  ==========
cells added (one register)                   2,722 (1)   326         150
cells removed                                84 (1)      9           5
nets that lose their wires                               6,920       4,492
===========================================  ==========  ==========  ==========

(1) on the base's scan netlist, before the routed database existed.

Twenty-one points take a template, ``m & (QN | h)`` with h an OR of the
entry's class, metadata and select literals, two or three SLVT gates each.
After them three dependency inputs of row 0 still differ. Two take a template
of their own, and the third (``dependency[0][15]``) has no net of the
database to gate, because the base computes that entry's compare in another
split, so the new logic behind it is copied (94 gates). That is why the ECO
has 149 gates and one flop where the plan expected about 60 gates. A template
on a two-level form of h would bring that input down to a few gates, and was
not tried. Of the 150 cells 106 are SLVT, 32 RVT and 12 LVT.

Routing
-------

The first two runs of the stage stopped 25 minutes into detailed routing
with ``[ERROR DRT-1231] Pin u_fifo/g_entry\[0\].desc_q\[81\]$_DFF_P_/D does not
have access point``, on a net that the ECO does not touch. The routing ECO
rips such nets and runs again, which would have cost another 35 minutes, so
the stage now takes that net's wires out before the first run.

With 150 new cells the placement took 16 s, and 4,492 nets lost their wires:
the 61 nets whose pins changed and every net of a cell within 1 um of a new
cell, which the routing ECO rips so that the new pins get access points. The
detailed route of the third run ended its first pass with many more markers
than it started with, on four threads::

    Completing 30% with 3243 violations.
    Completing 80% with 7344 violations.
    [INFO DRT-0199]   Number of violations = 9936.
    [INFO DRT-0267] cpu time = 02:26:06, elapsed time = 00:37:30, memory = 12880.15 (MB), peak = 14166.74 (MB)

The second pass took the markers down again (7,398 at 40%, 5,224 at 60%),
but it ran about as long as the first, and the router's memory rose to
15.2 GB. That is over the 14 GB this run was allowed, and at about 30 minutes
a pass the stage could not have finished in the time left. So the run was
stopped 22 minutes into its second pass. No ECO database, DEF, netlist or
GDS was written. The markers grow where
the ripped nets are routed again between the kept wires of the window, the
densest part of the shard. Routing only the 61 changed nets and the new
cells' own nets, and placing the new cells in the free sites nearest their
loads rather than at the centre of their connections, are the next tries.
The next run also has to stay within memory. It can use fewer ripped nets,
or a route confined to the window region.

Second routing attempt
----------------------

The stage ran again (commit 3b40a09, four threads, the same patch) with only
the changed nets losing their wires, 341 nets, and the pin where the router
had stopped before cleared ahead of the first route through the routing
procedures' shared list. The first pass read 1,885 markers in place of
9,936, and the router went on::

    1,885   463   2,362   924   892   476   463   463   463   463   463

For the last five passes it worked on nothing (``cpu time = 00:00:00``) and
the markers stayed at 463, most of them spacing on M1 (100) and M2 (196) and
shorts on M2 (45). The stage's marker round then took the nets at the
markers out and started the router again, which read 1,136 markers at 40% of
its first pass when the run was stopped, after 3 hours 10 minutes, to give
the top's sign-off the machine. The top's timing ECO, with 146 cells in the
spine, routed to no marker in five passes, so the shard's case lies in the
patch's place: 150 cells at the window, the densest part of the shard.
Spreading the new cells over free sites nearest their loads, or a route
confined to the window region, are the next tries.

Checks
------

==============================================  ==================================
Check                                           Result
==============================================  ==================================
patch against the new netlist                   every proof and the check on fresh
                                                stimulus pass (6,937 points)
``signoff run --only lock,design,bench`` of     PARTIAL, 3 of 3 passed: the twelve
``signoff/frd_shard_eco.toml``                  base runs and the two ECO runs on
                                                the patched RTL, 3.139 requests
                                                per cycle with the bit set
``scripts/eco_count.py``, base DEF against      fails as it must: 3,619 cells
itself with every tenth cell moved one site     moved, 10.00% of 36,194
``scripts/eco_count.py``, base DEF against      passes, 0 cells
itself
scan chain report of the revision               chain 0 has 1,619 flops against
                                                1,618, with ``read_pass`` after
                                                ``issue_enable`` and before the
                                                lockup latch ``scan_lockup_2``
==============================================  ==================================

Not checked or open
-------------------

- The detailed route of the ECO was stopped before it ended, so ``make eco-count``,
  ``make eco-gds-shard``, ``make eco-scan-shift`` and the whole
  ``signoff run signoff/frd_shard_eco.toml --out build/signoff/frd_shard_eco``
  (equivalence, gate-level simulation with the ECO bench, frozen, timing,
  DRC and LVS) were not run on it.
- Whether the frozen check counts the filler that the routing ECO places
  afresh around the new cells (324 of 43,710 filler cells differ) is not
  known yet. If it does, the filler needs its own entry under ``except``.
- The ECO's timing is not known. The new gates sit in the window's one-cycle
  compare, where the base had 15.4 ps of setup slack at SS.
- The patch is 149 gates, not about 60 (section The patch).
