# frd_top floorplan: shards in two rows beside the spine, pins by side, the fabric bus bands on M7
source flow/common.tcl
source flow/frd_top/pins.tcl
read_views {slow}
read_verilog $::env(FRD_NETLIST)
link_design frd_top
read_constraints func

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Sizes
# The column pitch is a whole number of M7 power strap pitches (11.52 um, on the 0.432 um grid of sites,
# M3 and M5 tracks and on the M7 tracks), so that the top's M7 straps, and with them its via stacks onto the
# shards' M6 straps, land at the same place in every shard. The channel is what is left, at most 12 um.
# The spine is at least 60 um, ending on the 2.16 um grid of rows and M4 tracks.
set shard [[ord::get_db] findMaster frd_shard]
set shard_width [um [$shard getWidth]]
set shard_height [um [$shard getHeight]]
set strap_pitch 11.52
set pitch [expr {ceil(($shard_width + 5.0) / $strap_pitch) * $strap_pitch}]
set channel [expr {$pitch - $shard_width}]
if {$channel > 12.0} { error "floorplan: channel of $channel um, the limit is 12 um" }
odb::dbDoubleProperty_create $block strap_pitch $strap_pitch
set margin_x 0.432
set margin_y 0.54
set spine_y0 [expr {$margin_y + $shard_height}]
set spine_y1 [expr {ceil(($spine_y0 + 60.0) / 2.16) * 2.16}]
set die_width [expr {2 * $margin_x + 4 * $shard_width + 3 * $channel}]
set die_height [expr {$spine_y1 + $shard_height + $margin_y}]
puts [format "floorplan: shard %.3f x %.3f um, column pitch %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
    $shard_width $shard_height $pitch $channel [expr {$spine_y1 - $spine_y0}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area "0 0 $die_width $die_height" \
    -core_area "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]"
source $platform/openRoad/make_tracks.tcl

# Shards
# Column c holds shard c in the upper row (R0) and shard c+4 in the lower row (MX), so every
# shard's south edge, where all its pins are, faces the spine.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "frd_shard"} continue
    if {![regexp {u_shard(\d)$} [$inst getName] -> index]} { error "floorplan: unexpected shard instance [$inst getName]" }
    set column [expr {$index % 4}]
    set x [expr {$margin_x + $column * $pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location "$x $spine_y1" -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location "$x $margin_y" -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Rows in the spine and in two port bands
# The top's cells stay in the spine, so that the wires of the north and south pins drop straight
# down on M7 over the shards and turn only in the spine, where the horizontal layers are free.
# The channels beside the shards keep their wires and lose their rows, but for a band of rows at
# each end of the channel between the middle columns, under the north and south pins, inside the
# taps' halo of 2 um around the shards. The bands hold the first cell of each north and south input
# (flow/frd_top/global_place.tcl): with no rows there, that cell stood in the spine,
# 110 um from its port, and the heaviest AXI4-Lite port net (28.9 fF, 107.5 um on M3) exceeded the
# slew limit at SS from the driving cell that the SDC gives the port (run closure-10).
set band_rows 16
set left [[$block findInst u_shard1] getBBox]
set right [[$block findInst u_shard2] getBBox]
set halo [ord::microns_to_dbu 2.0]
set spine_dbu0 [ord::microns_to_dbu $spine_y0]
set spine_dbu1 [ord::microns_to_dbu $spine_y1]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set band_rows_made 0
foreach {side band} [list south [lrange $rows 0 [expr {$band_rows - 1}]] north [lrange $rows end-[expr {$band_rows - 1}] end]] {
    foreach entry $band {
        set row [lindex $entry 1]
        set site [$row getSite]
        set site_width [$site getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x0 [expr {$origin + int(ceil(double([$left xMax] + $halo - $origin) / $site_width)) * $site_width}]
        set sites [expr {([$right xMin] - $halo - $x0) / $site_width}]
        odb::dbRow_create $block "port_band_${side}_$band_rows_made" $site $x0 [lindex $entry 0] \
            [$row getOrient] HORIZONTAL $sites $site_width
        incr band_rows_made
    }
}
foreach row [$block getRows] {
    if {[string match port_band_* [$row getName]]} continue
    set box [$row getBBox]
    if {[$box yMin] < $spine_dbu0 || [$box yMax] > $spine_dbu1} {
        odb::dbRow_destroy $row
    }
}
foreach {side box} [port_bands] {
    lassign $box bx0 by0 bx1 by1
    puts [format "floorplan: %s port band %.3f x %.3f um at (%.3f, %.3f)" $side [um [expr {$bx1 - $bx0}]] [um [expr {$by1 - $by0}]] [um $bx0] [um $by0]]
}

# Fabric bus tracks
# A third of the M7 tracks belongs to the chip's fabric bus. They are reserved as a channel of a third
# of the M7 strap pitch halfway between each two of the top's strap pairs, over the whole height of the
# die, so that a strap pair stands over every part of every shard. With one wide band over the middle
# of each shard column instead, the shards' current ran along their M6 straps from the band's edges,
# and the top's drop was 5.88% (run top-route-1) against its 2.5% share.
# The pairs stand at 2.544 um plus whole strap pitches from the core's west edge (flow/frd_top/pdn.tcl).
set m7_pitch 5.76
set channel_width [expr {$m7_pitch / 3.0}]
set m7 [[ord::get_db_tech] findLayer M7]
set channels 0
for {set centre [expr {$margin_x + 2.544 - $m7_pitch / 2.0}]} {$centre - $channel_width / 2.0 < $die_width} {set centre [expr {$centre + $m7_pitch}]} {
    set x0 [expr {max(0.0, $centre - $channel_width / 2.0)}]
    set x1 [expr {min($die_width, $centre + $channel_width / 2.0)}]
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x0] 0 [ord::microns_to_dbu $x1] [ord::microns_to_dbu $die_height]
    incr channels
}
puts [format "floorplan: %d fabric bus channels of %.3f um on M7, one every %.3f um" $channels $channel_width $m7_pitch]

# Pins by side
place_top_pins

# The spine's starting utilization, for the record
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set free_area [expr {($die_width - 2 * $margin_x) * ($spine_y1 - $spine_y0)}]
puts [format "floorplan: top cells %.0f um2 on %.0f um2 of spine (%.1f%%)" $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

count_cells synthesis
write_db $out/floorplan.odb
