# frd_top clock tree steps once the tree stands

# aclk tree behind delay buffers at the top
# The aclk tree is small and reached its registers about 120 ps before the clk tree reached its own,
# so every path from the AXI4-Lite slave into the configuration block needed up to 199 ps of hold
# buffers. Buffers go in at the root of aclk, one at a time, until its registers' mean arrival is
# within 15 ps of that of the clk registers.
proc clock_registers {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set registers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match DLL* $master]} {
                lappend registers $inst
            } elseif {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $registers
}
proc mean_arrival {registers} {
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / max([llength $registers], 1)}]
}
set clk_registers [clock_registers clk]
set aclk_registers [clock_registers aclk]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set head [[$block findBTerm aclk] getNet]
for {set count 0} {$count < 8} {incr count} {
    set gap [expr {[mean_arrival $clk_registers] - [mean_arrival $aclk_registers]}]
    puts [format "cts: aclk registers %.1f ps ahead of the clk registers with %d delay buffers" $gap $count]
    if {$gap <= 15.0} break
    set sinks [lsearch -all -inline -not [lmap iterm [$head getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] {}]
    lassign [[lindex $sinks 0] getAvgXY] - x y
    set buffer [odb::dbInst_create $block $delay_master "aclk_delay_$count"]
    set next [odb::dbNet_create $block "aclk_delay_net_$count"]
    $next setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $next
    }
    [$buffer findITerm A] connect $head
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set head $next
    estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each shard behind a buffer of its own at its clock pin, driven from the ungated tree net whose
# arrival, with the buffer, brings the shard's registers to the mean arrival of the top's registers.
# The shard's insertion delay is the max_clock_tree_path of its slow view.
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set view [read [open build/flow/frd_shard/views/frd_shard_slow.lib]]
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
    error "cts: no max_clock_tree_path in the shard's slow view"
}
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
}
set target [expr {$sum / $count - $insertion}]
puts [format "cts: top registers at %.1f ps on average, shard insertion %.1f ps, shard pins wanted at %.1f ps" \
    [expr {$sum / $count}] $insertion $target]

# Candidate nets: every net of the ungated tree, with the arrival at its driver's output
set candidates {}
foreach entry [ungated_nets clk] {
    lassign $entry net driver
    lappend candidates [list $net $driver [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
}
set clk_net [[$block findBTerm clk] getNet]

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name root} $shard_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # The tap, the buffer and the wire between them take about 60 ps; among nets within 20 ps of the
    # arrival wanted, the nearest
    set best $clk_net
    set best_driver ""
    set best_cost 1e18
    foreach candidate $candidates {
        lassign $candidate net driver arrival
        lassign [$driver getLocation] dx dy
        set error [expr {abs($arrival + 60.0 - $target)}]
        set cost [expr {($error > 20.0 ? 1e9 * $error : 0) + abs($dx - $px) + abs($dy - $py)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_driver $driver
        }
    }
    # A tap buffer beside the chosen net's driver carries the long wire to the shard, so that the trunk
    # net sees one input pin. With the shard's views from the SPEF (277.3 ps of insertion in place of
    # 205.9 ps), four shards hung their wires on a first-level net of the tree, whose next buffers then
    # took 104 to 109 ps at SS, and the gated launch registers of the ingress allocator came 139 ps
    # after ingress 3's registers at FF on global routing (run closure-4, first route).
    set tap [odb::dbInst_create $block $buffer_master "${name}_clock_tap"]
    set tap_net [odb::dbNet_create $block "${name}_clk_tap"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect $tap_net
    if {$best_driver ne ""} {
        lassign [$best_driver getLocation] tx ty
    } else {
        set tx [[[$block findBTerm clk] getBBox] xMin]
        set ty [[[$block findBTerm clk] getBBox] yMin]
    }
    $tap setLocation $tx $ty
    $tap setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    set through [odb::dbNet_create $block "${name}_clk"]
    $through setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $through
    $pin connect $through
    $buffer setLocation $px [expr {$py + ([$inst getOrient] eq "R0" ? -[ord::microns_to_dbu 1.0] : [ord::microns_to_dbu 1.0])}]
    $buffer setPlacementStatus PLACED
    puts "cts: $name clock from [$best getName]"
}
global_connect
detailed_placement

# Port registers of the top near their mean clock arrival
# A few ungated port registers sat on leaves far down the tree, up to 54 ps after the mean arrival of
# the port registers at SS against the plan's 30 ps. Each port register more than 15 ps from that mean
# moves, if its leaf is on the ungated tree, to the ungated leaf within 30 um whose registers' mean
# arrival lies nearest the port registers' mean. This comes after the shards are hung on the tree,
# whose buffers' wires slow the trunk nets they hang on.
estimate_parasitics -placement
set port_clocks {}
foreach port [get_ports {ing* dsp* cpl*}] {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        set clock [get_pins -of_objects $cell -filter "is_clock"]
        dict set port_clocks [get_full_name $clock] [sta::sta_to_db_pin $clock]
    }
}
set sum 0.0
dict for {name iterm} $port_clocks {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
}
set port_mean [expr {$sum / [dict size $port_clocks]}]

# Ungated leaves with their registers' mean arrival
set leaves {}
foreach entry [ungated_nets clk] {
    lassign $entry net driver sinks
    if {$sinks == 0} continue
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        set total [expr {$total + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
        incr count
    }
    dict set leaves [$net getName] [list $net $driver [expr {$total / $count}]]
}

set moved 0
dict for {name iterm} $port_clocks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {abs($arrival - $port_mean) <= 15.0} continue
    if {![dict exists $leaves [[$iterm getNet] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_error [expr {abs($arrival - $port_mean)}]
    dict for {leaf entry} $leaves {
        lassign $entry net driver leaf_arrival
        lassign [$driver getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > [ord::microns_to_dbu 30.0]} continue
        if {abs($leaf_arrival - $port_mean) < $best_error} {
            set best_error [expr {abs($leaf_arrival - $port_mean)}]
            set best $net
        }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
}
estimate_parasitics -placement
puts [format "cts: port registers' mean arrival %.1f ps, %d port registers moved to other leaves" $port_mean $moved]

