# frd_top global and detailed routing
source flow/common.tcl
read_views {slow fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Global routing parasitics, with the SDC read again on them
# The SDC picks the register nearest the mean clock arrival when it is read. Read on the placement
# estimate and judged on global routing, the ingress inputs read hold up to 35.9 ps short at 3,228
# endpoints, and the hold buffers that mended them left setup 79.2 ps short (run closure-4, first
# route), where the closure-2 top with its older views had read 140 endpoints.
proc judge_on_global_routing {} {
    estimate_parasitics -global_routing
    read_constraints func
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
}

# Global route
global_route -congestion_iterations 100 -verbose -congestion_report_file $out/reports/route.congestion.rpt
judge_on_global_routing
report_stage global_route

# Repair on placement parasitics, inside incremental global routing
# With global routing parasitics, every repeater that repair_design placed routed the spine's grid
# again (30 minutes for five legalizations), so the top repairs on the placement estimate and is
# judged again at its global route.
global_route -start_incremental
estimate_parasitics -placement

# The SDC is read again on parasitics, so that it picks the register at the mean clock arrival from
# real arrivals (flow/route.tcl)
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
# Hold buffers put in front of far loads left their drivers on long wires, 144 pins over the slew
# limit at SS (run top-route-1), so the electrical repair runs again after them. scan_en is freed for
# it, as at placement: held constant by case analysis, its net is hidden from repair_design, and the
# clock gates' SE pins read up to 649 ps of slew at global route (trial before run closure-1). test_mode
# is freed with it for the same reason (flow/frd_top/place.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 588 [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement {3000 600}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/route.incremental.rpt
judge_on_global_routing
report_stage global_route_repaired

# Setup and hold on global routing parasitics
# The placement estimate read the spine's paths about 55 ps better than global routing, so the repair
# above left the west-end paths 45 ps short (trial before run closure-2, 345 endpoints). Vt swaps and
# sizing on global routing parasitics took them to +17 ps with 22 cells and no new buffer. Hold read
# -16.8 ps at 1,736 endpoints there, and 882 buffers took it to -12.5 ps at one completion input.
global_route -start_incremental
repair_timing -setup -setup_margin 15 -repair_tns 100 -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_size_down
# Hold buffers keep the setup margin of the repair above: in the first route of closure-4 this
# repair put 2,260 buffers in, some on nets of 29 loads in the ingress select logic, and left setup
# 79.2 ps short; what hold it leaves is the timing ECO's, which puts its buffers at the loads
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {3000 600}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/route.setup.rpt
judge_on_global_routing
report_stage global_route_setup

# The kit's LEF has no antenna rules, so check_antennas has nothing to repair here
check_antennas -report_file $out/reports/route.antenna.rpt

# Detailed route, with filler first
set fillers {}
foreach vt {R L SL} {
    lappend fillers DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
write_db $out/global_route.odb
detailed_route -output_drc $out/reports/route.drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# Database and DEF before extraction, which drops the router's patches
write_db $out/route.odb
write_def $out/route.def
