# ===========================================================================
# floorplan_check_top.tcl   Chip floorplan held to its pad and macro targets
# ===========================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/orbit_das/libraries.tcl
source $root_dir/flow/orbit_das/plan.tcl
source $root_dir/scripts/pending.tcl

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Pad edges come from the chip pin table of the interface document, which
# is read here rather than copied, so the two cannot drift apart.
set interface_doc   $root_dir/doc/interface.rst
set limits_file     $root_dir/signoff/orbit_das.limits.toml
set pending_file    $root_dir/signoff/pending
set pending_key     top-floorplan-check
set clock_pin       core_clk
set lane_master     das_lane
set lane_orient     R0
set buffer_orient   MX
set buffer_facing   north
set lane_pin_layer  Metal3

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A failing item with a row in the pending list is a listed miss.
set pending [pending_rows $pending_file $pending_key]
set covered {}
set passed  0
set missed  0
set failed  0
proc judge {name ok detail} {
    set row [expr {$ok ? -1 : [pending_cover $::pending $name]}]
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-26s %s" $name $detail]
    } elseif {$row >= 0} {
        incr ::missed
        lappend ::covered $row
        puts [format "MISS  %-26s %s, listed as %s" $name $detail [lindex $::pending $row 0]]
    } else {
        incr ::failed
        puts [format "FAIL  %-26s %s" $name $detail]
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc level_of {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# ---------------------------------------------------------------------------
# Chip pin table
# ---------------------------------------------------------------------------
# Columns are cut at the positions of the table's top rule, and a row whose
# first column is blank continues the row above.
set table {}
set table_faults {}
set handle [open $interface_doc]
set lines [split [read $handle] "\n"]
close $handle

set start [lsearch -regexp $lines {^[0-9]+\. Chip pins$}]
set rules {}
if {$start >= 0} {
    for {set i [expr {$start + 2}]} {$i < [llength $lines] && [llength $rules] < 3} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^=+( +=+)+ *$} $line]} {
            lappend rules $i
        } elseif {[llength $rules] == 0 && [regexp {^[0-9]+\. } $line]} {
            break
        }
    }
}

if {[llength $rules] == 3} {
    set spans [regexp -all -inline -indices {=+} [lindex $lines [lindex $rules 0]]]
    set cells {}
    foreach span $spans next [lrange $spans 1 end] {
        set last [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
        lappend cells [list [lindex $span 0] $last]
    }
    set header {}
    foreach cell $cells {
        lappend header [string trim [string range [lindex $lines [expr {[lindex $rules 0] + 1}]] {*}$cell]]
    }
    set pin_column  [lsearch -exact $header Pin]
    set bits_column [lsearch -exact $header Bits]
    set edge_column [lsearch -exact $header Edge]
    if {$pin_column < 0 || $bits_column < 0 || $edge_column < 0} {
        lappend table_faults "header is $header"
    }

    foreach line [lrange $lines [expr {[lindex $rules 1] + 1}] [expr {[lindex $rules 2] - 1}]] {
        if {[string trim $line] eq "" || [llength $table_faults] > 0} {
            continue
        }
        set row {}
        foreach cell $cells {
            lappend row [string trim [string range $line {*}$cell]]
        }
        set pin  [lindex $row $pin_column]
        set bits [lindex $row $bits_column]
        set edge [lindex $row $edge_column]
        if {$pin eq "" && [llength $table] > 0} {
            set previous [lindex $table end]
            lset table end 2 [string trim "[lindex $previous 2] $edge"]
            continue
        }
        if {![regexp {^``([A-Za-z_][A-Za-z0-9_]*)``$} $pin -> pin] || ![string is integer -strict $bits]} {
            lappend table_faults "row '[string trim $line]'"
            continue
        }
        lappend table [list $pin $bits $edge]
    }
} else {
    lappend table_faults "no pin table under a Chip pins heading"
}

# Edges read "west", "west, south half" or "east, southernmost".
set across {south {west east} north {west east} west {south north} east {south north}}
set ends   {southernmost south northernmost north westernmost west easternmost east}
set targets {}
foreach row $table {
    lassign $row pin bits edge
    if {[regexp {^(north|south|east|west)$} $edge -> side]} {
        lappend targets [list $pin $bits $edge $side {} {}]
    } elseif {[regexp {^(north|south|east|west), (north|south|east|west) half$} $edge -> side half]
              && $half in [dict get $across $side]} {
        lappend targets [list $pin $bits $edge $side $half {}]
    } elseif {[regexp {^(north|south|east|west), ([a-z]+most)$} $edge -> side end]
              && [dict exists $ends $end] && [dict get $ends $end] in [dict get $across $side]} {
        lappend targets [list $pin $bits $edge $side {} [dict get $ends $end]]
    } else {
        lappend table_faults "$pin edge '$edge'"
    }
}
judge doc/pin_table [expr {[llength $targets] > 0 && [llength $table_faults] == 0}] \
    "[llength $targets] pins read from the chip pin table [lrange $table_faults 0 2]"

# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------
proc pad_of {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[$iterm getInst] isPad]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc side_of {box} {
    set gaps [list \
        south [expr {[$box yMin] - [$::die yMin]}] \
        north [expr {[$::die yMax] - [$box yMax]}] \
        west  [expr {[$box xMin] - [$::die xMin]}] \
        east  [expr {[$::die xMax] - [$box xMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

proc half_of {box side} {
    if {$side in {south north}} {
        if {[$box xMax] <= $::centre_x} {
            return west
        } elseif {[$box xMin] >= $::centre_x} {
            return east
        }
    } else {
        if {[$box yMax] <= $::centre_y} {
            return south
        } elseif {[$box yMin] >= $::centre_y} {
            return north
        }
    }
    return middle
}

# Pad cells only, without corners and I/O fillers
set edge_pads [dict create south {} north {} west {} east {}]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst isPad] && [string match PAD_* $type] && $type ne "PAD_SPACER"} {
        dict lappend edge_pads [side_of [$inst getBBox]] $inst
    }
}

proc outermost {side end} {
    set extent [expr {$end in {south west} ? "Min" : "Max"}]
    set axis   [expr {$side in {west east} ? "y" : "x"}]
    set best {}
    foreach inst [dict get $::edge_pads $side] {
        set value [[$inst getBBox] $axis$extent]
        if {$best eq "" || ($extent eq "Min" ? $value < [lindex $best 1] : $value > [lindex $best 1])} {
            set best [list $inst $value]
        }
    }
    return [lindex $best 0]
}

set listed {}
foreach target $targets {
    lassign $target pin bits edge side half end
    set ports [list $pin]
    if {$bits > 1} {
        set ports {}
        for {set bit 0} {$bit < $bits} {incr bit} {
            lappend ports "$pin\[$bit\]"
        }
    }
    set wrong {}
    foreach port $ports {
        lappend listed $port
        set pad [pad_of $port]
        if {$pad eq "NULL"} {
            lappend wrong "$port has no pad"
            continue
        }
        set box   [$pad getBBox]
        set found [side_of $box]
        set where [format "%s at (%.2f, %.2f) on the %s edge" $port [um [$box xMin]] [um [$box yMin]] $found]
        if {$found ne $side} {
            lappend wrong $where
        } elseif {$half ne "" && [half_of $box $side] ne $half} {
            set axis   [expr {$side in {west east} ? "y" : "x"}]
            set scale  [$block getDbUnitsPerMicron]
            set centre [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2.0 / $scale}]
            set middle [expr {($axis eq "y" ? $centre_y : $centre_x) / $scale}]
            set placed [expr {[half_of $box $side] eq "middle" ? "across the middle" : "[half_of $box $side] half"}]
            lappend wrong [format "%s, %s, centre %s %.2f against the middle at %.2f" $where $placed $axis $centre $middle]
        } elseif {$end ne "" && [outermost $side $end] ne $pad} {
            lappend wrong "$where, [[outermost $side $end] getName] lies further $end"
        }
    }
    judge pads/$pin [expr {[llength $wrong] == 0}] \
        "[llength $ports] on $edge[expr {[llength $wrong] > 0 ? ", off: [join $wrong {; }]" : ""}]"
}

set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
judge pads/all_listed [expr {[llength $unlisted] == 0}] \
    "[llength $listed] signal pins in the table, [llength $unlisted] not in it [lrange $unlisted 0 4]"

# The southeast corner cell closes the east row, so the clock pad must sit
# in the first slot above it.
set pad [pad_of $clock_pin]
if {$pad eq "NULL"} {
    judge pads/clock_corner 0 "$clock_pin has no pad"
} else {
    set box    [$pad getBBox]
    set offset [expr {[um [expr {[$box yMin] - [$die yMin]}]] - $pad_inner_edge}]
    judge pads/clock_corner [expr {[side_of $box] eq "east" && $offset >= 0 && $offset < $pad_pitch}] \
        [format "%s on the %s edge, %.2f um above the southeast corner cell" $clock_pin [side_of $box] $offset]
}

# ---------------------------------------------------------------------------
# Lane column
# ---------------------------------------------------------------------------
# place_macro lifts each lane onto the pin layer's track grid, so a lane may
# sit up to one track pitch above its planned height.
set snap 0
set layer [$tech findLayer $lane_pin_layer]
if {$layer ne "NULL" && [$block findTrackGrid $layer] ne "NULL"} {
    set snap [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
}
judge lanes/track_pitch [expr {$snap > 0}] "$lane_pin_layer y pitch [um $snap] um"

set master  [[ord::get_db] findMaster $lane_master]
set lane_y0 [expr {[um [$core yMin]] + $south_band}]
set lanes {}
for {set k 0} {$k < $lane_count} {incr k} {
    set inst [$block findInst u_lane$k]
    if {$inst eq "NULL" || $master eq "NULL" || [$inst getMaster] ne $master} {
        judge lanes/u_lane$k 0 "no $lane_master instance u_lane$k"
        continue
    }
    lappend lanes $inst
    set box     [$inst getBBox]
    set planned [dbu [expr {$lane_y0 + $k * ([um [$master getHeight]] + $lane_channel)}]]
    set lift    [expr {[$box yMin] - $planned}]
    judge lanes/u_lane$k [expr {[$inst getOrient] eq $lane_orient && [$inst isFixed]
        && [$box xMax] == [$core xMax] && $lift >= 0 && $lift < $snap}] \
        [format "%s %s at (%.2f, %.2f), %.2f um above plan, east edge %.2f of core %.2f" \
            [$inst getOrient] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] \
            [um $lift] [um [$box xMax]] [um [$core xMax]]]
}

foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    judge lanes/channel [expr {$channel > 0 && $channel <= $lane_channel}] \
        [format "%s to %s %.2f um, limit %.2f" [$lower getName] [$upper getName] $channel $lane_channel]
}

# ---------------------------------------------------------------------------
# Buffer macros
# ---------------------------------------------------------------------------
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend buffers $inst
    }
}
judge buffers/count [expr {[llength $buffers] == 2}] "[llength $buffers] instances of $sram"

foreach inst $buffers {
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins   0
    set behind {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        set shape [$iterm getBBox]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {($buffer_facing eq "north") != ($y > $middle)} {
            lappend behind [[$iterm getMTerm] getName]
        }
    }
    judge buffers/orientation [expr {[$inst getOrient] eq $buffer_orient && [$inst isFixed]}] \
        "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    judge buffers/pins_face [expr {$pins > 0 && [llength $behind] == 0}] \
        "[$inst getName] $pins signal pins, [llength $behind] off the $buffer_facing half [lrange $behind 0 2]"
}

# ---------------------------------------------------------------------------
# Halos and blockages
# ---------------------------------------------------------------------------
set halo [dbu $lane_halo]
set macros [concat $lanes $buffers]
set crowded {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set keep [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $keep]} {
            lappend crowded "[$row getName] near [$inst getName]"
        }
    }
}
judge halos/rows [expr {[llength $macros] > 0 && [llength $crowded] == 0}] \
    "[llength $crowded] rows within $lane_halo um of [llength $macros] macros [lrange $crowded 0 2]"

proc blocked {region} {
    lassign $region x0 y0 x1 y1
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0
            && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

# The lane channels and the channel under the buffers form one region, the
# gap between the buffers another.
if {[llength $lanes] == $lane_count && [llength $buffers] == 2} {
    set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers]
    set west  [[lindex $buffers 0] getBBox]
    set east  [[lindex $buffers 1] getBBox]
    set first [[lindex $lanes 0] getBBox]
    set column [list [expr {[$first xMin] - $halo}] [expr {[$first yMin] - $halo}] [$core xMax] [$west yMin]]
    set gap    [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    judge halos/lane_column [blocked $column] \
        "placement blockage over ([join [lmap value $column {um $value}] {, }])"
    judge halos/buffer_gap [blocked $gap] \
        "placement blockage over ([join [lmap value $gap {um $value}] {, }])"
} else {
    judge halos/blockages 0 "lanes or buffer macros missing"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_layer ""
set top_supply_layer ""
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {[regexp {\n\[routing\]\n(.*?)(\n\[|$)} $limits -> routing]} {
    regexp -line {^top_layer\s*=\s*"([^"]+)"} $routing -> top_layer
    regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $routing -> top_supply_layer
}
set top_level    [level_of $top_layer]
set supply_level [level_of $top_supply_layer]
judge limits/routing [expr {$top_level > 0 && $supply_level > 0}] \
    "top_layer '$top_layer' level $top_level, top_supply_layer '$top_supply_layer' level $supply_level"

set adjusted [dict keys $route_adjustments]
set high [lmap name $adjusted {expr {[level_of $name] > $top_level || [level_of $name] < 0 ? $name : [continue]}}]
judge settings/signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer && [llength $high] == 0}] \
    "signals $signal_layers, adjusted $adjusted, limit $top_layer"
judge settings/clock_layers [expr {[lindex [split $clock_layers -] end] eq $top_layer}] \
    "clocks $clock_layers, limit $top_layer"

set signal_pins 0
set supply_pins 0
set strays {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                incr supply_pins
                if {$layer ne $top_supply_layer} {
                    lappend strays "[$bterm getName] on $layer"
                }
            } else {
                incr signal_pins
                if {[level_of $layer] > $top_level} {
                    lappend strays "[$bterm getName] on $layer"
                }
            }
        }
    }
}
judge db/pin_layers [expr {$signal_pins > 0 && $supply_pins > 0 && [llength $strays] == 0}] \
    "$signal_pins signal pin shapes up to $top_layer, $supply_pins supply on $top_supply_layer [lrange $strays 0 2]"

# Grid shapes by layer; only supply nets may reach the supply layer.
set grid_levels {}
set strays {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$supply} {
                lappend grid_levels $level
            }
            if {$level > $supply_level || (!$supply && $level > $top_level)} {
                lappend strays "[$net getName] on [[$wire getTechLayer] getName]"
            }
        }
    }
}
set grid_top [expr {[llength $grid_levels] > 0 ? [tcl::mathfunc::max {*}$grid_levels] : 0}]
judge db/grid_layers [expr {$grid_top == $supply_level && [llength $strays] == 0}] \
    "[llength $grid_levels] supply shapes, top level $grid_top, [llength $strays] strays [lrange [lsort -unique $strays] 0 2]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
foreach row [lsort -unique -integer $covered] {
    puts [format "      %s  %s" [lindex $pending $row 0] [lindex $pending $row 2]]
}
foreach row [pending_stale $pending $covered] {
    incr failed
    puts [format "FAIL  %-26s listed in signoff/pending, but nothing under it fails" [lindex $row 0]]
}

puts "floorplan_check_top: $passed passed, $missed listed misses, $failed failed"
puts "CHECK [expr {$failed > 0 ? "FAIL" : "PASS"}] floorplan_top"
exit [expr {$failed > 0}]
