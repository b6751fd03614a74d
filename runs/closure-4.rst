closure-4: the top on the shard's views from the SPEF
=====================================================

Run closure-4 builds the top again from its floorplan on the shard views that
are written from the shard's SPEF (commit 0e7358a), in the clean clone
``/work/rel6`` with its own build folder, ``FLOW_THREADS=8``. The shard of
the same clone gives SIGNOFF PASS (``signoff run signoff/frd_shard.toml``,
not recorded, at commit 7d7ab32). The record of the earlier route tries is
in the closure-3 record, section closure-4; this record takes the run from
the kept tree database of commit 82d4568 (tap buffers per shard) on, by
``make top FLOW_THREADS=8`` at commit 7d7ab32.

Route
-----

Global route and its repairs, from the stage's reports:

=====================================  ==========  ==========
Point                                  setup (ps)  hold (ps)
=====================================  ==========  ==========
global route, SDC read again                -17.9       -23.2
after setup repair                           -0.5       -23.2
after hold repair (1,109 buffers)           +17.4        +4.6
=====================================  ==========  ==========

Detailed route on eight threads took 2 h 07 min (peak 19.0 GB) and read
25,033, 5,709, 4,156, 159, 7 and 0 markers in its passes. On the routed
database the timing ECO's first session (SPEF from the stage's extraction,
read before the SDC) measured:

=====================================  ==========
Figure                                 value
=====================================  ==========
setup, SS, ``func``                    -16.1 ps (TNS -31.5 ps)
hold, SS, ``func``                     +26.0 ps
hold, FF, ``func``                     -10.1 ps
hold, FF, ``shift``                    -103.6 ps
pins over the slew limit, SS           47
=====================================  ==========

So setup reads 33.5 ps worse after detailed routing than on the global
route's parasitics, where closure-3 had gained.

Timing ECO
----------

The ECO's sessions made these edits (``eco/*.tcl`` of the stage):

=====================================  ==========
Step                                   edits
=====================================  ==========
``clock_skew``: delay buffers ahead    77
of port registers >20 ps early (SS)
``clock_slew``: copies of leaf         9
drivers
setup: cells to SLVT                   58 (and 52 drivers sized for slew)
hold, ``func``: delay buffers          268
hold, ``shift``: delay buffers         259
=====================================  ==========

The port registers that the ``clock_skew`` step found early are the ingress
lanes' (``u_ingress0`` to ``u_ingress3``: ``ing_ready``, ``accepted``,
``count``, ``slot_busy``, ``first_valid``, ``second_valid``), at 481 to
500 ps against a mean of 526.4 ps at SS, 27 to 45 ps early. In closure-3
only four registers were early. The tree stage had placed them on leaves
near the mean on its estimates (mean 542.5 ps); after routing the shards'
longer insertion delay moves the mean, which the ingress leaves do not
follow. Setup after the edits read +19.2 ps and hold +4.0 ps (``func``)
and +5.1 ps (``shift``) at FF on the route's extraction.

Placement moved only the 613 new cells and the 52 sized drivers, and 1,159 nets lost
their wires. The
detailed route in the ECO's own session stopped once with DRT-1231 on an
untouched net (``u_column_fifo1/_0141_``, whose wires then went too) and
then read 3,736, 1,450, 1,408 and 758 markers in its first passes and 749
from its fifth pass to its 64th (5,595 s). The markers lie in the spine
between y = 120 and 160 um, between the changed nets and wires that the
ECO had not touched (fabric bus ``bus_desc``, clock leaves of the ingress
slots and of the ingress allocator's launch registers): 313 shorts, 213
spacing, 178 end-of-line keep-out, 45 others. That is the pattern of the
shard's functional ECO in run eco-functional-1 (463 markers that the
router did not mend), where the held route of run eco-functional-2 took
the markers down to 31 after its first run. The stage's marker round took
the wires of 466 nets at the markers out and routed again; its first pass
read 4,320 markers at 80%.

The timing ECO with the held route
----------------------------------

The stage ran again at commit 2213882, with the changed nets routed by the
held route (41,314 nets held as fixed shapes, 515,858 rectangles and
525,493 vias, 1,159 nets to route). The shard's stages ran again before it
since their scripts had changed; its views came out byte for byte as
before, so the top kept its route. The first held run read 1,415, 228, 205,
100, 88 and 88 markers in its first six passes (in place of 3,736, 1,450,
1,408, 758 and 749 in the ECO's session), and in its seventh pass, the
router's first on stubborn tiles, its memory rose from 16.9 GB to 29.8 GB
within four minutes and on to 42 GB, where the kernel stopped it. On the
shard's functional ECO the same pass had taken the held route from 14 to
22 GB. Each held run now ends after its sixth pass (commit 1ccccd3) and the
next run routes the nets at the markers. The stage's rerun at that commit
stopped at once, because its start did not clear the held route's
subfolder (mended in commit cbd8c96), and it runs again at that commit.
There its first held run read the same 1,415, 228, 205, 100, 88 and 88
markers and ended after the sixth pass at 88 markers in 1,548 s, with a
peak of 13.2 GB, and named 141 nets at them; the second run, on those
nets, read 365 markers after its first pass. It had not ended when this
record was written.

The shard of this clone, whose stages had run again with the changed ECO
scripts (no edit, views byte for byte as before), gives SIGNOFF PASS at
commit 2213882 (``signoff run signoff/frd_shard.toml --record``, four
jobs: 28 passed; not applicable frozen, antenna, rebuilt, levels, faults,
record), at setup +12.4 ps (SS) and hold +10.1 ps (FF), IR drop 0.27%,
power 23.2 mW, as in closure-3.

The timing ECO to the end, and the top's sign-off
------------------------------------------------

The stage ran again from the kept route database at commit cbd8c96
(``make top FLOW_THREADS=8``, then ``signoff run signoff/frd_top.toml
--record``). Its edits came out as before, and the held route took the
1,159 changed nets to no marker in four runs:

=====  ==============  ===========  ==================  =========
Run    nets to route   markers      nets at markers     seconds
=====  ==============  ===========  ==================  =========
0      1,159           88           141                 1,470
1      141             11           12                  877
2      12              4            8                   314
3      8               0            0                   162
=====  ==============  ===========  ==================  =========

The peak was 21.0 GB (run 1). The stage's own report on the extraction of
the ECO's result:

=====================================  ==========  ==========
Figure                                 before      after
=====================================  ==========  ==========
setup, SS, ``func``                    -16.1 ps    +6.4 ps
hold, SS, ``func``                     +26.0 ps    +27.1 ps
hold, FF, ``func``                     -10.1 ps    +0.7 ps
hold, FF, ``shift``                    -103.6 ps   -10.3 ps
pins over the slew limit, SS           47          20
=====================================  ==========  ==========

It added 613 cells (hold and clock buffers), swapped 58 to SLVT, sized 48,
moved 10 and routed 1,320 nets again, 1.53% of the top's 40,807 cells.
Sign-off of the result (``signoff run signoff/frd_top.toml --record`` at
commit cbd8c96, eight jobs)
gives SIGNOFF FAIL:

=====================================  ====================================
Check                                  result
=====================================  ====================================
setup, SS                              +6.4 ps (``func``), no miss
hold, SS / TT / FF                     +11.7 / -9.8 / -21.4 ps, 14
                                       endpoints at FF in both modes
slew, SS / TT / FF                     20 / 21 / 24 pins over 320 ps
clocks, skew, clock slew               pass
LVS, equivalence, power, IR drop       pass (power and IR drop without
                                       the shards, see below)
routing                                183 corner-spacing pairs (71 on
                                       M2, 111 on M3, 1 on M4)
DRC (308 of 1,540 windows)             68 of M2.S.6 and 107 of M3.S.6
                                       (corner to corner, 20 nm)
levels                                 the shard's GDS, written again by
                                       its rerun stages, has no sign-off
                                       run of its own
=====================================  ====================================

Three causes:

- Slew. Every pin over the limit is an A2 input of ``u_tap7``'s 47
  AO222 multiplexers (the tap register beside shard 7), on
  ``u_tap7/net14097`` of the placement's BUFx12 ``place14097``: 0.354 ns at
  SS and 0.375 ns at FF, where the pins' capacitance is larger. The ECO's
  slew step only sizes a driver, and BUFx12 is the largest, so it left
  them; the net needs a second driver for half of its loads.
- Hold at FF. The worst endpoints are scan inputs in the tap registers
  (``u_tap3/req_desc[38]`` to ``req_desc[42]/SI``, -21.4 ps) and
  ``scan_in[36]`` into the AXI4-Lite read data (-15.6 ps). The ECO's hold
  step measured its buffers on estimated parasitics of their new nets and
  ended at +5.1 ps (``shift``), which read -10.3 ps on the extraction after
  the route and -21.4 ps at sign-off. A second ECO round on the routed
  parasitics is needed.
- Corner spacing. Each pair is a wire of a rerouted net against a held
  one (``bus_desc[318]`` and ``u_ingress3/_0667_`` at 115.800, 129.663 um,
  for example). In the held route the router never reported a corner
  spacing marker in any pass (no ``Corner Spacing`` row in its tables),
  so it did not keep new wires 20 nm corner to corner from the held
  wires. The shard's functional ECO shows the same, and a short where a
  new cell's pin lies under a held wire (run eco-functional-3).

The project's checks on the same databases (``make -k checks``):

=====================================  ====================================
Check                                  result
=====================================  ====================================
flat timing, ``func``, SS / FF         setup +6.4 ps, hold +11.7 / -21.4 ps
flat timing, ``shift``, SS / FF        hold +18.1 / -10.3 ps
port register clocks, top SS / FF      22.2 ps / 31.2 ps (limit 30 ps, at
                                       ``u_ingress1/second_valid``)
port register clocks, shard SS / FF    29.6 ps / 20.6 ps
scan shift, four-state reset, figures  pass at both levels
IR drop, both levels added             VDD 0.27%, VSS 0.32%
=====================================  ====================================

Flat timing now reads the same worst hold as the top's sign-off on the
views (-21.4 ps at FF in ``func``), where closure-3's views read the shards'
pins 10.4 ps too light. The IR sum and the top's power (21.1 mW) leave
the shards out: the top's sign-off found no run of the shard's own that had
judged the shard's GDS written again, and counted no power for the shards.
A new sign-off of the shard (``signoff run signoff/frd_shard.toml
--record``, SIGNOFF PASS, 28 passed) judges that GDS now, and the top's
``levels``, ``power`` and ``ir`` run again alone (``--only``, its own
output folder) then pass: 206.9 mW at TT with each shard at its own
23.22 mW, IR drop 1.50% (VDD) and 1.89% (VSS) at the top, and
``scripts/ir_sum.py`` on the two runs adds 1.75% and 2.16% against 3%, as
in closure-3.

The held route is therefore not yet a sign-off route: the router reads
the held nets as fixed shapes, and a corner or a pin access against them
goes unchecked. The best top result stays that of run closure-3 (one hold
miss of 7.6 ps, on the older views).

What this run changed
---------------------

- The timing ECO routes its changed nets by the held route as well
  (commit 279586f), each run six passes (commit 1ccccd3), with the runs on
  the nets at the markers after it.
- After the run: a buffer of the largest size over the slew limit gets a
  copy beside the farther half of its loads (commit fc51831), and the
  first held run routes again the nets over new cells (commit 9121ea6).
  Neither has run at the top.
- Not yet changed: the tree stage's balance of the ingress lanes' port
  registers against the mean after routing, which made 77 of the ECO's
  clock buffers and, through the hold margin on paths at changed clocks
  (15 ps), many of its hold buffers.

Open
----

- A route of the ECO's changed nets that the router checks against the
  untouched wires, corner spacing included.
- A second ECO round on the routed parasitics (hold), and a second driver
  for loads that the largest buffer cannot reach within the slew limit.
- The tree stage's balance of the ingress lanes' port registers.
