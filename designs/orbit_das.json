{
  "top": "orbit_das",
  "files": [
    "rtl/lib/clock_buffer.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/ddr_clock.sv",
    "rtl/lib/ddr_output.sv",
    "rtl/lib/delay_chain.sv",
    "rtl/lib/edge_delay.sv",
    "rtl/lib/lockup_latch.sv",
    "rtl/lib/pad_driver.sv",
    "rtl/lib/pad_input.sv",
    "rtl/lib/pad_iovdd.sv",
    "rtl/lib/pad_iovss.sv",
    "rtl/lib/pad_output.sv",
    "rtl/lib/pad_vdd.sv",
    "rtl/lib/pad_vss.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lane/das_lane.sv",
    "rtl/lane/lane_coherency.sv",
    "rtl/lane/lane_cordic.sv",
    "rtl/lane/lane_cordic_iteration.sv",
    "rtl/lane/lane_lfsr.sv",
    "rtl/lane/lane_multiplier.sv",
    "rtl/lane/lane_normalize.sv",
    "rtl/lane/lane_power.sv",
    "rtl/lane/lane_products.sv",
    "rtl/lane/lane_projection.sv",
    "rtl/lane/lane_unwrap.sv",
    "rtl/top/adc_capture.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/elastic_buffer.sv",
    "rtl/top/flush_handshake.sv",
    "rtl/top/gate_distributor.sv",
    "rtl/top/gauge_subtract.sv",
    "rtl/top/link_framer.sv",
    "rtl/top/orbit_das.sv",
    "rtl/top/pulse_timer.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/reorder_merge.sv",
    "rtl/top/sample_fifo.sv",
    "rtl/top/scan_ends.sv",
    "rtl/top/spi_target.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "orbit_das_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/link_receiver.sv",
      "tb/orbit_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gauge",
      "+test=counts",
      "+test=midcfg",
      "+test=seed",
      "+test=spi",
      "+test=reset_adc",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_parity",
      "+test=reset_pin",
      "+test=drop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/das_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "das_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/orbit_das/config.mk",
    "sdc": [
      "constraints/orbit_das.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}