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
