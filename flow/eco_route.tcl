# Edits, placement and routing of an ECO on a routed database, at either level

# Edits
# Each edit is applied at once and, while ::eco_record is an open channel, written there as a
# command, so that the edits of one session can be replayed on the routed database by another.
set ::eco_record ""

proc eco_log {command} {
    if {$::eco_record ne ""} {
        puts $::eco_record $command
        flush $::eco_record
    }
}

proc eco_swap {inst_name master_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $inst_name to $master_name"
    }
    $inst swapMaster $master
    eco_log [list eco_swap $inst_name $master_name]
}

proc eco_signal_mterm {master io_type} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} {
            return $mterm
        }
    }
    error "eco: [$master getName] has no $io_type signal pin"
}

# Clock nets whose loads an edit changed, old and new; their parasitics are not in the SPEF that
# the ECO's sessions read
set ::eco_clock_nets {}

# A buffer between a net and some of its load pins, which then hang on a net of their own
proc eco_insert_buffer {buffer_name net_name master_name load_pins x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    foreach pin $load_pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $pin" }
        lappend loads $iterm
    }
    set source [[lindex $loads 0] getNet]
    foreach iterm $loads {
        if {[$iterm getNet] ne $source} { error "eco: $load_pins are not on one net" }
    }

    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    if {[$source getSigType] eq "CLOCK"} {
        $net setSigType CLOCK
        lappend ::eco_clock_nets [$source getName] $net_name
    }
    [$buffer findITerm [[eco_signal_mterm $master INPUT] getName]] connect $source
    [$buffer findITerm [[eco_signal_mterm $master OUTPUT] getName]] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    eco_log [list eco_insert_buffer $buffer_name $net_name $master_name $load_pins $x $y]
}

# A copy of a clock buffer beside its own, on the same input net, that takes some of its load pins;
# the pins keep as many buffers ahead of them as before
proc eco_clone_driver {clone_name net_name driver_name load_pins x y} {
    set block [ord::get_db_block]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} { error "eco: no cell $driver_name" }
    set master [$driver getMaster]
    set input [[$driver findITerm [[eco_signal_mterm $master INPUT] getName]] getNet]
    set output [[$driver findITerm [[eco_signal_mterm $master OUTPUT] getName]] getNet]
    set loads {}
    foreach pin $load_pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $output} { error "eco: $pin is no load of $driver_name" }
        lappend loads $iterm
    }
    set clone [odb::dbInst_create $block $master $clone_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType [$output getSigType]
    lappend ::eco_clock_nets [$output getName] $net_name
    [$clone findITerm [[eco_signal_mterm $master INPUT] getName]] connect $input
    [$clone findITerm [[eco_signal_mterm $master OUTPUT] getName]] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    eco_log [list eco_clone_driver $clone_name $net_name $driver_name $load_pins $x $y]
}

# Passes of the first detailed route; markers that are left after them are taken up by rounds
# on the nets at them
set ::eco_first_iterations 64

# How the ECO routes (eco_route):
# - session: the changed nets among the other nets' wires, in the ECO's own session
#   (eco_route_in_session). In the top's timing ECO of run closure-4 (604 cells and 77 clock
#   buffers added, 1,159 nets) the router read 749 markers from its fifth pass to its 64th, between
#   the changed nets and wires of untouched nets (the fabric bus, clock leaves) in the spine, as it
#   had read 463 on the shard's functional ECO.
# - held: the changed nets with every other net held as special wires, in sessions of their own
#   (eco_route_held). It ends with no router marker, but the router checks no corner spacing
#   against the held wires: sign-off read 183 corner-spacing pairs on the top (run closure-4) and
#   751 on the shard's functional ECO (run eco-functional-3), each a rerouted wire against a held
#   one, with as many M2.S.6 and M3.S.6 corner errors in the GDS.
# - all: every signal net loses its wires and routes again from its guides in the ECO's session
#   (eco_route_all). Placement, cells and the guides of untouched nets stay; the router then
#   checks every pair of wires, as in the route stage, whose routes pass sign-off's routing check.
#   It takes as long as the route stage's detailed route (77 min for the shard, 127 min for the top
#   on eight threads, run closure-4).
set ::eco_route_mode all

# Last router pass of each held run. The router's seventh pass ("stubborn tiles") took the held
# route from 17 to over 42 GB on the top (run closure-4, stopped by the kernel) and from 14 to
# 22 GB on the shard, where the markers stood at 59 from the sixth pass on; so each run ends
# after its sixth pass, and the next run on the nets at the markers takes them further.
set ::eco_held_iterations 5

# Nets with wires on the pin layers over a new or resized cell are routed again in the first held
# run. Held, they kept the router from seeing its pin vias and their corners against them: the
# functional ECO of run eco-functional-3 came out with three shorts at new cells and 143
# corner-spacing pairs, all at new cells' pins, that no held run had reported.
set ::eco_held_over_cells 1

# Cells within this distance of a new or resized cell give up their nets' wires too (um); 0 takes
# only the changed nets, and pins that the router then cannot reach are cleared as it reports them
set ::eco_neighbour_reach 1.0

# Pins at which the router stopped on an earlier run of the same database (DRT-1231); their nets
# lose their wires before the first route
set ::eco_clear_pins {}

# Cells that carry no logic
proc eco_filler {master} {
    return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc eco_footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "" base
    return $base
}

# Pins of a net with their shapes, to tell the nets whose connections or pins have changed
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Start of an ECO
# The filler is noted and taken out, the cells and nets of the routed database are recorded, and
# global routing starts to follow the edits that come next.
proc eco_begin {} {
    set block [ord::get_db_block]
    set ::eco_fill {}
    set ::eco_cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[eco_filler $master]} {
            lappend ::eco_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            continue
        }
        dict set ::eco_cells [$inst getName] [list [eco_footprint $master] [$master getName] {*}[$inst getLocation]]
    }
    set ::eco_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::eco_nets [$net getName] [eco_net_pins $net]
    }
    puts "eco: [llength $::eco_fill] filler cells taken out, [dict size $::eco_cells] cells and [dict size $::eco_nets] nets recorded"
    global_route -start_incremental
}

# Placement, routing and fill after the edits; returns the counts for the report
proc eco_finish {name} {
    global out
    set counts [eco_place $name]
    return [eco_route_in_session $name $counts]
}

# Placement of new and resized cells, the changed nets' wires taken out, incremental global
# route and fill; returns the counts so far, the changed nets in ::eco_rerouted
proc eco_place {name} {
    global out
    set block [ord::get_db_block]
    set counts [dict create added 0 swapped 0 resized 0 moved 0 removed 0 nets 0 markers 0 attempts 0]

    # New and resized cells
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $::eco_cells [$inst getName]]} {
            dict incr counts added
            lappend free $inst
        } elseif {[lindex [dict get $::eco_cells [$inst getName]] 0] ne [eco_footprint $master]} {
            dict incr counts resized
            lappend free $inst
        } elseif {[lindex [dict get $::eco_cells [$inst getName]] 1] ne [$master getName]} {
            dict incr counts swapped
        }
    }
    dict for {inst_name record} $::eco_cells {
        if {[$block findInst $inst_name] eq "NULL"} { dict incr counts removed }
    }

    # Only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set begin [clock seconds]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {inst_name record} $::eco_cells {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst getLocation] ne [lrange $record 2 3]} { dict incr counts moved }
    }

    # Nets of the cells beside a new or resized cell lose their wires as well. The new cell's pins
    # need access points that those wires may cover, and the router otherwise stops on them
    # (DRT-1231) or leaves shorts that it does not mend.
    set reach [ord::microns_to_dbu $::eco_neighbour_reach]
    set beside {}
    set boxes [lmap inst $free {$inst getBBox}]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $free $inst] >= 0 || [eco_filler [$inst getMaster]]} continue
        set box [$inst getBBox]
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] + $reach && [$box xMax] > [$other xMin] - $reach &&
                [$box yMin] < [$other yMax] + $reach && [$box yMax] > [$other yMin] - $reach} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set beside [[$iterm getNet] getName] 1 }
                }
                break
            }
        }
    }

    # Nets whose pins changed or moved lose their wires
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set net_name [$net getName]
        if {[dict exists $::eco_nets $net_name] && [dict get $::eco_nets $net_name] eq [eco_net_pins $net]
            && ![dict exists $beside $net_name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $net_name
    }
    foreach pin $::eco_clear_pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no pin $pin to clear" }
        set net [$iterm getNet]
        if {[lsearch -exact $rerouted [$net getName]] >= 0} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
    }
    dict set counts nets [llength $rerouted]
    puts "eco: placement in [expr {[clock seconds] - $begin}] s, [llength $rerouted] nets lose their wires"
    set list [open $out/reports/$name.nets.rpt w]
    puts $list [join $rerouted \n]
    close $list
    set begin [clock seconds]
    global_route -end_incremental -congestion_report_file $out/reports/$name.congestion.rpt
    puts "eco: incremental global route in [expr {[clock seconds] - $begin}] s"

    # Filler again
    # filler_placement fills every free site and ignores filler already placed, so the filler
    # cannot be put back and topped up. Placed afresh, it comes out as before wherever the cells
    # around a gap are unchanged.
    set fillers {}
    foreach vt {R L SL} {
        lappend fillers DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    set before [dict create]
    foreach fill $::eco_fill {
        dict set before [lindex $fill 0] [lrange $fill 1 end]
    }
    set filled 0
    set same 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![eco_filler $master]} continue
        incr filled
        set name_now [$inst getName]
        if {[dict exists $before $name_now] && [dict get $before $name_now] eq [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} {
            incr same
        }
    }
    puts "eco: $filled filler cells, $same of them as before, of [llength $::eco_fill] before"
    dict set counts fill_same $same
    dict set counts fill_before [llength $::eco_fill]
    check_placement -verbose
    global_connect
    set ::eco_rerouted $rerouted
    set ::eco_free_cells [lmap inst $free {$inst getName}]
    return $counts
}

# Detailed route of the changed nets in this session, with the others' wires in place
proc eco_route_in_session {name counts} {
    global out
    set block [ord::get_db_block]

    # Detailed route of the changed nets, with the others' wires in place
    # The router can stop with DRT-1231 on pins of nets that were not touched, because a routed
    # pin gets no access point of its own. Those nets lose their wires too, and it runs again.
    set drc $out/reports/$name.drc.rpt
    set begin [clock seconds]
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        dict incr counts attempts
        set failed [catch {detailed_route -output_drc $drc -droute_end_iter $::eco_first_iterations -or_seed 1 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set cleared {}
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend cleared [$net getName]
            }
        }
        if {![llength $cleared] || $attempt >= 3} {
            error "eco: detailed route failed: $message"
        }
        puts "eco: router stopped on pins without access, wires of [llength $cleared] more nets taken out: $cleared"
        dict incr counts nets [llength $cleared]
    }
    puts "eco: detailed route in [expr {[clock seconds] - $begin}] s"
    set markers [eco_markers $drc]

    # Markers that the router leaves after its passes sit between wires that it keeps. Every
    # signal net at a marker loses its wires, and those nets are routed again, twice at most.
    for {set round 1} {$markers && $round <= 2} {incr round} {
        set report [open $drc]
        set text [read $report]
        close $report
        set cleared {}
        global_route -start_incremental
        foreach {- net_name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $net_name]] }
            if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $cleared $net_name] >= 0} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend cleared $net_name
        }
        global_route -end_incremental
        puts "eco: $markers markers, round $round takes the wires of [llength $cleared] nets at them out"
        dict incr counts nets [llength $cleared]
        set begin [clock seconds]
        dict incr counts attempts
        detailed_route -output_drc $drc -droute_end_iter 64 -or_seed 1 -verbose 1
        set markers [eco_markers $drc]
        puts "eco: round $round of detailed route in [expr {[clock seconds] - $begin}] s, $markers markers"
    }
    dict set counts markers $markers
    return $counts
}

# Detailed route after eco_place in the mode of ::eco_route_mode; the routed database is written to
# $routed. Returns the counts with the markers at the end.
proc eco_route {name counts folder routed} {
    switch $::eco_route_mode {
        held {
            return [eco_route_held $name $counts $folder $routed]
        }
        session {
            set counts [eco_route_in_session $name $counts]
        }
        all {
            set counts [eco_route_all $name $counts]
        }
        default {
            error "eco: no route mode $::eco_route_mode"
        }
    }
    write_db $routed
    return $counts
}

# Detailed route of every signal net from its guides
# The changed nets have new guides from the incremental global route of eco_place, the others keep
# those of the route stage.
proc eco_route_all {name counts} {
    global out
    set block [ord::get_db_block]
    set cleared 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { incr unguided }
    }
    puts "eco: every signal net routes again, $cleared nets lose their wires, $unguided nets of two pins or more have no guide"
    dict set counts nets $cleared
    set drc $out/reports/$name.drc.rpt
    set begin [clock seconds]
    dict incr counts attempts
    detailed_route -output_drc $drc -droute_end_iter 64 -or_seed 1 -verbose 1
    set markers [eco_markers $drc]
    puts "eco: detailed route of every net in [expr {[clock seconds] - $begin}] s, $markers markers"
    dict set counts markers $markers
    return $counts
}

# Detailed route of the changed nets in a session of its own (scripts/eco_held_route.py) in which
# every other signal net is held as special wires, so that the router cannot move them; the
# routed database is written to $routed, the runs' files to $folder. Markers that a run leaves
# give the nets for the next run on its result, five more runs at most. Returns the counts with
# the markers at the end.
proc eco_route_held {name counts folder routed} {
    global out
    file mkdir $folder
    write_db $folder/placed.odb
    foreach {file names} [list held_nets.txt $::eco_rerouted held_cells.txt $::eco_free_cells] {
        set list [open $folder/$file w]
        puts $list [join $names \n]
        close $list
    }
    set drc $out/reports/$name.drc.rpt
    set input $folder/placed.odb
    set nets $folder/held_nets.txt
    file delete -force $routed
    dict set counts attempts 0
    dict set counts released 0
    for {set run 0} {$run <= 5} {incr run} {
        set begin [clock seconds]
        set result $folder/held_result_$run.txt
        set next $folder/held_next_$run.txt
        set output $folder/held_$run.odb
        file delete -force $drc $result $next $output
        set environment [list FRD_HELD_IN=$input FRD_HELD_NETS=$nets FRD_HELD_ECO_NETS=$folder/held_nets.txt \
                             FRD_HELD_CELLS=$folder/held_cells.txt FRD_HELD_OUT=$output FRD_HELD_DRC=$drc \
                             FRD_HELD_RESULT=$result FRD_HELD_NEXT=$next FRD_HELD_ITERATIONS=$::eco_held_iterations \
                             FRD_HELD_CLOCKS=[expr {$run >= 2}] FRD_HELD_OVER_CELLS=[expr {$run == 0 && $::eco_held_over_cells}]]
        set log $folder/held_route_$run.log
        if {[catch {exec env {*}$environment openroad -python -no_init -no_splash scripts/eco_held_route.py >& $log} message]
            || ![file exists $result] || ![file exists $output]} {
            error "eco: the held route failed, log in $log: $message"
        }
        set values [dict create]
        set channel [open $result]
        foreach line [split [string trim [read $channel]] \n] {
            dict set values [lindex $line 0] [lindex $line 1]
        }
        close $channel
        dict incr counts attempts
        dict incr counts released [dict get $values released]
        dict set counts markers [dict get $values markers]
        if {$run > 0} {
            set channel [open $nets]
            dict incr counts nets [llength [split [string trim [read $channel]] \n]]
            close $channel
        }
        dict incr counts nets [dict get $values released]
        puts "eco: held route run $run in [expr {[clock seconds] - $begin}] s, [dict get $values markers] markers,\
              [dict get $values next] nets at them, log in $log"
        set input $output
        set nets $next
        if {![dict get $values markers] || ![dict get $values next]} break
    }
    file copy -force $input $routed
    return $counts
}

proc eco_markers {drc} {
    set markers 0
    if {[file exists $drc]} {
        set report [open $drc]
        foreach line [split [read $report] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr markers }
        }
        close $report
    }
    return $markers
}
