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
- The RTL check's figure is far above the equivalence check's and is not
  yet understood.

Open
----

The patch's register inputs proved by SAT, a route that the router checks
against the held wires, a slew and timing repair of the patch's nets, and
the RTL check's difference. The ECO revision of the top waits on a shard
that passes.
