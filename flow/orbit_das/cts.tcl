# ===========================================================================
# cts.tcl   Clock trunks, trees, DDR selects and timing repair
# ===========================================================================

source [file dirname [info script]]/stage.tcl

open_top $build/4_place.odb {slow fast}
read_top_sdc
set block [ord::get_db_block]

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc output_net {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 50 "no cell $name"
  }
  return [[$inst findITerm X] getNet]
}

# ---------------------------------------------------------------------------
# Roots beside their pads
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
[$block findInst $core_root_cell] setLocation [expr {[$core xMax] - [to_dbu 25]}] [expr {[$core yMin] + [to_dbu 5]}]

set step 0
foreach name $adc_split_cells {
  lassign $adc_split_site x y
  [$block findInst $name] setLocation [to_dbu $x] [to_dbu [expr {$y + 8 * $step}]]
  incr step
}

# Placement buffered the long joins between the pads, the muxes and the adc
# branch buffers. With the roots beside their pads those buffers only add
# delay, so they go.
set root_buffers {}
foreach name [concat $core_root_cell $adc_split_cells $spi_root_cell] {
  foreach pin [[$block findInst $name] getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [lindex [lmap term [[$pin getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
           && ![string match u_* [[$driver getInst] getName]]} {
      lappend root_buffers [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    }
  }
}
if {[llength $root_buffers] > 0} {
  remove_buffers {*}$root_buffers
}
utl::report "root buffers removed: [llength $root_buffers]"

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------
# A trunk buffer goes in every trunk_step along the path and one at its
# end. Each goes in right after the driver of the root net, so the net
# keeps its name and its loads and ends at the last buffer.
proc build_trunk {net path prefix} {
  set points {}
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set d $::trunk_step} {$d < $length - $::trunk_step / 4} {set d [expr {$d + $::trunk_step}]} {
      lappend points [expr {$x0 + ($x1 - $x0) * $d / $length}] [expr {$y0 + ($y1 - $y0) * $d / $length}]
    }
    lappend points $x1 $y1
  }
  set buffers {}
  set k 0
  foreach {x y} $points {
    lappend buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_cell -net [$net getName] \
      -location [list $x $y] -buffer_name ${prefix}_$k -net_name ${prefix}_net_$k]]
    incr k
  }
  foreach buffer $buffers {
    foreach pin {A X} {
      [[$buffer findITerm $pin] getNet] setSigType CLOCK
    }
    lassign [$buffer getLocation] x y
    utl::report [format "%s at %.1f %.1f" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  utl::report "$prefix: $k buffers on [$net getName]"
  return $net
}

# The DDR mux selects come off the link branch here and go next to its root
# once the tree is built, so that the half registers sit at the leaves and
# switch after the selects.
set link_net [output_net $link_root_cell]
set ddr_selects {}
foreach pin [$link_net getITerms] {
  if {[regexp $ddr_select_pattern [[$pin getInst] getName]] && [[$pin getMTerm] getName] eq "S"} {
    lappend ddr_selects $pin
    $pin disconnect
  }
}
if {[llength $ddr_selects] != 10} {
  utl::error FLW 51 "[llength $ddr_selects] DDR mux selects on [$link_net getName], 10 planned"
}

set core_root [build_trunk [output_net $core_root_cell] $core_trunk core_trunk]
set link_root [build_trunk $link_net $link_trunk link_trunk]

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The falling-edge registers of an RTL block share one clock inverter. Each
# inverter is split into copies of at most one cluster of registers, placed
# among them, so that the tree builder balances the copies' inputs with the
# other registers. Left whole, an inverter drove 24 flops and arrived
# 1.2 ns late.
set tree_nets [list $core_root [output_net $capture_root_cell] $link_root [output_net $spi_root_cell]]
set inverter_master [[ord::get_db] findMaster $clock_inverter_cell]
set copies 0
foreach root $tree_nets {
  foreach pin [$root getITerms] {
    set inverter [$pin getInst]
    if {![$pin isInputSignal] || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
      continue
    }
    $inverter swapMaster $inverter_master
    set output [[$inverter findITerm Y] getNet]
    set sinks {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend sinks [list $load $x $y]
      }
    }
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $sinks]] {
      set trial [concat $group [list $entry]]
      set xs [lmap item $trial {lindex $item 1}]
      set ys [lmap item $trial {lindex $item 2}]
      set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {[llength $group] > 0 && ([llength $group] >= $cts_cluster_size || $spread > $inverter_reach)} {
        lappend groups $group
        set group [list $entry]
      } else {
        set group $trial
      }
    }
    lappend groups $group
    set first 0
    foreach group $groups {
      if {$first == 0} {
        set copy $inverter
      } else {
        set copy [odb::dbInst_create $block $inverter_master [$inverter getName]_copy_$first]
        [$copy findITerm A] connect $root
        set net [odb::dbNet_create $block [$output getName]_copy_$first]
        $net setSigType CLOCK
        [$copy findITerm Y] connect $net
        foreach entry $group {
          [lindex $entry 0] disconnect
          [lindex $entry 0] connect $net
        }
        incr copies
      }
      incr first
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
  }
}
utl::report "clock inverter copies $copies"

# The tree builder would balance the SRAM clock pins with the lanes, whose
# views carry their own insertion, and clock the SRAMs a lane's insertion
# early. They come off here and are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    foreach {pin tree} {A_CLK core B_CLK link} {
      set term [$inst findITerm $pin]
      lappend sram_clocks $term $tree
      $term disconnect
    }
  }
}

set start [clock seconds]
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf $tree_root_cell \
  -buf_list $tree_cells \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets
set minutes(tree) [expr {([clock seconds] - $start) / 60.0}]

# Two buffers beside the DDR cells take the selects, which keeps the root
# within the fanout limit of eight.
set buffer_master [[ord::get_db] findMaster $ddr_select_cell]
set ddr_selects [lsort -integer -index 1 [lmap pin $ddr_selects {list $pin [lindex [$pin getAvgXY] 1]}]]
set half [expr {([llength $ddr_selects] + 1) / 2}]
foreach k {0 1} {
  set group [lrange $ddr_selects [expr {$k * $half}] [expr {($k + 1) * $half - 1}]]
  set buffer [odb::dbInst_create $block $buffer_master ddr_select_buffer_$k]
  set net [odb::dbNet_create $block ddr_select_$k]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $link_root
  [$buffer findITerm X] connect $net
  lassign [[lindex $group 0 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
}

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# Each SRAM clock pin goes onto the tree buffer within reach whose arrival
# lands it nearest sram_clock_lead ahead of the mean of the tree's registers
# at the slow corner. The macro's input hold of 0.7 to 1.0 ns at that corner
# takes the lead as margin.
proc tree_buffers {root_cell} {
  set found {}
  set nets [list [[[$::block findInst $root_cell] findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found $inst
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc register_mean {root_cell corner} {
  set times {}
  foreach pin [tree_sinks $root_cell] {
    if {[[$pin getInst] isBlock] || [[$pin getMTerm] getName] eq "S"} {
      continue
    }
    set time [sink_arrival [sta_pin $pin] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Tries the nearest few in arrival and keeps the one that lands the pin
# closest to the target.
proc hang_on_tree {pin root_cell target tries} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set before [$pin getNet]
  set candidates {}
  foreach buffer [tree_buffers $root_cell] {
    set output [[$buffer findITerm X] getNet]
    if {[llength [$output getITerms]] > $::cts_cluster_size || $output eq $before} {
      continue
    }
    lassign [$buffer getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $::sram_clock_reach} {
      continue
    }
    set arrival [sink_arrival [sta_pin [$buffer findITerm X]] slow]
    lappend candidates [list [expr {abs($arrival - $target)}] $output]
  }
  if {$before ne "NULL"} {
    lappend candidates [list -1 $before]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 52 "no tree buffer within $::sram_clock_reach um of [[$pin getInst] getName]"
  }
  set best_miss inf
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $tries] {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [lindex $candidate 1]
    estimate_parasitics -placement
    set miss [expr {abs([sink_arrival [sta_pin $pin] slow] - $target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_net [lindex $candidate 1]
    }
  }
  $pin disconnect
  $pin connect $best_net
  utl::report [format "%s/%s on %s, %.3f ns from its target" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$best_net getName] $best_miss]
}

estimate_parasitics -placement
set tree_root [dict create core $core_root_cell link $link_root_cell]
foreach {pin tree} $sram_clocks {
  set root_cell [dict get $tree_root $tree]
  hang_on_tree $pin $root_cell [expr {[register_mean $root_cell slow] - $sram_clock_lead}] $sram_clock_tries
}

# The input pads pass a falling edge about 0.6 ns slower than a rising one
# at the slow corner, so the falling-edge registers and the lockup latches
# trail their tree. Each clock inverter and latch more than
# inverter_lead_floor behind the tree's mean is moved up its branch to the
# net that arrives early by that excess, but never above the tree's root.
# All arrivals are read before any move. Lifting every late register in the
# same way made the skew worse. The DDR halves stay at the leaves, behind
# their mux selects.
set lifts {}
set added [dict create]
foreach root_cell [list $core_root_cell $capture_root_cell $link_root_cell] {
  set target [register_mean $root_cell slow]
  foreach buffer [tree_buffers $root_cell] {
    set net [[$buffer findITerm X] getNet]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "GATE_N"} {
        set probe $load
      } elseif {[[$inst getMaster] getName] eq $clock_inverter_cell && [[$inst findITerm Y] getNet] ne "NULL"} {
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
          if {[$sink isInputSignal]} {
            set probe $sink
          }
        }
      } else {
        continue
      }
      set excess [expr {[sink_arrival [sta_pin $probe] slow] - $target}]
      if {$excess < $inverter_lead_floor || [regexp $ddr_half_pattern [[$probe getInst] getName]]} {
        continue
      }
      set wanted [expr {[sink_arrival [sta_pin [$buffer findITerm X]] slow] - $excess}]
      set best $net
      set best_miss $excess
      set driver $buffer
      while {[string match sg13g2_buf_* [[$driver getMaster] getName]] && ![regexp {^(core|link)_trunk_} [$driver getName]]} {
        set up [[$driver findITerm A] getNet]
        set driver [lindex [lmap term [$up getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$driver eq ""} {
          break
        }
        set driver [$driver getInst]
        lassign [$driver getLocation] x y
        lassign [$load getAvgXY] found load_x load_y
        set reach [expr {$probe eq $load ? $lift_reach : $inverter_lift_reach}]
        if {[ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]] > $reach} {
          continue
        }
        set miss [expr {abs([sink_arrival [sta_pin [$driver findITerm X]] slow] - $wanted)}]
        set fanout [llength [$up getITerms]]
        if {[dict exists $added [$up getName]]} {
          incr fanout [dict get $added [$up getName]]
        }
        if {$miss < $best_miss && $fanout <= $cts_cluster_size} {
          set best $up
          set best_miss $miss
        }
      }
      if {$best ne $net} {
        lappend lifts $load $best
        dict incr added [$best getName]
      }
    }
  }
}
foreach {load net} $lifts {
  $load disconnect
  $load connect $net
}
estimate_parasitics -placement
utl::report "falling-edge sinks lifted: [expr {[llength $lifts] / 2}]"

detailed_placement -max_displacement $max_displacement
global_connect
estimate_parasitics -placement
report_trees 5_cts_tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again first.
read_top_sdc

# The DDR delay chains are sized in the RTL, and repair would take their
# delay cells for buffers. They, the output muxes and every clock net stay
# as built, since repair rebuffered the adc root where a clock is the data.
foreach root_cell [list $core_root_cell $capture_root_cell $link_root_cell $spi_root_cell] {
  foreach net [concat [list [output_net $root_cell]] [lmap buffer [tree_buffers $root_cell] {[$buffer findITerm X] getNet}]] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getInst] getMaster] eq $inverter_master
            && [[[$pin getInst] findITerm Y] getNet] ne "NULL"} {
          [[[$pin getInst] findITerm Y] getNet] setDoNotTouch 1
        }
      }
    }
  }
}
foreach name [concat $core_root_cell $adc_split_cells $spi_root_cell] {
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin isOutputSignal]} {
      [$pin getNet] setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp $fixed_cell_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement
report_stage 5_cts_before_repair

set start [clock seconds]
with_scan_free {
  unset_case_analysis [get_ports $scan_mode_port]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports $scan_mode_port]
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
}
set minutes(repair) [expr {([clock seconds] - $start) / 60.0}]

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_trees 5_cts
utl::report [format "tree %.1f min, repair %.1f min" $minutes(tree) $minutes(repair)]

save_stage 5_cts
