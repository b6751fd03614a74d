closure-8: the AXI slave in resets, every level again from an empty build folder
================================================================================

The AXI4-Lite slave took transfers while the core was in reset and held
its response valids into an AXI reset (below), so its RTL changed after
the freeze, and the top has to be laid out and signed off again in both
revisions. The build folder of run closure-7 was gone, so run closure-8
builds every stage from committed files in ``/work/main`` with its build
folder under ``/var/cache``: ``make shard`` (eight threads), then ``make
top`` (twelve threads) beside ``make eco-gds-shard eco-views-shard``
(three threads).

The two faults
--------------

Counting ``clk`` edges from R, the first that samples ``rst_n`` low, the
top's registers are in reset from R+2. The slave captured the core's
synchronized reset (``core_rst``, which rises after R+1) in an ``aclk``
register, and its readies came from registers set one ``aclk`` cycle
earlier, so a read or write offered around the fall was still taken at
R+3, R+4 or R+5, and answered with SLVERR. Second, ``s_axi_rvalid`` and
``s_axi_bvalid`` came from registers that only the synchronized AXI reset
cleared, two ``aclk`` edges after the pin fell, while AXI asks for both
low during the reset.

The fix (commit acee301):

- The slave sees the core reset through a synchronizer of its own
  (``frd_sync2_related``), whose first register samples ``rst_n`` on
  ``clk`` and second on ``aclk``, so it knows of the reset after the first
  ``aclk`` edge after R. Its readies and its handshake are gated with that
  register. A ready for edge R+2 is launched at edge R, where only the
  first register has seen the pin, so a transfer can still be taken at R+2
  when that is an ``aclk`` edge (it ends with SLVERR and zero data), and
  none from R+3 until the core is out of reset. Gating with ``core_rst``
  itself was tried in simulation first and passed there, but ``core_rst``
  rises one ``clk`` cycle before an ``aclk`` edge, and the 1,180 ps
  output budget leaves no room for that path.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated with the ``aresetn`` pin
  (``aresetn | test_mode``), so they fall with it. The path from the pin
  to the two outputs is timed under the pin's existing one-period
  ``set_max_delay``, and in ``shift`` the case on ``test_mode`` removes
  it.

``signoff run --only crossings`` on the top's placed database (a copy of
the configuration with the placed database as its layout, not kept) passed
with the new synchronizer named in the reset crossing of ``rst_n`` and the
``aresetn`` gates in place: 5 of 5 items. ``signoff run --early`` on the
new netlist passed (sdc, constrained, exceptions).

The bench's new tests (``slave_core_reset``, ``axi_reset_responses``)
fail on the slave of commit 4c225da: handshakes at R+3 (12 times), R+4
(12) and R+5 (4), and a held response valid still high 5 ps after the fall
of ``aresetn``. Both pass on the new RTL; the bench measures a transfer in
flight keeping its answer when its response is due by R+3 and getting
SLVERR from R+5 (``FIGURE core_reset_response_kept_to 3``,
``core_reset_response_slverr_from 5``). Their first form made the bench's
build take 22.7 minutes, because Verilator inlined every test into one
function of 310,000 lines; with each test in a ``fork`` of its own the
build takes 3.6 minutes and the sign-off's bench check 114 s.

The shard
---------

The shard's inputs did not change, and its stages (synthesis to views,
2 h on eight threads, detailed route 1 h 14 min beside other work, peak
16.9 GB) gave closure-6's shard again: the timing ECO stage made no edit,
at +12.4 ps of setup at SS and +10.1 ps of hold at FF.

``signoff run -j 3 --record signoff/frd_shard.toml`` (beside the top's
build, at low priority, 13,400 s): SIGNOFF FAIL ``frd_shard``, 27 passed
and ``rtl`` failed. Everything else passed as in closure-6: slack 36 of 36
(setup +12.4 ps, hold +10.1 ps), equiv, crossings, bench 15 of 15 with the
new tests, coverage, gatesim 24 of 24, mutants (the same two survivors),
power, IR, DRC and LVS. The ``rtl`` check (the final netlist against the
RTL) proved the ports, all 200 outputs, and every register's clock and
reset equal, but left 322 RTL registers without a partner
(``u_issue.hold_select[14]`` and on) and 4,568 registers unmatched, and
then reported 4,707 of 6,207 registers' next states and 30 macro inputs as
different::

    FAIL  rtl          4 of 6 items passed, 12937 s
            fail registers: 4707 of 6207 registers' next states differ from the RTL:
            u_cam.g_entry[2].second_meta_entry, ...

The shard's RTL, netlist and layout are those that passed this check in
closure-6 and closure-7, and ``equiv`` (the final netlist against the
synthesized one) passed in the same run. The check ran 3 h 36 min here,
where closure-6's whole sign-off of the shard took 44 minutes, on a
machine whose memory was nearly exhausted at times (a CI run was stopped
twice to free it). Run again alone on the same build (``signoff run
signoff/frd_shard.toml --only rtl -j 3``, beside the top's timing ECO
only), it passed::

    PASS  rtl          6 of 6 items passed, 1988 s

So the failure came from the loaded run and not from the design, though
the command gave no time-out or other reason for it. The run's figures
were not committed to ``runs/signoff.csv``.

The next session ran the whole sign-off again on the same build (``make
signoff-shard SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``, at commit f16d0fe,
beside the top's timing ECO on twelve threads, with memory to spare):
``SIGNOFF PASS frd_shard: 28 passed`` in 4,289 s, ``rtl`` 6 of 6 in its
last 1,670 s. Its figures are those of closure-6 and closure-7 (setup
+12.4 ps, hold +10.1 ps, 23.224 mW) with the bench's two reset-response
figures added, and went into ``runs/signoff.csv`` (commit 924c83e). The
ECO shard's sign-off (``make eco-signoff-shard SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=3``) then passed too: ``SIGNOFF PASS frd_shard-eco: 29
passed``, setup +14.2 ps, hold +11.0 ps, 23.286 mW (commit 4ba744f).

The top
-------

The top's stages from synthesis of the new RTL ran on twelve threads
beside the ECO shard's functional ECO. Placement read +71.9 ps of setup
and +5.4 ps of hold on placement estimates, the clock tree stage +14.7 ps
and +5.0 ps. Detailed route took 2 h 11 min 45 s beside the other work
(closure-6: 1 h 12 min alone with the ECO shard), with 24,876, 5,666,
4,889, 179, 7, 2, 2 and 0 markers after its passes and a peak of 20.5 GB.
The first round of the timing ECO was routing its edits again when the
session ended and was stopped; the next session ran ``make top`` again,
which kept every stage up to the route and ran the timing ECO from there.

From ``reports/eco.rpt`` and ``reports/eco2.rpt``:

=====================================  ==========  ==========  ==========
Figure (extracted)                     route       round 1     round 2
=====================================  ==========  ==========  ==========
setup, SS, ``func``                    +18.7 ps    +45.2 ps    +45.2 ps
hold, SS, ``func``                     +14.2 ps    +31.9 ps    +31.9 ps
hold, FF, ``func``                     -11.4 ps    -2.4 ps     -2.4 ps
hold, FF, ``shift``                    -67.3 ps    +3.1 ps     +3.1 ps
pins over the slew limit, SS           84          8           8
=====================================  ==========  ==========  ==========

Round 1 added 3,895 cells (40 clock delay buffers, 7 clock driver copies,
3,313 hold buffers in ``func`` and 485 in ``shift``, 50 buffers under 11
long nets), swapped 4 to SLVT,
resized 51 and moved 9, and routed all 38,042 signal nets again from
their guides to 0 markers (25,559, 5,833, 5,009, 266, 22 and 0 after its passes) in
6,903 s beside the shard's sign-off. Round 2 made 4 Vt swaps (one clock
leaf driver slower, one cell to SLVT for setup, one slew driver, one cell
slower for hold) and changed none of the figures above. ``signoff run
--only slack,electrical`` on that final database (a folder of its own,
not kept) read the same: setup +45.2 ps, hold -2.4 ps, and failed both.

What was left needs cells that no swap gives. The hold path runs from
``s_axi_wdata[11]`` through eight RVT hold buffers into
``u_axi_slave/request_wdata[11]`` (an LVT register; in RVT it read
-0.9 ps). The eight slew pins (up to 353.2 ps) lie on five nets that the
first round's slew step leaves, since it sizes no scan flop and a port
has no driver cell: three scan flops whose output reaches a scan input 80
to 100 um away (``u_dispatch_alloc/credit_dropped[3]`` to
``u_config/dispatched_count[0]``, and two ``u_ingress2`` slot registers;
in SLVT they still read up to 313.7 ps), and the ports ``scan_in[8]`` and
``scan_in[17]``, whose first buffer stands 110 um inside the die (348.3
and 323.1 ps behind the ports' driving cell).

The third round (``flow/eco_round3.tcl``, commit 1695d68) adds those
cells: a ``BUFx4f`` beside the flop or the port on each net with a pin
over 310 ps at SS, and a delay buffer at each endpoint under 4 ps of hold
at FF. On this database it put 8 slew buffers (the five nets above and
the ports ``scan_in[19]``, ``scan_in[22]`` and ``s_axi_awaddr[4]``) and 3
hold buffers (``u_axi_slave/request_wdata[11]``, and twice
``u_axi_slave/request_addr[4]``, which the buffer at its port had taken
to -15.4 ps). Routed among the other nets' wires in the round's session,
its 21 changed nets read 659 router markers after the first pass (27
minutes; 515 of them metal spacing on M1 and M2), as closure-4 and
closure-5b had found that form stuck, so that run was stopped and the
round routes every signal net again from its guides, as the first does.

From ``reports/eco3.rpt`` of that first form (11 cells added, 44,821
nets routed again to 0 markers: 25,484, 5,909, 4,583, 187, 5 and 0 after
the passes, 6,665 s):

=====================================  ==========  ==========
Figure (extracted)                     round 2     round 3
=====================================  ==========  ==========
setup, SS, ``func``                    +45.2 ps    +46.8 ps
hold, SS, ``func``                     +31.9 ps    +31.9 ps
hold, FF, ``func``                     -2.4 ps     -2.5 ps
hold, FF, ``shift``                    +3.1 ps     +3.1 ps
pins over the slew limit, SS           8           2
=====================================  ==========  ==========

The eight pins and ``request_wdata[11]`` (now +5.3 ps) were mended, but
the full reroute moved what the round had not touched by more than its
margins: ``u_axi_slave/request_addr[10]``, +31.1 ps at FF on round 2's
extraction, read -2.5 ps, because the wire of its port net
``s_axi_araddr[10]`` from the die's edge to its first hold buffer came out
at 11.9 fF in place of 20.2 fF (the port's delay behind its driving cell
57.4 ps before, 32.5 ps after); the driver of ``cfg_wdata[8]``, an
``INVx6`` whose net crosses the die to the eight shards' unread pins, read
326.4 ps; and the buffer behind the ``scan_in[35]`` port 320.5 ps.
Flat timing of the whole hierarchy on that final database (the shard's and
the top's netlists and SPEFs in sta, ``scripts/flat_timing.tcl``), in
``shift``, with the registers behind clock gates timed: SS setup
+1,159.9 ps and hold +26.5 ps, FF hold +0.5 ps (from
``u_shard2/u_issue/iss_req[160]`` into ``u_column_fifo2``'s entry 2,
where the top alone read +3.1 ps), no endpoint untimed, every driver
annotated (``FLAT PASS`` at both corners, 597 s and 866 s, 6.6 GB). The
top was not signed off on it.

.. image:: closure-8-top.png
   :alt: the top after the third round's first form with its eight shards merged in: black outlines, grey SRAM macros, cell density in green, the M7 fabric bus channels in light blue

The picture (``scripts/gds_image.py`` on that final GDS and DEF): 24
macros, 95 M7 channels, 634 straps.

The round's second form (commit 2b634da) keeps 30 ps of slew margin and
sizes a logic driver up, keeps 15 ps of hold on paths from an input port
and 6 ps elsewhere (15 ps everywhere took 1,130 endpoints, nearly all scan
inputs that round 1 had left at 13 to 15 ps), and puts a buffer beside
every AXI input whose loads all lie beyond 20 um, so that no port's
driving cell sees a long wire whose route can change. On round 2's
database it makes 69 buffers at ports and scan flops (58 of them at AXI
inputs with no other need), 16 larger drivers and 46 hold buffers in
``func``. It was started with ``make top`` near the end of the session;
its layout, the top's views and the sign-off of the top in both revisions
are the next work.

Checks that changed
-------------------

- Flat timing, the hand-off SDC check and CI's flow check now hold the scan
  flops' SE pins at 1 in ``shift`` in place of ``scan_en``
  (``scripts/shift_gated.tcl``), so OpenSTA passes clock edges through the
  clock gates, and each fails on any endpoint without a clock or a
  constraint. On the shard's global placement in ``shift``, 8,608
  endpoints were untimed with ``scan_en`` held and none with the new
  constraints; in ``func`` none. The CI check on that database with the
  old case kept failed as it must (``CI FLOW FAIL: shift: 8608 endpoints
  without a clock or constraint``). On the routed shard, both hand-off SDCs
  passed (``HANDOFF SDC PASS ... every endpoint timed``), and the shift
  SDC with ``scan_en`` held at 1 again failed as it must (8,608 endpoints
  untimed). On the routed top (the third round's first form, with the
  untimed count below) ``make flat-timing-bad`` failed as it must on both
  bad inputs: the shard SPEF cut in half (152,384 loaded drivers
  unannotated, 3,242 partly) and the top's shift SDC without its output
  delays (756 endpoints untimed).
- In ``func`` the flat check first failed on the routed top with 3
  endpoints untimed: the first stages of the reset synchronizers, which
  ``rst_n`` and ``aresetn`` reach under their one-period
  ``set_max_delay`` and which ``check_setup`` lists as unconstrained. An
  endpoint so listed now counts as timed when a constrained setup path
  reaches it (commit 74e6503); each of the three has one (1,098.6 to
  2,098.3 ps of slack).
- The shard's ``unread_input`` allowance names ``cfg_wdata`` bits 2 to 31
  and the top's static crossing ``iss_req[164]`` only.
- CI runs coverage and the ECO revision's function checks and early
  sign-off. ``.ci/run`` on a clean clone of commit 9b9cb39 passed in
  46 min 36 s (196 CPU minutes) beside the top's layout: bench, coverage
  and mutants at all four levels (the top's and the ECO top's mutant
  checks 2,186 s and 2,547 s), the shard's flow checks in both modes (0
  untimed endpoints), early sign-off at all four levels and the floorplan
  check.
  On clean clones of later commits it passed again, beside the top's
  timing ECO: at 1695d68 in 2,278 s and at 2b634da in 2,688 s.
