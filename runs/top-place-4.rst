top-place-4: north and south pins spread over the gap
=====================================================

``top-place-3`` left 4,786 overflows on the AXI4-Lite wires over column 2.
A scratch session on its placed database re-placed only the north and south
pins, evenly over the gap between the bands of columns 1 and 2 on M7 tracks,
and routed it globally: no overflow, in 2 minutes 48 against 15 minutes.
``flow/frd_top/pins.tcl`` now does this after the pin placer, keeping the
placer's order, and the whole top was run again. The shard had changed in
between (``shard-place-2``), so the die is now 540.432 x 271.620 um.

::

    [INFO RSZ-0032] Inserted 1591 hold buffers.
    wns 89.2
    tns 0.0
    hold_wns 10.1
    cells at place: total 33092 flops 7232 clock_gates 48 R 12696 L 20395 SL 1
    Total          5831944       1516710           26.01%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:45

=============================  ==============  ==============  ==============
Figure                         top-place-1     top-place-3     top-place-4
=============================  ==============  ==============  ==============
setup WNS (SS)                 +85.2 ps        +91.7 ps        +89.2 ps
setup TNS                      0               0               0
hold WNS (SS and FF)           +10.0 ps        +10.0 ps        +10.1 ps
global route overflow          4,696           4,786           0
global route time              19 min          15 min          6 min
cells                          33,195          33,070          33,092
hold buffers                   1,693           1,561           1,591
=============================  ==============  ==============  ==============

The worst path of the top runs from a column FIFO's head to the dispatch
allocator at the east end and back to another column FIFO's count
(``u_column_fifo0/head_valid`` to ``u_column_fifo1/count[2]``, +89 ps), with
about 330 ps of it in long wires. The placer pulls each column FIFO towards
its column, because the 168-bit column bus from the arbiter beside the shards
outweighs the few handshake wires to the allocator. It needs no RTL change
at this slack; if the tree and routing eat it, a region that holds the
column FIFOs at the east end is the floorplan's answer.

The spine crossings have room. Ingress to ``u_shard7`` (column 3, the
farthest) arrives at 790 ps against the 880 ps budget, ``iss_ready`` at
433 ps against 460 ps, and the worst shard output paths to the column FIFOs
and the dispatch ports end with more than 300 ps to spare
(``build/flow/frd_top/reports/place.crossings.rpt``, from ``top-place-1``).

The shard views are early: the abstract and the timing models of the placed
shard with ideal clocks. The figures leave out the paths inside the shards
and every clock latency. Hold has the 120 ps ``aclk`` pessimism noted in
``top-place-1``. Not checked: the clock tree, routing, extraction and
sign-off timing.
