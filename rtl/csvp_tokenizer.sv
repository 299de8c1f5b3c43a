// The tokenizer takes chunks from the input queue and marks, for every byte,
// its engine column and whether it is a real delimiter or terminator. One
// advance enable, the inverse of the crossbar's stall, moves every stage at
// once. When a file's first data beat reaches F1 after a configuration beat,
// we hold it there, drain T1 to T5, ask for the new configuration and let the
// beat go on in the cycle after cfg_apply.
module csvp_tokenizer #(
  parameter int COLS_PER_BANK = csvp_pkg::COLS_PER_BANK,
  localparam int LANES = csvp_pkg::LANES,
  localparam int HALF_BITS = $clog2(LANES / 2),
  localparam int COLUMN_BITS = $clog2(csvp_pkg::BANKS * COLS_PER_BANK)
) (
  input  logic                         core_clk,
  input  logic                         in_clk,
  input  logic                         core_reset,
  input  logic                         in_reset,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                   scan_out,

  input  logic [8*LANES-1:0]           s_axis_tdata,
  input  logic [LANES-1:0]             s_axis_tkeep,
  input  logic                         s_axis_tuser,
  input  logic                         s_axis_tlast,
  input  logic                         s_axis_tvalid,
  output logic                         s_axis_tready,

  input  logic [7:0]                   cfg_delimiter,
  input  logic [7:0]                   cfg_quote,
  input  logic [7:0]                   cfg_escape,
  input  logic [7:0]                   cfg_terminator,
  input  logic                         cfg_escape_enable,
  input  logic                         cfg_apply,
  input  logic                         xbar_stall,

  output logic                         tok_valid,
  output logic [8*LANES-1:0]           tok_lane_byte,
  output logic [LANES*COLUMN_BITS-1:0] tok_lane_column,
  output logic [LANES-1:0]             tok_lane_valid,
  output logic [LANES-1:0]             tok_lane_delimiter,
  output logic [LANES-1:0]             tok_lane_terminator,
  output logic [15:0]                  tok_field_carry,
  output logic                         tok_config,
  output logic                         tok_last,
  output logic                         tok_open_quote,
  output logic                         tok_drain_request
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Partition-edge resets
  logic core_reset_edge;
  logic in_reset_edge;

  always_ff @(posedge core_clk) begin
    core_reset_edge <= core_reset;
  end

  always_ff @(posedge in_clk) begin
    in_reset_edge <= in_reset;
  end

  // Stage enables
  logic advance;
  logic hold;
  logic fetch_advance;

  assign advance = !xbar_stall;
  assign fetch_advance = advance && !hold;

  // F0: input queue
  logic               fetch_valid;
  logic [8*LANES-1:0] fetch_data;
  logic [LANES-1:0]   fetch_keep;
  logic               fetch_user;
  logic               fetch_last;

  csvp_input_queue u_input_queue (
    .in_clk(in_clk),
    .in_reset(in_reset_edge),
    .core_clk(core_clk),
    .core_reset(core_reset_edge),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .fetch_enable(fetch_advance),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_keep(fetch_keep),
    .fetch_user(fetch_user),
    .fetch_last(fetch_last)
  );

  // F1: read data and sideband
  logic               f1_valid;
  logic [8*LANES-1:0] f1_data;
  logic [LANES-1:0]   f1_keep;
  logic               f1_config;
  logic               f1_last;
  logic               f1_first;
  logic               file_start;
  logic               f1_clk;

  csvp_clock_gate u_f1_gate (
    .clk(core_clk),
    .enable(fetch_advance || core_reset_edge),
    .test_enable(scan_en),
    .gated_clk(f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    if (core_reset_edge) begin
      f1_valid <= 1'b0;
      file_start <= 1'b1;
    end else begin
      f1_valid <= fetch_valid;
      if (fetch_valid && !fetch_user) begin
        file_start <= fetch_last;
      end
    end
    f1_data <= fetch_data;
    f1_keep <= fetch_user ? '0 : fetch_keep;
    f1_config <= fetch_user;
    f1_last <= fetch_last && !fetch_user;
    f1_first <= fetch_valid && !fetch_user && file_start;
  end

  // Configuration tracking
  logic config_seen;
  logic stages_busy;

  assign hold = f1_valid && f1_first && config_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset_edge) begin
      config_seen <= 1'b0;
      tok_drain_request <= 1'b0;
    end else begin
      if (fetch_advance && f1_valid && f1_config) begin
        config_seen <= 1'b1;
      end else if (cfg_apply) begin
        config_seen <= 1'b0;
      end
      tok_drain_request <= hold && !cfg_apply && !stages_busy;
    end
  end

  // T1: byte classes
  logic               t1_valid;
  logic [8*LANES-1:0] t1_byte;
  logic [LANES-1:0]   t1_lane_valid;
  logic [LANES-1:0]   t1_delimiter;
  logic [LANES-1:0]   t1_quote;
  logic [LANES-1:0]   t1_escape;
  logic [LANES-1:0]   t1_terminator;
  logic               t1_config;
  logic               t1_last;
  logic               t1_first;

  csvp_tokenizer_classify u_classify (
    .clk(core_clk),
    .reset(core_reset_edge),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_delimiter(cfg_delimiter),
    .cfg_quote(cfg_quote),
    .cfg_escape(cfg_escape),
    .cfg_terminator(cfg_terminator),
    .cfg_escape_enable(cfg_escape_enable),
    .in_valid(f1_valid && !hold),
    .in_byte(f1_data),
    .in_lane_valid(f1_keep),
    .in_config(f1_config),
    .in_last(f1_last),
    .in_first(f1_first),
    .out_valid(t1_valid),
    .out_byte(t1_byte),
    .out_lane_valid(t1_lane_valid),
    .out_delimiter(t1_delimiter),
    .out_quote(t1_quote),
    .out_escape(t1_escape),
    .out_terminator(t1_terminator),
    .out_config(t1_config),
    .out_last(t1_last),
    .out_first(t1_first)
  );

  // T2: escapes
  logic               t2_valid;
  logic [8*LANES-1:0] t2_byte;
  logic [LANES-1:0]   t2_lane_valid;
  logic [LANES-1:0]   t2_delimiter;
  logic [LANES-1:0]   t2_quote;
  logic [LANES-1:0]   t2_terminator;
  logic               t2_config;
  logic               t2_last;
  logic               t2_first;

  csvp_tokenizer_escape u_escape (
    .clk(core_clk),
    .reset(core_reset_edge),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(t1_valid),
    .in_byte(t1_byte),
    .in_lane_valid(t1_lane_valid),
    .in_delimiter(t1_delimiter),
    .in_quote(t1_quote),
    .in_escape(t1_escape),
    .in_terminator(t1_terminator),
    .in_config(t1_config),
    .in_last(t1_last),
    .in_first(t1_first),
    .next_first(f1_first),
    .out_valid(t2_valid),
    .out_byte(t2_byte),
    .out_lane_valid(t2_lane_valid),
    .out_delimiter(t2_delimiter),
    .out_quote(t2_quote),
    .out_terminator(t2_terminator),
    .out_config(t2_config),
    .out_last(t2_last),
    .out_first(t2_first)
  );

  // T3: quotes and real boundaries
  logic               t3_valid;
  logic [8*LANES-1:0] t3_byte;
  logic [LANES-1:0]   t3_lane_valid;
  logic [LANES-1:0]   t3_delimiter;
  logic [LANES-1:0]   t3_terminator;
  logic               t3_config;
  logic               t3_last;
  logic               t3_first;
  logic               t3_open_quote;

  csvp_tokenizer_quote u_quote (
    .clk(core_clk),
    .reset(core_reset_edge),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(t2_valid),
    .in_byte(t2_byte),
    .in_lane_valid(t2_lane_valid),
    .in_delimiter(t2_delimiter),
    .in_quote(t2_quote),
    .in_terminator(t2_terminator),
    .in_config(t2_config),
    .in_last(t2_last),
    .in_first(t2_first),
    .out_valid(t3_valid),
    .out_byte(t3_byte),
    .out_lane_valid(t3_lane_valid),
    .out_delimiter(t3_delimiter),
    .out_terminator(t3_terminator),
    .out_config(t3_config),
    .out_last(t3_last),
    .out_first(t3_first),
    .out_open_quote(t3_open_quote)
  );

  // T4: delimiter counts
  logic                        t4_valid;
  logic [8*LANES-1:0]          t4_byte;
  logic [LANES-1:0]            t4_lane_valid;
  logic [LANES-1:0]            t4_delimiter;
  logic [LANES-1:0]            t4_terminator;
  logic [LANES*HALF_BITS-1:0]  t4_local_count;
  logic [LANES-1:0]            t4_local_restart;
  logic [2*(HALF_BITS+1)-1:0]  t4_half_tail;
  logic [1:0]                  t4_half_restart;
  logic                        t4_config;
  logic                        t4_last;
  logic                        t4_first;
  logic                        t4_open_quote;

  csvp_tokenizer_boundary u_boundary (
    .clk(core_clk),
    .reset(core_reset_edge),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(t3_valid),
    .in_byte(t3_byte),
    .in_lane_valid(t3_lane_valid),
    .in_delimiter(t3_delimiter),
    .in_terminator(t3_terminator),
    .in_config(t3_config),
    .in_last(t3_last),
    .in_first(t3_first),
    .in_open_quote(t3_open_quote),
    .out_valid(t4_valid),
    .out_byte(t4_byte),
    .out_lane_valid(t4_lane_valid),
    .out_delimiter(t4_delimiter),
    .out_terminator(t4_terminator),
    .out_local_count(t4_local_count),
    .out_local_restart(t4_local_restart),
    .out_half_tail(t4_half_tail),
    .out_half_restart(t4_half_restart),
    .out_config(t4_config),
    .out_last(t4_last),
    .out_first(t4_first),
    .out_open_quote(t4_open_quote)
  );

  // T5: columns and output register
  csvp_tokenizer_column #(
    .COLS_PER_BANK(COLS_PER_BANK)
  ) u_column (
    .clk(core_clk),
    .reset(core_reset_edge),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(t4_valid),
    .in_byte(t4_byte),
    .in_lane_valid(t4_lane_valid),
    .in_delimiter(t4_delimiter),
    .in_terminator(t4_terminator),
    .in_local_count(t4_local_count),
    .in_local_restart(t4_local_restart),
    .in_half_tail(t4_half_tail),
    .in_half_restart(t4_half_restart),
    .in_config(t4_config),
    .in_last(t4_last),
    .in_first(t4_first),
    .in_open_quote(t4_open_quote),
    .out_valid(tok_valid),
    .out_byte(tok_lane_byte),
    .out_column(tok_lane_column),
    .out_lane_valid(tok_lane_valid),
    .out_delimiter(tok_lane_delimiter),
    .out_terminator(tok_lane_terminator),
    .out_field_carry(tok_field_carry),
    .out_config(tok_config),
    .out_last(tok_last),
    .out_open_quote(tok_open_quote)
  );

  assign stages_busy = t1_valid || t2_valid || t3_valid || t4_valid || tok_valid;

endmodule
