# ===========================================================================
# route.tcl   Detailed route and antenna rounds
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_lane $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc

if {![grt::have_routes]} {
    utl::error FLW 990 "5_1_grt.odb holds no global route"
}

set route_arguments [list \
    -output_drc $report_dir/5_2_route.drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1]

detailed_route {*}$route_arguments

# SRAM inputs judged again on the routed wires
set round 0
while {$round < $antenna_rounds} {
    global_route -start_incremental
    set nets [protect_sram_inputs]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {[llength $nets] == 0} {
        break
    }
    detailed_route {*}$route_arguments
    incr round
}

# Antenna rounds
# Each diode added after detailed routing costs another pass of the router,
# so the rounds stop as soon as check_antennas is clean.
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas $antenna_cell
    detailed_route {*}$route_arguments
    incr round
}

check_antennas -report_file $report_dir/5_2_route.antenna.rpt

set markers 0
if {[file exists $report_dir/5_2_route.drc.rpt]} {
    set handle [open $report_dir/5_2_route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "router violations: $markers"

if {![design_is_routed]} {
    utl::error FLW 991 "the lane has unrouted nets"
}

save_stage 5_2_route
