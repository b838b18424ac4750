# ===========================================================================
# eco.tcl   Hold repair on the routed and filled chip
# ===========================================================================

source [file dirname [info script]]/stage.tcl

# Hold is repaired at the fast corner alone. With a second corner loaded,
# the forwarded clock's latency mixes the two and the link outputs show
# hold misses of 4 ns that one corner at a time does not have.
open_top $build/6_final.odb fast
set block [ord::get_db_block]

# Parasitics of the finish stage
# The database is written back after the repair, so the extraction of the
# finish stage is read here rather than extracted again, which would drop
# the router's patches from it.
read_spef $build/6_final.spef
read_top_sdc

# The nets of the DDR cells' registers stay as they are too, so that every
# pin's launch sees the same load.
hold_fixed_cells 1
foreach inst [$block getInsts] {
  if {[regexp $ddr_half_pattern [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
}

# Every rule comes off before the incremental routes, and stays off. The
# router rips up trunk wires near the changes, and a trunk net that kept
# its rule, or got it back before a detailed route, was left open in run R3
# with no violation reported. The trunk wires routed before keep their
# width and spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

remove_fillers
global_route -start_incremental

# Sign-off's fast corner takes the capacitance 12% below the extraction
# read here, so the margin covers that as well.
set eco_hold_margin 0.08
with_scan_free {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_share -verbose
  with_shift_clock {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_share -verbose
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
utl::report "hold cells added [llength $new_cells]"

# Only the new cells move. Every other cell is locked while they are
# legalised and then given back its status.
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $old_cells [$inst getName]]
  }
}
check_placement -verbose

# Every net at a new cell changed its pins, so its wires go.
set touched {}
foreach inst $new_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] eq "SIGNAL" && $net ni $touched} {
      lappend touched $net
    }
  }
}

# Trunk nets near the new cells
# The router rips up trunk wires near the changes and can leave a trunk net
# in pieces. The link trunk's last net, which feeds the root of its tree,
# was found open after the repair of run R6, and in run R7 the router
# stopped on it (DRT-0206) with no new cell within 50 um of its guides.
# Each trunk's last net, and every trunk net whose route guides pass within
# trunk_eco_reach of a new cell, is routed afresh.
set trunk_eco_reach [ord::microns_to_dbu 50.0]
set trunk_pattern {^(core|link)_trunk_}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp $trunk_pattern [$inst getName]]} {
    foreach name {A X} {
      set net [[$inst findITerm $name] getNet]
      if {$net ni $trunk_nets} {
        lappend trunk_nets $net
      }
    }
  }
}
foreach net $trunk_nets {
  set last 1
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp $trunk_pattern [[$pin getInst] getName]]} {
      set last 0
    }
  }
  if {$last && $net ni $touched} {
    lappend touched $net
    utl::report "trunk net [$net getName] routed afresh"
  }
}
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set near 0
    foreach inst $new_cells {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] - $trunk_eco_reach && $x <= [$box xMax] + $trunk_eco_reach
          && $y >= [$box yMin] - $trunk_eco_reach && $y <= [$box yMax] + $trunk_eco_reach} {
        set near 1
        break
      }
    }
    if {$near} {
      if {$net ni $touched} {
        lappend touched $net
        utl::report "trunk net [$net getName] routed afresh"
      }
      break
    }
  }
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "nets rerouted [llength $touched]"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------
set route_arguments [list \
  -output_drc $reports/6_eco.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]

if {[llength $new_cells] > 0} {
  detailed_route {*}$route_arguments
  set round 0
  while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas $antenna_cell
    detailed_route {*}$route_arguments
    incr round
  }
}
check_antennas -report_file $reports/6_eco.antenna.rpt

set markers 0
if {[file exists $reports/6_eco.drc.rpt]} {
  set handle [open $reports/6_eco.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
utl::report "router violations after the repair $markers"
if {$markers > 0} {
  utl::error FLW 70 "$markers router violations after the hold repair"
}

filler_placement $fill_cells
check_placement -verbose
check_supplies

file mkdir $build/objects
file copy -force $build/6_final.odb $build/objects/6_final_before_eco.odb
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $netlist_skip] $build/6_final.v

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_eco
