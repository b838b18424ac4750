# ===========================================================================
# pad_list.tcl   Pad ring of the final chip database
# ===========================================================================

read_db $::env(PAD_LIST_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------
# A signal pad reaches its port through pin pad. A supply pad has no such
# pin and serves the supply its cell is named after (sg13g2_IOPadIOVdd
# serves iovdd).
set rows {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match PAD_* [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "PAD_SPACER"} {
        continue
    }
    set pin pad
    if {[[$inst getMaster] getType] eq "PAD_POWER"} {
        set pin [string tolower [string range $cell [string length sg13g2_IOPad] end]]
    }
    set iterm [$inst findITerm $pin]
    set ports {}
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set ports [lmap bterm [[$iterm getNet] getBTerms] {$bterm getName}]
    }
    if {[llength $ports] != 1} {
        utl::error FLW 970 "pad [$inst getName] pin $pin reaches [llength $ports] ports"
    }

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [dict create \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$side in {south north} ? $x : $y}]
    set name [string map {\\ ""} [$inst getName]]
    lappend rows [list $side $along $name $pin [lindex $ports 0] $cell [microns $x] [microns $y] [$inst getOrient]]
}
if {[llength $rows] == 0} {
    utl::error FLW 971 "no pads in [$block getName]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# South and north run west to east, west and east south to north, with
# the pad centre given.
set order {south 0 east 1 north 2 west 3}
set rows [lsort -command {apply {{a b} {
    set by_side [expr {[dict get $::order [lindex $a 0]] - [dict get $::order [lindex $b 0]]}]
    return [expr {$by_side != 0 ? $by_side : [lindex $a 1] - [lindex $b 1]}]
}}} $rows]

set output [open $::env(PAD_LIST) w]
puts $output "# [$block getName] pads, written by scripts/pad_list.tcl from $::env(PAD_LIST_DB)"
puts $output [format "%-6s %-26s %-6s %-14s %-20s %10s %10s  %s" \
    side instance pin port cell "x (um)" "y (um)" orient]
foreach row $rows {
    lassign $row side along name pin port cell x y orient
    puts $output [format "%-6s %-26s %-6s %-14s %-20s %10s %10s  %s" $side $name $pin $port $cell $x $y $orient]
}
close $output
puts "pads listed: [llength $rows] in [$block getName]"
