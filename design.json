{
  "top": "vfb_top",
  "files": [
    "rtl/vfb_sync.sv",
    "rtl/vfb_clock_gate.sv",
    "rtl/vfb_ring_node.sv",
    "rtl/vfb_reg_port.sv",
    "rtl/vfb_mbist.sv",
    "rtl/vfb_bank_ram.sv",
    "rtl/vfb_sine_rom.sv",
    "rtl/vfb_isqrt.sv",
    "rtl/vfb_channel_delay.sv",
    "rtl/vfb_apodizer.sv",
    "rtl/vfb_coefficient.sv",
    "rtl/vfb_term.sv",
    "rtl/vfb_lane.sv",
    "rtl/vfb_subaperture_regs.sv",
    "rtl/vfb_latency_check.sv",
    "rtl/vfb_subaperture.sv",
    "rtl/vfb_reset_sync.sv",
    "rtl/vfb_tap.sv",
    "rtl/vfb_state_ram.sv",
    "rtl/vfb_capture_regs.sv",
    "rtl/vfb_capture.sv",
    "rtl/vfb_top_regs.sv",
    "rtl/vfb_sequencer.sv",
    "rtl/vfb_line_sum.sv",
    "rtl/vfb_autocorr.sv",
    "rtl/vfb_arctan.sv",
    "rtl/vfb_velocity.sv",
    "rtl/vfb_result_fifo.sv",
    "rtl/vfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "capture_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "capture_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfb_tb",
    "files": [
      "tb/vfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=idle +case=idle",
      "+test=half +case=half",
      "+test=mbist",
      "+test=motion +case=motion",
      "+test=trigger +case=small",
      "+test=reset_core +case=small",
      "+test=reset_capture +case=small",
      "+test=ring +case=small",
      "+test=reset_min +case=small +seed=3",
      "+test=stall +case=small",
      "+test=beats +case=small"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfb_model.py",
  "macros": [
    "vfb_subaperture",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vfb_top/config.mk",
    "sdc": [
      "constraints/vfb_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
