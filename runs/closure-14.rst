closure-14: closure-13's layout again, from a build folder without flow results
==============================================================================

Run closure-13 stopped in the top's timing ECO, and its build folder
held no flow results afterwards, so no stage of it could go on. This run
lays the design out again with the same committed inputs: the RTL of
commit cbb28dc, and the flow and constraints of commits 6512d46 and
333a903 (the turn buffers at the channel's spine end, the TT clock
session of rounds 2 and 4, and the ECO's hold margins on paths from an
AXI input and at a shard's pins). Nothing in the RTL, the constraints or
the flow changed since closure-13; the checkout was commit c1d113b.

The build folder held the bench's builds only. ``make shard
FLOW_THREADS=8`` and ``make synth-top`` started at 02:11, and a chain
started ``make top TOP_THREADS=12``, ``make eco-gds-shard
eco-views-shard`` (three threads) and ``make signoff-shard
SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` when the shard's views were
written.

The shard
---------

The shard's stages ran from 02:11 to 03:52, its detailed route from 02:29
to 03:46 (77 minutes, against 103 in closure-13 and 35 to 44 in
closure-12, on eight threads each time). The timing ECO's report is
closure-13's again::

    slack (ps), extracted                before    after
    setup, SS, func                        12.4     12.4
    hold, SS, func                         33.7     33.7
    hold, FF, func                         10.1     10.1
    hold, FF, shift                        11.3     11.3
    pins over the slew limit, SS              0        0

with no edit (36,191 cells, 16.8% SLVT). Sign-off on it, 03:52 to 05:38
beside the top's route::

    PASS  mutants      2 of 2 items passed, 3969 s
    SIGNOFF PASS frd_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its 18 figures to ``runs/signoff.csv``, and the file
did not change: every figure equals the committed record (3.116 requests
per cycle, 13 cycles idle latency).

The top's placement and route
-----------------------------

The top's stages repeated closure-13's figures exactly at twelve threads:

=====================================  ==============  ==============
stage (setup / hold, ps)               closure-13      closure-14
=====================================  ==============  ==============
turn buffers, north and south              62 and 39       62 and 39
placement                              +107.6 / +5.1   +107.6 / +5.1
clock tree                               +8.0 / +5.0     +8.0 / +5.0
global route, before repair             -49.5 / -38.0   -49.5 / -38.0
global route, after repair              +15.7 / -2.7    +15.7 / -2.7
=====================================  ==============  ==============

Global routing had no overflow (1,009,782 um). The detailed route ran
from 04:17 to 05:55 (1 h 38 min, against 2 h 17 min in closure-13) and
read the same markers, 24,661, 5,403, 4,135, 124, 9, 1, 1 and 0, for
925,991 um of wire.

``runs/closure-14-north-channel.png`` shows the routed top from y 160 um
to the north edge around the channel between shards 1 and 2
(``scripts/layout_image.py`` on ``route.def`` with
``FRD_IMAGE_BOX="250 160 295 276"``, M5 and above with the cell
outlines): the turn buffers in the spine's top rows, the channel with its
M5 wires and the north port band at the die's edge.

The timing ECO's first round
----------------------------

The round's extraction read what closure-13's did (its
``reports/eco_before_*.summary.rpt``): setup -16.2 ps at SS, hold -20.2
ps at FF in ``func`` and -77.5 ps in ``shift``, and 49 pins over the
slew limit less the ECO's margin. Its sessions took 6 min, the placement
of the new cells 465 s (5,741 cells moved by up to 7.3 um, 9,290 nets
changed), and the reroute of every signal net (38,191) started at 06:10.

Where the run stood
-------------------

At the time of this record the first round's reroute was running, and the
ECO revision's shard was in its functional ECO's reroute. Rounds 2 to 4,
the final database, the GDS and views of the top, ``frd_shard-eco``'s
sign-off, the top's sign-off in both revisions, the flat timing and the
project's other checks had not run. The stages are stamped by the content
of their inputs, so the next session on this build folder goes on from
the last stage that finished.
