# frd_shard, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: scan_en is high, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so they get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
if {![info exists ::frd_timing_model] || !$::frd_timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Tester ports, half the shift period each way
set_input_delay {*}$outside -max 5000 [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
