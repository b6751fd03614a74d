Easel-FRD design review
=======================

The plan was reviewed before any design work, from the specification and
the plan alone. The review worked concrete cases through the design
(ordinary operation, limits and mode changes, and the budgets) and
recomputed its figures. Every fault it could show is listed below with
its failing case, the fix now in the plan and the test or run that
covers it. Bench runs are named by their plusargs, and the models are
the Murphi message model (``model/frd_messages.m``) and pipeline model
(``model/frd_pipeline.m``), both run by ``make model``, and the queue
model (``model/queue/frd_queue_model.sv``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - The window matched on the CAM index, so a CAM entry lived until
       its node's last completion. With every request on a different
       node and a worker latency of 20 cycles, 8 entries carried 8/30 =
       0.27 operations per cycle per shard (2.1 for the block). A ninth
       node blocked the FIFO head and then every ingress port.
     - high
     - Window entries match on the full node ID. The CAM holds only
       nodes with queued operations and frees an entry when its queue
       empties (plan, section Shard).
     - ``+test=workload`` on 1,024 nodes, ``+test=contention +seed=7``,
       and the queue model with the CAM and the FIFO-head wait.
   * - O2
     - A one-element queue was popped while the next request of its node
       was appended. R1's admission read the old link of slot s1 while
       R2 wrote s2 into it, so R2 was never admitted and s2 leaked. A
       node could also be admitted only every other cycle.
     - high
     - The CAM entry keeps head, second and tail. A link read takes a
       link written in the same or the previous cycle, and an append to
       a queue that empties in the same cycle writes the CAM entry (plan,
       section Pipeline).
     - Pipeline model. ``+test=collisions`` with three back-to-back
       requests to one node, the first two within 14 cycles and the
       third within 15, and
       ``+test=model_traces``.
   * - O3
     - A in entry 3 completed on the edge that admitted B, and B's
       dependency row kept bit 3. A later WRITE C in entry 3 then waited
       on B while B waited on C.
     - high
     - A new row is masked with the entries completing on that edge, and
       a column clear wins over a row write.
     - Pipeline model, ``+test=collisions`` and ``+test=model_traces``.
   * - O4
     - With ``iss_ready`` registered, a shard issued every other cycle
       or issued one operation twice.
     - high
     - The column arbiter decides from registered state and drives
       ``iss_ready`` to the shard in the same cycle.
     - The bench checks in every run that no slot is dispatched twice.
       ``+test=idle_latency`` dispatches two ready operations of one node
       on consecutive cycles.
   * - O5
     - Admission took nodes in round-robin order, so "oldest ready
       first" followed admission, not arrival. A2, older than B1, issued
       after it.
     - medium
     - Each request gets a 10-bit arrival stamp. Admission takes the
       oldest queued head and passes over only a held node, whose
       operations could not issue anyway. Window age is admission order.
     - The bench's reference model checks the rule of
       oldest ready first in every run. ``+test=ordering`` with a full
       window.
   * - L1
     - The same collision as O3, seen in the age matrix. Two entries each
       saw the other as older, the select picked neither, and the shard
       stopped.
     - high
     - The new age row is masked with the completing entries, like the
       dependency row. A new entry is younger than every valid entry, so
       no stamps are compared in the window (see B7).
     - Pipeline model with the age matrix, ``+test=collisions`` and
       ``+test=model_traces``.
   * - L2
     - A core reset alone. Credits returned during the reset were
       ignored, the counter restarted at 8, and late credits raised it
       to 12 for an 8-entry worker buffer. Requests were lost and their
       entries never freed.
     - high
     - The workers' dispatch and completion interfaces share the core
       reset. A counter restarts at 0 and the worker returns its free
       entries. A counter saturates at 15, and an excess credit is
       counted in ``ERR_CREDITN``.
     - Message model with resets. ``+test=core_reset`` in mid-traffic
       with credits outstanding, and ``+test=errors`` with excess
       credits.
   * - L3
     - A core reset during an AXI read of a shard register. The read
       passed to the configuration bus was lost, and ``s_axi_rvalid``
       never rose.
     - high
     - The slave ends every transfer outstanding with the core with
       SLVERR and zero read data when it sees the core reset. The
       request and acknowledge levels between the clocks are cleared by
       their own side's reset.
     - ``+test=core_reset`` with the reset in each cycle of an AXI read
       and write to a shard register, ``+test=axi_reset`` and
       ``+test=both_resets``.
   * - L4
     - The control register sat behind a functional clock gate that was
       closed during reset. ASAP7 scan flops have no reset pin, so its
       synchronous reset never arrived and it stayed unknown.
     - high
     - The clock-gate wrapper opens while its domain's synchronized
       reset is asserted.
     - ``+test=both_resets`` from a random start state. The four-state
       Icarus simulation after reset comes with the project's sign-off
       scripts.
   * - L5
     - Two equal completions in one cycle both passed the issued and tag
       checks. A slot above the window depth could be truncated onto a
       valid slot.
     - medium
     - Out-of-range slots, free or unissued entries, tag mismatches and
       repeats in one cycle are dropped and counted (*Easel-FRD interface*, section
       Completion ports).
     - ``+test=errors``, each error input directed.
   * - B1
     - About 5,800 scan flops (2,122 um2) and 19,000 other cells at
       0.09 um2 put a 110 um by 92 um shard at 59% before scan, hold and
       repair growth, and the specification counts cells as placed.
     - high
     - Shard of about 118 um by 97.2 um (11,470 um2) and die of about
       502 um by 254 um. ``WINDOW_DEPTH`` is set from the placed count
       estimated from the first synthesis and placement.
     - The first synthesis and placement records in runs/, and the
       utilization check of ``scripts/check_floorplan`` in CI.
   * - B2
     - At about 1.4 W/mm2 with one source point per bump, the top alone
       read about 2.2 to 2.5% while a shard needs about 0.2%, against a
       split that gave the shard the larger share. Fabric-bus bands at a
       60 um period also fell over whole macros in some shards, leaving
       the densest loads without power vias.
     - high
     - 0.5% in a shard and 2.5% in the top. Each bump is a pad-sized
       area on the M9 straps. One 42.7 um band lies over the middle of
       each 128 um shard column.
     - ``signoff run`` ir at both levels with the bump feed, the top's
       levels check on the shard runs, and the project's script that
       adds the two levels' drops. These come with the IR analysis of
       the routed design.
   * - B3
     - O1 found again from the budgets. A ninth node waited at the FIFO
       head while 8 window entries stood free.
     - high
     - As O1.
     - As O1.
   * - B4
     - 114 AXI4-Lite pins and 76 test pins needed more than the 78 slots
       that a 10 um channel offers on M7 at two tracks apart, and a band
       there would leave none.
     - medium
     - Both sets are spread along their edges on M7 outside the bands,
       over the middle shard columns, with their wires dropping straight
       to the spine.
     - ``scripts/check_floorplan`` checks pin sides, layers and that no
       pin lies in a band. That no top M7 wire lies in a band is checked
       once the top is routed.
   * - B5
     - The page range computed at edge 4 had nowhere to be stored, since
       the descriptor macros hold exactly the 160 descriptor bits.
     - low
     - The range is recomputed from the SRAM read data before edge 7, in
       about 620 ps of the cycle.
     - ``+test=ordering`` with ranges at the top of the offset space and
       with length 0. Its setup at SS comes with the routed shard.
   * - B6
     - The dispatch credit count after reset was stated as 8 and as 0. A
       worker announcing its 8 free entries after a reset to 8 gave the
       block 15 credits for 8 entries, and overrun entries never
       completed.
     - high
     - One rule, 0 after a core reset, stated once (*Easel-FRD interface*, section
       Top-level ports).
     - As L2.
   * - B7
     - A WRITE held for 2,000 cycles by its worker while other traffic
       moved the 10-bit stamps on by more than 512. A new entry looked
       older than a waiting one, and three entries could each look older
       than the next, which stopped the select.
     - high
     - A new entry is younger than every entry in the window, stamps
       compare only queue heads, and an arrival waits while its stamp
       would be 512 or more ahead of the oldest queued head.
     - Pipeline model with a small stamp width. ``+test=stamp_wrap``,
       with one worker holding a completion over more than 1,024
       arrivals, and ``+test=model_traces``.
   * - B8
     - The phase of ``aclk`` at the pins was not stated. The outside
       divider's flop alone makes ``aclk`` 34 to 52 ps late at FF, which
       turns a ``clk`` to ``aclk`` hold slack of +20 ps into -14 ps.
     - medium
     - ``aclk`` rises 0 to 120 ps after ``clk`` at the pins, stated as
       its source latency in the constraints, and the crossing registers
       of both trees are balanced.
     - ``signoff run`` timing, hold at FF on the crossing paths of the
       top. The flat timing script across the hierarchy comes with the
       routed design.
   * - (a)
     - FUSE sends no reply to FORGET, so a worker might not complete one,
       and its window entry would never be freed.
     - taken into the plan
     - Every dispatched operation, FORGET included, gets exactly one
       completion, because its entry is held until then.
     - ``+test=workload`` (FORGET is in the mix, and the bench checks
       that the window drains at the end) and the message model.
   * - (b)
     - A credit returned at completion limits each worker to 8 requests
       in flight, which at 24 cycles is 4 x 8 / 24 = 1.3 requests per
       cycle for the block.
     - taken into the plan
     - A worker returns a credit when it takes a request out of its
       buffer.
     - ``+test=workload`` with the bench's workers, and the message
       model.

Rows (a) and (b) were taken into the plan without a separate finding.

Second review
-------------

A second reading of the plan against the specification found five more
cases. Each is checked by the test or run in its last column.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A worker that shares ``rst_n`` and returns its reset credits in the
       first cycles after the release loses those sampled while the core
       is still in reset. A worker with two buffer entries then never
       receives a dispatch, and one with four runs at half depth.
     - high
     - Credits count from edge A+2 of the release, and a worker sends its
       first reset credit no earlier (interface, sections Dispatch ports
       and Resets). The block already ignored earlier credits, so only the
       rule for workers was missing.
     - ``+test=core_reset``: a credit sampled at A+1 is ignored and one
       at A+2 counted, on one port. ``+test=model_traces``: counterexample
       CE4, the workers' reset credits from A+2, and a first one at A+1
       that is lost.
   * - R2
     - A worker that completes a blocking lock (SETLKW) only when the lock
       is granted deadlocks the node, since the unlock that grants it is a
       metadata operation of the same node and waits behind it. 512
       arrivals later the shard stops taking requests, and the ingress
       ports stop behind it.
     - high
     - A worker completes SETLKW to the block as soon as it has recorded
       the wait, and sends the FUSE reply later (interface, section
       Completion ports). The block keeps serializing every metadata
       operation of a node.
     - ``+test=ordering``: lock, blocked lock and unlock on one node with
       other traffic alongside.
   * - R3
     - With ``clk`` entering at the west edge, the dispatch registers at
       the east end are 540 um down the tree, and the 551 ps left at SS
       from the pin to a dispatch pin must carry that insertion delay.
     - medium
     - ``clk`` enters in the middle of the north edge and runs down to
       the middle of the spine on M7, between the bands. The port budgets
       count from the mean clock arrival at the registers, and the port
       registers are held within 30 ps of that mean at SS and FF (plan,
       section Floorplan).
     - ``scripts/port_clocks.tcl`` on the top's final database at SS and
       FF.
   * - R4
     - A request for an idle node that arrives right behind a metadata
       request for a held node becomes the oldest admissible head while
       its descriptor write is still pending, and a read taking its turn
       first would return the slot's old contents.
     - high
     - Already in the plan as the unwritten-head rule (counterexample
       CE1): a head whose descriptor write is pending is passed over.
     - ``+test=collisions``: the request right behind a held node's
       metadata request, one, two and three cycles apart, and with a
       READ in place of the metadata request. ``+test=model_traces``:
       counterexample CE1.
   * - R5
     - A shard's IR analysis fed along its whole M6 straps, and a top
       analysis that sees the shard as a load at its pins, both leave out
       the drop along M6 from the via stacks at the band's edges to the
       window logic under the band.
     - medium
     - The top's M7 strap pitch divides the column pitch, so its via
       stacks land at the same points in every shard and orientation, and
       the shard's analysis is fed only there (plan, section Power).
     - ``scripts/shard_ir_sources.tcl`` on the top's power grid, and the
       shard's IR check in the sign-off with those sources.
   * - R6
     - The tap register stands beside each shard, so the first cycle
       still carries the whole port bus from the west end to shard 7,
       its tag decode and its 4:1 take. Were the tail from the tap to the
       shard's FIFO register only about 100 ps, the crossing would still
       miss by 150 to 200 ps.
     - high
     - In run top-route-1 the tail after shard 7's take was 612 ps of the
       1,408 ps path (a weak hold buffer in the shard driving the wire
       from the tap to the shard's pins, the input buffer and the FIFO's
       head multiplexer), and it now lies in the second cycle. A register
       stage in the middle of the spine would split the bus itself, at
       656 flops, and is the next step if the crossing still misses.
     - Flat timing of the whole hierarchy, from the ingress allocator
       into each tap register: no spine crossing is among the misses of
       run closure-2, whose only setup miss (-9.6 ps at SS) is an
       ingress valid into its slot's clock gate at the west end. In run
       closure-3 flat setup passes at +4.9 ps.
   * - R7
     - The other crossings of the whole spine, ``req_credit`` of shards 3
       and 7 to the allocator, column bus 0 to the east end, the
       completion lanes to shards 0 and 4 and the column credit back to
       arbiter 0, still rest on the plan's 800 ps estimate. A register on
       ``req_credit`` would make the input FIFO loop six cycles for five
       credits.
     - medium
     - Each is timed whole by flat timing, and the plan's row for the
       spine crossing is replaced by measured figures. A staged
       ``req_credit`` would come with a sixth credit and FIFO entry.
     - Flat timing of the whole hierarchy on every top run. In run
       closure-2 none of these crossings is among the setup misses. At
       FF the completion lanes into shard 7 read hold 10.4 ps short
       there, which the top's sign-off on the shard's views does not
       show; run closure-3 reads the same, and traced it to the views,
       whose hold constraints at the shard's pins were too light (they
       now read the SPEF, run closure-4).
   * - R8
     - The interface held a request to 14 cycles when no more than one
       other request entered its shard in the two cycles before it, but
       a backlog from earlier requests (4, 3 and 2 cycles before it)
       still waits on the SRAM turns and makes it 15.
     - medium
     - A sweep of all 256 patterns of earlier arrivals at the shard in
       the 8 cycles before the request (130 of them over 14 cycles)
       gave the rule that the interface now states: for every n, at most
       n other requests entered the shard in the 2n cycles before it. It
       admits exactly the 126 patterns within 14 cycles. The sweep also
       showed that an operation of the other shard of the column can add
       a cycle, which the interface now counts as contention.
     - ``+test=collisions``, the arrival pattern sweep, which checks
       every admitted pattern against 14 cycles.
   * - R9
     - After the renumbering, edges and figures of the plan were stale
       (the select's edges, the window entry's hold from edge 8, CE1's
       edge, the 7% margin on 3.0 requests per cycle), and the top's
       cell count did not include the 1,288 tap flops.
     - low
     - Edges and figures corrected in the plan. The top's count is taken
       from its next run.
     - Reading the plan against section Pipeline.
   * - R10
     - The plan's floorplan figures (502 um die, 128 um column pitch)
       do not make 5.76 um divide the column pitch, so the stack points
       would differ from column to column and the shard's IR feed check
       would fail.
     - high as reported; the floorplan itself was sound
     - The plan carried the estimate from before the first synthesis. The
       floorplan script sets the column pitch to a whole number of M7
       strap pitches (138.24 um, 24 of 5.76 um), and the plan now gives
       the measured die and shard sizes.
     - ``scripts/shard_ir_sources.tcl``, which fails unless all eight
       shards get the same feed points.
   * - R11
     - With a channel every 5.76 um, the fabric bus runs beside the top's
       own M7 wires at about 190 channel edges, and an abstract written
       with the occupied layers bloated closes the channels for the chip.
     - low
     - The top's abstract is written without bloating, so the channels
       stay open in it. Wires beside a channel keep the layer's spacing
       to whatever the chip routes there, as at any block edge.
     - The top's LEF in the hand-off views.

Notes
-----

Rows R6 to R11 come from a review of two later changes, made from the
specification and the plan alone: the spine tap register with the
five-entry input FIFO, and the fabric bus channels on M7 in place of one
band over each shard column. The same review found the 13-cycle idle
latency, the five-cycle credit loop with five credits, the reset of the
tap register and credits, the order rules, and the channels' share of a
third of the M7 tracks (30 of 90 in every 5.76 um) sound.

It was also asked whether ``WINDOW_DEPTH`` should follow the cell count.
It stays the one sizing parameter, as the specification sets it, because
every legal depth from 12 to 20 carries the bench workload (plan, section
Bench workload).

The review recomputed and found sound the macro areas, the channel
widths, the pin counts at the west, east and shard edges, the spine's
wire count, a spine crossing and the window loop in one cycle at SS, the
12-cycle latency, the credit loops of the input and column FIFOs, the
scan chain lengths and the top's cell estimate. The plan, section Sizes
and margins, carries those figures.

The review did not check three things.

- The SLVT share. The sign-off command does not measure it, so it is
  counted from the first synthesis in runs/ on, and the project's own
  script holds it on the final netlists of both levels once the design
  is routed.
- The ECO. It changes the ordering rules, so it gets the same review
  before it is written, and it is signed off under its own configuration
  variant with the same limits.
- The scope of the Murphi models. What each model leaves out is written
  with its results in the plan when ``make model`` has run.
