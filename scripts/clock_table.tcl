# Clock insertion delay of the top at its port registers and where aclk meets clk, one corner a
# session, for the clock table of the integration notes (generated figures; this script is their
# generator)
# Usage: FRD_CORNER=slow openroad -no_init -no_splash -exit scripts/clock_table.tcl
#
# Rows:
# - clk at the port registers of the ingress, dispatch and completion ports, as
#   scripts/port_clocks.tcl counts them
# - aclk at the registers that the s_axi_* ports reach, or that reach them with no register
#   between, with the source latency of aclk set to 0, so that the figure is the block's own delay
#   from the pin
# - clk at the configuration block's registers that exchange data with aclk registers (either
#   way), where aclk meets clk
# A row with no register fails the script, as does a register without an arrival.
set ::env(FRD_LEVEL) frd_top
if {![info exists ::env(FRD_THREADS)]} { set ::env(FRD_THREADS) 1 }
source flow/common.tcl
set corner $::env(FRD_CORNER)
read_views [list $corner]
read_db [expr {[info exists ::env(FRD_DB)] ? $::env(FRD_DB) : "$out/final.odb"}]
set ::clock_tree_built 1
read_constraints func
read_spef $out/final.spef
set_clock_latency -source 0 [get_clocks aclk]

proc clock_pin_of {pin} {
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} { return {} }
    return [get_pins -quiet -of_objects $inst -filter "is_clock"]
}

# Register clock pins that ports of a pattern reach, or that reach them
proc port_registers {pattern} {
    set found [dict create]
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            foreach clock [clock_pin_of $pin] { dict set found [get_full_name $clock] 1 }
        }
    }
    return [dict keys $found]
}

# Registers of u_config clocked by clk whose data come from aclk registers or go to them
proc meeting_registers {} {
    set found [dict create]
    foreach {from to} {aclk clk clk aclk} {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {$to eq "clk"} {
                set pin [get_property $path_end endpoint]
            } else {
                set pin [get_property $path_end startpoint]
            }
            if {![string match u_config/* [get_full_name $pin]]} continue
            foreach clock [clock_pin_of $pin] { dict set found [get_full_name $clock] 1 }
        }
    }
    return [dict keys $found]
}

proc row {label pins clock} {
    global corner
    if {![llength $pins]} { error "clock_table: no registers for $label" }
    set values {}
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} { error "clock_table: no arrival at $name" }
        lappend values $arrival
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "CLOCK TABLE %s %s %s: %d registers, mean %.1f ps (%.1f to %.1f)" $corner $clock $label \
        [llength $values] [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

row ports [port_registers {ing* dsp* cpl*}] clk
row axi [port_registers {s_axi_*}] aclk
row config [meeting_registers] clk
