# orbit_das: the chip top with its pad ring and four das_lane partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# clock, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC interface, DDR on adc_clk
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

# output link, DDR on the forwarded link_clk
[[timing.port]]
name = "link_data*"
modes = ["func"]
output_ns = [-1.0, 4.0]
both_edges = true
against = "pin"
load_ff = 8000

[[timing.port]]
name = "link_frame"
modes = ["func"]
output_ns = [-1.0, 4.0]
both_edges = true
against = "pin"
load_ff = 8000

# pulse trigger on adc_clk
[[timing.port]]
name = "pulse_trig"
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# SPI mode 0
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

# scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
against = "pin"

# throughput, from the chip testbench's workload run
[[goal]]
figure = "bench_pulse_rate_hz"
min = 12000

[[goal]]
figure = "bench_gates_per_pulse"
min = 4096

[[goal]]
figure = "bench_dropped_samples"
max = 0

# chip outline that follows from the fixed lane outline: 2,908.00 x 4,244.94 um
[[goal]]
figure = "die_area_um2"
max = 12344300
