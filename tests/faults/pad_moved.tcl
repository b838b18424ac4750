# ===========================================================================
# pad_moved.tcl   Swaps the link_clk pad with a north supply pad
# ===========================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set signal_pad NULL
foreach iterm [[[$block findBTerm link_clk] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
        set signal_pad [$iterm getInst]
    }
}
set supply_pad [$block findInst u_pad_vdd_north.u_io]

# Both pads are FIRM, so each is released for the move and fixed again.
set signal_at [$signal_pad getLocation]
set supply_at [$supply_pad getLocation]
foreach {inst location} [list $signal_pad $supply_at $supply_pad $signal_at] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}
puts "[$signal_pad getName] moved to [$signal_pad getLocation], [$supply_pad getName] to [$supply_pad getLocation]"

write_db $::env(FAULT_OUT)
