Physical design
===============

The dispatcher is built at two levels. ``frd_shard`` is hardened once and
placed eight times, and ``frd_top`` places the eight copies beside a central
spine that holds its own logic. Both levels are synthesized by ORFS and then
taken through our own OpenROAD stages (``flow/``), each of which saves a
database under ``build/flow/LEVEL/`` and is redone only when the content of
its inputs changes. Figures below name the run that produced them (see
``runs/``). All placement figures rest on ideal clocks and on the
typical-only fakeram views, so they are estimates until the clock tree is
built and the design is extracted.

Shard floorplan
---------------

Outline
~~~~~~~

The outline comes from synthesis. The synthesized cells come to 4,779 um2
once every flop is counted as its scan twin (``SDFHx1`` at 0.3645 um2), and
the three macros to 2,107 um2 (run ``shard-synth-2``). At the
specification's starting utilization of 52%, the core needs 13,242 um2. We keep the plan's
proportions (118 to 97.2) and snap the width to 0.432 um (the site of
0.054 um and the M3 and M5 pitches) and the height to 2.16 um (the row of
0.27 um and the M4 pitch, so that the macro pins sit on M4 tracks).

===========================  ===============  ====================  ====================
Item                         Plan             First synthesis       Current RTL
===========================  ===============  ====================  ====================
cells in the shard           25,000           30,138                31,076
registers                    about 5,800      6,203                 6,308
cell area with scan flops    3,850 um2        4,668 um2             4,779 um2
core                         118 x 97.2 um    125.712 x 103.680 um  126.576 x 103.680 um
core at RTL freeze                                                  127.440 x 105.840 um
die at RTL freeze                                                   128.304 x 106.920 um
===========================  ===============  ====================  ====================

The outline is frozen at RTL freeze, 13,718.3 um2 against the goal of
13,720 um2 (floorplan stage of run closure-1). The floorplan script sets the
core to that size instead of sizing it from the synthesized area, so that a
later synthesis a few cells larger keeps it.

The die adds 0.432 um at the sides and 0.54 um (two rows) at the bottom and
top, because the M1 and M2 rails on the core's edge otherwise have no room
for their vias and the bottom VSS rail is left unconnected (run
``shard-pdn-1``). The rounding of the width leaves the start at 52.5%. The
shard is 24% over the plan's cell count, so the
outline and the die of the top grow with it. ``WINDOW_DEPTH`` is the
architecture's sizing parameter and is not changed here.

Macros
~~~~~~

The macros are found by master and by hierarchy (``u_desc_store`` and
``u_link_store``), not by a fixed name.

=============================  ===================  ======  ============================================
Instance                       Macro                Orient  Place
=============================  ===================  ======  ============================================
``u_desc_store/u_low/u_ram``   ``fakeram_256x128``  MY      west edge, top at the core's north edge
``u_desc_store/u_high/u_ram``  ``fakeram7_256x32``  R0      east edge, top at the core's north edge
``u_link_store/u_ram/u_ram``   ``fakeram7_256x32``  R0      east edge, below the 256x32 descriptor macro
=============================  ===================  ======  ============================================

The fakeram pins are all on the left edge on M4, so the west macro is
mirrored (MY) to face its pins east into the window, and the east macros stay
upright with their pins facing west. Each macro's y is rounded down to the
M4 pitch (0.048 um), so that its pins sit on tracks. Rows are cut 2 um
around every macro (the keep-out), and the pins' hold buffers are placed just
outside it.

Pins and power
~~~~~~~~~~~~~~

All 500 signal pins stand on the south edge between the two keep-outs, from
x = 19.2 to 116.6 um, two tracks apart at least. They are on M5, because M4
and M6 run horizontally in ASAP7 and a pin on the south edge must be on a
vertical layer. The spine's buses reach them from M4 and M6 through M5. The
pins are first placed at the floorplan and placed again after a global
placement that skips them, so that their order follows the logic.

The grid has M1 and M2 rails every row pair, M5 straps (0.12 um) and M6
straps (0.288 um), both on a 5.4 um pitch. The M6 straps are the shard's
supply pins. The SRAM supply pins on M4 connect to the M5 straps that cross
the macros. Taps stand every 25 um in every row.

Top floorplan
-------------

The die follows from the shard. The column pitch is twelve pitches of the
top's M7 power straps (11.52 um), the smallest such multiple that leaves a
channel of at least 5 um, and the channel is what remains. With the strap
pitch dividing the column pitch, the M7 straps, and the vias that join them
to the shards' M6 straps, fall at the same place in every shard, in both
orientations, and the shard's own IR analysis can be fed at exactly those
points (section Power analysis). The strap pitch is a multiple of 0.576 um,
so the column pitch stays on the shard's 0.432 um grid and on the M7
tracks. The spine is at least 60 um and ends on the 2.16 um grid, and the
die keeps the same edge margins as the shard.

=========================  ==============================================
Item                       Size
=========================  ==============================================
shard                      128.304 x 106.920 um
channel between columns    9.936 um
column pitch               138.240 um
spine                      61.020 um
die                        543.888 x 275.940 um (2.0 to 1), 150,080 um2
fabric bus channels on M7  1.920 um every 5.760 um, a third of the tracks
=========================  ==============================================

Shard *c* of the upper row (``u_shard0`` to ``u_shard3``, R0) and shard
*c* + 4 of the lower row (``u_shard4`` to ``u_shard7``, MX) form column *c*,
west to east. Both rows turn their south edge, and so every shard pin, to
the spine. The chip's third of the M7 tracks is reserved as a routing
blockage 1.92 um wide halfway between each two of the top's M7 strap pairs,
for the whole height of the die. Run top-route-1 had it as one 46 um band
over the middle of each column instead. The top then had no M7 strap over
the middle of any shard, each shard's current ran along its M6 straps from
the band's edges, and the top's drop was 5.88% against its 2.5% share.
With the same grid and the bands opened, an analysis of the shards' load
alone read 2.4% at an 11.52 um M7 pitch and 1.9% at 5.76 um, so the top now
has its strap pairs every 5.76 um with a channel between each two.

The top's cells stand only in the spine. The channels beside the shards
are placement blockages outside the spine, because over the shards the top
has only M7, which runs vertically: a cell in a channel under the north pins
left the AXI4-Lite wires no way to turn towards it (run ``top-place-1``,
4,696 overflows, all on AXI nets). The floorplan therefore keeps rows only in the
spine. The pin placer packed the 114 AXI4-Lite pins into a few microns,
which overflowed the M7 columns above them (run ``top-place-3``), and spread
over the M7 tracks above the two middle shards they fared no better: global
routing found almost no M7 capacity over the shards, so their wires ran along
the die edge to the channel between the first two columns and down it on M3,
with up to 1.1 ns of slew at SS (run ``top-route-2``). The north and south
pins therefore stand over the channel between the middle two columns, which
has no shard below it, on the M3 and M5 tracks clear of the
grid's M5 straps, in the placer's order with ``clk`` in the middle. Each wire
drops straight down the channel on its own layer into the spine.

With no rows in that channel the first cell of each input still stood in
the spine, so every AXI4-Lite and scan input port drove about 110 um of
wire, and in run ``closure-10`` the heaviest (``s_axi_wdata[23]``, 28.9 fF,
107.5 um on M3) exceeded the slew limit at SS from the driving cell that
the SDC gives its port. The channel now keeps a port band at each end: 16
rows of 5.832 um, inside the taps' 2 um halo around the shards, 4.32 um
deep under the north and under the south pins, with their own taps and
rails. The global placer does not see the bands, which otherwise drew the
AXI4-Lite slave's logic into the north one. After it, with every cell
legalized in the spine, each north and south input but the clocks gets its
first cell under its pin: the lone buffer that the placer's repair or the
scan stitch put on the port, or else a new buffer that takes every load.
The port net is then kept from repair, so that hold buffers go to the far
end of the channel. The cell then drives the long wire down the channel to a
turn buffer in the spine's end row under it, which takes every load, and
that channel net is kept from repair too, so that the repairs buffer the
net only inside the spine; the port sees a few microns. Without the turn
buffer the repairs' repeaters on a scan input's net were legalized into the
band beside the port, and the last drove the rowless channel and up to
170 um of the spine, 416.2 ps at SS after the route (run ``closure-12``). A trial with the shard's views from its clock
tree stage read at global route 28 ps or less at SS at the first cell of
every AXI4-Lite input and +71.3 ps of setup, against +45.5 ps with the
channel bare (run ``closure-12``). The top's
cells fill 13.0% of the spine at synthesis, so the spine's height is set by
its wiring, as the plan says, and not by its cells.

==========================================  ======  ==========  ===================================
Ports                                       Edge    Layers      Span
==========================================  ======  ==========  ===================================
``rst_n``, ``ing0_`` to ``ing3_``           west    M4, M6      the spine
``dsp0_`` to ``dsp3_``, ``cpl0_`` to        east    M4, M6      the spine
``cpl3_``
``clk``, ``aclk``, ``aresetn``, ``s_axi_``  north   M3, M5      the channel between columns 1 and
                                                                2, ``clk`` in the middle
``scan_en``, ``test_mode``, ``scan_in``,    south   M3, M5      the channel between columns 1 and 2
``scan_out``
==========================================  ======  ==========  ===================================

The top's grid repeats the shard's M1, M2, M5 and M6 in the spine and the
channels. M7 straps (0.544 um, 5.76 um pitch) run vertically over the whole
outline between the fabric bus channels and land on the shards' M6 straps, M8 straps
(1.6 um, 10.8 um pitch) cross them, and M9 straps (1.6 um, 21.6 um pitch)
carry the bump feed. The M6 to M7 vias use a cut pitch of 0.078 um and the
M8 to M9 vias 0.114 um, to keep the deck's via spacing. The top's M9 straps
are its supply pins.

Clocks and constraints
----------------------

Each level has one SDC for each mode, in ``constraints/``. Times are in ps
and loads in fF.

======  ===================  ==============  ==============================================
Clock   Mode ``func``        Mode ``shift``  Notes
======  ===================  ==============  ==============================================
clk     1,176 ps             10,000 ps       both levels
aclk    2,352 ps             10,000 ps       top only, source latency 0 to 120 ps after clk
======  ===================  ==============  ==============================================

Both clocks have 35 ps of setup and 8 ps of hold uncertainty, and every cell
and net is derated by 5% early and late. The fakeram views are typical only,
so the macros get 10%. ``aclk`` and ``clk`` are timed as synchronous clocks.
In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` low, and in
``shift`` high. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load
4 fF. Every port delay counts from the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock edge itself until the tree is
built. The flow sources the SDC again after the tree with
``clock_tree_built`` set.

The only exceptions are on the two asynchronous resets of the top. In
``func``, ``rst_n`` reaches only the first stages of its two synchronizers
(the core's and the AXI slave's), and ``aresetn`` the first stage of its
own and the gates that drop ``s_axi_bvalid`` and ``s_axi_rvalid``, so each
has a one-period ``set_max_delay -ignore_clock_latency`` and no hold check. In ``shift`` they drive their domains through the
test-mode bypass and are timed as data.

Port budgets
------------

The top's budgets are the specification's, against the ``clk`` or ``aclk``
edge at the mean register arrival.

==============================================  =========  =========  ==============================
Ports                                           Direction  Budget     Clock
==============================================  =========  =========  ==============================
``ingN_valid``, ``ingN_desc``                   input      470 ps     clk
``ingN_ready``                                  output     470 ps     clk
``dspN_valid``, ``dspN_req``                    output     590 ps     clk
``dspN_credit``, ``cplN_valid``, ``cplN_data``  input      530 ps     clk
``s_axi_*``                                     both       1,180 ps   aclk
``scan_in``, ``scan_out``                       both       300 ps     clk (chain 36: aclk, 1,176 ps)
==============================================  =========  =========  ==============================

The shard's budgets split each crossing of the spine. Every transfer between
the top and a shard goes from a register to a register in one cycle, which
leaves 1,176 - 35 = 1,141 ps for the two levels together. Inside the shard
an input only passes its port buffer and a few microns of wire to a
register at the south edge, and an output leaves a register there. We give
the shard 261 ps of each crossing and the top 880 ps.

Requests are the exception. The four port buses run the whole spine from
the allocator at the west end, and in run top-route-1 the crossing into
shard 7 was 266.8 ps short of one cycle in flat timing. Each shard's take
from the buses therefore ends in a tap register in the spine beside the
shard, and the hop from there to the shard's pins is short. We give it
480 ps and the shard 661 ps.

``iss_ready`` is the one handshake that turns around in the spine. The
shard's ``iss_valid`` goes to the column arbiter beside it, and the grant
comes back in the same cycle to load the shard's output register. We give
the shard 200 ps to drive ``iss_valid`` (output budget 940 ps), the arbiter
and its two short wires 260 ps, and the shard the rest after ``iss_ready``
arrives at 460 ps.

=========================================================  =========  =========  ===============
Shard ports                                                Direction  Budget     Left inside
=========================================================  =========  =========  ===============
``req_valid``, ``req_desc``                                input      480 ps     661 ps
``rst_n``, ``cpl_*``, ``cfg_*`` inputs, ``scan_in``        input      880 ps     261 ps
``req_credit``, ``iss_req``, ``cfg_ack``, ``cfg_rdata``,   output     880 ps     261 ps
``scan_out``
``iss_valid``                                              output     940 ps     201 ps
``iss_ready``                                              input      460 ps     681 ps
=========================================================  =========  =========  ===============

The placed shard (run ``shard-place-2``, ideal clock, SS) uses 185 ps of
its 261 ps on ``req_desc``, whose head register takes the input directly when
the FIFO is empty, 133 ps of its 201 ps to drive ``iss_valid``, and leaves
243 ps after ``iss_ready``. Minimum delays are 0 ps throughout, so hold is
checked against a launch with no delay at all.

Flow and margins
----------------

========================  =======================================================================
Stage                     What it does
========================  =======================================================================
synthesis (ORFS)          slow corner, LVT for flops, ABC choosing among LVT, RVT and SLVT
                          in the shard and LVT and RVT in the top, no stock adder map,
                          hierarchy kept, ``DFFHQx4`` barred
floorplan                 outline, macros or shards, pins (the shard's in data-flow order, once),
                          fabric bus channels
pdn                       taps, grid, ``check_power_grid``
scan                      every ``DFFHQN`` rebuilt as ``SDFH`` under its own name, port buffers
global_place              timing-driven and routability-driven placement, the top's pins placed
                          again, scan chains stitched by location
place                     ``repair_design``, setup repair, hold repair with a 10 ps margin at
                          SS and FF (5 ps and ``repair_design`` again at the top),
                          legalization, congestion estimate
cts                       clock trees with M5 wire RC, SRAM clock pins on register leaves, far
                          registers behind buffers of their own, at the top the ``aclk`` tree
                          delayed to ``clk``, port registers moved to leaves near their mean
                          and shard clock pins on the tree by their insertion delay, SDC read
                          again, setup repair, hold repair with 15 ps (top 5 ps) at SS and FF
route                     global route, repair at its parasitics (the top's on the placement
                          estimate, with ``repair_design`` after hold repair), antenna check,
                          filler and decap, detailed route on M1 to M6 (shard) or M7 (top)
eco                       timing ECO on the routed database (``flow/eco.tcl``), each step a
                          session of its own on the stage's extraction with the SPEF read before
                          the SDC, timing the scan inputs in both modes and the registers behind
                          clock gates in ``shift`` (the constant on the scan flops' SE pins) as
                          sign-off does: at the top, clock buffers ahead of port registers more
                          than 15 ps early at SS and copies of a leaf's driver where its
                          registers read over 50 ps of clock slew at TT; Vt swaps and sizing to
                          5 ps of setup at the shard and 10 ps at the top (40 ps more on paths
                          from the top's inputs, 10 ps more into the shards' pins), drivers
                          sized, or a largest buffer's farther loads given a copy of it, for
                          slew over 305 ps, delay buffers at the loads to 4 ps (shard) and 8 ps
                          (top) of hold at FF in both modes; only new and resized cells placed,
                          filler; every signal net then routed again from its guides in the
                          ECO's session (``::eco_route_mode all``), since routed among the
                          untouched wires the top's router stuck at 749 markers, and routed
                          with them held as fixed shapes it checked no corner spacing against
                          them (183 pairs at sign-off, run closure-4)
eco2 (top)                second round of the timing ECO (``flow/eco_round2.tcl``) on the first
                          round's routed database and its extraction: Vt swaps only, which keep
                          every footprint, place and wire (first the clock leaf drivers of port
                          registers more than 24 ps before their mean one flavour slower, at SS
                          and then at FF, where no load then lies more than 24 ps after it; then
                          at TT each such swap that takes a clock pin over 56 ps undone, and any
                          other leaf driver over 56 ps one flavour faster where it clocks no port
                          register; then cells of paths under 10 ps of setup
                          and drivers of pins over 305 ps to a faster flavour, the longest cell
                          of each path under 8 ps of hold (18 ps on paths from or into a shard's
                          pins) one flavour slower where every path
                          through it keeps 25 ps of setup); its other form, the first round's
                          edits with the changed nets routed among the others' wires, read
                          1,150 router markers after one pass with 107 nets (run closure-5b)
eco3 (top)                third round of the timing ECO (``flow/eco_round3.tcl``) on the second
                          round's database and extraction: the cells that no swap gives, on
                          each net with a pin over 290 ps at SS a BUFx4f beside its driver when
                          that is a scan flop (for the loads farther than 20 um) or beside its
                          port (for every load), or the driver's next drive strength when it is
                          another logic cell, or, where that cell has its largest drive, a
                          BUFx12f at the turn of the route toward its nearest far load (for a
                          net that crosses the rowless channel from a port band); a BUFx4f
                          beside every AXI input whose loads all lie farther than 20 um; and a
                          delay buffer at each endpoint under 40 ps (paths from an AXI input),
                          15 ps (from another input port), 16 ps (from or into a shard's pins)
                          or 6 ps (other paths) of hold at FF
                          in either mode that keeps 35 ps of setup at SS; only the new and
                          resized cells placed, and every signal net routed again from its
                          guides, as in the first round (routed among the others' wires, 21
                          nets read 659 markers after one pass, run closure-8)
eco4 (top)                fourth round of the timing ECO (``flow/eco_round2.tcl`` with
                          ``FRD_ECO_SWAP_FROM=eco3``): the second round's Vt swaps, with its
                          margins, on the third round's routed database and extraction, for
                          what the third round's full reroute moved; no route
final                     database, DEF and netlists, extraction for the record
gds                       KLayout stream of the final DEF with the cells' GDS (and the shard's at
                          the top)
views (shard)             abstract LEF and timing models of the routed shard at SS, TT and FF,
                          one corner a session, from the final SPEF and the SDC without a
                          driving cell
eco_functional (shard,    the ECO revision on the base's final database
ECO revision)             (``flow/eco_functional.tcl``): the patch computed from the two
                          netlists (``scripts/eco_patch.py``), the new register on the
                          ``CTRL`` gate's leaf and in its scan chain, only new cells placed;
                          the patch's nets buffered against the slew limit (270 ps on the
                          placement estimate) and a setup repair on the patch's own cells;
                          every signal net routed again from its guides, as in the timing ECO
                          (the held route of run eco-functional-3 left 751 corner-spacing
                          pairs); then, on the extraction of the routed database, the cells of
                          paths through the patch with less than 10 ps of setup swapped to SLVT
                          in place (the placement estimate had read the worst of them 70 ps
                          better than sign-off)
========================  =======================================================================

The shard's placement density is 0.62 against a 52% start, which leaves the
room for the hold buffers in front of the fakeram inputs (each needs about
50 ps of hold). Until the chains are stitched after global placement, each
scan flop's SI is tied to its own QN, which puts the load of one chain link
on every QN. ``scan_en`` is held constant by both modes, which hides its
net of some 6,000 pins from ``repair_design``, so the place stage frees it
for that one step.

Scan chains
-----------

Chains are stitched at the end of global placement by ``flow/scan_stitch.tcl``.
A leaf here is the clock net at a flop's CLK pin, either the clock port's net
or the output of one clock gate. The script orders the leaves along a
serpentine over the die (40 um stripes), orders each leaf's flops along a
finer serpentine (8.64 um stripes), and cuts the sequence into equal chains:
four of the shard's flops, and at the top four of its ``clk`` flops and one
of its ``aclk`` flops. Wherever a chain passes to another leaf it takes a
``DLLx1`` lockup latch clocked by the leaf it leaves, so the data is held for
half a cycle against the skew between the two branches. Every flop is clocked
on the rising edge, so no chain changes edge, and no chain crosses between
``clk`` and ``aclk``. A synchronizer's first stage is never the last flop of
a chain. The chain's input takes a ``BUFx2`` behind its ``scan_in`` pin, and
its last QN takes the place of the tie cell at its ``scan_out`` pin. The
ASAP7 scan flop has only a QN output, so a chain inverts its data once for
each flop it holds.

==========  =========  ==============  =============
Level       Chains     Flops a chain   Lockups
==========  =========  ==============  =============
frd_shard   0 to 3     1,577           40 in all
frd_top     32 to 35   1,786 or 1,787  46
frd_top     36         87 (``aclk``)   2
==========  =========  ==============  =============

The place and clock tree stages free ``scan_en`` for hold repair, so the
chains' QN-to-SI hops get their hold buffers at both corners.

Clock trees
-----------

The tree builder's estimate of clock wires (the platform's 51 ohm/um) is
replaced by M5's RC, the layer the trees use. The builder puts macros and
clock gates on a tree of their own and balances the register tree against it.
Two kinds of sink are therefore taken off the tree before it is built and
hung on it afterwards. An SRAM's clock pin joins the ungated register leaf
whose driver is nearest to it, so the SRAM sees the clock of the registers
that drive its inputs. At the top, each shard's clock pin gets a ``BUFx12``
at the pin, driven from the ungated tree net whose arrival, with that buffer,
brings the shard's registers (its insertion delay is the
``max_clock_tree_path`` of its slow view) to the mean arrival of the top's
registers. Left to the builder, the balancing against the shards' insertion
delay strung over a hundred delay buffers ahead of the top's registers, which
then saw ``clk`` about 4 ns late. After the tree the SDC is read again with
``clock_tree_built`` set, so the port budgets follow the tree.

Three repairs of the tree follow the builder. Where a clock net's worst
register pin reads over 50 ps of slew at SS, the registers more than 20 um
from its driver go behind a ``BUFx8`` of their own at their centre (one
branch net of the shard's admission register reached registers 66 um away,
and their clock pins saw 62.8 ps at TT in run shard-route-2). At the top,
the small ``aclk`` tree reached its registers about 100 ps before the
``clk`` tree reached its own, so every path from the AXI4-Lite slave into
the configuration block needed up to 199 ps of hold buffers. ``BUFx12``
delay buffers go in at the ``aclk`` root until the two means lie within
15 ps (three buffers). And a port register more than 15 ps from the mean
arrival of the top's port registers moves, if it hangs on the ungated
tree, to the ungated leaf within 30 um whose registers arrive nearest
that mean. In the trial on the placed top, this took the worst port
register from 54.4 ps to 25.4 ps at SS, against the plan's 30 ps. On the
routed top the timing ECO balances the port registers again: its first
round gives early ones a delay buffer, and its second swaps the leaf
drivers of those still more than 24 ps early on the first round's routed
extraction one Vt flavour slower. In run closure-7 the worst port
register of the top lies 22.7 ps from the mean at SS and 25.4 ps at FF.

The top also asks the builder to balance levels between gated and free
branches, and repairs hold with a 5 ps margin in place of the shard's
15 ps. At 15 ps the trial put hold buffers on all 2,564 ingress inputs and
about 2,100 scan hops (7,058 buffers at the tree stage, 3,684 at 5 ps).
The shard keeps 15 ps because flat timing reads hold inside a shard a few
picoseconds worse than the shard alone.

Make targets and CI
-------------------

``make synth-shard``, ``floorplan-shard``, ``place-shard`` and
``views-shard`` run the shard's stages, and the same names with ``-top`` the
top's (``place-top`` builds the shard's views first). Each stage keeps a
stamp of its inputs' content under ``build/flow/LEVEL/``, and synthesis is
cleaned and run again when its configuration, SDC or RTL changes. Runs use
eight threads (``FLOW_THREADS``), which every stamp records.

CI runs three targets. ``ci-flow`` takes the shard through global placement
and reads both modes' SDC in OpenROAD: every SDC name must match, and no
endpoint may be unconstrained or unclocked. OpenSTA passes no edge through an
ICG whose SE is held high, so in shift mode the check, flat timing and the
hand-off SDC hold the scan flops' SE pins at 1 in place of ``scan_en``, which
then reaches the clock gates as a tester input (``scripts/shift_gated.tcl``).
Legalization and ``check_placement`` must pass, and ``check_power_grid``
must find both supplies connected. ``ci-early`` runs ``signoff run --early``
on the shard's global placement and on the top's synthesized netlist.
``ci-floorplan`` runs ``scripts/check_floorplan.tcl``, which holds the
placed shard to the floorplan: the macros' places and orientations, the 2 um
keep-outs, the 52% start, the pins' edge and layer, scan flops with SE and
SI connected, and M6 as the top routing layer.

Results at placement
--------------------

All figures are at SS (0.63 V, 100 C) with ideal clocks, scan flops, clock
gates, 5% derates and 35 ps of setup uncertainty, and hold at SS and FF with
8 ps. The top is timed with the shard's early views.

========================  ==============  ===========================
Figure                    frd_shard       frd_top
========================  ==============  ===========================
run                       shard-place-2   top-place-4
setup WNS                 +46.8 ps        +89.2 ps
setup TNS                 0 ps            0 ps
hold WNS (SS and FF)      +9.8 ps         +10.1 ps
hold buffers              419             1,591
global route overflow     0               0
cells (taps excluded)     30,970          33,092
registers                 6,308           7,232
SLVT share                19.9%           0.0%
utilization               52.5% start     13.0% of the spine at start
========================  ==============  ===========================

The shard's worst path is the ``req_desc`` input into the FIFO's head
register (185 ps of the 261 ps the budget leaves inside), and its worst
register path the arrival lookup from the FIFO through admission into the
CAM (+115 ps). The top's worst path is the handshake between the column
FIFOs and the dispatch allocator at the east end (+89 ps), which the placer
stretches because each column FIFO is drawn towards its column.

Results after routing
---------------------

All figures are from the sign-off at SS (setup) and SS, TT and FF (hold) with
extracted parasitics, except the flat figures, which come from
``scripts/flat_timing.tcl`` on both levels' final netlists and SPEF. The top
of run top-route-1 was built on the shard of run shard-route-1 and read
against the shard of run shard-route-2.

============================  ==============  =====================
Figure                        frd_shard       frd_top
============================  ==============  =====================
run                           shard-route-2   top-route-1
setup WNS                     -22.0 ps        -109.7 ps
hold WNS                      met             -89.6 ps (FF, shift)
flat setup / hold WNS                         -266.8 / -14.7 ps
clock arrival, mean at SS     316 ps          512 ps
clock pins over 60 ps (TT)    7 (62.8 ps)     4 (131.4 ps)
router violations             1               0
IR drop VDD / VSS             under 0.5% /    5.21% / 5.88%
                              0.64%
cells (taps, fill aside)      35,809          40,183 after the tree
SLVT share                    17.1%           under 1%
============================  ==============  =====================

The shard's clock tree puts its registers 188 to 237 ps after the pin at SS
(extracted), and its port registers within 18.5 ps of their mean. The top's
tree, built by the tree builder over the 543 um spine from its middle, spreads
its registers over about 200 ps in the placement estimate, and its port
registers lie 33.5 ps from their mean at SS, over the plan's 30 ps. A trunk
along the spine is the next step for the top's clock.
