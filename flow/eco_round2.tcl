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
# The swap sessions run this script as the stage runs it (the stage's copy, scripts/run_stage.sh)
set round2_script [info script]
set ::env(FRD_ECO_STEP) library
source flow/eco.tcl
unset ::env(FRD_ECO_STEP)
set ::eco_route_mode session
# The first round's pin to clear (DRT-1231 in closure-4's first ECO route) is not one of this round's
set ::eco_clear_pins {}

if {$level ne "frd_top"} { error "eco2: the second round is the top's" }

# What the round may change
# - edits: the first round's steps (Vt swaps, sizing, slew, hold buffers), and the changed nets
#   routed among the others' wires
# - swaps: Vt swaps only, which keep every cell's footprint, place and wires: setup-critical and
#   slew-driving cells to a faster flavour, hold-critical cells with setup to spare to a slower one
# In run closure-5b the router, with 107 changed nets among the others' wires, read 1,150 markers
# after its first pass (35 minutes), as many as with the first round's 1,159 nets (run closure-4),
# so the round makes swaps only. On the closure-5 database the swaps took setup from -3.6 to +13.3
# ps and hold at FF from -4.5 to -0.7 ps, the -0.7 ps at a scan input fed straight from a flop.
set ::eco2_mode swaps
# Paths from or into a shard's pins keep 10 ps more hold (block_hold): the shard's views leave out
# its own 5% derates on its clock tree, and flat timing of the whole hierarchy read hold at such a
# crossing 8.4 ps or more worse than the views did (run closure-12: -0.3 ps flat at
# u_column_fifo2/g_entry[0].entry_q[138] from u_shard2/u_issue/iss_req[138], where the timing
# ECO's own extraction read no endpoint under +8.1 ps)
set margins [dict create setup 10.0 hold 8.0 block_hold 10.0 slew 305.0 spare 25.0]

# The same swaps close the top's timing ECO as its fourth round, on the third round's routed
# database (eco3.odb to eco4.odb, FRD_ECO_SWAP_FROM=eco3 FRD_ECO_SWAP_NAME=eco4). The third round
# routes every signal net again, and each full reroute has moved slack by up to 15 ps (run
# closure-8: an AXI input path from +8 to -2.5 ps of hold at FF, a port's first buffer from under
# 310 to 320.5 ps of slew), so its last few misses get the swaps that need no route.
set swap_from [expr {[info exists ::env(FRD_ECO_SWAP_FROM)] ? $::env(FRD_ECO_SWAP_FROM) : "eco"}]
set swap_name [expr {[info exists ::env(FRD_ECO_SWAP_NAME)] ? $::env(FRD_ECO_SWAP_NAME) : "eco2"}]
set swap_rounds [dict create eco2 second eco4 fourth]
if {![dict exists $swap_rounds $swap_name] || ($swap_name eq "eco4" && $swap_from ne "eco3")
    || ($swap_name eq "eco2" && $swap_from ne "eco")} {
    error "eco_round2: no swap round $swap_from to $swap_name"
}
# The database of the round before and its extraction
set swap_db $out/$swap_from.odb
set swap_spef $out/$swap_from/$swap_from.spef
if {$::eco2_mode ne "swaps" && $swap_name ne "eco2"} { error "eco_round2: the fourth round makes swaps only" }

# Swap steps, each in a session of its own (FRD_ECO2_STEP)
proc flavour {name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { return $vt }
    return ""
}
proc with_flavour {name vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$vt other
    if {[[ord::get_db] findMaster $other] eq "NULL"} { return "" }
    return $other
}
proc swappable {inst} {
    set name [[$inst getMaster] getName]
    return [expr {![regexp {^(SDF|DFF|DLL|ICG|TAPCELL|FILLER|DECAP)} $name] && ![on_clock $inst] && [flavour $name] ne ""}]
}
# A scan flop may go slower for hold too (its clock-to-output), since a scan input fed straight
# from the flop before it has no other cell to swap (run closure-5, u_completion_route's lane 3
# slot register, -0.7 ps)
proc slower_swappable {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[swappable $inst] || ([regexp {^SDFH} $name] && [flavour $name] ne "")}]
}
# Port register clocks on the routed database
# The first round's clock steps measure the port registers before its clock slew step's driver
# copies are routed, and a register that went onto a copy of fewer loads read 30.7 ps before the mean
# at SS after the route, against the plan's 30 ps (u_completion_route/g_lane[1].slot_q[2], run
# closure-6b). Placement estimates of the copies missed that by 27 ps. Here the first round's own
# extraction gives the arrivals, and a leaf driver with early port registers goes one flavour slower
# (SLVT to LVT to RVT): a swap keeps its footprint and wires, so the same parasitics time it exactly.
# A swap stands if no register of the driver then comes later than the band, and no clock pin slews
# more than the worst clock pin did before.
set clock_band 24.0
proc port_arrivals {} {
    set arrivals [dict create]
    foreach clock_pin [port_register_clocks] {
        dict set arrivals $clock_pin [get_property [get_pins $clock_pin] arrival_max_rise]
    }
    return $arrivals
}
proc mean_of {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals { set sum [expr {$sum + $arrival}] }
    return [expr {$sum / max(1, [dict size $arrivals])}]
}
proc pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}
# Sign-off's clock slew limit at TT, less the margin that this round keeps for the third round's
# full reroute. The slower clock drivers of the swap step keep each load's slew under the worst
# clock pin's at SS and at FF, which let a leaf net climb past the limit at TT: two clock pins of
# u_dispatch_alloc read 61.3 ps against 60 ps at sign-off (run closure-12). A third session at TT
# undoes each such swap, and takes any other leaf driver over the limit one flavour faster.
set clock_slew_typical [dict create limit 60.0 margin 4.0]
# Hold that a path needs: the margin, and block_hold more where it starts or ends at a shard's pin
proc at_shard {pin} {
    set iterm [db_pin $pin]
    if {$iterm eq "NULL"} { return 0 }
    set master [[$iterm getInst] getMaster]
    return [expr {$master ne "NULL" && [$master isBlock] && [$master getName] eq "frd_shard"}]
}
proc hold_need {path_end margins} {
    if {[at_shard [get_property $path_end startpoint]] || [at_shard [get_property $path_end endpoint]]} {
        return [expr {[dict get $margins hold] + [dict get $margins block_hold]}]
    }
    return [dict get $margins hold]
}
# Clock drivers of the port registers earlier than the band, with their early registers
proc early_drivers {arrivals mean band} {
    set drivers [dict create]
    dict for {clock_pin arrival} $arrivals {
        if {$arrival >= $mean - $band} continue
        set iterm [db_pin [get_pins $clock_pin]]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend drivers [[$driver getInst] getName] $clock_pin
    }
    return $drivers
}
# A clock driver one flavour slower, in the database and the timer but not yet in the record: the
# original and new master, and its load pins' arrivals and worst slew at this corner after the swap;
# nothing if it has no slower flavour
proc try_slower_driver {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set name [[$inst getMaster] getName]
    set slower [dict create SL L L R]
    if {![dict exists $slower [flavour $name]]} { return {} }
    set other [with_flavour $name [dict get $slower [flavour $name]]]
    if {$other eq ""} { return {} }
    $inst swapMaster [[ord::get_db] findMaster $other]
    set net [[$inst findITerm [[eco_signal_mterm [$inst getMaster] OUTPUT] getName]] getNet]
    set slew 0.0
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [pin_of $iterm]]
        dict set loads [get_full_name $pin] [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [pin_slew $pin])}]
    }
    return [list $name $other $loads $slew]
}

if {[info exists ::env(FRD_ECO2_STEP)]} {
    set round2 [file normalize $out/$swap_name]
    switch $::env(FRD_ECO2_STEP) {
        swap_clock {
            # At SS first, then at FF with the SS swaps in; the FF session admits a swap only if
            # the SS arrival that the SS session wrote, plus the FF change scaled by the ratio of
            # the two corners' mean arrivals, stays in the band too.
            set corner $::env(FRD_CORNER)
            open_session $corner func $swap_db $swap_spef
            foreach file $::env(FRD_ECO_EDITS) { source $file }
            set ::eco_record [open $round2/swap_clock_$corner.tcl w]
            set slew_limit 0.0
            foreach pin [all_registers -clock_pins] {
                if {[db_pin $pin] ne "NULL"} { set slew_limit [expr {max($slew_limit, [pin_slew $pin])}] }
            }
            set arrivals [port_arrivals]
            set mean [mean_of $arrivals]
            if {$corner eq "fast"} {
                source $round2/clock_slow.tcl
                set ratio [expr {$slow_mean / $mean}]
            }
            set count 0
            for {set round 0} {$round < 2} {incr round} {
                set done 0
                dict for {driver pins} [early_drivers $arrivals $mean $clock_band] {
                    set tried [try_slower_driver $driver]
                    if {![llength $tried]} continue
                    lassign $tried name other loads slew
                    set latest [tcl::mathfunc::max {*}[dict values $loads]]
                    set reason ""
                    if {$latest > $mean + $clock_band} {
                        set reason [format "latest load %.1f ps" $latest]
                    } elseif {$slew > $slew_limit} {
                        set reason [format "slew %.1f ps" $slew]
                    } elseif {$corner eq "fast"} {
                        # The SS estimate of each port register of this driver
                        dict for {pin arrival} $loads {
                            if {![dict exists $slow_arrivals $pin] || ![dict exists $arrivals $pin]} continue
                            set estimate [expr {[dict get $slow_arrivals $pin] + $ratio * ($arrival - [dict get $arrivals $pin])}]
                            if {$estimate > $slow_mean + $clock_band} {
                                set reason [format "%s estimated at %.1f ps at SS" $pin $estimate]
                            }
                        }
                    }
                    if {$reason ne ""} {
                        [[ord::get_db_block] findInst $driver] swapMaster [[ord::get_db] findMaster $name]
                        puts [format "eco2: clock driver %s left as %s (%s against mean %.1f ps)" $driver $name $reason $mean]
                        continue
                    }
                    eco_log [list eco_swap $driver $other]
                    puts [format "eco2: clock driver %s to %s, loads %.1f to %.1f ps (mean %.1f ps), slew %.1f ps" $driver $other \
                        [tcl::mathfunc::min {*}[dict values $loads]] $latest $mean $slew]
                    dict for {pin arrival} $loads {
                        if {[dict exists $arrivals $pin]} { dict set arrivals $pin $arrival }
                    }
                    incr done
                }
                incr count $done
                if {!$done} break
            }
            close $::eco_record
            set ::eco_record ""
            set arrivals [port_arrivals]
            set mean [mean_of $arrivals]
            set worst 0.0
            dict for {pin arrival} $arrivals { set worst [expr {max($worst, abs($arrival - $mean))}] }
            puts [format "eco2: %d clock drivers one flavour slower at %s; port registers' mean %.1f ps, worst %.1f ps from it" \
                $count $corner $mean $worst]
            if {$corner eq "slow"} {
                set channel [open $round2/clock_slow.tcl w]
                puts $channel [list set slow_mean $mean]
                puts $channel [list set slow_arrivals $arrivals]
                close $channel
            }
        }
        swap_clock_typical {
            # The clock swaps of the SS and FF sessions at TT: each clock driver whose loads then
            # slew over the limit less its margin goes back to its master, and any other leaf
            # driver over it one flavour faster where none of its loads is a port register's clock
            open_session typical func $swap_db $swap_spef
            set block [ord::get_db_block]
            set before [dict create]
            foreach inst [$block getInsts] {
                if {[logic_cell $inst]} { dict set before [$inst getName] [[$inst getMaster] getName] }
            }
            foreach file $::env(FRD_ECO_EDITS) { source $file }
            set ::eco_record [open $round2/swap_clock_typical.tcl w]
            set limit [expr {[dict get $clock_slew_typical limit] - [dict get $clock_slew_typical margin]}]
            set port_clocks [dict create]
            foreach pin [port_register_clocks] { dict set port_clocks $pin 1 }
            set over [dict create]
            foreach pin [all_registers -clock_pins] {
                set iterm [db_pin $pin]
                if {$iterm eq "NULL" || [pin_slew $pin] <= $limit} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                dict lappend over [[$driver getInst] getName] [list [get_full_name $pin] [pin_slew $pin]]
            }
            set undone 0
            set faster 0
            dict for {driver pins} $over {
                set inst [$block findInst $driver]
                set name [[$inst getMaster] getName]
                set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
                if {[dict exists $before $driver] && [dict get $before $driver] ne $name} {
                    eco_swap $driver [dict get $before $driver]
                    puts [format "eco2: clock driver %s back to %s, %d loads to %.1f ps at TT as %s" $driver \
                        [dict get $before $driver] [llength $pins] $worst $name]
                    incr undone
                    continue
                }
                set ports [llength [lmap entry $pins {
                    if {![dict exists $port_clocks [lindex $entry 0]]} continue
                    set entry
                }]]
                set quicker [dict create R L L SL]
                if {$ports || ![dict exists $quicker [flavour $name]] || [with_flavour $name [dict get $quicker [flavour $name]]] eq ""} {
                    puts [format "eco2: clock driver %s left as %s, %d loads to %.1f ps at TT (%d port registers)" $driver $name \
                        [llength $pins] $worst $ports]
                    continue
                }
                eco_swap $driver [with_flavour $name [dict get $quicker [flavour $name]]]
                puts [format "eco2: clock driver %s one flavour faster, %d loads to %.1f ps at TT" $driver [llength $pins] $worst]
                incr faster
            }
            close $::eco_record
            set ::eco_record ""
            set worst 0.0
            foreach pin [all_registers -clock_pins] {
                if {[db_pin $pin] ne "NULL"} { set worst [expr {max($worst, [pin_slew $pin])}] }
            }
            puts [format "eco2: %d clock drivers over %.1f ps at TT, %d swaps undone, %d drivers faster; worst clock pin %.1f ps" \
                [dict size $over] $limit $undone $faster $worst]
        }
        swap_slow {
            open_session slow func $swap_db $swap_spef
            foreach file $::env(FRD_ECO_EDITS) { source $file }
            set ::eco_record [open $round2/swap_slow.tcl w]
            # Setup: the longest stages of paths under the margin to SLVT, a quarter off each
            set swaps 0
            for {set round 0} {$round < 6} {incr round} {
                set count 0
                foreach record [margin_ends max [dict get $margins setup]] {
                    lassign $record - - slack need stages
                    set missing [expr {$need - $slack}]
                    foreach stage $stages {
                        if {$missing <= 0} break
                        lassign $stage inst delay
                        if {![swappable $inst] || [flavour [[$inst getMaster] getName]] eq "SL"} continue
                        eco_swap [$inst getName] [with_flavour [[$inst getMaster] getName] SL]
                        incr count
                        set missing [expr {$missing - 0.25 * $delay}]
                    }
                }
                incr swaps $count
                puts "eco2: setup round $round, $count cells to SLVT"
                if {!$count} break
            }
            # Slew: drivers of nets with pins over the limit less the margin to SLVT
            set_max_transition [dict get $margins slew] [current_design]
            set drivers 0
            dict for {name net} [slew_violators] {
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
                if {![swappable $inst] || [flavour [[$inst getMaster] getName]] eq "SL"} continue
                eco_swap [$inst getName] [with_flavour [[$inst getMaster] getName] SL]
                incr drivers
            }
            puts "eco2: $swaps cells to SLVT for setup, $drivers slew drivers to SLVT"
            close $::eco_record
            # Setup slack at SS through each logic cell's output, for the hold step's slower swaps
            set ::eco_record ""
            set spare [dict create]
            foreach inst [[ord::get_db_block] getInsts] {
                if {![slower_swappable $inst]} continue
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    set slack [get_property [get_pins [pin_of $iterm]] slack_max]
                    if {$slack ne "INF" && $slack < 1e6} { dict set spare [$inst getName] $slack }
                }
            }
            set channel [open $round2/cell_spare.tcl w]
            puts $channel [list set cell_spare $spare]
            close $channel
        }
        swap_fast {
            # Hold: the longest stage of each path under the margin goes one flavour slower, if every
            # path through it keeps the spare setup slack at SS
            set mode $::env(FRD_MODE)
            open_session fast $mode $swap_db $swap_spef
            foreach file $::env(FRD_ECO_EDITS) { source $file }
            source $round2/cell_spare.tcl
            set ::eco_record [open $round2/swap_fast_$mode.tcl w]
            set slower {SL L L R}
            set count 0
            for {set round 0} {$round < 4} {incr round} {
                set done 0
                foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max [expr {[dict get $margins hold] + [dict get $margins block_hold]}]] {
                    if {[get_property $path_end slack] >= [hold_need $path_end $margins]} continue
                    foreach stage [path_stages $path_end] {
                        lassign $stage inst delay
                        set name [[$inst getMaster] getName]
                        if {![slower_swappable $inst] || ![dict exists $slower [flavour $name]]} continue
                        if {![dict exists $cell_spare [$inst getName]] || [dict get $cell_spare [$inst getName]] < [dict get $margins spare]} continue
                        eco_swap [$inst getName] [with_flavour $name [dict get $slower [flavour $name]]]
                        dict set cell_spare [$inst getName] 0.0
                        incr done
                        break
                    }
                }
                incr count $done
                puts "eco2: hold round $round in $mode, $done cells one flavour slower"
                if {!$done} break
            }
            close $::eco_record
            puts "eco2: $count cells one flavour slower for hold in $mode"
        }
    }
    exit
}

set started [clock seconds]
set round2 [file normalize $out/$swap_name]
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

if {$::eco2_mode eq "swaps"} {
    file delete -force $round2
    file mkdir $round2
    set times {}
    proc swap_session {name settings} {
        global times round2
        set begin [clock seconds]
        foreach {key value} $settings { set ::env($key) $value }
        set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(FRD_THREADS) $::round2_script >& $round2/$name.log} message]
        foreach {key value} $settings { unset ::env($key) }
        if {$failed} { error "eco2: session $name failed, log in $round2/$name.log: $message" }
        lappend times $name [expr {[clock seconds] - $begin}]
        puts "eco2: session $name done in [expr {[clock seconds] - $begin}] s"
    }
    set clock_files [list $round2/swap_clock_slow.tcl $round2/swap_clock_fast.tcl $round2/swap_clock_typical.tcl]
    swap_session swap_clock_slow [list FRD_ECO2_STEP swap_clock FRD_CORNER slow FRD_ECO_EDITS {}]
    swap_session swap_clock_fast [list FRD_ECO2_STEP swap_clock FRD_CORNER fast FRD_ECO_EDITS [lrange $clock_files 0 0]]
    swap_session swap_clock_typical [list FRD_ECO2_STEP swap_clock_typical FRD_ECO_EDITS [lrange $clock_files 0 1]]
    swap_session swap_slow [list FRD_ECO2_STEP swap_slow FRD_ECO_EDITS $clock_files]
    swap_session swap_fast_func [list FRD_ECO2_STEP swap_fast FRD_MODE func FRD_ECO_EDITS [concat $clock_files [list $round2/swap_slow.tcl]]]
    swap_session swap_fast_shift [list FRD_ECO2_STEP swap_fast FRD_MODE shift \
        FRD_ECO_EDITS [concat $clock_files [list $round2/swap_slow.tcl $round2/swap_fast_func.tcl]]]
    set edit_files [concat $clock_files [list $round2/swap_slow.tcl $round2/swap_fast_func.tcl $round2/swap_fast_shift.tcl]]
    # Swaps keep footprints, places and wires: the database takes them as they are
    set begin [clock seconds]
    open_session slow func $swap_db
    set swapped 0
    foreach file $edit_files {
        set channel [open $file]
        incr swapped [llength [lsearch -all -regexp [split [read $channel] \n] {^eco_swap}]]
        close $channel
        source $file
    }
    write_db $out/$swap_name.odb
    set counts [dict create added 0 swapped $swapped resized 0 moved 0 removed 0 nets 0 markers 0 attempts 0]
    lappend times write [expr {[clock seconds] - $begin}]
} else {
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
}

# The result on its own extraction
round_session extract_$swap_name . [list FRD_ECO_STEP extract FRD_ECO_DB $out/$swap_name.odb FRD_ECO_SPEF $round2/$swap_name.spef]
round_session after_slow_func . [list FRD_ECO_STEP measure FRD_CORNER slow FRD_MODE func FRD_ECO_DB $out/$swap_name.odb \
    FRD_ECO_SPEF $round2/$swap_name.spef FRD_ECO_REPORT ${swap_name}_after_slow_func]
foreach mode {func shift} {
    round_session after_fast_$mode . [list FRD_ECO_STEP measure FRD_CORNER fast FRD_MODE $mode FRD_ECO_DB $out/$swap_name.odb \
        FRD_ECO_SPEF $round2/$swap_name.spef FRD_ECO_REPORT ${swap_name}_after_fast_$mode]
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
set report [open $out/reports/$swap_name.rpt w]
puts $report "Timing ECO of $level, [dict get $swap_rounds $swap_name] round, $swap_from.odb to $swap_name.odb"
puts $report ""
puts $report [format "%-34s %8s" "cells" "count"]
foreach {label key} {"router runs" attempts "added (hold buffers)" added "Vt swapped" swapped "resized" resized "moved" moved "removed" removed "nets routed again" nets "router markers at the end" markers} {
    puts $report [format "%-34s %8d" $label [dict get $counts $key]]
}
if {$::eco2_mode eq "swaps"} {
    foreach {label files} [list "of them, clock drivers slower" [lrange $clock_files 0 1] \
        "of them, clock drivers at TT" [lrange $clock_files 2 2]] {
        set clock_swaps 0
        foreach file $files {
            set channel [open $file]
            incr clock_swaps [llength [lsearch -all -regexp [split [read $channel] \n] {^eco_swap}]]
            close $channel
        }
        puts $report [format "%-34s %8d" $label $clock_swaps]
    }
}
puts $report ""
puts $report [format "%-34s %8s %8s" "slack (ps), extracted" before after]
foreach {label name key} {"setup, SS, func" slow_func wns "hold, SS, func" slow_func hold_wns "hold, FF, func" fast_func hold_wns "hold, FF, shift" fast_shift hold_wns "pins over the slew limit, SS" slow_func slew_pins} {
    puts $report [format "%-34s %8s %8s" $label [summary ${swap_from}_after_$name $key] [summary ${swap_name}_after_$name $key]]
}
puts $report ""
puts $report [format "%-34s %8s" "session" "seconds"]
foreach {name seconds} $times {
    puts $report [format "%-34s %8d" $name $seconds]
}
puts $report [format "%-34s %8d" "whole stage" [expr {[clock seconds] - $started}]]
close $report
puts [read [open $out/reports/$swap_name.rpt]]
if {[dict get $counts markers]} {
    error "$swap_name: [dict get $counts markers] router markers left, see $out/reports/$swap_name.drc.rpt"
}
