# Timing ECO on the routed database, at either level
source flow/common.tcl
source flow/eco_route.tcl
# A functional ECO on the shard read 9,936 router markers after its first pass with the neighbours'
# nets cleared (4,492 nets for 150 cells), so the timing ECO clears only the nets that changed
set ::eco_neighbour_reach 0.0

# The top's first ECO route stopped in its third pass on this pin of a net that it had not touched
set ::eco_clear_pins [dict get {frd_shard {} frd_top {{u_config/accepted_count\[2\]$_SDFF_PP0_/SI}}} $level]
set script [info script]
set eco $out/eco
file mkdir $eco
set step [expr {[info exists ::env(FRD_ECO_STEP)] ? $::env(FRD_ECO_STEP) : "stage"}]

# One corner and one mode a session, as sign-off times them, since with both corners loaded a
# divided clock takes the slow corner's latency at the fast one too
# The SDC goes in after the parasitics, since the port budgets count from a reference pin that it
# picks at the mean clock arrival when it is read. Read before the SPEF, it picked another pin, and
# the ingress inputs' hold at FF read 16 ps better than at sign-off.
proc open_session {corner mode database {spef ""}} {
    read_views [list $corner]
    read_db $database
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_constraints $mode
    # Sign-off times the scan inputs' paths in both modes, and the registers behind every clock
    # gate. The sessions did neither until run closure-5: in func the checks at SI were disabled,
    # and in shift, with scan_en held at 1, OpenSTA passes no rising edge through a clock gate whose
    # SE is 1, which left the gated registers untimed. The tap registers' scan inputs then read
    # +2.7 ps or better here and -21.4 ps at sign-off (run closure-4). In shift the constant now
    # holds the scan flops' SE pins, and the clock gates' SE stays free; both modes then read the
    # sign-off's worst hold path on the closure-4 database to 0.1 ps.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDFH*"] -filter "name==SE"]
    }
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc on_clock {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# The instance pin behind a timing pin, or NULL at a port
proc db_pin {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq ""} { return NULL }
    return $iterm
}

proc pin_name {pin} {
    set iterm [db_pin $pin]
    if {$iterm eq "NULL"} { return [get_full_name $pin] }
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net and driver of each cell pin over its slew limit
# The shards' pins and the ports carry no limit at sign-off, so they are left out here too.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set found [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] || [dict exists $found $name]} continue
        # A shard's pin keeps its bus index unescaped
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} { set pin [get_pins -quiet $name] }
        if {![llength $pin]} {
            if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "eco: no pin or port $name" }
            continue
        }
        set iterm [db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict set found $name [$iterm getNet]
    }
    return $found
}

# Cells of a path with the delay of their own stage, worst first
proc path_stages {path_end} {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set iterm [db_pin [get_property $point pin]]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && $previous ne ""} {
            lappend stages [list [$iterm getInst] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

# Loads of a clock net in groups of at most `most` pins within `reach` of the group's first pin,
# the farthest from the driver first
proc clock_groups {loads driver_x driver_y most reach} {
    set sorted {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        lappend sorted [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set sorted [lsort -integer -decreasing -index 1 $sorted]
    set groups {}
    while {[llength $sorted]} {
        lassign [lindex $sorted 0] - - seed_x seed_y
        set near {}
        foreach entry $sorted {
            lassign $entry iterm - x y
            lappend near [list $iterm [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
        }
        set members {}
        foreach entry [lsort -integer -index 1 $near] {
            lassign $entry iterm distance
            if {[llength $members] >= $most || $distance > $reach} break
            lappend members $iterm
        }
        lappend groups $members
        set taken [dict create]
        foreach iterm $members { dict set taken $iterm 1 }
        set rest {}
        foreach entry $sorted {
            if {![dict exists $taken [lindex $entry 0]]} { lappend rest $entry }
        }
        set sorted $rest
    }
    return $groups
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc pin_of {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins whose registers an input port reaches or that reach an output port with no
# register between, with the level's interfaces as the project's port register check counts them
proc port_register_clocks {} {
    global level
    set found [dict create]
    foreach pattern [dict get {frd_shard {req_* iss_* cpl_* cfg_*} frd_top {ing* dsp* cpl*}} $level] {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set ends [get_fanout -from $port -endpoints_only -flat]
            } else {
                set ends [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $ends {
                set inst [get_cells -of_objects $pin]
                if {[string match ICG* [get_property $inst ref_name]]} continue
                foreach clock [get_pins -quiet -of_objects $inst -filter "is_clock"] {
                    dict set found [get_full_name $clock] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Margins beyond the level's own
# Flat timing counts the top's port budgets from the mean clock arrival over the whole hierarchy,
# which the shards' registers put 40 ps later at SS than the top's own mean (run closure-3a): an
# input path that kept 30.7 ps at the top read -9.6 ps flat. Paths from the top's inputs keep that
# much more for setup.
# The shard's timing model is nominal: its setup and hold constraints at the data pins leave out the
# shard's own 5% derates on its clock tree (about 140 ps at FF) and input paths, which the flat path
# into shard 7 counts (about 10 ps at cpl_valid[3]). Paths into the shards' data pins keep 10 ps more.
set ::input_setup_extra [dict get {frd_shard 0.0 frd_top 40.0} $level]
set ::block_pin_extra [dict get {frd_shard 0.0 frd_top 10.0} $level]
# The clock steps' new nets have no parasitics in the sessions that repair hold after them, and the
# old nets whose loads they took keep their old ones. After routing, hold in shift mode at FF read
# up to 11.6 ps worse than those sessions had at registers on such nets (-7.6 ps at
# u_config/accepted_count[19], behind a new clock buffer; run closure-3), so a path that starts or
# ends at one keeps 15 ps more hold.
set ::clock_net_hold_extra 15.0

# Data input pins of the hardened blocks (the shards at the top)
proc block_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "frd_shard"} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# Endpoints under their margins, for setup (max) or hold (min), as records {name pin slack margin
# stages}, worst path each. A path end of OpenSTA is gone once the next search starts, so each
# search's ends are read at once.
proc margin_ends {side margin {count 10000}} {
    set searches [list {} $margin]
    if {$side eq "max" && $::input_setup_extra > 0} {
        lappend searches [list -from [all_inputs]] [expr {$margin + $::input_setup_extra}]
    }
    if {$::block_pin_extra > 0} {
        lappend searches [list -to [block_input_pins]] [expr {$margin + $::block_pin_extra}]
    }
    if {$side eq "min" && [llength $::eco_clock_nets]} {
        lappend searches {} [expr {$margin + $::clock_net_hold_extra}]
    }
    set records [dict create]
    foreach {range limit} $searches {
        foreach path_end [find_timing_paths {*}$range -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max $limit] {
            set pin [get_property $path_end endpoint]
            set name [pin_name $pin]
            if {[dict exists $records $name]} continue
            set slack [get_property $path_end slack]
            set need [path_margin $path_end $side $margin]
            if {$slack >= $need} continue
            set stages [expr {$side eq "max" ? [path_stages $path_end] : {}}]
            dict set records $name [list $name $pin $slack $need $stages]
        }
    }
    return [dict values $records]
}

proc path_margin {path_end side margin} {
    set extra 0.0
    if {$side eq "max" && [[get_property $path_end startpoint] is_top_level_port]} { set extra $::input_setup_extra }
    set iterm [db_pin [get_property $path_end endpoint]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] eq "frd_shard"} {
        set extra [expr {max($extra, $::block_pin_extra)}]
    }
    if {$side eq "min" && [llength $::eco_clock_nets]} {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
            set net [register_clock_net [db_pin $pin]]
            if {$net ne "" && [lsearch -exact $::eco_clock_nets $net] >= 0} {
                set extra [expr {max($extra, $::clock_net_hold_extra)}]
            }
        }
    }
    return [expr {$margin + $extra}]
}

# The clock net of the register that a pin belongs to, or nothing
proc register_clock_net {iterm} {
    if {$iterm eq "NULL"} { return "" }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    return [[$clock getNet] getName]
}

# A buffer tree under a driver: the loads in groups of at most 12 within 20 um; the group nearest
# to the driver stays on it, and each other group gets a buffer of its own at its centre, driven by
# the driver's net. Copies of the driver on its input net (run closure-6's first try) loaded that
# net along the whole tap: u_tap7's AND4x1 ahead of four select buffers then drove 34 fF at 424 ps,
# and 31 pins read up to 400 ps after the route, against 12 before. A buffer ahead of the far
# groups costs those loads one stage, which the second round's swaps can give back.
proc split_driver {net inst prefix count_var} {
    upvar $count_var count
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    lassign [$driver getAvgXY] - dx dy
    set groups [clock_groups $loads $dx $dy 12 [ord::microns_to_dbu 20.0]]
    set nearest -1
    set best 1e18
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [centre [lindex $groups $i]] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best} {
            set best $distance
            set nearest $i
        }
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
        if {$i == $nearest} continue
        set group [lindex $groups $i]
        lassign [centre $group] x y
        eco_insert_buffer ${prefix}_$count ${prefix}_net_$count BUFx4f_ASAP7_75t_SL [lmap iterm $group {pin_of $iterm}] $x $y
        incr count
    }
    puts "eco: slew net [$net getName], [llength $loads] loads in [llength $groups] groups, [expr {[llength $groups] - 1}] buffers"
}

switch $step {
    extract {
        # Parasitics of the routed wires, into a file
        # OpenRCX rewrites every wire it extracts and drops the router's patches, so this session
        # writes no database. In the same session its annotation also read 24 ps more setup slack
        # at SS than the SPEF it wrote, so every session that times reads the SPEF.
        open_session slow func $::env(FRD_ECO_DB)
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FRD_ECO_SPEF)
    }

    measure {
        # Slack of a database, at one corner in one mode
        open_session $::env(FRD_CORNER) $::env(FRD_MODE) $::env(FRD_ECO_DB) $::env(FRD_ECO_SPEF)
        report_stage $::env(FRD_ECO_REPORT)
        set summary [open $out/reports/$::env(FRD_ECO_REPORT).summary.rpt a]
        puts $summary "slew_pins [dict size [slew_violators]]"
        close $summary
    }

    clock_skew {
        # Port registers on clock branches that come early
        # The tree builder gave a few small leaves of the completion lanes' valid registers 36 ps
        # less insertion delay than the mean over the port registers at SS (run closure-2), against
        # the 30 ps of the plan. Pins of a net that are over 15 ps early go behind a clock buffer of
        # their own at their centre, which adds about 15 ps at SS.
        open_session slow func $out/route.odb $eco/route.spef
        set block [ord::get_db_block]
        set ::eco_record [open $eco/clock_skew.tcl w]
        # At 20 ps the ingress lanes' registers that were 17.3 ps early at SS kept no buffer, and read
        # 31.2 ps early at FF (u_ingress1/second_valid, run closure-4), where the branches' delays
        # differ more; 15 ps at SS covers both corners.
        set early_limit 15.0
        set delay_buffer BUFx4_ASAP7_75t_L
        set arrivals [dict create]
        set sum 0.0
        foreach name [port_register_clocks] {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            dict set arrivals $name $arrival
            set sum [expr {$sum + $arrival}]
        }
        set mean [expr {$sum / max(1, [dict size $arrivals])}]
        set nets [dict create]
        dict for {name arrival} $arrivals {
            if {$arrival >= $mean - $early_limit} continue
            set iterm [db_pin [get_pins $name]]
            dict lappend nets [[$iterm getNet] getName] $iterm
            puts [format "eco: port register clock %s at %.1f ps, mean %.1f ps" $name $arrival $mean]
        }
        set count 0
        dict for {net_name loads} $nets {
            # Every register pin of that net that is as early goes along
            set net [$block findNet $net_name]
            set group {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
                set arrival [get_property [get_pins [pin_of $iterm]] arrival_max_rise]
                if {$arrival < $mean - $early_limit} { lappend group [pin_of $iterm] }
            }
            lassign [centre $loads] x y
            eco_insert_buffer eco_clock_delay_$count eco_clock_delay_net_$count $delay_buffer $group $x $y
            incr count
        }
        close $::eco_record
        puts [format "eco: %d port register clocks, mean %.1f ps at SS; %d clock buffers in front of early ones" \
            [dict size $arrivals] $mean $count]
    }

    clock_slew {
        # Clock slew at TT
        # Register leaves whose far pins read over 60 ps at TT on the routed parasitics (86.4 ps at
        # sign-off, run closure-2) had passed the tree stage's check on placement estimates. Their
        # loads are taken in groups of at most 16 pins within 15 um, and each group but the one
        # nearest the driver gets a copy of the driver on the same input net, at its centre, so
        # that no register waits on one more buffer.
        open_session typical func $out/route.odb $eco/route.spef
        set block [ord::get_db_block]
        foreach edits $::env(FRD_ECO_EDITS) {
            source $edits
        }
        set ::eco_record [open $eco/clock_slew.tcl w]
        set slew_limit 60.0
        set slew_margin 10.0
        set most 16
        set reach [ord::microns_to_dbu 15.0]
        set nets [dict create]
        foreach pin [all_registers -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
            if {$slew <= $slew_limit - $slew_margin} continue
            set iterm [db_pin $pin]
            if {$iterm eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] 1
            puts [format "eco: clock pin %s at %.1f ps" [pin_name $pin] $slew]
        }
        set count 0
        foreach net_name [dict keys $nets] {
            set net [$block findNet $net_name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                puts "eco: clock net $net_name has no buffer for a driver, left as it is"
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} { lappend loads $iterm }
            }
            lassign [$driver getAvgXY] - dx dy
            set groups [clock_groups $loads $dx $dy $most $reach]
            # The group nearest the driver stays on it
            set nearest -1
            set best 1e18
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [centre [lindex $groups $i]] x y
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $i
                }
            }
            for {set i 0} {$i < [llength $groups]} {incr i} {
                if {$i == $nearest} continue
                set group [lindex $groups $i]
                lassign [centre $group] x y
                eco_clone_driver eco_clock_split_$count eco_clock_split_net_$count [[$driver getInst] getName] \
                    [lmap iterm $group {pin_of $iterm}] $x $y
                incr count
            }
            puts "eco: clock net $net_name, [llength $loads] loads in [llength $groups] groups"
        }
        close $::eco_record
        puts "eco: [dict size $nets] clock nets over [format %.0f [expr {$slew_limit - $slew_margin}]] ps at TT, $count driver copies"
    }

    setup {
        open_session slow func $out/route.odb $eco/route.spef
        foreach edits $::env(FRD_ECO_EDITS) {
            source $edits
        }
        set block [ord::get_db_block]
        set ::eco_record [open $eco/setup.tcl w]

        # SLVT budget
        set slvt_limit 0.25
        set cells 0
        set slvt 0
        foreach inst [$block getInsts] {
            if {![logic_cell $inst]} continue
            incr cells
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
        }

        # Vt swaps to SLVT, worst stages first
        # Each path swaps only its longest stages, until the estimated gain covers what it lacks
        # of the margin; a swap to SLVT takes about a quarter off a stage at SS.
        # The top's ECO routes every signal net again (::eco_route_mode all), which moves slack either
        # way, so the top keeps more; the shard's ECO makes no edit and keeps its sign-off database.
        # Between the edits' estimate and the routed extraction of run closure-5, setup moved by up
        # to 13.6 ps and hold by up to 12.5 ps, past the margins of 10 and 8 ps that it had.
        set setup_margin [dict get {frd_shard 5.0 frd_top 14.0} $level]
        set swap_gain 0.25
        set swaps 0
        for {set round 0} {$round < 8} {incr round} {
            set ends [margin_ends max $setup_margin]
            set count 0
            foreach record $ends {
                lassign $record - - slack need stages
                set missing [expr {$need - $slack}]
                foreach stage $stages {
                    if {$missing <= 0} break
                    lassign $stage inst delay
                    set name [[$inst getMaster] getName]
                    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL faster]} continue
                    if {[on_clock $inst] || [[ord::get_db] findMaster $faster] eq "NULL"} continue
                    if {($slvt + 1.0) / $cells >= $slvt_limit} break
                    eco_swap [$inst getName] $faster
                    incr slvt
                    incr count
                    set missing [expr {$missing - $swap_gain * $delay}]
                }
            }
            incr swaps $count
            puts "eco: setup round $round, [llength $ends] endpoints under $setup_margin ps, $count cells to SLVT"
            if {!$count} break
        }

        # Sizing where the swaps were not enough
        # The longest stage of each path that still misses takes the next drive strength.
        set sizes 0
        for {set round 0} {$round < 3} {incr round} {
            set ends [margin_ends max $setup_margin]
            set sized {}
            foreach record $ends {
                foreach stage [lindex $record 4] {
                    set inst [lindex $stage 0]
                    if {[lsearch -exact $sized $inst] >= 0 || [on_clock $inst]} continue
                    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base drive variant vt]} continue
                    set larger ""
                    foreach candidate {2 3 4 5 6 8 10 12 16} {
                        if {$candidate <= $drive} continue
                        foreach suffix [list $variant [expr {$variant eq "" ? "f" : ""}]] {
                            set master [[ord::get_db] findMaster ${base}x$candidate${suffix}_ASAP7_75t_$vt]
                            if {$master ne "NULL" && $larger eq ""} { set larger [$master getName] }
                        }
                        if {$larger ne ""} break
                    }
                    if {$larger eq "" || [regexp {^(SDF|DFF|DLL|ICG)} $base]} continue
                    eco_swap [$inst getName] $larger
                    lappend sized $inst
                    break
                }
            }
            incr sizes [llength $sized]
            puts "eco: sizing round $round, [llength $ends] endpoints under $setup_margin ps, [llength $sized] cells sized"
            if {![llength $sized]} break
        }

        # Slew
        # Drivers of pins over the slew limit on the routed parasitics take the next drive strength,
        # against a limit 15 ps below the specification's. The route stage repaired slew on global
        # routing parasitics, which read the spine's long nets lighter than extraction.
        set slew_margin 15.0
        set slew_limit 320.0
        set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
        set slew_sized 0
        set split {}
        set split_count 0
        for {set round 0} {$round < 4} {incr round} {
            set pins [slew_violators]
            set sized {}
            dict for {name net} $pins {
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
                if {[lsearch -exact $sized $inst] >= 0 || [[$inst getMaster] isBlock]} continue
                if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base drive variant vt]} continue
                if {[regexp {^(SDF|ICG)} $base]} continue
                set larger ""
                foreach candidate {2 3 4 5 6 8 10 12 16} {
                    if {$candidate <= $drive} continue
                    foreach suffix [list $variant [expr {$variant eq "" ? "f" : ""}]] {
                        set master [[ord::get_db] findMaster ${base}x$candidate${suffix}_ASAP7_75t_$vt]
                        if {$master ne "NULL" && $larger eq ""} { set larger [$master getName] }
                    }
                    if {$larger ne ""} break
                }
                if {$larger eq "" && [string match BUF* $base] && [lsearch -exact $split $net] < 0} {
                    # A buffer of the largest size gets a buffer tree under it. One copy beside the
                    # farther half of u_tap7's 47 multiplexer selects behind a BUFx12 (354 ps at SS
                    # in run closure-4) left 14 pins over the limit (338 ps, run closure-5): the
                    # select wire runs along the whole tap, so its resistance, not the driver, sets
                    # the slew.
                    split_driver $net $inst eco_slew_split split_count
                    lappend split $net
                    lappend sized $inst
                    continue
                }
                if {$larger eq ""} continue
                eco_swap [$inst getName] $larger
                lappend sized $inst
            }
            incr slew_sized [llength $sized]
            puts "eco: slew round $round, [dict size $pins] pins over [format %.0f [expr {$slew_limit - $slew_margin}]] ps, [llength $sized] drivers sized or split"
            if {![llength $sized]} break
        }
        # Long nets of many loads, split by place
        # Sized to BUFx12, u_tap7's select net (47 loads along the tap) read under 305 ps here and
        # 354 ps at sign-off after the route (run closure-4), so the estimate of such a net is not
        # trusted: a buffer with 24 loads or more and a pin over 250 ps is split by place as above.
        # The shard, signed off with no edit of its ECO, is left as it is.
        set_max_transition 250.0 [current_design]
        dict for {name net} [expr {$level eq "frd_top" ? [slew_violators] : {}}] {
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [lsearch -exact $split $net] >= 0} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[llength [$net getITerms]] < 25} continue
            split_driver $net [$driver getInst] eco_slew_split split_count
            lappend split $net
        }
        set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
        set left [slew_violators]
        puts "eco: [dict size $left] pins left over the slew limit with its margin: [dict keys $left]"
        close $::eco_record
        report_stage eco_setup_repaired
        puts [format "eco: %d cells to SLVT, %d sized, SLVT %.1f%% of %d cells" $swaps $sizes [expr {100.0 * $slvt / $cells}] $cells]

        # Setup slack that each endpoint can give to hold repair
        set spare [dict create]
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$setup_margin + 200}]] {
            dict set spare [pin_name [get_property $path_end endpoint]] [expr {[get_property $path_end slack] - $setup_margin}]
        }
        # Endpoints with a larger margin give that much less
        foreach record [margin_ends max [expr {$setup_margin + 200}] 100000] {
            lassign $record name - slack need
            set room [expr {$slack - ($need - 200)}]
            if {![dict exists $spare $name] || [dict get $spare $name] > $room} { dict set spare $name $room }
        }
        set file [open $eco/spare.tcl w]
        puts $file [list set spare $spare]
        close $file
    }

    hold {
        set mode $::env(FRD_MODE)
        open_session fast $mode $out/route.odb $eco/route.spef
        report_stage eco_before_fast_$mode
        set block [ord::get_db_block]
        foreach edits $::env(FRD_ECO_EDITS) {
            source $edits
        }
        source $eco/spare.tcl
        set ::eco_record [open $eco/hold_$mode.tcl w]

        # Delay buffers at the loads
        # Loads of one net within a few microns share a buffer at their centre. A load takes no
        # buffer that would cost setup below its margin; a BUFx2 is about 30 ps at SS.
        # The stage's extraction read hold within 2 ps of sign-off on the shard (run closure-2), so the
        # shard's margin stays small to keep the edits few; the top's covers the route of every net,
        # which moved hold by up to 12.5 ps in run closure-5
        set hold_margin [dict get {frd_shard 4.0 frd_top 13.0} $level]
        set hold_buffer BUFx2_ASAP7_75t_R
        set buffer_delay_slow 30.0
        set reach [ord::microns_to_dbu 10.0]
        set most_loads 8
        set inserted 0
        set refused [dict create]
        for {set round 0} {$round < 12} {incr round} {
            set ends [margin_ends min $hold_margin]
            set groups [dict create]
            foreach record $ends {
                lassign $record name pin slack
                set iterm [db_pin $pin]
                set room [expr {[dict exists $spare $name] ? [dict get $spare $name] : 1e9}]
                if {$iterm eq "NULL" || $room < $buffer_delay_slow} {
                    dict set refused $name $slack
                    continue
                }
                dict lappend groups [[$iterm getNet] getName] $iterm
            }
            set count 0
            dict for {net_name loads} $groups {
                while {[llength $loads]} {
                    lassign [[lindex $loads 0] getAvgXY] - seed_x seed_y
                    set members {}
                    set rest {}
                    foreach iterm $loads {
                        lassign [$iterm getAvgXY] - x y
                        if {[llength $members] < $most_loads && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
                            lappend members $iterm
                        } else {
                            lappend rest $iterm
                        }
                    }
                    set loads $rest
                    set sum_x 0
                    set sum_y 0
                    set pins {}
                    foreach iterm $members {
                        lassign [$iterm getAvgXY] - x y
                        incr sum_x $x
                        incr sum_y $y
                        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                        lappend pins $pin
                        dict set spare $pin [expr {([dict exists $spare $pin] ? [dict get $spare $pin] : 1e9) - $buffer_delay_slow}]
                    }
                    while {[$block findInst eco_hold_${mode}_$inserted] ne "NULL"} { incr inserted }
                    eco_insert_buffer eco_hold_${mode}_$inserted eco_hold_${mode}_net_$inserted $hold_buffer $pins \
                        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
                    incr inserted
                    incr count
                }
            }
            puts "eco: hold round $round in $mode, [llength $ends] endpoints under $hold_margin ps, $count buffers"
            if {!$count} break
        }
        close $::eco_record
        set file [open $eco/spare.tcl w]
        puts $file [list set spare $spare]
        close $file
        report_stage eco_hold_repaired_$mode
        puts "eco: $inserted hold buffers in $mode, [dict size $refused] endpoints left for their setup slack or at a port"
        dict for {name slack} $refused {
            puts [format "eco: hold left at %s, %.1f ps" $name $slack]
        }
    }

    stage {
        # The stage: each session in a process of its own, then placement and routing here
        set started [clock seconds]
        foreach file [glob -nocomplain $eco/*] {
            file delete -force $file
        }
        set times {}
        proc session {name settings} {
            global eco times script
            set begin [clock seconds]
            foreach {key value} [concat FRD_ECO_STEP $settings] {
                set ::env($key) $value
            }
            set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(FRD_THREADS) $script >& $eco/$name.log} message]
            foreach {key value} [concat FRD_ECO_STEP $settings] {
                unset ::env($key)
            }
            if {$failed} { error "eco: session $name failed, log in $eco/$name.log: $message" }
            lappend times $name [expr {[clock seconds] - $begin}]
            puts "eco: session $name done in [expr {[clock seconds] - $begin}] s"
        }
        session extract_route [list extract FRD_ECO_DB $out/route.odb FRD_ECO_SPEF $eco/route.spef]
        session before_slow_func [list measure FRD_CORNER slow FRD_MODE func FRD_ECO_DB $out/route.odb \
            FRD_ECO_SPEF $eco/route.spef FRD_ECO_REPORT eco_before_slow_func]
        # The clock steps run at the top only: the shard's register clocks pass both the clock slew
        # limit and the project's port register check (run closure-2), and its tree stays as signed off
        set clock_edits [list $eco/clock_skew.tcl $eco/clock_slew.tcl]
        if {$level eq "frd_top"} {
            session clock_skew [list clock_skew]
            session clock_slew [list clock_slew FRD_ECO_EDITS [list $eco/clock_skew.tcl]]
        } else {
            foreach file $clock_edits { close [open $file w] }
        }
        session setup [list setup FRD_ECO_EDITS $clock_edits]
        session hold_func [list hold FRD_MODE func FRD_ECO_EDITS [concat $clock_edits [list $eco/setup.tcl]]]
        session hold_shift [list hold FRD_MODE shift FRD_ECO_EDITS [concat $clock_edits [list $eco/setup.tcl $eco/hold_func.tcl]]]
        set edit_files [concat $clock_edits [list $eco/setup.tcl $eco/hold_func.tcl $eco/hold_shift.tcl]]
        set edits 0
        foreach file $edit_files {
            set channel [open $file]
            incr edits [llength [split [string trim [read $channel]] \n]]
            close $channel
        }

        # Placement and routing of the changed cells and nets
        set begin [clock seconds]
        open_session slow func $out/route.odb
        set counts [dict create added 0 swapped 0 resized 0 moved 0 removed 0 nets 0 markers 0 attempts 0]
        if {$edits} {
            eco_begin
            foreach file $edit_files {
                source $file
            }
            set counts [eco_place eco]
            set counts [eco_route eco $counts $eco/held $out/eco.odb]
        } else {
            write_db $out/eco.odb
        }
        lappend times route [expr {[clock seconds] - $begin}]

        if {$edits} {
            session extract_eco [list extract FRD_ECO_DB $out/eco.odb FRD_ECO_SPEF $eco/eco.spef]
            session after_slow_func [list measure FRD_CORNER slow FRD_MODE func FRD_ECO_DB $out/eco.odb \
                FRD_ECO_SPEF $eco/eco.spef FRD_ECO_REPORT eco_after_slow_func]
            foreach mode {func shift} {
                session after_fast_$mode [list measure FRD_CORNER fast FRD_MODE $mode FRD_ECO_DB $out/eco.odb \
                    FRD_ECO_SPEF $eco/eco.spef FRD_ECO_REPORT eco_after_fast_$mode]
            }
        } else {
            foreach figures {slow_func fast_func fast_shift} {
                file copy -force $out/reports/eco_before_$figures.summary.rpt $out/reports/eco_after_$figures.summary.rpt
            }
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
        set cells 0
        set slvt 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![logic_cell $inst]} continue
            incr cells
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
        }
        set report [open $out/reports/eco.rpt w]
        puts $report "Timing ECO of $level, route.odb to eco.odb"
        puts $report ""
        puts $report [format "%-34s %8s" "cells" "count"]
        foreach {label key} {"router runs" attempts "added (hold and clock buffers)" added "Vt swapped to SLVT" swapped "resized" resized "moved" moved "removed" removed "nets routed again" nets "router markers at the end" markers} {
            puts $report [format "%-34s %8d" $label [dict get $counts $key]]
        }
        foreach {label file} [list "of them, clock delay buffers" $eco/clock_skew.tcl "of them, clock driver copies" $eco/clock_slew.tcl] {
            set channel [open $file]
            puts $report [format "%-34s %8d" $label [llength [lsearch -all -regexp [split [read $channel] \n] {^eco_}]]]
            close $channel
        }
        puts $report [format "%-34s %8s" "added or moved, of $cells cells" [format "%.2f%%" [expr {100.0 * ([dict get $counts added] + [dict get $counts moved]) / $cells}]]]
        if {[dict exists $counts fill_same]} {
            puts $report [format "%-34s %8s" "filler as before" "[dict get $counts fill_same] of [dict get $counts fill_before]"]
        }
        puts $report [format "%-34s %8s" "SLVT share" [format "%.1f%%" [expr {100.0 * $slvt / $cells}]]]
        puts $report ""
        puts $report [format "%-34s %8s %8s" "slack (ps), extracted" before after]
        foreach {label name key} {"setup, SS, func" slow_func wns "hold, SS, func" slow_func hold_wns "hold, FF, func" fast_func hold_wns "hold, FF, shift" fast_shift hold_wns "pins over the slew limit, SS" slow_func slew_pins} {
            puts $report [format "%-34s %8s %8s" $label [summary eco_before_$name $key] [summary eco_after_$name $key]]
        }
        puts $report ""
        puts $report [format "%-34s %8s" "session" "seconds"]
        foreach {name seconds} $times {
            puts $report [format "%-34s %8d" $name $seconds]
        }
        puts $report [format "%-34s %8d" "whole stage" [expr {[clock seconds] - $started}]]
        close $report
        puts [read [open $out/reports/eco.rpt]]
        puts [format "eco: %d added, %d swapped, %d resized, %d moved, %d nets routed, %d markers; setup %s to %s ps, hold FF %s to %s ps" \
            [dict get $counts added] [dict get $counts swapped] [dict get $counts resized] [dict get $counts moved] \
            [dict get $counts nets] [dict get $counts markers] [summary eco_before_slow_func wns] [summary eco_after_slow_func wns] \
            [summary eco_before_fast_func hold_wns] [summary eco_after_fast_func hold_wns]]
        if {[dict get $counts markers]} {
            error "eco: [dict get $counts markers] router markers left, see $out/reports/eco.drc.rpt"
        }
    }
}
