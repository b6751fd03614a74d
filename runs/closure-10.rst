closure-10: the core reset one edge later, the top laid out again
==================================================================

Two ports still took a transfer at the first edge at which the logic
behind them was in reset. With the core reset synchronized by two
registers, the top's registers were in reset from ``clk`` edge R+2, and:

- each ingress port drove ``ingN_ready`` from a register that the reset
  clears at R+2, so the ready was still high there and the request went
  into a buffer that the same edge reset;
- the AXI slave, whose own view of the core reset reaches ``aclk`` only at
  the first ``aclk`` edge after R, had raised its ready at edge R when R
  is an ``aclk`` edge, and took the transfer at R+2. No signal launched at
  ``clk`` edge R+1 can reach that ready within its 1,180 ps budget.

The fix moves the reset rather than the slave (commits 8a2ca8b and
cbb28dc). ``frd_reset_sync`` with ``LATE`` set asserts the core reset one
edge after its synchronizer sees it and releases it with the
synchronizer, so the top's registers are in reset from R+3 to A+1 and
release, inputs and the first request after the reset keep their edges.
The slave's ready raised at R now meets a core that is not yet in reset
at R+2. Each ingress ready is gated with the synchronizer's output, which
is a register in every mode, so it is low from R+2 and no path runs from
``rst_n`` to it in test mode. The first form (8a2ca8b) cleared the ready
register one edge early instead, which left the pins as before (ready high
at R+2, the request dropped at R+3); the bench's first run of the new test
showed it, and the layout run started on it was stopped at its route.

The bench's new test ``reset_handshakes`` (commit 5e2f10e) fails on the
tops of 09ed396 and 8a2ca8b (``ing0_ready high at edge R+2 of a core
reset``, 42 mismatches) and passes on cbb28dc. All twelve bench runs pass
(131,210 ``clk`` cycles, 8 s); the throughput and latency figures and the
reset-response window (answer kept when due by R+3, SLVERR from R+5) are
unchanged.

Function checks and early sign-off
----------------------------------

``make signoff-function-top`` at 5e2f10e (three jobs, 15 min): lock,
design, bench (16 of 16), coverage and mutants passed. The top draw caught
29 and 19 with the two survivors that *Easel-FRD verification* lists (the
pop of a one-slot queue in a shard's admission, port 0's second request
held back). ``signoff run signoff/frd_top.toml --early`` on the new
synthesized netlist (29,681 cells, 29,212 before): SIGNOFF PARTIAL with
lock, exceptions, constrained and sdc passing (22,852 timed endpoints).

The shard
---------

The shard's configuration lists ``frd_reset_sync.sv`` and runs the top's
bench, so its synthesis ran again and gave the same netlist, and every
later shard stage kept its database. ``make signoff-shard
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` beside the top's route, 16:26 to
17:19: SIGNOFF PASS frd_shard, 28 passed (not applicable: frozen,
antenna, rebuilt, levels, faults, record), with the recorded figures
unchanged (setup +12.4 ps, hold +10.1 ps, 23.224 mW, 3.116 requests per
cycle), so ``runs/signoff.csv`` did not change.

The top up to its route
-----------------------

``make top TOP_THREADS=12`` from synthesis. Placement read +29.9 ps of
setup and +5.1 ps of hold on estimates (closure-9: +71.9 and +5.4), the
clock tree +24.6 and +4.8 ps (+14.7 and +5.0). The detailed route read
24,500, 5,289, 4,456, 167, 24, 4, 4 and 0 markers in 1 h 2 min (peak
19.6 GB), 914,521 um of wire.

The timing ECO
--------------

The routed extraction read +0.1 ps of setup at SS, hold at FF of -12.5
ps (``func``) and -83.7 ps (``shift``), and 54 pins over the slew limit
(closure-9: +18.7, -11.4 and -67.3 ps). Each round from its own report:

==============================  =======  =======  =======  =======  =======
slack (ps), extracted           routed   round 1  round 2  round 3  round 4
==============================  =======  =======  =======  =======  =======
setup, SS, func                     0.1     20.8     20.8     28.3     28.3
hold, SS, func                     24.0     25.6     15.5     22.9     22.9
hold, FF, func                    -12.5     -5.3     -3.6     11.6     11.6
hold, FF, shift                   -83.7     -4.9     -3.2     11.6     11.6
pins over the slew limit, SS         54       12       10        3        1
==============================  =======  =======  =======  =======  =======

Round 1 added 4,672 cells (75 clock delay buffers, 4 clock driver
copies), swapped 16 to SLVT and resized 48; 38,464 nets were routed again
to 0 markers in 4,428 s (24,622, 5,200, 4,174, 186, 4, 1, 0). Round 2
made 20 swaps, 10 of them clock leaf drivers one flavour slower (455 s).
Round 3 added 69 slew buffers (57 of them at AXI inputs), 361 hold
buffers in ``func`` and 35 in ``shift``, and sized 26 drivers; every
signal net (46,390) was routed again to 0 markers (24,930, 5,224, 4,115,
163, 2, 0) in 4,441 s. Round 4 made 3 swaps. ``make top`` wrote the final
database, GDS and views at 20:18; the whole layout took 4 h 20 min from
synthesis.

The pin left over the slew limit
--------------------------------

Timing of the fourth round's database and extraction at SS (probe,
``report_check_types -max_slew -violators``)::

    Pin                                    Limit    Slew   Slack
    eco3_slew_49/A                        320.00  353.12  -33.12 (VIOLATED)

``eco3_slew_49`` is round 3's buffer for ``s_axi_wdata[23]``. Round 3
puts such a buffer at the port, but the AXI ports stand on the north
edge in the 9.94 um channel between shards 1 and 2, where there are no
rows, so the buffer is legalized at the spine's upper edge (y = 161.7 um),
114 um from the port (y = 275.9 um). The port net therefore keeps its
whole length: 28.9 fF, 243.5 ps at the port from the SDC's driving cell
and 353.1 ps at the buffer. The other AXI input nets through the channel
read 22 to 27 fF, just under the limit, so their slews depend on how the
full reroute fills the channel; in closure-9 every one stayed under it.
The buffer at the port cannot shorten such a net. The nets need a
shorter or less resistive path from the port to the first cell: rows for
the first buffer at the channel's north end, or a route for these nets
on the upper layers.

Sign-off
--------

``make eco-signoff-shard SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` (the
ECO shard's functional stage ran again, since its input stamp follows the
base shard's synthesis, on three threads): SIGNOFF PASS frd_shard-eco, 29
passed (not applicable: antenna, rebuilt, levels, faults, record), with
the recorded figures unchanged.

``signoff run -j 7 signoff/frd_top.toml --out build/signoff/frd_top_c10``
on the top of this run, without ``--record``, 20:19 to 21:13 (its
``drc`` check 3,004 s)::

    FAIL  electrical   11 of 13 items passed, 322 s
            fail slew/func/SS: 1 pins over; worst eco3_slew_49/A 0.3531 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco3_slew_49/A 0.3531 ns (at most 0.32)
    FAIL  record       17 of 19 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_core_reset_response_kept_to, bench_core_reset_response_slverr_from
            fail excepted_endpoints: 14, recorded as 8 (within 0.02)
    SIGNOFF FAIL frd_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, DRC and LVS among them: setup +17.1 ps at SS,
hold +11.6 ps at FF, 207.22 mW, 29,681 synthesized cells, 920,390 um of
wire. The ``record`` items compare with release 1.0's record: the two
reset-response figures are new to the top's record, and the six more
excepted endpoints are those of commit acee301 (the slave's own
synchronizer and the two response valids gated with ``aresetn``, in both
modes), so a run with ``--record`` writes them. The slew pin stands in
signoff/pending. The ECO top was not signed off, since it shares this
layout and its pin.

``.ci/run`` on a clean clone of commit 3e07c67, with an empty home, beside
the top's sign-off: passed in 1,441 s.

The project's own checks
------------------------

``make -k -j 3 checks`` on this build, after the sign-off (21:52 to
22:10): flat timing of the whole hierarchy (``func`` at SS setup +17.1 ps
and hold +22.9 ps, at FF hold +11.3 ps; ``shift`` setup +1,411.6 ps at SS,
hold +22.9 and +11.3 ps; 0 endpoints untimed in each), port register
clocks (top 28.0 ps at SS and 25.2 ps at FF, shard 29.6 and 20.6 ps,
against 30 ps), scan shift through every chain, four-state reset, level
figures (SLVT 0.8% of the top's 45,344 cells, 16.8% of the shard's
36,191), IR feed points and bumps: PASS. ``ir-sum`` first failed because
it reads the top's sign-off from ``build/signoff/frd_top`` and this run
wrote to ``build/signoff/frd_top_c10``; with a link from the first to the
second it passed (VDD 1.75%, VSS 2.16% of both levels added, against 3%).

``make -k eco-count eco-checks`` on the same build: the ECO's cell count
(1.28% of the shard's cells), and the ECO revision's flat timing, port
register clocks, scan shift, four-state reset and level figures passed.
Its IR sum failed, because it reads the ECO top's sign-off, which did not
run on this layout.
