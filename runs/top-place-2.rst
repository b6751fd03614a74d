top-place-2: channels under placement blockages
===============================================

The first answer to ``top-place-1`` put hard placement blockages over the
channels outside the spine. Placement and repair ran, but legalization's
own check failed::

    [INFO RSZ-0032] Inserted 1552 hold buffers.
    [WARNING DPL-0004] Placed in rows check failed (4656).
    [ERROR DPL-0033] detailed placement checks failed.

The 4,656 cells were the end caps and taps that ``tapcell`` had put into the
channel rows, which now lay under the blockages, because ``tapcell`` cuts rows only
around the shards. The floorplan stage now removes every row outside the
spine instead of covering the channels, so the channels have no rows, no
taps and no cells (``top-place-3``).

No timing or congestion figure was kept from this run.
