# ===========================================================================
# floorplan.tcl   Die, pad ring, lane column and buffer macros
# ===========================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/plan.tcl

# ---------------------------------------------------------------------------
# Views and netlist
# ---------------------------------------------------------------------------
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design orbit_das

set block [ord::get_db_block]

# ABC's buffers go, and placement buffers by distance instead. The buffers
# that the RTL instantiates, the clock branch roots, keep their names and
# stay. An empty list would strip every buffer, so it is never passed.
set abc_buffers {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*" *] {
  set name [get_full_name $inst]
  if {[regexp {^_[0-9]+_$} $name]} {
    lappend abc_buffers $name
  }
}
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "no view of $master_name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [size_of das_lane] lane_width lane_height
lassign [size_of $sram] sram_width sram_height
lassign [size_of sg13g2_inv_1] site_width row_height

# The south edge is full, so its pad count sets the width. The lane column
# and the two bands set the height. The core corner goes up to the site grid
# and the die stays symmetric about the core.
set south_count 0
foreach {first names} $pads(south) {
  incr south_count [llength $names]
}
set die_width [expr {2 * $pad_inner_edge + $south_count * $pad_pitch}]

set column_height [expr {$lane_count * $lane_height + ($lane_count - 1) * $lane_channel}]
set core_height   [expr {$south_band + $column_height + $buffer_channel + $sram_height + $framer_band}]
set core_height   [expr {ceil($core_height / $row_height) * $row_height}]

set core_x0    [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y0    [expr {ceil($core_offset / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_x1    [expr {$core_x0 + $core_width}]
set die_height [expr {$core_height + 2 * $core_y0}]
set core_y1    [expr {$core_y0 + $core_height}]

set lane_x      [expr {$core_x1 - $lane_width}]
set strip_width [expr {$lane_x - $lane_halo - $core_x0}]
if {$strip_width < $strip_min} {
  utl::error FLW 2 "top strip is [format %.2f $strip_width] um, under $strip_min um"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      CoreSite

utl::report [format "die %.2f x %.2f um, core %.2f x %.2f um, top strip %.2f um" \
  $die_width $die_height $core_width $core_height $strip_width]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 take
# the cell pitches of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
# The rules go in before the pad ring, so that the rings joined by abutment
# take the supply nets' names.
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------
proc find_pad {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  if {$port ne "NULL"} {
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "pad" && [[$pin getInst] isPad]} {
        return [[$pin getInst] getName]
      }
    }
    utl::error FLW 3 "port $name reaches no pad"
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isPad] && [string first "$name." [$inst getName]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 4 "supply pad $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $pad_row_offset

set slot_count(south) [expr {int(($die_width - 2 * $pad_inner_edge) / $pad_pitch)}]
set slot_count(north) $slot_count(south)
set slot_count(west)  [expr {int(($die_height - 2 * $pad_inner_edge) / $pad_pitch)}]
set slot_count(east)  $slot_count(west)

set placed_pads {}
foreach edge {south west north east} {
  set row IO_[string toupper $edge]
  foreach {first names} $pads($edge) {
    set slot $first
    foreach name $names {
      if {$slot >= $slot_count($edge)} {
        utl::error FLW 5 "$name is in slot $slot of $slot_count($edge) on the $edge edge"
      }
      set inst [find_pad $name]
      place_pad -row $row -location [expr {$pad_inner_edge + $slot * $pad_pitch + $pad_gap / 2}] $inst
      lappend placed_pads $inst
      incr slot
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPad] && [$inst getName] ni $placed_pads} {
    utl::error FLW 6 "pad [$inst getName] has no slot in plan.tcl"
  }
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - $bond_pad) / 2}] -$bond_pad] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# Signal terminals on TopMetal1
# place_bondpad draws each terminal on the bond pad's top layer. The pad
# cell spans Metal2 to TopMetal2, so a signal terminal is redrawn on
# TopMetal1 over the same square, which keeps every signal net within the
# top's routing layers. Supply terminals stay on TopMetal2 with the grid.
set terminal_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0 || [lsearch -index 0 -not $boxes TopMetal2] >= 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $terminal_layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
  }
}

# ---------------------------------------------------------------------------
# Lane column
# ---------------------------------------------------------------------------
# Lane pins sit on the west edge, facing the top strip, so every lane is R0.
set lane_y0 [expr {$core_y0 + $south_band}]
for {set k 0} {$k < $lane_count} {incr k} {
  set lane [$block findInst u_lane$k]
  if {$lane eq "NULL" || [[$lane getMaster] getName] ne "das_lane"} {
    utl::error FLW 7 "u_lane$k is not a das_lane"
  }
  set y [expr {$lane_y0 + $k * ($lane_height + $lane_channel)}]
  place_macro -macro_name u_lane$k -location [list $lane_x $y] -orientation R0
}

# ---------------------------------------------------------------------------
# Elastic-buffer macros
# ---------------------------------------------------------------------------
# Mirrored about x, so that the pins on the macros' bottom edge face north
# to the framer and the link pads.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] != 2} {
  utl::error FLW 8 "[llength $buffers] instances of $sram, 2 planned"
}
set sram_y [expr {$lane_y0 + $column_height + $buffer_channel}]
set sram_x [expr {$core_x1 - 2 * $sram_width - $buffer_gap}]
foreach name [lsort -dictionary $buffers] {
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation MX -exact
  set sram_x [expr {$sram_x + $sram_width + $buffer_gap}]
}

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo

# The lane channels, the channel under the buffer macros and the gap between
# them carry only wires and the grid, so no cell is placed there.
create_blockage -region [list [expr {$lane_x - $lane_halo}] [expr {$lane_y0 - $lane_halo}] $core_x1 $sram_y]
create_blockage -region [list [expr {$core_x1 - $sram_width - $buffer_gap}] $sram_y \
                              [expr {$core_x1 - $sram_width}] [expr {$sram_y + $sram_height}]]

write_db $build/2_floorplan.odb
