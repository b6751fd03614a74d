Easel-FRD integration
=====================

``frd_top`` is one hard block in the tile. The virtio-fs queue parsers abut
its west edge, the backend workers sit across the tile to its east, and the
AXI4-Lite master reaches it from the north. Inside, eight copies of the
hardened ``frd_shard`` stand in two rows of four, and the 61.020 um spine
between the rows holds the top's own logic and all of its horizontal wiring.
Every signal pin stands at an end of the spine or at the die edge above and
below the channel between the middle two shard columns, so no wire to a pin
has to cross a shard.

The ports, registers and reset behaviour are specified in *Easel-FRD
interface*, and the floorplan and grid are derived in *Physical design*,
section Top floorplan. Only what the chip needs from them is repeated here.
Figures of the routed top come from run closure-2, on the closure-2 shard,
unless a table names another run. Both levels of both revisions are
signed off in run closure-7 (run record *closure-7: the top's port
register clocks on the routed extraction, and the release run*), release
1.0, whose outline is that of closure-2; its supply figures are in section
Supplies and bumps.

Placement
---------

=========================  ====================================================
Item                       Value
=========================  ====================================================
outline                    543.888 um by 275.940 um (150,080 um2), on the
                           0.054 um site and 0.27 um row grid, origin at the
                           lower left corner
orientation                R0, west edge against the parsers
upper shard row            ``u_shard0`` to ``u_shard3``, R0, y 168.480 to
                           275.400 um
lower shard row            ``u_shard4`` to ``u_shard7``, MX, y 0.540 to
                           107.460 um
shard columns              shard *c* and *c* + 4 at x = 0.432 + 138.240 *c* um,
                           128.304 um wide
channels between columns   9.936 um, without rows or cells but for the
                           port bands
port bands                 16 rows each, x 269.028 to 274.860 um, y 0.540 to
                           4.860 um (south) and 271.080 to 275.400 um
                           (north): the first cell of each north and south
                           input but the clocks
spine                      y 107.460 to 168.480 um, over the whole width
=========================  ====================================================

Pins
----

The west and east pins stand on the horizontal layers within the spine,
from 1 um above the lower shard row to 1 um below the upper row (y 108.46
to 167.48 um), at least two tracks apart, in the pin placer's order. The
north and south pins stand over the channel between columns 1 and 2 (x
266.976 to 276.912 um), which has no shard below it. They take the M3 and
M5 tracks of that channel that are clear of the top grid's M5 straps,
keeping 0.3 um from either shard, and are spread evenly in the placer's
order with ``clk`` in the middle, near the die's centre line at x = 272 um.
The chip reaches them from outside the outline on the same layers.

==========================================  =====  ======  ======================  =======
Ports                                       Edge   Layers  Span                    Pins
==========================================  =====  ======  ======================  =======
``rst_n``, ``ing0_*`` to ``ing3_*``         west   M4, M6  the spine               649
``dsp0_*`` to ``dsp3_*``, ``cpl0_*`` to     east   M4, M6  the spine               780
``cpl3_*``
``clk``, ``aclk``, ``aresetn``,             north  M3, M5  the channel between     115
``s_axi_*``                                                columns 1 and 2
``scan_en``, ``test_mode``, ``scan_in``,    south  M3, M5  the same channel        76
``scan_out``
``VDD``, ``VSS``                            top    M9      the whole outline       25 + 25
==========================================  =====  ======  ======================  =======

The pins above are those of the routed top of run closure-2. Runs up to
top-route-2 had the north and south pins on M7 tracks over shards 1 and 2,
whose wires ran along the die edge and down a side channel, which is why
they moved.

Layers and the fabric bus
-------------------------

The shards own M1 to M6 over their area. The top routes signals on M2 to
M7 and its clock trees on M4 to M7, and M8 and M9 carry only its power. A
third of the M7 tracks is left to the chip's fabric bus.

=====  ==========  ============================================  =======================
Layer  Direction   Block                                         Open to the chip
=====  ==========  ============================================  =======================
M1-M6  both        shards, spine logic and wiring, grid rails    no
                   (M1, M2) and straps (M5, M6)
M7     vertical    power strap pairs (0.544 um every 5.76 um),   the fabric bus channels
                   via stacks onto the shards' M6 straps, a few
                   signal wires
M8     horizontal  power straps, 1.6 um every 10.8 um per net    no
M9     vertical    power straps and supply pins, 1.6 um every    at the bumps only
                   21.6 um per net
=====  ==========  ============================================  =======================

The fabric bus channels are routing blockages in the block, 1.92 um wide and
the full height of the die, halfway between each two of the top's M7 strap
pairs. There are 94 of them, at x = 4.896 + 5.76 *k* to 6.816 + 5.76 *k* um
(*k* = 0 to 93), and a part channel from x = 0 to 1.056 um at the west edge.
Each full channel holds 30 of the 90 M7 tracks (0.064 um pitch) in its
5.76 um, and together they cover 181.5 um of the 543.9 um width. The top's
routing and power grid stay out of them, so the chip can route its bus
straight over both shard rows and the spine. The block's M7 tracks lie at
x = 0.016 + 0.064 *n* um from its west edge, and the chip's bus tracks must
line up with them.

The abstract LEF of run top-route-2 did not show the channels open. Its M7
obstruction was one rectangle over nearly the whole outline, because the
channels, being routing blockages of the block, were written out as
obstructions together with everything else on M7. The view stage now takes
the channels' blockages out before it writes the abstract, but no abstract
of a later top has been written yet, so until one is, the chip takes the
channels from this section.

Supplies and bumps
------------------

The supply pins are the top's M9 straps, 25 for each rail, full height.
``VSS`` straps stand at x = 4.432 + 21.6 *k* um and ``VDD`` straps at
x = 7.632 + 21.6 *k* um (*k* = 0 to 24). The M8 straps cross them every
10.8 um, and the M7 strap pairs every 5.76 um land on the shards' M6
supply pins through via stacks, at the same points in every shard
(*Easel-FRD plan*, section Power).

The top's IR analysis is fed at bumps on the M9 straps, each rail with a
bump every 43.2 um in both directions. A bump is a 16 um pad and feeds its
strap at three points, 6 um below, at and 6 um above its centre.
``scripts/top_bump_sources.tcl`` writes these 450 points into
``signoff/frd_top.sources.toml`` from the top's grid, and ``make
ir-sources`` fails when the file no longer matches the grid.

====  =======================  ==========================  =====================  =====
Rail  Straps                   x                           y                      Bumps
====  =======================  ==========================  =====================  =====
VDD   every second VDD strap   7.632 to 526.032 um, every  21.6 to 237.6 um,      78
      from the first           43.2 um (13)                every 43.2 um (6)
VSS   every second VSS strap   26.032 to 501.232 um,       43.2 to 259.2 um,      72
      from the second          every 43.2 um (12)          every 43.2 um (6)
====  =======================  ==========================  =====================  =====

The analysis holds every feed point at the ideal supply, so the chip's own
drop up to the bumps comes on top of the block's. The specification's 3%
per rail is shared out as 0.5% inside a shard and 2.5% in the top. A chip
bump plan with other positions or a coarser pitch needs the top's analysis
run again with its own points.

================================  =======================  ============================
Figure                            Value                    Run
================================  =======================  ============================
static IR drop in the top         VDD 1.50%, VSS 1.89%     closure-7 sign-off
static IR drop, both levels       VDD 1.75%, VSS 2.16%     closure-7, ``make ir-sum``
power, bench workload, TT         207.47 mW, of which      closure-7 sign-off
                                  185.79 mW in the shards
================================  =======================  ============================

Clocks
------

============  ========  =====================================================
Clock         Period    Notes
============  ========  =====================================================
``clk``       1.176 ns  core clock, 850 MHz
``aclk``      2.352 ns  AXI4-Lite clock, ``clk`` divided by two outside the
                        block
scan shift    10 ns     both clocks in mode ``shift``
============  ========  =====================================================

Each rising edge of ``aclk`` must come 0 to 120 ps after every second rising
edge of ``clk``, measured at the block's pins, at every corner. Both SDCs
state this as a source latency of ``aclk`` (minimum 0, maximum 120 ps), and
sign-off times the two clocks as one synchronous pair. The design relies on
it. The request and response levels between the AXI4-Lite slave and the
configuration block, and the data beside them, are single-cycle paths
without a synchronizer (*Easel-FRD plan*, section Configuration). The
block's ``aclk`` tree is delayed at its root so that it reaches the slave
at about the time ``clk`` reaches the configuration block. An ``aclk`` that
leads ``clk``, or lags it by more than 120 ps, is not covered. In
``shift`` no chain crosses between the clocks, and the same window is kept
in the constraints.

Every port budget counts from the clock edge at the mean arrival over the
registers of its clock (*Physical design*, section Clocks and
constraints). The chip's tree must therefore bring ``clk`` to the block's
pin earlier than to the parsers' and workers' registers by the mean
insertion delay of the port registers below, and ``aclk`` earlier than to
the AXI4-Lite master's registers by that of the slave's port registers.
The figures come from ``make clock-table`` (``scripts/clock_table.tcl``) on
the final database of run closure-7 with its extracted parasitics and the
``func`` SDC with propagated clocks, one corner a session. The first row
takes the registers of ``scripts/port_clocks.tcl``. The ``aclk`` row takes
the registers that the ``s_axi_*`` ports reach, or that reach them, in the
same way, with the source latency of ``aclk`` set to 0, so it is the
block's own delay from the pin. The last row takes the configuration
block's ``clk`` registers that receive data from ``aclk`` registers or send
data to them.

==============================================  ============================  ============================
Registers                                       SS, mean (range)              FF, mean (range)
==============================================  ============================  ============================
``clk``, 3,448 port registers of the ingress,   531.7 ps (509.0 to 552.6)     335.2 ps (309.8 to 350.5)
dispatch and completion ports
``aclk``, 82 port registers of the AXI4-Lite    371.0 ps (356.6 to 381.8)     217.6 ps (211.7 to 226.6)
slave
``clk``, 80 registers of the configuration      482.8 ps (471.3 to 530.1)     282.2 ps (274.8 to 313.0)
block that exchange data with ``aclk``
==============================================  ============================  ============================

The plan holds every port register within 30 ps of its mean: in run
closure-7 the worst lies 22.7 ps from it at SS and 25.4 ps at FF
(``make port-clocks``). The ``aclk`` tree is delayed at its root in the
clock tree stage so that, with the SDC's largest source latency of 120 ps,
the slave's registers see ``aclk`` at about the time the configuration
block sees ``clk`` (491.0 ps against 482.8 ps at SS). The timing models
of the same run carry ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, the smallest and largest insertion delay that the model writer
takes for each clock (rising edge; SS: ``clk`` 401.7 and
606.0 ps, ``aclk`` 333.1 and 363.6 ps; FF: ``clk`` 128.0 and 383.5 ps,
``aclk`` 197.8 and 215.8 ps). The chip's tree is balanced to the port
registers' means in the table, which the port budgets count from, and not
to these arcs.

Resets
------

Both resets are asynchronous at the pins and are synchronized to their own
clock by two registers. Each must be held low for at least 16 ``clk``
cycles with the clocks running (*Easel-FRD plan*, section Minimum reset
length). The parsers and the workers share the core reset. Edges R and A
are the first rising edges of the reset's clock that sample the pin low
and high (*Easel-FRD interface*, section Resets).

=====  ===============  ==========  ===========  ==============================  ======================
Reset  Pin              Clock       Minimum      Outputs quiet                   Inputs taken
=====  ===============  ==========  ===========  ==============================  ======================
core   ``rst_n``,       ``clk``     16 ``clk``   ``ingN_ready`` from edge R+2,   from edge A+2
       west, M6                     cycles       the others from edge R+4
AXI    ``aresetn``,     ``aclk``    16 ``clk``   from ``aclk`` edge R+3          from ``aclk`` edge A+2
       north                        cycles
=====  ===============  ==========  ===========  ==============================  ======================

In ``func`` ``rst_n`` reaches only the first stages of its two
synchronizers, and ``aresetn`` the first stage of its own and the gates
that drop the AXI response valids, each bounded to one period of its clock
(1,176 ps and 2,352 ps) without clock latency and with no hold check. With ``test_mode`` high the
synchronizers are bypassed, and in ``shift`` both pins are timed as data
with the shift budgets below.

Dispatch credits count from edge A+2 of a core reset. After the reset a
worker returns one credit for each free entry of its input buffer, and the
first of them must be sampled at edge A+2 or later. A credit sampled
earlier is ignored and is not counted again, so the port runs one credit
short until the next core reset. A worker released with ``rst_n`` meets
this by waiting two cycles before its first credit. The counter saturates
at 15, and a credit beyond that is dropped and counted in ``ERR_CREDITN``
(*Easel-FRD interface*, section Top-level ports).

A metadata operation is outstanding until its completion, and every later
operation of its node waits for it. A worker must therefore complete a
blocking lock request (SETLKW, opcode 33) as soon as it has recorded the
wait, and send the FUSE reply later, when the lock is granted. The unlock
that grants it (SETLK, opcode 32, on the same node) is dispatched only after
that completion. A worker that holds the completion until the grant
deadlocks the node, and once 512 later requests have arrived at the shard
its admissions stop as well. The same holds for any operation whose reply
waits for a later request to the same node.

Port budgets
------------

A budget is the time that the chip takes outside the block. For an input it
runs from the clock edge at the mean register arrival to the pin, and for an
output from the pin to the next such edge. Every minimum delay is 0, so hold is checked against a launch or capture at
the pin with no delay outside. Inputs are driven by ``BUFx2_ASAP7_75t_R``
and outputs load 4 fF. The budgets stand in ``constraints/frd_top_func.sdc``
and ``constraints/frd_top_shift.sdc`` and, as limits, in the top's sign-off
configuration. The hand-off SDCs that ``make handoff`` writes are these
files for plain OpenSTA. Each budget there counts from a named register's
clock pin, picked at the mean arrival on the routed layout, and in
``shift`` the scan flops' SE pins hold the constant in place of
``scan_en``, because OpenSTA passes no clock edge through a clock gate
whose SE is held high. ``scan_en`` then reaches the clock gates as a tester
input with the shift budget, and every register is timed.

==============================================  ======  ========  ========  ===========
Ports                                           Dir     Clock     Mode      Budget
==============================================  ======  ========  ========  ===========
``ingN_valid``, ``ingN_desc``                   in      ``clk``   func      470 ps
``ingN_ready``                                  out     ``clk``   func      470 ps
``dspN_valid``, ``dspN_req``                    out     ``clk``   func      590 ps
``dspN_credit``, ``cplN_valid``, ``cplN_data``  in      ``clk``   func      530 ps
``s_axi_*``                                     in/out  ``aclk``  func      1,180 ps
``scan_in[35:0]``, ``scan_out[35:0]``           in/out  ``clk``   func      300 ps
``scan_in[36]``, ``scan_out[36]``               in/out  ``aclk``  func      1,176 ps
``aresetn``, ``s_axi_*``, chain 36              in/out  ``aclk``  shift     5,000 ps
every other port                                in/out  ``clk``   shift     5,000 ps
==============================================  ======  ========  ========  ===========

``scan_en`` and ``test_mode`` are held low in ``func`` and high in
``shift``. The scan ports are idle in ``func``, and their budget there
leaves the hop to a shard's scan port its share of the cycle.

The shards are delivered with their own budgets, which split each
register-to-register crossing of the spine (1,176 ps less 35 ps of setup
uncertainty, 1,141 ps) between the top and the shard (*Physical design*,
section Port budgets). They stand in ``constraints/frd_shard_func.sdc``
and ``signoff/frd_shard.toml``, which ``make handoff`` copies as
``port_budgets.toml``. The shard's inputs are driven by
``BUFx2_ASAP7_75t_R`` and its outputs load 4 fF, and every port takes
5,000 ps in ``shift``.

=========================================================  ====  ==============  ===========
Shard ports                                                Dir   Budget outside  Left inside
=========================================================  ====  ==============  ===========
``req_valid``, ``req_desc``                                in    480 ps          661 ps
``iss_ready``                                              in    460 ps          681 ps
``rst_n``, ``cpl_*``, ``cfg_valid``, ``cfg_write``,        in    880 ps          261 ps
``cfg_addr``, ``cfg_wdata``, ``scan_in``
``req_credit``, ``iss_req``, ``cfg_ack``, ``cfg_rdata``,   out   880 ps          261 ps
``scan_out``
``iss_valid``                                              out   940 ps          201 ps
=========================================================  ====  ==============  ===========

ECO revision
------------

The block is delivered in two revisions. The ECO revision changes three
shard modules and nothing in the top, and its pins, macros, clock tree and
power grid are those of the base revision, so everything above holds for
both. Software sees one register difference.

========  ======================  ====================  ====================
Register  Bits                    Base revision         ECO revision
========  ======================  ====================  ====================
``CTRL``  [0] ``issue_enable``    reset 1               reset 1
``CTRL``  [1] ``read_pass``       reserved, reads 0     reset 0, read back
``CTRL``  [31:2]                  reserved, read as 0   reserved, read as 0
========  ======================  ====================  ====================

``CTRL`` of shard *s* is at offset 0x100 + 0x20 * *s*. Writing 0x3 and
reading it back tells the revisions apart (0x3 in the ECO revision, 0x1 in
the base). A core reset clears ``read_pass`` and an AXI reset keeps it.
With the bit at 1, overlapping READs of one node admitted to the window
do not wait for each other. When a change of the bit takes effect, seen
from the pins, is given in *Easel-FRD interface*, section Registers,
ECO revision.

Estimates
---------

The following figures rest on approximate models and are estimates.

- The SRAM views are the kit's typical-only fakeram models. Timing through
  the macros is taken from them at every corner, with a 10% derate in
  place of 5%, and the macros' power comes from them too. The timing of
  the shard's SRAM paths and the power figures of section Supplies and
  bumps are therefore estimates.
- The top is analysed with the shard's timing views (Liberty written from
  the routed shard at SS, TT and FF) and its abstract, not with the shard's
  netlist. ``scripts/flat_timing.tcl`` times the whole hierarchy from both
  levels' netlists and SPEF to check the boundary.
- The views are nominal: their setup and hold constraints leave out the
  shard's own 5% derates on its clock tree and input paths, about 10 ps of
  hold at FF at ``cpl_valid[3]``. The top's ECO keeps 10 ps more margin at
  the shards' data pins for it. A chip that times the shard from these
  views should do the same.
- Views written up to run closure-3 extracted the shard's parasitics in
  their own session, which annotated lighter than the SPEF and put the fast
  model's hold constraints about 26 ps under the shard's own timing (57.9
  ps against 83.6 ps at ``cpl_valid[3]``). Since commit 0e7358a they read
  the final SPEF (run closure-3).
- The shard's IR analysis takes 5 mW for each ``fakeram_256x128`` and 2 mW
  for each ``fakeram7_256x32``, as the specification asks. The top's
  analysis draws the power of the table in section Supplies and bumps, with
  each shard as a load at its M6 pins.
