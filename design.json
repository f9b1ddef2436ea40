{
  "top": "dg_top",
  "files": [
    "rtl/dg_pkg.sv",
    "rtl/dg_clock_gate.sv",
    "rtl/dg_sync.sv",
    "rtl/dg_reset_sync.sv",
    "rtl/dg_sram_512x64.sv",
    "rtl/dg_sram_512x32.sv",
    "rtl/dg_sram_256x32.sv",
    "rtl/dg_sram_256x64.sv",
    "rtl/dg_tin_rx.sv",
    "rtl/dg_pass_seq.sv",
    "rtl/dg_row_window.sv",
    "rtl/dg_lane.sv",
    "rtl/dg_tout_tx.sv",
    "rtl/dg_diffuse.sv",
    "rtl/dg_ahb_slave.sv",
    "rtl/dg_reg_bridge.sv",
    "rtl/dg_regs.sv",
    "rtl/dg_video_in.sv",
    "rtl/dg_downscale.sv",
    "rtl/dg_luma_writer.sv",
    "rtl/dg_color_hist.sv",
    "rtl/dg_edge_hist.sv",
    "rtl/dg_scene.sv",
    "rtl/dg_template_store.sv",
    "rtl/dg_tile_sched.sv",
    "rtl/dg_tile_loader_rows.sv",
    "rtl/dg_tile_loader_prior.sv",
    "rtl/dg_tile_loader.sv",
    "rtl/dg_tile_writer.sv",
    "rtl/dg_axi_master.sv",
    "rtl/dg_pass_stage.sv",
    "rtl/dg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dg_top_tb",
    "files": [
      "tb/dg_tb_pkg.sv",
      "tb/dg_axi_memory.sv",
      "tb/dg_ahb_host.sv",
      "tb/dg_video_source.sv",
      "tb/dg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=blend",
      "+test=histogram +seed=3",
      "+test=scene",
      "+test=limits",
      "+test=drops",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=luma_stall",
      "+test=run_enable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dg_diffuse"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dg_top/config.mk",
    "sdc": [
      "constraints/dg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
