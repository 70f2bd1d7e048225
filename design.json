{
  "top": "rim_top",
  "files": [
    "rtl/rim_sync.sv",
    "rtl/rim_reset_sync.sv",
    "rtl/rim_clock_gate.sv",
    "rtl/rim_sram_256x64.sv",
    "rtl/rim_sin_table.sv",
    "rtl/rim_sincos.sv",
    "rtl/rim_recip_table.sv",
    "rtl/rim_recip.sv",
    "rtl/rim_cov_mult.sv",
    "rtl/rim_sweep_mult.sv",
    "rtl/rim_ring_node.sv",
    "rtl/rim_cfg_cross.sv",
    "rtl/rim_sample_in.sv",
    "rtl/rim_demod_mem.sv",
    "rtl/rim_demod.sv",
    "rtl/rim_cov_mem.sv",
    "rtl/rim_cov_acc.sv",
    "rtl/rim_sweep.sv",
    "rtl/rim_scan_phase.sv",
    "rtl/rim_scan.sv",
    "rtl/rim_packet_buffer.sv",
    "rtl/rim_engine.sv",
    "rtl/rim_drain.sv",
    "rtl/rim_prof_out.sv",
    "rtl/rim_top.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rim_tb",
    "files": [
      "tb/rim_prof_check.sv",
      "tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=stalls +seed=9 +case=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min +seed=5",
      "+test=config +seed=7",
      "+test=one_gate",
      "+test=saturate",
      "+test=filters +seed=11",
      "+test=short_dwell",
      "+test=small"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rim_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rim_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
