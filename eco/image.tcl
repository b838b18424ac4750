# ===========================================================================
# image.tcl   Picture of the ECO on the routed chip
# ===========================================================================
# Every cell of the ECO database whose name the released database does not
# hold (cone cells, a new register, repair, hold and antenna cells) is drawn
# highlighted; the fill cells, which are placed afresh, are left out. The
# split register's released half, renamed, stands for the new register
# beside it, which took its old name.

source $::env(ROOT)/flow/orbit_das/libraries.tcl

set released [odb::dbDatabase_create]
odb::read_db $released $::env(ECO_START_DB)
set released_block [[$released getChip] getBlock]

read_db $build/6_final.odb
set block [ord::get_db_block]

gui::fit
gui::set_display_controls "Nets/*" visible false

set count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$released_block findInst [$inst getName]] eq "NULL"} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 99 "ECO picture: no cell of the ECO found"
}
utl::report "ECO picture: $count cells highlighted"

set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 800 [file normalize $reports/eco_cells.png]
