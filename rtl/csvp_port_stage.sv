// Port gates of both domains, file tracking and the discard of a partial file.
// Each gate closes on the edge at which its own domain reset rises and opens
// two cycles after that reset has fallen with the other domain's reset, seen
// through a synchronizer, low too. After a reset that leaves mid_file set, we
// accept data beats up to the next tlast without passing them on.
module csvp_port_stage
  import csvp_pkg::*;
(
  input  logic             in_clk,
  input  logic             core_clk,
  input  logic             in_reset,
  input  logic             in_reset_next,
  input  logic             in_file_reset,
  input  logic             core_reset,
  input  logic             core_reset_next,

  // Input stream
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,
  output logic             tok_tvalid,
  input  logic             tok_tready,

  // Column streams
  input  logic [BANKS-1:0] bank_tvalid,
  output logic [BANKS-1:0] bank_tready,
  output logic [BANKS-1:0] col_tvalid,
  input  logic [BANKS-1:0] col_tready,

  // Status stream
  input  logic             queue_tvalid,
  output logic             queue_tready,
  output logic             status_tvalid,
  input  logic             status_tready
);

  // Other domain's reset
  logic core_reset_seen;
  logic in_reset_seen;

  csvp_sync u_core_reset_sync (
    .clk(in_clk),
    .async_in(core_reset),
    .sync_out(core_reset_seen)
  );

  csvp_sync u_in_reset_sync (
    .clk(core_clk),
    .async_in(in_reset),
    .sync_out(in_reset_seen)
  );

  // Input gate
  logic in_port_open;
  logic in_settled;

  always_ff @(posedge in_clk) begin
    if (in_reset_next) begin
      in_port_open <= 1'b0;
      in_settled <= 1'b0;
    end else if (in_reset || core_reset_seen) begin
      in_settled <= 1'b0;
    end else if (!in_port_open) begin
      in_port_open <= in_settled;
      in_settled <= 1'b1;
    end
  end

  // Output gates
  // Each bank's streams and the status stream get a gate of their own,
  // placed beside their ports, because one gate in the spine cannot reach
  // every port within the output budget. Each copy's enable is its own
  // state, so synthesis keeps the copies apart.
  logic [BANKS:0] core_port_open;
  logic           core_settled;

  always_ff @(posedge core_clk) begin
    if (core_reset_next) begin
      core_settled <= 1'b0;
    end else if (core_reset || in_reset_seen) begin
      core_settled <= 1'b0;
    end else if (!core_port_open[BANKS]) begin
      core_settled <= 1'b1;
    end
  end

  for (genvar port = 0; port <= BANKS; port++) begin : g_core_gate
    always_ff @(posedge core_clk) begin
      if (core_reset_next) begin
        core_port_open[port] <= 1'b0;
      end else if (!(core_reset || in_reset_seen) && !core_port_open[port]) begin
        core_port_open[port] <= core_settled;
      end
    end
  end

  // File tracking
  logic mid_file;
  logic discard;
  logic data_accept;

  assign data_accept = s_axis_tvalid && s_axis_tready && !s_axis_tuser;

  always_ff @(posedge in_clk) begin
    if (in_file_reset) begin
      mid_file <= 1'b0;
    end else if (data_accept) begin
      mid_file <= !s_axis_tlast;
    end
  end

  always_ff @(posedge in_clk) begin
    if (in_reset) begin
      discard <= mid_file;
    end else if (data_accept && s_axis_tlast) begin
      discard <= 1'b0;
    end
  end

  // Input handshake
  // A discarded beat is taken only while the tokenizer is ready too, so that
  // a configuration beat in the discarded stretch is never accepted without
  // reaching the tokenizer, and tready does not depend on tuser.
  assign s_axis_tready = in_port_open && tok_tready;
  assign tok_tvalid = s_axis_tvalid && in_port_open && !(discard && !s_axis_tuser);

  // Output handshakes
  assign col_tvalid = bank_tvalid & core_port_open[BANKS-1:0];
  assign bank_tready = col_tready & core_port_open[BANKS-1:0];
  assign status_tvalid = queue_tvalid && core_port_open[BANKS];
  assign queue_tready = status_tready && core_port_open[BANKS];

endmodule
