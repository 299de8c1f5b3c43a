// Dungannon-CSVP top level. It holds the reset synchronizers and port stage,
// the tokenizer and the four column banks as hardened partitions, and between
// them the crossbar (X1 to X4), the column-count checker, the configuration
// decode and the status queue.
module csvp
  import csvp_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int QUARTERS = LANES / 8,
  localparam int TABLE = 1 << COLUMN_BITS,
  localparam int CYCLE_BITS = $clog2(LANES / 2 + 2),
  localparam int WORD_BITS = STATUS_REJECTED_BIT + 1
) (
  input  logic                    in_clk,
  input  logic                    in_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic [255:0]            s_axis_tdata,
  input  logic [31:0]             s_axis_tkeep,
  input  logic                    s_axis_tuser,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  output logic [127:0]            m_axis_col0_tdata,
  output logic [COLUMN_BITS-1:0]  m_axis_col0_tdest,
  output logic [15:0]             m_axis_col0_tkeep,
  output logic                    m_axis_col0_tlast,
  output logic                    m_axis_col0_tuser,
  output logic                    m_axis_col0_tvalid,
  input  logic                    m_axis_col0_tready,
  output logic [127:0]            m_axis_col1_tdata,
  output logic [COLUMN_BITS-1:0]  m_axis_col1_tdest,
  output logic [15:0]             m_axis_col1_tkeep,
  output logic                    m_axis_col1_tlast,
  output logic                    m_axis_col1_tuser,
  output logic                    m_axis_col1_tvalid,
  input  logic                    m_axis_col1_tready,
  output logic [127:0]            m_axis_col2_tdata,
  output logic [COLUMN_BITS-1:0]  m_axis_col2_tdest,
  output logic [15:0]             m_axis_col2_tkeep,
  output logic                    m_axis_col2_tlast,
  output logic                    m_axis_col2_tuser,
  output logic                    m_axis_col2_tvalid,
  input  logic                    m_axis_col2_tready,
  output logic [127:0]            m_axis_col3_tdata,
  output logic [COLUMN_BITS-1:0]  m_axis_col3_tdest,
  output logic [15:0]             m_axis_col3_tkeep,
  output logic                    m_axis_col3_tlast,
  output logic                    m_axis_col3_tuser,
  output logic                    m_axis_col3_tvalid,
  input  logic                    m_axis_col3_tready,

  output logic [31:0]             m_axis_status_tdata,
  output logic                    m_axis_status_tvalid,
  input  logic                    m_axis_status_tready,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]             scan_out
);

  // Top-level chains are stitched by the flow
  assign scan_out[1:0] = '0;

  // Resets
  logic core_reset;
  logic core_reset_next;
  logic in_reset;
  logic in_reset_next;
  logic in_file_reset;

  csvp_reset_control u_reset_control (
    .core_clk(core_clk),
    .in_clk(in_clk),
    .core_rst_n(core_rst_n),
    .in_rst_n(in_rst_n),
    .scan_mode(scan_mode),
    .core_reset(core_reset),
    .core_reset_next(core_reset_next),
    .in_reset(in_reset),
    .in_reset_next(in_reset_next),
    .in_file_reset(in_file_reset)
  );

  // Port stage
  logic             tok_s_axis_tvalid;
  logic             tok_s_axis_tready;
  logic [BANKS-1:0] bank_tvalid;
  logic [BANKS-1:0] bank_tready;
  logic [BANKS-1:0] col_tvalid;
  logic [BANKS-1:0] col_tready;
  logic             queue_tvalid;
  logic             queue_tready;

  csvp_port_stage u_port_stage (
    .in_clk(in_clk),
    .core_clk(core_clk),
    .in_reset(in_reset),
    .in_reset_next(in_reset_next),
    .in_file_reset(in_file_reset),
    .core_reset(core_reset),
    .core_reset_next(core_reset_next),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .tok_tvalid(tok_s_axis_tvalid),
    .tok_tready(tok_s_axis_tready),
    .bank_tvalid(bank_tvalid),
    .bank_tready(bank_tready),
    .col_tvalid(col_tvalid),
    .col_tready(col_tready),
    .queue_tvalid(queue_tvalid),
    .queue_tready(queue_tready),
    .status_tvalid(m_axis_status_tvalid),
    .status_tready(m_axis_status_tready)
  );

  assign m_axis_col0_tvalid = col_tvalid[0];
  assign m_axis_col1_tvalid = col_tvalid[1];
  assign m_axis_col2_tvalid = col_tvalid[2];
  assign m_axis_col3_tvalid = col_tvalid[3];
  assign col_tready[0] = m_axis_col0_tready;
  assign col_tready[1] = m_axis_col1_tready;
  assign col_tready[2] = m_axis_col2_tready;
  assign col_tready[3] = m_axis_col3_tready;

  // Tokenizer
  logic [7:0]                        cfg_delimiter;
  logic [7:0]                        cfg_quote;
  logic [7:0]                        cfg_escape;
  logic [7:0]                        cfg_terminator;
  logic                              cfg_escape_enable;
  logic                              cfg_apply;
  logic                              xbar_stall;
  logic                              tok_valid;
  logic [LANES-1:0][7:0]             tok_lane_byte;
  logic [LANES-1:0][COLUMN_BITS-1:0] tok_lane_column;
  logic [LANES-1:0]                  tok_lane_valid;
  logic [LANES-1:0]                  tok_lane_delimiter;
  logic [LANES-1:0]                  tok_lane_terminator;
  logic [15:0]                       tok_field_carry;
  logic                              tok_config;
  logic                              tok_last;
  logic                              tok_open_quote;
  logic                              tok_drain_request;

  csvp_tokenizer u_tokenizer (
    .core_clk(core_clk),
    .in_clk(in_clk),
    .core_reset(core_reset),
    .in_reset(in_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[5:2]),
    .scan_out(scan_out[5:2]),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(tok_s_axis_tvalid),
    .s_axis_tready(tok_s_axis_tready),
    .cfg_delimiter(cfg_delimiter),
    .cfg_quote(cfg_quote),
    .cfg_escape(cfg_escape),
    .cfg_terminator(cfg_terminator),
    .cfg_escape_enable(cfg_escape_enable),
    .cfg_apply(cfg_apply),
    .xbar_stall(xbar_stall),
    .tok_valid(tok_valid),
    .tok_lane_byte(tok_lane_byte),
    .tok_lane_column(tok_lane_column),
    .tok_lane_valid(tok_lane_valid),
    .tok_lane_delimiter(tok_lane_delimiter),
    .tok_lane_terminator(tok_lane_terminator),
    .tok_field_carry(tok_field_carry),
    .tok_config(tok_config),
    .tok_last(tok_last),
    .tok_open_quote(tok_open_quote),
    .tok_drain_request(tok_drain_request)
  );

  // Stage control
  // X2 to X4 and the checker's rounds move on one enable. X1 and X2 take a
  // new chunk only when X2 has finished its passes and rounds.
  logic             x_advance;
  logic             x2_done;
  logic             x2_load;
  logic             status_nearly_full;
  logic [BANKS-1:0] bank_stall;

  assign x_advance = bank_stall == '0 && !status_nearly_full;
  assign x2_load = x_advance && x2_done;

  // Configuration decode
  logic [TABLE-1:0][BANK_BITS-1:0]                      lookup_bank;
  logic [TABLE-1:0][GROUP_BITS-1:0]                     lookup_group;
  logic [BANKS-1:0][COLS_PER_BANK-1:0][COLUMN_BITS-1:0] bank_columns;
  logic [15:0]                                          cfg_expected;
  logic                                                 config_reject;
  logic                                                 pipeline_empty;
  logic [BANKS-1:0]                                     bank_idle;
  logic                                                 x1_valid;
  logic [LANES-1:0][7:0]                                x1_lane_byte;
  logic                                                 x1_config;

  csvp_config_decode u_config_decode (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .load(x2_load && x1_valid && x1_config),
    .beat(x1_lane_byte),
    .config_reject(config_reject),
    .drain_request(tok_drain_request),
    .pipeline_empty(pipeline_empty),
    .bank_idle(bank_idle),
    .cfg_apply(cfg_apply),
    .cfg_delimiter(cfg_delimiter),
    .cfg_quote(cfg_quote),
    .cfg_escape(cfg_escape),
    .cfg_terminator(cfg_terminator),
    .cfg_escape_enable(cfg_escape_enable),
    .cfg_expected(cfg_expected),
    .lookup_bank(lookup_bank),
    .lookup_group(lookup_group),
    .bank_columns(bank_columns)
  );

  // X1
  logic                                            skid_empty;
  logic [LANES-1:0][COLUMN_BITS-1:0]               x1_lane_column;
  logic [LANES-1:0]                                x1_lane_valid;
  logic [LANES-1:0][BANK_BITS-1:0]                 x1_lane_bank;
  logic [LANES-1:0][2:0]                           x1_lane_others;
  logic [BANKS-1:0][QUARTERS-1:0][3:0]             x1_quarter_others;
  logic [BANKS-1:0][GROUPS-1:0][QUARTERS-1:0][3:0] x1_group_count;
  logic [LANES-1:0]                                x1_lane_terminator;
  logic [LANES-1:0][2:0]                           x1_delimiters_before;
  logic [LANES-1:0][2:0]                           x1_terminators_before;
  logic [QUARTERS-1:0][3:0]                        x1_quarter_delimiters;
  logic [QUARTERS-1:0][3:0]                        x1_quarter_terminators;
  logic [15:0]                                     x1_field_carry;
  logic                                            x1_last;
  logic                                            x1_open_quote;

  csvp_xbar_lookup u_xbar_lookup (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .tok_valid(tok_valid),
    .tok_lane_byte(tok_lane_byte),
    .tok_lane_column(tok_lane_column),
    .tok_lane_valid(tok_lane_valid),
    .tok_lane_delimiter(tok_lane_delimiter),
    .tok_lane_terminator(tok_lane_terminator),
    .tok_field_carry(tok_field_carry),
    .tok_config(tok_config),
    .tok_last(tok_last),
    .tok_open_quote(tok_open_quote),
    .xbar_stall(xbar_stall),
    .lookup_bank(lookup_bank),
    .lookup_group(lookup_group),
    .load(x2_load),
    .skid_empty(skid_empty),
    .valid(x1_valid),
    .lane_byte(x1_lane_byte),
    .lane_column(x1_lane_column),
    .lane_valid(x1_lane_valid),
    .lane_bank(x1_lane_bank),
    .lane_others(x1_lane_others),
    .quarter_others(x1_quarter_others),
    .group_count(x1_group_count),
    .lane_terminator(x1_lane_terminator),
    .lane_delimiters_before(x1_delimiters_before),
    .lane_terminators_before(x1_terminators_before),
    .quarter_delimiters(x1_quarter_delimiters),
    .quarter_terminators(x1_quarter_terminators),
    .field_carry(x1_field_carry),
    .config_beat(x1_config),
    .last(x1_last),
    .open_quote(x1_open_quote)
  );

  // X2
  logic                              rounds_done;
  logic                              x2_valid;
  logic [CYCLE_BITS-1:0]             x2_cycle;
  logic                              pass_valid;
  logic                              pass_end;
  logic [LANES-1:0][7:0]             pass_byte;
  logic [LANES-1:0][COLUMN_BITS-1:0] pass_column;
  logic [LANES-1:0][BANK_BITS-1:0]   pass_bank;
  logic [LANES-1:0]                  pass_carried;
  logic [LANES-1:0][4:0]             pass_distance;

  csvp_xbar_rank u_xbar_rank (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .advance(x_advance),
    .load(x2_load),
    .in_valid(x1_valid),
    .in_lane_byte(x1_lane_byte),
    .in_lane_column(x1_lane_column),
    .in_lane_valid(x1_lane_valid),
    .in_lane_bank(x1_lane_bank),
    .in_lane_others(x1_lane_others),
    .in_quarter_others(x1_quarter_others),
    .in_group_count(x1_group_count),
    .in_last(x1_last),
    .rounds_done(rounds_done),
    .valid(x2_valid),
    .cycle(x2_cycle),
    .done(x2_done),
    .pass_valid(pass_valid),
    .pass_end(pass_end),
    .pass_byte(pass_byte),
    .pass_column(pass_column),
    .pass_bank(pass_bank),
    .pass_carried(pass_carried),
    .pass_distance(pass_distance)
  );

  // X3 and X4
  logic [BANKS-1:0]                                  x3_busy;
  logic [BANKS-1:0]                                  x3_valid;
  logic [BANKS-1:0]                                  x4_busy;
  logic [BANKS-1:0]                                  bank_in_valid;
  logic [BANKS-1:0][SLOTS-1:0][7:0]                  bank_in_byte;
  logic [BANKS-1:0][SLOTS-1:0][COLUMN_BITS-1:0]      bank_in_column;
  logic [BANKS-1:0][SLOTS-1:0]                       bank_in_slot_valid;
  logic [BANKS-1:0]                                  bank_in_last;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                              x3_end;
    logic [SLOTS-1:0]                  x3_slot_valid;
    logic [SLOTS-1:0][7:0]             x3_byte;
    logic [SLOTS-1:0][COLUMN_BITS-1:0] x3_column;

    csvp_xbar_compact #(
      .BANK(bank)
    ) u_xbar_compact (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(scan_en),
      .advance(x_advance),
      .pass_valid(pass_valid),
      .pass_end(pass_end),
      .pass_byte(pass_byte),
      .pass_column(pass_column),
      .pass_bank(pass_bank),
      .pass_carried(pass_carried),
      .pass_distance(pass_distance),
      .busy(x3_busy[bank]),
      .out_valid(x3_valid[bank]),
      .out_end(x3_end),
      .out_slot_valid(x3_slot_valid),
      .out_byte(x3_byte),
      .out_column(x3_column)
    );

    csvp_xbar_edge u_xbar_edge (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(scan_en),
      .advance(x_advance),
      .bank_stall(bank_stall[bank]),
      .in_valid(x3_valid[bank]),
      .in_end(x3_end),
      .in_slot_valid(x3_slot_valid),
      .in_byte(x3_byte),
      .in_column(x3_column),
      .busy(x4_busy[bank]),
      .bank_in_valid(bank_in_valid[bank]),
      .bank_in_byte(bank_in_byte[bank]),
      .bank_in_column(bank_in_column[bank]),
      .bank_in_slot_valid(bank_in_slot_valid[bank]),
      .bank_in_last(bank_in_last[bank])
    );
  end

  // Column-count checker
  logic [1:0]           round_words;
  logic                 push_first;
  logic                 push_second;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic                 checker_busy;

  csvp_checker u_checker (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .advance(x_advance),
    .load(x2_load),
    .in_valid(x1_valid),
    .in_lane_valid(x1_lane_valid),
    .in_terminator(x1_lane_terminator),
    .in_delimiters_before(x1_delimiters_before),
    .in_terminators_before(x1_terminators_before),
    .in_quarter_delimiters(x1_quarter_delimiters),
    .in_quarter_terminators(x1_quarter_terminators),
    .in_field_carry(x1_field_carry),
    .in_config(x1_config),
    .in_last(x1_last),
    .in_open_quote(x1_open_quote),
    .cycle(x2_cycle),
    .rounds_done(rounds_done),
    .config_reject(config_reject),
    .expected_count(cfg_expected),
    .round_words(round_words),
    .push_first(push_first),
    .push_second(push_second),
    .first_word(first_word),
    .second_word(second_word),
    .busy(checker_busy)
  );

  assign pipeline_empty = !tok_valid && skid_empty && !x1_valid && !x2_valid && x3_busy == '0
                       && x4_busy == '0 && !checker_busy;

  // Status queue
  csvp_status_queue u_status_queue (
    .clk(core_clk),
    .reset(core_reset),
    .round_words(round_words),
    .push_first(push_first),
    .push_second(push_second),
    .first_word(first_word),
    .second_word(second_word),
    .nearly_full(status_nearly_full),
    .out_valid(queue_tvalid),
    .out_data(m_axis_status_tdata),
    .out_ready(queue_tready)
  );

  // Column banks
  csvp_bank u_bank0 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .bank_in_valid(bank_in_valid[0]),
    .bank_in_byte(bank_in_byte[0]),
    .bank_in_column(bank_in_column[0]),
    .bank_in_slot_valid(bank_in_slot_valid[0]),
    .bank_in_last(bank_in_last[0]),
    .bank_stall(bank_stall[0]),
    .bank_idle(bank_idle[0]),
    .cfg_columns(bank_columns[0]),
    .m_axis_col_tdata(m_axis_col0_tdata),
    .m_axis_col_tdest(m_axis_col0_tdest),
    .m_axis_col_tkeep(m_axis_col0_tkeep),
    .m_axis_col_tlast(m_axis_col0_tlast),
    .m_axis_col_tuser(m_axis_col0_tuser),
    .m_axis_col_tvalid(bank_tvalid[0]),
    .m_axis_col_tready(bank_tready[0])
  );

  csvp_bank u_bank1 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .bank_in_valid(bank_in_valid[1]),
    .bank_in_byte(bank_in_byte[1]),
    .bank_in_column(bank_in_column[1]),
    .bank_in_slot_valid(bank_in_slot_valid[1]),
    .bank_in_last(bank_in_last[1]),
    .bank_stall(bank_stall[1]),
    .bank_idle(bank_idle[1]),
    .cfg_columns(bank_columns[1]),
    .m_axis_col_tdata(m_axis_col1_tdata),
    .m_axis_col_tdest(m_axis_col1_tdest),
    .m_axis_col_tkeep(m_axis_col1_tkeep),
    .m_axis_col_tlast(m_axis_col1_tlast),
    .m_axis_col_tuser(m_axis_col1_tuser),
    .m_axis_col_tvalid(bank_tvalid[1]),
    .m_axis_col_tready(bank_tready[1])
  );

  csvp_bank u_bank2 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .bank_in_valid(bank_in_valid[2]),
    .bank_in_byte(bank_in_byte[2]),
    .bank_in_column(bank_in_column[2]),
    .bank_in_slot_valid(bank_in_slot_valid[2]),
    .bank_in_last(bank_in_last[2]),
    .bank_stall(bank_stall[2]),
    .bank_idle(bank_idle[2]),
    .cfg_columns(bank_columns[2]),
    .m_axis_col_tdata(m_axis_col2_tdata),
    .m_axis_col_tdest(m_axis_col2_tdest),
    .m_axis_col_tkeep(m_axis_col2_tkeep),
    .m_axis_col_tlast(m_axis_col2_tlast),
    .m_axis_col_tuser(m_axis_col2_tuser),
    .m_axis_col_tvalid(bank_tvalid[2]),
    .m_axis_col_tready(bank_tready[2])
  );

  csvp_bank u_bank3 (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .bank_in_valid(bank_in_valid[3]),
    .bank_in_byte(bank_in_byte[3]),
    .bank_in_column(bank_in_column[3]),
    .bank_in_slot_valid(bank_in_slot_valid[3]),
    .bank_in_last(bank_in_last[3]),
    .bank_stall(bank_stall[3]),
    .bank_idle(bank_idle[3]),
    .cfg_columns(bank_columns[3]),
    .m_axis_col_tdata(m_axis_col3_tdata),
    .m_axis_col_tdest(m_axis_col3_tdest),
    .m_axis_col_tkeep(m_axis_col3_tkeep),
    .m_axis_col_tlast(m_axis_col3_tlast),
    .m_axis_col_tuser(m_axis_col3_tuser),
    .m_axis_col_tvalid(bank_tvalid[3]),
    .m_axis_col_tready(bank_tready[3])
  );

endmodule
