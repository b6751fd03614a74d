# Scan flops and port buffers, at either level
source flow/common.tcl
read_views {slow}
read_db $out/pdn.odb
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# dbInst swapMaster needs equal pins, so each flop is rebuilt under its own name. SDFH has only QN, like
# the DFFHQN that synthesis maps to. SE joins scan_en, and SI loads the flop's own QN until the chains
# are stitched after global placement, so each QN already carries the load of one chain link.
set scan_en [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    }
}
foreach flop $flops {
    lassign $flop inst master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    set loop [expr {[dict get $nets QN] ne "NULL" ? [dict get $nets QN] : [dict get $nets D]}]
    [$scan findITerm SI] connect $loop
}
puts "scan: [llength $flops] flops swapped"
set left [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
if {$left} { error "scan: $left flops without a scan twin" }

# Port buffers
# buffer_ports passes over scan_en because of its case analysis, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer

count_cells scan
write_db $out/scan.odb
