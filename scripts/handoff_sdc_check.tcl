# ===========================================================================
# handoff_sdc_check.tcl   Hand-off SDC read in a plain STA session
# ===========================================================================

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set sdc     $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)

proc stop {message} {
    puts "ERROR $message"
    puts "CHECK FAIL handoff_sdc $::level $::mode"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        stop "$path does not exist"
    }
    return $path
}

# Runs a command and stops on any warning or error it prints. The pad
# corners and pad fillers have no timing view and may stand as black boxes.
proc quiet {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$what: $message"
    }
    set boxes 0
    foreach line [split $text "\n"] {
        if {[regexp {module (sg13g2_Corner|sg13g2_Filler\d+) not found} $line]} {
            incr boxes
            continue
        }
        if {[regexp -nocase {^\s*(warning|error)} $line]} {
            stop "$what: $line"
        }
    }
    if {$boxes > 0} {
        puts "NOTE $what: $boxes pad-ring masters without timing view"
    }
}

# ---------------------------------------------------------------------------
# Kit libraries at the slow corner
# ---------------------------------------------------------------------------
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {$level eq "das_lane"} {
    lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
} else {
    lappend libraries \
        $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $::env(HANDOFF_LANE_LIB)
}
foreach library $libraries {
    quiet "library [file tail $library]" read_liberty [need_file $library]
}

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------
quiet "netlist" read_verilog [need_file $netlist]
quiet "link" link_design $level
quiet "constraints" read_sdc [need_file $sdc]
puts "NOTE $sdc read with [llength [all_clocks]] clocks"

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    stop "check_setup: [lindex [split $text "\n"] 0]"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------
# Two kinds are expected and counted apart: a port that carries a clock
# (the forwarded link_clk), and in shift mode a register fed only from
# ports whose paths the SDC cuts because the tester holds them still.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [string trim [sta::redirect_string_end]]
set names {}
if {$text ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> listed]} {
        stop "unconstrained endpoints cannot be read: $text"
    }
    foreach line [lrange [split $text "\n"] 1 end] {
        lappend names [string trim $line]
    }
    if {[llength $names] != $listed} {
        stop "$listed unconstrained endpoints reported, [llength $names] listed"
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set counts [dict create clock_output 0 held_input 0 other 0]
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && $name in $clock_ports} {
        dict incr counts clock_output
        continue
    }
    if {$mode eq "shift" && $pin ne ""} {
        set starts [get_fanin -to $pin -startpoints_only -flat]
        set from_ports [expr {[llength $starts] > 0}]
        foreach start $starts {
            if {[get_ports -quiet [get_full_name $start]] eq ""} {
                set from_ports 0
            }
        }
        if {$from_ports} {
            dict incr counts held_input
            continue
        }
    }
    puts "NOTE unconstrained endpoint $name"
    dict incr counts other
}
dict for {kind count} $counts {
    puts "FIGURE handoff_unconstrained_${kind}_${level}_$mode $count"
}

if {[dict get $counts other] > 0} {
    stop "[dict get $counts other] endpoints are unconstrained"
}
puts "CHECK PASS handoff_sdc $level $mode"
