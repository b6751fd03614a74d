# Hand-off SDC of one level and mode, for OpenSTA without the sign-off command
# The port budgets count from the register at the mean clock arrival, which the sign-off's helper
# picks from the routed layout. The hand-off copy names that register's clock pin instead.
source flow/common.tcl
set mode $::env(FRD_MODE)
read_views {slow fast}
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints $mode

set source_file constraints/${level}_$mode.sdc
set channel [open $source_file]
set text [read $channel]
close $channel

set chosen {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    dict set chosen $clock $pin
}
source scripts/shift_gated.tcl
set scan_en_case {set_case_analysis 1 [get_ports scan_en]}
set lines {}
foreach line [split $text \n] {
    if {[regexp {^source /opt/signoff/sdc\.tcl} $line]} continue
    if {$mode eq "shift" && $line eq $scan_en_case} {
        set scan_en_case {}
        continue
    }
    if {[regexp {^(\s*set \w+ )\[at_mean_arrival (\w+)\]\s*$} $line -> head clock]} {
        if {![dict exists $chosen $clock]} { error "handoff_sdc: no register picked for $clock" }
        set line "$head\[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]"
    }
    lappend lines $line
}
if {$mode eq "shift"} {
    if {$scan_en_case ne {}} { error "handoff_sdc: $source_file does not hold scan_en at 1" }
    lappend lines "" "# Registers behind clock gates" \
        "# OpenSTA passes no clock edge through a clock gate whose SE is 1, so the scan flops' SE pins" \
        "# are held at 1 in place of scan_en, which reaches the clock gates as a tester input"
    lappend lines {*}[shift_gated_constraints [shift_reference $level]] ""
}
set result [join $lines \n]
if {[string match *at_mean_arrival* $result] || [string match */opt/signoff* $result]} {
    error "handoff_sdc: $source_file still needs the sign-off's helper"
}

file mkdir $out/handoff
set channel [open $out/handoff/${level}_$mode.sdc w]
puts $channel "# Hand-off copy of $source_file, written by scripts/handoff_sdc.tcl from the routed layout"
puts -nonewline $channel $result
close $channel
puts "handoff_sdc: $out/handoff/${level}_$mode.sdc, reference pins $chosen"
