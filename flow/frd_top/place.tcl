# frd_top repair and detailed placement at the slow corner, hold at both
source flow/common.tcl
read_views {slow fast}
read_db $out/global_place.odb
read_constraints func
estimate_parasitics -placement

# Electrical repair
# Both modes hold scan_en constant, which hides its net of several thousand pins from repair_design. It is
# freed for this step only, with the shift budget of half a period. test_mode, also held in both modes,
# is freed with it: from its buffer in the south port band its net runs 110 um up the channel and along
# the spine to the reset multiplexers, 415 ps of slew at SS at a trial's global route.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 588 [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A buffer that repair puts at a north or south pin starts over a shard, where there are no
# rows, and the spine can be 100 um away
set displacement {3000 600}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Setup, then hold
# Gate cloning is left out, because it cloned clock gates, each leaving a gated net of one register
repair_timing -setup -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement

report_stage place
count_cells place
write_db $out/place.odb

# Congestion estimate, not kept
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place.congestion.rpt
