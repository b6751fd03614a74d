top-synth-2: the top's threshold mix
====================================

The top is synthesized by ORFS with the shards as black boxes. With the
shard's setting (``ASAP7_USE_VT = LVT RVT SLVT``, run ``top-synth-1``) ABC
gave SLVT 39% of the top's cells, against the specification's limit of 25%::

    cells at synthesis: total 28146 flops 7232 clock_gates 48 R 8037 L 9250 SL 10859

The top's logic is mostly registers and spine wiring, so it maps to LVT and
RVT only, and timing repair may still pick SLVT where a path needs it::

    cells at synthesis: total 28153 flops 7232 clock_gates 48 R 10239 L 17914 SL 0

=========  ========  ========  =====  =====  =====
Run        Cells     Flops     RVT    LVT    SLVT
=========  ========  ========  =====  =====  =====
top-synth-1  28,146  7,232     28.6%  32.9%  38.6%
top-synth-2  28,153  7,232     36.4%  63.6%  0%
=========  ========  ========  =====  =====  =====

The top comes to 28,153 cells against the plan's 18,000. The registers
alone explain most of it: four ingress buffers of four 160-bit entries, four
launch registers, four column FIFOs of four 168-bit entries and four dispatch
registers are about 6,900 flops before control. The plan's estimate should
be revisited with the architecture; it is not a floorplan problem, since the
top's cells fill 11% of the area outside the shards.
