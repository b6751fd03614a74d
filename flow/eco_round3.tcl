# Third round of the top's timing ECO, on the database of the second (eco2.odb to eco3.odb)
#
# The second round makes Vt swaps only, which keep every footprint and wire. On run closure-8's
# top it left what no swap can mend (reports/eco2.rpt, and sign-off read the same):
# - hold at FF in func of -2.4 ps at u_axi_slave/request_wdata[11], an AXI input whose path is a
#   chain of RVT hold buffers into an LVT register (the register in RVT read -0.9 ps);
# - 8 cell pins over the slew limit at SS (up to 353 ps), on five nets that the first round's slew
#   step leaves, since it sizes no scan flop and a port has no driver cell: three scan flops whose
#   Q reaches a scan input 80 to 100 um away (in SLVT 313.7 ps at the worst pin), and the scan_in[8]
#   and scan_in[17] ports, whose first buffer stands 110 um inside the die (348.3 and 323.1 ps from
#   the ports' driving cell).
# This round adds the cells that these need and routes every signal net again from its guides, as
# the first round does. Routed among the others' wires in the round's own session, its 21 changed
# nets read 659 router markers after the first pass (27 minutes, 515 of them metal spacing on M1
# and M2 between untouched wires), as 1,159 nets read 749 in run closure-4 and 107 read 1,150 in
# run closure-5b, so that form was stopped.
# - slew: each net with a pin over the limit less its margin whose driver is a scan flop gets a
#   buffer beside the flop that takes the loads farther than the reach; one driven by a port gets
#   a buffer beside the port that takes every load; one driven by another logic cell gets the
#   cell's next drive strength, or, where the cell has its largest drive already, a BUFx12f at
#   the turn of the route toward its nearest far load (the driver's x, that load's y) that takes
#   every load beyond the reach; and every AXI input whose loads all lie beyond the reach gets
#   the port's buffer too (below). The turn buffer is for the nets that cross the rowless channel
#   from a port band: on run closure-12's top the repairs' repeaters of five scan inputs were
#   legalized into the south band beside their ports, so the last BUFx16f drove the channel
#   (about 105 um) and up to 170 um along the spine, 416.2 ps at its load at SS;
# - hold: each endpoint under the margin at FF, in either mode, gets a delay buffer beside it if
#   its setup slack at SS can give the buffer's delay, as in the first round's hold step.
# With no edit the round writes the second round's database as it is.
#
# Margins. The round's first form kept 10 ps of slew and 4 ps of hold, and its full reroute moved
# the figures by more: on closure-8's top it took request_wdata[11] to +5.3 ps but left
# u_axi_slave/request_addr[10], an untouched AXI input path at +8 ps or more before, at
# -2.5 ps (round 1, with 13 ps, had moved request_wdata[11] by about 15 ps), and took the scan_in[35] port's first buffer from under 310 ps to 320.5 ps and the
# driver of cfg_wdata[8] (an INVx6 across the die to the eight shards) to 326.4 ps
# (reports/eco3.rpt of that run). The paths from the AXI inputs are chains of hold buffers from
# the die's edge to the slave, whose wires the reroute moves the most, so they keep 40 ps of hold
# (15 ps left s_axi_wdata[2] from 15 ps or more before the reroute at -11.2 ps after it on run
# closure-12's top, where these chains start at the north port band, and 30 ps left one such path
# at -0.2 ps in shift, a move of 30.2 ps, on the same top's second form of this round), the other paths from an
# input port 15 ps, and every other path 6 ps: 15 ps everywhere took 1,130 endpoints in func,
# nearly all scan inputs that the first round had left at 13 to 15 ps and that the reroute kept.
# Paths from or into a shard's pins keep 16 ps (hold_block), the 6 ps of the others and 10 ps for
# what the shard's views leave out, its own 5% derates on its clock tree: flat timing of the whole
# hierarchy read hold at such a crossing 8.4 ps or more worse than the views (run closure-12: -0.3
# ps flat at u_column_fifo2/g_entry[0].entry_q[138] from u_shard2/u_issue/iss_req[138], where this
# round's own extraction read no endpoint in func under +8.1 ps), as the first round keeps 10 ps
# more on paths into a shard's pins. Slew keeps 30 ps.
# The sessions run this script as the stage runs it (the stage's copy, scripts/run_stage.sh)
set round3_script [info script]
set ::env(FRD_ECO_STEP) library
source flow/eco.tcl
unset ::env(FRD_ECO_STEP)
set ::eco_route_mode all
set ::eco_clear_pins {}

if {$level ne "frd_top"} { error "eco3: the third round is the top's" }

# Slew limit less 30 ps, reach from the driver in um, hold margins on paths from an AXI input,
# from another input port, from or into a shard and on others, and the setup that a hold buffer needs (a BUFx2 is about 30 ps at SS) in ps
set margins [dict create slew 290.0 reach 20.0 hold_axi 40.0 hold_input 15.0 hold_block 16.0 hold 6.0 spare 35.0]

# Whether a timing pin is a shard's
proc at_shard {pin} {
    set iterm [db_pin $pin]
    if {$iterm eq "NULL"} { return 0 }
    set master [[$iterm getInst] getMaster]
    return [expr {$master ne "NULL" && [$master isBlock] && [$master getName] eq "frd_shard"}]
}

# The next drive strength of a logic cell's master, or ""
proc next_drive {master_name} {
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base drive variant vt]} { return "" }
    if {[regexp {^(SDF|DFF|DLL|ICG)} $base]} { return "" }
    foreach candidate {2 3 4 5 6 8 10 11 12 13 16} {
        if {$candidate <= $drive} continue
        foreach suffix [list $variant [expr {$variant eq "" ? "f" : ""}]] {
            set master [[ord::get_db] findMaster ${base}x$candidate${suffix}_ASAP7_75t_$vt]
            if {$master ne "NULL"} { return [$master getName] }
        }
    }
    return ""
}
set slew_buffer BUFx4f_ASAP7_75t_R
# At the turn of a net from a port band, which goes on up to 170 um along the spine
set turn_buffer BUFx12f_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R
set round3 [file normalize $out/eco3]
set from $out/eco2.odb
set from_spef $out/eco2/eco2.spef

set step3 [expr {[info exists ::env(FRD_ECO3_STEP)] ? $::env(FRD_ECO3_STEP) : ""}]
if {$step3 ne ""} {
    switch $step3 {
        slew {
            open_session slow func $from $from_spef
            set block [ord::get_db_block]
            set ::eco_record [open $round3/slew.tcl w]
            set_max_transition [dict get $margins slew] [current_design]
            set reach [ord::microns_to_dbu [dict get $margins reach]]
            set count 0
            set sized 0
            set turned 0
            set done {}
            dict for {name net} [slew_violators] {
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [lsearch -exact $done [$net getName]] >= 0} continue
                set driver [$net getFirstOutput]
                set loads {}
                if {$driver eq "NULL"} {
                    set bterms [$net getBTerms]
                    if {![llength $bterms]} continue
                    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} { lappend loads $iterm }
                    }
                    set kind "port [[lindex $bterms 0] getName]"
                } else {
                    set inst [$driver getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {![string match SDFH* [[$inst getMaster] getName]]} {
                        if {[on_clock $inst]} continue
                        set larger [next_drive [[$inst getMaster] getName]]
                        if {$larger eq ""} {
                            # A driver at its largest drive: a buffer where the route from the
                            # driver turns toward its nearest far load takes every far load
                            lassign [$driver getAvgXY] - x y
                            set loads {}
                            set corner ""
                            foreach iterm [$net getITerms] {
                                if {![$iterm isInputSignal]} continue
                                lassign [$iterm getAvgXY] - lx ly
                                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                                if {$distance <= $reach} continue
                                lappend loads $iterm
                                if {$corner eq "" || $distance < [lindex $corner 0]} { set corner [list $distance $ly] }
                            }
                            if {![llength $loads] || [lsearch -exact [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
                            eco_insert_buffer eco3_slew_$count eco3_slew_net_$count $turn_buffer [lmap iterm $loads {pin_of $iterm}] \
                                $x [lindex $corner 1]
                            puts [format "eco3: slew at %s, net %s, driver %s at its largest drive, %d loads behind eco3_slew_%d at the turn" \
                                $name [$net getName] [$inst getName] [llength $loads] $count]
                            lappend done [$net getName]
                            incr count
                            incr turned
                            continue
                        }
                        puts [format "eco3: slew at %s, net %s, driver %s from %s to %s" $name [$net getName] [$inst getName] \
                            [[$inst getMaster] getName] $larger]
                        eco_swap [$inst getName] $larger
                        lappend done [$net getName]
                        incr sized
                        continue
                    }
                    lassign [$driver getAvgXY] - x y
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        lassign [$iterm getAvgXY] - lx ly
                        if {abs($lx - $x) + abs($ly - $y) > $reach} { lappend loads $iterm }
                    }
                    set kind "scan flop [$inst getName]"
                }
                if {![llength $loads] || [lsearch -exact [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
                eco_insert_buffer eco3_slew_$count eco3_slew_net_$count $slew_buffer [lmap iterm $loads {pin_of $iterm}] $x $y
                puts [format "eco3: slew at %s, net %s of %s, %d loads behind eco3_slew_%d" $name [$net getName] $kind [llength $loads] $count]
                lappend done [$net getName]
                incr count
            }
            # AXI inputs whose first loads stand beyond the reach get the same buffer beside the
            # port, so that the port's driving cell sees a short wire: the full reroute of the
            # round's first form took s_axi_araddr[10]'s port net from 20.2 to 11.9 fF, its delay
            # from 57.4 to 32.5 ps, and the hold of request_addr[10] from +31.1 to +0.4 ps (rise)
            set ported 0
            foreach bterm [$block getBTerms] {
                if {![string match s_axi_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
                set net [$bterm getNet]
                if {$net eq "NULL" || [lsearch -exact $done [$net getName]] >= 0} continue
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set loads {}
                set near 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    lassign [$iterm getAvgXY] - lx ly
                    if {abs($lx - $x) + abs($ly - $y) <= $reach || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} { set near 1 }
                    lappend loads $iterm
                }
                if {$near || ![llength $loads]} continue
                eco_insert_buffer eco3_slew_$count eco3_slew_net_$count $slew_buffer [lmap iterm $loads {pin_of $iterm}] $x $y
                lappend done [$net getName]
                incr count
                incr ported
            }
            close $::eco_record
            set ::eco_record ""
            puts "eco3: $count slew buffers ($ported at AXI inputs with no other need, $turned at a turn), $sized drivers sized"
            # Setup slack at SS of each endpoint near its margin, for the hold step
            set spare [dict create]
            foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200.0] {
                dict set spare [pin_name [get_property $path_end endpoint]] [get_property $path_end slack]
            }
            set channel [open $round3/spare.tcl w]
            puts $channel [list set spare $spare]
            close $channel
        }
        hold {
            set mode $::env(FRD_MODE)
            open_session fast $mode $from $from_spef
            foreach file $::env(FRD_ECO_EDITS) { source $file }
            source $round3/spare.tcl
            set ::eco_record [open $round3/hold_$mode.tcl w]
            set count 0
            foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [dict get $margins hold_axi]] {
                set pin [get_property $path_end endpoint]
                set iterm [db_pin $pin]
                set name [pin_name $pin]
                set slack [get_property $path_end slack]
                set from_port [expr {[db_pin [get_property $path_end startpoint]] eq "NULL"}]
                set margin [expr {$from_port ? ([string match s_axi_* [pin_name [get_property $path_end startpoint]]] ? "hold_axi" : "hold_input")
                    : ([at_shard [get_property $path_end startpoint]] || [at_shard $pin]) ? "hold_block" : "hold"}]
                if {$slack >= [dict get $margins $margin]} continue
                set room [expr {[dict exists $spare $name] ? [dict get $spare $name] : 1e9}]
                if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
                    puts [format "eco3: hold left at %s, %.1f ps: no cell pin" $name $slack]
                    continue
                }
                if {$room < [dict get $margins spare]} {
                    puts [format "eco3: hold left at %s, %.1f ps: setup slack %.1f ps at SS" $name $slack $room]
                    continue
                }
                lassign [$iterm getAvgXY] - x y
                eco_insert_buffer eco3_hold_${mode}_$count eco3_hold_${mode}_net_$count $hold_buffer [list $name] $x $y
                puts [format "eco3: hold at %s, %.1f ps, behind eco3_hold_%s_%d" $name $slack $mode $count]
                incr count
            }
            close $::eco_record
            puts "eco3: $count hold buffers in $mode"
        }
    }
    exit
}

set started [clock seconds]
file delete -force $round3
file mkdir $round3
set times {}
proc round3_session {name script settings} {
    global times round3
    set begin [clock seconds]
    foreach {key value} $settings { set ::env($key) $value }
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(FRD_THREADS) $script >& $round3/$name.log} message]
    foreach {key value} $settings { unset ::env($key) }
    if {$failed} { error "eco3: session $name failed, log in $round3/$name.log: $message" }
    lappend times $name [expr {[clock seconds] - $begin}]
    puts "eco3: session $name done in [expr {[clock seconds] - $begin}] s"
}

round3_session slew $round3_script [list FRD_ECO3_STEP slew]
round3_session hold_func $round3_script [list FRD_ECO3_STEP hold FRD_MODE func FRD_ECO_EDITS [list $round3/slew.tcl]]
round3_session hold_shift $round3_script [list FRD_ECO3_STEP hold FRD_MODE shift \
    FRD_ECO_EDITS [list $round3/slew.tcl $round3/hold_func.tcl]]
set edit_files [list $round3/slew.tcl $round3/hold_func.tcl $round3/hold_shift.tcl]
set edits 0
foreach file $edit_files {
    set channel [open $file]
    incr edits [llength [lsearch -all -regexp [split [read $channel] \n] {^eco_}]]
    close $channel
}

# Placement of the new cells, and the route of every signal net from its guides
set begin [clock seconds]
open_session slow func $from
set counts [dict create added 0 swapped 0 resized 0 moved 0 removed 0 nets 0 markers 0 attempts 0]
if {$edits} {
    eco_begin
    foreach file $edit_files {
        source $file
    }
    set counts [eco_place eco3]
    set counts [eco_route eco3 $counts $round3 $out/eco3.odb]
} else {
    write_db $out/eco3.odb
}
lappend times route [expr {[clock seconds] - $begin}]

# The result on its own extraction
round3_session extract_eco3 flow/eco.tcl [list FRD_ECO_STEP extract FRD_ECO_DB $out/eco3.odb FRD_ECO_SPEF $round3/eco3.spef]
round3_session after_slow_func flow/eco.tcl [list FRD_ECO_STEP measure FRD_CORNER slow FRD_MODE func FRD_ECO_DB $out/eco3.odb \
    FRD_ECO_SPEF $round3/eco3.spef FRD_ECO_REPORT eco3_after_slow_func]
foreach mode {func shift} {
    round3_session after_fast_$mode flow/eco.tcl [list FRD_ECO_STEP measure FRD_CORNER fast FRD_MODE $mode FRD_ECO_DB $out/eco3.odb \
        FRD_ECO_SPEF $round3/eco3.spef FRD_ECO_REPORT eco3_after_fast_$mode]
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
set report [open $out/reports/eco3.rpt w]
puts $report "Timing ECO of $level, third round, eco2.odb to eco3.odb"
puts $report ""
puts $report [format "%-34s %8s" "cells" "count"]
foreach {label key} {"router runs" attempts "added (slew and hold buffers)" added "resized (slew drivers)" resized "moved" moved "removed" removed "nets routed again" nets "router markers at the end" markers} {
    puts $report [format "%-34s %8d" $label [dict get $counts $key]]
}
foreach {label file} [list "of them, slew buffers" $round3/slew.tcl "of them, hold buffers in func" $round3/hold_func.tcl "of them, hold buffers in shift" $round3/hold_shift.tcl] {
    set channel [open $file]
    puts $report [format "%-34s %8d" $label [llength [lsearch -all -regexp [split [read $channel] \n] {^eco_insert_buffer}]]]
    close $channel
}
puts $report ""
puts $report [format "%-34s %8s %8s" "slack (ps), extracted" before after]
foreach {label name key} {"setup, SS, func" slow_func wns "hold, SS, func" slow_func hold_wns "hold, FF, func" fast_func hold_wns "hold, FF, shift" fast_shift hold_wns "pins over the slew limit, SS" slow_func slew_pins} {
    puts $report [format "%-34s %8s %8s" $label [summary eco2_after_$name $key] [summary eco3_after_$name $key]]
}
puts $report ""
puts $report [format "%-34s %8s" "session" "seconds"]
foreach {name seconds} $times {
    puts $report [format "%-34s %8d" $name $seconds]
}
puts $report [format "%-34s %8d" "whole stage" [expr {[clock seconds] - $started}]]
close $report
puts [read [open $out/reports/eco3.rpt]]
if {[dict get $counts markers]} {
    error "eco3: [dict get $counts markers] router markers left, see $out/reports/eco3.drc.rpt"
}
