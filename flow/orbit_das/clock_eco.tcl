# ===========================================================================
# clock_eco.tcl   Core tree trims on the routed chip
# ===========================================================================

source [file dirname [info script]]/stage.tcl

open_top $build/5_2_route.odb slow
set block [ord::get_db_block]
set spef $build/objects/5_2_route.spef

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes nothing back.
if {![info exists ::env(CLOCK_ECO_PASS)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $build/objects
  write_spef $spef
  exit
}

read_spef $spef
read_top_sdc

# ---------------------------------------------------------------------------
# Core tree on extracted parasitics
# ---------------------------------------------------------------------------
# One corner is loaded, so the arrivals carry the name of the default one.
proc arrival {iterm} {
  return [sink_arrival [sta_pin $iterm] default]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  utl::error FLW 90 "[$net getName] has no driver"
}

proc core_sinks {} {
  set registers {}
  set lanes {}
  set srams {}
  foreach pin [tree_sinks $::core_root_cell] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq $::sram} {
      lappend srams $pin
    } elseif {[$inst isBlock]} {
      lappend lanes $pin
    } elseif {[[$pin getMTerm] getName] ne "S"} {
      lappend registers $pin
    }
  }
  return [list $registers $lanes $srams]
}

proc register_mean {registers} {
  set times [lmap pin $registers {arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Skew counts every register, each lane with its own insertion, and each
# buffer macro clock pin.
proc report_core_tree {label} {
  lassign [core_sinks] registers lanes srams
  set lane_insertion [lane_latency slow]
  set times [lmap pin $registers {arrival $pin}]
  foreach pin $lanes {
    set time [expr {[arrival $pin] + $lane_insertion}]
    lappend times $time
    utl::report [format "%s: %s %.3f ns" $label [[$pin getInst] getName] $time]
  }
  foreach pin $srams {
    set time [arrival $pin]
    lappend times $time
    utl::report [format "%s: %s/%s %.3f ns" $label [[$pin getInst] getName] [[$pin getMTerm] getName] $time]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  utl::report [format "%s: core mean %.3f, min %.3f, max %.3f, skew %.3f ns at slow" \
    $label [register_mean $registers] $low $high [expr {$high - $low}]]
}

report_core_tree before

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
}

# As in the hold repair, no net keeps a rule for the incremental routes.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

global_route -start_incremental

# Lane clock drivers
# A net that clocks a lane pin counts as a leaf, and the router keeps only
# non-leaf clock nets on the clock layers. In run R6 the net to lanes 0 and
# 1 ran 1,485 um on Metal2 and Metal3 along the lanes' port edge and brought
# lane 0 its clock 0.28 ns after the net's driver. Each lane pin of a net
# that slow gets a buffer of its own beside the pin, so that the long net
# becomes a branch net and is routed again on the clock layers.
set lane_feed_limit   0.15
set lane_driver_cell  sg13g2_buf_8
set lane_driver_space 2.0

lassign [core_sinks] registers lanes srams
set slow_feeds {}
foreach pin $lanes {
  set net [$pin getNet]
  set wire [expr {[arrival $pin] - [arrival [net_driver $net]]}]
  utl::report [format "%s clock net %s: %.3f ns after its driver" [[$pin getInst] getName] [$net getName] $wire]
  if {$wire > $lane_feed_limit && $net ni $slow_feeds} {
    lappend slow_feeds $net
  }
}

set lane_drivers 0
foreach net $slow_feeds {
  foreach pin [$net getITerms] {
    if {![[$pin getInst] isBlock] || ![$pin isInputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set x [expr {[ord::dbu_to_microns $x] - $lane_halo - $lane_driver_space}]
    set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell $lane_driver_cell -load_pins [sta_pin $pin] \
      -location [list $x [ord::dbu_to_microns $y]] -buffer_name lane_clock_driver_$lane_drivers \
      -net_name lane_clock_$lane_drivers]]
    [[$driver findITerm X] getNet] setSigType CLOCK
    incr lane_drivers
  }
}
utl::report "lane clock drivers $lane_drivers"

# Buffer macro clock trims
# The clock stage hangs each buffer macro clock pin for a lead of
# sram_clock_lead on placement estimates. In run R6 the lower macro's write
# clock came 0.31 ns ahead of the core mean once extracted and was the
# tree's earliest sink. A pin that leads by more than sram_clock_lead plus
# sram_clock_tolerance gets delay cells in front of it, largest first, for
# as long as it stays short of its target. Only the smallest cell may pass
# the target, and only to land nearer.
proc trim_pin {pin target prefix} {
  set net [$pin getNet]
  set reached [arrival $pin]
  set added 0
  lassign [$pin getAvgXY] found x y
  set smallest [lindex $::delay_cells end]
  foreach name $::delay_cells {
    set master [[ord::get_db] findMaster $name]
    while {1} {
      set cell [odb::dbInst_create $::block $master ${prefix}_$added]
      set output [odb::dbNet_create $::block ${prefix}_net_$added]
      $output setSigType CLOCK
      [$cell findITerm A] connect $net
      $pin disconnect
      $pin connect $output
      [$cell findITerm X] connect $output
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set trial [arrival $pin]
      if {$trial > $target && ($name ne $smallest || $trial - $target >= $target - $reached)} {
        $pin disconnect
        $pin connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        break
      }
      set reached $trial
      set net $output
      incr added
    }
  }
  return [list $added $reached]
}

set mean [register_mean $registers]
set target [expr {$mean - $sram_clock_lead}]
set sram_trims 0
foreach pin $srams {
  set before [arrival $pin]
  if {$before < $target - $sram_clock_tolerance} {
    lassign [trim_pin $pin $target sram_clock_eco_$sram_trims] cells reached
    utl::report [format "%s/%s: %.3f ns, %d delay cells, %.3f ns against %.3f" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $before $cells $reached $target]
    incr sram_trims
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
utl::report "clock cells added [llength $new_cells]"

# ---------------------------------------------------------------------------
# Placement and routing of the new cells
# ---------------------------------------------------------------------------
# Only the new cells move, as in the hold repair.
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
global_connect

set touched {}
foreach inst $new_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] ne "POWER" && [$pin getSigType] ne "GROUND" && $net ni $touched} {
      lappend touched $net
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

set route_arguments [list \
  -output_drc $reports/5_3_clock.drc.rpt \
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
check_antennas -report_file $reports/5_3_clock.antenna.rpt

set markers 0
if {[file exists $reports/5_3_clock.drc.rpt]} {
  set handle [open $reports/5_3_clock.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$markers > 0} {
  utl::error FLW 91 "$markers router violations after the clock edits"
}

check_supplies
save_stage 5_3_clock
