closure-11: the north and south inputs on M5, stopped at global route
=====================================================================

Run closure-10 left one pin over the slew limit at SS: the first buffer of
``s_axi_wdata[23]`` at 353.1 ps against 320 ps. The AXI4-Lite and test
ports stand over the channel between shards 1 and 2, which has no rows,
so the first cell of each input stands at the spine, over 100 um down the
channel, and its port net carries 10 to 29 fF from the SDC's driving
cell. ``s_axi_wdata[23]`` ran 107.5 um of it on M3, its pin's layer: 243.5
ps at the port and 353.1 ps at the buffer, so the wire's resistance adds
about 110 ps. M5 has a little over half of M3's resistance, so from commit
98ac0c2 the inputs take the channel's M5 tracks and the outputs, driven by
the top's own cells at the spine, its M3 tracks.

Two effects pull against each other. The inputs on M5 stand closer (74
pins on M5, about 2.6 tracks apart, where 32 inputs and 21 outputs shared
it), so their wires couple more, and a larger net capacitance slows the
driving cell's edge. The routed closure-10 top did not settle it either:
before its ECO, the worst AXI input at SS was on an M5 pin (313.7 ps,
``s_axi_wdata[24]``; 288.3 ps at worst on M3), with loads that the ECO
later moved. This run measures the slews of the routed inputs before the
ECO, against closure-10's at the same stage (probe on ``route.odb`` and
``eco/route.spef``)::

    closure-10   AXI inputs on M3: 40, worst 288.3 ps; on M5: 31, worst 313.7 ps
                 scan_in[35] 400.4 ps, scan_in[18] 346.1 ps, scan_in[21] 334.3 ps (M5)

``make top TOP_THREADS=12`` started from the floorplan at 21:15 on the
build folder of closure-10, whose top folder was copied aside first.

Result at global route
----------------------

Global routing had no overflow, and repair took setup from -155.6 to
+15.2 ps and hold to +4.5 ps (closure-10: -75.4 to +27.8 and +5.0 ps).
The AXI inputs were compared on the stage's own database for each run
(``global_route.odb``, routed again globally in a probe on one thread,
``estimate_parasitics -global_routing``, slew at each input's loads at
SS):

=============================  ================  ===============
worst input slew at SS (ps)    closure-10        closure-11
=============================  ================  ===============
AXI inputs on M3               193.3 (40 pins)   none
AXI inputs on M5               189.2 (31 pins)   221.1 (71 pins)
``scan_in``, worst             281.9             282.6
=============================  ================  ===============

The estimate leaves out coupling and reads well under the routed
extraction (closure-10's worst AXI input after the route was 313.7 ps),
but it does take each layer's resistance, and it shows no gain: the new
placement put the first loads where they fell, and the layer alone does
not shorten the wire from the port to them. The run was stopped in its
detailed route, commit e0f36cb puts the pins back on both layers, and
closure-10's top folder went back into the build folder, where every
stage is again up to date. The first cell of each input needs a place
near its port.
