Easel-FRD verification
======================

The block is verified at its pins by one self-checking testbench,
``frd_tb`` in ``tb/frd_tb.sv``. It stands ``frd_top`` once as ``dut``,
plays the four queue parsers on the ingress ports, the four backend
workers on the dispatch and completion ports and an AXI4-Lite master, and
checks every transfer against a reference model of what *Easel-FRD
interface* promises. The reference model and scoreboard are the class
``frd_scoreboard`` in ``tb/frd_ref_model.sv``. The bench looks at no
signal inside the design, so it also runs unchanged on the synthesized
and final netlists. The shards are tested where they stand, through the
top.

Everything the bench needs is compiled in. The message traces of the
model-checked protocol are a table in ``tests/cases/model_traces.svh``,
and the counterexamples of the Murphi models (*Easel-FRD plan*, section
Findings) are coded as directed scenarios in the bench itself. The bench
reads no file, writes none and uses no DPI.

Clocks and sampling
-------------------

``clk`` runs at the period given by ``+period_ns`` (1.176 ns). The bench
divides it by two for ``aclk``, which rises a fixed skew after every
second ``clk`` rising edge. The skew is 60 ps in most runs. The
three reset runs also use 0 and 120 ps, and at 0 the two edges fall in
one simulation step.

All inputs are driven on the falling edge of ``clk``, the AXI inputs on
the falling edge after each ``aclk`` rising edge. All outputs are sampled
20 ps before the rising edge that takes them, and every handshake, credit
and completion is counted at that edge. The resets change a little after
a rising edge (and after the ``aclk`` edge that follows it), at a random
offset, and are held low for exactly 16 ``clk`` periods unless a run says
otherwise. ``scan_en`` and ``scan_in`` are held at 0, and so is
``test_mode`` except in one part of the ``axi_reset`` run.

Workload
--------

The workload run is the specification's bench workload.

- All four ingress ports offer a request in every cycle.
- Node IDs come from a pool of 1,024 random 64-bit IDs, 128 for each
  shard by the node hash.
- 45% of requests are READs (15), 45% WRITEs (16) and 10% metadata
  operations, shared evenly by GETATTR (3), SETATTR (4), LOOKUP (1),
  FLUSH (25), FSYNC (20) and FORGET (2).
- The offset is a random 4 KiB page below 1 GiB plus a random byte
  offset, and the length is 1 to 16,384 bytes, so most ranges are
  disjoint.
- Each worker has an 8-entry input buffer and returns 8 credits after a
  core reset. It takes one request out of its buffer per cycle, returning
  one credit for it, and completes each request 16 to 24 cycles (uniform)
  after the edge that dispatched it. Completions go out on any free
  completion port, up to four per cycle.
- Tags are unique among the requests that have not completed, and the
  scoreboard identifies requests by them. The bench numbers its requests
  and multiplies the number by 40,503 modulo 65,536 to get the tag, so a
  run of a few thousand requests still sets every tag bit.

The run warms up for 300 cycles and then counts the requests taken at the
ingress ports over 2,000 cycles. It prints ``FIGURE requests_per_cycle``,
which must be at least 3.0, and the start and end of that window as
``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, so that the
power analysis can take its activity from the same window. The sources
then stop, the block drains and its registers are read.

Reference model
---------------

The scoreboard keeps every accepted request with its port, cycle of
acceptance, page range, dispatch and completion. It checks the following
at every edge.

========================================  ===================================
Check                                     Source
========================================  ===================================
a dispatch names a request that was       ordering rule 1
accepted, not dispatched before and not
dropped by a reset
its descriptor is unchanged and its       ordering rule 1, Descriptor
shard field is the node hash
its slot is below ``WINDOW_DEPTH`` and    ordering rule 1
not held by an outstanding operation of
that shard
no conflicting operation of the node is   ordering rule 2
outstanding, counting the edge that
samples its completion
no older conflicting request of the same  ordering rule 3
ingress port is still undispatched
no older request of the same port and     ordering rules 4 to 6, see below
shard was passed while surely admitted
and ready
no dispatch while the port's credit       Dispatch ports
counter is 0, counter saturates at 15
and counts dropped credits
every accepted request is dispatched and  ordering rule 1
completed once the sources stop, within
a bound
``ingN_ready`` does not change between    Ingress ports
the falling and the rising edge
no ingress ready from edge R+2 and no    Resets
dispatch from edge R+4 of a core reset,
each up to edge A+2
AXI handshakes: one transfer at a time,   AXI4-Lite slave
the next taken after the last response,
``awready`` equal to ``wready``,
responses held until taken, no response
without a transfer, every transfer
answered within 400 ``aclk`` cycles
no slave ready and no response from the   Resets
fourth ``aclk`` edge of an AXI reset up
to its edge A+2, no transfer taken from
edge R+3 of a core reset up to the third
``aclk`` edge after its edge A
``s_axi_rvalid`` and ``s_axi_bvalid``     Resets
low 5 ps after ``aresetn`` falls and at
every ``aclk`` edge that samples it low
with ``test_mode`` high, the quiet       Top-level ports (``test_mode``),
windows above start two edges earlier    Resets
and end at edge A, the ingress readies'
from R+1 to A+1
========================================  ===================================

With ``test_mode`` high the reset pins bypass the two synchronizer
registers, so we take the two edges out of each window. The interface
gives no edges for this mode, and the bench checks only that the outputs
are quiet by then, not when they come back. In this mode the response
valids fall only at the first ``aclk`` edge that samples ``aresetn`` low,
so their fall with the pin is checked with ``test_mode`` low only.

At a skew above 0 the ``aclk`` edge just after ``clk`` edge A already sees
what A launched (section What is not checked), so the bench counts it as
the first ``aclk`` edge after A.

Ordering rule 5 depends on when a request is admitted, which the pins do
not show, and on the order in which requests of different ports reach a
shard, which is free. The scoreboard therefore checks it only where the
outcome is certain. Take X dispatched from shard *s*, and Y an older
request of the same port and shard that is still undispatched. By rule 4
Y reached the shard first. If Y is a data operation and its node has no
metadata operation and no operation conflicting with Y in flight, and the
node's last completion was sampled at least two cycles before X was
accepted, then the node was never held, Y was admitted before X, and Y
was ready when X issued. X going first is then an error. The directed
runs add cases where the whole order is fixed.

The largest of these is the queue order test of the ``stamp_wrap`` run.
Each shard gets 272 requests from one port with ``issue_enable`` at 0, so
the first 16 fill the window and the other 256 every queue slot. Seven
nodes share the queued ones in a random interleaved order, with weights
that give one node about 80 requests and another about 7, and an eighth
node sends the last request into the window and the last one of all. All
are READs and WRITEs to disjoint pages, so none is held or waits on
another. The shard ``STATUS`` must then read 16 window entries, 8 CAM
entries and 256 queued slots. After ``issue_enable`` returns to 1 with
workers that complete in 1 to 4 cycles, the window refills from the
queues one entry at a time, and every shard must dispatch its 272
requests in the order they were accepted (ordering rules 4 to 6). This
reaches the arrival stamps of every CAM entry, the free-slot map in all
256 slots, every link address and, with the last arrival starting a new
queue, the link bypass while deep queues pop.

A node that is held is not visible at the pins, but its effect is. The
window only takes a held node's operation once it is no longer held, so
the shard ``STATUS`` of a quiet block counts exactly the operations that
the plan admits, and operations of other nodes that arrive later get the
free entries.

The register model gives every value that the interface fixes on a quiet
block: ``ID``, ``STATUS`` (0 when quiet), the credit and credit-error
counters per port, ``ACCEPTED`` and ``DISPATCHED`` since the last core
reset, and for each shard ``CTRL``, ``STATUS`` (window entries in use are
the operations dispatched and not completed), the three error counters
and ``ISSUED``. Error counts that a run causes on purpose are added to the
model by that run. Unmapped addresses answer SLVERR with zero data. The
page range, shard hash and operation class are computed by the model
from the interface's definitions, not with the helpers in ``frd_pkg``.

Runs
----

Each run is one entry of ``bench.plusargs`` in ``design.json``, starts
with both resets held for 20 cycles, and ends with ``BENCH PASS`` when the
scoreboard saw no mismatch. A run stops at 40 mismatches, and a watchdog
fails it at 40,000 cycles. Sign-off takes at most twelve runs of a
bench, so ``+test`` takes a list of tests separated by commas, run one
after the other, and a later test runs after the test of its subject.
The review findings (design review table) that each run covers are given
in parentheses.

========================  =====================================================
Run                       What it checks
========================  =====================================================
``workload``              The bench workload above, with its throughput
                          figure and a register audit after the drain (O1, B3).
``idle_latency``          One READ from each ingress port to each shard on an
                          idle block, with every worker holding credits. Each
                          latency, counted as in *Easel-FRD interface* section
                          Latency, must be exactly 13, and the worst is
                          printed as ``FIGURE idle_latency_cycles``.
``ordering``              At one node: the six metadata opcodes, a READ and a
                          WRITE in sequence, each dispatched only after the one
                          before completed; metadata from four ports at once;
                          WRITE then overlapping READ, READ then overlapping
                          WRITE and two overlapping READs, each waiting while
                          the first is held by its worker; a disjoint WRITE
                          passing a held WRITE and a waiting READ, and a WRITE
                          passing a held READ; the older of two READs released
                          together going first although it sits in a higher
                          slot; ranges at the top of the 48-bit offset space
                          and past it, and of length 0, each with requests that
                          must wait and requests that must pass (B5). In every
                          shard, 15 held WRITEs of one node on consecutive pages
                          from 0xF_FFFF_FF00, one in each of window entries 0 to
                          14, with READs of the page just below and just above
                          them that must pass and one inside that must wait.
                          In every shard, for each distance d from 1 to 15,
                          16 WRITEs of one node in window entries 0 to 15 that
                          form chains of entries d apart, each overlapping only
                          the one before it (two pages, sharing one), so every
                          dependency row has one bit. The chain heads are held
                          at their workers, nothing behind them may leave, and
                          the chains drain in order once they are released.
                          Ingress lookahead: with shard 6 unable to take a
                          request (window and CAM full, a new node at its FIFO
                          head and its FIFO full), port 0's second request goes
                          to shard 1 and must be dispatched while the first
                          waits in the port's buffer (top ``STATUS`` 0x1). Two
                          more requests of port 0 to shard 6 queue behind it,
                          and all three leave in order once shard 6 is enabled.
                          Lock sequence on one node of shard 2, beside READs
                          of other nodes from ports 2 and 3: SETLK (32), then
                          SETLKW (33), which its worker completes 4 cycles
                          after the dispatch, then the unlock SETLK. They are
                          sent together from port 0, then with the SETLKW and
                          the unlock together from port 1 once the lock has
                          completed, then with the unlock from port 0 once
                          the SETLKW is dispatched. The three must leave in
                          order, the unlock only after the SETLKW's
                          completion, and every READ of another node within
                          20 cycles, well short of a stall behind the lock.
                          Held nodes and CAM entry reuse in every shard, in
                          sixteen rounds. Sixteen held WRITEs of one node fill
                          the window, and eight new nodes each queue a held
                          WRITE and a GETATTR. As the fillers complete one at a
                          time, the WRITE of the i-th node must take the one
                          free entry, entry (round + i) mod 16, while every
                          GETATTR stays out of the window. Then each node's
                          WRITE completes and its GETATTR must leave from the
                          same entry, and a new node, whose GETATTR takes over
                          the CAM entry of that node, must be dispatched while
                          the old GETATTR is still at its worker, with a second
                          GETATTR queued behind it. When free CAM entries are
                          taken lowest first, the rounds pair every window
                          entry with every CAM entry, for the held check and
                          for the link that a reused CAM entry drops.
``collisions``            Three back-to-back requests to one node on an idle
                          block from each port, accepted in consecutive cycles,
                          the first two within 14 cycles and the third within
                          15 (O2); a one-element node queue in a full window
                          popped while the next request of the node arrives,
                          over ten relative timings (O2); a two-element node
                          queue in a full window popped while a third READ of
                          the node arrives, over eleven timings, after which
                          the third READ must enter the window while the two
                          before it are held at their workers (O2); a
                          completion and an admission of the same node on one
                          edge, over twelve timings, followed by a WRITE that
                          reuses the freed entry and two other nodes, which
                          must all drain (O3, L1); two READs released by one
                          completion dispatched on consecutive cycles in
                          different slots (O4); a full window with a held node
                          passing its queued request over for other nodes, and
                          oldest ready first in a full window (O5). Held nodes in
                          every shard (O5): nodes with a WRITE at its worker
                          and a GETATTR queued behind it, whose ``STATUS`` must
                          show only the WRITEs in the window, in three rounds
                          that put the WRITEs in window entries 0 to 7, 4 to
                          10 and 9 to 14 (the first with two READs behind each
                          GETATTR, so every CAM entry holds a queue of three);
                          a ninth node whose GETATTR takes the CAM entry of a
                          node with eight WRITEs in the window and must be
                          dispatched while they are held; an FSYNC at its
                          worker with a GETATTR of its node queued, while the
                          other 15 window entries take READs of 15 other nodes
                          that arrive later. Admission against a pending
                          descriptor write in shard 4: with a WRITE of node A
                          held at its worker, a GETATTR or an overlapping READ
                          of A and then a READ of an idle node arrive at port
                          0 one, two and three cycles apart. The idle node's
                          READ must leave within 14 cycles with its own
                          descriptor, and A's request only after the WRITE
                          completes. Latency sweep in shard 3: a READ X of an
                          idle node behind each of the 256 patterns of READs
                          of other idle nodes in the 8 cycles before it, every
                          pattern from an idle block. The sweep runs twice,
                          once with a whole pattern on one port and once with
                          the request k cycles ahead of X on port k mod 4.
                          Every request must be accepted on its planned edge,
                          and every one that the rule of *Easel-FRD
                          interface*, section Latency, admits must leave
                          within 14 cycles. The rule admits X in 126 of the
                          patterns, and the run prints X's latency for all
                          256 as a table.
                          Column contention in each column: a READ A of an idle
                          node in one shard and a READ Y in the other shard of
                          the column accepted together, and a READ B of another
                          idle node one cycle behind A in A's shard, with A in
                          the upper shard in two trials and in the lower shard
                          in two. A and Y meet at the column arbiter and are
                          held to 15 cycles, and B, which meets nothing there,
                          to 14.
``contention``            Random traffic with ``+seed=7`` on 16 nodes, nine of
                          them in shard 5 so that its node CAM fills, with 20%
                          metadata, valid dropped at random, random worker
                          take-out, credit return and latencies of 1 to 60
                          cycles. Offsets fall in eight pages: 0, 1 and 2, the
                          last page of the offset space, a random page P
                          anywhere in the space and P + 1, and the page Q that
                          differs from P only in one of page bits 16 to 35,
                          and Q - 1. With lengths up to 12,288 bytes, ranges
                          overlap, run past the top and nearly collide on high
                          page bits. One request in ten takes a random opcode
                          other than READ and WRITE, and one in ten a random
                          24-bit length, so every descriptor bit is set on
                          its way through the descriptor store. The
                          scoreboard checks every rule throughout and the
                          block must drain.
``errors``                Completions with a slot of 20, 25 and 31, to a free
                          entry, to each of the 16 slots of a shard whose only
                          entry waits with ``issue_enable`` at 0, with a wrong
                          tag, twice in one cycle (two and four ports, and
                          behind a lower port with a wrong tag), again in a
                          later cycle, and naming an idle shard; the three
                          counters of every shard read, then with all three
                          of shard 1 above zero, ``CTRL`` (1) and each
                          counter written in turn, and only the written
                          counter must clear; credits
                          raising every counter to 15 and beyond, with and
                          without dispatches in the same cycles, read in
                          ``DSP_CREDITN`` and ``ERR_CREDITN`` and cleared
                          (L5, L2, B6); then, with every ``ERR_CREDITN`` above
                          zero, writes with no strobe set to ``ERR_CREDIT0``
                          and ``ERR_CREDIT3`` and writes to ``ID``,
                          ``ACCEPTED``, an unmapped top address and shard 2's
                          ``CTRL`` must clear none of them, and each
                          ``ERR_CREDITN`` written in turn with one strobe set
                          must clear itself alone and count the two credits
                          dropped after its clear, before any other access.
                          Random traffic after each group shows that the
                          block still works.
``registers``             Reset values of every register, address bits 1:0
                          ignored, unmapped reads and writes (SLVERR, zero
                          data), each shard's ``CTRL`` written alone and read
                          back with its reserved bits zero, writes with no
                          strobe, writes to read-only registers; ``CTRL`` at 0
                          on shard 0 while 30 requests arrive, with the exact
                          shard ``STATUS`` of a full window, a full node CAM and
                          8 queued slots and the top ``STATUS`` of a waiting
                          ingress buffer, then dispatch in arrival order after
                          ``CTRL`` returns to 1; column FIFO 0 and then all four
                          holding requests once every worker credit is used
                          (top ``STATUS`` 0x10 and 0xF0), and none after the
                          workers take them (0); a read and a
                          write offered together, write address and data
                          offered three cycles apart each way, and slow
                          ``rready`` and ``bready``.
``core_reset``            ``rst_n`` alone in mid-traffic with credits
                          outstanding and with requests, credits and
                          completions driven during the reset, twice (L2, B6);
                          a core reset at each of 24 cycles of an AXI read and
                          of an AXI write of a shard ``CTRL``, each answered
                          with SLVERR and zero data or with a correct value
                          (L3); a request, the workers' credits and an AXI
                          read offered for the first cycle after the reset
                          ends. CE6: a core reset in each of 14 cycles of a
                          read and of a write of shard 3 ``CTRL``, and the
                          access offered in each of 12 cycles of the reset.
                          An access taken before the reset ends, whose answer
                          8 cycles after the handshake would come at edge R+3
                          or earlier, must keep its answer, at R+4 it may end
                          either way, and from R+5 it must end with SLVERR
                          and zero data. One answered before
                          the edge that samples ``rst_n`` low reads the value
                          from before the reset, one taken after the reset
                          answers OKAY with the reset value, and ``CTRL`` then
                          reads 0 after a write only in that last case. Reset
                          credits at the boundary: on port 1, after a core
                          reset of the minimum length, a lone credit sampled
                          at edge A+1 leaves ``DSP_CREDIT1`` at 0 and one
                          sampled at A+2 raises it to 1.
``slave_core_reset``      After ``core_reset`` in its run. A read and a write
                          of a top register and of shard 3 ``CTRL`` offered
                          at each ``clk`` edge from R-8 to R+8, so on both
                          ``aclk`` phases, at skews of 0, 60 and 120 ps. One
                          taken at R+2 ends with SLVERR and zero data, one
                          taken after the reset answers OKAY with the right
                          value, and a read follows each reset. The outcome
                          of a transfer in flight is printed against the edge
                          at which its response was due
                          (``FIGURE core_reset_response_kept_to`` and
                          ``core_reset_response_slverr_from``).
``axi_reset``             ``aresetn`` alone in mid-traffic: dispatch goes on,
                          a shard's ``CTRL`` at 0 survives and its waiting
                          request leaves once it is set; an AXI reset at each
                          of 24 cycles of a read and a write, each followed by
                          a read of ``ID`` offered at edge A+2 that must
                          return ``ID`` and no response left from before.
                          CE5: the same at each of 24 cycles of a read of
                          shard 3 ``CTRL`` (1) and of a write of 0 to it,
                          after which ``CTRL`` must read 0 if the slave took
                          the write and 1 if it did not.
                          With ``test_mode`` high, an AXI reset while a read
                          response waits for ``rready`` and a core reset on an
                          idle block, each quiet from the second edge.
``axi_reset_responses``   After ``axi_reset`` in its run. A read and a write
                          response held by the master while ``aresetn``
                          falls 10%, 50% and 90% of the ``aclk`` period
                          before an ``aclk`` edge and 12 ps after one, at
                          skews of 0, 60 and 120 ps. No response valid is
                          seen during the reset or in the 10 ``aclk`` cycles
                          after it, and reads of ``ID`` and shard 3 ``CTRL``
                          then answer correctly.
``both_resets``           Both resets together, at the minimum length, after
                          random traffic of three kinds at ``aclk`` skews of 0,
                          120 and 60 ps, once with a shard disabled and a
                          read in flight; then both resets at each of 24
                          ``clk`` cycles of an AXI transfer, so on both
                          ``clk`` phases of the ``aclk`` period (L4, B8).
``reset_handshakes``      After ``both_resets`` in its run. Every ingress
                          port offers in every cycle and holds its valid
                          through a core reset, eight times, with R on both
                          ``aclk`` phases at skews of 0, 60 and 120 ps: no
                          handshake from edge R+2 up to A+2, every ready high
                          at A+3. A read and a write of ``ID`` and of shard 3
                          ``CTRL`` first offered at each ``clk`` edge from R-8
                          to R+8 at the same skews (204 transfers): none taken
                          from R+3 until the third ``aclk`` edge after A, each
                          answered by the edge at which its response was due
                          as in ``core_reset``, and one offered during the
                          reset taken at that third edge.
``stamp_wrap``            One worker holds a WRITE while 1,100 other requests
                          arrive at its shard, at least 1,024 of which must
                          issue, and an overlapping READ must wait for it;
                          then the same with a FLUSH holding the node at the
                          head of its queue, which stalls arrivals, and
                          everything must drain in order afterwards (B7).
                          Then the queue order test above in all eight
                          shards at once, 2,176 requests.
``model_traces``          The message traces of ``tests/cases/model_traces.svh``:
                          credits returned during a core reset ignored, credits
                          beyond 15 counted, a completion of a request dropped
                          by a reset sampled at edges A+1 (ignored) and A+2
                          (``ERR_SLOT``), and one completion on two ports in
                          one cycle. Then the Murphi counterexamples, each
                          after a core reset of the minimum length and timed
                          from edge A+3: CE1, a READ on an idle block
                          dispatched after exactly 13 cycles, and heads of new
                          queues beside a node held behind its GETATTR, the
                          first of them, the third of three back-to-back
                          requests at its shard, within 15 cycles and the
                          second, the fourth, only printed; CE2, 256 queued
                          slots behind a held node, with the next arrival
                          waiting in the shard; CE3, 19 READs of one node with
                          their completions held, of which exactly 16 leave
                          (``STATUS`` 0x0003_0110); CE4, the workers' reset
                          credits from edge A+2 (``DSP_CREDITN`` 8), and a
                          first credit at A+1 that is lost (7, no error);
                          CE7, three back-to-back READs of one node in order,
                          the first after exactly 13 cycles, the second within
                          14 and the third within 15, and overlapping ones each
                          after the previous completion; CE8, a completion and
                          an admission of one node on one edge at five timings,
                          with the exact dispatch cycle; CE9, a held GETATTR
                          that lets exactly 511 later arrivals pass before
                          ``ing0`` stalls, and leaves first once its WRITE
                          completes. CE5 and CE6 are in ``axi_reset`` and
                          ``core_reset``.
========================  =====================================================

Expectations settled against the interface
-------------------------------------------

Three scenarios of the Murphi counterexamples were first written with
expectations that the interface did not give, and were settled when they
were coded.

- CE1, scenario B, expected both READs of new queues within 14 cycles.
  They reach shard 0 right behind the WRITE and the GETATTR of node 0x9,
  and back-to-back arrivals at one shard take turns on its single-port
  SRAMs. The interface (section Latency) gives the third of three
  back-to-back requests at one shard 15 cycles and no bound to a longer
  burst. The first READ takes 15 cycles and is held to 15, and the second,
  the fourth of the burst, takes 16, which is only printed.
- CE7 expected dispatches at cycles 12, 13 and 14. The three back-to-back
  READs leave in order with latencies 13, 14 and 15. The run holds the
  first to exactly 13 cycles, the second to 14 and the third to 15.
- CE5 expected ``CTRL`` at 0 after every write cut by an AXI reset. When the
  reset comes before the slave takes the write, the transfer is dropped and
  ``CTRL`` stays 1, as the interface says.
- CE6 expected SLVERR whenever ``rst_n`` falls before the slave takes the
  answer. Through the two-register synchronizer the window is set by pin
  edges instead (the run's entry above gives it).

In CE2 the arrivals appended to one node's queue enter the shard at one
every two cycles. No document fixes that rate, so nothing checks it.

Running
-------

``make bench`` builds the bench with Verilator (``--binary --timing``)
into ``build/bench/`` and runs every entry of ``design.json`` with
``+period_ns=1.176``, one log per run. The fakeram models are copied
from the kit with their write corrected to a plain write, and the ICG is
replaced by a behavioural latch and AND gate, because the kit's model is
built from primitives. ``signoff run signoff/frd_top.toml --only
design,bench`` runs the same runs with the kit's own cells.

All twelve runs together simulate about 131,000 ``clk`` cycles and take
about 8 s on the RTL.

Checking the checks
-------------------

Each group of checks was seen to fail on a copy of the RTL with one
planted fault, built outside the tree.

==============================================  ===============================
Planted fault                                   Caught by
==============================================  ===============================
overlapping READs not ordered                   ``ordering``, ``contention``
select takes the youngest ready entry           ``ordering``, ``collisions``,
                                                ``workload``
page range computed in 48 bits                  ``ordering``
length 0 covering no page                       ``ordering``
new dependency row not masked with completions  ``collisions``
node hash on the wrong bits                     ``idle_latency``
repeats in one cycle not counted                ``errors``, ``model_traces``
dispatch credit counter reset to 8              ``core_reset``, ``errors``,
                                                ``model_traces``
credit counter wrapping instead of saturating   ``errors``, ``model_traces``
unmapped addresses answering OKAY               ``registers``
AXI slave of commit 4c225da, which took         ``slave_core_reset``,
transfers up to edge R+5 and kept its response  ``core_reset``,
valids high for two ``aclk`` edges into an AXI  ``axi_reset_responses``,
reset                                           ``axi_reset``, ``both_resets``
top of commits 09ed396 and 8a2ca8b, whose       ``reset_handshakes``,
ingress ports took a request at edge R+2 of a   ``both_resets``
core reset
==============================================  ===============================

The two credit faults also trip assertions in the RTL, so their runs were
repeated with ``+verilator+noassert`` to see the bench's own checks fail.

The checks added for the surviving mutants of ``signoff run --only
mutants`` were seen to fail on those mutants, each repeated with the
sign-off tool's mutant build, and on four more planted faults.

=================================================  ============================
Fault                                              Failing check
=================================================  ============================
head stamp bit stuck after a pop or an append,     queue order (``stamp_wrap``)
second stamp not taken on an append to a
one-slot queue, second stamp read from the wrong
source (four CAM entries of shards 1, 3 and 7)
queue never deep in one CAM entry                  queue order, unknown tag
link macro address bit 3 stuck at 0                queue order, unknown tag
link bypass taken without a pending write          queue order, unknown tag
free-slot map losing a slot                        queue order ``STATUS`` (255
                                                   queued slots)
window entry 13 not counted for CAM entry 5 in     held nodes ``STATUS``
the held check                                     (``collisions``)
head class of a CAM entry wrong after an append    held nodes ``STATUS``
window entry 5 still linked after its CAM entry    ninth node GETATTR not
is taken for another node                          dispatched
held check without the metadata-head rule          held nodes ``STATUS``, FSYNC
(planted)                                          case
first page of window entry 9 with bit 27 at 0      high pages (``ordering``)
dependency bit of entry 10 on entry 7 cleared one  WRITE chains 3 entries apart
cycle after it is written                          (``ordering``)
overlap missing a range that starts on the last    high pages, READ inside
page of the new one (planted)
no second request offered by the ingress           lookahead (``ordering``)
allocator (planted)
port 0's second request to shard 6 taken before    lookahead order
its first (planted)
count of column FIFO 3 held at 0                   top ``STATUS`` 0xF0
                                                   (``registers``)
``test_mode`` not bypassing the AXI reset          quiet from the second edge
synchronizer                                       (``axi_reset``)
descriptor store write data bit 13 (tag bit 13)    unknown tag (``workload``,
stuck at 0                                         ``contention``, ``errors``,
                                                   ``stamp_wrap``)
``ERR_DUP`` cleared by a write to any shard        ``ERR_DUP`` after the ``CTRL``
register                                           write (``errors``)
select not loaded into the hold register while     column contention, B at 15
the output register waits for the column arbiter   cycles (``collisions``)
class bit of the link bypass inverted              third READ of a two-element
                                                   queue not dispatched
                                                   (``collisions``)
window entry 1 not counted for CAM entry 6 in the  held node sweep, WRITE not
held check                                         given the free entry
                                                   (``ordering``)
window entry 15 kept linked when CAM entry 2, 3,   held node sweep, GETATTR of
6 or 7 is taken for another node, and unlinked     a new node not dispatched
when entry 0, 1, 4 or 5 is                         (``ordering``)
=================================================  ============================

The credit-counter clear checks of ``errors`` (the group after the
credit counters are cleared) were seen to fail on a fault in the
configuration block's clear, ``error_clear[n]`` written as ``execute_q &
write_q | strobe_q & top_space & (addr_q[7:2] == 8 + n)``, which the
other runs pass, and on three faults that each keep one of its effects,
each on a copy of the RTL built outside the tree with the bench's
Verilator build and run with ``+test=errors``.

=================================================  ============================
Fault                                              Failing check (``errors``)
=================================================  ============================
the fault above: every executed write clears all   24 mismatches: all four
four counters, and a counter stays cleared after   ``ERR_CREDITN`` 0 after the
a write with a strobe set to it, at the least      writes elsewhere, and the
until the next access                              credits dropped after each
                                                   clear not counted
a write with no strobe set to a counter clears it  5 mismatches: ``ERR_CREDIT0``
                                                   and ``ERR_CREDIT3`` 0 after
                                                   the writes with no strobe
a write with a strobe set to any register clears   19 mismatches: all four
all four counters                                  ``ERR_CREDITN`` 0 after the
                                                   writes elsewhere
a counter stays cleared from its write until the   14 mismatches: the two
next access                                        credits dropped after each
                                                   clear not counted
=================================================  ============================

What is not checked
-------------------

- Ordering rule 5 is checked only in the cases described above and in
  the directed runs, since admission is not visible at the pins.
- The held rule is checked only while the held node keeps its CAM entry.
  The RTL finds a node's window entries through the CAM entry that queued
  them, and drops that link when the entry is taken for another node. A
  node whose metadata head arrives after its CAM entry was taken is then
  not held and its head enters the window, where it waits on its
  dependencies. Ordering is kept, but the plan's rule is not, so the
  bench leaves the case out until the plan or the RTL changes.
- The ingress allocator is checked to offer a port's second request past
  a stalled shard, not to grant as many requests per cycle as it could.
  The documents fix no such figure beyond the workload's throughput, so a
  mutant that only holds back port 0's second request while another port
  offers its own second survives.
- A mutant that skips the link write of an append to a one-slot queue,
  when another queue pops in the same cycle, survives because it changes
  no output. That link belongs to the queue's head, and only the second
  slot's link is ever read, which a head never becomes.
- A mutant that holds the link macro's write enable at 1 survives for the
  same reason. Every link read then also writes the pending link into the
  slot it reads. The macro returns the old word on a write, and that slot
  becomes its queue's head. Its link is read again only after a later
  append has written it.
- The reset value of the bit that decides the SRAM turns is never used.
  After a core reset nothing can be read before the first arrival's write,
  so the first turn always goes to that write and sets the bit. A mutant
  of that reset value changes no output.
- The error and credit-error counters are not driven to their saturation
  at 0xFFFF, and the wrapping counters do not wrap, since that takes tens
  of thousands of cycles.
- Registers are compared only on a quiet block. A read during traffic is
  free to return any value of its transfer.
- With a skew above 0 the simulation lets an ``aclk`` register take a
  value launched at the ``clk`` edge just before it, which the hardware,
  with hold repaired, does not. The 0 ps runs show the hardware's order.
- The latency sweep runs with the other seven shards idle. Shards s and
  s + 4 share a column arbiter on the way to the dispatch ports, and a
  request of the other shard that reaches it in the same cycle may add a
  cycle. The pins do not show when a request reaches the arbiter, so
  column contention is checked only in the directed case of
  ``collisions``, where two requests accepted together on idle shards
  must meet there.
- The ECO revision's control bit is exercised only by the runs of the
  ECO revision (section ECO revision).

ECO revision
------------

The ECO revision is tested by the same bench with ``eco/bench.patch``
applied, on the patched RTL. ``make eco-bench`` copies ``tb/`` to
``build/eco/tb``, applies the patch there (a hunk that does not apply
exactly stops it), builds the bench with Verilator on ``build/eco/rtl``
as ``make bench`` does, and runs every run of the base revision followed
by the two runs that hold the ECO tests, one line each. It fails if any
run fails. It also writes the revision's design files for sign-off,
``build/eco/frd_top_eco.json`` and ``build/eco/frd_shard_eco.json``, which
name the patched RTL, bench and model and the ECO run list.

With ``read_pass`` at 0 the twelve base runs pass and print exactly what
they print on the base revision, line for line, with the same cycle and
request counts, latency tables and figures. Only ``registers`` is
changed by the patch. Its all-ones write to each ``CTRL`` now reads back
0x3, or 0x2 where bit 0 was written 0.

Model
~~~~~

The scoreboard takes the rule of *Easel-FRD interface*, sections
Ordering rules and Registers (ECO revision). Two overlapping READs of one
node conflict when the younger of them was admitted to the window while
``read_pass`` was 0. The pins show neither the admission nor the edge
where a write of ``CTRL`` takes effect, so the model keeps, for each
shard, the bit as last written and the last edge at which a change of it
may have taken effect. A change is open from the cycle the bench offers
the write until the cycle after its response. A READ accepted at or after
that edge, while no change is open, was admitted with the bit as written.
For any other READ the setting is unknown.

Of two READs of one node from one port, the later one was admitted later,
so its setting decides whether they conflict. Between ports the order of
admission is free, so such a pair is judged only when both READs saw the
same setting. A pair with an unknown setting is not judged. Every pair
that is not two READs is judged as in the base revision. The check of
ordering rule 5 takes a READ admitted with the bit at 1 as ready beside
older overlapping READs of its node, so a READ that is held back behind a
READ is caught in random traffic too. ``CTRL`` is modelled as bits 1:0.

Runs
~~~~

Each ECO test runs after the base test of its subject in one run, as
in section Runs.

=========================================  ====================================
Run                                        What the ECO test checks
=========================================  ====================================
``+test=registers,read_pass``              ``read_pass``: bit 1 of every
                                           ``CTRL`` written and read back, each
                                           shard with its own value, with the
                                           reserved bits set and with no
                                           strobe. In every shard, a READ of
                                           page 1 behind a READ of pages 0 and
                                           1 that waits for a held WRITE of
                                           page 0 alone, and behind a READ held
                                           at its worker (from another port).
                                           With the bit at 0 it waits until the
                                           older READ completes, and with the
                                           bit at 1 it is dispatched while the
                                           older one waits or is held. With the
                                           bit at 1 in shard 3, a WRITE between
                                           two READs waits for the first and
                                           holds the second, while a READ of
                                           the first READ's pages alone passes.
                                           Two READs behind one WRITE leave
                                           together once it completes, a WRITE
                                           behind two held READs waits for
                                           both, a GETATTR waits for a READ and
                                           a READ for the GETATTR. The bit is
                                           set while a READ waits in the window
                                           (``STATUS`` 3), and the READ keeps
                                           waiting for the older READ while a
                                           READ sent after the change passes.
                                           The bit is cleared while a READ
                                           admitted with it at 1 waits for its
                                           own WRITE (``STATUS`` 4), and that
                                           READ leaves when the WRITE
                                           completes, while the older READ
                                           still waits and a READ sent after
                                           the change waits too. A READ queued
                                           behind a full window (``STATUS``
                                           0x0001_0110) when the bit is set or
                                           cleared gets the new setting when a
                                           freed entry admits it. An AXI reset
                                           keeps the bit (``CTRL`` 0x3). A core
                                           reset with overlapping READs at
                                           their workers clears it (``CTRL``
                                           0x1), after which a READ behind a
                                           READ waits again.
``+test=contention,read_pass_traffic``     ``read_pass_traffic``: the bench
``+seed=7``                                workload with the bit at 1 in every
                                           shard, which must reach 3.0 requests
                                           per cycle (``FIGURE
                                           read_pass_requests_per_cycle``), then
                                           1,500 cycles of traffic on six nodes
                                           a shard, 75% READs, 5% metadata and
                                           ranges of up to three pages among
                                           pages 0 to 5, then 2,500 cycles in
                                           which the bit of a random shard is
                                           changed every 20 to 120 cycles. The
                                           model checks every dispatch, the
                                           block drains, and the registers are
                                           read.
=========================================  ====================================

The traffic run prints how many READs of the whole run left beside an
outstanding overlapping READ of their node, and how many left ahead of
an older overlapping READ of their port. In the run
``+test=contention,read_pass_traffic +seed=7`` of commit 516b3c4 these
are 279 and 2, with 4,860 requests after the workload and 29 changes of
the bit. The traffic run also passed alone with ``+seed`` 1 to 13, with
286 to 381 READs beside an outstanding one.

Run times
~~~~~~~~~

``make eco-bench`` at commit 516b3c4 (Verilator 5.046, ``-O3``, 3
threads) built the bench in 23 minutes on a loaded machine and ran all
fourteen runs in 8.2 s. The base runs took the same time as on the base
revision, ``+test=registers,read_pass`` 0.72 s and
``+test=contention,read_pass_traffic +seed=7`` 0.84 s. The traffic run
reached 3.139 requests per cycle with the bit set, against 3.116 for the
base workload.

Checking the checks
~~~~~~~~~~~~~~~~~~~

Each ECO check was seen to fail on the base RTL with the ECO bench, or on
a scratch copy of the ECO RTL with one planted fault, on which each case
of ``read_pass`` was also run alone.

==============================================  ===============================
Bad input                                       Failing check
==============================================  ===============================
base RTL (no ``read_pass``)                     read back of bit 1
                                                (``registers``, ``read_pass``),
                                                and in ``read_pass_traffic`` a
                                                request issued ahead of an
                                                older READ of its port that was
                                                ready beside an older
                                                overlapping READ (ordering
                                                rule 5)
bit inverted in the window                      READ behind a READ at both
                                                settings, WRITE between two
                                                READs (the READ of the first
                                                READ's pages alone not
                                                dispatched, the second of two
                                                READs behind one WRITE waiting
                                                for the first), change in the
                                                window, queued READ at both
                                                settings, reset, and ordering
                                                rule 5 in ``read_pass_traffic``
bit 1 dropping every overlap dependency         READ behind a READ that waits
                                                on a WRITE, WRITE between two
                                                READs, change in the window,
                                                queued READ, and ordering rule
                                                2 in ``read_pass_traffic``
bit 1 dropping metadata dependencies            READ behind a GETATTR, and
                                                ordering rule 2 in
                                                ``read_pass_traffic``
bit 1 clearing READ dependencies already in     change in the window (set)
the window
bit never cleared once set                      read back, change in the window
                                                (cleared), queued READ
                                                (cleared), and ordering rule 2
                                                in ``read_pass_traffic``
bit reset to 1                                  core reset clearing the bit,
                                                reset values (``registers``)
bit 1 read back as 0                            read back, AXI reset keeping
                                                the bit
==============================================  ===============================

Mutants
~~~~~~~

``signoff run --only design,bench,mutants`` was run at commit 516b3c4 on
scratch copies of the two sign-off configurations that take the ECO
design files. Every run passed, with 7.6 s of RTL simulation for all
twelve.

=====  ===============  ==================  ===================================
Level  Draw             Caught              Survivors
=====  ===============  ==================  ===================================
top    30 and 20        29 and 19           link write skipped on an append to
                                            a one-slot queue beside a pop,
                                            port 0's second request held back
                                            by another port's second
shard  30 and 20        29 and 20           link macro write enable held at 1
=====  ===============  ==================  ===================================

Both draws are the base revision's, with the same survivors, which
change no output or no figure that the documents fix (section What is
not checked). One shard mutant falls in the ECO logic, ``read_pass``
stuck at 1 in the window's conflict term, and ``both_resets`` catches it
on an overlapping READ pair. A second shard draw (``--seed 2``) caught 26
and 18. Its six survivors all lie in base-revision logic (the ``ERR_SLOT``
saturation value, the ``CTRL`` clock gate's clock inverted, which moves
the write by half a cycle, a CAM next-second class, the held check of
window entries, the pop of a one-slot queue and the SRAM turn), and were
not given tests here.

Not checked in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A pair of overlapping READs from different ports is not judged when the
  two saw different or unknown settings, and a READ accepted while a
  change of the bit is open is not judged against an older READ.
- In random traffic READs rarely pass an older overlapping READ of their
  own port (twice in the run above), so passing is shown by the directed
  cases.
- That a READ admitted with the bit at 1 keeps its row after the bit is
  cleared is checked (change in the window, cleared), but no planted
  fault was found that breaks it alone.
