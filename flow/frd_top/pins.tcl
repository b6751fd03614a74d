# The top's pins by side: ingress and reset west and dispatch and completion east, within the
# spine on M4 and M6; clocks and AXI4-Lite north and test south on M3 and M5, over the channel
# between the middle two shard columns
proc place_top_pins {} {
    set block [ord::get_db_block]
    foreach index {0 1 2 4} {
        set box($index) [[$block findInst u_shard$index] getBBox]
    }
    set channel_x0 [ord::dbu_to_microns [$box(1) xMax]]
    set channel_x1 [ord::dbu_to_microns [$box(2) xMin]]
    set spine "[expr {[ord::dbu_to_microns [$box(4) yMax]] + 1.0}]-[expr {[ord::dbu_to_microns [$box(0) yMin]] - 1.0}]"

    set_io_pin_constraint -pin_names [get_ports {rst_n ing*}] -region left:$spine
    set_io_pin_constraint -pin_names [get_ports {dsp* cpl*}] -region right:$spine
    set_io_pin_constraint -pin_names [get_ports {clk aclk aresetn s_axi_*}] -region top:$channel_x0-$channel_x1
    set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] -region bottom:$channel_x0-$channel_x1
    place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

    # North and south pins over the middle channel
    # Over the shards, global routing found almost no M7: with the pins spread over M7 tracks above
    # the two middle shards, the AXI4-Lite and clock wires ran along the die edge to the channel between
    # the first two columns and down it on M3, up to 1.1 ns of slew at SS (runs top-route-2 and the
    # trial before closure-1). Over the channel between the middle columns, which has no rows and no
    # shard, each wire drops straight down on its own layer into the spine. The pins are spread evenly,
    # in the placer's order, over the M3 and M5 tracks of the channel clear of the grid's M5 straps and
    # their via stacks.
    set margin 0.3
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
                lappend blocked [list [expr {[ord::dbu_to_microns [$shape xMin]] - 0.15}] [expr {[ord::dbu_to_microns [$shape xMax]] + 0.15}]]
            }
        }
    }
    set tracks {}
    foreach {layer offset pitch} {M3 0.009 0.036 M5 0.012 0.048} {
        for {set x [expr {$offset + ceil(($channel_x0 + $margin - $offset) / $pitch) * $pitch}]} {$x <= $channel_x1 - $margin} {set x [expr {$x + $pitch}]} {
            set free 1
            foreach interval $blocked {
                lassign $interval x0 x1
                if {$x > $x0 && $x < $x1} {
                    set free 0
                    break
                }
            }
            if {$free} { lappend tracks [list $x $layer] }
        }
    }
    set tracks [lsort -real -index 0 $tracks]

    # clk takes the middle of the channel, over the middle of the spine, so that its tree starts
    # halfway between the ingress registers at the west end and the dispatch registers at the east end.
    set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set pin_width [dict create M3 0.018 M5 0.024]
    set pin_height 0.07
    foreach {side patterns} {north {clk aclk aresetn s_axi_*} south {scan_en test_mode scan_in* scan_out*}} {
        set pins {}
        set clock_pin {}
        foreach port [get_ports $patterns] {
            set bterm [$block findBTerm [get_full_name $port]]
            set pin [list [[$bterm getBBox] xMin] [$bterm getName]]
            if {[$bterm getName] eq "clk"} { set clock_pin $pin } else { lappend pins $pin }
        }
        set pins [lsort -integer -index 0 $pins]
        if {[llength $clock_pin]} {
            set pins [linsert $pins [expr {[llength $pins] / 2}] $clock_pin]
        }
        set step [expr {double([llength $tracks]) / [llength $pins]}]
        if {$step < 3.0} { error "pins: [llength $pins] $side pins on [llength $tracks] channel tracks" }
        set index 0
        foreach pin $pins {
            lassign [lindex $tracks [expr {int(($index + 0.5) * $step)}]] x layer
            set y [expr {$side eq "north" ? $die_top - $pin_height / 2.0 : $pin_height / 2.0}]
            place_pin -pin_name [lindex $pin 1] -layer $layer -location "$x $y" -pin_size "[dict get $pin_width $layer] $pin_height" -force_to_die_boundary
            incr index
        }
    }
}

# The two port bands, {side {x0 y0 x1 y1}} in database units, from their rows (flow/frd_top/floorplan.tcl)
proc port_bands {} {
    set bands {}
    foreach side {north south} {
        set boxes [lmap row [[ord::get_db_block] getRows] {
            if {![string match port_band_${side}_* [$row getName]]} continue
            set box [$row getBBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        if {![llength $boxes]} { error "pins: no rows in the $side port band" }
        dict set bands $side [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
            [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
    }
    return $bands
}
