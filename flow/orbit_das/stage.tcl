# ===========================================================================
# stage.tcl   Loading, checks and reports of the later stages
# ===========================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/plan.tcl

set stage_start [clock seconds]

# With more than one corner, each corner's views are read under its name.
proc open_top {database corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $database
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every warning while the SDC is read is a name that matched nothing or a
# dropped constraint, so each one stops the stage.
proc read_top_sdc {} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $::env(TOP_SDC)
  set text [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $text line]} {
    utl::error FLW 40 "$::env(TOP_SDC): $line"
  }
  set_propagated_clock [all_clocks]
}

# The scan enable is left free during repair, so that shift paths get their
# hold buffers too, and held low again for the reports. Repair skips a net
# under case analysis, so the caller frees scan_mode around repair_design
# to have its pad buffered.
proc with_scan_free {script} {
  unset_case_analysis [get_ports $::scan_enable_port]
  uplevel 1 $script
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

# The DDR cells, delay chains, trims and pad drivers, with their nets, are
# held through every repair, since the link window rests on their delays.
proc hold_fixed_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::fixed_cell_pattern [$inst getName]]} {
      $inst setDoNotTouch $held
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
          [$pin getNet] setDoNotTouch $held
        }
      }
    }
  }
}

# Shift clocking for hold repair: scan_mode high, scan_clk through every
# root mux and kept apart from the functional clocks, so that the paths
# between trees get their buffers and the ADC inputs none.
proc with_shift_clock {script} {
  set mode [get_ports $::scan_mode_port]
  set functional [all_clocks]
  unset_case_analysis $mode
  set_case_analysis 1 $mode
  create_clock -name shift_clock -period $::scan_clock_period [get_ports $::scan_clock_port]
  set_propagated_clock [get_clocks shift_clock]
  set_clock_uncertainty -hold $::scan_clock_hold [get_clocks shift_clock]
  set_clock_groups -name shift_apart -asynchronous -group [get_clocks shift_clock] -group $functional
  uplevel 1 $script
  unset_clock_groups -asynchronous -name shift_apart
  delete_clock [get_clocks shift_clock]
  unset_case_analysis $mode
  set_case_analysis 0 $mode
}

proc check_supplies {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$pin getMTerm] getName]
      }
    }
  }
  if {[llength $loose] > 0} {
    utl::error FLW 41 "[llength $loose] supply pins on no net, first [lindex $loose 0]"
  }
}

# Slack of each clock group at each corner, and the worst paths
proc report_stage {name} {
  set lines {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-6s setup WNS %8s ns  TNS %10s ns  hold WNS %8s ns  TNS %10s ns" $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
  }
  utl::teeStringBegin
  report_checks -path_delay max -group_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 1 -format end -digits 3
  set groups [utl::teeStringEnd]
  set summary [open $::reports/$name.summary.rpt w]
  puts $summary [join $lines \n]
  puts $summary $groups
  close $summary
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count $::report_paths -fields {slew cap fanout} \
    -digits 3 > $::reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count $::report_paths -fields {slew cap fanout} \
    -digits 3 > $::reports/$name.hold.rpt
  report_clock_latency -include_internal_latency -digits 3 > $::reports/$name.clock_latency.rpt
  report_clock_skew -include_internal_latency -digits 3 > $::reports/$name.clock_skew.rpt
}

proc save_stage {name} {
  write_db $::build/$name.odb
  utl::report "stage $name saved after [expr {[clock seconds] - $::stage_start}] s"
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Sinks below a root cell, found through the tree's buffers and inverters.
# The early branch that the clock stage may hang beside the root, on the
# root's input, belongs to the tree.
proc tree_sinks {root_cell} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $root_cell] findITerm X] getNet]]
  set early [$block findInst ${root_cell}_early]
  if {$early ne "NULL"} {
    lappend nets [[$early findITerm X] getNet]
  }
  set sinks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      # A diode on a clock net is no sink.
      if {[[$inst getMaster] getName] eq $::antenna_cell} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        # The tree builder's dummy loads drive nothing.
        set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The lane's own insertion, from its view at each corner
proc lane_latency {corner} {
  set variable [dict get {slow LANE_LIB typ LANE_TYP_LIB fast LANE_FAST_LIB} $corner]
  set handle [open $::env($variable)]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 42 "$::env($variable) gives no clock tree latency"
  }
  return $value
}

# Arrival of the active edge at a sink in ns, from the clock's edge at its
# source, midway between the early and late arrival at one corner
proc sink_arrival {pin corner} {
  set edge [expr {[get_property $pin lib_pin_name] eq "GATE_N" ? "fall" : "rise"}]
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name clock source]
          && $name eq $corner} {
        set source_edge [expr {$source eq "^" ? "rise" : "fall"}]
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# Insertion and skew of each tree at each loaded corner. A lane counts with
# its internal insertion added at its clock pin. Returns the number of
# missed targets.
proc report_trees {name} {
  set trees [list \
    core    $::core_root_cell    $::core_insertion_limit $::core_skew_limit \
    capture $::capture_root_cell $::adc_insertion_limit  $::adc_skew_limit \
    link    $::link_root_cell    $::adc_insertion_limit  $::adc_skew_limit \
    spi     $::spi_root_cell     {}                      {} \
    select  $::ddr_select_root   {}                      {}]
  set report [open $::reports/$name.clock_trees.rpt w]
  puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s  %s" tree corner sinks min mean max skew verdict]
  set missed 0
  set extremes {}
  foreach {tree root insertion_limit skew_limit} $trees {
    set sinks [tree_sinks $root]
    foreach corner [sta::scenes] {
      set times {}
      set named {}
      set lane_delay [lane_latency $corner]
      foreach pin $sinks {
        if {[[$pin getMTerm] getName] eq "S" || [string match $::select_trim_pattern [[$pin getInst] getName]]} {
          continue
        }
        set time [sink_arrival [sta_pin $pin] $corner]
        if {$time eq ""} {
          continue
        }
        if {[[[$pin getInst] getMaster] getName] eq "das_lane"} {
          set time [expr {$time + $lane_delay}]
        }
        lappend times $time
        lappend named [list [[$pin getInst] getName]/[[$pin getMTerm] getName] $time]
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {$high - $low}]
      set verdict ""
      if {$insertion_limit ne ""} {
        set ok [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
        incr missed [expr {!$ok}]
      }
      puts $report [format "%-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f  %s" \
        $tree $corner [llength $times] $low $mean $high $skew $verdict]
      set ranked [lsort -real -index 1 $named]
      foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        lappend extremes [format "  %-8s %-6s %8.3f  %s" $tree $corner [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
  puts $report "\nEarliest and latest sinks"
  puts $report [join $extremes \n]
  close $report
  set handle [open $::reports/$name.clock_trees.rpt]
  puts [read $handle]
  close $handle
  return $missed
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
