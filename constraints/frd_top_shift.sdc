# frd_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# aclk keeps its phase from the divider outside, 0 to 120 ps after clk
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_latency -source -min 0 [get_clocks aclk]
set_clock_latency -source -max 120 [get_clocks aclk]
set_clock_uncertainty -setup 35 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode: scan_en is high, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is high, so the reset pins drive their domains directly
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# Tester ports, half the shift period each way
set core_inputs [delete_from_list [all_inputs] [get_ports {clk aclk scan_en test_mode aresetn s_axi_* scan_in[36]}]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 [delete_from_list [all_outputs] [get_ports {s_axi_* scan_out[36]}]]
set_output_delay {*}$core -min 0 [delete_from_list [all_outputs] [get_ports {s_axi_* scan_out[36]}]]

set axi_inputs [get_ports {aresetn s_axi_* scan_in[36]} -filter "direction == input"]
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 5000 [get_ports {s_axi_* scan_out[36]} -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports {s_axi_* scan_out[36]} -filter "direction == output"]
