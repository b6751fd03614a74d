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
the command gave no time-out or other reason for it. The shard still needs
one whole sign-off run with a PASS verdict, which the next ``make signoff``
gives. The run's figures were not committed to ``runs/signoff.csv``.

The top
-------

The top's stages from synthesis of the new RTL ran on twelve threads
beside the ECO shard's functional ECO. Placement read +71.9 ps of setup
and +5.4 ps of hold on placement estimates, the clock tree stage +14.7 ps
and +5.0 ps. Detailed route took 2 h 11 min 45 s beside the other work
(closure-6: 1 h 12 min alone with the ECO shard), with 24,876, 5,666,
4,889, 179, 7, 2, 2 and 0 markers after its passes and a peak of 20.5 GB.
The first round of the timing ECO was routing its edits again when this
record was written. Its figures, the second round, the views, and the
sign-off of the top in both revisions are not yet run.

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
  untimed). The flat check's bad input (the top's shift SDC without its
  output delays, ``make flat-timing-bad``) needs the routed top and has
  not run.
- The shard's ``unread_input`` allowance names ``cfg_wdata`` bits 2 to 31
  and the top's static crossing ``iss_req[164]`` only.
- CI runs coverage and the ECO revision's function checks and early
  sign-off. ``.ci/run`` on a clean clone of commit 9b9cb39 passed in
  46 min 36 s (196 CPU minutes) beside the top's layout: bench, coverage
  and mutants at all four levels (the top's and the ECO top's mutant
  checks 2,186 s and 2,547 s), the shard's flow checks in both modes (0
  untimed endpoints), early sign-off at all four levels and the floorplan
  check.
