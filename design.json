{
  "top": "hdmc",
  "files": [
    "rtl/hdmc_pkg.sv",
    "rtl/hdmc.sv",
    "rtl/hdmc_align.sv",
    "rtl/hdmc_bin.sv",
    "rtl/hdmc_cancel.sv",
    "rtl/hdmc_clock_gate.sv",
    "rtl/hdmc_config.sv",
    "rtl/hdmc_cross_core.sv",
    "rtl/hdmc_fwht.sv",
    "rtl/hdmc_ifwht.sv",
    "rtl/hdmc_lms.sv",
    "rtl/hdmc_multiplier.sv",
    "rtl/hdmc_output.sv",
    "rtl/hdmc_packet.sv",
    "rtl/hdmc_prefix_adder.sv",
    "rtl/hdmc_reset_sync.sv",
    "rtl/hdmc_sync.sv",
    "rtl/hdmc_table.sv",
    "rtl/hdmc_table_ram.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "tb/hdmc_reference.sv",
      "tb/hdmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=readback",
      "+test=forwarding",
      "+test=core_reset",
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
  "model": "model/hdmc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hdmc_flow.sdc"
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
