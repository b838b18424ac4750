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
except = [
  "u_clock_reset.spi_reset_free$_DFF_PN0_",
  "u_clock_reset.spi_started$_DFF_PN0_",
  "u_clock_reset.u_link_chip_reset.stage[0]$_DFF_PN0_",
  "u_clock_reset.u_link_chip_reset.stage[1]$_DFF_PN0_",
  "u_clock_reset.u_adc_reset.stage[0]$_DFF_PN0__4752",
  "u_clock_reset.u_link_reset.stage[0]$_DFF_PN0__4755",
  "_10457_", "_10461_", "_15797_", "_15798_", "_15799_", "_15800_", "_15801_",
  "_15802_", "place3743",
]
reason = "ECO 2 adds four registers, which the trees of their neighbours clock: the two SPI frame registers beside spi_disarmed and the pin-reset synchronizer of the link's DDR cells beside the link reset synchronizer. The other names are the tie cells that fed the first stage of the adc and link reset synchronizers, the gates that cleared both synchronizers from the soft-reset bits and the trigger's released next-state gates, and a buffer of the old link reset net, which the ECO stage removes once they drive nothing."

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------
# Set by the rule of ECO 1 from the synthesized patch (eco/cones.py): 173
# cone cells and 4 new registers, with 10% on top for the buffers that the
# stage adds (repair and hold buffers share it); the 184 cells of the
# released cones that the new ones replace; no start cell moved; three nets
# for each added cell.
[[goal]]
figure = "cells_added"
max    = 195

[[goal]]
figure = "cells_removed"
max    = 184

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 585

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
