# ===========================================================================
# orbit_das.toml   Sign-off configuration of the chip top
# ===========================================================================
include  = ["signoff/orbit_das.limits.toml", "signoff/orbit_das.common.toml"]
design   = "designs/orbit_das.json"
patience = 4

[files]
synth = "build/orbit_das/1_synth.v"
odb   = "build/orbit_das/6_final.odb"
gds   = "build/orbit_das/6_final.gds"

# ---------------------------------------------------------------------------
# Reset crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi_target.*", "u_clock_reset.spi_disarmed"]
modes  = ["func"]
reason = "the SPI target is reset straight from rst_n, because spi_sclk is stopped while rst_n is released, and an edge that finds rst_n low disarms the frame"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_reg_file.adc_soft_reset", "u_reg_file.link_soft_reset"]
modes  = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"
