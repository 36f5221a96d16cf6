{
  "top": "mielec_rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_sram_128x64.sv",
    "rtl/rop_sram_64x64.sv",
    "rtl/rop_lane_fifo.sv",
    "rtl/rop_scoreboard.sv",
    "rtl/rop_fp16_add_align.sv",
    "rtl/rop_fp16_add_round.sv",
    "rtl/rop_fp16_mul_product.sv",
    "rtl/rop_fp16_mul_round.sv",
    "rtl/rop_lane.sv",
    "rtl/rop_bank.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_reset_pipeline.sv",
    "rtl/rop_wire_station.sv",
    "rtl/rop_quad_input.sv",
    "rtl/rop_packet_decoder.sv",
    "rtl/rop_crossbar.sv",
    "rtl/rop_resolve_sequencer.sv",
    "rtl/rop_prefix_subtract.sv",
    "rtl/rop_divide_step.sv",
    "rtl/rop_fp16_div.sv",
    "rtl/rop_fp16_sub.sv",
    "rtl/rop_normalizer.sv",
    "rtl/rop_resolve_output.sv",
    "rtl/rop_bank_wake.sv",
    "rtl/mielec_rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0417,
      "target_ns": 1.0417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mielec_rop_tb",
    "files": [
      "tb/mielec_rop_tb_pkg.sv",
      "tb/mielec_rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=conflict",
      "+test=hazard",
      "+test=order",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rop_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/mielec_rop.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
