# frd_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock, divided from clk outside the block
# Its rising edge comes 0 to 120 ps after every second clk edge, and the two are timed as synchronous clocks
create_clock -name aclk -period 2352 [get_ports aclk]
set_clock_latency -source -min 0 [get_clocks aclk]
set_clock_latency -source -max 120 [get_clocks aclk]
set_clock_uncertainty -setup 35 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls held off
# Functional mode: scan_en is low, so scan flops capture D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, so both resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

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

# Ingress, from the parsers at the west edge
set_input_delay {*}$core -max 470 [get_ports {ing*_valid ing*_desc[*]}]
set_input_delay {*}$core -min 0 [get_ports {ing*_valid ing*_desc[*]}]
set_output_delay {*}$core -max 470 [get_ports ing*_ready]
set_output_delay {*}$core -min 0 [get_ports ing*_ready]

# Dispatch, to the workers across the tile
set_output_delay {*}$core -max 590 [get_ports {dsp*_valid dsp*_req[*]}]
set_output_delay {*}$core -min 0 [get_ports {dsp*_valid dsp*_req[*]}]
set_input_delay {*}$core -max 530 [get_ports dsp*_credit]
set_input_delay {*}$core -min 0 [get_ports dsp*_credit]

# Completion, from the workers
set_input_delay {*}$core -max 530 [get_ports {cpl*_valid cpl*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cpl*_valid cpl*_data[*]}]

# AXI4-Lite
set_input_delay {*}$axi -max 1180 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi -max 1180 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == output"]

# Scan ports, idle in this mode
# Chains 0 to 31 run straight from a south pin to a shard's scan port, whose own budget is 880 ps,
# so these ports take 300 ps each way; at half a period the hop into shard 4 missed by 57 ps at
# global route. Chain 36 runs through the aclk registers, so its ports count from aclk, as in shift
# mode; against clk they hid a hold miss of 89.6 ps at FF in shift mode (run top-route-1).
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[36]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[36]}]]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 1176 [get_ports {scan_in[36]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$axi -max 1176 [get_ports {scan_out[36]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[36]}]

# Asynchronous resets
# rst_n reaches only the first stages of its two synchronizers, and aresetn the first stage of its
# own and the gates that drop the AXI response valids, so each gets a one-period bound on its wire
# and no hold check
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2352 -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
