# ===========================================================================
# orbit_das_eco2.toml   Sign-off of ECO 2 on the chip of ECO 1
# ===========================================================================
include  = ["signoff/orbit_das.limits.toml", "signoff/orbit_das.common.toml"]
design   = "designs/orbit_das_eco2.json"
patience = 4

[files]
synth = "build/orbit_das_eco2/1_synth.v"
odb   = "build/orbit_das_eco2/6_final.odb"
gds   = "build/orbit_das_eco2/6_final.gds"

# ---------------------------------------------------------------------------
# Database of ECO 1
# ---------------------------------------------------------------------------
[frozen]
start  = "build/orbit_das_eco1/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be set from the ECO stage"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# The patched copy with the RTL half of ECO 2 taken out again is release
# 1.1 under the new testbench cases, which must fail.
[[fault]]
name  = "eco2_rtl_reverted"
build = "sh -c 'patch -R -p1 --batch -d build/orbit_das_eco2/src < eco/eco2/rtl.patch'"
fails = "bench"

# ---------------------------------------------------------------------------
# Reset crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi_target.*", "u_clock_reset.spi_disarmed", "u_clock_reset.spi_reset_free"]
modes  = ["func"]
reason = "the SPI target is reset straight from rst_n, because spi_sclk is stopped while rst_n is released; an edge that finds rst_n low, or one that follows a low rst_n after the frame's first edge, disarms the frame"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the pin reset is asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.adc_soft_reset", "u_reg_file.link_soft_reset"]
reason = "each soft reset passes both stages of its domain's reset synchronizer, so the domain's reset falls and rises at its own clock edge"
