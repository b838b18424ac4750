# ===========================================================================
# views.tcl   Abstract LEF and Liberty of the lane
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(LANE_CORNER)
set view_dir $build_dir/views
set database [expr {[info exists ::env(LANE_VIEWS_DB)] ? $::env(LANE_VIEWS_DB) : "$build_dir/4_place.odb"}]

open_lane $database $corner

# The routed lane is extracted and timed with its clock tree, so every arc
# carries the tree's insertion.
if {[is_routed]} {
    extract_lane $build_dir/objects/views_$corner.spef
    set ::clock_tree_built 1
    read_checked_sdc $view_dir/das_lane.views.sdc
    set_propagated_clock [all_clocks]
} else {
    read_checked_sdc $view_dir/das_lane.views.sdc
    estimate_parasitics -placement
}

# write_timing_model folds the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The abstract gets its pins' antenna areas in a step of its own.
if {$corner eq "slow"} {
    file mkdir $build_dir/objects
    write_abstract_lef -bloat_occupied_layers $build_dir/objects/$design.abstract.lef
}
