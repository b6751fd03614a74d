# frd_top global placement, timing driven, in the spine
source flow/common.tcl
source flow/frd_top/pins.tcl
read_views {slow}
read_db $out/scan.odb
read_constraints func

# The top's cells fill about a seventh of the spine, so the density is set by the spine's wiring,
# not by the area
set density 0.45

# The port bands' rows (flow/frd_top/floorplan.tcl), with their taps and rails, are hidden from the
# global placer, which with them in view drew the AXI4-Lite slave's logic into the north band, 110 um
# from the rest of the slave (a trial placement read -847 ps). They come back after it and after
# legalization.
set block [ord::get_db_block]
set band_rows {}
foreach row [$block getRows] {
    if {![string match port_band_* [$row getName]]} continue
    lappend band_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
}
if {![llength $band_rows]} { error "global_place: no port band rows" }

global_placement -skip_io -density $density
place_top_pins
global_placement -timing_driven -routability_driven -density $density

source flow/scan_stitch.tcl

# Port bands (flow/frd_top/floorplan.tcl)
# Every cell is legalized in the spine before the band rows come back: the global placer leaves the
# cells that the north pins pull at the top of the channel, where no row is, and with the bands in
# view the legalizer had put about 280 of them, most of the AXI4-Lite slave, into the north band
# and the port buffers out into the spine (a trial placement read -725 ps).
# The bands then take the first cell of each north and south input but the clocks, under its pin:
# where that is a lone buffer, such as the one in front of each scan chain of the top's own, the
# buffer moves there; otherwise a new buffer takes every load. Detailed placement legalizes them in
# the band. The placer's own repair removes and inserts buffers, which is why this follows it. Each
# port net is then kept from repair (dont_touch), so that hold repair puts its delay buffers at the
# far end of the channel and not into the band.
# Each band cell then drives a turn buffer at the channel's spine end, which takes every load, and
# the channel's net between them is kept from repair too. Without it the repairs buffered the band
# cell's net along its route and their repeaters were legalized into the band beside the port, so
# that the last of them drove the whole rowless channel (about 105 um) and up to 170 um along the
# spine: 416.2 ps of slew at SS on a scan input's net after the route (run closure-12). From the
# turn buffer the repairs buffer the net inside the spine, where every place has a row.
# A fence (an exclusive region) would hold the band for these buffers alone, but the placer
# diverged in the south band's region, and check_placement stopped with a range error on a
# database that had one.
detailed_placement -max_displacement {3000 600}
foreach row $band_rows {
    odb::dbRow_create $block {*}$row
}
set bands [port_bands]
set band_master [$db findMaster BUFx4_ASAP7_75t_R]
# The spine's rows: the turn buffers stand in the row at each end of the channel
set spine_rows [lmap row [$block getRows] {
    if {[string match port_band_* [$row getName]]} continue
    set row
}]
set spine_y0 [tcl::mathfunc::min {*}[lmap row $spine_rows {[$row getBBox] yMin}]]
set spine_y1 [tcl::mathfunc::max {*}[lmap row $spine_rows {[$row getBBox] yMax}]]
set row_height [[[lindex $spine_rows 0] getSite] getHeight]
set turn_y [dict create north [expr {$spine_y1 - $row_height}] south $spine_y0]
set turned 0
set unread {}
foreach {side patterns} {north {aresetn s_axi_*} south {scan_en test_mode scan_in*}} {
    lassign [dict get $bands $side] x0 y0 x1 y1
    set added 0
    set moved 0
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] ne "input"} continue
        set bterm [$block findBTerm [get_full_name $port]]
        set source [$bterm getNet]
        # An input that the logic does not read (the byte offset and protection of an AXI4-Lite
        # address) gets no cell
        if {$source eq "NULL" || ![llength [$source getITerms]]} {
            lappend unread [$bterm getName]
            continue
        }
        set loads [$source getITerms]
        set name [string trimright [regsub -all {[][]} [$bterm getName] _] _]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            incr moved
        } else {
            set buffer [odb::dbInst_create $block $band_master port_band_${side}_$name]
            set net [odb::dbNet_create $block port_band_net_$name]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            incr added
        }
        set x [expr {max($x0, min($x1 - [[$buffer getMaster] getWidth], [[$bterm getBBox] xMin]))}]
        $buffer setLocation $x [expr {($y0 + $y1) / 2}]
        $buffer setPlacementStatus PLACED
        $source setDoNotTouch 1
        # The turn buffer, under the band cell at the channel's spine end
        set channel_net [[$buffer findITerm Y] getNet]
        set far [lmap iterm [$channel_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {![llength $far]} { error "global_place: band cell [$buffer getName] of [$bterm getName] drives nothing" }
        set turn [odb::dbInst_create $block $band_master port_turn_${side}_$name]
        set turn_net [odb::dbNet_create $block port_turn_net_$name]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $turn_net
        }
        [$turn findITerm A] connect $channel_net
        [$turn findITerm Y] connect $turn_net
        $turn setLocation $x [dict get $turn_y $side]
        $turn setPlacementStatus PLACED
        $channel_net setDoNotTouch 1
        incr turned
    }
    puts "global_place: $side port band, $added buffers added and $moved moved"
}
puts "global_place: inputs without a load, and so without a cell: [lsort $unread]"
puts "global_place: $turned turn buffers at the channel's spine end"

estimate_parasitics -placement
report_stage global_place
write_db $out/global_place.odb
