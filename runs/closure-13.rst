closure-13: the turn buffers, the TT clock session and the ECO's hold margins, from an empty build folder
=========================================================================================================

Run closure-12's top failed sign-off on five repeaters over the slew
limit, each on a scan input's net from the south port band, and on two
clock pins over the clock slew limit at TT, and the project's flat timing
failed hold at FF on it (-11.2 ps in ``shift`` on an AXI write data path,
-0.3 ps in ``func`` on a crossing from a shard). This run lays the whole
design out again, from an empty build folder, with the mends of commits
6512d46 and 333a903:

- the global placement puts a turn buffer (BUFx4) under each north and
  south band cell, at the x of that cell in the spine's end row, which
  takes every load, and keeps the channel net between them from repair,
  so that the repairs buffer these nets only inside the spine;
- rounds 2 and 4 of the timing ECO time the clock pins at TT after their
  SS and FF clock swaps, and undo each swap that takes a clock pin over
  56 ps (the limit of 60 ps less 4 ps for the third round's reroute), and
  keep 10 ps more hold on paths from or into a shard's pins;
- round 3 keeps 40 ps of hold on paths from an AXI input (30 ps left one
  at -0.2 ps in ``shift`` after its full reroute, on closure-12's second
  form of the round) and 16 ps on paths from or into a shard's pins;
- each stage runs a copy of its script taken when it starts, the cause of
  closure-12's Tcl error in round 3.

The RTL is that of commit cbb28dc, as in closure-12.

The shard
---------

The build folder was empty. ``make shard FLOW_THREADS=8`` ran from 06:58
to 09:13. Its stages gave closure-12's figures again, but the detailed
route took 103 minutes (07:20 to 09:03) against 35 to 44 minutes in
closure-12 on the same thread count: this machine runs the router about
2.5 times slower, while the other stages took their usual time. The
timing ECO's report reads setup +12.4 ps at SS, hold +10.1 ps at FF
(``func``) and +11.3 ps (``shift``), no pin over the slew limit and no
edit, as in closure-12.

The top's placement
-------------------

``make top TOP_THREADS=12`` from 09:13, beside ``make eco-gds-shard
eco-views-shard`` on three threads. The global placement put 101 turn
buffers (62 north, 39 south), each legalized within 2.5 um of the
spine's end row under its band cell (y 107.5 to 109.4 um south, 165.0
to 168.2 um north)::

    global_place: north port band, 0 buffers added and 62 moved
    global_place: south port band, 1 buffers added and 38 moved
    global_place: 101 turn buffers at the channel's spine end

Placement read +107.6 ps of setup and +5.1 ps of hold on estimates
(closure-12: +107.6 and +5.2), the clock tree +8.0 and +5.0 ps (the same
as closure-12). Global routing had no overflow (1,009,782 um); before its
repair setup read -49.5 ps and hold -38.0 ps (closure-12: -48.3 and
-23.3), after it +15.7 ps and -2.7 ps (closure-12: +15.6 and -0.6).

The shard's sign-off
--------------------

``make signoff-shard SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` on this
build, 09:57 to 11:45, beside the top's route on twelve threads and the
ECO shard on three::

    SIGNOFF PASS frd_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that ``--record`` wrote equals the committed record, so
``runs/signoff.csv`` did not change: setup +12.4 ps at SS, hold +10.1 ps
at FF, 23.224 mW, 3.116 requests per cycle, 31,428 cells after synthesis,
13,718 um2 of die. The ``rtl`` check took 6,509 s and ``mutants`` 4,653 s
of the run.

The top's route
---------------

The detailed route read 24,661, 5,403, 4,135, 124, 9, 1, 1 and 0 markers
(closure-12: 25,083, 5,393, 4,326, 210 and 0) in 2 h 17 min (closure-12:
58 min), 925,269 um of wire, peak 19.7 GB; the stage ended at 12:06.

The timing ECO's first round measured the routed extraction (its
``reports/eco_before_*.summary.rpt``):

==============================  ===========  ===========
slack (ps), routed extraction   closure-12   closure-13
==============================  ===========  ===========
setup, SS, func                        -1.6        -16.2
hold, SS, func                         19.2         21.0
hold, FF, func                        -46.1        -20.2
hold, FF, shift                       -98.1        -77.5
pins over the slew limit, SS             40           49
==============================  ===========  ===========

The worst hold paths are again the AXI inputs: ``aresetn`` into
``u_axi_reset/u_sync/first_stage`` in ``shift`` (-77.5 ps) and
``s_axi_wdata[17]`` into ``u_axi_slave/request_wdata[17]`` (-27.4 ps
``shift``, -20.2 ps ``func``). The slew pins are logic outputs in the
spine (``u_tap3``, ``u_config``, worst ``u_tap3/_1037_/Y`` at 426.1 ps),
none on a port band's or turn buffer's net; the round's slew step sized
or split 57 drivers for them.

``runs/closure-13-south-channel.png`` shows the routed top from y 0 to 115
um around the channel between shards 5 and 6 (``scripts/layout_image.py``
on ``route.def`` with ``FRD_IMAGE_BOX="250 0 295 115"``, M5 and above
with the cell outlines): the south port band at the bottom, the channel
with its M5 wires, and the turn buffers in the spine's lowest rows at the
top.

The timing ECO's first round
----------------------------

The round's sessions (``eco/*.log`` of the top) put 92 clock buffers in
front of early port registers (3,449 port register clocks, mean 526.6 ps
at SS), 16 copies of the drivers of 9 clock nets over 50 ps at TT, 37
cells to SLVT for setup, sized or split 57 drivers for slew (7 pins over
305 ps left for the third round), and put 4,698 hold buffers in ``func``
and 806 in ``shift`` (28 endpoints left in each for their setup slack or
at a port). Placement of the new cells took 609 s; every signal net
(38,191) was then routed again from 12:30.

Where the run stood at the end of this record (13:47): the first round's
reroute had read 24,761 markers after its first pass (37 minutes) and was
in its second; rounds 2 to 4, the final database, GDS and views had not
run, nor the top's sign-off in either revision, the flat timing or the
project's other checks. The ECO revision's shard, on three threads
beside it, was in its functional ECO's reroute, so ``frd_shard-eco`` was
not signed off on this build.

On this machine a layout of the top from an empty build folder (the
shard 2 h 15 min, the top about 7 to 8 h with the route and the two full
reroutes of the timing ECO, then sign-off) does not fit in one session.
The stages are stamped by the content of their inputs, so a later session
on this build folder goes on from the last finished stage.
