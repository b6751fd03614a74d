eco-functional-4: the functional ECO routed whole, with Vt swaps after the route
==============================================================================

The functional ECO (the READ pass bit) on the closure-4 shard, in the clone
``/work/eco-final2`` at commit 44d086d (its base shard folder is a copy of
the closure-4 shard's, SIGNOFF PASS), ``FLOW_THREADS=6``: ``make
eco-shard``, then ``eco-count``, ``eco-scan-shift``, ``eco-gds-shard``,
``eco-views-shard``, ``eco-tb`` and ``signoff run
signoff/frd_shard_eco.toml``. Two changes since eco-functional-3:

- The changed nets no longer route with every other net held as fixed
  shapes: the router checked no corner spacing against the held wires, and
  sign-off read 751 corner-spacing pairs. Every signal net now loses its
  wires and routes again from its guides (``::eco_route_mode all`` in
  ``flow/eco_route.tcl``); placement, cells and the untouched nets' guides
  stay.
- The setup miss through the patch (-43.2 ps) is mended by Vt swaps on the
  extraction of the routed database, in a session of its own after the
  route. The first try of this run (commit 2a5cb66) made the swaps on the
  placement estimate, which read the worst path at +26.9 ps and swapped
  nothing; it was stopped in its route. On eco-functional-3's routed
  database the extraction read the same path at -43.19 ps, as sign-off had.

The stage
---------

The patch is eco-functional-3's (the script's SAT proofs: 4,283 proved, 296
register inputs in the last round, none differing): 451 cells with the new
register, 64 base gates removed, 103 loads moved. ``repair_design`` on the
patch's nets (270 ps) resized 2 of its cells and added 11 buffers. From the
stage's log and ``reports/eco_functional.rpt``:

=====================================  ====================================
Figure                                 value
=====================================  ====================================
cells added / removed / moved          462 / 64 / 0 (1.26% of 36,589)
nets routed again                      35,450, every signal net
detailed route                         5,426 s on six threads, 0 markers
                                       (16,888 after the first pass, 2,986
                                       after the second), peak 15.9 GB
cells to SLVT after the route          18, all base cells on paths into
                                       ``u_window/dependency``
setup at SS on the final extraction    +14.2 ps (worst through the patch
                                       +19.5 ps)
hold at SS                             +33.9 ps
whole stage                            6,341 s (patch 628 s)
=====================================  ====================================

``eco-count``: ``ECO COUNT PASS: 462 cells added or moved, 1.28% of 36194
(at most 2.0%)``, with 18 resized (the Vt swaps) and 64 removed; the copy
with every tenth cell moved fails as it must. ``eco-scan-shift``: SCAN PASS
through all four chains, chain 0 with 1,619 flops.

The stage's log begins with a second copy of its first lines: the run's
script for the ECO top started ``make eco-gds-top`` in the same folder 14 s
after the stage had begun (it waited on a line of an older run's log), which
ran the stage a second time side by side until it was stopped 25 minutes
in, before either route; the stage that went on is the first.

Sign-off
--------

``signoff run signoff/frd_shard_eco.toml`` (six jobs) gives 29
checks passed and fails only ``record``: the run's setup slack (+14.2 ps)
differs from the figure that eco-functional-3 recorded in
``runs/signoff.csv`` (-43.2 ps). Among the passes:

=====================================  ====================================
Check                                  result
=====================================  ====================================
equivalence, RTL                       pass (scan_en = 0)
LVS, routing, DRC (36 of 143 windows)  pass: no corner-spacing pair
frozen                                 pass (the new register on the
                                       clock tree, the 64 removed gates;
                                       the 18 swapped cells keep their
                                       place)
slack                                  setup +14.2 ps (SS), hold +11.0 ps
                                       (FF)
electrical                             pass: no slew pin over 320 ps
gate-level simulation, bench           pass; bench workload 3.116
                                       requests per cycle, with the READ
                                       pass bit set 3.139
power, IR drop                         23.29 mW; pass
mutants                                pass; survivors 12 (the link
                                       store's write enable stuck at 1)
                                       and 21 (``last_was_write``'s reset
                                       value inverted)
=====================================  ====================================

The sign-off again with ``--record`` (five jobs), which writes this run's
figures into ``runs/signoff.csv`` in place of eco-functional-3's, gives:

    SIGNOFF PASS frd_shard-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same figures (setup +14.2 ps, hold +11.0 ps, power 23.29 mW, wire
length 253,184 um).

After the sign-off, ``make eco-gds-top`` with ``FLOW_THREADS=5`` began the
stage again, since every stamp counts the thread count; it was stopped
within its first step, before it wrote any product, and the stage's stamp,
which the rerun had removed, was written again as the stage writes it
(the hash of the same inputs at six threads). The rerun emptied
``reports/eco_patch.rpt`` and the stage's log; the figures above were read
from them before.

The ECO revision of the top
---------------------------

The top of the ECO revision is closure-5b's top (``/work/rel7``, commit
2791bdc) over the ECO shards: in ``/work/eco-final2``,
``build/flow/frd_top`` links to closure-5b's top folder, and ``make
eco-gds-top eco-views-top FLOW_THREADS=6`` wrote its merged GDS and its
views; then ``signoff run signoff/frd_top_eco.toml --record`` (six jobs).
Its checks so far, at the time of this record:

- LVS, routing, equivalence, RTL, power, IR drop, clocks, crossings pass.
- slack and electrical fail as the base top's (hold -0.7 ps at one scan
  input, 12 slew pins on ``u_tap7``'s select net).
- bench, gate-level simulation, coverage and mutants fail on one test,
  ``registers``: 10 reads of the shards' ``CTRL`` registers (0x100 + 0x20 *
  s) return bit 1 set (0x3 and 0x2) where the bench's reference model
  expects it clear (0x1 and 0x0). In the ECO revision ``CTRL`` bit 1 is
  ``read_pass`` and reads back as written (Interface, section ECO
  revision). The test (``test_registers`` of the bench) writes 0xFFFFFFFF
  and 0xFFFFFFFE and checks the base's single bit; the ECO revision's
  bench patch (``eco/bench.patch``) keeps the bit in its model's
  ``CTRL_BITS`` but leaves these expected values as the base's. The
  shard's own bench passes. This is a miss of the ECO revision's bench and
  stays listed until the test takes the revision's two bits and the run
  passes.
