top-place-3: rows only in the spine
===================================

With rows only in the spine, every cell of the top is in the spine, and the
top met timing at placement with margin::

    [INFO RSZ-0032] Inserted 1561 hold buffers.
    wns 91.7
    tns 0.0
    hold_wns 10.0
    cells at place: total 33070 flops 7232 clock_gates 48 R 12696 L 20374 SL 0

The congestion estimate did not improve (4,786 overflows after 50 extra
iterations, 15 minutes), and the congested grid cells are again all north of
the spine, now over the upper shard of column 2 (x = 250 to 400 um), on the
AXI4-Lite nets only::

    M2             1126180        409409           36.35%             8 /  0 / 2818
    M3             1414189        255041           18.03%             0 /  4 / 1434
    Total          5798875       1505273           26.26%            11 /  9 / 4786

The AXI pins ended at x = 302 to 310 um on the north edge, and their loads
sit right below them in the spine (``input759`` at 283.7, 162.8 um for
``s_axi_araddr[8]``), so each wire needs only a straight M7 drop of 109 um.
The grid cells with overflow report capacity 0 and usage 1 on horizontal and
on the lower vertical layers over the shard, where the abstract blocks M1 to
M6. The pin placer packs the 116 pins two M7 tracks apart into a few
microns, and the M7 straps of the grid take part of each column. The router
then spills wires sideways where no horizontal layer exists.

The top's own timing is not in question; the north pin field is. What was
tried next is in ``top-place-4``.
