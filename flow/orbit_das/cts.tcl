# ===========================================================================
# cts.tcl   Clock trunks, trees, DDR selects, scan branches, repair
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

# The select trim hangs on the link tree like a register, and the select
# net behind it gets a tree of its own, which clocks the DDR cells'
# registers and the forwarded clock's mux.
set link_net [output_net $link_root_cell]
set trim_inputs {}
foreach pin [$link_net getITerms] {
  if {[$pin isInputSignal] && [string match $select_trim_pattern [[$pin getInst] getName]]} {
    lappend trim_inputs $pin
  }
}
if {[llength $trim_inputs] != 1} {
  utl::error FLW 51 "[llength $trim_inputs] select trim inputs on [$link_net getName], 1 planned"
}
set select_net [output_net $ddr_select_root]
$select_net setSigType CLOCK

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
set tree_nets [list $core_root [output_net $capture_root_cell] $link_root [output_net $spi_root_cell] $select_net]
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

# The tree builder moves the select trim's input onto a leaf, so the held
# cells are freed for it and held again below.
foreach inst [$block getInsts] {
  if {[regexp $fixed_cell_pattern [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set start [clock seconds]
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf $tree_root_cell \
  -buf_list $tree_cells \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets
set minutes(tree) [expr {([clock seconds] - $start) / 60.0}]

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# Each SRAM clock pin goes onto the tree buffer within reach whose arrival
# lands it nearest sram_clock_lead ahead of the mean of the tree's registers
# at the slow corner. The macro's input hold of 0.7 to 1.0 ns at that corner
# takes the lead as margin. In run R4, hung for a lead of 0.30 ns, the
# buffer macros' clock pins arrived 0.26 ns (core) and 0.48 ns (link) ahead
# of their trees' means once extracted, the earliest sinks of both trees.
# In run R5, hung for 0.20 ns, the earliest came 0.29 ns (core) and 0.30 ns
# (link) ahead, 0.09 ns more than this stage's estimate, so the lead asked
# here is now 0.10 ns.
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

# The tree's buffers are legalized before the steps below measure them.
# Unlegalized, the core mean read 0.37 ns later.
detailed_placement -max_displacement $max_displacement
global_connect

# Clock wires are estimated on clock_estimate_layers from here to the repair.
# The platform's clock wire is almost four times as resistive as the upper
# layers that the trunks and branches route on, and put the core mean 0.7 ns
# later than extraction did, most of it on the trunks. The steps below
# balance against the core trunk, so they need the closer figure.
set_wire_rc -clock -layers $clock_estimate_layers
estimate_parasitics -placement

# Puts delay cells between a net and some of its loads, largest first, for
# as long as the measured arrival stays short of the target. Only the
# smallest cell may pass it, and only to land nearer. Returns the cells
# added and the arrival reached.
proc delay_loads {loads net prefix location target measure} {
  set arrival [uplevel #0 $measure]
  set added 0
  set smallest [lindex $::delay_cells end]
  foreach name $::delay_cells {
    set master [[ord::get_db] findMaster $name]
    while {1} {
      set cell [odb::dbInst_create $::block $master ${prefix}_$added]
      set output [odb::dbNet_create $::block ${prefix}_net_$added]
      $output setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      $cell setLocation [to_dbu [lindex $location 0]] [to_dbu [lindex $location 1]]
      $cell setPlacementStatus PLACED
      estimate_parasitics -placement
      set trial [uplevel #0 $measure]
      if {$trial > $target && ($name ne $smallest || $trial - $target >= $target - $arrival)} {
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
      }
      set arrival $trial
      set net $output
      incr added
    }
  }
  return [list $added $arrival]
}

estimate_parasitics -placement
set tree_root [dict create core $core_root_cell link $link_root_cell]
foreach {pin tree} $sram_clocks {
  set root_cell [dict get $tree_root $tree]
  hang_on_tree $pin $root_cell [expr {[register_mean $root_cell slow] - $sram_clock_lead}] $sram_clock_tries
}

# The tree's buffers come in steps of 0.1 to 0.2 ns, and in run R5 one
# buffer macro clock pin landed 0.11 ns ahead of its target here. A pin that
# leads its target by more than sram_clock_tolerance gets delay cells in
# front of it.
proc sram_arrival {pin} {
  return [sink_arrival [sta_pin $pin] slow]
}
set sram_trims 0
foreach {pin tree} $sram_clocks {
  set root_cell [dict get $tree_root $tree]
  set target [expr {[register_mean $root_cell slow] - $sram_clock_lead}]
  set arrival [sram_arrival $pin]
  if {$arrival < $target - $sram_clock_tolerance} {
    lassign [$pin getAvgXY] found x y
    lassign [delay_loads [list $pin] [$pin getNet] sram_clock_trim_$sram_trims \
               [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $target [list sram_arrival $pin]] cells reached
    utl::report [format "%s/%s: %.3f ns, %d delay cells, %.3f ns against %.3f" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $arrival $cells $reached $target]
    incr sram_trims
  }
}

# The input pads pass a falling edge about 0.6 ns slower than a rising one
# at the slow corner, so the falling-edge registers and the lockup latches
# trail their tree. Each clock inverter and latch more than
# inverter_lead_floor behind the tree's mean is moved up its branch to the
# net that arrives early by that excess, but never above the tree's root.
# The capture tree's root is a buffer too, and in run R3 an inverter climbed
# past it onto the mux output, 0.87 ns ahead of the tree's mean.
# All arrivals of a round are read before any move, and a second round
# takes what the first left late. Lifting every late register in the same
# way made the skew worse. The DDR cells' registers hang on the select tree
# behind the trim and are left alone, and the chain heads are hung apart
# below. The SRAM clocks and the lifts are judged on the clock wire
# estimate set above, which came nearer extraction than the platform's.
set added [dict create]
for {set lift_round 1} {$lift_round <= $lift_rounds} {incr lift_round} {
  set lifts {}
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
        set name [[$probe getInst] getName]
        if {$excess < $inverter_lead_floor || [regexp $ddr_half_pattern $name] || [regexp $chain_head_pattern $name]} {
          continue
        }
        set wanted [expr {[sink_arrival [sta_pin [$buffer findITerm X]] slow] - $excess}]
        set best $net
        set best_miss $excess
        set driver $buffer
        while {[string match sg13g2_buf_* [[$driver getMaster] getName]] && ![regexp {^(core|link)_trunk_} [$driver getName]]
               && [$driver getName] ne $root_cell} {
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
  utl::report "falling-edge sinks lifted in round $lift_round: [expr {[llength $lifts] / 2}]"
}

# Falling-edge sinks of the capture and link trees that the lifts left more
# than inverter_lead_floor behind their tree's mean share branch buffers of
# their own, one for each group of them within inverter_reach, placed among
# them. Each buffer is fed from the net up the group's branch, trunks
# included, that brings its latest sink nearest the mean, or from an early
# branch: a buffer beside the tree's root, on the root's input, that counts
# as part of the tree. Only nets with a free load within
# inverter_lift_reach are tried, each on the clock wire estimate, with the
# mean read again after each trial, and the pass below delays the sinks
# that then lead. On the placement of run R4 the lifts alone left such
# sinks up to 1.1 ns behind, since every earlier net within reach already
# drove a full cluster, and a buffer for each group on the root's input
# moved the trees 0.36 ns later.
proc driver_of {net} {
  return [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
}
proc upstream_nets {net root_cell} {
  set found {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[[$driver getInst] getName] eq $root_cell} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend found $net
  }
  return $found
}
proc latest_miss {sinks root_cell} {
  set target [register_mean $root_cell slow]
  return [expr {[tcl::mathfunc::max {*}[lmap sink $sinks {sink_arrival [sta_pin $sink] slow}]] - $target}]
}
set branch_master [[ord::get_db] findMaster $branch_cell]
set branches 0
foreach root_cell [list $capture_root_cell $link_root_cell] {
  set target [register_mean $root_cell slow]
  set late {}
  foreach sink [tree_sinks $root_cell] {
    set name [[$sink getInst] getName]
    if {[regexp $ddr_half_pattern $name] || [regexp $chain_head_pattern $name]} {
      continue
    }
    set home [$sink getNet]
    set driver [driver_of $home]
    if {[[$sink getMTerm] getName] eq "GATE_N"} {
      set movable $sink
    } elseif {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $clock_inverter_cell
              && [llength [$home getITerms]] == 2} {
      set movable [[$driver getInst] findITerm A]
    } else {
      continue
    }
    set time [sink_arrival [sta_pin $sink] slow]
    if {$time ne "" && $time - $target > $inverter_lead_floor} {
      lassign [$movable getAvgXY] found x y
      lappend late [list $sink $movable $x $y]
    }
  }
  # Groups of sinks within inverter_reach of the group's first
  set groups {}
  foreach entry [lsort -integer -index 3 $late] {
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      set first [lindex $groups $k 0]
      if {[ord::dbu_to_microns [expr {abs([lindex $entry 2] - [lindex $first 2]) + abs([lindex $entry 3] - [lindex $first 3])}]] <= $inverter_reach} {
        lset groups $k [concat [lindex $groups $k] [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }
  set early ""
  if {[llength $groups] > 0} {
    set root [$block findInst $root_cell]
    set early [odb::dbInst_create $block [$root getMaster] ${root_cell}_early]
    set early_net [odb::dbNet_create $block ${root_cell}_early_net]
    $early_net setSigType CLOCK
    [$early findITerm A] connect [[$root findITerm A] getNet]
    [$early findITerm X] connect $early_net
    $early setLocation {*}[$root getLocation]
    $early setPlacementStatus PLACED
  }
  foreach group $groups {
    set sinks [lmap entry $group {lindex $entry 0}]
    set homes [lmap entry $group {[lindex $entry 1] getNet}]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 3}]] / double([llength $group]))}]
    set before [latest_miss $sinks $root_cell]
    set cell [odb::dbInst_create $block $branch_master clock_branch_$branches]
    set output [odb::dbNet_create $block clock_branch_net_$branches]
    $output setSigType CLOCK
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach entry $group {
      [lindex $entry 1] disconnect
      [lindex $entry 1] connect $output
    }
    set best ""
    set best_score [expr {$before > 0 ? $before : 0}]
    foreach up [concat [upstream_nets [lindex $homes 0] $root_cell] [list $early_net]] {
      lassign [[[driver_of $up] getInst] getLocation] up_x up_y
      if {[llength [$up getITerms]] > $cts_cluster_size
          || [ord::dbu_to_microns [expr {abs($up_x - $x) + abs($up_y - $y)}]] > $inverter_lift_reach} {
        continue
      }
      [$cell findITerm A] connect $up
      estimate_parasitics -placement
      set miss [latest_miss $sinks $root_cell]
      [$cell findITerm A] disconnect
      set score [expr {$miss > 0 ? $miss : -0.001 * $miss}]
      if {$score < $best_score} {
        set best $up
        set best_score $score
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      foreach entry $group home $homes {
        [lindex $entry 1] disconnect
        [lindex $entry 1] connect $home
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      utl::report [format "%d late sinks at %.0f %.0f, %.3f ns behind: no branch lands nearer" \
        [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $before]
    } else {
      [$cell findITerm A] connect $best
      utl::report [format "%d late sinks at %.0f %.0f, %.3f ns behind: branched from %s, latest %.3f ns from the mean" \
        [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $before [$best getName] $best_miss]
      incr branches
    }
  }
  if {$early ne "" && [llength [$early_net getITerms]] == 1} {
    odb::dbInst_destroy $early
    odb::dbNet_destroy $early_net
  }
}
estimate_parasitics -placement
utl::report "late sink branches: $branches"

# Sinks of the capture and link trees that still lead the tree's mean by
# more than inverter_lead_floor get delay cells in front of them, one chain
# for the sinks of a net. In run R3 the reset synchronizer of the link
# domain sat on a trunk buffer 0.5 ns ahead of its tree, and seven
# falling-edge registers of the capture tree ended 0.3 to 0.4 ns ahead.
proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {sink_arrival [sta_pin $pin] slow}]]
}
set trimmed 0
foreach root_cell [list $capture_root_cell $link_root_cell] {
  set target [register_mean $root_cell slow]
  set early [dict create]
  foreach pin [tree_sinks $root_cell] {
    set inst [$pin getInst]
    set name [$inst getName]
    if {[$inst isBlock] || [[$pin getMTerm] getName] eq "S" || [regexp $ddr_half_pattern $name]
        || [regexp $chain_head_pattern $name] || [string match $select_trim_pattern $name]} {
      continue
    }
    set time [sink_arrival [sta_pin $pin] slow]
    if {$time ne "" && $time < $target - $inverter_lead_floor} {
      dict lappend early [$pin getNet] $pin
    }
  }
  dict for {net pins} $early {
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
                       [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    lassign [delay_loads $pins $net clock_trim_$trimmed $location $target [list latest_arrival $pins]] cells arrival
    utl::report [format "%s: %d sinks on %d delay cells, %.3f ns against %.3f" \
      [$net getName] [llength $pins] $cells $arrival $target]
    incr trimmed
  }
}
detailed_placement -max_displacement $max_displacement
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Chain heads
# ---------------------------------------------------------------------------
# The falling-edge chain heads lie in the south band, beside the scan_in
# pads and far below the core root. Lifted up their branches they still
# trailed the core mean by up to 1 ns. Their inverters come off the tree
# and are merged into one for each chain_head_group heads, fed from the
# nearest core trunk buffer in the band through delay cells that land the
# heads on the core mean at the slow corner.
set heads {}
foreach inst [$block getInsts] {
  if {[regexp $chain_head_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend heads [list [$inst findITerm CLK] {*}[lrange [[$inst findITerm CLK] getAvgXY] 1 2]]
  }
}
if {[llength $heads] != $scan_chains} {
  utl::error FLW 53 "[llength $heads] chain heads found, $scan_chains planned"
}
set head_target [register_mean $core_root_cell slow]

set old_inverters {}
foreach entry $heads {
  set pin [lindex $entry 0]
  set driver [lindex [lmap term [[$pin getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  lappend old_inverters [[$driver getInst] getName]
  $pin disconnect
}

# Sorted by name, since the order of destruction decides the ids that later
# cells reuse, and object handles sort by memory address.
foreach name [lsort -unique $old_inverters] {
  set inverter [$block findInst $name]
  set output [[$inverter findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
  }
}

set head_x [expr {[tcl::mathop::+ {*}[lmap entry $heads {lindex $entry 1}]] / [llength $heads]}]
set head_y [expr {[tcl::mathop::+ {*}[lmap entry $heads {lindex $entry 2}]] / [llength $heads]}]
set feed_buffer ""
foreach inst [$block getInsts] {
  if {[string match core_trunk_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
    if {$feed_buffer eq "" || $distance < $feed_distance} {
      set feed_buffer $inst
      set feed_distance $distance
    }
  }
}
set feed_net [[$feed_buffer findITerm X] getNet]

set inverter_pins {}
set group_index 0
set heads [lsort -integer -index 1 $heads]
for {set first 0} {$first < [llength $heads]} {incr first $chain_head_group} {
  set group [lrange $heads $first [expr {$first + $chain_head_group - 1}]]
  set inverter [odb::dbInst_create $block $inverter_master chain_head_inverter_$group_index]
  set net [odb::dbNet_create $block chain_head_clock_$group_index]
  $net setSigType CLOCK
  [$inverter findITerm Y] connect $net
  [$inverter findITerm A] connect $feed_net
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  lappend inverter_pins [$inverter findITerm A]
  incr group_index
}

proc head_arrival {} {
  set times [lmap entry $::heads {sink_arrival [sta_pin [lindex $entry 0]] slow}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
estimate_parasitics -placement
lassign [delay_loads $inverter_pins $feed_net chain_head_delay \
  [list [ord::dbu_to_microns $head_x] [ord::dbu_to_microns [lindex [$feed_buffer getLocation] 1]]] \
  $head_target head_arrival] cells arrival
utl::report [format "chain heads on %s through %d delay cells, %.3f ns against the core mean %.3f ns" \
  [$feed_buffer getName] $cells $arrival $head_target]

# ---------------------------------------------------------------------------
# Scan clock branches
# ---------------------------------------------------------------------------
# In shift mode every root mux passes scan_clk. The core tree then gets it
# through the core mux beside the southeast pad and the whole core trunk,
# and arrives about 2.7 ns after the spi tree and 1 to 1.5 ns after the adc
# trees, which fails hold between them. Each mux gets its own buffered
# branch from the scan_clk pad, and delay cells in front of the spi and adc
# muxes' scan inputs bring those trees' mean onto the core mean at the slow
# corner. Functional mode never passes them. The capture and link trees
# share the adc mux, so their average is matched, and hold repair takes
# the rest.

set pad_net [[[$block findInst $core_root_cell] findITerm $scan_clock_pin] getNet]
set pad_pin [lindex [lmap term [$pad_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
set pad_x [ord::dbu_to_microns [lindex [$pad_pin getAvgXY] 1]]
set branch_ends [dict create]
foreach {tree mux_cell} [list core $core_root_cell adc [lindex $adc_split_cells 0] spi $spi_root_cell] {
  set mux_pin [[$block findInst $mux_cell] findITerm $scan_clock_pin]
  lassign [$mux_pin getAvgXY] found mux_x mux_y
  set mux_x [ord::dbu_to_microns $mux_x]
  set mux_y [ord::dbu_to_microns $mux_y]
  if {$tree eq "core"} {
    set path [list $pad_x $scan_branch_y $mux_x $scan_branch_y]
  } else {
    set path [list $pad_x $scan_branch_y $scan_branch_column $scan_branch_y \
                   $scan_branch_column $mux_y $mux_x $mux_y]
  }
  set start [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -load_pins [sta_pin $mux_pin] \
    -location [list $pad_x $scan_branch_y] -buffer_name scan_branch_$tree -net_name scan_branch_net_$tree]]
  [[$start findITerm X] getNet] setSigType CLOCK
  build_trunk [[$start findITerm X] getNet] $path scan_trunk_$tree
  dict set branch_ends $tree [list $mux_pin $mux_x $mux_y]
}

proc tree_mean {trees} {
  set means [lmap tree $trees {register_mean [dict get $::tree_roots $tree] slow}]
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}
set tree_roots [dict create core $core_root_cell capture $capture_root_cell link $link_root_cell spi $spi_root_cell]
with_shift_clock {
  estimate_parasitics -placement
  set shift_target [tree_mean core]
  foreach {branch trees} {spi spi adc {capture link}} {
    lassign [dict get $branch_ends $branch] mux_pin mux_x mux_y
    set before [tree_mean $trees]
    lassign [delay_loads [list $mux_pin] [$mux_pin getNet] scan_delay_$branch [list $mux_x $mux_y] \
      $shift_target [list tree_mean $trees]] cells arrival
    utl::report [format "shift mode, %s: %d delay cells take the mean from %.3f to %.3f ns against the core mean %.3f ns" \
      $branch $cells $before $arrival $shift_target]
  }
}

source $::platform/setRC.tcl
estimate_parasitics -placement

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
foreach inst [$block getInsts] {
  if {[regexp {^(chain_head|scan_branch|scan_trunk|scan_delay)_} [$inst getName]]} {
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

# Hold is repaired in both modes. The shift pass times the paths between
# trees, which the functional constraints cut, on the estimate that the
# balance above used. The buffer macros' clock pins carry a larger hold
# uncertainty meanwhile, because their inputs lost up to 0.22 ns of hold
# slack between the global-route estimate and extraction.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] \
  -filter {name == A_CLK || name == B_CLK}]
set start [clock seconds]
with_scan_free {
  unset_case_analysis [get_ports $scan_mode_port]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports $scan_mode_port]
  repair_timing -setup -verbose
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose

  set_wire_rc -clock -layers $clock_estimate_layers
  estimate_parasitics -placement
  with_shift_clock {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
    report_worst_slack -min -digits 3
  }
  source $::platform/setRC.tcl
  estimate_parasitics -placement
  unset_clock_uncertainty -hold $sram_clock_pins
}
set minutes(repair) [expr {([clock seconds] - $start) / 60.0}]

# No optimize_mirroring here. After the edits above it flipped a few cells
# differently from one build folder to the next, and cells were already
# mirrored at placement.
detailed_placement -max_displacement $max_displacement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_trees 5_cts
utl::report [format "tree %.1f min, repair %.1f min" $minutes(tree) $minutes(repair)]

save_stage 5_cts
