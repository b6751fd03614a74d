# frd_top abstract and timing model for chip integration, one corner a session
source flow/common.tcl
set corner $::env(FRD_CORNER)
read_views [list $corner]
read_db $out/final.odb

# The final stage's SPEF, read before the SDC, as for the shard's views (flow/frd_shard/views.tcl)
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints func

file mkdir $out/views
write_timing_model -library_name frd_top_$corner -cell_name frd_top $out/views/frd_top_$corner.lib
if {$corner eq "slow"} {
    # The fabric bus channels are M7 routing blockages of the block, and the abstract wrote them out as
    # one obstruction over the whole outline (run top-route-2). They are taken out in this session
    # only, so that the abstract's M7 obstructions are the straps and wires as drawn.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $out/views/frd_top.lef
}
