// Stage T2 finds the bytes escaped by an odd run of escape bytes. Each lane
// maps the pending-escape state before it to the state after it (toggle for
// an escape byte, clear for any other byte, keep for an absent byte), and a
// log-depth prefix of these maps gives every lane's state for both values of
// the carry. The carry into the beat then picks one of the two masks. That
// carry is registered with the first-beat flag of the beat that T1 takes at
// the same edge, so the flag never starts the prefix.
module csvp_tokenizer_escape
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
  input  logic [LANES-1:0]   in_escape,
  input  logic [LANES-1:0]   in_terminator,
  input  logic               in_config,
  input  logic               in_last,
  input  logic               in_first,
  input  logic               next_first,

  output logic               out_valid,
  output logic [8*LANES-1:0] out_byte,
  output logic [LANES-1:0]   out_lane_valid,
  output logic [LANES-1:0]   out_delimiter,
  output logic [LANES-1:0]   out_quote,
  output logic [LANES-1:0]   out_terminator,
  output logic               out_config,
  output logic               out_last,
  output logic               out_first
);

  localparam int LEVELS = $clog2(LANES);

  // Prefix of lane maps
  logic [LEVELS:0][LANES-1:0] from_clear;
  logic [LEVELS:0][LANES-1:0] from_set;

  assign from_clear[0] = in_escape;
  assign from_set[0] = ~in_lane_valid;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane >= DISTANCE) begin : g_join
        assign from_clear[level+1][lane] = from_clear[level][lane-DISTANCE] ? from_set[level][lane] : from_clear[level][lane];
        assign from_set[level+1][lane] = from_set[level][lane-DISTANCE] ? from_set[level][lane] : from_clear[level][lane];
      end else begin : g_pass
        assign from_clear[level+1][lane] = from_clear[level][lane];
        assign from_set[level+1][lane] = from_set[level][lane];
      end
    end
  end

  // Carry selects a mask
  logic             escape_carry;
  logic             carry_in;
  logic             carry_out;
  logic             carry_next;
  logic [LANES-1:0] escaped_if_clear;
  logic [LANES-1:0] escaped_if_set;
  logic [LANES-1:0] escaped;

  assign escaped_if_clear = {from_clear[LEVELS][LANES-2:0], 1'b0};
  assign escaped_if_set = {from_set[LEVELS][LANES-2:0], 1'b1};
  assign escaped = carry_in ? escaped_if_set : escaped_if_clear;
  assign carry_out = carry_in ? from_set[LEVELS][LANES-1] : from_clear[LEVELS][LANES-1];
  assign carry_next = in_valid && !in_config ? carry_out : escape_carry;

  // Stage register and escape carry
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
      escape_carry <= 1'b0;
      carry_in <= 1'b0;
    end else begin
      out_valid <= in_valid;
      escape_carry <= carry_next;
      carry_in <= carry_next && !next_first;
    end
    out_byte <= in_byte;
    out_lane_valid <= in_lane_valid;
    out_delimiter <= in_delimiter & ~escaped;
    out_quote <= in_quote & ~escaped;
    out_terminator <= in_terminator & ~escaped;
    out_config <= in_config;
    out_last <= in_last;
    out_first <= in_first;
  end

endmodule
