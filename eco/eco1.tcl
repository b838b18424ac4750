# ===========================================================================
# eco1.tcl   ECO stage on the routed chip
# ===========================================================================

source $::env(ROOT)/flow/orbit_das/stage.tcl

open_top $::env(ECO_START_DB) {slow typ fast}
set block [ord::get_db_block]
source $build/objects/cones.tcl

set max_loads 8

# ECO 1 ran first with this script, whose names it keeps by default
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set eco_prefix ${eco_name}_

# ---------------------------------------------------------------------------
# Start state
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

remove_fillers
global_route -start_incremental

# The database escapes the brackets of bus bits in its names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "ECO: no instance $name"
  }
  return $inst
}

proc find_pin {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} {
    utl::error FLW 91 "ECO: no pin $name on [$inst getName]"
  }
  return $pin
}

proc pin_location {pin} {
  lassign [[$pin getInst] getLocation] x y
  return [list $x $y]
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

# ---------------------------------------------------------------------------
# Split registers
# ---------------------------------------------------------------------------
# A register that synthesis had merged with the one that the patch changes
# keeps its cell, loads and data cone under its own name.
foreach entry $eco_renames {
  lassign $entry old_name new_name net_name
  set inst [find_inst $old_name]
  $inst rename [db_name $new_name]
  dict set old_cells [$inst getName] [dict get $old_cells [db_name $old_name]]
  dict unset old_cells [db_name $old_name]
  [[find_pin $inst Q] getNet] rename [db_name $net_name]
  utl::report "renamed $old_name to $new_name"
}

# ---------------------------------------------------------------------------
# New registers and cone cells
# ---------------------------------------------------------------------------
# A new register stands beside the register of its bus that the database
# already has. Cone cells start at the register that they feed and are
# moved to the middle of their pins below.
set new_nets [dict create]
proc cone_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net_name $::eco_prefix[regsub -all {[^A-Za-z0-9_]} $name _]
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  return [dict get $::new_nets $name]
}

set new_insts {}
set location [dict create]
foreach entry $eco_registers {
  lassign $entry name master state beside connections
  if {$state ne "new"} {
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  lappend new_insts $inst
  foreach {pin reference} $connections {
    if {[string match q:* $reference]} {
      set net_name [db_name [string range $reference 2 end]]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      [find_pin $inst $pin] connect $net
      dict set new_nets [string range $reference 2 end] $net
    }
  }
  dict set location [db_name $name] [[find_inst $beside] getLocation]
}

foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $eco_prefix[regsub -all {[^A-Za-z0-9_]} $name _]]
  lappend new_insts $inst
  foreach {pin reference} $connections {
    if {[string match n:* $reference]} {
      [find_pin $inst $pin] connect [cone_net [string range $reference 2 end]]
    }
  }
}

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------
# A leaf is a register, macro or pad output, a port or a constant. Its net
# may already drive a buffer tree, so the input takes the nearest net of
# that tree with room for one more load.
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}

proc driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {0 0}
}

proc nearest_net {nets place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach room {1 0} {
    foreach net $nets {
      if {$room && [load_count $net] >= $::max_loads} {
        continue
      }
      lassign [driver_location $net] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return $best
}

proc leaf_net {reference place} {
  set block [ord::get_db_block]
  if {[regexp {^const:([01])$} $reference -> value]} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin    [expr {$value ? "L_HI" : "L_LO"}]
    set count [llength $::new_insts]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $::eco_prefix${master}_$count]
    lappend ::new_insts $tie
    dict set ::location [$tie getName] $place
    set net [odb::dbNet_create $block $::eco_prefix${master}_net_$count]
    [$tie findITerm $pin] connect $net
    return $net
  }
  if {[regexp {^port:(.*)$} $reference -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 93 "ECO: no port $name"
    }
    return [$bterm getNet]
  }
  if {![regexp {^(.*)/([^/]+)$} $reference -> inst_name pin_name]} {
    utl::error FLW 94 "ECO: leaf $reference not understood"
  }
  set pin [find_pin [find_inst $inst_name] $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::eco_prefix[regsub -all {[^A-Za-z0-9_]} $reference _]]
    $pin connect $net
    touch $net
  }
  return [nearest_net [tree_nets $net] $place]
}

# Control pins take the net of the nearest register that has the same one
proc sibling_net {siblings pin_name place} {
  set nets {}
  foreach name $siblings {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst ne "NULL"} {
      set net [[find_pin $inst $pin_name] getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 95 "ECO: no register with the $pin_name net wanted"
  }
  return [nearest_net $nets $place]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
utl::report "ECO cells created [llength $new_insts]"

foreach entry $eco_registers {
  lassign $entry name master state beside connections
  if {$state ne "new"} {
    dict set location [db_name $name] [[find_inst $name] getLocation]
  }
}

set released {}
foreach entry $eco_registers {
  lassign $entry name master state beside connections
  set inst [find_inst $name]
  set place [dict get $location [db_name $name]]
  foreach {pin reference} $connections {
    set iterm [find_pin $inst $pin]
    switch -glob -- $reference {
      n:* { set net [cone_net [string range $reference 2 end]] }
      l:* { set net [leaf_net [string range $reference 2 end] $place] }
      s:* { set net [sibling_net [string range $reference 2 end] $pin $place] }
      default { continue }
    }
    set old_net [$iterm getNet]
    if {$old_net eq $net} {
      continue
    }
    if {$old_net ne "NULL"} {
      $iterm disconnect
      touch $old_net
      lappend released $old_net
    }
    $iterm connect $net
    touch $net
  }
}
# Macro inputs whose cones changed
foreach entry $eco_pins {
  lassign $entry name pin_name reference
  set inst [find_inst $name]
  set iterm [find_pin $inst $pin_name]
  set box [$iterm getBBox]
  dict set location [$inst getName] [list [$box xMin] [$box yMin]]
  set old_net [$iterm getNet]
  if {[string match n:* $reference]} {
    set net [cone_net [string range $reference 2 end]]
  } else {
    set net [leaf_net [string range $reference 2 end] [dict get $location [$inst getName]]]
  }
  if {$old_net ne $net} {
    if {$old_net ne "NULL"} {
      $iterm disconnect
      touch $old_net
      lappend released $old_net
    }
    $iterm connect $net
    touch $net
  }
}

# First places: the register that each cell feeds, through the cone
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_insts {
    if {[dict exists $location [$inst getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      foreach load [[$pin getNet] getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $location $name]} {
          dict set location [$inst getName] [dict get $location $name]
          set changed 1
          break
        }
      }
    }
  }
}

foreach inst $new_insts {
  if {![dict exists $location [$inst getName]]} {
    utl::error FLW 97 "ECO: [$inst getName] feeds no changed register"
  }
}

foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [find_inst $eco_prefix[regsub -all {[^A-Za-z0-9_]} $name _]]
  foreach {pin reference} $connections {
    if {[string match l:* $reference]} {
      set net [leaf_net [string range $reference 2 end] [dict get $location [$inst getName]]]
      [find_pin $inst $pin] connect $net
      touch $net
    }
  }
}

foreach net [dict values $new_nets] {
  touch $net
}
utl::report "ECO connections made"

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# Gates whose outputs no longer reach a load go, back through their cones.
# Diodes on their nets go with them.
proc is_sweepable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![string match sg13g2_* $master]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|sighold|fill|decap|antenna|IOPad)} $master]}]
}

proc drives_a_load {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"
        && ([load_count [$pin getNet]] > 0 || [llength [[$pin getNet] getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $released
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[lsearch -exact $removed $net] >= 0 || [llength [$net getBTerms]] > 0 || [load_count $net] > 0} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![is_sweepable $driver] || [drives_a_load $driver]} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq $antenna_cell} {
      lappend removed [[$pin getInst] getName]
      odb::dbInst_destroy [$pin getInst]
    }
  }
  set inputs {}
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    touch $input
    lappend queue $input
  }
}
set dead_nets 0
foreach net $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched [lsearch -all -inline -not -exact $touched $net]
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
utl::report "ECO cells added [llength $new_insts], removed [llength $removed], nets removed $dead_nets"
set handle [open $build/objects/${eco_name}_removed.txt w]
puts $handle [join $removed \n]
close $handle

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each new cone cell moves to the middle of its pins, twice over, and is
# then legalized with every other cell locked. A new register stays beside
# the register of its bus, on whose clock leaf it hangs. On a net that the
# patch did not make, only the driver counts: a leaf or reset net can reach
# across the die (trial run X3 drew a new register 1.6 mm from its clock
# leaf by all the pins of its reset net).
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master state beside connections
  if {$state eq "new"} {
    lappend new_registers [db_name $name]
  }
}
set cone_nets [dict values $new_nets]
for {set round 0} {$round < 2} {incr round} {
  foreach inst $new_insts {
    if {[$inst getName] in $new_registers} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[$other getInst] eq $inst} {
          continue
        }
        if {$net ni $cone_nets && ![$other isOutputSignal]} {
          continue
        }
        if {[dict exists $location $name]} {
          lassign [dict get $location $name] x y
        } else {
          lassign [[$other getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set location [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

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

set moved 0
foreach inst $new_insts {
  lassign [dict get $location [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
utl::report "largest legalization move [format %.1f [expr {$moved / 1000.0}]] um"

# ---------------------------------------------------------------------------
# Electrical repair of the changed nets
# ---------------------------------------------------------------------------
# The copied cones carry synthesis's fanouts, and a leaf or reset net can
# now run across the die. Every other net is held, so repair buffers only
# the nets that the patch made or loaded. Only buffers may be used, so that
# no released gate is resized, and the released buffers that drive those
# nets are held. Other instances are not held, since a buffer goes in ahead
# of a load only where the load is free (RSZ-3006 on the SRAMs' read
# enables and on released registers otherwise). The stage stops if a
# released cell changed its master all the same.
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set old_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    continue
  }
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [dict exists $touched_names [$net getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set_dont_use [get_lib_cells */*]
unset_dont_use [get_lib_cells */sg13g2_buf_*]

read_top_sdc
estimate_parasitics -placement
with_scan_free {
  unset_case_analysis [get_ports $scan_mode_port]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports $scan_mode_port]
}
foreach object $held {
  $object setDoNotTouch 0
}
unset_dont_use [get_lib_cells */*]
set_dont_use $dont_use

set repair_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name]} {
    if {[[$inst getMaster] getName] ne [dict get $old_masters $name]} {
      utl::error FLW 98 "ECO: repair resized the released cell $name"
    }
  } elseif {$inst ni $new_insts} {
    lappend repair_insts $inst
  }
}
utl::report "ECO repair buffers [llength $repair_insts]"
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
set new_insts [concat $new_insts $repair_insts]

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Every net at a new cell or at a changed pin is routed afresh, with the
# trunk nets whose guides pass near a new cell, as in the hold repair.
foreach inst $new_insts {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL"} {
      touch [$pin getNet]
    }
  }
}
set trunk_eco_reach [ord::microns_to_dbu 50.0]
set trunk_pattern {^(core|link)_trunk_}
foreach inst [$block getInsts] {
  if {![regexp $trunk_pattern [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach new $new_insts {
      lassign [$new getLocation] x y
      if {$x >= [$box xMin] - $trunk_eco_reach && $x <= [$box xMax] + $trunk_eco_reach
          && $y >= [$box yMin] - $trunk_eco_reach && $y <= [$box yMax] + $trunk_eco_reach} {
        touch $net
        break
      }
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO nets rerouted [llength $touched]"
set handle [open $build/objects/${eco_name}_nets.txt w]
puts $handle [join [lmap net $touched {$net getName}] \n]
close $handle
global_route -end_incremental

set route_arguments [list \
  -output_drc $reports/6_${eco_name}.drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas $antenna_cell
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $reports/6_${eco_name}.antenna.rpt

set markers 0
if {[file exists $reports/6_${eco_name}.drc.rpt]} {
  set handle [open $reports/6_${eco_name}.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
utl::report "router violations after the ECO $markers"
if {$markers > 0} {
  utl::error FLW 96 "$markers router violations after the ECO"
}

# ---------------------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
check_supplies

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $netlist_skip] $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_top_sdc
report_stage 6_${eco_name}
