top-place-1: frd_top placed, congested at the north pins
========================================================

``make place-top`` with the shard's early views from ``shard-place-1``
(abstract LEF, timing models at SS and FF, ideal clock). Timing met with
margin::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 697 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1693 hold buffers.
    wns 85.2
    tns 0.0
    hold_wns 10.0

but the congestion estimate took 19 minutes and ended with overflow::

    M2              1106922        431842           39.01%             3 /  0 / 2951
    M3              1407216        262667           18.67%             0 /  3 / 1389
    Total          5769697       1514987           26.26%             8 /  7 / 4696
    [WARNING GRT-0115] Global routing finished with congestion.

Every one of the 4,353 congested cells of the grid lies north of the spine,
in the channel between columns 1 and 2, and every net in them is an AXI4-Lite
net (``s_axi_araddr`` 1,099, ``s_axi_wdata`` 1,060, ``s_axi_awaddr`` 910,
``s_axi_rdata`` 892 and so on). The placer had put the AXI port buffers and
their hold buffers into that 9.9 um channel under the north pins. The pins
spread over 91 um, and over the shards the top has only M7, which runs
vertically, so no wire could turn towards the channel.

The fix keeps the channels beside the shards free of cells (placement
blockages outside the spine). Every top cell then sits in the spine, and a
north or south pin's wire drops straight down on M7 and turns only in the
spine. See ``top-place-2``.

The picture (``top-place-1.png``) shows the ingress logic packed at the west
end of the spine, the column and dispatch logic towards the east end, and
the AXI logic in the channel between columns 1 and 2.

Two weaknesses seen in this run stay open:

- ``aclk`` has a source latency of 0 to 120 ps. With ideal clocks there is
  no reconvergence credit, so every path inside ``aclk`` is checked for hold
  against a capture 120 ps late (``u_axi_slave/request_wdata[15]`` QN to SI,
  -78.6 ps after global placement). Hold repair buffered these paths too.
  Whether the credit comes back with propagated clocks is not checked yet.
- The ingress inputs have a minimum delay of 0 ps, as the specification's
  budget allows, so each of the 644 ingress input bits needs hold buffers
  at the port (most of the 1,693).

Not checked: the clock tree, routing, extraction and sign-off timing, and the
paths inside the shards, which the early models leave out.
