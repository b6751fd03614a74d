# frd_shard abstract and timing model of the routed shard, one corner a session
source flow/common.tcl
set corner $::env(FRD_CORNER)
read_views [list $corner]
read_db $out/final.odb

# The final stage's SPEF, read before the SDC as in every session that times
# Extracted in this session, the parasitics annotated lighter than the SPEF that the same
# extraction writes: the fast model then read a hold constraint of 57.9 ps at cpl_valid[3], where
# the shard times 93.5 ps from that pin to its register (clock 146.0 ps, data 56.9 ps, hold 4.4 ps),
# and the top's hold into shard 7 read 38 ps better than flat timing (run closure-3a). With the SPEF
# the same model reads 83.6 ps.
read_spef $out/final.spef

# No driving cell in the model, since the top's own cells drive the shard's pins
set ::frd_timing_model 1
set ::clock_tree_built 1
read_constraints func

file mkdir $out/views
write_timing_model -library_name frd_shard_$corner -cell_name frd_shard $out/views/frd_shard_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/frd_shard.lef
}
