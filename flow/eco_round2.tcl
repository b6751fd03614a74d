# Second round of the top's timing ECO, on the routed database of the first (eco.odb to eco2.odb)
#
# The first round routes every signal net again from its guides (flow/eco_route.tcl), which moved
# the top's slack by up to 13.6 ps (run closure-5: setup +10 ps planned, -3.6 ps read after the
# route at one endpoint; hold +8 ps planned, -4.5 ps at two). This round measures the routed
# database on its own extraction and makes the few edits left with the first round's steps
# (flow/eco.tcl, setup with slew and hold in both modes, the same margins), then routes only the
# changed nets among the others' wires in this session: with a few nets the router meets the
# untouched wires, where with the first round's 1,159 it stuck at 749 markers (run closure-4).
#
# The first round's steps read $out/route.odb and $eco/route.spef. They run here in a folder of
# their own whose build/flow/frd_top/route.odb is the first round's eco.odb and whose route.spef
# is its extraction, so that they run unchanged.
set saved_step [expr {[info exists ::env(FRD_ECO_STEP)] ? $::env(FRD_ECO_STEP) : ""}]
set ::env(FRD_ECO_STEP) library
source flow/eco.tcl
unset ::env(FRD_ECO_STEP)
set ::eco_route_mode session
# The first round's pin to clear (DRT-1231 in closure-4's first ECO route) is not one of this round's
set ::eco_clear_pins {}

if {$level ne "frd_top"} { error "eco2: the second round is the top's" }
set started [clock seconds]
set round2 [file normalize $out/eco2]
file delete -force $round2
set root $round2/root
set steps $root/build/flow/$level/eco
file mkdir $steps $root/build/flow/$level/reports
foreach link {flow constraints scripts} {
    file link -symbolic $root/$link [file normalize $link]
}
file link -symbolic $root/build/flow/frd_shard [file normalize build/flow/frd_shard]
file link -symbolic $root/build/flow/$level/route.odb [file normalize $out/eco.odb]
file link -symbolic $steps/route.spef [file normalize $eco/eco.spef]
# No clock edits in this round
foreach file {clock_skew.tcl clock_slew.tcl} {
    close [open $steps/$file w]
}

set times {}
proc round_session {name folder settings} {
    global times round2
    set begin [clock seconds]
    set here [pwd]
    cd $folder
    foreach {key value} $settings { set ::env($key) $value }
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(FRD_THREADS) flow/eco.tcl >& $round2/$name.log} message]
    foreach {key value} $settings { unset ::env($key) }
    cd $here
    if {$failed} { error "eco2: session $name failed, log in $round2/$name.log: $message" }
    lappend times $name [expr {[clock seconds] - $begin}]
    puts "eco2: session $name done in [expr {[clock seconds] - $begin}] s"
}

# The edits, by the first round's steps on the first round's routed database
set clock_edits [list $steps/clock_skew.tcl $steps/clock_slew.tcl]
round_session setup $root [list FRD_ECO_STEP setup FRD_ECO_EDITS $clock_edits]
round_session hold_func $root [list FRD_ECO_STEP hold FRD_MODE func FRD_ECO_EDITS [concat $clock_edits [list $steps/setup.tcl]]]
round_session hold_shift $root [list FRD_ECO_STEP hold FRD_MODE shift \
    FRD_ECO_EDITS [concat $clock_edits [list $steps/setup.tcl $steps/hold_func.tcl]]]
set edit_files [list $steps/setup.tcl $steps/hold_func.tcl $steps/hold_shift.tcl]
set edits 0
foreach file $edit_files {
    set channel [open $file]
    incr edits [llength [lsearch -all -regexp [split [read $channel] \n] {^eco_}]]
    close $channel
}

# Placement of the new and resized cells, and the route of the changed nets in this session
set begin [clock seconds]
open_session slow func $out/eco.odb
set counts [dict create added 0 swapped 0 resized 0 moved 0 removed 0 nets 0 markers 0 attempts 0]
if {$edits} {
    eco_begin
    foreach file $edit_files {
        source $file
    }
    set counts [eco_place eco2]
    set counts [eco_route eco2 $counts $round2 $out/eco2.odb]
} else {
    write_db $out/eco2.odb
}
lappend times route [expr {[clock seconds] - $begin}]

# The result on its own extraction
round_session extract_eco2 . [list FRD_ECO_STEP extract FRD_ECO_DB $out/eco2.odb FRD_ECO_SPEF $round2/eco2.spef]
round_session after_slow_func . [list FRD_ECO_STEP measure FRD_CORNER slow FRD_MODE func FRD_ECO_DB $out/eco2.odb \
    FRD_ECO_SPEF $round2/eco2.spef FRD_ECO_REPORT eco2_after_slow_func]
foreach mode {func shift} {
    round_session after_fast_$mode . [list FRD_ECO_STEP measure FRD_CORNER fast FRD_MODE $mode FRD_ECO_DB $out/eco2.odb \
        FRD_ECO_SPEF $round2/eco2.spef FRD_ECO_REPORT eco2_after_fast_$mode]
}

# Report
proc summary {name key} {
    global out
    set file [open $out/reports/$name.summary.rpt]
    set text [read $file]
    close $file
    regexp "(?n)^$key (\\S+)" $text -> value
    return $value
}
set report [open $out/reports/eco2.rpt w]
puts $report "Timing ECO of $level, second round, eco.odb to eco2.odb"
puts $report ""
puts $report [format "%-34s %8s" "cells" "count"]
foreach {label key} {"router runs" attempts "added (hold buffers)" added "Vt swapped to SLVT" swapped "resized" resized "moved" moved "removed" removed "nets routed again" nets "router markers at the end" markers} {
    puts $report [format "%-34s %8d" $label [dict get $counts $key]]
}
puts $report ""
puts $report [format "%-34s %8s %8s" "slack (ps), extracted" before after]
foreach {label name key} {"setup, SS, func" slow_func wns "hold, SS, func" slow_func hold_wns "hold, FF, func" fast_func hold_wns "hold, FF, shift" fast_shift hold_wns "pins over the slew limit, SS" slow_func slew_pins} {
    puts $report [format "%-34s %8s %8s" $label [summary eco_after_$name $key] [summary eco2_after_$name $key]]
}
puts $report ""
puts $report [format "%-34s %8s" "session" "seconds"]
foreach {name seconds} $times {
    puts $report [format "%-34s %8d" $name $seconds]
}
puts $report [format "%-34s %8d" "whole stage" [expr {[clock seconds] - $started}]]
close $report
puts [read [open $out/reports/eco2.rpt]]
if {[dict get $counts markers]} {
    error "eco2: [dict get $counts markers] router markers left, see $out/reports/eco2.drc.rpt"
}
