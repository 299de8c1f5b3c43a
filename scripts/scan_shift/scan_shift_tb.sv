// Scan shift bench: every chain shifts a pseudo-random stream on its own clock
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int          CHAINS        = 2,
  parameter int unsigned IN_CLK_CHAINS = 0,
  parameter real         PERIOD_NS     = 10.0,
  parameter real         IN_OFFSET_NS  = 3.3
);

  logic core_clk = 1'b0;
  logic in_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int cycles;
  int pattern;
  int log_file;
  int finished = 0;
  string log_name;

  scan_dut u_dut (
    .core_clk(core_clk),
    .in_clk(in_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The two clocks run at the shift period with a phase offset, so that a
  // chain shifted on the wrong clock would not line up by accident.
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(IN_OFFSET_NS);
    forever #(PERIOD_NS / 2.0) in_clk = ~in_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 1;
    if (!$value$plusargs("log=%s", log_name)) log_name = "shift.log";
    log_file = $fopen(log_name, "w");
    if (log_file == 0) $fatal(1, "cannot open %s", log_name);
  end

  // One stream a chain
  // Each line gives the bit driven before a capture edge and scan_out after
  // that edge, both sampled on the chain's falling edge.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic driven = 1'b0;
    logic [31:0] state;

    assign scan_in[chain] = driven;

    initial begin
      state = 32'h9e37_79b9 ^ (pattern * 32'h0100_0193) ^ (chain * 32'h85eb_ca6b);
      if (state == 0) state = 32'h1;
      #1;
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        if (IN_CLK_CHAINS[chain]) @(negedge in_clk);
        else @(negedge core_clk);
        if (cycle > 0) $fwrite(log_file, "%0d %0d %b %b\n", chain, cycle - 1, driven, scan_out[chain]);
        if (cycle < cycles) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          driven = state[7];
        end
      end
      finished++;
    end
  end

  initial begin
    #1;
    wait (finished == CHAINS);
    $fclose(log_file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
