# ===========================================================================
# orbit_das.func.sdc   Chip top constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period  8.695 [get_ports core_clk]
create_clock -name adc_clk  -period 20.000 [get_ports adc_clk]
create_clock -name spi_clk  -period 50.000 [get_ports spi_sclk]

# Forwarded link clock
create_generated_clock -name link_clk -source [get_ports adc_clk] -divide_by 1 [get_ports link_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.600 [get_clocks {adc_clk link_clk}]
set_clock_uncertainty -setup 1.500 [get_clocks spi_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Scan held off
# The tester ties both test pins low in functional mode, so each tree root
# mux passes its functional clock and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# ADC interface on adc_clk
# ---------------------------------------------------------------------------
set adc_pins [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -max 4.5                        $adc_pins
set_input_delay -clock adc_clk -min 1.0                        $adc_pins
set_input_delay -clock adc_clk -max 4.5 -clock_fall -add_delay $adc_pins
set_input_delay -clock adc_clk -min 1.0 -clock_fall -add_delay $adc_pins

set_output_delay -clock adc_clk -max 8.0 [get_ports pulse_trig]
set_output_delay -clock adc_clk -min 0.0 [get_ports pulse_trig]

# ---------------------------------------------------------------------------
# Output link on link_clk
# ---------------------------------------------------------------------------
# The receiver captures each half on the opposite edge of link_clk. The
# delay chains place the data behind the forwarded edge, which the hold
# check against the launching edge verifies. Each pin is launched by a
# register on the select tree that the forwarded clock shares.
set link_pins [get_ports {link_data[*] link_frame}]
set_output_delay -clock link_clk -max  4.0                        $link_pins
set_output_delay -clock link_clk -min -1.0                        $link_pins
set_output_delay -clock link_clk -max  4.0 -clock_fall -add_delay $link_pins
set_output_delay -clock link_clk -min -1.0 -clock_fall -add_delay $link_pins

# ---------------------------------------------------------------------------
# SPI target on spi_clk
# ---------------------------------------------------------------------------
# In mode 0 the host moves spi_mosi and spi_cs_n after the falling edge and
# samples spi_miso on the rising edge, so each budget spans half a cycle.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_clk -clock_fall -max 10.0 $spi_inputs
set_input_delay  -clock spi_clk -clock_fall -min  0.0 $spi_inputs
set_output_delay -clock spi_clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min  0.0 [get_ports spi_miso]

# ---------------------------------------------------------------------------
# Scan chains on core_clk
# ---------------------------------------------------------------------------
# The chain ends run on the core tree, which carries core_clk in this mode.
# scan_in keeps a budget into its falling-edge head register.
set_input_delay  -clock core_clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay  -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# With scan_en low no flop takes its scan input, so nothing carried along a
# chain is ever used. The half-cycle hops into and out of the lanes and the
# tail registers' pad paths get a second cycle rather than being closed at
# 115 MHz, and their registers stay timed.
set scan_hops [get_pins {u_lane*/scan_in[*] u_lane*/scan_out[*]}]
set_multicycle_path -setup 2 -through $scan_hops
set_multicycle_path -hold  1 -through $scan_hops
set_multicycle_path -setup 2 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold  1 -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------
# rst_n is asserted without a clock. It is released through a synchronizer
# in each clocked domain and directly in the SPI target, whose clock is
# stopped at that time. The bound keeps its spread across the chip within a
# core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# Every path between core_clk, adc_clk and spi_clk ends in a two-stage
# synchronizer or on data held stable until a synchronized toggle or Gray
# pointer qualifies it. The bound of 8.0 ns keeps the skew between bits of
# one pointer or word under a core period. Hold is meaningless between
# unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk]  -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk]  -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks adc_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks spi_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
