# ===========================================================================
# hold_buffers.tcl   Hold-buffer share of a level's cell area
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow das_lane settings.tcl]

# The chip top is named by TOP_REPORT_DB, and its report goes beside it.
if {[info exists ::env(TOP_REPORT_DB)]} {
    set database   $::env(TOP_REPORT_DB)
    set report_dir [file dirname $database]/reports
} else {
    set database $::env(LANE_REPORT_DB)
}
set stage    [file rootname [file tail $database]]
read_db $database
set block [ord::get_db_block]

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Repair names its hold buffers hold*. Every delay cell counts as well,
# those of the DDR delay chains that the RTL instantiates and those of the
# scan clock branches included, since each was added to meet a hold check.
proc is_hold {inst} {
    return [expr {[string match hold* [$inst getName]]
                  || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc is_planned {inst} {
    return [regexp {\.u_delay\.} [$inst getName]]
}

# A hold cell serves an SRAM when its output reaches an SRAM pin, directly or
# through further hold cells.
proc feeds_sram {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$load getMaster] isBlock] || ([is_hold $load] && [feeds_sram $load])} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------
# Fill and decap cells are physical only and stay out of the cell area, and
# so do the pad ring's cells.
set cell_area 0.0
set counts [dict create sram 0 register 0 planned 0]
set areas  [dict create sram 0.0 register 0.0 planned 0.0]
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![string match CORE* [$master getType]]
        || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[is_hold $inst]} {
        set kind [expr {[feeds_sram $inst] ? "sram" : "register"}]
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [area $master]}]
        dict incr masters [$master getName]
        if {[is_planned $inst]} {
            dict incr counts planned
            dict set areas planned [expr {[dict get $areas planned] + [area $master]}]
        }
    }
}

set hold_count [expr {[dict get $counts sram] + [dict get $counts register]}]
set hold_area  [expr {[dict get $areas sram] + [dict get $areas register]}]
set share      [expr {$hold_area / $cell_area}]

set report [open $report_dir/$stage.hold_cells.rpt w]
puts $report "Hold cells in $stage"
puts $report ""
puts $report [format "%-26s %8s %12s" "" cells "area (um2)"]
puts $report [format "%-26s %8d %12.0f" "on SRAM inputs" [dict get $counts sram] [dict get $areas sram]]
puts $report [format "%-26s %8d %12.0f" "on register inputs" [dict get $counts register] [dict get $areas register]]
puts $report [format "%-26s %8d %12.0f" "all hold cells" $hold_count $hold_area]
puts $report [format "%-26s %8d %12.0f" "of which RTL delay chains" [dict get $counts planned] [dict get $areas planned]]
puts $report [format "%-26s %8s %12.0f" "standard cells" "" $cell_area]
puts $report ""
dict for {name count} $masters {
    puts $report [format "%-26s %8d" $name $count]
}
puts $report ""
set verdict [expr {$share <= $hold_area_limit ? "PASS" : "FAIL"}]
set line [format "%s  hold cells %.2f%% of standard-cell area, at most %.0f%%" $verdict \
              [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
puts $report $line
close $report

puts $line
if {$verdict eq "FAIL"} {
    utl::error FLW 980 "hold cells over budget, see $report_dir/$stage.hold_cells.rpt"
}
