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

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    puts "stage $name saved after [expr {[clock seconds] - $::stage_start}] s"
}

set stage_start [clock seconds]
file mkdir $report_dir
