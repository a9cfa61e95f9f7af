{
  "top": "meq_top",
  "files": [
    "build/source/rtl/common/meq_pkg.sv",
    "build/source/rtl/common/meq_clock_gate.sv",
    "build/source/rtl/common/meq_reciprocal.sv",
    "build/source/rtl/common/meq_reset_sync.sv",
    "build/source/rtl/common/meq_sram_256x128.sv",
    "build/source/rtl/common/meq_sram_64x256.sv",
    "build/source/rtl/common/meq_sync.sv",
    "build/source/rtl/cluster/meq_channel_update.sv",
    "build/source/rtl/cluster/meq_cluster.sv",
    "build/source/rtl/cluster/meq_commit_buffer.sv",
    "build/source/rtl/cluster/meq_commit_control.sv",
    "build/source/rtl/cluster/meq_estimate_stage.sv",
    "build/source/rtl/cluster/meq_factor.sv",
    "build/source/rtl/cluster/meq_filter_stage.sv",
    "build/source/rtl/cluster/meq_filter_store.sv",
    "build/source/rtl/cluster/meq_gram.sv",
    "build/source/rtl/cluster/meq_inverse.sv",
    "build/source/rtl/cluster/meq_mac_array.sv",
    "build/source/rtl/cluster/meq_output_stage.sv",
    "build/source/rtl/cluster/meq_sample_buffer.sv",
    "build/source/rtl/cluster/meq_solver.sv",
    "build/source/rtl/cluster/meq_solver_mac.sv",
    "build/source/rtl/top/meq_config_sync.sv",
    "build/source/rtl/top/meq_distributor.sv",
    "build/source/rtl/top/meq_estimate_router.sv",
    "build/source/rtl/top/meq_fusion.sv",
    "build/source/rtl/top/meq_normalizer.sv",
    "build/source/rtl/top/meq_register_port.sv",
    "build/source/rtl/top/meq_top.sv",
    "build/source/rtl/top/meq_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meq_tb",
    "files": [
      "build/source/tb/meq_tb_pkg.sv",
      "build/source/tb/meq_tb_checker.sv",
      "build/source/tb/meq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_update",
      "+test=streaming_update",
      "+test=link_rate",
      "+test=reset_mid",
      "+test=overrun",
      "+test=reset_alone",
      "+test=registers",
      "+test=framing",
      "+test=fusion,fusion_update",
      "+test=workload_disabled",
      "+test=held_vector,single_subband,full_stream,reset_edge,counter_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/meq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "meq_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/meq_top/config.mk",
    "sdc": [
      "constraints/meq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "array_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Decentralized Equalization with Feedforward Architectures for Massive MU-MIMO (Jeon, Li, Cavallaro, Studer)"
    ]
  }
}
