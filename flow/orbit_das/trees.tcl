# ===========================================================================
# trees.tcl   Clock trees of the chip after its ECO stages
# ===========================================================================

source [file dirname [info script]]/stage.tcl

open_top $build/6_final.odb {slow typ fast}
read_spef $build/6_final.spef
read_top_sdc

set missed [report_trees 6_eco]
if {$missed > 0} {
  utl::error FLW 95 "$missed clock tree targets missed, see $reports/6_eco.clock_trees.rpt"
}
