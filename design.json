{
  "top": "tnr",
  "files": [
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_stage_register.sv",
    "rtl/tnr_sram_2p.sv",
    "rtl/tnr_sram_1p.sv",
    "rtl/tnr_ring_node.sv",
    "rtl/tnr_regfile.sv",
    "rtl/tnr_input_buffer.sv",
    "rtl/tnr_output_buffer.sv",
    "rtl/tnr_stream_in.sv",
    "rtl/tnr_stream_out.sv",
    "rtl/tnr_frame_control.sv",
    "rtl/tnr_line_buffers.sv",
    "rtl/tnr_noise_model.sv",
    "rtl/tnr_motion.sv",
    "rtl/tnr_union_engine.sv",
    "rtl/tnr_labeler.sv",
    "rtl/tnr_resolve.sv",
    "rtl/tnr_filter.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.52,
      "target_ns": 9.52
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=stalls",
      "+case=label_overflow",
      "+case=merge_patterns",
      "+case=merge_overflow",
      "+case=early_frame",
      "+case=commit_sof",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=both_reset",
      "+case=framing",
      "+case=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/tnr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}