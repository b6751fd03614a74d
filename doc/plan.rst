Easel-FRD plan
==============

Easel-FRD is the FUSE request dispatcher of the DPU file-system emulation
tile. The tile's virtio-fs queue parsers hand it decoded FUSE requests,
and it issues them to the tile's backend workers in an order that keeps
the file system consistent. Requests to one file-system node are ordered
among themselves, while requests to different nodes, and data requests to
disjoint pages of one node, are not ordered against each other. The
block runs at 850 MHz in ASAP7 and sustains three requests per cycle.

The block is built as eight identical shard partitions (``frd_shard``,
instances ``u_shard0`` to ``u_shard7``) under one top (``frd_top``). A
request goes to the shard given by a hash of its node ID. Every ordering
decision for a node is therefore taken inside one shard, and no shard
needs to know about another. The top holds what the shards share: the four
ingress ports and a 4x8 crossbar towards the shards, an 8x4 crossbar
towards the four dispatch ports, the completion routing, the AXI4-Lite
slave and the configuration bus. Each shard contains three SRAM macros,
24 in all.

The ports, the descriptor format, the ordering guarantees seen at the
pins, the registers and the reset timing are fixed in *Easel-FRD
interface*. This plan does not repeat them. It explains how the block
meets them, and derives the sizes, budgets and margins the implementation
is held to.

Ordering
--------

The descriptor layout and the page range of an operation are given in
*Easel-FRD interface*, section Descriptor. The conflict rule and the
guarantees at the pins are in its section Ordering rules. Inside a shard
they come down to the following rules.

- A metadata operation (any opcode other than READ and WRITE) waits for
  every older operation of its node, and every younger operation of that
  node waits for it. Metadata therefore serializes per node.
- A READ or WRITE waits for an older operation of its node only when
  their page ranges overlap and at least one of them is a WRITE. READs and
  WRITEs to disjoint page ranges issue out of order.
- Two overlapping READs of one node are also ordered in this base
  revision. The ECO revision adds a control bit that removes that
  dependency (see ECO provision).
- Among the operations whose dependencies have all completed, the one
  admitted to the window first issues first, one per cycle.
- Operations are admitted to the window by arrival stamp, oldest queued
  head first, except that a held node is passed over (see Shard).

As an example, take four operations of node 0x9 arriving in this order:
A (WRITE, pages 0 to 3), B (READ, page 8), C (READ, page 2) and D
(GETATTR). B does not overlap A and can issue as soon as it is admitted.
C overlaps A and waits for A's completion. D is a metadata head while the
window holds operations of its node, so the node is held. D and the
node's later operations stay queued until A, B and C have completed, and
the window admits other nodes' work in the meantime.

Shard
-----

Units
~~~~~

===========================  ==================================================
Unit                         Function
===========================  ==================================================
input FIFO                   Five entries of 160 bits. One credit is returned
                             to the top's ingress allocator for each entry
                             read.
node CAM                     Eight entries, each a 64-bit node ID with the
                             head, second and tail slots of that node's queue.
                             It holds only nodes with queued operations.
descriptor store             ``fakeram_256x128`` and ``fakeram7_256x32``,
                             addressed alike, giving 256 slots of 160 bits,
                             with a 256-bit free-slot map.
link store                   ``fakeram7_256x32``. For each queued slot it holds
                             the next slot of the same node, with that slot's
                             10-bit arrival stamp and class (metadata or
                             data).
window                       ``WINDOW_DEPTH`` entries. Each holds the
                             descriptor, its page range and its state (waiting
                             or issued). Entries match on the full node ID.
dependency and age matrices  One row and one column per window entry. A row is
                             written when its entry is admitted, and a column
                             is cleared when its entry completes.
issue select                 Picks the oldest ready entry each cycle and loads
                             it into the shard output register.
completion unit              Takes up to four completions per cycle, checks
                             them and frees their entries.
configuration registers      The shard registers of *Easel-FRD interface*,
                             section Registers, written and read over the
                             configuration bus.
===========================  ==================================================

Admission
~~~~~~~~~

An arriving request is looked up in the node CAM at the FIFO head. On a
hit it is appended to its node's queue, and on a miss it takes a free CAM
entry and starts a new queue. A request whose node misses while all eight
CAM entries are in use waits at the FIFO head, and the shard's input
credits then hold the top back. A CAM entry is freed when its queue
empties. The arriving request also takes a free slot, where its
descriptor is written, and the next value of the shard's 10-bit arrival
stamp. It waits at the FIFO head while no slot is free.

Each cycle, admission takes the oldest queued head by arrival stamp into
the window, provided the window has an entry free for it once the
admissions still in the pipeline are counted. A node is held, and its
head is passed over, while either of these is true:

- the window holds a waiting metadata operation of the node, or
- the node's head is a metadata operation and the window holds any
  operation of the node.

Held operations could not issue anyway, so passing them over keeps the
window for work that can issue. The shard finds a node's window entries
through the node's CAM entry, which keeps its node ID after its queue
empties and is reused for another node only when no free entry is left.
Once it is reused, the node's earlier window entries no longer count for
the hold, so a later metadata head of that node can enter the window and
wait there. This costs window room, never order, because the dependency
rows still order it.

A queue head whose descriptor is still waiting for its SRAM write is
passed over as well, so a younger head of another node can be admitted
first. A queue slot is freed as soon as its
descriptor has been read into the window. The 256 slots and the CAM
therefore hold only operations waiting for admission, and the window
alone bounds the operations in flight. Since the window matches on the
full node ID, a node needs no CAM entry once all its operations are in
the window.

Stamps are compared only among the queue heads in the CAM, not in the
window. An arrival waits at the FIFO head while its stamp would be 512 or
more ahead of the oldest queued head. All queued stamps then lie within
512 of each other, and the modulo-1024 difference of two stamps always
tells which is older. This matters when one node's head is held for a
long time (for example, behind a WRITE that its worker keeps for
thousands of cycles) while other nodes keep arriving. Arrivals at the
shard then stop, and with them the ingress ports (*Easel-FRD interface*,
section Top-level ports).

Window
~~~~~~

When an entry is admitted it is compared with every valid entry on node
ID, operation class and page range, and its dependency row marks the
entries it conflicts with. Its age row marks every valid entry as older,
and the bit for the new entry is cleared in every other age row. A new
entry is thus younger than everything already in the window, and window
age is admission order. An entry is ready when it is valid, waiting, its
dependency row is all zero and ``CTRL.issue_enable`` is set. The select
picks the ready entry that has no ready older entry.

A completion that passes its checks clears its entry's column in the
dependency matrix and frees the entry. Every dispatched operation, FORGET
included, holds its entry until its completion, which is why every
dispatch needs exactly one completion.

Window depth
~~~~~~~~~~~~

``WINDOW_DEPTH`` sits in ``frd_pkg``. It is planned at 16, legal from 12
to 20, and never overridden at an instance. It is the one sizing parameter
of the design. Because the specification counts cells as placed, the depth
is set once, from the cell count of the first synthesis and the growth
seen at the first placement, to the value that brings the placed shard
nearest 25,000 cells, provided that the bench workload still reaches
three requests per cycle. The first placement gave 30,970 cells at depth
16 (shard-place-2). The workload gave 2.66 to 2.82 requests per cycle at
depth 12 and 2.96 to 3.00 at depth 14 (seeds 1 to 3), against 3.074 at 16,
so 16 is the smallest depth that meets the throughput target and it stays
(run window-depth-1).
The shard is then off the 25,000-cell estimate, and its planned size is
corrected rather than cut in function. One entry costs about 200 to 240 flops (descriptor,
page range and state) and its 2 x (2 x 16 + 1) matrix bits, before its
comparators, which is about 1% of the shard's utilization per entry. The
5-bit slot field of a dispatch covers every legal depth.

Pipeline
--------

Every transfer between the top and a shard crosses the spine in one
cycle, from a register to a register. Both crossbars are flow-controlled
by credits held at their port ends. No handshake has to cross the spine
and come back within one cycle. A request takes these rising edges
of ``clk`` from the ingress pins to the dispatch pins on an idle block.

====  =============  ==========================================================
Edge  Where          Step
====  =============  ==========================================================
1     top, west end  The ingress buffer takes the descriptor and stores its
                     shard hash.
2     top, west end  The allocator grants at most one request per shard, and
                     the launch register drives the port bus with the shard
                     tag.
3     top, spine     The shard's tap register takes the request from its
                     port bus.
4     shard          The shard's input FIFO is written.
5     shard          The FIFO head is looked up in the node CAM and given a
                     slot and an arrival stamp.
6     shard          The descriptor and the ordering link are written to SRAM.
7     shard          Admission reads the head slot's descriptor and the second
                     slot's link.
8     shard          The read data is registered with the page range recomputed
                     from it.
9     shard          The window entry is written after matching every entry,
                     together with its dependency and age rows.
10    shard          The new entry is selected as the oldest ready entry.
11    shard          The selected operation is in the shard output register.
12    top, east end  The column arbiter grants it and the column FIFO is
                     written.
13    top, east end  The dispatch allocator loads a dispatch port output
                     register.
====  =============  ==========================================================

The worker samples ``dspN_valid`` at the next edge, which gives the 13
cycles of *Easel-FRD interface*, section Latency. The limit is 14. Two
spare cycles were kept for spine register stages, and the tap register
takes one of them: the port buses run the whole spine from the west end,
and in run top-route-1 their crossing into shard 7 was 266.8 ps short of
a cycle in flat timing. The dispatch side keeps its crossing in one cycle
and the last spare cycle.

A completion takes three edges: the completion port register at the east
end, the shard completion register, and the window update that frees the
entry and clears its column. An operation that waited for the
completion can be selected at the next edge.

Same-edge rules and bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline has these bypasses and same-edge rules. Anything
else stalls or waits its turn.

Link bypass
   A link read of a slot whose link is written in the same cycle, or was
   written in the previous cycle, takes the written value instead of the
   macro's data. Without it, popping a one-element queue while the next
   request of the node is appended would lose the appended request and
   leak its slot.

Append to an emptying queue
   When a request is appended to a queue whose last slot is admitted in
   the same cycle, the new slot is written straight into the CAM entry as
   its head or second slot, not into the link store.

Completion mask
   A new entry's dependency row must not keep a bit for an entry that
   completes on the edge that writes the row. Otherwise the bit would
   survive the column clear, the freed entry could be reused, and two
   entries could wait on each other. The row is written unmasked, to keep
   the completion decode out of the window loop, and the entries that
   completed on that edge are held in a registered vector for one cycle.
   That vector masks the rows in the ready logic and clears the stale bits
   at the next edge, so the effective rows equal masked rows in every
   cycle. Ages need no mask, because a new entry is younger than every
   other and each pair's age bit is rewritten whenever either entry is
   written.

Column clear over row write
   When a column clear and a row write hit the same bit on one edge, the
   clear wins.

Select on registered rows
   The select reads the registered matrices, not the rows being written.
   A new entry can therefore be selected at the edge after it is written
   (edges 9 and 10). The window loop (match, row write and select) is the
   shard's critical path and must close in one cycle.

Back-to-back requests of one node
   Matching reads the registered window. A request admitted in the cycle
   after another request of the same node is matched against it.
   Because the CAM entry keeps the second slot, admission reads the
   head's descriptor and the second slot's link together, and one node
   can be admitted every cycle.

SRAM turns
~~~~~~~~~~

The three macros are single-port. An arrival writes both descriptor
macros at its new slot and the link macro at its node's old tail, while
an admission reads the descriptor macros at a head slot and the link
macro at the second slot. The two cannot share a cycle. When both are
pending they take turns, alternating from one meeting to the next, and
the write goes first after a reset. The pipeline model takes the read
unless the macros were read in the previous cycle; both rules bound a
write's wait to one cycle, which the link bypass relies on.

At three requests per cycle over eight shards, each shard sees 0.375
arrivals and 0.375 admissions per cycle on average. Each macro is then
busy 0.75 of its cycles, and a quarter stays free. When both sides are
pending, taking turns gives each at least half the cycles, which is above
the 0.375 each needs. A turn adds a cycle to a request's latency only
under load, which the latency limit does not count.

Top
---

Ingress
~~~~~~~

Each ingress port has a 4-entry buffer, and ``ingN_ready`` comes from a
flop, gated only with the core reset synchronizer's output. The node hash is computed as a request is taken and stored with it.
Each port may offer either of its two oldest requests to the allocator,
but the second only when the two go to different shards. Because requests
of one node always go to one shard, this keeps the order within a node
and, as *Easel-FRD interface* requires, within one port and one shard. The
lookahead lets a port get past a request whose shard is busy, and the
fourth entry covers the cycle by which a registered ready lags.

The allocator at the west end holds a credit counter for each shard's
input FIFO, five after a core reset. Each cycle it grants at most one
request per shard and one per port, only to shards with a credit, with a
rotating priority between ports so that none starves. The four port
buses (valid, 3-bit shard tag and the 160-bit descriptor) run east along
the whole spine. Each shard has a 4:1 tap in the spine beside it that
takes the bus whose tag names it into a tap register, and the shard's
input FIFO captures the request from there in the next cycle.

Dispatch
~~~~~~~~

The upper shard *c* and the lower shard *c* + 4 share column bus *c*
(*c* = 0 to 3) through a 2:1 arbiter in the spine beside them. The
arbiter decides from registered state only (its priority and its credit
count for the column FIFO) and the two shards' ``iss_valid``, and drives
``iss_ready`` back to the granted shard in the same cycle. A shard can
then issue every cycle and never issues one operation twice. This is the
only handshake between a shard and the top, and it spans only the spine's
width.

The top adds the 3-bit shard number to the 165 bits from the shard, and
each column bus ends in a 4-entry column FIFO at the east end. The
arbiter holds four credits for its FIFO and gets one back each time the
dispatch allocator takes the FIFO's head. The dispatch allocator matches
column FIFO heads to dispatch ports that hold a worker credit, in
round-robin order, up to four per cycle, and loads the port output
registers.

Completions
~~~~~~~~~~~

Completions are registered at the east end, decoded by their shard
number and driven to all eight shards as four lanes (slot and tag) with
one valid for each shard on each lane.

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave and its address decode are clocked by ``aclk``. Every
register lives in the core domain, either in the top's configuration
block or in a shard behind the configuration bus, so an AXI reset alone
does not change how requests are dispatched. The slave answers an unmapped
address itself.

The slave and the configuration block exchange one transfer at a time by
a four-phase handshake on a request level and a response level.

1. The slave takes an AXI transfer, and raises its request level with the
   address, data and direction held steady.
2. The configuration block sees the request at a ``clk`` edge and
   performs the access. A top register takes one cycle. A shard register
   is one ``cfg_valid`` pulse to that shard, and ``cfg_ack`` with the
   read data comes exactly two cycles later. The block then raises its
   response level with the read data and the response code.
3. The slave sees the response level, drops the request and gives the
   AXI response.
4. The configuration block sees the request low and drops the response
   level. The slave starts no new transfer while the response level is
   high.

``aclk`` and ``clk`` are related, so these levels and the data beside
them are timed as synchronous single-cycle paths and need no
synchronizer. The slave learns of a core reset through a synchronizer of
its own, whose first register runs on ``clk`` and second on ``aclk``, so
it sees the reset at the first ``aclk`` edge after the pin is sampled
low. While it sees the core in reset it withdraws any ready that it has
raised, ends any transfer outstanding with the core with SLVERR and zero
read data, and takes no new transfer.

Credits and error counters
--------------------------

Three credit loops pace the block.

================  ==================  =====  ==================================
Loop              Counters            Reset  A credit returns when
================  ==================  =====  ==================================
shard input FIFO  allocator, 8        5      the shard reads an entry
                                             (``req_credit``)
column FIFO       column arbiter, 4   4      the dispatch allocator takes the
                                             FIFO's head
dispatch port     dispatch alloc., 4  0      the worker takes a request out of
                                             its buffer (``dspN_credit``)
================  ==================  =====  ==================================

The input FIFO loop is five cycles round trip (launch, tap register, FIFO
write, head read with the credit register, counter update), so five
credits keep a shard taking one request per cycle. With four, the
sustained workload reached 2.92 requests per cycle. The column loop is
shorter, and four credits are enough for it.

A dispatch counter is 0 after a core reset, and the worker then returns
one credit for each free entry of its input buffer. The counter saturates
at 15. An excess credit is dropped and counted in ``ERR_CREDITN``. The
workers' dispatch and completion interfaces share the core reset. A core
reset therefore cannot leave the counters out of step with the workers'
buffers.

The error counters are those of *Easel-FRD interface*, sections
Completion ports and Registers. A completion that is out of range, for a
free entry or for an entry not yet issued counts in the shard's
``ERR_SLOT``, a tag mismatch in ``ERR_TAG``, a repeat of another
completion of the same cycle in ``ERR_DUP``, and a credit beyond 15 in
the top's ``ERR_CREDITN``.

Clocks and test
---------------

==========  =================  ========  ======================================
Clock       Port               Period    Notes
==========  =================  ========  ======================================
``clk``     ``clk``            1.176 ns  core clock, 850 MHz
``aclk``    ``aclk``           2.352 ns  AXI4-Lite clock, divided from ``clk``
                                         outside the block. It rises 0 to 120
                                         ps after every second ``clk`` rising
                                         edge at the pins, stated in the
                                         constraints as its source latency
                                         (minimum 0, maximum 0.12 ns).
scan shift  ``clk``, ``aclk``  10 ns     mode ``shift`` only
==========  =================  ========  ======================================

The two functional clocks are related and are timed as synchronous, with
single-cycle paths between them. The block balances its ``clk`` and
``aclk`` trees where they meet in the configuration block, and hold at
FF is repaired on the crossing paths. There are two modes, ``func`` and
``shift``. In ``shift`` both clocks run at 10 ns and no chain crosses
between them, so their phase does not matter.

The port budgets, from the specification's I/O targets, are set
relative to the clock of each port.

=================================================  ========  =================
Ports                                              Clock     Budget outside
=================================================  ========  =================
``ingN_valid``, ``ingN_desc``                      ``clk``   input 470 ps
``ingN_ready``                                     ``clk``   output 470 ps
``dspN_valid``, ``dspN_req``                       ``clk``   output 590 ps
``dspN_credit``, ``cplN_valid``, ``cplN_data``     ``clk``   input 530 ps
``s_axi_*``                                        ``aclk``  input and output
                                                             1,180 ps
=================================================  ========  =================

Every flop is a scan flop. Each shard has four chains, and the top has
four chains of its ``clk`` flops and one of its ``aclk`` flops, 37 in all.
The mapping of chains to ``scan_in`` and ``scan_out`` bits is given in
*Easel-FRD interface*, section Top-level ports. A shard chain holds about
1,450 flops (estimate), and one load takes about 15 us at 10 ns. Clock
gates are the ASAP7 integrated clock gate behind ``frd_clock_gate``, with
its test enable on ``scan_en``. ``test_mode`` bypasses the reset
synchronizers, and the reset pins then reach the registers directly during
capture.

Resets
------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Each
passes through a two-register synchronizer (``frd_reset_sync``) in its own
clock. Both assertion and release are therefore synchronous inside the
block. The core reset is asserted one ``clk`` edge after its synchronizer
sees it and released with it. That edge lets the AXI slave, which learns
of the core reset only on ``aclk``, withdraw its readies before the
configuration block enters reset. The ingress readies fall with the
synchronizer output, one edge before the ports' buffers enter reset. The AXI slave's view of ``rst_n`` has its own synchronizer
(``frd_sync2_related``, second register on ``aclk``) without the
test-mode bypass, because the slave's readies are gated with it and
``rst_n`` would otherwise reach them as a path from pin to pin. The slave's
``s_axi_bvalid`` and ``s_axi_rvalid`` are gated with the ``aresetn`` pin
itself while ``test_mode`` is low, because AXI requires them low during
the reset and the synchronized reset clears their registers two ``aclk``
edges later. The ASAP7 scan flops have no reset pin, and every register has a
synchronous reset. The top's ``clk`` registers use the synchronizer output
directly, and each shard registers its ``rst_n`` once more. A clock gate
opens while its domain's reset is asserted, so every synchronous reset
reaches the registers behind it at the first edge.

A core reset alone drops every queued and in-flight request. The ingress
ports go not ready, completions and credits are ignored, the input FIFO
credit counters return to 5, the column FIFO credit counters to 4 and the
dispatch counters to 0. The node CAM, window and free-slot map are emptied. The SRAM contents
are not cleared, since a slot is read only after it has been written.
Registers return to their reset values (``CTRL.issue_enable`` to 1). On
the AXI side, a transfer outstanding with the core ends with SLVERR and
zero read data, and a write may or may not have taken effect. An idle
slave takes no transfer until the core is out of reset.

An AXI reset alone clears the slave and its request level. The core keeps
dispatching and keeps its configuration. An access already passed to the
core completes without a response, and a response level already raised
falls once the configuration block sees the request low. Because the
slave starts a transfer only while the response level is low, it cannot
take a response left over from before its reset.

The request and response levels between ``aclk`` and ``clk`` are each
cleared by the reset of their own side, and the other side follows
within one cycle of its clock. The exact cycles at which each domain
leaves reset are given in *Easel-FRD interface*, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 16 ``clk`` cycles, with the
clocks running. It must last until its own domain has reset every
register and the other domain has followed the cleared levels. The
table counts the worst case in ``clk`` cycles from the pin falling.
A sample taken on the falling reset may resolve either way, so we count
a whole period of phase before the two synchronizer edges.

=================================================  ============  ===========
Step                                               ``rst_n``     ``aresetn``
=================================================  ============  ===========
phase until a sampling edge                        1             2
two synchronizer registers                         2             4
core reset asserted one edge later                 1
edge that resets the top's registers               1             2
shard's own reset register (beside the next step)  (1)
other domain sees the cleared level                2 and 120 ps  1
core sees the slave's request low                  1
worst case, whole cycles                           9             9
=================================================  ============  ===========

For a core reset the slave's own synchronizer sees the reset at the
first ``aclk`` edge after the pin is sampled, which can be two ``clk``
cycles and 120 ps away, and the slave drops its request at the next
``aclk`` edge. The core must still be in reset when that request
falls, or the configuration block would take a stale request. An AXI
reset needs 8 cycles before the whole ``aclk`` domain is reset, and the
core sees the request low one cycle later. When both resets are asserted
together, each domain clears its own levels and the longer case, 9
cycles, holds. The 16-cycle minimum leaves 7 cycles of margin over it.
The testbench tests each reset at this length.

An AXI reset must also outlast any access that the slave has already
passed to the core (counterexample CE5). Such an access ends within 8
``clk`` cycles of its handshake, and the core's acknowledge falls one
cycle after the request does, so the old acknowledge rises and falls
inside any AXI reset of 10 cycles or more. The 16-cycle minimum covers
it, and ``+test=axi_reset`` cuts an access in each of its cycles.

Floorplan
---------

The figures in this section and the next are the plan's estimates. The
first synthesis and placement will replace them here with measured
figures, each naming the run in runs/ that made it.

The die is 543.9 um by 275.9 um (2.0 to 1, 150,080 um2 against the goal of
150,100 um2, floorplan stage of run closure-1; the plan's estimate was
502 um by 254 um). The eight shards, 128.30 um by 106.92 um each (13,718 um2
against 13,720 um2, the outline sized at RTL freeze from the synthesized
area at 52%), stand in two rows of four with 9.94 um channels between them, a
column pitch of 138.24 um. Shards 0 to 3 form the upper row,
placed R0, and shards 4 to 7 the lower row, placed MX. Every shard's
south edge then faces the spine. Shard *c* stands above shard *c* + 4. The
61.0 um spine between the rows holds the top's logic and all of its
horizontal wiring, because the shards own M1 to M6 over their area and
M7 runs vertically.

::

                 north: AXI4-Lite pins on M7
        +----------+----------+----------+----------+
        | shard 0  | shard 1  | shard 2  | shard 3  |   R0
        +----------+----------+----------+----------+
   west |  ingress buffers, allocator, port buses,  | east
  ing   |  taps, column arbiters, column FIFOs,     |  dsp, cpl
        |  dispatch allocator, AXI and config       |
        +----------+----------+----------+----------+
        | shard 4  | shard 5  | shard 6  | shard 7  |   MX
        +----------+----------+----------+----------+
                 south: test pins on M7

Inside a shard the ``fakeram_256x128`` stands upright at the west side
with its pins facing east. The two ``fakeram7_256x32`` macros stand
upright, one above the other, at the east side with their pins facing
west. All three reach the north edge. The window and its matrices sit
between them, and the ports, the input FIFO and the issue register sit
at the south edge between the macros.

================================  =====  ======  =============================
Pins                              Edge   Layers  Placement
================================  =====  ======  =============================
``rst_n``, ingress                west   M4, M6  within the spine
dispatch, completion              east   M4, M6  within the spine
``clk``                           north  M7      in the middle of the die,
                                                 between the channels
AXI4-Lite, ``aclk``, ``aresetn``  north  M7      over the two middle shard
                                                 columns, outside the channels
test                              south  M7      as the AXI4-Lite pins
every shard port                  south  M5      between the shard's macros
================================  =====  ======  =============================

The AXI and test wires run straight down to the spine on M7, which the
top owns over the shards.

``clk`` enters in the middle of the north edge and runs down on M7 to the
middle of the spine, where the root of its tree stands. The ingress
registers at the west end and the dispatch and completion registers at the
east end are then each about 270 um from the root, not 540 um as from a
west-edge pin, and they are clocked from the first branches of the tree.
The port budgets count from the mean clock arrival at the registers, so
the chip's tree must bring ``clk`` to the pin earlier by the top's
insertion delay. The top's timing model carries that delay, and the
insertion delay and skew of the port registers are measured at SS and FF
after the tree is built (``scripts/port_clocks.tcl``). Each port
register must see ``clk`` within 30 ps of the mean arrival over all port
registers, at SS and at FF, so that one insertion delay serves every
port. A third of the M7 tracks is reserved for the
chip's fabric bus as vertical routing blockages over the whole outline.
It takes a channel of a third of the top's M7 strap pitch halfway between
each two strap pairs (1.92 um every 5.76 um), so that every part of every
shard has a strap pair above it. Top signals and power vias stay outside
the channels. The first plan had one band of a third of the column pitch
over the middle of each shard column. The top's analysis then fed each
shard's load along its M6 straps from the band's edges and read 5.88% of
drop (run top-route-1), more than twice the top's share.

Power
~~~~~

The shard grid has M1 and M2 rails and M5 and M6 straps, with its power
pins on M6. The SRAM supply pins on M4 connect to the M5 straps. The top
has the same grid in the spine, and M8 and M9 straps over the whole
outline. The M8 straps lie over the shards' M6 straps in both
orientations and reach them through via stacks with M7 landing pads
between the fabric bus channels. The top is fed at its bumps, each modelled as
a pad-sized area on the M9 straps at a regular bump pitch, not as a
source on every strap. Each rail has a bump every 43.2 um in both
directions, on every second M9 strap of its net, with the VSS bumps
halfway between the VDD bumps (78 VDD and 72 VSS bumps). A bump is a
16 um pad and feeds its strap at three points 6 um apart
(``scripts/top_bump_sources.tcl``).

A shard's supply reaches its M6 straps only through the top's via
stacks, every 5.76 um along each strap. The current between two stacks
runs along M6. An analysis of the shard fed along its whole M6 straps would
leave that drop out, and so would the top's analysis, which sees the shard
as a load at its pins. The shard's own IR analysis is therefore fed only
at the points where the top's stacks land. The top's M7 strap pitch
(5.76 um) divides the column pitch (138.24 um, 24 strap pitches), so those
points are the same in every shard and in both orientations. ``scripts/shard_ir_sources.tcl`` reads them from the
top's power grid, fails unless all eight shards get the same set on their
own M6 pins, and writes them as the shard's sources for the sign-off.

The specification's 3% static IR drop per rail is split into 0.5% inside
a shard and 2.5% in the top, because the thin M9 and the bump feed take
most of it. For the analysis each ``fakeram_256x128`` draws 5 mW and
each ``fakeram7_256x32`` 2 mW, which is 9 mW per shard and 72 mW for the
block on 0.128 mm2. With the logic the block comes to about 1.3 to
1.5 W/mm2 (estimate).

Sizes and margins
-----------------

The shard area below rests on estimates until the first synthesis.

==========================  ==========  =======================================
Item                        Area (um2)  Basis
==========================  ==========  =======================================
5,800 scan flops            2,114       0.3645 um2 each (estimate)
19,200 other cells          1,730       0.09 um2 each, no *xp* sizes (estimate)
one ``fakeram_256x128``     1,404       16.72 um by 84 um
two ``fakeram7_256x32``     702         8.36 um by 42 um each
total                       5,950
shard outline               11,470      118 um by 97.2 um
starting utilization        52%         the specification's target
==========================  ==========  =======================================

The flops come mostly from the window, which is why ``WINDOW_DEPTH``
moves the size most. The top's 18,000 cells take less than 4,000 um2
even if a third of them are flops, a small part of the spine's
30,100 um2, which leaves room for repeaters and the wiring below.

====================================  ==============  ==============  =========
Quantity                              Plan            Capacity        Margin
====================================  ==============  ==============  =========
die aspect                            544 by 276 um   about 2 to 1    1.97
channels between shards               9.94 um         12 um           2.06 um
wires crossing the spine (east end)   1,376           2,040 tracks    33%
west pins (M4, M6)                    650             1,090 slots     40%
east pins (M4, M6)                    780             1,090 slots     29%
shard pins (M5, between the macros)   498             970 slots       49%
north and south pins (M3, M5)         114 and 76      420 slots       73%
latency                               13 cycles       14 cycles       1 cycle
spine crossing at SS                  800 ps          1,141 ps        341 ps
window loop at SS                     700 ps          1,141 ps        441 ps
page range from SRAM data at SS       620 ps          1,141 ps        521 ps
SRAM port use at 3.0 requests/cycle   0.75            1               0.25
reset length                          9 cycles        16 cycles       7 cycles
====================================  ==============  ==============  =========

The spine wire count, the slot counts and the timing figures are
estimates. The wires crossing the spine near its east end are the four
ingress buses (4 x 164), the three column buses passing the last column
(3 x 168), the completion lanes (4 x 21 plus 32 valids) and about 100 for
credits and configuration. The spine has about 34 usable horizontal
tracks per micron on M2, M4 and M6. The pin counts follow from the port
lists of *Easel-FRD interface*, and a pin slot is every second track of
its layer. The timing figures are hand estimates of logic and wire delay
at SS, set against the 1,176 ps cycle less its 35 ps setup uncertainty.

Budgets
-------

==========  ===================================================================
Item        Budget
==========  ===================================================================
setup       SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty, every mode
hold        SS and FF, 8 ps uncertainty
latency     at most 14 cycles from ingress to dispatch without contention, 13
            planned
throughput  at least 3.0 requests per cycle on the bench workload
SLVT        at most 25% of the cells at each level
IR drop     0.5% in a shard and 2.5% in the top, of the specification's 3%
cells       specification's estimate 25,000 per shard and 18,000 in the top,
            as placed, 218,000 in all. Planned size corrected to 31,000 per
            shard and 33,000 in the top, 281,000 in all, from the first
            placements (shard-place-2, top-place-4)
==========  ===================================================================

The sign-off limits set cell ceilings at twice these counts (50,000 for
a shard and 36,000 for the top's own logic). The cell budget itself is
met by setting ``WINDOW_DEPTH`` from the first placement.

The throughput figure comes from the testbench's workload run
(``+test=workload``) and the idle latency from its directed idle run
(``+test=idle_latency``). Both are goals of the top's
sign-off configuration.

Bench workload
--------------

The workload run drives the block as follows.

- All four ingress ports offer a request every cycle.
- Node IDs are drawn from a pool of 1,024 nodes, 128 for each shard.
- 45% of requests are READs, 45% WRITEs and 10% metadata operations,
  spread over GETATTR, SETATTR, LOOKUP, FLUSH, FSYNC and FORGET.
- Offsets fall in random pages below 1 GiB, and lengths are 1 to 16,384
  bytes.
- Each worker has an 8-entry input buffer and announces 8 credits after
  reset. It takes one request per cycle from its buffer, returning a
  credit each time, and completes each request 16 to 24 cycles after
  dispatch.

A window entry is held from edge 9 until its completion has passed the
shard completion register. That is the worker's latency plus about 8
cycles. At 0.375 operations per cycle per shard and a worker latency of
24 cycles, about 0.375 x 32 = 12 entries are in use on average. The 16
entries leave four for operations waiting on a dependency and for uneven
hashing. Put the other way, 16 entries carry 0.375 operations per cycle
up to a worker latency of 34 cycles on average. In practice entries are
held nearer 30 cycles, and the SRAM port turns, hashing and bursts add
their share, so fewer entries do not carry the load. The queue model
(``model/queue/frd_queue_model.sv``), with the node CAM and the wait at
the FIFO head, gave 3.227 requests per cycle at 16 entries and 2.77 at 12
before the tap register, and 3.277 at 16 with it (section Protocol and
queue models), and the bench gave 3.074 at 16 and
2.66 to 2.82 at 12 (run window-depth-1).

ECO provision
-------------

After netlist freeze one functional ECO is planned in the window logic.
``CTRL`` bit 1, reset 0, allows overlapping READs of one node to pass
each other, by leaving the READ-READ overlap out of the dependency row.
It takes one flop and about 60 gates per shard, written over the
existing configuration bus through the reserved bits of ``CTRL``, which
needs no new decode path. With the bit at 0 the ECO revision behaves as
the base revision.

The base floorplan keeps free sites in the window region. The control
register's clock gate has room for one more sink, where the new flop
joins an existing clock leaf, and the scan stitch script can insert one flop
into an existing shard chain. The specification allows at most 2% of a
partition's cells to be added or moved, and freezes the macros, clock
tree, pins and power grid. The ECO is applied as a script on the routed
databases, proved equivalent to the changed RTL and signed off again
under a configuration variant (``-D variant=eco``) with the same
limits. Both the base and the ECO revisions are built and delivered.

ECO revision
~~~~~~~~~~~~

The ECO revision is the frozen RTL with one patch, ``eco/rtl.patch``.
``make eco-rtl`` applies it to a copy in ``build/eco/rtl`` and fails when
any hunk does not apply exactly. The same target writes the design files
of the revision, ``build/eco/design.json`` and ``build/eco/frd_shard.json``,
which name the patched copy. Their bench files are still the base
revision's. The patch changes three shard modules and nothing in the top,
because the configuration bus already carries all 32 data bits to every
shard.

======================  =======================================================
Module                  Change
======================  =======================================================
``frd_shard_regs``      A flop ``read_pass``, reset 0, on the ``CTRL`` clock
                        gate beside ``issue_enable``. It loads
                        ``access_spare``, the write data bit 1 register that
                        the base revision already keeps, and ``CTRL`` reads
                        return it at bit 1.
``frd_window``          The READ pair term of each entry's conflict becomes
                        ``~read_pass``, and a stored entry's class is taken
                        from opcode bit 4 of its descriptor.
``frd_shard``           ``read_pass`` runs from the registers to the window.
======================  =======================================================

The class bit needs a word. In the base revision every overlap of one
node conflicts, so the class of a stored window entry has no load and
synthesis drops the 16 class flops of the window. Only the new entry's
class (``new_write``) survives, as an output of the admission module. To
keep the ECO to one new flop, the window reads a stored entry's class
from its descriptor instead. READ (15) and WRITE (16) differ in opcode
bit 4, and the class is read only when neither entry is a metadata
operation, so the conflict is exactly the one the base RTL describes.

The bit is read where the dependency row is computed, in the window loop.
It comes straight from a flop and joins each entry's page compare, the
late input, through one more AND level. That level has not been timed yet.

The size comes from Yosys (``read_slang``, ``synth -flatten``, ``stat``) on
the base and the patched shard (run ``make eco-size``).

==========================  ===========  ===========  ========
Count                       Base         ECO          Change
==========================  ===========  ===========  ========
cells                       40,786       40,788       +2
cells, without ABC          44,458       44,512       +54
flops                       6,736        6,738        +2
==========================  ===========  ===========  ========

ABC maps the whole shard again after any change, and its count moves by
more than the patch. Without ABC the patch is 52 two-input gates (33 OR,
17 AND and 2 NOT) and two flops. One of the two, ``new_write``, is dropped
from the flattened base because nothing reads it there, but the base
netlist and routed database keep it (``u_admission/new_write``). The
database therefore gains one flop, ``read_pass``, and about 52 gates,
within the planned one flop and about 60 gates. Verilator lint
(``--lint-only -Wall``) gives the patched shard the same warnings as the
base and no more. The tests of the revision are described in *Easel-FRD
verification*.

Protocol and queue models
-------------------------

The ordering protocol was model-checked before the shard RTL was written,
with two Murphi models in ``model/``, and the throughput of the whole block
was checked with a queue model in ``model/queue/``. ``make model`` runs all
three outside CI and fails on any error, on a checker that runs past five
minutes, and on a queue model figure below 3.0 requests per cycle.

Message model
~~~~~~~~~~~~~

``model/frd_messages.m`` holds one ingress port, one shard, one column FIFO,
one dispatch port with its worker, and the AXI4-Lite slave with its core
side. Every rule is one step of one unit, so the checker explores every
interleaving of the messages between them: the request and its input FIFO
credit, the issue into the column FIFO and its credit, the dispatch and its
worker credit, the completion, and the request and acknowledge levels
between ``aclk`` and ``clk``. Sizes are three tags, two nodes, an input
FIFO and a column FIFO of two, a window of two and a worker buffer of two.
The dispatch credit counter saturates at 3, one above the buffer, as 15
stands above 8 in the design. Each path has at most one core reset and one
AXI reset, placed anywhere.

A message that its receiver does not expect stops the checker: a request at
a full FIFO, a credit above its counter's depth, a dispatch into a full
worker buffer, a completion for an operation that is not outstanding, a
second completion, or an acknowledge that belongs to another transfer. It
also checks that credits add up (input FIFO, column FIFO, and dispatch
credits against the worker's free entries), that each live request is in
exactly one place, that no two operations of one node are outstanding
together, that one node's operations leave in arrival order, and that a
transfer cut by a core reset answers SLVERR. Two liveness properties
require that requests can always drain and that the slave can always
return to idle. The AXI side never stops, so the checker's own deadlock
check cannot see a stuck request path, and these properties cover it.

The minimum reset length is modeled as guards on the release of each
reset. The core leaves reset only after the worker has entered its own
reset, after the credit wire has drained, and after the slave has ended a
transfer that it had passed to the core. The AXI domain leaves reset only
after the core side has finished an access in flight.

Pipeline model
~~~~~~~~~~~~~~

``model/frd_pipeline.m`` follows one shard from the input FIFO head to the
window, one rule per ``clk`` edge, with the node CAM and its head, second
and tail slots, the descriptor and link macros with their port turns, the
arrival register, the two admission stages, the window with its dependency
and age matrices, the output register with ``iss_ready``, and the shard
completion register. The select and output registers of edges 10 and 11
are one register in the model, which changes latency but not order. It
has the stalls and bypasses of section Shard and the rules found below,
and no others. Sizes are two nodes, three queue slots, two
CAM entries, a window of two and 3-bit stamps, and a request is a READ of
page 0, a WRITE of page 1 or a metadata operation. Slots, nodes and CAM
entries are symmetric, and stamps are kept as their distance behind the
next stamp, which the design's comparisons depend on alone.

It checks ownership (each queued slot is in exactly one node queue, in
arrival order, and no queued slot is allocated again), data (the
descriptor read at admission is the one queued in that slot, and no read
finds an unwritten descriptor or link), and order (admission takes the
oldest eligible head, one node's operations are admitted in arrival
order, the select equals oldest ready by admission order, and no two
conflicting operations are outstanding together). A dependency bit on a
freed entry is an error at once. The select check also works as a
liveness invariant: an entry whose conflicts have all completed is
selected in the first cycle the output register is free. The checker's
deadlock detection covers the rest.

Results
~~~~~~~

``make model`` on this machine with three checker threads took 14 minutes
in all.

======================  ==========================  ===========  ======  =======
Model                   Configuration               States       Time    Result
======================  ==========================  ===========  ======  =======
``frd_messages.m``      as written                  6,854,596    204 s   pass
``frd_pipeline.m``      as written (base revision)  3,223,112    122 s   pass
``frd_pipeline.m``      ``READS_PASS`` (ECO)        3,274,856    131 s   pass
``frd_pipeline.m``      one CAM entry               532,683      17 s    pass
======================  ==========================  ===========  ======  =======

The queue model at the planned sizes, with the tap register and five input
FIFO credits, gives 3.277 requests per cycle and an idle latency of 13
cycles in the same run (seed 1; 3.277 and 3.284 at seeds 2 and 3).

The drain property of the pipeline model (the shard can always drain)
passes in 767 s over the same 3,223,112 states (``make model-liveness``),
which is too long for ``make model``. Each model has a switch for every
hazard fix in it. ``make model-mutants`` turns each off in turn, and every
one of the ten makes its model fail. The drain property of the message
model was seen to fail once, on a copy with the column credit return
removed.

Findings
~~~~~~~~

These cases fail in the architecture plan as it was written. Each is
written as a bench scenario for ``+test=model_traces``, and the fix is now
part of this specification.

====  ===============================================  ================================================
Case  Failing case                                     Fix
====  ===============================================  ================================================
CE1   One request on an idle shard. At edge 6 its      A head whose descriptor write still waits in
      write and the admission read of the same head    the arrival register is passed over by
      are both pending, the read wins the turn and     admission.
      reads a slot that was never written.
CE2   A node held behind a metadata head keeps its     An arrival also waits at the FIFO head while no
      operations queued until every slot is in use.    slot is free.
      The next arrival is given a queued slot.
CE3   Back-to-back admissions of one node. Admission   Admission reads only while the entries in use
      reads two edges before the window write, so a    plus the admissions in the two stages before the
      full window is overfilled.                       window are fewer than ``WINDOW_DEPTH``.
CE4   The worker leaves its reset first and returns    The worker returns its reset credits at edge
      its free entries while the core ignores          A+2 or later (section Resets of the interface).
      credits, so the counter stays short.
CE5   ``aresetn`` ends while the core side still       The core side finishes any access it has taken
      reads a shard register. The slave passes a new   within the minimum AXI reset, so its
      read and takes the old acknowledge as its        acknowledge rises and falls inside the reset.
      answer.                                          The minimum reset length counts this access.
CE6   The core leaves reset before the slave has       The core reset lasts until the slave has ended
      ended a transfer passed to the core, which       the transfer with SLVERR (already in the
      then answers OKAY.                               minimum reset length).
====  ===============================================  ================================================

The models also fail without the review's fixes for a pop and an append
on one edge (O2, case CE7), for a completion and an admission on one edge
(O3 and L1, case CE8), and for stamps compared across a wrap (B7, case
CE9). These traces are directed tests as well.

Decisions
~~~~~~~~~

Writing the models forced these rules, which the RTL must follow.

- Port turns. When the arrival write and the admission read are both
  pending, the read goes unless the macros were read in the previous
  cycle. A write then waits at most one cycle, which the model checks,
  and this is why a bypass of the same and the previous cycle is enough.
  "The one that waited goes first" gives the same order whenever both
  sides were pending in the previous cycle.
- Link bypass. "Written in the same cycle" means the link that the arrival
  at the same edge appends, and "in the previous cycle" means the link
  still held in the arrival register. An arrival writes a link only when
  its node's queue holds two or more operations at lookup. A queue of one
  gets its second slot in the CAM entry directly.
- Metadata bits. The held rule needs to know whether a node's head is a
  metadata operation without reading the descriptor macro. The CAM entry
  keeps a metadata bit for its head and for its second slot, and the link
  word keeps one for the next slot beside its slot number and stamp (19 of
  32 bits).
- Held nodes are judged on the registered window only. An operation in
  the two admission stages does not yet hold its node, which costs at most
  a window entry for two cycles and never order, since matching sees it.
- Admission counts an entry that is freed on the same edge as in use.
- The 512 rule compares with the oldest head of every CAM entry, held
  nodes included.
- Age rows need no completion mask. An age bit that points at a freed
  entry is never read, because the select compares only ready entries,
  and it is cleared when the entry is reused. The model writes age rows
  without the mask, which leaves more stale bits than the plan's rule and
  still passes, so the mask can stay out of the window loop. The
  dependency row needs its mask, or the column clear winning over the row
  write, and either one is enough. The fix of review finding L1, which
  writes age rows from arrival stamps, is superseded by admission order.
- The slave takes a new transfer only while the core is out of reset and
  the acknowledge level is low.

Queue model
~~~~~~~~~~~

``model/queue/frd_queue_model.sv`` runs the whole block cycle by cycle at
the level of transactions, with Verilator. It has the four ingress buffers
with ``ready`` from a register and the two-oldest lookahead, the west-end
allocator with five input FIFO credits per shard, the tap registers, the
eight input FIFOs,
the node CAM with the wait at the FIFO head, the slot and stamp waits, the
single-port macros with their turns, the admission stages, the window with
its dependencies on page ranges, the select and output registers, the
column arbiters with ``iss_ready`` in the same cycle, the 4-entry column
FIFOs with credits, the dispatch allocator with worker credits, and the
workers. Every stage takes the edges of section Pipeline, and on an idle
block the model measures 13 cycles from ingress to dispatch.

The workload is the bench's: every port offers a request every cycle, node
IDs come from 1,024 nodes spread evenly over the shards, 45% READ, 45%
WRITE and 10% metadata, offsets are random pages below 1 GiB and lengths 1
to 16,384 bytes. Each worker has an 8-entry buffer, announces 8 credits
after reset, takes one request per cycle and completes each 16 to 24
cycles after dispatch. Figures are dispatched requests per cycle over
95,000 cycles after 5,000 cycles of warm-up (``make model-sweep``, seed 1).

===========  ================  ================  ================
Window       Ingress depth 2   Ingress depth 3   Ingress depth 4
===========  ================  ================  ================
12           2.738             2.768             2.758
16           3.025             3.227             3.214
20           2.998             3.170             3.173
===========  ================  ================  ================

The planned sizes carry 3.23 requests per cycle. Other seeds move the
figures by about 0.01. This table and the next were taken before the tap
register and the fifth input FIFO entry were added. With both, the planned
sizes carry 3.277.

We set the ingress buffer to three entries. Two entries lose 0.2 requests
per cycle, because ``ready`` comes from a register, and a fourth entry
gains nothing. The interface says that each port buffers up to four
requests, so that sentence changes to three.

A window of 12 does not carry the workload, and 13 carries 2.94. It takes
14 entries to reach 3.0 (3.105), with three ingress entries. A window entry
is held from edge 9 for the worker's latency plus about 8 cycles and, with
the turns and the queueing before dispatch, the average is nearer 30
cycles than the 24 the plan assumed for 12 entries. ``WINDOW_DEPTH`` is
still set from the cell count, but only from 14 upwards.

The window does not limit the planned sizes. The single-port macros do.
Each operation takes one write and one read turn, so a shard cannot pass
more than 0.5 operations per cycle, and with random hashing the shards
that run near it fill their input FIFOs and hold the ingress ports. The
model's parameters show this, each run with ``make model-sweep`` and
three ingress entries.

============================================  ===========  ===========
Change (``SWEEP_FLAGS``)                      Window 16    Window 20
============================================  ===========  ===========
none, turns as designed                       3.227        3.170
write first (``-GTURNS=1``)                   3.268        3.362
read and write in one cycle (``-GTURNS=2``)   3.501        3.710
input FIFO of 8 (``-GFIFO_DEPTH=8``)          3.489        3.447
============================================  ===========  ===========

A read and a write in one cycle is not possible with single-port macros,
and an input FIFO of eight costs 640 flops per shard. Write first raises
the mean latency from 18 to 24 cycles, so we keep the turns. The turns
are probably also why a window of 20 does slightly worse than 16, since
more admission reads then compete with the arrival writes. The planned
sizes clear 3.0 by 9% (3.277 with the tap register), and that margin
rests on this model.

RTL freeze
----------

The RTL is frozen at commit cbb28dc. It holds the tap register beside each
shard, with the fifth input FIFO entry that keeps the credit loop full (the
spine crossing was 266.8 ps short of a cycle in the flat timing of run
top-route-1, and passes in run top-route-2), the checks in the RTL arming
after four cycles of reset, and the reset behaviour at the ports that
*Easel-FRD interface*, section Resets, gives: the core reset is asserted one
``clk`` edge after its synchronizer sees ``rst_n`` low, each ingress ready is
gated with the synchronizer's output, and the AXI4-Lite slave gates its
readies with its own synchronizer of the core reset and its response valids
with ``aresetn``, so that no port takes a transfer at an edge at which the
logic behind it is in reset. An RTL change needs a reason from a report, a
review or a failing test, and its commit states it.
