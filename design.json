{
  "top": "horsefly_rx",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x64.v",
    "rtl/sram_512x32.v",
    "rtl/mbist_collar.v",
    "rtl/reset_ctrl.v",
    "rtl/cdc_fifo.v",
    "rtl/ingress_queue.v",
    "rtl/port_ingress.v",
    "rtl/prefilter.v",
    "rtl/scheduler.v",
    "rtl/sine_table.v",
    "rtl/reference_gen.v",
    "rtl/corr_lane.v",
    "rtl/correlator.v",
    "rtl/acs.v",
    "rtl/trellis.v",
    "rtl/tracker.v",
    "rtl/loop_update.v",
    "rtl/acquisition.v",
    "rtl/dqpsk_detector.v",
    "rtl/traceback.v",
    "rtl/detector.v",
    "rtl/softbit_fifo.v",
    "rtl/port_egress.v",
    "rtl/spi_target.v",
    "rtl/reg_file.v",
    "rtl/mbist_ctrl.v",
    "rtl/horsefly_core.v",
    "rtl/horsefly_rx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "port_clk",
      "period_ns": 34.72,
      "target_ns": 34.72
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "horsefly_tb",
    "files": [
      "tb/bench_faults.sv",
      "tb/horsefly_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=noisy",
      "+test=slots",
      "+test=framing",
      "+test=spi",
      "+test=dp_reset",
      "+test=port_reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=overflow",
      "+test=chip_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/horsefly_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "channel_capacity",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
