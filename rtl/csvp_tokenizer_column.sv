// Stage T5 gives every lane its engine column and holds the column carry,
// the real delimiters of the open record before the chunk. A lane in the
// upper half adds the lower half's tail unless a terminator comes between,
// and a lane with no terminator before it in the chunk adds the carry. Beside
// the 16-bit carry we keep its value clipped to the last column, so the lanes
// need only a short three-input adder before the column saturates.
module csvp_tokenizer_column #(
  parameter int COLS_PER_BANK = csvp_pkg::COLS_PER_BANK,
  localparam int LANES = csvp_pkg::LANES,
  localparam int HALF = LANES / 2,
  localparam int HALF_BITS = $clog2(HALF),
  localparam int COLUMNS = csvp_pkg::BANKS * COLS_PER_BANK,
  localparam int COLUMN_BITS = $clog2(COLUMNS)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         advance,

  input  logic                         in_valid,
  input  logic [8*LANES-1:0]           in_byte,
  input  logic [LANES-1:0]             in_lane_valid,
  input  logic [LANES-1:0]             in_delimiter,
  input  logic [LANES-1:0]             in_terminator,
  input  logic [LANES*HALF_BITS-1:0]   in_local_count,
  input  logic [LANES-1:0]             in_local_restart,
  input  logic [2*(HALF_BITS+1)-1:0]   in_half_tail,
  input  logic [1:0]                   in_half_restart,
  input  logic                         in_config,
  input  logic                         in_last,
  input  logic                         in_first,
  input  logic                         in_open_quote,

  output logic                         out_valid,
  output logic [8*LANES-1:0]           out_byte,
  output logic [LANES*COLUMN_BITS-1:0] out_column,
  output logic [LANES-1:0]             out_lane_valid,
  output logic [LANES-1:0]             out_delimiter,
  output logic [LANES-1:0]             out_terminator,
  output logic [15:0]                  out_field_carry,
  output logic                         out_config,
  output logic                         out_last,
  output logic                         out_open_quote
);

  localparam int LAST_COLUMN = COLUMNS - 1;
  localparam int TAIL_BITS = HALF_BITS + 1;
  localparam int LOW_BITS = HALF_BITS + 2;
  localparam int SUM_BITS = (COLUMN_BITS > TAIL_BITS ? COLUMN_BITS : TAIL_BITS) + 2;

  function automatic logic [COLUMN_BITS-1:0] clip(input logic [SUM_BITS-1:0] sum);
    if (sum > SUM_BITS'(LAST_COLUMN)) begin
      return COLUMN_BITS'(LAST_COLUMN);
    end
    return sum[COLUMN_BITS-1:0];
  endfunction

  logic [TAIL_BITS-1:0] lower_tail;
  logic [TAIL_BITS-1:0] upper_tail;
  logic                 lower_restart;
  logic                 upper_restart;

  assign {upper_tail, lower_tail} = in_half_tail;
  assign {upper_restart, lower_restart} = in_half_restart;

  // Carry into the chunk
  logic [15:0]            column_carry;
  logic [COLUMN_BITS-1:0] column_carry_clipped;
  logic [15:0]            carry_in;
  logic [COLUMN_BITS-1:0] clipped_in;

  assign carry_in = in_first ? '0 : column_carry;
  assign clipped_in = in_first ? '0 : column_carry_clipped;

  // Lane columns
  logic [LANES*COLUMN_BITS-1:0] column;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic                   restarted;
      logic [TAIL_BITS-1:0]   half_base;
      logic [COLUMN_BITS-1:0] carry_base;
      if (lane >= HALF) begin
        restarted = in_local_restart[lane] || lower_restart;
        half_base = in_local_restart[lane] ? '0 : lower_tail;
      end else begin
        restarted = in_local_restart[lane];
        half_base = '0;
      end
      carry_base = restarted ? '0 : clipped_in;
      column[COLUMN_BITS*lane +: COLUMN_BITS] = clip(SUM_BITS'(carry_base) + SUM_BITS'(half_base) + SUM_BITS'(in_local_count[HALF_BITS*lane +: HALF_BITS]));
    end
  end

  // Carry out of the chunk
  // The open-record sum is split at the tail's width, so the upper carry
  // bits only increment and the saturation test sees them directly.
  logic                   has_terminator;
  logic [TAIL_BITS:0]     tail;
  logic [LOW_BITS:0]      low_sum;
  logic [15-LOW_BITS:0]   high_bits;
  logic [15:0]            open_count;
  logic [15:0]            carry_out;
  logic [COLUMN_BITS-1:0] clipped_carry_base;
  logic [TAIL_BITS-1:0]   clipped_half_base;
  logic [COLUMN_BITS-1:0] clipped_out;

  assign has_terminator = lower_restart || upper_restart;
  assign tail = upper_restart ? (TAIL_BITS+1)'(upper_tail) : (TAIL_BITS+1)'(upper_tail) + (TAIL_BITS+1)'(lower_tail);
  assign low_sum = (LOW_BITS+1)'(carry_in[LOW_BITS-1:0]) + (LOW_BITS+1)'(upper_tail) + (LOW_BITS+1)'(lower_tail);
  assign high_bits = carry_in[15:LOW_BITS];

  always_comb begin
    if (!low_sum[LOW_BITS]) begin
      open_count = {high_bits, low_sum[LOW_BITS-1:0]};
    end else if (&high_bits) begin
      open_count = 16'hffff;
    end else begin
      open_count = {high_bits + 1'b1, low_sum[LOW_BITS-1:0]};
    end
  end

  assign carry_out = has_terminator ? 16'(tail) : open_count;
  assign clipped_carry_base = has_terminator ? '0 : clipped_in;
  assign clipped_half_base = upper_restart ? '0 : lower_tail;
  assign clipped_out = clip(SUM_BITS'(clipped_carry_base) + SUM_BITS'(clipped_half_base) + SUM_BITS'(upper_tail));

  // Output register and column carry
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
      column_carry <= '0;
      column_carry_clipped <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid && !in_config) begin
        column_carry <= carry_out;
        column_carry_clipped <= clipped_out;
      end
    end
    out_byte <= in_byte;
    out_column <= column;
    out_lane_valid <= in_lane_valid;
    out_delimiter <= in_delimiter;
    out_terminator <= in_terminator;
    out_field_carry <= carry_in;
    out_config <= in_config;
    out_last <= in_last;
    out_open_quote <= in_open_quote;
  end

endmodule
