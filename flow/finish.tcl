# Final database, netlist and parasitics, at either level
source flow/common.tcl
read_views {slow fast}
# The top's timing ECO takes a second round (flow/eco_round2.tcl), the shard's one
read_db [expr {[info exists ::env(FRD_FINISH_FROM)] ? $::env(FRD_FINISH_FROM) : "$out/eco.odb"}]
set ::clock_tree_built 1
read_constraints func

check_placement -verbose
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# Extracted timing for the record; sign-off extracts again on its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# The SDC again on the parasitics, as sign-off reads it (flow/route.tcl)
read_constraints func
read_spef $out/final.spef
report_stage final
report_clock_skew > $out/reports/final.skew.rpt
count_cells final
