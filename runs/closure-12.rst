closure-12: port bands for the north and south inputs, the layout from an empty build folder
===========================================================================================

Run closure-10's top failed sign-off on one pin: the first cell of
``s_axi_wdata[23]`` stood in the spine, 114 um from its port, because the
channel between shards 1 and 2, over which the north and south pins
stand, had no rows. The port net (28.9 fF, 107.5 um on M3) exceeded the
slew limit at SS from the driving cell that the SDC gives the port, and
every other AXI4-Lite and scan input drove the same length. Inputs on M5
alone gave nothing at global route (run closure-11).

This run gives those first cells rows under their pins (commit 0aa54ec)
and lays the whole design out again from an empty build folder.

The build from an empty folder
------------------------------

The build folder was empty at the start of this run. ``make shard`` on
eight threads rebuilt the shard from synthesis in 55 minutes (route 35
minutes of it). Its timing ECO report read what release 1.0's did: setup
+12.4 ps at SS, hold +10.1 ps at FF (``func``) and +11.3 ps (``shift``),
36,191 cells, 16.8% SLVT, and no edit. ``make signoff-shard
SIGNOFF_JOBS=7`` on it, without ``--record``: SIGNOFF PASS frd_shard, 29
passed, with every recorded figure unchanged (``record`` 20 of 20: setup
+12.4 ps, hold +10.1 ps, 23.224 mW, 3.116 requests per cycle). ``make
eco-gds-shard eco-views-shard`` rebuilt the ECO revision's shard on three
threads beside it.

The port bands
--------------

``flow/frd_top/floorplan.tcl`` keeps 16 rows at each end of the channel
between columns 1 and 2, inside the taps' 2 um halo around the shards:
5.832 um by 4.32 um under the north pins (y 271.08 um up) and under the
south pins (y 0.54 um up). ``tapcell`` puts an end cap at both ends of
each band row (32 a band) and the grid's M1 and M2 rails run along them
to the channel's M5 straps; ``check_power_grid`` found all shapes of both
nets connected.

The forms were judged on a trial, in a scratch folder, with the shard's
views written from its clock tree stage (same pins and outline, placement
parasitics) and four threads, through placement and then global routing
and the parasitics estimate. The probe reads the slew at SS of every pin
on each north and south input's port net and on its first cell's output
net.

=====================================================  ==========  ===================
form                                                   placement   outcome
                                                       setup (ps)
=====================================================  ==========  ===================
buffers in exclusive regions from the floorplan        --          placer diverged in
                                                                   the south region
                                                                   (GPL-0305)
buffers free, rows in view, blockages over the bands   -812        hold buffers and
                                                                   the slave's logic
                                                                   in the band, the
                                                                   port buffers pushed
                                                                   into the spine
rows hidden from the global placer, port nets          -725        legalizer put about
dont_touch                                                         280 cells into the
                                                                   north band
as above, every cell legalized in the spine before     +118.1      adopted
the rows come back
the previous floorplan, same trial                     +106.5
=====================================================  ==========  ===================

The exclusive region (``dbRegion`` with a ``dbGroup``) also made
``check_placement`` stop with a vector range error, so the bands carry no
fence. In the adopted form the global placer runs without the band rows,
the scan chains are stitched, every cell is legalized in the spine, and
the rows come back. Then each north and south input but the clocks gets
its first cell under its pin: the lone buffer that the placer's repair
or the scan stitch (the top's own five chains) put on the port moves
there (62 north, 38 south), and otherwise a new BUFx4 takes every load
(``test_mode`` alone).
Ten inputs that the logic does not read get none (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, both ``*prot``). Each port net is kept from repair
(dont_touch), so that hold repair puts its buffers at the far end of the
channel. ``test_mode`` is freed with ``scan_en`` for the electrical
repair at placement and at global route: from its band buffer the net ran
to the reset multiplexers with 415 ps of slew at SS on the trial.

At global route the adopted form read 28 ps or less at the first cell of
every AXI4-Lite input (closure-10 after routing: 243.5 ps at the heaviest
port and 353.1 ps at its buffer), scan inputs 30 ps or less but
``scan_in[34]``, whose chain buffer drives 110 um to the chain's head
(258.1 ps), and setup +71.3 ps against +45.5 ps for the previous
floorplan, whose scan inputs read up to 270.1 ps at their first cell;
neither overflowed. Both had pins over the slew limit on the
estimate that the route stage's repair takes (43 and 32; the adopted
form's worst were repeaters of the freed ``test_mode`` tree, the previous
floorplan's the ``test_mode`` net itself at 587.6 ps).

``runs/closure-12-north-band.png`` shows the north end of the channel on
the trial's placement: the band with its cells under the pins, the shards'
outlines either side and the M3 and M5 wires down the channel.

The top
-------

``make top TOP_THREADS=12`` from 03:58, on the shard of this run:
floorplan to clock tree in 15 minutes. Placement read +107.6 ps of setup
and +5.2 ps of hold on estimates (closure-10: +29.9 and +5.1), the clock
tree +8.0 and +5.0 ps (+24.6 and +4.8; the worst path is inside the
ingress allocator, from ``u_ingress0/first_shard[0]``). Global routing
had no overflow (1,009,660 um); its repair took setup from -48.3 to +15.6
ps and hold from -23.3 to -0.6 ps before the detailed route.

The second build
----------------

The machine was replaced before the top's timing ECO had finished, and
the build folder was empty again. ``make shard`` on eight threads rebuilt
the shard from synthesis (14:45 to 15:43; route 44 minutes of it), and its
timing ECO report read the same figures as the first build (setup +12.4
ps at SS, hold +10.1 ps at FF in ``func`` and +11.3 ps in ``shift``, no
edit). ``make top TOP_THREADS=12`` from 15:58, beside ``make eco-gds-shard
eco-views-shard`` on three threads, repeated the first build's figures
stage by stage: placement +107.6 and +5.2 ps, the clock tree +8.0 and
+5.0 ps, global routing -48.3 and -23.3 ps before its repair and +15.6 ps
of setup after it. The detailed route read 25,083, 5,393, 4,326, 210 and
0 markers in 58 minutes (peak 19.8 GB), 925,394 um of wire.

Beside the top's timing ECO, on three jobs each: ``make signoff-shard
SIGNOFF_JOBS=3`` (18:10 to 19:04), SIGNOFF PASS frd_shard, 29 passed,
every recorded figure unchanged (``record`` 20 of 20); ``make
eco-signoff-shard SIGNOFF_JOBS=3`` (to 19:44), SIGNOFF PASS
frd_shard-eco, 30 passed (setup +14.2 ps, hold +11.0 ps, 23.286 mW, 3.139
requests per cycle with the READ pass).

The top's timing ECO
--------------------

Each round from its own report (``reports/eco*.rpt`` of the top):

==============================  =======  =======  =======  =======  =======
slack (ps), extracted           routed   round 1  round 2  round 3  round 4
==============================  =======  =======  =======  =======  =======
setup, SS, func                    -1.6     10.4     13.5      5.7     31.1
hold, SS, func                     19.2     27.4     25.5     25.8     25.8
hold, FF, func                    -46.1     -2.2     -2.2      8.1      8.1
hold, FF, shift                   -98.1    -26.4    -26.4    -11.2    -11.2
pins over the slew limit, SS         40       14       10        6        5
==============================  =======  =======  =======  =======  =======

Round 1 added 7,902 cells (88 clock delay buffers, 12 clock driver
copies), swapped 58 to SLVT and resized 50; 38,250 nets were routed again
to 0 markers in 4,245 s. Round 2 made 60 swaps, 20 of them clock leaf
drivers one flavour slower (337 s).

The routed extraction's hold at FF (-46.1 ps in ``func``, -98.1 ps in
``shift``, closure-10: -12.5 and -83.7) is worse than before, and after
the second round the worst endpoints are all AXI4-Lite write data
registers of the slave: ``s_axi_wdata[4]`` into
``u_axi_slave/request_wdata[4]`` at -2.2 ps (``func``) and -26.4 ps
(``shift``), then ``s_axi_wdata[22]`` at -6.6 ps in ``shift``. The
path's first cell now stands in the north band at the pin, and the
capture register's ``aclk`` arrives at 422.5 ps at FF against 265.2 ps
(``func``) and 240.9 ps (``shift``) for the input's reference, so the
path needs some 180 ps of delay from the pin: its input buffer and nine
hold buffers give 164.6 ps (``shift``, FF). The third round put a delay
buffer at each AXI endpoint under its 15 ps margin (1 in ``func``, 6 in
``shift``).

Round 3 added 3 slew buffers and the 7 hold buffers and sized 26
drivers; every signal net (50,110) was routed again to 0 markers in
3,703 s. Round 4 made 3 swaps. ``make top`` wrote the final database,
GDS and views at 20:03; the layout took 4 h 5 min from the floorplan.

The timing ECO's own extraction reads two misses (sign-off, below, finds
the first but not the second):

- Hold at FF in ``shift``, -11.2 ps at ``u_axi_slave/request_wdata[2]``
  from ``s_axi_wdata[2]`` (then -1.1 ps at ``request_wdata[26]``). These
  are other bits than the ones that round 3 buffered: its full reroute
  moved the AXI write data paths, chains of ten buffers from the north
  band to the slave, by more than the 15 ps that round 3 keeps on paths
  from an input port.
- Slew at SS, 5 pins over 320 ps, each the input of a repeater in the
  spine on a scan input's net from the south band (``scan_in[32]``,
  ``[35]``, ``[30]``, ``[18]`` and ``[6]``; worst ``wire16591/A`` at
  416.2 ps, round 4's session ``after_slow_func``). The repeaters that the
  placement and route repairs put along these nets were legalized to the
  nearest rows, so each net's chain of repeaters stands within 4 um of its
  port in the south band, and its last BUFx16f drives the whole rowless
  channel (about 105 um) and then up to 170 um along the spine to the
  first load. Round 3 sizes the driver of such a pin, and here the driver
  is already the largest buffer, so it changes nothing.

The slew misses come from the port bands: without them the first cells
stood at the spine, where a repeater can stand anywhere along the net.
The cure is in the ECO's slew step, a buffer at the channel's spine end
for a net that runs from a band across the channel. The hold miss needs a
margin on the AXI write data paths that covers what a full reroute moves
them. Neither change ran in this run.

Sign-off of the top
-------------------

``make signoff-top SIGNOFF_JOBS=7`` on this layout, without ``--record``,
20:12 to 21:18 (its ``drc`` check 3,329 s)::

    FAIL  electrical   7 of 13 items passed, 368 s
            fail slew/func/TT: 4 pins over; worst wire16591/A 0.4137 ns (at most 0.32), wire16586/A 0.4021 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst wire16591/A 0.4148 ns (at most 0.32), wire16586/A 0.4035 ns (at most 0.32)
            fail slew/func/SS: 5 pins over; worst wire16591/A 0.4162 ns (at most 0.32), wire16586/A 0.4044 ns (at most 0.32)
            (shift the same)
    PASS  slack        30 of 30 items passed, 374 s
    FAIL  clocks       14 of 16 items passed, 854 s
            fail slew/func/TT: 61.298 ps (at most 60), u_dispatch_alloc/credit_dropped[2]$_SDFF_PP0_/CLK; 2 of 8578 pins over
            fail slew/shift/TT: 61.298 ps (at most 60), u_dispatch_alloc/credit_dropped[2]$_SDFF_PP0_/CLK; 2 of 8578 pins over
    PASS  drc          3 of 3 items passed, 3329 s
    FAIL  record       16 of 19 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_core_reset_response_kept_to, bench_core_reset_response_slverr_from
            fail cell_area_um2: 6964.3, recorded as 6731.2 (within 135)
            fail excepted_endpoints: 14, recorded as 8 (within 0.02)
    SIGNOFF FAIL frd_top (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, LVS, routing, DRC, IR, gate-level simulation,
bench, coverage and mutants among them: setup +31.1 ps at SS, hold +8.1
ps at FF (the worst of both modes), 208.21 mW, 932,970 um of wire. The
slew pins are the five of the ECO's own report, over the limit at every
corner. Sign-off's ``slack`` check passed ``shift`` too, on the shard's
Liberty views. The project's flat timing of the whole hierarchy
(``scripts/flat_timing.tcl`` at FF, run by hand on this build after the
sign-off) fails both modes::

    FLAT FAIL: flat func fast: setup WNS 202.3 ps, TNS 0.0 ps, hold WNS -0.3 ps, 0 endpoints untimed, 0 loaded drivers unannotated, 0 partly
    FLAT FAIL: flat shift fast: setup WNS 2378.8 ps, TNS 0.0 ps, hold WNS -11.2 ps, 0 endpoints untimed, 0 loaded drivers unannotated, 0 partly

In ``shift`` it reads what the ECO's session read, ``s_axi_wdata[2]`` to
``u_axi_slave/request_wdata[2]`` at -11.2 ps and ``request_wdata[26]`` at
-1.1 ps, so this miss is real by the project's own check and sign-off's
reading of ``shift`` does not show it. In ``func`` the one miss is a
crossing from a shard, ``u_shard2/u_issue/iss_req[138]`` to
``u_column_fifo2/g_entry[0].entry_q[138]`` at -0.3 ps: flat timing reads
hold at a shard's pins a few ps worse than the shard's nominal views,
which the ECO's margin of 6 ps on such paths did not cover here. Two clock pins at TT are 1.3 ps over the
clock slew limit, a fault that closure-10's layout did not have; its
cause was not studied in this run. The ``record`` items are those that
``--record`` renews (closure-10 read the same two), and the cell area,
which the port band buffers and round 1's 7,902 cells (closure-10: 4,672)
raise by 3.5%. The ECO top was not signed off, since it shares this
layout.

The third round again, with the turn buffer and the AXI hold margin
--------------------------------------------------------------------

Commit 78bb032 changes round 3 (a BUFx12f at the turn of the route where
a slew pin's driver has its largest drive; 30 ps of hold on paths from an
AXI input). ``make top TOP_THREADS=12`` ran round 3 again on this build's
round-2 database from 20:44, beside the sign-off: its slew step put 9
turn buffers (``eco3_slew_0`` at x 272.4, y 109.8 um, at the spine end of
the channel, for ``wire16591``'s net) and 3 more slew buffers and sized
26 drivers, its hold step 3 buffers in ``func`` and 36 in ``shift``.
Every signal net was routed again to 0 markers in 4,280 s. Its own
extraction (``reports/eco3_after_*.summary.rpt``), against round 3's first
form:

===========================  ==============  ===========
slack (ps), extracted        first form      new form
===========================  ==============  ===========
setup, SS, func                         5.7         15.2
hold, FF, func                          8.1          7.9
hold, FF, shift                       -11.2         -0.2
pins over the slew limit, SS              6            1
===========================  ==============  ===========

The stage then stopped while writing ``reports/eco3.rpt`` with the Tcl
error ``extra characters after close-quote``, after every session had
finished, so it left no stamp and round 4 did not run; the cause was not
found in this run. The shift hold and the last slew pin were not read
further.

CI
--

``.ci/run`` on a clean clone of commit ed5befd (the port bands and their
notes), with an empty home, beside the top's route on twelve threads:
passed in 1,469 s.

``.ci/run`` on a clean clone of commit ccddcad (the sign-off record of
this run), with an empty home, beside the top's third round on twelve
threads: passed in 2,175 s.
