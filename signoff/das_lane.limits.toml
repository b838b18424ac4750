# das_lane: one lane partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% rail budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# core clock in functional mode, scan clock in shift mode, both on port clk
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane testbench figures
[[goal]]
figure = "bench_latency_cycles"
max = 40

[[goal]]
figure = "bench_gate_interval_cycles"
max = 8

# outline fixed at RTL freeze: 1,620.00 x 729.04 um for 52% utilization of the row area
[[goal]]
figure = "die_area_um2"
min = 1181000
max = 1181100
