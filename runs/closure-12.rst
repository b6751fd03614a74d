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

CI
--

``.ci/run`` on a clean clone of commit ed5befd (the port bands and their
notes), with an empty home, beside the top's route on twelve threads:
passed in 1,469 s.
