Easel-FRD interface
===================

The dispatcher (``frd_top``) takes decoded FUSE requests on four ingress
ports, keeps them in order per file-system node and issues them to four
backend workers over credit-based dispatch ports. Workers report each
finished request on a completion port. An AXI4-Lite slave gives access to
status, counters and the shards' control registers. Everything here is
what a user of the block sees at its pins, and what a shard sees at its
own pins (``frd_shard``).

All signals are active high unless the name ends in ``_n`` or is
``aresetn``. Every port except the clocks, resets and scan pins is
sampled on or launched from the rising edge of its clock.

Clocks
------

============  ==========  ======================================================
Clock         Period      Notes
============  ==========  ======================================================
``clk``       1.176 ns    core clock, 850 MHz
``aclk``      2.352 ns    AXI4-Lite clock, divided from ``clk`` outside the
                          block. Each rising edge of ``aclk`` follows a rising
                          edge of ``clk`` by 0 to 120 ps, on every second one.
scan shift    10 ns       both clocks, with ``scan_en`` high
============  ==========  ======================================================

Descriptor
----------

A request is a 160-bit descriptor. The 4 KiB page is the unit of range
tracking.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
159:152    opcode      FUSE opcode. READ (15) and WRITE (16) are data
                       operations. Every other value is a metadata operation.
151:88     node_id     64-bit node ID
87:40      offset      byte offset
39:16      length      bytes
15:0       tag         returned with the completion
=========  ==========  ========================================================

An operation covers the pages from ``offset[47:12]`` to
``(offset + max(length, 1) - 1) >> 12``. The sum is taken with 49 bits,
so a range at the top of the offset space does not wrap, and a length of
0 covers the page that holds the offset. For example, offset
0xFFFF_FFFF_F800 with length 0x1000 covers pages 0xF_FFFF_FFFF and
0x10_0000_0000.

The shard of a request is a hash of its node ID. Bit *i* of the 3-bit
shard number is the XOR of every node ID bit whose index modulo 3 equals
*i*. Node ID 0x1 goes to shard 1, 0x2 to shard 2, 0x4 to shard 4 and 0x9
(bits 0 and 3) to shard 0.

Ordering rules
--------------

Two operations of one node conflict when either is a metadata operation,
or when their page ranges overlap and at least one is a WRITE. In the
base revision two overlapping READs of one node also conflict. Operations
of different nodes never conflict.

In the ECO revision two overlapping READs of one node conflict only when
the younger of them was admitted to the window while ``CTRL.read_pass``
of its shard was 0 (section Registers). With the bit at 1 the order in
which two overlapping READs of one node are dispatched is free, and both
can be outstanding together. Every other pair keeps the rule above, so a
READ still waits for an older overlapping WRITE and for every older
metadata operation of its node, and a WRITE for every older overlapping
READ or WRITE. For example, with the bit at 1, a WRITE of pages 0 and 1,
a READ of pages 1 and 2 and a READ of pages 2 and 3 of one node arrive in
this order. The first READ waits for the WRITE, and the second READ can
be dispatched before the first. With the bit at 0 the second READ waits
for the first.

The block guarantees the following.

1. Every accepted request is dispatched exactly once, with its descriptor
   unchanged, its shard number equal to the hash of its node ID, and a
   slot that is the window entry holding it.
2. Two conflicting operations are never outstanding together. An
   operation is outstanding from the cycle it is dispatched until the
   cycle its completion is sampled at a completion port.
3. Of two conflicting operations of one node that entered through the
   same ingress port, the earlier one is dispatched first.
4. Requests from one ingress port to one shard reach the shard in the
   order they were accepted. Between ports, the order in which requests
   reach a shard is set by the ingress allocator and is free.
5. Inside a shard, among operations whose conflicts have all completed,
   the one admitted to the window first issues first, one per cycle.
   Operations are admitted in arrival order at the shard, except that a
   node that is held is passed over, and so is a queue head whose
   descriptor is still waiting for its SRAM write (see the plan, section
   Shard).
6. Operations of one shard leave the dispatch ports in the order the
   shard issued them.

Latency
-------

The latency of a request is counted in ``clk`` cycles from the rising
edge at which the ingress handshake takes it to the rising edge at which
``dspN_valid`` is first sampled high with it. On an idle block with every
worker holding credits it is 13 cycles. Every request takes one write and
one read cycle on its shard's single-port SRAMs, so requests that enter
one shard faster than one every two cycles wait for each other. A request
that finds its node idle and its worker's port with credit takes at most
14 cycles when all of these hold:

- no earlier request of its ingress port waits for a shard that takes no
  requests (section Top-level ports),
- no other request for its shard is taken at the same edge, and
- for every n, no more than n requests for its shard were taken at the 2n
  edges before its own.

Two back-to-back requests to one node meet this, and so does a request
with others 4 and 2 cycles ahead of it. Any other request meets
contention, and its latency is not bounded. For example, a request with
others 4, 3 and 2 cycles ahead takes 15 cycles, and so does the third of
three back-to-back requests to one shard. Two requests for one shard
taken at the same edge on an idle block leave after 13 and 15 cycles,
because the allocator sends a shard one request per cycle. Shards *c* and
*c* + 4 share one column bus to the dispatch ports, so an operation of the
other shard of the column that reaches the column arbiter in the same
cycle is contention too and can add one cycle.

Top-level ports
---------------

Clock, reset and test ports.

==============  ====  =====  ==================================================
Port            Dir   Width  Function
==============  ====  =====  ==================================================
``clk``         in    1      core clock
``rst_n``       in    1      core reset, asynchronous, active low
``aclk``        in    1      AXI4-Lite clock
``aresetn``     in    1      AXI reset, asynchronous, active low
``scan_en``     in    1      scan shift enable
``test_mode``   in    1      bypasses the reset synchronizers for test
``scan_in``     in    37     scan chain inputs
``scan_out``    out   37     scan chain outputs
==============  ====  =====  ==================================================

Scan chains 4*s to 4*s+3 belong to shard *s* (s = 0 to 7), chains 32 to
35 to the top's ``clk`` registers and chain 36 to its ``aclk`` registers.
``scan_en`` and ``test_mode`` are held low in functional use.

Ingress ports (N = 0 to 3), valid/ready.

=================  ====  =====  ===============================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================
``ingN_valid``     in    1      a request is offered
``ingN_ready``     out   1      the port takes a request at the next edge
``ingN_desc``      in    160    the descriptor
=================  ====  =====  ===============================================

A request is taken at a rising edge of ``clk`` where ``ingN_valid`` and
``ingN_ready`` are both high. ``ingN_ready`` comes from registers (the
port's own and the core reset synchronizer's) and does not depend on
``ingN_valid`` in the same cycle. Each port buffers up
to four requests. ``ingN_valid`` may fall without a handshake.

A shard takes no request while its input FIFO is full. The FIFO fills
while the request at its head waits for a free node CAM entry, for a free
slot or for the 512 limit of the arrival stamps (see the plan, section
Shard), and so also while the shard's window stays full or its
``issue_enable`` is 0. A port offers only its two oldest requests, and the
second only when it goes to a different shard from the first. A port whose
two oldest requests are both for a shard that takes no requests therefore
stops. With requests spread over the shards, every port, and so every
shard, stops within a few cycles and stays stopped until that shard takes
requests again. No request is lost. For example, on the bench workload
a worker that keeps a WRITE while a GETATTR of the same node follows
stops all four ports about 1,300 cycles after the GETATTR (top ``STATUS``
reads 0x0000_000F) until the WRITE completes.

Dispatch ports (N = 0 to 3), credit based.

=================  ====  =====  ===============================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================
``dspN_valid``     out   1      one request, for one cycle
``dspN_req``       out   168    ``{shard[2:0], slot[4:0], descriptor[159:0]}``
``dspN_credit``    in    1      one credit for each cycle it is high
=================  ====  =====  ===============================================

Each port holds a credit counter. It is 0 after a core reset, goes up by
one for each cycle with ``dspN_credit`` high and down by one for each
cycle with ``dspN_valid`` high. A port dispatches only while its counter
is above zero. A credit sampled at edge k is counted at edge k+1,
together with a dispatch launched at that edge. The counter saturates at
15, and a credit that is counted while it is 15 with no dispatch at the
same edge is dropped and counted in ``ERR_CREDITN``. A worker returns one credit when it takes a request
out of its input buffer, and after a core reset one for each free entry
of that buffer.

Credits count from edge A+2 of a core reset (section Resets). The
worker must send its reset credits so that the first is sampled at edge
A+2 or later. A credit sampled at edge A+1 or earlier is ignored and is
not counted again, so the port would run short of that credit until the
next core reset. A worker in the block's reset domain that releases its
own reset with ``rst_n`` meets this rule by waiting two cycles before
its first credit.

Requests are matched to ports with credit in round-robin order. Which
port a request leaves on is free.

Completion ports (N = 0 to 3).

=================  ====  =====  ===============================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================
``cplN_valid``     in    1      one completion, for one cycle
``cplN_data``      in    24     ``{shard[2:0], slot[4:0], tag[15:0]}``
=================  ====  =====  ===============================================

Every dispatched operation, FORGET included, needs exactly one
completion, carrying the shard, slot and tag it was dispatched with. Up to
four completions are taken in each cycle, on any ports. A completion frees
its window entry, and operations that conflicted with it can issue from
the third cycle after it is sampled at the port.

A completion is dropped and counted by the shard it names when

=====================================================  ==========================
Case                                                   Counter
=====================================================  ==========================
slot is ``WINDOW_DEPTH`` or more, or the entry is      ``ERR_SLOT``
not valid, or valid but not yet issued
the tag differs from the entry's                       ``ERR_TAG``
a lower-numbered port carries the same shard and slot  ``ERR_DUP``
in the same cycle and passes both checks above
=====================================================  ==========================

The checks apply in the order of the table, and each dropped completion is
counted once. An entry counts as issued from the cycle the shard selects
it. A second completion of one operation in a later cycle finds the entry
free and counts in ``ERR_SLOT``, unless a new operation with the same tag
has been admitted to that slot and issued in between, in which case it
completes that operation. Workers must not do this.

A metadata operation stays outstanding until its completion, and every
later operation of its node waits for it. A worker must therefore
complete a blocking lock request (SETLKW, opcode 33) as soon as it has
recorded the wait, and send the FUSE reply to the client later, when
the lock is granted. The unlock that grants it (SETLK, opcode 32, on the
same node) can only be dispatched after that completion. A worker that
keeps the completion until the grant deadlocks the node, and after 511
later arrivals at the shard its admissions stop as well
(section Shard of the plan, arrival stamps). The same holds for any
operation whose reply waits for a later request to any node, because a
shard whose admissions stop soon stops every ingress port.

AXI4-Lite slave, in the ``aclk`` domain (12-bit address, 32-bit data).

===================  ====  =====  =============================================
Port                 Dir   Width  Function
===================  ====  =====  =============================================
``s_axi_awvalid``    in    1      write address valid
``s_axi_awready``    out   1      write address ready
``s_axi_awaddr``     in    12     write address
``s_axi_awprot``     in    3      ignored
``s_axi_wvalid``     in    1      write data valid
``s_axi_wready``     out   1      write data ready
``s_axi_wdata``      in    32     write data
``s_axi_wstrb``      in    4      byte strobes
``s_axi_bvalid``     out   1      write response valid
``s_axi_bready``     in    1      write response ready
``s_axi_bresp``      out   2      OKAY (0) or SLVERR (2)
``s_axi_arvalid``    in    1      read address valid
``s_axi_arready``    out   1      read address ready
``s_axi_araddr``     in    12     read address
``s_axi_arprot``     in    3      ignored
``s_axi_rvalid``     out   1      read data valid
``s_axi_rready``     in    1      read data ready
``s_axi_rdata``      out   32     read data
``s_axi_rresp``      out   2      OKAY (0) or SLVERR (2)
===================  ====  =====  =============================================

The slave handles one transfer at a time. It takes a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, raising ``s_axi_awready``
and ``s_axi_wready`` together for one cycle, and a read when
``s_axi_arvalid`` is high. The ready rises one ``aclk`` cycle after the
slave sees the valid. When a read and a write are offered in the same
cycle, which goes first is free. The next transfer is taken after the
response handshake. Address bits 1:0 are ignored. Byte strobes are not
supported: a write with any strobe set writes the whole register, and a
write with no strobe set changes nothing and answers OKAY. Writes to
read-only registers are ignored and answer OKAY. Unmapped addresses answer
SLVERR with zero read data, for writes with no strobe set too. Offsets
0x004, 0x00C, 0x038 to 0x0FC and 0x200 to 0xFFC are unmapped.

Every register lives in the core domain, so each transfer crosses to
``clk`` and back. From the handshake edge to the first edge that samples
``s_axi_rvalid`` or ``s_axi_bvalid`` high takes 6 ``clk`` cycles for a top
register, an unmapped address or a write with no strobe set, and 8 for
any other access to a shard register. The response order of transfers is
the order they were taken.

Resets
------

Both resets are asynchronous at the pins and are synchronized to their
own clock by two registers, so a reset is asserted and released inside the
block on clock edges. Each must be held low for at least 16 ``clk``
cycles, with the clocks running. The plan derives this length.

Let R be the first rising edge of ``clk`` that samples ``rst_n`` low, and
A the first that samples it high. The core reset is asserted one edge
after its synchronizer sees it and released with it, so the top's own
registers are in reset from edge R+3 up to and including edge A+1, and
the shards, which register the reset once more, from R+4 up to and
including A+2. ``ingN_ready`` falls with the synchronizer output and is
low at every edge from R+2 until it rises after edge A+2, so a port takes
no request from R+2 and can take its first one at edge A+3. A request
taken at R+1 or earlier that is still in the port's buffer at R+3 is
dropped. Every pin input passes a top register
first, so inputs sampled at edge A+2 or later are taken: a credit or
completion sampled at A+1 or earlier is ignored. The other outputs of the
core domain are quiet (no valid) from edge R+4.

For ``aresetn``, counted in ``aclk`` edges from the first ``aclk`` edge
that samples it low (R) or high (A), the slave's registers are in reset
from R+2 up to and including A+1, and its outputs other than the response
valids are quiet from R+3. With ``test_mode`` low, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low from the fall of ``aresetn`` for as long as it is
low, as AXI requires. ``dspN_req`` is unknown until the port's first
dispatch. With ``test_mode`` high the synchronizers are bypassed, so each
domain is in reset at every edge of its clock that samples its reset pin
low. ``ingN_ready`` still falls with the synchronizer output, because a
path from ``rst_n`` to it would run from pin to pin, so in that mode it is
low from edge R+1 up to and including A+1, and a request taken at R is
dropped.

The AXI slave sees the core reset through a synchronizer of its own, whose
first register runs on ``clk`` and second on ``aclk``, so it learns of the
reset at the first ``aclk`` edge after R. A ready that it raised before
then is withdrawn, and it raises none until the core is out of reset.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are therefore
low at every ``aclk`` edge from ``clk`` edge R+3 until the core is out of
reset. A transfer can still be taken at edge R+2 when that edge is an
``aclk`` edge, one edge before the core's registers enter reset, and it
ends as during a core reset. The first transfer after the reset can be
taken at the third ``aclk`` edge after A. This synchronizer is not
bypassed in test mode.

================================  ===============================================
Event                             Outcome
================================  ===============================================
core reset (``rst_n``)            Every queued and in-flight request is
                                  dropped. Ingress ports are not ready,
                                  completions and credits are ignored, dispatch
                                  counters become 0, counters and control
                                  registers return to their reset values. The
                                  workers and the parsers share this reset.
core reset during an AXI          A transfer whose response would first be
transfer                          sampled valid at edge R+3 or earlier keeps its
                                  answer, at R+4 it can get either, and at R+5
                                  or later it ends with SLVERR and zero read
                                  data. A write that ends so may or may not
                                  have taken effect.
core reset with the slave idle    The slave takes no transfer from edge R+3
                                  until the core is out of reset. One taken at
                                  R+2 ends as during a core reset.
AXI reset (``aresetn``)           The slave drops any transfer and takes none
                                  until it is out of reset. ``s_axi_bvalid``
                                  and ``s_axi_rvalid`` fall with the pin, so a
                                  response held by the master is dropped. The
                                  core keeps dispatching and keeps its
                                  configuration. A write already passed to the
                                  core completes. The slave never takes a
                                  response left over from before its reset.
================================  ===============================================

Registers
---------

Top registers.

======  ==================  ======  ==============================================
Offset  Name                Access  Fields
======  ==================  ======  ==============================================
0x000   ``ID``              RO      0x4652_4401
0x008   ``STATUS``          RO      [3:0] ingress buffer N holds a request,
                                    [7:4] column FIFO C holds a request
0x010   ``DSP_CREDIT0`` RO          [3:0] credits held for dispatch port 0
0x014   ``DSP_CREDIT1`` RO          port 1
0x018   ``DSP_CREDIT2`` RO          port 2
0x01C   ``DSP_CREDIT3`` RO          port 3
0x020   ``ERR_CREDIT0`` RW          [15:0] credits dropped at port 0, saturating.
                                    A write of any value clears it.
0x024   ``ERR_CREDIT1`` RW          port 1
0x028   ``ERR_CREDIT2`` RW          port 2
0x02C   ``ERR_CREDIT3`` RW          port 3
0x030   ``ACCEPTED``        RO      [31:0] requests taken at the ingress ports,
                                    wrapping
0x034   ``DISPATCHED``      RO      [31:0] requests dispatched, wrapping
======  ==================  ======  ==============================================

Shard *s* has eight registers at 0x100 + 0x20 * s + 4 * r.

===  ==============  ======  =================================================
r    Name            Access  Fields
===  ==============  ======  =================================================
0    ``CTRL``        RW      [0] ``issue_enable``, reset 1. While it is 0 the
                             shard selects no operation, and under traffic
                             the ingress ports stop (section Top-level
                             ports). [31:1] reserved, read as zero.
1    ``STATUS``      RO      [4:0] window entries in use, [11:8] node CAM
                             entries in use, [24:16] queued slots
2    ``ERR_SLOT``    RW      [15:0] completions dropped for their slot
3    ``ERR_TAG``     RW      [15:0] completions dropped for their tag
4    ``ERR_DUP``     RW      [15:0] completions dropped as repeats
5    ``ISSUED``      RO      [31:0] operations issued, wrapping
6    reserved        RO      zero
7    reserved        RO      zero
===  ==============  ======  =================================================

Every other bit reads as zero. Error counters saturate at 0xFFFF and a
write of any value clears them. When a write and a count meet in one
cycle, the write wins and that cycle's errors are not counted. A read
returns the value at some cycle during the transfer, so errors counted
while the read is in flight may or may not show.

ECO revision
~~~~~~~~~~~~

In the ECO revision ``CTRL`` has a second field.

===  ==============  ======  =================================================
r    Name            Access  Fields
===  ==============  ======  =================================================
0    ``CTRL``        RW      [0] ``issue_enable``, reset 1, as in the base
                             revision. [1] ``read_pass``, reset 0. While it is
                             1, overlapping READs of one node admitted to the
                             window do not wait for each other. [31:2]
                             reserved, read as zero.
===  ==============  ======  =================================================

``read_pass`` is read back at ``CTRL`` bit 1 like ``issue_enable``, at
AXI4-Lite offset 0x100 + 0x20 * s. A write sets both fields, so software
that sets ``read_pass`` and keeps the shard issuing writes 0x3. In the base
revision bit 1 reads as zero whatever was written, which tells the two
revisions apart. A core reset clears the bit, and an AXI reset keeps it.

An operation's dependencies are fixed when it is admitted to the window.
It then waits for exactly those operations, each until it completes. The
shard takes ``read_pass`` as it stands in the cycle before the edge that
writes the operation into the window, and a write of ``CTRL`` takes effect
at the edge that raises ``cfg_ack`` (section Shard ports). An operation written into the window at that edge
or earlier keeps the old setting, and one written at a later edge gets the
new one. So when the bit changes, READs already in the window keep the
order they were given, and a READ that waits for an older READ still
waits for it after the bit is set. READs still queued in the shard get the
setting in force when they are admitted.

At the top's pins the admission edge is not seen. A write of ``CTRL``
takes effect after the AXI write handshake and before the edge that
samples ``s_axi_bvalid`` high. A READ taken at an ingress port at that edge
or later is admitted with the new setting. A READ that is in the window
at the handshake keeps the old one. ``STATUS`` shows how many operations
the window holds, so software can see that the READs it sent to an
otherwise idle shard have been admitted. For a READ admitted between the
handshake and the response, either setting can apply, and its order
against an older overlapping READ of its node is free.

Shard ports
-----------

Every shard input except ``iss_ready`` and ``scan_en`` goes straight to a
register, and every output comes from a register. All sit on the shard's
south edge.

=================  ====  =====  ===============================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset, already synchronized by the top
``req_valid``      in    1      a request for this shard
``req_desc``       in    160    its descriptor
``req_credit``     out   1      one input FIFO entry was read
``iss_valid``      out   1      the output register holds an operation
``iss_req``        out   165    ``{slot[4:0], descriptor[159:0]}``
``iss_ready``      in    1      the column arbiter takes it at this edge
``cpl_valid``      in    4      completion lane valid, one bit per port
``cpl_slot``       in    20     lane N slot in bits 5N+4:5N
``cpl_tag``        in    64     lane N tag in bits 16N+15:16N
``cfg_valid``      in    1      a configuration access for this shard
``cfg_write``      in    1      1 for a write
``cfg_addr``       in    3      register r
``cfg_wdata``      in    32     write data
``cfg_ack``        out   1      the access is done
``cfg_rdata``      out   32     read data, valid with ``cfg_ack``
``scan_en``        in    1      scan shift enable
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ===============================================

The top sends at most one request to a shard per cycle, and only while it
holds one of the shard's five input FIFO credits. It holds five after a
core reset and gets one back for each cycle with ``req_credit`` high.

An operation in the output register moves to the top at an edge where
``iss_ready`` is high. ``iss_ready`` comes from the column arbiter's
registered state and the shards' ``iss_valid`` in the same cycle, and the
shard may load a new operation into the output register at the same edge.

A configuration access has ``cfg_valid`` high for one cycle, with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. ``cfg_ack`` is high for one
cycle exactly two cycles later, with ``cfg_rdata`` holding the register
for a read. A write takes effect at the edge that raises ``cfg_ack``. The
top issues one access at a time.
