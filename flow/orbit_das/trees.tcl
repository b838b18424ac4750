# ===========================================================================
# trees.tcl   Clock trees of the chip after its ECO stages
# ===========================================================================

set root_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root_dir/flow/orbit_das/stage.tcl
source $root_dir/scripts/pending.tcl

open_top $build/6_final.odb {slow typ fast}
read_spef $build/6_final.spef
read_top_sdc

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# The link tree goes on through the select trim to the DDR cells'
# registers and the forwarded clock's mux, whose select pin is its sink.
# The clock stage builds that part as a tree of its own behind the trim,
# and the trim delays it on purpose, so it is also reported alone. No
# other select pin counts as a sink.
set forwarded_clock_mux u_link_framer.u_clock_ddr.u_mux

proc clock_sinks {root_cell} {
  set sinks {}
  foreach pin [tree_sinks $root_cell] {
    set name [[$pin getInst] getName]
    if {[string match $::select_trim_pattern $name]
        || ([[$pin getMTerm] getName] eq "S" && $name ne $::forwarded_clock_mux)} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

set select_sinks [clock_sinks $ddr_select_root]
set link_sinks   [concat [clock_sinks $link_root_cell] $select_sinks]

set trees [list \
  core    [clock_sinks $core_root_cell]    $core_insertion_limit $core_skew_limit \
  capture [clock_sinks $capture_root_cell] $adc_insertion_limit  $adc_skew_limit \
  link    $link_sinks                      $adc_insertion_limit  $adc_skew_limit \
  spi     [clock_sinks $spi_root_cell]     {}                    {} \
  select  $select_sinks                    {}                    {}]

# ---------------------------------------------------------------------------
# Insertion and skew
# ---------------------------------------------------------------------------
# A lane counts with its internal insertion added at its clock pin.
set report_file $reports/6_eco.clock_trees.rpt
set report [open $report_file w]
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s  %s" tree corner sinks min mean max skew verdict]
set failures {}
set extremes {}
foreach {tree sinks insertion_limit skew_limit} $trees {
  foreach corner [sta::scenes] {
    set lane_delay [lane_latency $corner]
    set named {}
    foreach pin $sinks {
      set time [sink_arrival [sta_pin $pin] $corner]
      if {$time eq ""} {
        continue
      }
      if {[[[$pin getInst] getMaster] getName] eq "das_lane"} {
        set time [expr {$time + $lane_delay}]
      }
      lappend named [list [[$pin getInst] getName]/[[$pin getMTerm] getName] $time]
    }
    if {[llength $named] == 0} {
      utl::error FLW 96 "$tree tree has no timed sink at $corner"
    }

    set times [lmap entry $named {lindex $entry 1}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set verdict "-"
    if {$insertion_limit ne ""} {
      set verdict PASS
      if {$high > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        lappend failures [list $tree/$corner [format \
          "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d sinks, %.3f to %.3f ns" \
          $high $insertion_limit $skew $skew_limit [llength $times] $low $high]]
      }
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

set handle [open $report_file]
puts [read $handle]
close $handle

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# Every missed tree and corner must stand in the pending list, and every
# row there must still cover a miss.
set pending [pending_rows $root_dir/signoff/pending top-trees]
set covered {}
set unlisted 0
foreach failure $failures {
  lassign $failure item figure
  set row [pending_cover $pending $item]
  if {$row >= 0} {
    lappend covered $row
    puts [format "MISS  %-14s %s, listed as %s" $item $figure [lindex $pending $row 0]]
  } else {
    incr unlisted
    puts [format "FAIL  %-14s %s" $item $figure]
  }
}
foreach row [lsort -unique -integer $covered] {
  puts [format "      %s  %s" [lindex $pending $row 0] [lindex $pending $row 2]]
}
set stale [pending_stale $pending $covered]
foreach row $stale {
  puts [format "FAIL  %-14s listed in signoff/pending, but nothing under it fails" [lindex $row 0]]
}

puts "trees: [llength $failures] tree targets missed, $unlisted of them unlisted, [llength $stale] stale rows"
if {$unlisted > 0 || [llength $stale] > 0} {
  utl::error FLW 95 "$unlisted unlisted tree misses and [llength $stale] stale rows, see $report_file"
}
