# ===========================================================================
# reroute.tcl   Open nets found by extraction, routed again
# ===========================================================================

source [file dirname [info script]]/stage.tcl

# A net is open when the resistor network of its extraction does not join
# all of its pins. The detailed router reports no violation for such a net:
# after the ECO of run R3 a trunk net was left in two pieces.
proc open_nets {spef_file} {
  set handle [open $spef_file]
  set names [dict create]
  set opens {}
  set net ""
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set pins {}
      set parent [dict create]
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
    } elseif {$line eq "*END" && $net ne ""} {
      set roots {}
      foreach pin $pins {
        set node $pin
        while {[dict exists $parent $node]} {
          set node [dict get $parent $node]
        }
        if {$node ni $roots} {
          lappend roots $node
        }
      }
      if {[llength $roots] > 1} {
        lappend opens [dict get $names $net]
      }
      set net ""
    } elseif {$section eq "CONN" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
      lappend pins $pin
    } elseif {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) } $line -> a b]} {
      foreach node {a b} {
        while {[dict exists $parent [set $node]]} {
          set $node [dict get $parent [set $node]]
        }
      }
      if {$a ne $b} {
        dict set parent $a $b
      }
    }
  }
  close $handle
  return $opens
}

proc extract_to {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef_file
}

open_top $build/6_final.odb slow
set block [ord::get_db_block]
set scratch $build/objects/reroute_check.spef

# Extraction drops the router's patches from the database, so the check
# runs in a session that writes nothing back.
if {![info exists ::env(REROUTE_PASS)]} {
  extract_to $scratch
  set opens [open_nets $scratch]
  utl::report "open nets [llength $opens] [lrange $opens 0 9]"
  set handle [open $build/objects/open_nets.txt w]
  puts -nonewline $handle [join $opens \n]
  close $handle
  if {[llength $opens] == 0} {
    file copy -force $scratch $build/6_final.spef
  }
  exit
}

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------
set handle [open $build/objects/open_nets.txt]
set opens [split [string trim [read $handle]] \n]
close $handle
if {[llength $opens] == 0} {
  utl::report "no open net"
  exit
}

# As in the hold repair, no net keeps a rule for the incremental routes.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

remove_fillers
global_route -start_incremental
foreach name $opens {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "open net $name not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_reroute.drc.rpt -verbose 1

set markers 0
if {[file exists $reports/6_reroute.drc.rpt]} {
  set handle [open $reports/6_reroute.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$markers > 0} {
  utl::error FLW 81 "$markers router violations after rerouting [llength $opens] nets"
}

filler_placement $fill_cells
check_placement -verbose
check_supplies
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $netlist_skip] $build/6_final.v
utl::report "rerouted [join $opens { }]"
