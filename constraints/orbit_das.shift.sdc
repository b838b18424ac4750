# ===========================================================================
# orbit_das.shift.sdc   Chip top constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# Scan shifting
# The tester holds both test pins high for the whole shift, so the root mux
# of every tree passes scan_clk and every scan flop takes SCD.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Board
# ---------------------------------------------------------------------------
set_load 8.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Scan pins on scan_clk
# ---------------------------------------------------------------------------
set_input_delay  -clock scan_clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  -clock scan_clk -min  0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min  0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Functional pins
# ---------------------------------------------------------------------------
# The tester holds the functional inputs still and ignores the functional
# outputs while it shifts. They get a delay so that no pin is left without
# one, and their paths are cut because no value on them is ever used.
set idle_inputs  [get_ports {adc_data[*] spi_mosi rst_n}]
set idle_outputs [get_ports {pulse_trig link_clk link_data[*] link_frame spi_miso}]
set_input_delay  -clock scan_clk 0.0 $idle_inputs
set_output_delay -clock scan_clk 0.0 $idle_outputs
set_false_path -from $idle_inputs
set_false_path -to   $idle_outputs
