{
  "top": "jaluit_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_skid_buffer.sv",
    "rtl/sre_ram_256x128.sv",
    "rtl/sre_ram_256x64.sv",
    "rtl/sre_regfile_128x64.sv",
    "rtl/sre_booth_multiplier.sv",
    "rtl/sre_pixel_filter.sv",
    "rtl/sre_residual_filter.sv",
    "rtl/sre_weight_divider.sv",
    "rtl/sre_packet_decoder.sv",
    "rtl/sre_metal_bit.sv",
    "rtl/sre_config_regs.sv",
    "rtl/sre_stripe_control.sv",
    "rtl/sre_line_buffer.sv",
    "rtl/sre_interpolator.sv",
    "rtl/sre_match_lane.sv",
    "rtl/sre_match_merge.sv",
    "rtl/sre_match_array.sv",
    "rtl/sre_fusion.sv",
    "rtl/sre_refiner.sv",
    "rtl/sre_output_formatter.sv",
    "rtl/jaluit_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jaluit_sre_tb",
    "files": [
      "tb/jaluit_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 19,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=reset_input",
      "+test=reset_output +seed=2",
      "+test=registers",
      "+test=config",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jaluit_sre.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
