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
# In shift mode the scan flops' SE pins take scan_en's constant, as in flat timing, so that OpenSTA
# passes clock edges through the clock gates and times the registers behind them
source scripts/shift_gated.tcl
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach command [shift_gated_constraints [shift_reference $level]] {
        eval $command
    }
}
check_setup -verbose -unconstrained_endpoints -no_clock > $out/ci_untimed_$mode.rpt
set untimed [untimed_endpoints $out/ci_untimed_$mode.rpt]
if {$untimed} {
    lappend failures "$mode: $untimed endpoints without a clock or constraint, listed in $out/ci_untimed_$mode.rpt"
}
puts "$mode: $untimed endpoints without a clock or constraint"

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
