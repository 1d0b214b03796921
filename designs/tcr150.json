{
  "top": "tcr_top",
  "files": [
    "rtl/acq_ctrl.v",
    "rtl/axi_mode_set.v",
    "rtl/axi_regs.v",
    "rtl/axi_regs_core.v",
    "rtl/clk_ctrl.v",
    "rtl/code_arb.v",
    "rtl/code_generator.v",
    "rtl/cordic.v",
    "rtl/in_unit.v",
    "rtl/mf_core.v",
    "rtl/mf_replay.v",
    "rtl/out_unit.v",
    "rtl/pmf.v",
    "rtl/psum.v",
    "rtl/sine_table.v",
    "rtl/symbol_fifo.v",
    "rtl/tcr_clock_and.v",
    "rtl/tcr_clock_gate.v",
    "rtl/tcr_clock_loss.v",
    "rtl/tcr_clock_mux.v",
    "rtl/tcr_clock_or.v",
    "rtl/tcr_clock_select.v",
    "rtl/tcr_glitch_free_mux.v",
    "rtl/tcr_reset_mux.v",
    "rtl/tcr_reset_sync.v",
    "rtl/tcr_sram_dp256x32.v",
    "rtl/tcr_sram_sp256x64.v",
    "rtl/tcr_sram_sp64x64.v",
    "rtl/tcr_sync.v",
    "rtl/tcr_top.v",
    "rtl/trk.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hr",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_lr",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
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
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcr_tb",
    "files": [
      "tb/tcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lowrate",
      "+test=bankedge",
      "+test=strong",
      "+test=registers",
      "+test=backpressure",
      "+test=reacquire",
      "+test=resets",
      "+test=modeswitch",
      "+test=state",
      "+test=stop",
      "+test=search"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tcr_hr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
