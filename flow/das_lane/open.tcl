# ===========================================================================
# open.tcl   Loading and checking procedures for the lane stages
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

# With more than one corner, each corner's views are read under its name.
proc open_lane {database {corners slow}} {
    if {[llength $corners] == 1} {
        foreach lib [dict get $::corner_libs $corners] {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [dict get $::corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
    read_db $database
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal $::route_layers
    }
    set_dont_use $::dont_use
}

# read_sdc only warns about a name that matches nothing, so its output is
# captured and any warning stops the stage.
proc read_checked_sdc {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $text line]} {
        utl::error FLW 901 "$sdc: $line"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [string trim [utl::teeStringEnd]]
    if {$text ne ""} {
        utl::error FLW 902 "check_setup is not clean"
    }
}

# Every supply pin on a net and every grid shape connected. Before
# placement the cells stand nowhere, so the grid stage judges the grid alone.
proc check_supplies {args} {
    global_connect
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose] > 0} {
        utl::error FLW 903 "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

proc is_buffer {inst} {
    return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock latency of a sink at one corner, in ns, midway between its early and
# late arrival. The lockup latches open on the falling edge.
proc sink_latency {pin corner} {
    set edge [expr {[get_property $pin lib_pin_name] eq "GATE_N" ? "fall" : "rise"}]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]

    # Path iterators do not update the timer, so a slack query does it first.
    sta::worst_slack_cmd max
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name clock source]
                && $name eq $corner && $source eq $mark} {
                lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Extraction drops the router's patches from the database, so nothing is
# written back after it.
proc extract_lane {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
}

# repair_timing can string rebuffer cells in series on one net, pure delay
# that it then fails to remove. Such chains are taken out and the paths sized
# again. Without names remove_buffers would strip every buffer.
proc remove_rebuffer_chains {args} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads [loads_of $net]
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
            && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
    set chained [lsort -unique $chained]
    puts "rebuffer cells in series: [llength $chained]"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
        repair_timing -setup -skip_buffering {*}$args
    }
}

# The SRAM clock pins get a larger hold uncertainty for repair alone. A
# session that reads the SDC afresh, as sign-off does, keeps the SDC's.
proc guard_sram_hold {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_clock_uncertainty -hold $::sram_hold_uncertainty [sta_pin [$inst findITerm A_CLK]]
        }
    }
}

# Slack of every loaded corner, and the worst paths
proc report_stage {name} {
    set lines {}
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-6s setup WNS %8s ns  TNS %9s ns  hold WNS %8s ns  TNS %9s ns" $corner \
            [sta::format_time [sta::worst_slack_scene $scene max] 3] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
            [sta::format_time [sta::worst_slack_scene $scene min] 3] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
    }
    set summary [open $::report_dir/$name.summary.rpt w]
    puts $summary [join $lines "\n"]
    close $summary
    puts [join $lines "\n"]

    report_checks -path_delay max -group_path_count $::report_paths \
        -fields {fanout capacitance slew} -digits 3 > $::report_dir/$name.paths.rpt
    report_checks -path_delay min -group_path_count $::report_paths \
        -fields {fanout capacitance slew} -digits 3 > $::report_dir/$name.hold_paths.rpt
}

# check_antennas sees none of the SRAM's own metal between an input pin and
# its latch, which the kit's deck counts: on the nets of run L2 the deck
# read 203 to 206 where check_antennas read 140 to 166. Every SRAM input
# net whose cumulative ratio passes sram_antenna_ratio gets a diode on a
# free site beside its first SRAM pin, outside the halo, so that no other
# cell moves. The nets that got one are returned.
set sram_diodes 0
proc protect_sram_inputs {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_cell]
    set site   [[lindex [$block getRows] 0] getSite]
    set width  [$master getWidth]

    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^sram_diode_(\d+)$} [$inst getName] -> number]} {
            set ::sram_diodes [expr {max($::sram_diodes, $number)}]
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient]]
    }

    set done [dict create]
    set protected {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [dict exists $done [$net getName]]} {
                continue
            }
            dict set done [$net getName] 1
            utl::teeStringBegin
            check_antennas -net [$net getName] -verbose
            set text [utl::teeStringEnd]
            set worst 0.0
            foreach {line ratio} [regexp -all -inline \
                {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+200\.00 \(Cumulative area\)} $text] {
                set worst [expr {max($worst, $ratio)}]
            }
            if {$worst <= $::sram_antenna_ratio} {
                continue
            }

            # Nearest free site outside the halo, row by row
            lassign [$pin getAvgXY] found x y
            set offset [ord::microns_to_dbu $::macro_halo]
            set below [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
            set wanted [expr {$below ? [$box yMin] - $offset : [$box yMax] + $offset}]
            set spot {}
            foreach row [lsort -integer -index 0 [lmap row $rows {
                    lassign $row row_y
                    if {$below ? $row_y + [$master getHeight] > $wanted : $row_y < $wanted} continue
                    list [expr {abs($row_y - $wanted)}] {*}$row}]] {
                lassign $row distance row_y row_x0 row_x1 orient
                set step [$site getWidth]
                set base [expr {$row_x0 + (($x - $row_x0) / $step) * $step}]
                for {set k 0} {$k < 200 && $spot eq ""} {incr k} {
                    foreach candidate [list [expr {$base + $k * $step}] [expr {$base - $k * $step}]] {
                        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
                            continue
                        }
                        set clear 1
                        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                                set clear 0
                                break
                            }
                        }
                        if {$clear} {
                            set spot [list $candidate $row_y $orient]
                            break
                        }
                    }
                }
                if {$spot ne ""} {
                    break
                }
            }
            if {$spot eq ""} {
                utl::error FLW 910 "no free site for a diode on [$net getName]"
            }
            lassign $spot spot_x spot_y orient
            set diode [odb::dbInst_create $block $master sram_diode_[incr ::sram_diodes]]
            $diode setOrient $orient
            $diode setLocation $spot_x $spot_y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            dict lappend taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
            utl::report [format "SRAM input diode on %s, cumulative ratio %.1f" [$net getName] $worst]
            lappend protected $net
        }
    }
    return $protected
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    puts "stage $name saved after [expr {[clock seconds] - $::stage_start}] s"
}

set stage_start [clock seconds]
file mkdir $report_dir
