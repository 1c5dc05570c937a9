{
  "top": "kariba_bf",
  "files": [
    "rtl/kariba_pkg.sv",
    "rtl/lane_microcode_pkg.sv",
    "rtl/carrier_pipeline.sv",
    "rtl/carrier_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/covariance_unit.sv",
    "rtl/estimate_store.sv",
    "rtl/estimator.sv",
    "rtl/inverse_unit.sv",
    "rtl/kariba_bf.sv",
    "rtl/kariba_core.sv",
    "rtl/lane_array.sv",
    "rtl/lane_microcode.sv",
    "rtl/lane_register.sv",
    "rtl/mac_lane.sv",
    "rtl/mbist.sv",
    "rtl/output_fifo.sv",
    "rtl/prs_table.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_port.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/stage_register.sv",
    "rtl/status_irq.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_io",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kariba_bf_tb",
    "files": [
      "tb/decoder_monitor.sv",
      "tb/kariba_bf_tb.sv",
      "tb/spi_host.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=interferer",
      "+test=bist_pad",
      "+test=bist_spi",
      "+test=spi",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_io",
      "+test=silent_tuner",
      "+test=skew_overflow",
      "+test=sync_loss",
      "+test=covariance"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 300 401"
    ]
  }
}
