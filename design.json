{
  "top": "heron_cec",
  "files": [
    "rtl/heron_clock_gate.sv",
    "rtl/heron_reset_register.sv",
    "rtl/heron_sram_256x256.sv",
    "rtl/heron_sram_256x64.sv",
    "rtl/heron_ingress.sv",
    "rtl/heron_grid.sv",
    "rtl/heron_sequence.sv",
    "rtl/heron_descrambler.sv",
    "rtl/heron_radix4.sv",
    "rtl/heron_twiddle_multiply.sv",
    "rtl/heron_twiddle_table.sv",
    "rtl/heron_commutator.sv",
    "rtl/heron_idft.sv",
    "rtl/heron_tap_network.sv",
    "rtl/heron_quantizer.sv",
    "rtl/heron_tap_buffer.sv",
    "rtl/heron_tracker.sv",
    "rtl/heron_control.sv",
    "rtl/heron_regs.sv",
    "rtl/heron_cec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "heron_cec_tb",
    "files": [
      "tb/heron_cec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=framing",
      "+test=backpressure",
      "+test=config",
      "+test=gaps",
      "+test=sequence",
      "+test=registers",
      "+test=receiver",
      "+test=exponents"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/heron_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/heron_cec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research on a Kind of Accumulator Basing on Multilevel Pipeline Adder"
    ]
  }
}
