{
  "top": "orbit_das",
  "files": [
    "build/orbit_das_eco2/src/rtl/lib/clock_buffer.sv",
    "build/orbit_das_eco2/src/rtl/lib/clock_mux.sv",
    "build/orbit_das_eco2/src/rtl/lib/ddr_clock.sv",
    "build/orbit_das_eco2/src/rtl/lib/ddr_output.sv",
    "build/orbit_das_eco2/src/rtl/lib/delay_chain.sv",
    "build/orbit_das_eco2/src/rtl/lib/edge_delay.sv",
    "build/orbit_das_eco2/src/rtl/lib/lockup_latch.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_driver.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_input.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_iovdd.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_iovss.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_output.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_vdd.sv",
    "build/orbit_das_eco2/src/rtl/lib/pad_vss.sv",
    "build/orbit_das_eco2/src/rtl/lib/reset_sync.sv",
    "build/orbit_das_eco2/src/rtl/lib/sram_1p_512x64.sv",
    "build/orbit_das_eco2/src/rtl/lib/sram_2p_512x32.sv",
    "build/orbit_das_eco2/src/rtl/lib/sync_2ff.sv",
    "build/orbit_das_eco2/src/rtl/lane/das_lane.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_coherency.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_cordic.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_cordic_iteration.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_lfsr.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_multiplier.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_normalize.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_power.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_products.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_projection.sv",
    "build/orbit_das_eco2/src/rtl/lane/lane_unwrap.sv",
    "build/orbit_das_eco2/src/rtl/top/adc_capture.sv",
    "build/orbit_das_eco2/src/rtl/top/clock_reset.sv",
    "build/orbit_das_eco2/src/rtl/top/elastic_buffer.sv",
    "build/orbit_das_eco2/src/rtl/top/flush_handshake.sv",
    "build/orbit_das_eco2/src/rtl/top/gate_distributor.sv",
    "build/orbit_das_eco2/src/rtl/top/gauge_subtract.sv",
    "build/orbit_das_eco2/src/rtl/top/link_framer.sv",
    "build/orbit_das_eco2/src/rtl/top/orbit_das.sv",
    "build/orbit_das_eco2/src/rtl/top/pulse_timer.sv",
    "build/orbit_das_eco2/src/rtl/top/reg_file.sv",
    "build/orbit_das_eco2/src/rtl/top/reorder_merge.sv",
    "build/orbit_das_eco2/src/rtl/top/sample_fifo.sv",
    "build/orbit_das_eco2/src/rtl/top/scan_ends.sv",
    "build/orbit_das_eco2/src/rtl/top/spi_target.sv"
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
      "build/orbit_das_eco2/src/tb/spi_host.sv",
      "build/orbit_das_eco2/src/tb/link_receiver.sv",
      "build/orbit_das_eco2/src/tb/orbit_das_tb.sv"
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
