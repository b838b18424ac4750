# ===========================================================================
# route_global.tcl   Port diodes, global route, repair and antennas
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_lane $build_dir/5_cts.odb $repair_corners
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port diodes
# ---------------------------------------------------------------------------
# The top sees this lane through an abstract without antenna figures, so its
# router can leave long wires on the lane's inputs. A diode at each input
# pin covers the gates behind it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] == 0} {
        continue
    }
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "port diodes: $diodes"

detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $congestion_rounds \
    -congestion_report_file $report_dir/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# ---------------------------------------------------------------------------
# Repair on routed parasitics
# ---------------------------------------------------------------------------
set_max_transition $max_transition [current_design]
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
remove_rebuffer_chains -setup_margin $setup_margin
guard_sram_hold
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion_timing.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations $antenna_rounds
global_route -start_incremental
protect_sram_inputs
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt.antenna.rpt

global_connect
check_supplies
estimate_parasitics -global_routing
check_constraints

report_stage 5_1_grt

save_stage 5_1_grt
