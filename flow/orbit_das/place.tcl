# ===========================================================================
# place.tcl   Placement, repair and the placement checks
# ===========================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/plan.tcl

read_db $build/3_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every warning while the SDC is read is a name that matched nothing or a
# constraint that was dropped, so each one fails the stage.
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
if {$sdc_warnings > 0} {
  lappend failures "$sdc_warnings warnings while reading $::env(TOP_SDC)"
}

# The DDR cells, delay chains, trims and pad drivers set the link window.
# Timing-driven placement removes buffers on data paths, and took every
# link delay chain out once the pins were launched by registers, so they are
# held from here on with the nets they drive. The select net is left free
# for its tree, and the clock nets that feed the trims stay free for the
# scan stitching.
foreach inst [$block getInsts] {
  if {[regexp $fixed_cell_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getName] eq $ddr_select_root} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Link chains
# ---------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
set site_width [[[lindex $rows 0] getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock] && [[$inst getBBox] yMax] > [[[lindex $rows 8] getBBox] yMin]} {
    lappend taken [$inst getBBox]
  }
}

# The first free site at or east of x in the row, within link_chain_reach
proc free_site {row master x} {
  set origin [[$row getBBox] xMin]
  set y      [[$row getBBox] yMin]
  set x [expr {$origin + (($x - $origin) / $::site_width) * $::site_width}]
  set limit [expr {$x + [ord::microns_to_dbu $::link_chain_reach]}]
  while {$x <= $limit} {
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    foreach box $::taken {
      if {$x < [$box xMax] && $right > [$box xMin] && $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
    incr x $::site_width
  }
  utl::error FLW 75 "no free site for [$master getName] near [ord::dbu_to_microns $x] um"
}

set chains 0
foreach driver [$block getInsts] {
  if {![regexp {^(u_link_framer\.g_pin\\\[\d+\\\]\.)u_driver\.u_buffer$} [$driver getName] -> prefix]} {
    continue
  }
  set pad ""
  foreach pin [[[$driver findITerm X] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
      set pad [$pin getInst]
    }
  }
  if {$pad eq ""} {
    utl::error FLW 76 "[$driver getName] drives no pad"
  }
  set cells [list $driver]
  for {set stage 6} {$stage >= 0} {incr stage -1} {
    lappend cells [$block findInst "${prefix}u_delay.g_stage\\\[$stage\\\].u_delay"]
  }
  lappend cells [$block findInst "${prefix}u_ddr.u_xor"]
  if {"NULL" in $cells} {
    utl::error FLW 77 "the chain of ${prefix} is not complete"
  }

  set west [[$pad getBBox] xMin]
  foreach inst $cells step {0 1 2 3 4 5 6 7 8} {
    set row [lindex $rows [expr {max($step - 1, 0)}]]
    set column [lindex $link_chain_columns [expr {$step % 2}]]
    set x [free_site $row [$inst getMaster] [expr {$west + [ord::microns_to_dbu $column]}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
  }
  incr chains
}
if {$chains != 9} {
  lappend failures "$chains link chains placed, 9 planned"
}
utl::report "link chains placed: $chains"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set start [clock seconds]
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding \
  -timing_driven
set minutes(global) [expr {([clock seconds] - $start) / 60.0}]

# ---------------------------------------------------------------------------
# Scan segments
# ---------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# Synthesis ties every reset-less flop to one tie cell, which drove 3,320
# pins. Each pin gets a tie cell of its own beside it.
set start [clock seconds]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
estimate_parasitics -placement
repair_design
set minutes(repair) [expr {([clock seconds] - $start) / 60.0}]

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
set start [clock seconds]
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $max_displacement
optimize_mirroring
set minutes(detail) [expr {([clock seconds] - $start) / 60.0}]

if {[catch {check_placement -verbose -report_file_name $reports/place_check.rpt} message]} {
  lappend failures "cell placement: $message"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Repair buffers join the supply nets here, and the grid check then sees
# every placed cell on its rails.
global_connect

set loose_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      utl::warn FLW 10 "[$inst getName]/[[$pin getMTerm] getName] is on no supply net"
      incr loose_supplies
    }
  }
}
if {$loose_supplies > 0} {
  lappend failures "$loose_supplies supply pins on no net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core      [$block getCoreArea]
set grid_step [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend macros $inst
  set box    [$inst getBBox]
  set name   [$inst getName]
  set orient [$inst getOrient]
  set wanted [expr {[[$inst getMaster] getName] eq "das_lane" ? "R0" : "MX"}]
  if {$orient ne $wanted} {
    lappend failures "$name is $orient, $wanted planned"
  }
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_step || $y % $grid_step} {
    lappend failures "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Timing, slow corner, func mode
# ---------------------------------------------------------------------------
estimate_parasitics -placement

# A forwarded clock leaves on an output port that has no data check of
# its own, so a port that sources a clock is not taken for an
# unconstrained endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]

set open_endpoints {}
set setup_problems 0
foreach line [split $setup_log \n] {
  if {[regexp {^Warning} $line]} {
    set section [expr {[regexp {unconstrained endpoint} $line] ? "endpoints" : "other"}]
    if {$section eq "other"} {
      incr setup_problems
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint] && $section eq "endpoints" && $endpoint ni $clock_ports} {
    lappend open_endpoints $endpoint
  }
}
if {[llength $open_endpoints] > 0} {
  lappend failures "[llength $open_endpoints] unconstrained endpoints, first [lindex $open_endpoints 0]"
}
if {$setup_problems > 0} {
  lappend failures "check_setup reports $setup_problems problems"
}
set channel [open $reports/place_check_setup.rpt w]
puts $channel $setup_log
close $channel

set cells   0
set buffers 0
set area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 \
  > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt

utl::teeStringBegin
report_checks -path_delay max -group_path_count 1 -format end -digits 3
set groups [utl::teeStringEnd]

set channel [open $reports/place_summary.rpt w]
puts $channel [format "%-30s %s"   "corner, mode"        "slow_1p08V_125C, func"]
puts $channel [format "%-30s %d"   "standard cells"      $cells]
puts $channel [format "%-30s %d"   "of which buffers"    $buffers]
puts $channel [format "%-30s %.0f" "cell area um2"       $area]
puts $channel [format "%-30s %.3f" "setup wns ns"        [expr {min(0.0, $wns) * 1e9}]]
puts $channel [format "%-30s %.3f" "setup tns ns"        [expr {$tns * 1e9}]]
foreach line [split $groups \n] {
  regexp {group (.+)$} $line -> group
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    puts $channel [format "%-30s %s" "worst slack $group ns" $slack]
  }
}
foreach {stage label} {global "global placement" repair "repair_design" detail "detailed placement"} {
  puts $channel [format "%-30s %.1f" "$label minutes" $minutes($stage)]
}
foreach failure $failures {
  puts $channel "fail: $failure"
}
close $channel

# A failed run keeps its database under another name, so that make never
# takes it for a finished stage.
if {[llength $failures] > 0} {
  write_db $build/4_place_failed.odb
  foreach failure $failures {
    utl::warn FLW 11 $failure
  }
  utl::error FLW 12 "[llength $failures] placement checks failed"
}
file delete -force $build/4_place_failed.odb
write_db $build/4_place.odb
write_verilog -remove_cells $netlist_skip $build/4_place.v
