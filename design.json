{
  "top": "csvp",
  "files": [
    "rtl/csvp_pkg.sv",
    "rtl/csvp.sv",
    "rtl/csvp_bank.sv",
    "rtl/csvp_bank_drain.sv",
    "rtl/csvp_bank_file_end_queue.sv",
    "rtl/csvp_bank_match.sv",
    "rtl/csvp_bank_output.sv",
    "rtl/csvp_bank_packer.sv",
    "rtl/csvp_bank_rank.sv",
    "rtl/csvp_bank_write_arbiter.sv",
    "rtl/csvp_checker.sv",
    "rtl/csvp_clock_gate.sv",
    "rtl/csvp_config_decode.sv",
    "rtl/csvp_input_queue.sv",
    "rtl/csvp_port_stage.sv",
    "rtl/csvp_reset_control.sv",
    "rtl/csvp_skid.sv",
    "rtl/csvp_sram_128x64.sv",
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
    "rtl/csvp_xbar_rank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "in_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "in_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csvp_tb",
    "files": [
      "tb/csvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput +in_period_ns=0.8",
      "+test=conflict +in_period_ns=0.8",
      "+test=quotes",
      "+test=passes,long_fields",
      "+test=config",
      "+test=reset_core",
      "+test=reset_in",
      "+test=backpressure +seed=2",
      "+test=drain_rate,eof",
      "+test=drain_ready,fields",
      "+test=reset_core +in_period_ns=0.4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csvp_model.py",
  "macros": [
    "csvp_tokenizer",
    "csvp_bank",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csvp/config.mk",
    "sdc": [
      "constraints/csvp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}