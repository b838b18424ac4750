# ===========================================================================
# settings.tcl   Lane partition physical settings by stage
# ===========================================================================

set flow_dir            [file dirname [file normalize [info script]]]
set root_dir            [file dirname [file dirname $flow_dir]]
set build_dir           [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "$root_dir/build/das_lane"}]
set report_dir          $build_dir/reports
set design              das_lane

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set kit_dir             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master         RM_IHPSG13_1P_512x64_c2_bm_bist

set corner_libs [dict create \
    slow [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ  [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

set rcx_rules           $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set dont_use            {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high            {sg13g2_tiehi L_HI}
set tie_low             {sg13g2_tielo L_LO}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set func_sdc            $root_dir/constraints/das_lane.func.sdc
set shift_sdc           $root_dir/constraints/das_lane.shift.sdc
set limits_file         $root_dir/signoff/das_lane.limits.toml

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is set here and nowhere else.
set die_width           1620.0
set die_height          729.04
set core_margin_x       5.28
set core_margin_y       7.56
set site                CoreSite

set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x             0.48
set track_y             0.42

set signal_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_layers        Metal2-Metal5
set supply_layer        TopMetal1

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each pair sits in one column across the logic band, so bit k of both banks
# lines up vertically and the bank multiplexer lies between them.
set macro_halo          20.0
set macro_orient        [dict create north R0 south MX]
set macro_plan {
    u_coh0  west  north
    u_coh1  west  south
    u_vec0  east  north
    u_vec1  east  south
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Groups stack outward from the clock pin at mid-height of the west edge.
set clock_port          clk
set pin_layer           Metal3
set pin_pitch           2.52
set pin_group_gap       10.08
set pins_above_clock    {in_* cfg_*}
set pins_below_clock    {rst_n out_* scan_*}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width          0.44
set strap_width         2.2
set strap_pitch         75.6
set strap_offset        13.6
set sram_strap_width    2.0
set sram_strap_spacing  2.0
set sram_strap_pitch    15.0
set sram_strap_offset   3.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density       0.60
set layer_adjustment    0.30

# Margins in percent: without them repair_design leaves SRAM pins a little
# over their 0.6 ns slew and 60 fF load limits.
set slew_margin         30
set cap_margin          20

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# An even stripe count ends every chain on the west side, near its latch.
set scan_chains         2
set scan_stripes        6
set scan_enable         scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. A wider cluster and a
# longer buffer distance than the tree builder's defaults cut the register
# spread from 0.38 to 0.22 ns.
set repair_corners      {slow fast}
set cluster_size        8
set cluster_diameter    100
set buffer_distance     250
set max_fanout          8

# Each SRAM clock pin gets a buffer of its own, fed from the trunk net where
# the pin lands this much ahead of the registers' mean. The branch delay is
# the search's first guess for the buffer and 1 mm of wire.
set sram_clock_buffer   sg13g2_buf_8
set sram_clock_lead     0.15
set sram_clock_reach    800.0
set sram_branch_delay   0.10
set sram_clock_tries    8

# Leaf clusters whose arrivals lie within one step count as equal in the
# scan order, so the chain walks each step by location.
set scan_arrival_step   0.025

# Repair holds data slews well under the kit's limits. Sign-off extracts the
# slow corner with 12% more capacitance than the flow, and a weak cell with a
# slow edge lost 0.17 ns to that alone.
set max_transition      0.60

# Repair aims past zero for the same reason.
set setup_margin        0.10
set hold_margin         0.10

# The SRAM clock branches come out slower in extraction than estimated, and
# their data inputs lost 0.1 ns of hold after global route. Repair gives those
# inputs this much hold uncertainty in place of the SDC's 0.05 ns.
set sram_hold_uncertainty 0.15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# A crowded Metal2 slows detailed routing most, so it is derated hardest.
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set congestion_rounds   50
set antenna_cell        sg13g2_antennanp
set antenna_rounds      5

# SRAM input nets get a diode from this cumulative ratio on, which leaves
# room for the SRAM's own metal (up to 63 in run L2) under the limit of 200.
set sram_antenna_ratio  120.0

# Plain fill only: the kit's decap cells can break M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Clock targets
# ---------------------------------------------------------------------------
set lane_skew_limit     0.50
set sram_lead_limit     0.40
set clock_slew_limit    0.150
set hold_area_limit     0.10

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report_paths        20
