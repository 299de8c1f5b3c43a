// Stage T3 finds the quoted bytes and the real delimiters and terminators.
// The quote state before a lane is the parity carry XOR the prefix XOR of the
// unescaped quotes before it, and a delimiter or terminator outside quotes is
// real. The carry takes the parity after the chunk.
module csvp_tokenizer_quote
  import csvp_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               in_valid,
  input  logic [8*LANES-1:0] in_byte,
  input  logic [LANES-1:0]   in_lane_valid,
  input  logic [LANES-1:0]   in_delimiter,
  input  logic [LANES-1:0]   in_quote,
  input  logic [LANES-1:0]   in_terminator,
  input  logic               in_config,
  input  logic               in_last,
  input  logic               in_first,

  output logic               out_valid,
  output logic [8*LANES-1:0] out_byte,
  output logic [LANES-1:0]   out_lane_valid,
  output logic [LANES-1:0]   out_delimiter,
  output logic [LANES-1:0]   out_terminator,
  output logic               out_config,
  output logic               out_last,
  output logic               out_first,
  output logic               out_open_quote
);

  localparam int LEVELS = $clog2(LANES);

  // Prefix XOR of quotes
  logic [LEVELS:0][LANES-1:0] toggles;

  assign toggles[0] = in_quote;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane >= DISTANCE) begin : g_join
        assign toggles[level+1][lane] = toggles[level][lane] ^ toggles[level][lane-DISTANCE];
      end else begin : g_pass
        assign toggles[level+1][lane] = toggles[level][lane];
      end
    end
  end

  // Quote state and real boundaries
  logic             parity_carry;
  logic             parity_in;
  logic             parity_out;
  logic [LANES-1:0] in_quotes;

  assign parity_in = parity_carry && !in_first;
  assign in_quotes = {toggles[LEVELS][LANES-2:0], 1'b0} ^ {LANES{parity_in}};
  assign parity_out = parity_in ^ toggles[LEVELS][LANES-1];

  // Stage register and parity carry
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
      parity_carry <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid && !in_config) begin
        parity_carry <= parity_out;
      end
    end
    out_byte <= in_byte;
    out_lane_valid <= in_lane_valid;
    out_delimiter <= in_delimiter & ~in_quotes;
    out_terminator <= in_terminator & ~in_quotes;
    out_config <= in_config;
    out_last <= in_last;
    out_first <= in_first;
    out_open_quote <= parity_out;
  end

endmodule
