// Two-entry skid at a partition edge. A beat moves in a cycle where the
// sender's valid is high and the registered stall is low, and both sides work
// that out from the two flops. One more beat can arrive after the stall is
// decided; the second entry takes it. The stall rises when both entries will
// be full after the edge.
module csvp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             stall,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic       head;
  logic       tail;
  logic       push;
  logic       pop;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic       entry0_clk;
  logic       entry1_clk;

  assign push = in_valid && !stall;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      stall <= 1'b0;
    end else begin
      count <= count_next;
      if (push) tail <= ~tail;
      if (pop) head <= ~head;
      stall <= (count_next == 2'd2);
    end
  end

  // Entries
  csvp_clock_gate u_gate0 (
    .clk(clk),
    .enable(push && !tail),
    .test_enable(test_enable),
    .gated_clk(entry0_clk)
  );

  csvp_clock_gate u_gate1 (
    .clk(clk),
    .enable(push && tail),
    .test_enable(test_enable),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) entry0 <= in_data;
  always_ff @(posedge entry1_clk) entry1 <= in_data;

  assign out_valid = (count != 2'd0);
  assign out_data = head ? entry1 : entry0;

endmodule
