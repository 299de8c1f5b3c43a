// Stage T1 byte classes under the active configuration
module csvp_tokenizer_classify
  import csvp_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               advance,

  input  logic [7:0]         cfg_delimiter,
  input  logic [7:0]         cfg_quote,
  input  logic [7:0]         cfg_escape,
  input  logic [7:0]         cfg_terminator,
  input  logic               cfg_escape_enable,

  input  logic               in_valid,
  input  logic [8*LANES-1:0] in_byte,
  input  logic [LANES-1:0]   in_lane_valid,
  input  logic               in_config,
  input  logic               in_last,
  input  logic               in_first,

  output logic               out_valid,
  output logic [8*LANES-1:0] out_byte,
  output logic [LANES-1:0]   out_lane_valid,
  output logic [LANES-1:0]   out_delimiter,
  output logic [LANES-1:0]   out_quote,
  output logic [LANES-1:0]   out_escape,
  output logic [LANES-1:0]   out_terminator,
  output logic               out_config,
  output logic               out_last,
  output logic               out_first
);

  logic [LANES-1:0] delimiter;
  logic [LANES-1:0] quote;
  logic [LANES-1:0] escape;
  logic [LANES-1:0] terminator;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      delimiter[lane] = in_lane_valid[lane] && in_byte[8*lane +: 8] == cfg_delimiter;
      quote[lane] = in_lane_valid[lane] && in_byte[8*lane +: 8] == cfg_quote;
      escape[lane] = in_lane_valid[lane] && cfg_escape_enable && in_byte[8*lane +: 8] == cfg_escape;
      terminator[lane] = in_lane_valid[lane] && in_byte[8*lane +: 8] == cfg_terminator;
    end
  end

  // Stage register
  logic stage_clk;

  csvp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    out_byte <= in_byte;
    out_lane_valid <= in_lane_valid;
    out_delimiter <= delimiter;
    out_quote <= quote;
    out_escape <= escape;
    out_terminator <= terminator;
    out_config <= in_config;
    out_last <= in_last;
    out_first <= in_first;
  end

endmodule
