# CI checks on the shard after global placement, by the tools' own commands
source flow/common.tcl
read_views {slow}
read_db [expr {[info exists ::env(FRD_DB)] ? $::env(FRD_DB) : "$out/global_place.odb"}]

set failures {}

# The mode's constraints: every name matches, every endpoint is constrained
set mode $::env(FRD_MODE)
utl::teeStringBegin
read_constraints $mode
set read_log [utl::teeStringEnd]

foreach line [split $read_log \n] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line]} {
        lappend failures "$mode SDC: $line"
    }
}

utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    lappend failures "$mode check_setup: [lindex [split $setup_log \n] 0] (full list above)"
}

# Unconstrained endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# register behind a clock gate, and every output fed only by such registers, shows as
# unconstrained although sign-off times it. Those are counted apart; any other one fails.
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach driver [[$clock_pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict set gated [string map {\\ {}} [$inst getName]] 1
        }
    }
}
proc behind_gate {name} {
    global gated
    set name [string map {\\ {}} $name]
    if {[string first / $name] >= 0} { return [dict exists $gated [file dirname $name]] }
    foreach start [get_fanin -to [get_ports $name] -startpoints_only -flat] {
        set cells [get_cells -quiet -of_objects $start]
        if {![llength $cells] || ![dict exists $gated [string map {\\ {}} [get_full_name $cells]]]} { return 0 }
    }
    return 1
}
set excused 0
set open {}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
foreach line [split $endpoint_log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Warning*} $name]} continue
    if {$mode eq "shift" && [behind_gate $name]} { incr excused; continue }
    lappend open $name
}
if {[llength $open]} {
    lappend failures "$mode: [llength $open] unconstrained endpoints, first [lindex $open 0]"
}
puts "$mode: $excused endpoints behind clock gates in shift, [llength $open] other unconstrained endpoints"

# Macros and cells legal once detailed placement has run on this copy
detailed_placement
utl::teeStringBegin
set legal [catch {check_placement -verbose} message]
set placement_log [utl::teeStringEnd]
if {$legal} { lappend failures "check_placement: $message" }

# Every supply reaches the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "CI FLOW FAIL: $failure" }
    exit 1
}
puts "CI FLOW PASS: $mode constraints, placement and power grid of frd_shard"
