// Crossbar stage X3 for one bank. Each byte of the bank in the pass moves
// toward slot 0 by its distance through five stages of 2:1 muxes, shifting by
// 1, 2, 4, 8 and 16 under the distance bits, lowest first. Distances never
// decrease along the lanes, so two bytes never meet in a stage. The network
// takes two cycles, registered after the shifts by 1 and by 4, and the last
// two stages feed the X4 register at the bank's west edge.
module csvp_xbar_compact
  import csvp_pkg::*;
#(
  parameter int BANK = 0,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_enable,
  input  logic                                advance,

  // Pass from X2
  input  logic                                pass_valid,
  input  logic                                pass_end,
  input  logic [LANES-1:0][7:0]               pass_byte,
  input  logic [LANES-1:0][COLUMN_BITS-1:0]   pass_column,
  input  logic [LANES-1:0][BANK_BITS-1:0]     pass_bank,
  input  logic [LANES-1:0]                    pass_carried,
  input  logic [LANES-1:0][4:0]               pass_distance,

  // Slots to X4
  output logic                                busy,
  output logic                                out_valid,
  output logic                                out_end,
  output logic [SLOTS-1:0]                    out_slot_valid,
  output logic [SLOTS-1:0][7:0]               out_byte,
  output logic [SLOTS-1:0][COLUMN_BITS-1:0]   out_column
);

  typedef struct packed {
    logic                   valid;
    logic [4:0]             distance;
    logic [7:0]             data;
    logic [COLUMN_BITS-1:0] column;
  } element_t;

  // One shift stage
  function automatic element_t [LANES-1:0] shift(input element_t [LANES-1:0] in, input int step);
    element_t [LANES-1:0] out;
    for (int position = 0; position < LANES; position++) begin
      element_t upper;
      logic move;
      upper = position + (1 << step) < LANES ? in[position + (1 << step)] : '0;
      move = upper.valid && upper.distance[step];
      out[position] = move ? upper : in[position];
      out[position].valid = move || (in[position].valid && !in[position].distance[step]);
    end
    return out;
  endfunction

  // Bytes of this bank
  element_t [LANES-1:0] entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane].valid = pass_carried[lane] && pass_bank[lane] == BANK_BITS'(BANK);
      entry[lane].distance = pass_distance[lane];
      entry[lane].data = pass_byte[lane];
      entry[lane].column = pass_column[lane];
    end
  end

  // Shift by 1
  logic                 first_clk;
  logic                 first_valid;
  logic                 first_end;
  element_t [LANES-1:0] first;

  csvp_clock_gate u_first_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= pass_valid;
    end
    first_end <= pass_end;
    first <= shift(entry, 0);
  end

  // Shifts by 2 and 4
  logic                 second_clk;
  element_t [LANES-1:0] second;

  csvp_clock_gate u_second_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= first_valid;
    end
    out_end <= first_end;
    second <= shift(shift(first, 1), 2);
  end

  assign busy = first_valid || out_valid;

  // Shifts by 8 and 16
  element_t [LANES-1:0] late;

  assign late = shift(shift(second, 3), 4);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      out_slot_valid[slot] = late[slot].valid;
      out_byte[slot] = late[slot].data;
      out_column[slot] = late[slot].column;
    end
  end

endmodule
