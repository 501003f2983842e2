{
  "top": "mbf_top",
  "files": [
    "rtl/common/mbf_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/beam/beam_cfg.sv",
    "rtl/beam/beam_clk.sv",
    "rtl/beam/bilerp.sv",
    "rtl/beam/fetch_ctrl.sv",
    "rtl/beam/grid_mem.sv",
    "rtl/beam/mbf_beam.sv",
    "rtl/beam/offset_interp.sv",
    "rtl/beam/out_fifo.sv",
    "rtl/beam/pos_in.sv",
    "rtl/beam/stage_buf.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/cfg_bridge.sv",
    "rtl/top/emit_port.sv",
    "rtl/top/lb_bank.sv",
    "rtl/top/lb_sched.sv",
    "rtl/top/lb_writer.sv",
    "rtl/top/lb_xbar.sv",
    "rtl/top/mbf_top.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/mbist_engine.sv",
    "rtl/top/pos_port.sv",
    "rtl/top/tap_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbf_tb",
    "files": [
      "tb/mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=latency",
      "+test=edges",
      "+test=limits",
      "+test=enables",
      "+test=backpressure +seed=7",
      "+test=grid",
      "+test=resets",
      "+test=reset_all +seed=5",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mbf_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mbf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}