window-depth-1: setting WINDOW_DEPTH
====================================

The specification asks for the window depth, within 12 to 20, that brings
the placed shard nearest 25,000 cells. At the planned 16 the first
placement gave 30,669 cells (shard-place-1), so we tried the smaller legal
depths on the bench workload before running them through the flow. Each
depth was a copy of ``frd_pkg`` with only ``WINDOW_DEPTH`` changed, built
with the bench and run with ``+test=workload +seed=N`` (RTL of commit
d05a421)::

    d12  FIGURE requests_per_cycle 2.663 / 2.705 / 2.818   (seeds 1, 2, 3)
    d14  FIGURE requests_per_cycle 3.000 / 2.997 / 2.960
    d16  FIGURE requests_per_cycle 3.074                   (seed 1, the committed bench)

=====  ========================  ==================
Depth  Requests per cycle        Meets 3.0
=====  ========================  ==================
12     2.66 to 2.82              no
14     2.96 to 3.00              not on every seed
16     3.07                      yes
=====  ========================  ==================

The window bounds each shard's operations in flight, and an entry is held
for about 40 cycles on this workload (dispatch pipeline, worker latency of
16 to 24 cycles and the completion path), so 16 entries carry about 0.38
operations per cycle per shard and fewer do not carry the 0.375 that three
requests per cycle need. The runs at 12 and 14 also ended in BENCH FAIL,
because the workload run fails below 3.0.

``WINDOW_DEPTH`` stays at 16, the smallest depth that meets the throughput
target, and the planned shard size is corrected to the placed count. No
flow run was made at 12 or 14.
