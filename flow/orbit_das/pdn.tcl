# ===========================================================================
# pdn.tcl   Core ring, straps and macro grids
# ===========================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/plan.tcl

read_db $build/2_scan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# The ring sits in the band between the pads and the core and takes its
# feed from the supply rings of the pad cells.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset -extend_to_core_ring

# The TopMetal2 straps come in pairs, VDD under VSS, whose pitch divides the
# lane pitch. One pair sits in the middle of each 40 um channel between
# lanes, so that no strap straddles a lane edge and loses its vias to the
# lane's pins, and so that the channel's rails find both nets on TopMetal2.
# Left to itself, pdngen mends a channel that lacks one net with a narrowed
# stripe of its own, and such a stripe stood 4.53 um from a 10 um strap,
# under the 5 um that TopMetal2 needs beside a wide line (TM2.bR).
set block      [ord::get_db_block]
set core_y0    [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set lane0_y    [ord::dbu_to_microns [lindex [[$block findInst u_lane0] getLocation] 1]]
set lane1_y    [ord::dbu_to_microns [lindex [[$block findInst u_lane1] getLocation] 1]]
set lane_pitch [expr {$lane1_y - $lane0_y}]
set strap_step [expr {$lane_pitch / round($lane_pitch / $topmetal2_pitch)}]
set strap_step [expr {round(100 * $strap_step) / 100.0}]
# pdngen's offset places the centre line of the pair's first strap.
set pair_base  [expr {$lane1_y - $lane_channel / 2 - ($topmetal2_width + $topmetal2_spacing) / 2}]
set strap_base [expr {round(100 * fmod($pair_base - $core_y0, $strap_step)) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $strap_step \
  -spacing $topmetal2_spacing -offset $strap_base -starts_with POWER -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Each lane brings its own TopMetal1 straps as supply pins, and the top
# straps on TopMetal2 land on them.
define_pdn_grid -macro -name lane -cells das_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Elastic-buffer macros
# ---------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4 and the core grid stops at
# Metal1 and TopMetal1, so Metal5 straps cross them.
define_pdn_grid -macro -name buffer -cells $sram -voltage_domains CORE -orient {R0 MX}
add_pdn_stripe -grid buffer -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_pdn.odb
