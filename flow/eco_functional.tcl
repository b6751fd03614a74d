# Functional ECO of the shard on the base revision's final database
# The stage runs in the ECO revision's root, so build/flow/frd_shard is the revision's own folder.
source flow/common.tcl
source flow/eco_route.tcl

set base $::env(FRD_ECO_BASE)
set eco $out/eco
file mkdir $eco $out/reports
set script [info script]
set step [expr {[info exists ::env(FRD_ECO_STEP)] ? $::env(FRD_ECO_STEP) : "stage"}]

# Cells, pins and nets of the loaded design, one line each, for scripts/eco_patch.py
proc dump_netlist {file} {
    set channel [open $file w]
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        puts $channel "P [$bterm getName] [$bterm getIoType] [$net getName]"
    }
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $channel "C [$inst getName] [[$inst getMaster] getName] $x $y"
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            puts $channel "T [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
        }
    }
    close $channel
}

# Edits of the generated patch
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name for $inst_name/$pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc eco_remove {inst_name} {
    odb::dbInst_destroy [[ord::get_db_block] findInst $inst_name]
}

# Loads of a scan flop's output that lead on along its chain: the next flop's SI, a lockup
# latch, or a buffer on the way to either or to a scan output (a hold buffer of shift mode)
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set through [[$inst findITerm Y] getNet]
            set sinks [expr {[llength [$through getITerms]] - 1 + [llength [$through getBTerms]]}]
            set onward [llength [scan_loads $through]]
            foreach bterm [$through getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { incr onward }
            }
            if {$onward && $onward == $sinks} { lappend loads $iterm }
        }
    }
    return $loads
}

proc pin_of {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Cells of a path with the delay of their own stage, longest first
proc path_stages {path_end} {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal] && $previous ne ""} {
            lappend stages [list [$iterm getInst] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

# The scan output at the end of the chain that a net lies on
proc scan_port {net} {
    for {set step 0} {$step < 20000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { return "" }
        set inst [[lindex $loads 0] getInst]
        set output [dict get {SDFH QN DLL Q BUF Y HB Y} [regsub {^(SDFH|DLL|BUF|HB).*} [[$inst getMaster] getName] {\1}]]
        set net [[$inst findITerm $output] getNet]
    }
    return ""
}

switch $step {
    netlist {
        # The ECO netlist flattened as the base's floorplan stage reads it
        read_views {slow}
        read_verilog $::env(FRD_ECO_NETLIST)
        link_design frd_shard
        dump_netlist $eco/eco.net
    }

    stage {
        set started [clock seconds]
        set ::env(FRD_ECO_STEP) netlist
        if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(FRD_THREADS) $script >& $eco/netlist.log} message]} {
            error "eco: the ECO netlist did not load, log in $eco/netlist.log: $message"
        }
        unset ::env(FRD_ECO_STEP)

        read_views {slow}
        read_db $base/final.odb
        set ::clock_tree_built 1
        read_constraints func
        set block [ord::get_db_block]
        dump_netlist $eco/base.net

        # The patch: changed cones, proved and simulated against the ECO netlist
        set begin [clock seconds]
        if {[catch {exec $::env(FRD_ECO_PYTHON) scripts/eco_patch.py $eco/base.net $eco/eco.net $eco/patch.tcl \
                        $out/reports/eco_patch.rpt {*}[library_files slow] >& $eco/patch.log} message]} {
            error "eco: no patch, log in $eco/patch.log: $message"
        }
        set patch_seconds [expr {[clock seconds] - $begin}]

        eco_begin
        source $eco/patch.tcl
        foreach net [$block getNets] {
            if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }

        # Only the changed nets are routed again. With the nets of the cells beside the new ones as
        # well (4,492 nets), the first pass read 9,936 markers and the second pass was still at 5,224.
        # The router stopped with DRT-1231 on the pin below, of a net that the ECO does not touch,
        # in both of its first runs on the final database, each time 25 minutes in.
        set ::eco_neighbour_reach 0.0
        set ::eco_clear_pins {{u_fifo/g_entry\[0\].desc_q\[81\]$_DFF_P_/D}}

        # The new register on the CTRL clock gate's leaf, beside issue_enable, and next after it in
        # its scan chain. Every scan load of issue_enable's QN moves to the new register's QN.
        set control [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_regs/issue_enable*}] 0]
        set control [$block findInst $control]
        if {$control eq "NULL" || [llength $eco_new_registers] != 1} { error "eco: no issue_enable register or not one new register" }
        set register [$block findInst [lindex $eco_new_registers 0]]
        foreach pin {CLK SE} {
            [$register findITerm $pin] connect [[$control findITerm $pin] getNet]
        }
        lassign [$control getLocation] x y
        $register setLocation $x $y
        set control_qn [[$control findITerm QN] getNet]
        set register_qn [[$register findITerm QN] getNet]
        set scan_loads [scan_loads $control_qn]
        if {[llength $scan_loads] != 1} { error "eco: issue_enable has [llength $scan_loads] scan loads, not one" }
        set next [lindex $scan_loads 0]
        $next disconnect
        $next connect $register_qn
        [$register findITerm SI] connect $control_qn
        set scan_line "[$control getName] -> [$register getName] -> [[$next getInst] getName]/[[$next getMTerm] getName]"
        puts "eco: scan chain $scan_line"

        # The chain that took the register, one flop longer in the revision's chain report
        set port [scan_port $register_qn]
        if {![regexp {^scan_out\[(\d+)\]$} $port -> chain]} { error "eco: the new register reaches no scan output" }
        set channel [open $base/reports/scan_chains.rpt]
        set lines [split [string trimright [read $channel]] \n]
        close $channel
        set channel [open $out/reports/scan_chains.rpt w]
        foreach line $lines {
            if {[regexp {^chain +(\d+) +(\S+) +(\d+) flops(.*)$} $line -> number root flops rest] && $number == $chain} {
                set line [format "chain %2d  %-5s %5d flops%s" $number $root [expr {$flops + 1}] $rest]
                append scan_line ", chain $chain of [expr {$flops + 1}] flops"
            }
            puts $channel $line
        }
        close $channel

        # Slew of the patch's nets
        # The new register (SDFHx1) drives about twenty OR gates across the window, 0.52 ns at SS
        # after routing (run eco-functional-3). Buffers go on the patch's nets only: the base's
        # cells are kept from sizing, so that the frozen placement holds.
        foreach inst [$block getInsts] {
            if {[dict exists $::eco_cells [$inst getName]]} { $inst setDoNotTouch 1 }
        }
        # At 305 ps on placement estimates, seven pins of patch gates read 338 ps at sign-off (run
        # eco-functional-3)
        set_max_transition 270 [current_design]
        estimate_parasitics -placement
        repair_design

        # Setup through the patch
        # Two patch gates at the end of the completion lanes' path into u_window/dependency left
        # it 13 ps short at SS (run eco-functional-3). Only the patch's own cells and nets change.
        foreach net [$block getNets] {
            if {[dict exists $::eco_nets [$net getName]]} { $net setDoNotTouch 1 }
        }
        repair_timing -setup -setup_margin 5
        foreach net [$block getNets] {
            $net setDoNotTouch 0
        }
        foreach inst [$block getInsts] {
            $inst setDoNotTouch 0
        }


        # Routed in the mode of ::eco_route_mode (flow/eco_route.tcl). Among the other nets' wires
        # in this session the router moved untouched gated-clock wires of the window and left 463
        # markers against the rails (run eco-functional-1); with every other net held it left 751
        # corner-spacing pairs that it had not checked (run eco-functional-3). Every signal net
        # routes again from its guides.
        set counts [eco_place eco_functional]
        set counts [eco_route eco_functional $counts $eco $eco/routed.odb]
        set route_seconds [expr {[clock seconds] - $begin - $patch_seconds}]

        # Parasitics of the routed database, then the final database, netlist and parasitics, each
        # in a session of its own
        set ::env(FRD_ECO_ROUTED) $eco/routed.odb
        set ::env(FRD_ECO_SPEF) $eco/routed.spef
        foreach step {extract finish} {
            set ::env(FRD_ECO_STEP) $step
            set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(FRD_THREADS) $script >& $eco/$step.log} message]
            unset ::env(FRD_ECO_STEP)
            if {$failed} { error "eco: the $step step failed, log in $eco/$step.log: $message" }
        }

        # Report
        set cells 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr cells }
        }
        set report [open $out/reports/eco_functional.rpt w]
        puts $report "Functional ECO of frd_shard, base route.odb to final.odb"
        puts $report ""
        foreach {label key} {"cells added" added "cells removed" removed "cells resized" resized "cells moved" moved \
                             "nets routed again" nets "router markers at the end" markers} {
            puts $report [format "%-30s %8d" $label [dict get $counts $key]]
        }
        puts $report [format "%-30s %8s" "added or moved, of $cells" \
            [format "%.2f%%" [expr {100.0 * ([dict get $counts added] + [dict get $counts moved]) / $cells}]]]
        puts $report "scan chain: $scan_line"
        puts $report ""
        foreach {label seconds} [list "patch" $patch_seconds "placement and routing" $route_seconds \
                                     "whole stage" [expr {[clock seconds] - $started}]] {
            puts $report [format "%-30s %6d s" $label $seconds]
        }
        close $report
        puts [read [open $out/reports/eco_functional.rpt]]
        puts [read [open $eco/finish.log]]
        if {[dict get $counts markers]} {
            error "eco: [dict get $counts markers] router markers left, see $out/reports/eco_functional.drc.rpt"
        }
    }

    extract {
        read_views {slow}
        read_db $::env(FRD_ECO_ROUTED)
        set ::clock_tree_built 1
        read_constraints func
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FRD_ECO_SPEF)
    }

    finish {
        read_views {slow}
        read_db $::env(FRD_ECO_ROUTED)
        set block [ord::get_db_block]
        set ::clock_tree_built 1
        read_constraints func

        # Vt swaps on the paths through the patch, on the routed parasitics
        # At sign-off the patch's OR5 and AND2 behind u_window's AND3 left the completion lanes'
        # path into u_window/dependency 43 ps short at SS (run eco-functional-3), more than sizing
        # the patch's own cells could give. On placement estimates the same path read +26.9 ps
        # (run eco-functional-4), so the swaps are made here, on the extraction of the routed
        # database: the cells of each such path, base cells too, go to SLVT, longest stage first,
        # until the estimated gain covers the margin. A swap keeps the cell's footprint, place and
        # wires, and takes about a quarter off its stage. Only endpoints that a new cell reaches are
        # taken. The extraction runs in a session of its own (the extract step), since it drops the
        # router's patches from the database it runs on.
        set base_cells [dict create]
        set channel [open $eco/base.net]
        foreach line [split [read $channel] \n] {
            if {[lindex $line 0] eq "C"} { dict set base_cells [lindex $line 1] 1 }
        }
        close $channel
        read_spef $::env(FRD_ECO_SPEF)
        set patch_ends {}
        foreach inst [$block getInsts] {
            if {[dict exists $base_cells [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend patch_ends {*}[get_fanout -from [get_pins [pin_of $iterm]] -endpoints_only -flat]
                }
            }
        }
        set patch_ends [lsort -unique $patch_ends]
        if {![llength $patch_ends]} { error "eco: the patch reaches no endpoint" }
        report_checks -path_delay max -to $patch_ends -format end -group_path_count 10
        set swap_margin 10.0
        set swapped {}
        for {set round 0} {$round < 6} {incr round} {
            set count 0
            foreach path_end [find_timing_paths -to $patch_ends -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $swap_margin] {
                set missing [expr {$swap_margin - [get_property $path_end slack]}]
                foreach stage [path_stages $path_end] {
                    if {$missing <= 0} break
                    lassign $stage inst delay
                    set name [[$inst getMaster] getName]
                    if {[regexp {^(SDF|DFF|DLL|ICG)} $name] || ![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL faster]} continue
                    if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
                    $inst swapMaster [[ord::get_db] findMaster $faster]
                    lappend swapped [$inst getName]
                    incr count
                    set missing [expr {$missing - 0.25 * $delay}]
                }
            }
            puts "eco: setup round $round through the patch, $count cells to SLVT"
            if {!$count} break
        }
        set base_swapped 0
        foreach name $swapped {
            if {[dict exists $base_cells $name]} { incr base_swapped }
        }
        set channel [open $out/reports/eco_functional.swapped.rpt w]
        puts $channel [join [lsort $swapped] \n]
        close $channel
        puts "eco: [llength $swapped] cells to SLVT on paths through the patch, $base_swapped of them base cells"
        report_checks -path_delay max -to $patch_ends -format end -group_path_count 10

        write_db $out/final.odb
        write_def $out/final.def
        write_verilog $out/final.v
        write_verilog -include_pwr_gnd $out/final_pg.v

        # Extracted for the record and the views; the database is written first, since extraction
        # drops the router's patches
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/final.spef
        # The report reads the SPEF, as flow/finish.tcl does: on the extraction's own annotation it
        # read pin loads only (+48.5 ps of setup where sign-off read -43.2 ps, run eco-functional-3)
        read_constraints func
        read_spef $out/final.spef
        report_stage eco_functional
    }
}
