closure-5: the top's timing ECO on sign-off's view, routed whole
=================================================================

Run closure-5 takes the top's timing ECO again from the routed database of
run closure-4 (the route stage's database, kept), in the clone
``/work/rel6`` at commit 2998c02, ``make top FLOW_THREADS=8``, then
``signoff run signoff/frd_top.toml --record``. Its second round (closure-5b)
ran in the clone ``/work/rel7`` at commit 2791bdc on a copy of that build
folder, ``make top FLOW_THREADS=8``.

Why the ECO missed hold in closure-4
------------------------------------

Closure-4's ECO ended at +5.1 ps of hold at FF by its own measure and
sign-off read -21.4 ps. The parasitics were not the cause. Timed in a session
as the ECO opens one, on closure-4's routed database and its extraction, the
worst path (``u_tap3/req_desc[38]`` into ``u_tap3/req_desc[42]/SI``) reads
exactly sign-off's -21.43 ps once the scan inputs are timed in ``func``, and
the registers behind clock gates in ``shift``:

- In ``func`` the ECO's sessions disabled the CLK-to-SI checks, which
  sign-off keeps (its ``func`` and ``shift`` hold reports list the same
  scan-input paths).
- In ``shift`` the SDC holds ``scan_en`` at 1, and OpenSTA passes no rising
  edge through a clock gate whose SE is 1, so every register behind a gate
  was untimed in the ECO's ``shift`` sessions (``No paths found`` at
  ``u_tap3/req_desc[42]/SI``), while sign-off times them.

The sessions now keep the SI checks in ``func`` and, in ``shift``, hold the
scan flops' SE pins at 1 in place of the port, so the clock gates pass the
clock (commit 2a5cb66). Three more changes came with it: every signal net
routes again from its guides after the edits (the held route had checked no
corner spacing against held wires), the top keeps 10 ps of setup and 8 ps of
hold margin against the moves of that route, and port registers more than
15 ps early at SS (was 20) get a clock delay buffer (u_ingress1's
``second_valid``, 17.3 ps early at SS, read 31.2 ps early at FF in
closure-4; commit 2998c02).

First round (closure-5)
-----------------------

From ``reports/eco.rpt`` of the stage:

=====================================  ==========  ==========
Figure (extracted)                     before      after
=====================================  ==========  ==========
setup, SS, ``func``                    -16.1 ps    -3.6 ps
hold, SS, ``func``                     +11.2 ps    +23.3 ps
hold, FF, ``func``                     -21.8 ps    -4.5 ps
hold, FF, ``shift``                    -103.6 ps   -4.5 ps
pins over the slew limit, SS           47          14
=====================================  ==========  ==========

The edits: 77 clock delay buffers ahead of early port registers, 9 copies of
leaf drivers for clock slew, 75 cells to SLVT for setup, 52 drivers sized or
split for slew, 1,614 hold buffers in ``func`` (1,301 endpoints under the
margin in the first round: the scan inputs, now timed) and 814 in
``shift``; 2,514 cells added, 48 resized, 10 moved (5.91% of 42,708 cells).
Every signal net (39,895) then routed again from its guides: 25,165 markers
after the first pass, as the route stage's 25,033, and 0 at the end, in
7,863 s (the whole stage 8,496 s, peak about 17 GB).

Sign-off of the result (``signoff run signoff/frd_top.toml --record``,
eight jobs):

=====================================  ====================================
Check                                  result
=====================================  ====================================
setup, SS                              -3.6 ps, 2 endpoints
                                       (``u_ingress3/first_shard[0]`` into
                                       ``u_ingress_alloc``'s launch
                                       register 3)
hold, FF, both modes                   -4.5 ps, 2 endpoints
                                       (``u_config/cfg_valid[5]``, and the
                                       scan input of
                                       ``u_completion_route``'s lane 3
                                       slot register, -0.7 ps)
slew, SS / TT / FF                     14 / 14 / 30 pins over 320 ps, all
                                       A2 inputs of ``u_tap7``'s
                                       multiplexers, worst 0.338 ns at SS
routing                                pass: no corner-spacing pair
LVS                                    pass
=====================================  ====================================

So the sign-off now reads what the ECO's own measure reads, to 0.1 ps, and
the full route leaves no corner-spacing pair. The margins did not cover the
route's moves: setup lost 13.6 ps and hold 12.5 ps between the edits'
estimate and the routed extraction.

Second round (closure-5b)
-------------------------

A second round (``flow/eco_round2.tcl``, stage ``eco2``) measures the first
round's routed database on its own extraction.

Its first form made the first round's edits again (9 cells to SLVT, 4
drivers sized or split, 51 hold buffers) and routed the 107 changed nets
among the others' wires in its own session: the router read 1,150 markers
after its first pass (35 minutes, where the route stage's first pass over
every net reads some 25,000 and the first round's 1,159 changed nets had
given 3,736 in closure-4), and was stopped in its second pass (commit
2406fa2).

Its second form makes Vt swaps only, which keep every cell's footprint,
place and wires, so no route is needed: cells of paths under 10 ps of setup
and drivers of pins over 305 ps go to a faster flavour, and the longest cell
of each path under 8 ps of hold goes one flavour slower where every path
through it keeps 25 ps of setup (commit 2791bdc). On closure-5's database it
read:

=====================================  ==========  ==========
Figure (extracted)                     before      after
=====================================  ==========  ==========
setup, SS, ``func``                    -3.6 ps     +13.3 ps
hold, FF, both modes                   -4.5 ps     -0.7 ps
pins over the slew limit, SS           14          12
=====================================  ==========  ==========

with 9 cells to SLVT for setup, 3 slew drivers to SLVT and 15 cells one
flavour slower for hold. Left: the lane 3 slot register's scan input, fed
straight from ``u_column_fifo1/read_pointer[0]`` with no cell between
(the flop itself was not swapped), and the u_tap7 net, whose loads need a
further driver and so a route.

Sign-off of closure-5b
----------------------

The second round in ``/work/rel7`` (commit 2791bdc) wrote the top's final
database, GDS and views; its ``reports/eco2.rpt`` gives the figures above
(27 swaps, 475 s). ``signoff run signoff/frd_top.toml --record`` (eight
jobs):

=====================================  ====================================
Check                                  result
=====================================  ====================================
setup, SS                              +13.3 ps, no miss
hold, FF, both modes                   -0.7 ps at one endpoint (the lane 3
                                       slot register's scan input), on the
                                       pending list
slew, SS / TT / FF                     12 / 14 / 28 pins over 320 ps, all
                                       on ``u_tap7``'s select net, worst
                                       0.334 ns at SS
routing, DRC (308 of 1,540 windows)    pass
LVS, equivalence, RTL, gate-level      pass
simulation, clocks, IR drop, mutants
levels                                 failed: the shard's GDS had been
                                       written again (the shard's final
                                       stage ran again for the changed
                                       ``flow/finish.tcl``) and had no
                                       sign-off run of its own yet
=====================================  ====================================

Verdict: ``SIGNOFF FAIL frd_top (not signed off): 26 passed; failed:
electrical, levels; open: slack``. The shard's sign-off of the same clone
on that GDS then gave ``SIGNOFF PASS frd_shard: 29 passed``, and the top's
``levels``, ``power`` and ``ir`` ran again in a folder of their own
(``--only``, so PARTIAL by design); see the closing section.

The project's checks on the same databases (``make -k flat-timing
port-clocks``):

=====================================  ====================================
Check                                  result
=====================================  ====================================
flat timing, ``func``, SS / FF         setup +13.3 ps, hold +23.3 /
                                       -0.7 ps (FAIL at FF)
flat timing, ``shift``, SS / FF        hold +23.3 / -0.7 ps (FAIL at FF)
port register clocks, shard            29.6 ps (SS), 20.6 ps (FF): pass
port register clocks, top              29.9 ps (SS, at ``u_completion_route``
                                       lane 1), 29.9 ps (FF, at
                                       ``u_ingress1/second_valid``): pass
                                       (31.2 ps at FF in closure-4)
=====================================  ====================================

Flat timing agrees with the top's sign-off on the one hold miss.
