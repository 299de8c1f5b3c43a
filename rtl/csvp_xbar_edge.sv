// Crossbar stage X4, the register at one bank's west edge
module csvp_xbar_edge
  import csvp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,
  input  logic                              advance,
  input  logic                              bank_stall,

  // Slots from X3
  input  logic                              in_valid,
  input  logic                              in_end,
  input  logic [SLOTS-1:0]                  in_slot_valid,
  input  logic [SLOTS-1:0][7:0]             in_byte,
  input  logic [SLOTS-1:0][COLUMN_BITS-1:0] in_column,

  // Bank input
  output logic                              busy,
  output logic                              bank_in_valid,
  output logic [SLOTS-1:0][7:0]             bank_in_byte,
  output logic [SLOTS-1:0][COLUMN_BITS-1:0] bank_in_column,
  output logic [SLOTS-1:0]                  bank_in_slot_valid,
  output logic                              bank_in_last
);

  // Valid
  // The bank's skid takes every cycle in which bank_in_valid is high, and
  // its stall is a flop that rises once both entries are taken. We hold a
  // pass while bank_stall is high and show it only in a cycle where the stall
  // is low, so the gate after the flop is intended. A bank can stall alone
  // while the others take their passes, so the held pass is dropped once it
  // has moved and is never sent twice.
  logic held;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (advance) begin
      held <= in_valid && (in_slot_valid != '0 || in_end);
    end else if (!bank_stall) begin
      held <= 1'b0;
    end
  end

  assign bank_in_valid = held && !bank_stall;
  assign busy = held;

  // Slots
  logic stage_clk;

  csvp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    bank_in_byte <= in_byte;
    bank_in_column <= in_column;
    bank_in_slot_valid <= in_slot_valid;
    bank_in_last <= in_end;
  end

endmodule
