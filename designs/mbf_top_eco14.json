{
  "top": "mbf_top",
  "files": [
    "build/eco14/src/rtl/common/mbf_pkg.sv",
    "build/eco14/src/rtl/common/cdc_sync.sv",
    "build/eco14/src/rtl/common/clk_gate.sv",
    "build/eco14/src/rtl/common/rst_sync.sv",
    "build/eco14/src/rtl/common/sram_512x64.sv",
    "build/eco14/src/rtl/beam/beam_cfg.sv",
    "build/eco14/src/rtl/beam/beam_clk.sv",
    "build/eco14/src/rtl/beam/bilerp.sv",
    "build/eco14/src/rtl/beam/fetch_ctrl.sv",
    "build/eco14/src/rtl/beam/grid_mem.sv",
    "build/eco14/src/rtl/beam/mbf_beam.sv",
    "build/eco14/src/rtl/beam/offset_interp.sv",
    "build/eco14/src/rtl/beam/out_fifo.sv",
    "build/eco14/src/rtl/beam/pos_in.sv",
    "build/eco14/src/rtl/beam/stage_buf.sv",
    "build/eco14/src/rtl/top/apb_regs.sv",
    "build/eco14/src/rtl/top/cfg_bridge.sv",
    "build/eco14/src/rtl/top/emit_port.sv",
    "build/eco14/src/rtl/top/lb_bank.sv",
    "build/eco14/src/rtl/top/lb_sched.sv",
    "build/eco14/src/rtl/top/lb_writer.sv",
    "build/eco14/src/rtl/top/lb_xbar.sv",
    "build/eco14/src/rtl/top/mbf_top.sv",
    "build/eco14/src/rtl/top/mbist_ctrl.sv",
    "build/eco14/src/rtl/top/mbist_engine.sv",
    "build/eco14/src/rtl/top/pos_port.sv",
    "build/eco14/src/rtl/top/tap_ctrl.sv"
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
      "build/eco14/src/tb/mbf_tb.sv"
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