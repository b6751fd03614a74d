eco-functional-3: the functional ECO end to end on the closure-4 shard
======================================================================

The functional ECO (the READ pass bit) ran end to end for the first time,
on the shard of run closure-4 (SIGNOFF PASS at commit 2213882), in a clean
clone at commit 761d440 whose ``build/flow/frd_shard`` is a copy of that
shard's folder: ``make eco-shard FLOW_THREADS=4``, then ``eco-count``,
``eco-scan-shift``, ``eco-gds-shard``, ``eco-views-shard`` and
``eco-signoff-shard``.

The stage
---------

The patch is the one of the earlier runs: 150 cells with the new register
(``u_regs/read_pass``), 5 base gates removed, 61 loads moved, 0.41% of the
shard's cells. The new register joins the CTRL clock gate's leaf beside
``issue_enable`` and follows it in scan chain 0, which has 1,619 flops now.
The held route took the 341 changed nets to no marker in four runs:

=====  ==============  ===========  ==================  =========
Run    nets to route   markers      nets at markers     seconds
=====  ==============  ===========  ==================  =========
0      341             59           65                  1,098
1      65              3            4                   832
2      4               3            5                   224
3      5               0            0                   185
=====  ==============  ===========  ==================  =========

The whole stage took 2,549 s with a peak of 10.1 GB. The ECO's cell count
passes (``ECO COUNT PASS: 150 cells added or moved, 0.41% of 36194``, and
the copy with every tenth cell moved fails as it must), and the scan shift
simulation passes through all four chains (chain 0 with 1,619 flops).

Sign-off
--------

``signoff run signoff/frd_shard_eco.toml`` gives SIGNOFF FAIL, with 21
checks passed (bench, coverage, gate-level simulation, mutants, power, IR
drop among them):

=====================================  ====================================
Check                                  result
=====================================  ====================================
equivalence with the ECO netlist       42 registers differ
                                       (``u_window.dependency[0]`` and
                                       ``[1]``, 20 and 22 bits)
RTL                                    4,714 of 6,216 registers differ,
                                       30 macro inputs
LVS                                    3 shorts
routing, DRC                           143 corner-spacing pairs (39 M2,
                                       102 M3, 2 M4); 7 and 31 markers of
                                       M2.S.6 and M3.S.6 in the deck's
                                       windows
slew                                   46 pins over 320 ps at SS, worst
                                       0.517 ns
setup, SS                              -12.8 ps, 2 endpoints
frozen                                 ``patch_*`` matched no change
=====================================  ====================================

Causes, as far as they are known:

- Equivalence. ``scripts/eco_patch.py`` proves each replacement point by
  SAT, but leaves the register inputs to a check on random stimulus. The
  42 dependency bits differ in cases that the stimulus did not reach.
- Shorts. The new register and a patch gate stand under wires of held
  nets (``u_issue/hold_desc[67]`` on M2 across a pin of ``u_regs/_0005_``'s
  load, for example). The router placed its pin vias into the held wires
  and did not report it.
- Corner spacing. As at the top (run closure-4), the router reports no
  corner spacing against the held wires. In the three pairs looked at, the
  new wire's corner is a 5 nm patch or a via enclosure of a changed net,
  3 nm to the side and 18 nm above or below a held net's via enclosure
  (``entry_desc[70]`` against ``u_issue/net1948`` at 44.958, 12.321 um).
- Slew and setup. The new register (SDFHx1) drives 20 OR gates across the
  window, and the stage makes no repair after the patch.
- The frozen list named the added ``patch_`` cells, which are no change
  to the kept placement; the entry is gone from the configuration.
- The RTL check's figure (4,714 registers) came from the same unsound
  patch: with the patch that proves (third try below) the RTL check
  passes.

Second try: nets over new cells routed again, patch nets buffered
-----------------------------------------------------------------

The stage ran again at commit 9121ea6 with two changes: the first held run
routes again every net with a wire on the pin layers over a new cell (996
nets beside the 348 changed ones), and the patch's nets get buffers
against the slew limit with the base's cells kept from sizing
(``repair_design``: 3 nets, 7 buffers, 2 patch cells resized). The held
runs read 4,254, 792, 554, 32, 16 and 16 markers in the first run's six
passes, then 4 and 0 (1,943, 668 and 50 s). Sign-off (same patch):

=====================================  ====================================
Check                                  result
=====================================  ====================================
LVS                                    pass (was 3 shorts)
slew                                   pass (was 46 pins)
frozen                                 pass
setup, SS                              -13.0 ps, 2 endpoints (two patch
                                       gates, ``patch_55_or_cell`` and
                                       ``patch_55_and_cell``, at the end of
                                       the completion lanes' path into
                                       ``u_window/dependency[0][29]``)
routing, DRC                           503 corner-spacing pairs (137 M2,
                                       362 M3, 2 M4, 2 M5); 50 and 113
                                       M2.S.6 and M3.S.6 markers
equivalence, RTL                       as before (same patch)
record                                 no row for ``frd_shard-eco`` in
                                       runs/signoff.csv yet
=====================================  ====================================

So the shorts were at the new cells' pins, and routing the nets over the
new cells mends them. The corner-spacing pairs are not limited to the new
cells: they stand between any rerouted wire and a held one, and grow with
the nets routed again (1,344 here, 415 before). The router reports no
corner spacing in a held run at all, so the held route cannot be a
sign-off route on ASAP7 as it stands.

The patch script now proves every register input that the new register or
a changed cell reaches (commit 2dd6172). On the same dumps, its proof
fails the old patch at exactly the 42 registers that sign-off listed, and
the new patch proves 296 register inputs with none differing or undecided,
for 451 cells added and 64 removed (11 min 52 s).

Third try: the patch that proves
--------------------------------

The stage ran at commit 2dd6172 in a second clean clone on the same base:
460 cells added (the patch and 9 slew buffers), 64 removed, 1.27% of the
shard's cells (``ECO COUNT PASS``), the new register in chain 0 (1,619
flops, scan shift passes). The first held run routed 1,083 changed nets
and 2,414 nets over the new cells; the runs read 44, 4 and 0 markers
(2,850, 690 and 56 s), and the whole stage took 4,524 s.

=====================================  ====================================
Check                                  result
=====================================  ====================================
equivalence with the ECO netlist       pass (was 42 registers)
RTL                                    pass (was 4,714 registers)
LVS, frozen, gate-level simulation     pass
power, IR drop, mutants, bench         pass
slew, SS                               7 pins over, worst 0.338 ns at
                                       ``patch_60_or_cell/C``
setup, SS                              -43.2 ps, 11 endpoints (the
                                       completion lanes into
                                       ``u_window/dependency``)
routing, DRC                           751 corner-spacing pairs (201 M2,
                                       544 M3, 4 M4, 2 M5); 101 and 224
                                       M2.S.6 and M3.S.6 markers
=====================================  ====================================

The proved patch closes equivalence, but its copied cones put more logic
at the end of the completion lanes' path into the dependency registers,
which the base had timed at +12.4 ps: setup there needs the repair on the
patch's cells that the stage now makes (commit 5e630c4), or a patch that
takes the new term at the register's input rather than in front of the
existing cone. The corner-spacing pairs grow with the nets that the held
route draws again (3,526 here).

Open
----

A route that the router checks against the held wires (corner spacing),
the setup of the patch's path (a repair on the patch's own cells is in the
stage since commit 5e630c4, not yet run) and the slew at 7 patch gates.
The third try's figures are recorded in runs/signoff.csv
(``frd_shard-eco``, ``--record``). The ECO revision of the top waits on a
shard that passes.
