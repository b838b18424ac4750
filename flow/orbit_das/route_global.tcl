# ===========================================================================
# route_global.tcl   Lane diodes, trunk rule, global route and antennas
# ===========================================================================

source [file dirname [info script]]/stage.tcl

open_top $build/5_cts.odb {slow fast}
read_top_sdc
set block [ord::get_db_block]

# The clock nets and the DDR cells were held through timing repair. Diodes
# may join any net from here on.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Lane diodes
# ---------------------------------------------------------------------------
# The lane's abstract carries no antenna figures, so the router can leave
# long wires on its inputs, and on the gates that its outputs drive. A
# diode goes beside each lane input pin and beside each such gate.
set diode_master [[ord::get_db] findMaster $antenna_cell]

proc place_diode {net x y name} {
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "das_lane"} {
    continue
  }
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      place_diode $net [expr {[$box xMin] - [ord::microns_to_dbu $lane_halo]}] [$box yMin] lane_diode_$diodes
      incr diodes
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y lane_diode_$diodes
          incr diodes
        }
      }
    }
  }
}
utl::report "lane diodes $diodes"

# The buffer macros' abstract has no antenna figures either. In run R3 the
# kit's antenna deck, with only diode cells counted as protection, found a
# cumulative ratio of 252 on one of their inputs. A diode goes beside each
# of their input pins that a cell other than a tie cell drives.
set diodes 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram} {
    continue
  }
  set top [[$macro getBBox] yMax]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" || ![$pin isInputSignal]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      place_diode $net [[$pin getBBox] xMin] [expr {$top + [ord::microns_to_dbu $lane_halo]}] buffer_diode_$diodes
      incr diodes
    }
  }
}
utl::report "buffer macro diodes $diodes"

detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_rule_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(core|link)_trunk_} [$inst getName]]} {
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      $net setNonDefaultRule $trunk_rule
      if {$net ni $trunk_rule_nets} {
        lappend trunk_rule_nets $net
      }
    }
  }
}
utl::report "trunk nets on the rule [llength $trunk_rule_nets]"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set start [clock seconds]
global_route -congestion_iterations $congestion_rounds \
  -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
set minutes(route) [expr {([clock seconds] - $start) / 60.0}]

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
# The diodes and the routed lengths left a few nets over their slew and
# capacitance limits. repair_timing stops with ODB-0445 on a net that
# carries a rule, so the trunk nets leave theirs for the repair.
foreach net $trunk_rule_nets {
  $net setNonDefaultRule NULL
}

# Hold is repaired in both modes, the shift pass for the paths between
# trees. The buffer macros' inputs repaired to the margin here came out up
# to 0.015 ns short at the fast corner once extracted. Their data nets were
# estimated at twice their extracted load, and the slower data edge lowered
# the macro's hold requirement by up to 0.09 ns, so up to 0.22 ns of slack
# was lost. Their clock pins carry a larger hold uncertainty for the repair.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] \
  -filter {name == A_CLK || name == B_CLK}]
hold_fixed_cells 1
with_scan_free {
  unset_case_analysis [get_ports $scan_mode_port]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports $scan_mode_port]

  # repair_design strings buffers along a net's route, also where it crosses
  # the lane column, and the legalizer cannot carry a buffer out of a hard
  # blockage that large (run X1: two buffers on lane 3's scan inputs). Each
  # buffer in a hard blockage goes to the nearest side of it that is clear
  # of every blockage and macro.
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set obstacles $keepouts
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $keepouts {
      if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set clamp_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set clamp_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      set best {}
      foreach {spot_x spot_y} [list [expr {[$box xMin] - $width}] $clamp_y [$box xMax] $clamp_y \
                                   $clamp_x [expr {[$box yMin] - $height}] $clamp_x [$box yMax]] {
        if {$spot_x < [$core xMin] || $spot_y < [$core yMin]
            || $spot_x + $width > [$core xMax] || $spot_y + $height > [$core yMax]} {
          continue
        }
        set clear 1
        foreach other $obstacles {
          if {$spot_x + $width > [$other xMin] && $spot_x < [$other xMax]
              && $spot_y + $height > [$other yMin] && $spot_y < [$other yMax]} {
            set clear 0
            break
          }
        }
        set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $spot_x $spot_y]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  utl::report "repair buffers moved out of hard blockages: $moved"

  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
  with_shift_clock {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
    report_worst_slack -min -digits 3
  }
  unset_clock_uncertainty -hold $sram_clock_pins
}
hold_fixed_cells 0
foreach net $trunk_rule_nets {
  $net setNonDefaultRule $trunk_rule
}

global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_hold.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_trees 5_1_grt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations $antenna_rounds
check_placement -verbose
check_antennas -report_file $reports/5_1_grt.antenna.rpt

check_supplies
utl::report [format "global route %.1f min" $minutes(route)]

save_stage 5_1_grt
