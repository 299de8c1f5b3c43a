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
  // A pass moves into the bank in a cycle where bank_stall is low. A bank can
  // stall alone while the others take their passes, so its valid falls once
  // the pass has moved, and the held pass is never sent twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_in_valid <= 1'b0;
    end else if (advance) begin
      bank_in_valid <= in_valid && (in_slot_valid != '0 || in_end);
    end else if (!bank_stall) begin
      bank_in_valid <= 1'b0;
    end
  end

  assign busy = bank_in_valid;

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
