// Stage T4 counts, for every lane, the real delimiters before it in its
// record. Each half of the chunk has its own log-depth segmented prefix sum,
// in which a terminator restarts the count for the lanes after it. T5 joins
// the halves with the carry, which keeps the widest adder level out of this
// stage.
module csvp_tokenizer_boundary
  import csvp_pkg::*;
#(
  localparam int HALF = LANES / 2,
  localparam int HALF_BITS = $clog2(HALF)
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
  input  logic                         in_config,
  input  logic                         in_last,
  input  logic                         in_first,
  input  logic                         in_open_quote,

  output logic                         out_valid,
  output logic [8*LANES-1:0]           out_byte,
  output logic [LANES-1:0]             out_lane_valid,
  output logic [LANES-1:0]             out_delimiter,
  output logic [LANES-1:0]             out_terminator,
  output logic [LANES*HALF_BITS-1:0]   out_local_count,
  output logic [LANES-1:0]             out_local_restart,
  output logic [2*(HALF_BITS+1)-1:0]   out_half_tail,
  output logic [1:0]                   out_half_restart,
  output logic                         out_config,
  output logic                         out_last,
  output logic                         out_first,
  output logic                         out_open_quote
);

  localparam int LEVELS = HALF_BITS;
  localparam int COUNT_BITS = HALF_BITS + 1;

  // Segmented prefix count in each half
  logic [LEVELS:0][LANES-1:0][COUNT_BITS-1:0] count;
  logic [LEVELS:0][LANES-1:0]                 restart;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_first
    assign count[0][lane] = COUNT_BITS'(in_delimiter[lane]);
  end

  assign restart[0] = in_terminator;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane % HALF >= DISTANCE) begin : g_join
        assign restart[level+1][lane] = restart[level][lane] | restart[level][lane-DISTANCE];
        assign count[level+1][lane] = count[level][lane] + (restart[level][lane] ? '0 : count[level][lane-DISTANCE]);
      end else begin : g_pass
        assign restart[level+1][lane] = restart[level][lane];
        assign count[level+1][lane] = count[level][lane];
      end
    end
  end

  // Counts before each lane
  logic [LANES*HALF_BITS-1:0] local_count;
  logic [LANES-1:0]           local_restart;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_before
    if (lane % HALF == 0) begin : g_start
      assign local_count[HALF_BITS*lane +: HALF_BITS] = '0;
      assign local_restart[lane] = 1'b0;
    end else begin : g_after
      assign local_count[HALF_BITS*lane +: HALF_BITS] = count[LEVELS][lane-1][HALF_BITS-1:0];
      assign local_restart[lane] = restart[LEVELS][lane-1];
    end
  end

  // Stage register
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
    end else begin
      out_valid <= in_valid;
    end
    out_byte <= in_byte;
    out_lane_valid <= in_lane_valid;
    out_delimiter <= in_delimiter;
    out_terminator <= in_terminator;
    out_local_count <= local_count;
    out_local_restart <= local_restart;
    out_half_tail <= {count[LEVELS][LANES-1], count[LEVELS][HALF-1]};
    out_half_restart <= {restart[LEVELS][LANES-1], restart[LEVELS][HALF-1]};
    out_config <= in_config;
    out_last <= in_last;
    out_first <= in_first;
    out_open_quote <= in_open_quote;
  end

endmodule
