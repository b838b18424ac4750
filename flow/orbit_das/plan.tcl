# ===========================================================================
# plan.tcl   Chip floorplan numbers and pad order
# ===========================================================================

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------
set seal_ring          70.0
set bond_pad           70.0
set pad_depth         180.0
set pad_width          80.0
set ring_band          40.0

# One I/O filler stands between any two pads, because some supply pads
# break the kit's rules where they abut another pad.
set pad_gap             1.0

set pad_pitch         [expr {$pad_width + $pad_gap}]
set pad_row_offset    [expr {$seal_ring + $bond_pad}]
set pad_inner_edge    [expr {$pad_row_offset + $pad_depth}]
set core_offset       [expr {$pad_inner_edge + $ring_band}]

# Signal pads are named by their port, supply pads by their instance, and
# each group starts at the slot written before it. South and north run
# west to east, west and east run south to north.
set pads(south) {
  0  {spi_sclk spi_cs_n spi_mosi spi_miso u_pad_iovdd_south rst_n
      scan_clk scan_en scan_mode u_pad_vdd_south
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]
      scan_in[4] scan_in[5] scan_in[6] scan_in[7]
      u_pad_vss_south
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]
      scan_out[4] scan_out[5] scan_out[6] scan_out[7]
      u_pad_iovss_south}
}

set pads(west) {
  0  {adc_data[0] adc_data[1] adc_data[2]  adc_data[3]
      adc_data[4] adc_data[5] adc_data[6]  adc_data[7]
      adc_data[8] adc_data[9] adc_data[10] adc_data[11]
      adc_clk
      adc_data[12] adc_data[13] adc_data[14] adc_data[15]
      adc_data[16] adc_data[17] adc_data[18] adc_data[19]
      adc_data[20] adc_data[21] adc_data[22] adc_data[23]}
  26 {u_pad_iovss_west pulse_trig u_pad_iovdd_west}
  37 {u_pad_vdd_west u_pad_vss_west}
}

set pads(north) {
  2  {u_pad_iovdd_north
      link_data[0] link_data[1] link_data[2] link_data[3]
      link_clk
      link_data[4] link_data[5] link_data[6] link_data[7]
      link_frame
      u_pad_iovss_north}
  19 {u_pad_vdd_north u_pad_vss_north}
}

set pads(east) {
  0  {core_clk u_pad_iovdd_east u_pad_iovss_east}
  24 {u_pad_vdd_east u_pad_vss_east}
}

# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------
set lane_count          4
set lane_channel       40.0
set lane_halo          10.0
set south_band        100.0
set buffer_channel     40.0
set buffer_gap         40.0
set framer_band       120.0
set strip_min         450.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chain heads and tails, every falling-edge register and the registers of
# the DDR output cells stay plain flops. A DDR cell's launch registers
# drive their pin's XOR and nothing else, so that data and forwarded clock
# see the same load.
set scan_plain_pattern {^u_scan_ends\.|\$_S?DFFE?_N|\.u_ddr\.}
set scan_sync_pattern  {\.stage(1|\\?\[0)}
set scan_chains         8
set scan_enable_port    scan_en
set scan_mode_port      scan_mode
set scan_stripe_height 30.0
set scan_lockup_cell    sg13g2_dllrq_1
set scan_tail_mux_cell  sg13g2_mux2_1

# Root cell of each clock domain. Core is the lane's domain and the tail's.
set scan_domains {
  core         u_clock_reset.u_core_clock_mux.u_mux
  adc_capture  u_clock_reset.u_adc_capture_buffer.u_buffer
  adc_link     u_clock_reset.u_adc_link_buffer.u_buffer
  spi          u_clock_reset.u_spi_clock_mux.u_mux
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
set ring_width         10.0
set ring_spacing        5.0
set ring_offset         4.5
set rail_width          0.44
set topmetal1_width     2.2
set topmetal1_pitch    75.6
set topmetal1_offset   13.6
set topmetal2_width    10.0
set topmetal2_pitch    75.6
set topmetal2_spacing  10.0
set sram_strap_width    3.0
set sram_strap_pitch   20.0
set sram_strap_offset   5.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density       0.60
set place_padding       1

# Global placement leaves a few cells on the lanes, pulled between a lane
# pin and a far pad, and legalization must be able to carry them off a
# whole lane.
set max_displacement   {1700 900}

set tie_high           {sg13g2_tiehi L_HI}
set tie_low            {sg13g2_tielo L_LO}
set tie_separation      5.0

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The core trunk runs from the mux beside the core_clk pad west along the
# south band and up the east side of the strip to the root at mid-height,
# in the channel between lane 1 and lane 2. The link trunk runs from the
# split beside the adc_clk pad up the empty west side of the strip to the
# DDR output cells under the link pads. Points are in um.
set core_root_cell       u_clock_reset.u_core_clock_mux.u_mux
set capture_root_cell    u_clock_reset.u_adc_capture_buffer.u_buffer
set link_root_cell       u_clock_reset.u_adc_link_buffer.u_buffer
set spi_root_cell        u_clock_reset.u_spi_clock_mux.u_mux
set adc_split_cells      {u_clock_reset.u_adc_clock_mux.u_mux
                          u_clock_reset.u_adc_capture_buffer.u_buffer
                          u_clock_reset.u_adc_link_buffer.u_buffer}
set adc_split_site       {366 1333}
set core_trunk           {2525 385  880 385  880 2223}
set link_trunk           {372 1345  372 4300  1180 4300}
set trunk_step           400.0

# The tree builder skips a net that one of its own buffers drives, so the
# trunks use a cell outside its list.
set trunk_cell           sg13g2_buf_16
set tree_root_cell       sg13g2_buf_8
set tree_cells           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_buffer_distance  250

# Trunk nets are double spaced, and twice as wide below TopMetal1.
set trunk_width          {Metal2:Metal5 *2 TopMetal1 *1}
set trunk_spacing        *2

# DDR output cells and delay chains
# The select net starts behind the edge trim at u_select_buffer and clocks
# the DDR cells' registers and the forwarded clock's mux.
set ddr_select_root      u_link_framer.u_select_buffer.u_buffer
set select_trim_pattern  u_link_framer.u_select_delay.*
set ddr_half_pattern     {\.u_ddr\.}
set fixed_cell_pattern   {\.u_delay\.|\.u_ddr\.u_xor$|u_clock_ddr\.u_mux$|\.u_(clock_)?driver\.u_buffer$|\.u_(select|clock)_delay\.|u_select_buffer\.u_buffer$}

# Every link pin's XOR, delay chain and pad driver stand in one pattern
# below its pad, the driver in the top row and the chain back down two
# columns a row at a time, so that each stage drives the same wire on every
# pin. Left to placement, the chains of run R8 spread over 132 to 486 um
# and their delays over 0.25 ns at the slow corner, which the link window
# paid for twice. The column pitch sets the stage load, and with it the
# chain delay that holds the pins clear of the forwarded edge at the fast
# corner.
set link_chain_columns   {4.0 36.0}
set link_chain_reach     20.0

# Falling-edge sinks and buffer macro clocks
set clock_inverter_cell  sg13g2_inv_4
set inverter_reach       100.0
set inverter_lead_floor  0.15
set sram_clock_lead      0.10
set sram_clock_tolerance 0.05
set sram_clock_reach     1200.0
set sram_clock_tries     10

# A lifted latch further from its new driver broke the 150 ps clock slew
# limit at the typical corner. An inverter drives its register afresh and
# may reach further.
set lift_reach           200.0
set inverter_lift_reach  1000.0
set lift_rounds          2

# A falling-edge sink that no lift brings near its tree's mean gets a
# branch buffer of its own.
set branch_cell          sg13g2_buf_4

# Chain heads hang on the core trunk in groups, behind delay cells, which
# are tried largest first.
set chain_head_pattern   {^u_scan_ends\.chain_head}
set chain_head_group     4
set delay_cells          {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Once the tree is built, clock wires are estimated on these layers. On the
# trees of run R2 they came within 0.15 ns of extraction, the platform's
# clock wire 0.7 ns above it.
set clock_estimate_layers {Metal4 Metal5}

# Shift clock as the shift-mode constraints define it, and its branches
# from the pad to the root muxes' scan inputs, along the top of the south
# band and up the empty west side of the strip
set scan_clock_port      scan_clk
set scan_clock_pin       A1
set scan_clock_period    40.0
set scan_clock_hold      0.05
set scan_branch_y        440.0
set scan_branch_column   400.0

# Tree targets in ns, from the pad
set core_insertion_limit 5.9
set core_skew_limit      0.8
set adc_insertion_limit  3.5
set adc_skew_limit       0.5

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set hold_margin          0.10
set hold_buffer_share    10

# Hold uncertainty on the buffer macros' clock pins during repair, in place
# of the constraints' 0.05 ns
set sram_hold_uncertainty 0.25

# Margins in percent: without them the buffer macros' outputs ended over
# their 64 fF limit once routed.
set slew_margin          30
set cap_margin           20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Clock nets that drive no register route on the upper layers, leaves and
# signals on Metal2 to TopMetal1. TopMetal2 carries only the grid.
set signal_layers       Metal2-TopMetal1
set clock_layers        Metal5-TopMetal1

# A crowded Metal2 slows detailed routing most, so it is derated hardest.
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_rounds   50
set antenna_cell        sg13g2_antennanp
set antenna_rounds      5

# Plain fill only, since the kit's decap cells can break M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report_paths        10
