// Both reset ports synchronized into both clocks and stretched per domain.
// On each clock the two synchronized requests are ORed, and a counter keeps
// the domain reset high for 8 cycles after both have fallen. The raw ports go
// straight into their synchronizers, so each request is taken inverted at the
// synchronizer output.
module csvp_reset_control (
  input  logic core_clk,
  input  logic in_clk,
  input  logic core_rst_n,
  input  logic in_rst_n,
  input  logic scan_mode,

  output logic core_reset,
  output logic core_reset_next,
  output logic in_reset,
  output logic in_reset_next,
  output logic in_file_reset
);

  localparam int STRETCH = 8;
  localparam int HOLD_BITS = $clog2(STRETCH);

  // Synchronizers
  logic core_port_in_core;
  logic in_port_in_core;
  logic core_port_in_in;
  logic in_port_in_in;

  csvp_sync u_core_rst_core (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_port_in_core)
  );

  csvp_sync u_in_rst_core (
    .clk(core_clk),
    .async_in(in_rst_n),
    .sync_out(in_port_in_core)
  );

  csvp_sync u_core_rst_in (
    .clk(in_clk),
    .async_in(core_rst_n),
    .sync_out(core_port_in_in)
  );

  csvp_sync u_in_rst_in (
    .clk(in_clk),
    .async_in(in_rst_n),
    .sync_out(in_port_in_in)
  );

  // core_clk domain
  logic                 core_request;
  logic [HOLD_BITS-1:0] core_hold;

  assign core_request = !core_port_in_core || !in_port_in_core;
  assign core_reset_next = (core_request || core_hold != '0) && !scan_mode;

  always_ff @(posedge core_clk) begin
    if (core_request) begin
      core_hold <= HOLD_BITS'(STRETCH - 1);
    end else if (core_hold != '0) begin
      core_hold <= core_hold - 1'b1;
    end
    core_reset <= core_reset_next;
  end

  // in_clk domain
  logic                 in_request;
  logic [HOLD_BITS-1:0] in_hold;

  assign in_request = !core_port_in_in || !in_port_in_in;
  assign in_reset_next = (in_request || in_hold != '0) && !scan_mode;

  always_ff @(posedge in_clk) begin
    if (in_request) begin
      in_hold <= HOLD_BITS'(STRETCH - 1);
    end else if (in_hold != '0) begin
      in_hold <= in_hold - 1'b1;
    end
    in_reset <= in_reset_next;
  end

  // in_rst_n alone, for the file tracking
  assign in_file_reset = !in_port_in_in && !scan_mode;

endmodule
