shard-synth-1: first synthesis of frd_shard
===========================================

``make synth-shard``: ORFS synthesis at the slow corner (``CORNER = WC``) with
``ASAP7_USE_VT = LVT RVT SLVT``, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, hierarchy kept and ``DFFHQx4`` barred on make's
command line. The counts come from the floorplan stage, which links the
netlist flat (``build/flow/frd_shard/reports/synthesis.cells.rpt``)::

    cells at synthesis: total 30138 flops 6203 clock_gates 40 R 14620 L 7995 SL 7523
    floorplan: cells 4668 um2, macros 2107 um2, core 125.712 x 103.680 um, utilization 52.0%

=======================  ===============  ===============
Figure                   Plan             Synthesis
=======================  ===============  ===============
cells                    25,000           30,138
registers                about 5,800      6,203
clock gates                               40
cell area (scan flops)   about 3,850 um2  4,668 um2
RVT / LVT / SLVT                          48.5 / 26.5 / 25.0%
core at 52%              118 x 97.2 um    125.712 x 103.680 um
=======================  ===============  ===============

The shard is 20% over the plan's cell count and 21% over its cell area, so
the outline grows by 6.5% in each direction and the top's die with it. ABC
gave SLVT exactly a quarter of the cells, the specification's limit, so the
share has to be watched after repair (it fell to 19.7% in
``shard-place-1``, because repair sized cells up in LVT).

Not checked here: equivalence and gate-level simulation of this netlist.
