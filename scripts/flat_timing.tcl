# Flat timing of the whole hierarchy in sta: the top's and the shard's final netlists and parasitics
# Usage: FRD_MODE=func|shift FRD_CORNER=slow|fast sta -no_init -no_splash -exit scripts/flat_timing.tcl
#
# Each level is signed off against its neighbour's abstract, so paths that cross the shard's pins are
# only ever timed whole here. Hold inside a shard reads a few picoseconds worse than at its own level.
set mode $::env(FRD_MODE)
set corner $::env(FRD_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out build/flow/flat
file mkdir $out

set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_verilog build/flow/frd_shard/final.v
read_verilog build/flow/frd_top/final.v
link_design frd_top

# Parasitics of the top, then of each shard under its instance
read_spef build/flow/frd_top/final.spef
for {set shard 0} {$shard < 8} {incr shard} {
    read_spef -path u_shard$shard build/flow/frd_shard/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/frd_top_$mode.sdc
source [file dirname [info script]]/shift_gated.tcl
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach command [shift_gated_constraints [shift_reference frd_top]] {
        eval $command
    }
}

# Every driver with a load must be annotated, and in full. Drivers with nothing on their net
# (clkload cells, unused SRAM read bits, unread AXI inputs) have no parasitics and are passed over.
report_parasitic_annotation -report_unannotated > $out/${mode}_$corner.annotation.rpt
set unannotated 0
set partial 0
set sections {}
set report [open $out/${mode}_$corner.annotation.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
        lappend sections $section
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} { continue }
    if {$section eq "partially"} {
        incr partial
    } elseif {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
        incr unannotated
    }
}
close $report
if {$sections ne {unannotated partially}} { error "flat_timing: unexpected annotation report" }

set prefix $out/${mode}_$corner
check_setup -verbose -unconstrained_endpoints -no_clock > $prefix.untimed.rpt
set untimed [untimed_endpoints $prefix.untimed.rpt]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d endpoints untimed, %d loaded drivers unannotated, %d partly" \
    $mode $corner $setup [sta::total_negative_slack -max] $hold $untimed $unannotated $partial]
puts $summary

# Every endpoint timed and annotated at every corner, then the checks that the corner governs:
# setup at SS, hold at both
set failed [expr {$untimed > 0 || $unannotated > 0 || $partial > 0 || $hold < 0 || ($corner eq "slow" && $setup < 0)}]
puts [expr {$failed ? "FLAT FAIL: $summary" : "FLAT PASS: $summary"}]
exit $failed
