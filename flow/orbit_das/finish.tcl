# ===========================================================================
# finish.tcl   Fill, final database, netlist and extracted timing
# ===========================================================================

source [file dirname [info script]]/stage.tcl

open_top $build/5_3_clock.odb {slow typ fast}

filler_placement $fill_cells
check_placement -verbose
check_supplies

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $netlist_skip] $build/6_final.v

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so nothing is
# written back after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

read_top_sdc
report_stage 6_final
report_trees 6_final
