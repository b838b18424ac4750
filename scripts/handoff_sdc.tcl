# ===========================================================================
# handoff_sdc.tcl   Resolved hand-off SDC of one level and mode
# ===========================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(HANDOFF_LEVEL)
set sdc      $root_dir/constraints/$level.$::env(HANDOFF_MODE).sdc
set database $::env(HANDOFF_DB)
set spef     $::env(HANDOFF_SPEF)
set output   $::env(HANDOFF_SDC)

# ---------------------------------------------------------------------------
# Final layout at the slow corner
# ---------------------------------------------------------------------------
if {$level eq "das_lane"} {
    source $root_dir/flow/das_lane/open.tcl
    open_lane $database slow
} else {
    set ::env(TOP_SDC) $sdc
    source $root_dir/flow/orbit_das/stage.tcl
    open_top $database slow
}
read_spef $spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The lane budgets name the register nearest the mean clock arrival, which
# the sign-off helper finds only once the tree is marked as built.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $text line]} {
    utl::error FLW 960 "$sdc: $line"
}
set_propagated_clock [all_clocks]

file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 4 $output
