# ===========================================================================
# orbit_das_eco1.toml   Sign-off of ECO 1 on the released chip
# ===========================================================================
include  = ["signoff/orbit_das.limits.toml", "signoff/orbit_das.common.toml"]
design   = "designs/orbit_das_eco1.json"
patience = 4

[files]
synth = "build/orbit_das_eco1/1_synth.v"
odb   = "build/orbit_das_eco1/6_final.odb"
gds   = "build/orbit_das_eco1/6_final.gds"

# ---------------------------------------------------------------------------
# Released database
# ---------------------------------------------------------------------------
[frozen]
start  = "build/orbit_das/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_elastic_buffer.rd_gray[9]$_DFFE_PN0P_",
  "u_elastic_buffer.rd_ptr[9]$_DFFE_PN0P_",
  "u_sample_fifo.rd_ptr[4]$_DFFE_PN0P_",
  "_10399_", "_10400_", "_10409_", "_10410_", "_10411_", "_10412_", "_10413_",
  "_10414_", "_10415_", "_10416_", "_10417_", "_10418_", "_10419_", "_10420_",
  "_10421_", "_10422_", "_10423_", "_10426_", "_14544_", "_14545_", "_14546_",
  "_14547_", "_14548_", "_14549_", "_14550_", "_14551_", "_14552_", "_14553_",
  "_14555_", "_14556_", "_14557_", "_14561_", "_14562_", "_14563_", "_14567_",
  "_14568_", "_14569_", "_14570_", "_14571_", "_14572_", "_14573_", "_14574_",
  "_14575_", "_15461_", "_15462_", "_15463_", "_15464_", "_15465_", "_15466_",
  "_15467_", "_15468_", "_15469_", "_15470_", "_15471_", "_15472_", "_15473_",
  "_15474_", "_15475_", "_15828_", "_15829_", "_15830_", "_16207_", "_16208_",
  "_16209_", "_16211_", "_16212_", "_16213_", "_16215_", "_16217_", "_16218_",
  "_16219_", "_16232_", "_16234_", "_17286_", "_17289_", "_17290_", "_17291_",
  "_17292_", "_17293_", "_17294_", "_17295_", "_17296_", "_17297_", "_17298_",
  "_17299_", "_17300_", "_17301_", "_17302_", "_17303_", "_17304_", "_17305_",
  "_17306_", "_17307_", "_17308_", "_17309_", "_17310_", "_17311_", "_17312_",
  "_17313_", "_17314_", "_17315_", "_17316_", "_17317_", "_17318_", "_17319_",
  "_17320_", "_17321_", "_17322_", "_17323_", "_17324_", "_17325_", "_17326_",
  "_17327_", "_17328_", "_17329_", "_17330_", "_17331_", "_17332_", "_17333_",
  "_17334_", "_17335_", "_17336_", "_17337_", "_17338_", "_17339_", "_17340_",
  "_17341_", "_17342_", "_17343_", "_17344_", "_17345_", "_17346_", "_17347_",
  "_17348_", "_17349_", "_17350_", "_17351_", "_17352_", "_17353_", "_17354_",
  "_17355_", "_17356_", "_17357_", "_17358_", "_17359_", "_17360_", "_17361_",
  "_17362_", "_17363_", "_17364_", "_17365_",
  "hold9594", "load_slew8606", "place3164", "place3167", "place3168", "place3174",
  "place3185", "place3186", "place3255", "place3803", "place3804", "place3805", "place3806",
]
reason = "ECO 1 splits the read pointer's top bit of each buffer from its Gray bit, which synthesis had merged before: the released cell keeps its loads under the name rd_ptr, a new cell takes the name rd_gray[9], and the two new registers are clocked by the trees of their buffers. The other names are the gates of the released cones that the new cones replace, which the ECO stage removes once they drive nothing."

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------
# Set from the synthesized patch (eco/cones.py) before the ECO stage ran,
# and not raised since: 503 cone cells and 2 new registers, with 10% on top
# for the buffers that the stage adds (repair and hold buffers share it);
# the 552 cells of the released cones that the new ones replace; no start
# cell moved but the split register's name; three nets for each added cell.
[[goal]]
figure = "cells_added"
max    = 555

[[goal]]
figure = "cells_removed"
max    = 552

[[goal]]
figure = "cells_moved"
max    = 1

[[goal]]
figure = "nets_rerouted"
max    = 1515

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# The patched copy with its RTL half taken out again is the released RTL
# under the new testbench cases, which must fail.
[[fault]]
name  = "eco1_rtl_reverted"
build = "sh -c 'patch -R -p1 --batch -d build/orbit_das_eco1/src < eco/rtl.patch'"
fails = "bench"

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
