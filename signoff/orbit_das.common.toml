# ===========================================================================
# orbit_das.common.toml   Chip views, modes, scan and crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "das_lane"
lef  = "build/das_lane/views/das_lane.lef"
gds  = "build/das_lane/6_final.gds"
lib  = { slow = "build/das_lane/views/das_lane_slow.lib", typical = "build/das_lane/views/das_lane_typ.lib", fast = "build/das_lane/views/das_lane_fast.lib" }

# ---------------------------------------------------------------------------
# Timing modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/orbit_das.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orbit_das.shift.sdc"]

# ---------------------------------------------------------------------------
# Pin budgets beyond the specification
# ---------------------------------------------------------------------------
# In functional mode the scan pins are timed on core_clk. scan_in goes into
# its falling-edge head register, and scan_out leaves its tail register with
# a second cycle, so its budget is 0 ns. Every pin is driven by a mid-size
# buffer and every output drives the 8 pF board load.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 8000

# The output pads are specified up to 2.1 pF, but their tables reach 15 pF,
# which covers the 8 pF board load.
[[timing.macro_pin]]
name   = ["u_pad_pulse_trig.u_io/pad", "u_pad_link_clk.u_io/pad", "u_pad_link_data*.u_io/pad", "u_pad_link_frame.u_io/pad", "u_pad_spi_miso.u_io/pad", "u_pad_scan_out*.u_io/pad"]
reason = "sg13g2_IOPadOut16mA drives the board, whose 8 pF lies inside its delay tables though above its Liberty max_capacitance"

# The link pins are launched by registers on the select net, whose rising
# edge the trim holds back by about 1.3 ns at the slow corner.
[[timing.offset]]
name   = ["u_link_framer.g_pin*.u_ddr.*"]
reason = "the link pins' launch registers run behind the select trim, apart from the link tree's mean, so that each pin's data lands inside the receiver's window at every corner"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the placement flow puts in the scan flops and threads the top's own segments between the lanes and the tail registers"

# The stitching adds a lockup latch wherever a chain leaves a lane or
# changes clock domain at the top.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch passes the bit on the opposite clock phase, so a hop between trees that arrive apart holds for half a cycle"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The entries for rst_n and the soft resets differ between the released
# chip and ECO 2, and stand in each configuration.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray", "u_sample_fifo.drop_gray", "u_sample_fifo.u_wr_flush.request", "u_sample_fifo.u_wr_flush.acknowledge", "u_sample_fifo.u_rd_flush.request", "u_sample_fifo.u_rd_flush.acknowledge", "u_elastic_buffer.wr_gray", "u_elastic_buffer.rd_gray", "u_elastic_buffer.written_gray", "u_elastic_buffer.u_wr_flush.request", "u_elastic_buffer.u_wr_flush.acknowledge", "u_elastic_buffer.u_rd_flush.request", "u_elastic_buffer.u_rd_flush.acknowledge", "u_reg_file.config_toggle", "u_spi_target.write_toggle", "u_spi_target.read_toggle", "u_clock_reset.u_adc_reset.stage[1]", "u_clock_reset.u_link_reset.stage[1]"]
reason = "Gray-coded pointers and counts, flush handshakes, request toggles and domain reset status, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.entry", "u_reg_file.run", "u_reg_file.pulse_period", "u_reg_file.gate_delay", "u_reg_file.gate_count", "u_spi_target.address", "u_spi_target.write_data"]
reason = "FIFO entries read only behind the synchronized write pointer, and held registers taken only after their synchronized toggle"

[[crossing]]
scheme = "other"
from   = ["u_reg_file.spi_read_data"]
reason = "the core loads the read holding register during the dummy byte and holds it until the frame ends, before spi_miso shifts it out"

# ---------------------------------------------------------------------------
# Pad views per corner
# ---------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
