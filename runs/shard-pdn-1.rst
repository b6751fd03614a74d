shard-pdn-1: unconnected rail at the die edge
=============================================

The first floorplan made the core equal to the die. The grid stage's own
check failed::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (125.712um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_768/VSS at location (25.002um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The bottom rail is centred on the core's edge, so half of it lies outside
the die and pdngen places no M2 to M5 via on it. The row of cells on it
would have had no ground.

The die now adds 0.432 um at the sides and 0.54 um (two rows) at the bottom
and top, which keeps every grid dimension on its snap. The check then passes
(``All shapes on net VSS are connected``), and the core is unchanged at
125.712 x 103.680 um.

========  ======================  ======================
          Before                  After
========  ======================  ======================
die       125.712 x 103.680 um    126.576 x 104.760 um
VSS       not connected (PSM-0069)  connected
========  ======================  ======================
