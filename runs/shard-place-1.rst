shard-place-1: frd_shard placed at SS
=====================================

``make place-shard``: floorplan, grid, scan flops, timing-driven global
placement, then ``repair_design``, setup repair at SS, hold repair at SS and
FF with a 10 ps margin, and legalization. Clocks are ideal, the fakeram views
typical with a 10% derate. Reports are in ``build/flow/frd_shard/reports/``.

After global placement the shard missed by 56 ps on 466 endpoints, all from
one register::

    Startpoint: u_fifo/lookup_pointer[1]$_SDFFE_PP0P_
    Endpoint: u_cam/count[1][26]$_SDFF_PP0_
                                 -56.3   slack (VIOLATED)

Setup repair closed it with 11 cells resized (3 up, 8 in threshold), and hold
repair added 404 buffers, most of them on the fakeram write data
(``u_link_store/u_ram/u_ram/wd_in[16]`` started at -8.0 ps)::

    [INFO RSZ-0051] Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 404 hold buffers.
    wns 3.7
    tns 0.0
    hold_wns 10.0

The worst path after repair is the same arrival lookup, which ends 3.7 ps
inside the cycle:

==========================================  ==========  ==================================
Step                                        Arrives at  Cells
==========================================  ==========  ==================================
FIFO head pointer, clock to QN              77 ps       ``u_fifo/lookup_pointer[1]``
head descriptor selected by the pointer     236 ps      buffers, OAI22, AO221
64-bit node ID compared with the CAM        567 ps      XNOR, OR4/OR5 trees, AND5, NAND2
admission decision                          814 ps      ``u_admission`` AND4, OR5, AO211
CAM head stamp update                       1,109 ps    ``u_cam`` AND5, AO22, OA211
==========================================  ==========  ==================================

The plan expected the window loop to limit the shard. At placement it is
this lookup, which crosses three units in one cycle: the FIFO's head
multiplexer, the CAM compare and the admission logic, which feeds back into
the CAM entry. Routing and clock skew will take more than 3.7 ps from it.
Two RTL changes would help, in this order:

1. Register the FIFO head. ``frd_shard_fifo`` selects ``lookup_desc`` from
   four entries with a one-hot pointer (159 ps here, including the pointer's
   fanout of 160). A head register, loaded as the pointer moves, starts the
   compare 160 ps earlier and costs 160 flops.
2. Keep the admission decision out of the CAM update of the same cycle, for
   example by registering the append-to-empty-queue bypass. That removes the
   loop from ``u_cam`` through ``u_admission`` back to ``u_cam`` (about
   250 ps).

The other loops the plan names have room at this stage:

=================================================  ==========  ========
Path (SS, ideal clock)                             Arrival     Slack
=================================================  ==========  ========
window loop, new entry to a dependency row         1,062 ps    +50 ps
descriptor SRAM read to the recomputed page range  733 ps      +385 ps
``iss_ready`` to the window's issued state         784 ps      +332 ps
``req_desc`` (880 ps budget) to the input FIFO     1,020 ps    +90 ps
clock to ``iss_valid`` (201 ps left inside)        180 ps      +21 ps
clock to ``iss_req`` (261 ps left inside)          201 ps      +60 ps
=================================================  ==========  ========

Cell counts:

=========  ===========  ===========  ===========
Run        Cells        Flops        SLVT
=========  ===========  ===========  ===========
synthesis  30,138       6,203        25.0%
placed     30,669       6,203        19.7%
=========  ===========  ===========  ===========

Global routing estimate (M2 to M6): no overflow, M2 at 38.7% and M3 at 34.0%
of their resources, 242,912 um of wire. The layout picture
(``shard-place-1.png``, outlines of cells and macros with the M5 and M6
straps) shows the logic packed towards the south pins and the macro pins,
with the north part of the window channel still free for the ECO and for
growth after the tree.

An earlier run (``shard-place-0``) ended at +3.3 ps, but ``repair_design``
repaired no net: ``scan_en`` is constant in both modes, so its 6,244-pin net
was left on one ``BUFx4``. The place stage now frees ``scan_en`` for the
electrical repair only, which added 126 buffers on that net::

    final |     +0.6% |       1 |     126 |             1 |         0

Not checked here: the clock tree, routing, extraction, sign-off timing, the
fast corner's setup, and the shift mode (the chains are not stitched yet).
The FF Liberty of the SIMPLE RVT cells has arcs that the SS one lacks
(STA-1111 on XOR and XNOR cells), so hold at FF on those cells is read from
a library that does not match the slow one.
