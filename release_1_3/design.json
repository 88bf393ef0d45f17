{
  "top": "hdmc",
  "files": [
    "build/release_1_3/rtl/hdmc_pkg.sv",
    "build/release_1_3/rtl/hdmc.sv",
    "build/release_1_3/rtl/hdmc_align.sv",
    "build/release_1_3/rtl/hdmc_bin.sv",
    "build/release_1_3/rtl/hdmc_cancel.sv",
    "build/release_1_3/rtl/hdmc_clock_gate.sv",
    "build/release_1_3/rtl/hdmc_config.sv",
    "build/release_1_3/rtl/hdmc_cross_core.sv",
    "build/release_1_3/rtl/hdmc_fwht.sv",
    "build/release_1_3/rtl/hdmc_ifwht.sv",
    "build/release_1_3/rtl/hdmc_lms.sv",
    "build/release_1_3/rtl/hdmc_macro_clock_gate.sv",
    "build/release_1_3/rtl/hdmc_multiplier.sv",
    "build/release_1_3/rtl/hdmc_output.sv",
    "build/release_1_3/rtl/hdmc_packet.sv",
    "build/release_1_3/rtl/hdmc_prefix_adder.sv",
    "build/release_1_3/rtl/hdmc_reset_sync.sv",
    "build/release_1_3/rtl/hdmc_step_adder.sv",
    "build/release_1_3/rtl/hdmc_sync.sv",
    "build/release_1_3/rtl/hdmc_table.sv",
    "build/release_1_3/rtl/hdmc_table_ram.sv"
  ],
  "inc": [
    "build/release_1_3/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pkt_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdmc_tb",
    "files": [
      "build/release_1_3/tb/hdmc_reference.sv",
      "build/release_1_3/tb/hdmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_3/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=pkt_reset_readback",
      "+test=forwarding",
      "+test=core_reset_readback",
      "+test=pkt_reset",
      "+test=both_resets +seed=7",
      "+test=packet_errors",
      "+test=registers",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release_1_3/model/hdmc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "release_1_3/config.mk",
    "sdc": [
      "release_1_3/hdmc_flow_1_3.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
