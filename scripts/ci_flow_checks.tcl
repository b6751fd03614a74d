# CI checks on the shard after global placement, by the tools' own commands
source flow/common.tcl
read_views {slow}
read_db $out/global_place.odb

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
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    lappend failures "$mode check_setup: [lindex [split $setup_log \n] 0] (full list above)"
}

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
