shard-place-2: the shard after the lookup changes
=================================================

The RTL now registers the input FIFO's head (``u_fifo/head_q``) and keeps
the admission decision out of the CAM update of the same cycle, the two
changes that ``shard-place-1`` asked for. ``make place-shard`` resynthesized
it (the synthesis stamp follows the RTL's content) and ran every stage
again with unchanged settings.

The new netlist is a little larger, and the floorplan grew by one width
step of 0.432 um::

    floorplan: cells 4779 um2, macros 2107 um2, core 126.576 x 103.680 um, utilization 52.5%
    cells at synthesis: total 31076 flops 6308 clock_gates 40 R 14914 L 8527 SL 7635

Placement met timing without any setup repair, and hold repair added 419
buffers::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 419 hold buffers.
    wns 46.8
    tns 0.0
    hold_wns 9.8

=================================================  ===============  ===============
Path (SS, ideal clock)                             shard-place-1    shard-place-2
=================================================  ===============  ===============
worst path                                         +3.7 ps          +46.8 ps
arrival lookup (FIFO, CAM, admission, CAM)         +3.7 ps          +115 ps
``req_desc`` (880 ps budget) to the FIFO           +90 ps           +46.8 ps
window loop, new entry to a dependency row         +50 ps           +175 ps
descriptor SRAM read to the page range             +385 ps          +457 ps
``iss_ready`` to the window                        +332 ps          +243 ps
clock to ``iss_valid`` (201 ps left inside)        +21 ps           +68 ps
cells placed                                       30,669           30,970
registers                                          6,203            6,308
SLVT placed                                        19.7%            19.9%
hold buffers                                       404              419
global route overflow                              0                0
=================================================  ===============  ===============

The worst path is now an input: ``req_desc[105]`` arrives at 880 ps, as the
budget says, and the new head register takes it when the FIFO is empty,
185 ps later through the port buffer and the bypass multiplexer. That is
within the 261 ps the budget leaves the shard, so nothing needs to change.
The head bypass is the place to look if the top's crossing ever needs more
of the cycle. The worst register-to-register path (+115 ps) runs from
``u_fifo/req_valid_q`` through ``u_admission`` to a CAM stamp
(``u_cam/g_entry[1].second_stamp_entry[9]``).

The global route estimate shows no overflow (M2 at 38.8%), and the picture
``shard-place-2.png`` shows the same arrangement as before.

Not checked here: the clock tree, routing, extraction, sign-off timing and
the shift mode.
