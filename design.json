{
  "top": "jaufen_ifm",
  "files": [
    "rtl/ifm_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_clock_buf.sv",
    "rtl/cell_delay.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_mux.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_capture.sv",
    "rtl/leak_canceller.sv",
    "rtl/diplexer.sv",
    "rtl/pilot_detector.sv",
    "rtl/cable_monitor.sv",
    "rtl/tilt_table.sv",
    "rtl/slope_eq.sv",
    "rtl/agc.sv",
    "rtl/mrx_ddr_out.sv",
    "rtl/mtx_ddr_in.sv",
    "rtl/mtx_fifo.sv",
    "rtl/dac_out.sv",
    "rtl/tlm_tx.sv",
    "rtl/tlm_rx.sv",
    "rtl/history_log.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_collar.sv",
    "rtl/ifm_core.sv",
    "rtl/jaufen_ifm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "mtx_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jaufen_ifm_tb",
    "files": [
      "tb/jaufen_ifm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=echo",
      "+test=fifo_phase",
      "+test=telemetry",
      "+test=resets",
      "+test=spi",
      "+test=bist",
      "+test=bist_faults"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jaufen_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
