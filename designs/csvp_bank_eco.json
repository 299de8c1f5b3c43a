{
  "top": "csvp_bank",
  "files": [
    "rtl/csvp_pkg.sv",
    "rtl/csvp_clock_gate.sv",
    "rtl/csvp_skid.sv",
    "rtl/csvp_sram_128x64.sv",
    "build/eco/rtl/csvp_bank.sv",
    "rtl/csvp_bank_drain.sv",
    "rtl/csvp_bank_file_end_queue.sv",
    "rtl/csvp_bank_match.sv",
    "rtl/csvp_bank_output.sv",
    "build/eco/rtl/csvp_bank_packer.sv",
    "rtl/csvp_bank_rank.sv",
    "build/eco/rtl/csvp_bank_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "csvp_tb",
    "files": [
      "rtl/csvp.sv",
      "rtl/csvp_checker.sv",
      "rtl/csvp_config_decode.sv",
      "rtl/csvp_input_queue.sv",
      "rtl/csvp_port_stage.sv",
      "rtl/csvp_reset_control.sv",
      "rtl/csvp_sram_64x64.sv",
      "rtl/csvp_status_queue.sv",
      "rtl/csvp_sync.sv",
      "rtl/csvp_tokenizer.sv",
      "rtl/csvp_tokenizer_boundary.sv",
      "rtl/csvp_tokenizer_classify.sv",
      "rtl/csvp_tokenizer_column.sv",
      "rtl/csvp_tokenizer_escape.sv",
      "rtl/csvp_tokenizer_quote.sv",
      "rtl/csvp_xbar_compact.sv",
      "rtl/csvp_xbar_edge.sv",
      "rtl/csvp_xbar_lookup.sv",
      "rtl/csvp_xbar_rank.sv",
      "tb/csvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=throughput +in_period_ns=0.8",
      "+test=conflict,eco_edge,eco_both,eco_file_end,eco_order +in_period_ns=0.8",
      "+test=quotes",
      "+test=long_fields",
      "+test=config",
      "+test=reset_core",
      "+test=reset_core +in_period_ns=0.4",
      "+test=reset_in",
      "+test=backpressure +seed=2",
      "+test=drain_rate,eof",
      "+test=drain_ready,fields"
    ],
    "instance": "dut.u_bank0",
    "defines": [
      "CSVP_ECO"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csvp_bank/config.mk",
    "sdc": [
      "constraints/csvp_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
