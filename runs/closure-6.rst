closure-6: both levels and the ECO shard again from an empty build folder
=========================================================================

The build folder of the earlier runs was gone, so run closure-6 built every
stage again from committed files, in the clone ``/work/rel8`` with its
build folder under ``/var/cache``: ``make shard`` (eight threads), then
``make top`` (twelve threads, ``TOP_THREADS``) beside ``make eco-gds-shard
eco-views-shard`` (three threads, ``ECO_THREADS``), each stage again only
where the content of its inputs changed. The clone followed main while the
run went on; every stage's inputs are those of commit 00236a4, except the
top's timing ECO and what follows it (below). ``signoff run --record`` ran
on each level.

The shard
---------

The shard's stages (synthesis to views, 66 minutes; detailed route 40 min 48 s
on eight threads, 0 markers, peak 16.4 GB) gave closure-4's shard exactly:
the timing ECO stage made no edit, at +12.4 ps of setup at SS and +10.1 ps of
hold at FF. The timing ECO's script changed twice for the top while the run
went on, so the shard's ECO stage ran again twice; each time its database,
netlist, DEF, GDS and views came out byte for byte the same (the SPEF
differs only in its date line).

``signoff run signoff/frd_shard.toml --record`` (four jobs, 2,643 s): SIGNOFF
PASS ``frd_shard``, 28 passed (setup +12.4 ps, hold +10.1 ps, 23.22 mW,
31,428 cells after synthesis, die 13,718 um2). Mutants: 28 of 30 caught, the
survivors being the link macro's write enable held at 1 and the reset value
of ``u_admission.last_was_write`` (doc/verification.rst, section What is not
checked). The shard's rows of ``runs/signoff.csv`` come from this run.

.. image:: closure-6-shard.png

The ECO revision's shard
------------------------

The functional ECO on that shard, on three threads, repeated run
eco-functional-4 (six threads) exactly: the same patch (451 cells with the
new register, 64 base gates removed), 35,450 nets routed again from their
guides to 0 markers (16,888 after the first pass and 2,986 after the second,
as before) in 7,692 s, and the same 18 base cells to SLVT after the route.
``reports/eco_functional.rpt``: 462 added, 64 removed, 1.26% of 36,589;
patch 548 s, placement and routing 7,747 s, the whole stage 8,430 s.

- ``make eco-count``: ``ECO COUNT PASS: 462 cells added or moved, 1.28% of
  36194 (at most 2.0%)``; the copy with every tenth cell moved fails as it
  must.
- ``make eco-scan-shift``: SCAN PASS through all four chains, chain 0 with
  1,619 flops.
- ``signoff run signoff/frd_shard_eco.toml --record`` (three jobs): SIGNOFF
  PASS ``frd_shard-eco``, 29 passed: setup +14.2 ps, hold +11.0 ps,
  23.29 mW, 3.116 and 3.139 requests per cycle (base and READ pass
  workloads). Its figures equal eco-functional-4's row for row.

The stage's stamp was written again by hand once: the ECO had started with
the base's final stamp as its input, and the stage now takes the base's
final database and scan chain report by content (commit 00236a4), which
were byte for byte those the ECO had read; the stamp holds the hash that
the new recipe gives over them.

The top: route
--------------

The top's stages up to the route, on twelve threads, gave closure-4's route
exactly: 25,033, 5,709 and 4,156 markers in the first passes and 0 at the
end, detailed route in 1 h 12 min (2 h 07 min on eight threads in
closure-4), peak 20.0 GB. On its extraction: setup -16.1 ps at SS, hold
-21.8 ps (``func``) and -103.6 ps (``shift``) at FF, 47 pins over the slew
limit, as closure-5 read before its ECO.

The top: timing ECO, first try (closure-6a)
-------------------------------------------

Commit 57015cc: the margins 14 ps for setup and 13 ps for hold (closure-5's
route moved them by up to 13.6 and 12.5 ps past its estimate), and a
buffer with 24 loads or more and a pin over 250 ps on the routed estimate
split by place into groups of at most 12 loads within 20 um, with a copy of
the driver on its input net at each far group. The first form of that rule
(commit 771aa26) also split nets in the signed-off shard, whose ECO made 31
copies and began to route; it was stopped and the rule is now the top's
only.

From ``reports/eco.rpt`` and ``reports/eco2.rpt``:

=====================================  ==========  ==========  ==========
Figure (extracted)                     route       round 1     round 2
=====================================  ==========  ==========  ==========
setup, SS, ``func``                    -16.1 ps    -56.1 ps    +12.0 ps
hold, SS, ``func``                     +11.2 ps    +33.0 ps    +33.0 ps
hold, FF, ``func``                     -21.8 ps    +3.6 ps     +3.6 ps
hold, FF, ``shift``                    -103.6 ps   +3.6 ps     +3.6 ps
pins over the slew limit, SS           47          31          31
=====================================  ==========  ==========  ==========

Round 1 added 4,819 cells (77 clock delay buffers, 9 clock driver copies,
3,703 hold buffers in ``func`` and 986 in ``shift``, 44 copies of 12 long
nets' drivers), swapped 93 to SLVT, resized 48 and moved 11; every
signal net (38,178) routed again to 0 markers in 3,466 s on twelve threads
(peak 20.2 GB). Round 2 made 58 Vt swaps (55 to SLVT for setup, 2 slower for
hold, 1 slew driver).

The copies were the cause of both round 1's setup loss and the slew pins:
each copy's input sits on its driver's input net, so the four select
buffers behind ``u_tap7``'s AND4x1 (``_565_``) put their copies along the
whole tap on that gate's output, which then drove 34 fF with a slew of
424 ps and a delay of 275 ps (the worst setup path, into ``u_tap7``'s clock
gate enable, -56.1 ps). The session's estimate had not seen it, since a net
whose pins an edit changes keeps no parasitics there. After round 2's swaps
31 pins still read up to 0.400 ns at SS (the copies' inputs and the AND4x1
outputs' loads). Hold met at FF in both modes for the first time on the
stage's extraction (+3.6 ps).

Sign-off of closure-6a, on a copy of the build folder in a clone at commit
00236a4 (``signoff run signoff/frd_top.toml -j 3 --record``, 4,194 s to
the mutants): ``SIGNOFF FAIL frd_top (not signed off): 27 passed; failed:
slack; open: electrical``. Slack failed only because the pending list still
held a hold row that nothing fails under: setup +12.0 ps at SS, hold +3.6 ps
at FF in both modes. Electrical was open on the pending slew row (the
copies' pins). Routing, DRC (0 violations), LVS, equivalence, gate-level
simulation, clocks (clock slew 43.0 ps at TT), IR (1.89%), power
(207.48 mW with the shards), mutants and levels passed. Flat timing passed
in both modes at SS and FF (hold +3.6 ps at FF); the port register clocks
of the top read 32.8 ps (SS) and 30.1 ps (FF) against the plan's 30 ps.

The long nets' rule now builds a buffer tree under the driver (a BUFx4f at
each far group, fed from the driver's output), which leaves the driver's
input net as it was (commit 83c62c5); the run goes on as closure-6b from
the route stage's database.

The top: timing ECO with buffer trees (closure-6b)
--------------------------------------------------

The same clone at commit 83c62c5, ``make top``: the ECO stage and what
follows it ran again from the route stage's database (the shard's ECO stage
ran again too, with the same result byte for byte). Round 1 made the same
edits as closure-6a but for the long nets, whose 12 nets now have 44
BUFx4f buffers at their far groups: 4,819 added (77 clock delay buffers, 9
clock driver copies, 3,703 and 986 hold buffers in ``func`` and ``shift``),
93 to SLVT, 48 resized, 11 moved; 38,185 nets routed again from their
guides to 0 markers (25,591, 5,833, 4,431, 217, 4 and 0 after its passes)
in 3,479 s on twelve threads, peak 20.2 GB; the whole stage 3,850 s. Round
2 made 13 swaps (8 to SLVT for setup, 2 slew drivers to SLVT, 3 one flavour
slower for hold) in 232 s.

=====================================  ==========  ==========  ==========
Figure (extracted)                     route       round 1     round 2
=====================================  ==========  ==========  ==========
setup, SS, ``func``                    -16.1 ps    +7.0 ps     +11.7 ps
hold, SS, ``func``                     +11.2 ps    +33.5 ps    +33.5 ps
hold, FF, ``func``                     -21.8 ps    -4.9 ps     +3.6 ps
hold, FF, ``shift``                    -103.6 ps   -4.9 ps     +3.6 ps
pins over the slew limit, SS           47          0           0
=====================================  ==========  ==========  ==========

On the final database and its SPEF, ``report_check_types -max_slew`` at SS,
TT and FF finds no cell pin over 320 ps; the pins over it are the shards'
input pins (up to 0.837 ns at SS at ``u_shard3/req_desc[127]``) and ports,
which sign-off does not limit.

.. image:: closure-6b-top.png

Sign-off of closure-6b, in the run's clone (``signoff run
signoff/frd_top.toml -j 8 --record``, with the pending list emptied, commit
d73638b): ``SIGNOFF PASS frd_top: 29 passed``. Setup +11.7 ps at SS, hold
+3.6 ps at FF in ``func`` and ``shift``, electrical, clocks (clock slew
45.2 ps at TT), routing, DRC (0 violations), LVS, equivalence, RTL,
gate-level simulation, coverage, mutants (29 of 30 and 19 of 20), IR drop
(1.89%), power (207.47 mW, 185.79 mW of it in the shards), levels and the
outline goal pass. The top's rows of ``runs/signoff.csv`` come from this
run.

The project's checks on the same build (``make -k flat-timing port-clocks
scan-shift four-state level-figures``, then ``make ir-sum``):

=====================================  ====================================
Check                                  result
=====================================  ====================================
flat timing, ``func``, SS / FF         pass: setup +11.7 ps, hold +33.5 /
                                       +3.6 ps
flat timing, ``shift``, SS / FF        pass: hold +33.7 / +3.6 ps
port register clocks, shard            29.6 ps (SS), 20.6 ps (FF): pass
port register clocks, top              FAIL: 30.7 ps at SS at
                                       ``u_completion_route/g_lane[1]``
                                       ``.slot_q[2]`` (500.5 ps against a
                                       mean of 531.2 ps); 28.8 ps at FF
scan shift, both levels                SCAN PASS, every chain
four-state reset, both levels          pass
level figures, both levels             FIGURES PASS (SLVT 16.8% and 0.9%)
IR drop of both levels added           IR SUM PASS: VDD 1.75%, VSS 2.16%
=====================================  ====================================

The port register clock miss comes from the order of the ECO's clock
steps: ``clock_skew`` gives port registers more than 15 ps early a delay
buffer, and ``clock_slew`` then splits leaves over the clock slew limit
with copies of their drivers; lane 1's ``slot_q[2]`` went onto a copy of
``clkbuf_leaf_44_clk_regs`` with fewer loads and arrives earlier than when
it was measured.

``make handoff`` on the same build wrote the views of both revisions (GDS,
netlist, LEF, Liberty at SS, TT and FF, SPEF under each corner's name, SDC
by mode), each hand-off SDC read in plain OpenSTA, and the check failed as
it must on an SDC that still sources the sign-off's helper.

The ECO revision's top on closure-6b (``make eco-gds-top eco-views-top``,
three threads, then ``signoff run signoff/frd_top_eco.toml -j 4
--record``): every check up to DRC passed (slack, electrical, clocks,
routing, LVS, equivalence, RTL, bench with the ECO bench, coverage,
gate-level simulation, mutants, power, IR); DRC, levels and the verdict
then passed too, and the verdict was ``SIGNOFF FAIL frd_top-eco (not
signed off): 29 passed; failed: frozen``: an error of the configuration,
whose [frozen] table started from ``build/flow/frd_top/final.odb``, the
revision's own layout file (``frozen.start is the final layout itself``).
The table is removed, since the ECO top's database is the base top's file
itself; the sign-off has to run again. The ECO top's rows of
``runs/signoff.csv`` come from this run. ``make -k eco-checks
eco-count``: flat timing of the ECO revision passes in ``func`` and
``shift`` at SS and FF (setup +11.7 ps, hold +3.6 ps at FF); scan shift,
four-state reset and level figures pass at both levels; IR SUM PASS (VDD
1.76%, VSS 2.17%); port register clocks pass at the ECO shard (29.2 and
20.4 ps) and fail at the top at SS with the base top's 30.7 ps (28.8 ps at
FF); ECO COUNT PASS (1.28%), and the copy with every tenth cell moved fails
as it must (11.25%).
