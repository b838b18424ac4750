# ===========================================================================
# flat_timing.tcl   Chip timed flat with the four lane netlists
# ===========================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "ERROR $message"
    puts "CHECK FAIL flat_timing $::mode $::corner"
    exit 1
}

proc need_file {path what} {
    if {![file isfile $path]} {
        stop "$what $path does not exist"
    }
    return $path
}

# Runs a command and fails on any warning or error it prints. Bond pads,
# pad fillers and corners have no timing view and stand as black boxes.
proc quiet {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$what: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp {module (bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+) not found} $line]} {
            continue
        }
        if {[regexp {^(Warning|Error)} $line]} {
            stop "$what: $line"
        }
    }
    return $text
}

proc measure {command pattern what} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed || ![regexp $pattern $text -> value]} {
        stop "$what cannot be read: [string trim $text] $message"
    }
    if {$value eq "INF" || $value eq "-INF"} {
        stop "$what is $value, no path is timed"
    }
    return $value
}

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------
set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}

set corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set io_corners   [dict create slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
if {$mode ni {func shift} || ![dict exists $corner_names $corner]} {
    stop "mode $mode or corner $corner unknown"
}
set corner_name [dict get $corner_names $corner]

# Sign-off results of each level, one parasitics file a corner
set lane_dir     [setting FLAT_LANE_DIR $root_dir/build/signoff/das_lane]
set top_dir      [setting FLAT_TOP_DIR  $root_dir/build/signoff/orbit_das]
set lane_netlist [setting FLAT_LANE_NETLIST $lane_dir/layout/final.v]
set top_netlist  [setting FLAT_TOP_NETLIST  $top_dir/layout/final.v]
set lane_spef    [setting FLAT_LANE_SPEF    $lane_dir/parasitics/$corner_name.spef]
set top_spef     [setting FLAT_TOP_SPEF     $top_dir/parasitics/$corner_name.spef]
set sdc          $root_dir/constraints/orbit_das.$mode.sdc

puts "NOTE lane netlist $lane_netlist"
puts "NOTE top netlist $top_netlist"
puts "NOTE lane parasitics $lane_spef"
puts "NOTE top parasitics $top_spef"

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The standard cells and the single-port SRAM come from the flow's platform,
# because the sign-off times with those and the kit's own copies are of
# another release.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner  [dict get $sram_corners $corner]
set libraries [list \
    $platform_dir/sg13g2_stdcell_$corner_name.lib \
    $platform_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib]
foreach library $libraries {
    read_liberty [need_file $library "library"]
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
quiet "lane netlist" read_verilog [need_file $lane_netlist "lane netlist"]
quiet "top netlist" read_verilog [need_file $top_netlist "top netlist"]
quiet "link" link_design orbit_das

# Each lane must come in as its netlist, never as a black box or a view.
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        stop "$lane is not linked to the lane netlist"
    }
}
puts "FIGURE flat_instances [llength [get_cells -hierarchical -quiet *]]"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC comes first, because a load set after read_spef is timed wrongly
# until the parasitics are read again.
quiet "constraints" read_sdc [need_file $sdc "constraints"]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
quiet "top parasitics" read_spef [need_file $top_spef "top parasitics"]
foreach lane $lanes {
    quiet "$lane parasitics" read_spef -path $lane [need_file $lane_spef "lane parasitics"]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
          $annotation -> unannotated drivers partial partial_drivers]} {
    stop "parasitic annotation cannot be read: [string trim $annotation]"
}

# Drivers without wire
# Only a driver whose net can hold no wire may go without parasitics:
#   open     an output pin on no net, such as a clock-tree dummy load
#   dangling a net of the driver alone, such as an unused SRAM output
#   bond pad a top port and pad pins alone, the bond pad lying on the pad
#            cell's own pin
# Any other unannotated driver, and any partially annotated one, counts as
# missing.
proc connected {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

proc pad_pin {pin} {
    if {[$pin is_top_level_port]} {
        return 1
    }
    set cell [get_name [[$pin instance] cell]]
    return [expr {[get_name [$pin port]] eq "pad" && [regexp {^(sg13g2_IOPad\w+|bondpad_\w+)$} $cell]}]
}

proc wireless {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
    } else {
        set net [$pin net]
    }
    if {$net eq "NULL"} {
        return [expr {[$pin is_top_level_port] ? "" : "open"}]
    }
    set pins [connected $net]
    if {[llength $pins] == 1} {
        return dangling
    }
    set ports 0
    foreach other $pins {
        if {![pad_pin $other]} {
            return ""
        }
        incr ports [$other is_top_level_port]
    }
    return [expr {$ports > 0 ? "bond_pad" : ""}]
}

set excluded [dict create open 0 dangling 0 bond_pad 0]
set missing $partial
foreach line [split $drivers "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set rule [wireless $name]
    if {$rule eq ""} {
        puts "NOTE no parasitics on $name"
        incr missing
    } else {
        dict incr excluded $rule
    }
}
foreach line [split $partial_drivers "\n"] {
    if {[string trim $line] ne ""} {
        puts "NOTE partial parasitics on [string trim $line]"
    }
}

dict for {rule count} $excluded {
    puts "FIGURE flat_excluded_${rule}_${mode}_$corner $count"
}
puts "FIGURE flat_excluded_nets_${mode}_$corner [tcl::mathop::+ {*}[dict values $excluded]]"
puts "FIGURE flat_unannotated_drivers_${mode}_$corner $missing"
if {$missing > 0} {
    stop "$missing drivers have no parasitics"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set number {(-?[0-9.]+|-?INF)}
set setup_wns [measure {report_worst_slack -max -digits 3} "worst slack (?:max )?$number" "setup slack"]
set setup_tns [measure {report_tns -max -digits 3} "tns (?:max )?$number" "setup TNS"]
set hold_wns  [measure {report_worst_slack -min -digits 3} "worst slack (?:min )?$number" "hold slack"]
set hold_tns  [measure {report_tns -min -digits 3} "tns (?:min )?$number" "hold TNS"]

puts "FIGURE flat_setup_${mode}_${corner}_ns $setup_wns"
puts "FIGURE flat_setup_tns_${mode}_${corner}_ns $setup_tns"
puts "FIGURE flat_hold_${mode}_${corner}_ns $hold_wns"
puts "FIGURE flat_hold_tns_${mode}_${corner}_ns $hold_tns"

# Unconstrained endpoints
# Two kinds are expected and counted apart. A clock output port carries a
# generated clock and has no data check. In shift mode the functional
# inputs have no budget, since the tester holds them still, so a register
# fed only from them is untimed. Any other unconstrained endpoint fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained_names {}
if {[string trim $unconstrained_text] ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_text -> listed]} {
        stop "unconstrained endpoints cannot be read: [string trim $unconstrained_text]"
    }
    foreach line [lrange [split [string trim $unconstrained_text] "\n"] 1 end] {
        lappend unconstrained_names [string trim $line]
    }
    if {[llength $unconstrained_names] != $listed} {
        stop "$listed unconstrained endpoints reported, [llength $unconstrained_names] listed"
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set unconstrained(clock_output) 0
set unconstrained(held_input) 0
set unconstrained(other) 0
foreach name $unconstrained_names {
    set port [get_ports -quiet $name]
    if {$port ne "" && $name in $clock_ports} {
        incr unconstrained(clock_output)
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && $port eq ""} {
        stop "unconstrained endpoint $name is neither a pin nor a port"
    }
    if {$mode eq "shift" && $pin ne ""} {
        set starts [get_fanin -to $pin -startpoints_only -flat]
        set from_ports 1
        foreach start $starts {
            if {[get_ports -quiet [get_full_name $start]] eq ""} {
                set from_ports 0
            }
        }
        if {$from_ports && [llength $starts] > 0} {
            incr unconstrained(held_input)
            continue
        }
    }
    puts "NOTE unconstrained endpoint $name"
    incr unconstrained(other)
}
foreach kind {clock_output held_input other} {
    puts "FIGURE flat_unconstrained_${kind}_${mode}_$corner $unconstrained($kind)"
}
set unconstrained_count $unconstrained(other)

report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set failed 0
if {$setup_wns < 0} {
    puts "ERROR setup slack $setup_wns ns"
    set failed 1
}
if {$hold_wns < 0} {
    puts "ERROR hold slack $hold_wns ns"
    set failed 1
}
if {$unconstrained_count > 0} {
    puts "ERROR $unconstrained_count endpoints are unconstrained"
    set failed 1
}
if {$failed} {
    puts "CHECK FAIL flat_timing $mode $corner"
    exit 1
}
puts "CHECK PASS flat_timing $mode $corner"
