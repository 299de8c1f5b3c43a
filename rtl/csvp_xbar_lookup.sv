// Crossbar stage X1. Each lane's bank and write group are looked up in the
// active map as the tokenizer beat enters the skid, so the skid head already
// carries them. From the head we count, inside each 8-lane quarter, the lanes
// before each lane that are not of its bank, the lanes of every bank and
// write group, and the checker's real delimiters and terminators, and
// register the counts for X2 with the beat.
module csvp_xbar_lookup
  import csvp_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int QUARTERS = LANES / 8,
  localparam int TABLE = 1 << COLUMN_BITS
) (
  input  logic                                            clk,
  input  logic                                            reset,
  input  logic                                            test_enable,

  // Tokenizer beat
  input  logic                                            tok_valid,
  input  logic [LANES-1:0][7:0]                           tok_lane_byte,
  input  logic [LANES-1:0][COLUMN_BITS-1:0]               tok_lane_column,
  input  logic [LANES-1:0]                                tok_lane_valid,
  input  logic [LANES-1:0]                                tok_lane_delimiter,
  input  logic [LANES-1:0]                                tok_lane_terminator,
  input  logic [15:0]                                     tok_field_carry,
  input  logic                                            tok_config,
  input  logic                                            tok_last,
  input  logic                                            tok_open_quote,
  output logic                                            xbar_stall,

  // Active map
  input  logic [TABLE-1:0][BANK_BITS-1:0]                 lookup_bank,
  input  logic [TABLE-1:0][GROUP_BITS-1:0]                lookup_group,

  input  logic                                            load,
  output logic                                            skid_empty,

  // Stage register
  output logic                                            valid,
  output logic [LANES-1:0][7:0]                           lane_byte,
  output logic [LANES-1:0][COLUMN_BITS-1:0]               lane_column,
  output logic [LANES-1:0]                                lane_valid,
  output logic [LANES-1:0][BANK_BITS-1:0]                 lane_bank,
  output logic [LANES-1:0][2:0]                           lane_others,
  output logic [BANKS-1:0][QUARTERS-1:0][3:0]             quarter_others,
  output logic [BANKS-1:0][GROUPS-1:0][QUARTERS-1:0][3:0] group_count,
  output logic [LANES-1:0]                                lane_terminator,
  output logic [LANES-1:0][2:0]                           lane_delimiters_before,
  output logic [LANES-1:0][2:0]                           lane_terminators_before,
  output logic [QUARTERS-1:0][3:0]                        quarter_delimiters,
  output logic [QUARTERS-1:0][3:0]                        quarter_terminators,
  output logic [15:0]                                     field_carry,
  output logic                                            config_beat,
  output logic                                            last,
  output logic                                            open_quote
);

  // Beat in the skids, four lanes a skid
  localparam int SKIDS = LANES / 4;

  typedef struct packed {
    logic [3:0][7:0]             lane_byte;
    logic [3:0][COLUMN_BITS-1:0] lane_column;
    logic [3:0]                  lane_valid;
    logic [3:0][BANK_BITS-1:0]   lane_bank;
    logic [3:0][GROUP_BITS-1:0]  lane_group;
    logic [3:0]                  lane_delimiter;
    logic [3:0]                  lane_terminator;
  } lanes_t;

  typedef struct packed {
    logic [15:0] field_carry;
    logic        config_beat;
    logic        last;
    logic        open_quote;
  } chunk_t;

  function automatic logic [3:0] count(input logic [7:0] bits);
    logic [1:0] pair0;
    logic [1:0] pair1;
    logic [1:0] pair2;
    logic [1:0] pair3;
    pair0 = 2'(bits[0]) + 2'(bits[1]);
    pair1 = 2'(bits[2]) + 2'(bits[3]);
    pair2 = 2'(bits[4]) + 2'(bits[5]);
    pair3 = 2'(bits[6]) + 2'(bits[7]);
    return 4'(3'(pair0) + 3'(pair1)) + 4'(3'(pair2) + 3'(pair3));
  endfunction

  // Lookup
  lanes_t [SKIDS-1:0] incoming;
  chunk_t             incoming_chunk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane / 4].lane_byte[lane % 4] = tok_lane_byte[lane];
      incoming[lane / 4].lane_column[lane % 4] = tok_lane_column[lane];
      incoming[lane / 4].lane_valid[lane % 4] = tok_lane_valid[lane];
      incoming[lane / 4].lane_bank[lane % 4] = lookup_bank[tok_lane_column[lane]];
      incoming[lane / 4].lane_group[lane % 4] = lookup_group[tok_lane_column[lane]];
      incoming[lane / 4].lane_delimiter[lane % 4] = tok_lane_delimiter[lane];
      incoming[lane / 4].lane_terminator[lane % 4] = tok_lane_terminator[lane];
    end
    incoming_chunk.field_carry = tok_field_carry;
    incoming_chunk.config_beat = tok_config;
    incoming_chunk.last = tok_last;
    incoming_chunk.open_quote = tok_open_quote;
  end

  // Skids
  // Every four lanes have their own skid, so that no head pointer selects
  // more than a few hundred bits. The skids take and give beats together,
  // and the first one speaks for all.
  lanes_t [SKIDS-1:0] head;
  chunk_t             head_chunk;
  logic               head_valid;

  csvp_skid #(
    .WIDTH($bits(lanes_t) + $bits(chunk_t))
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(tok_valid),
    .in_data({incoming[0], incoming_chunk}),
    .stall(xbar_stall),
    .out_valid(head_valid),
    .out_data({head[0], head_chunk}),
    .out_ready(load)
  );

  for (genvar skid = 1; skid < SKIDS; skid++) begin : g_skid
    /* verilator lint_off UNUSEDSIGNAL */
    logic copy_stall;
    logic copy_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    csvp_skid #(
      .WIDTH($bits(lanes_t))
    ) u_skid (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .in_valid(tok_valid),
      .in_data(incoming[skid]),
      .stall(copy_stall),
      .out_valid(copy_valid),
      .out_data(head[skid]),
      .out_ready(load)
    );
  end

  assign skid_empty = !head_valid;

  // Lanes of the head
  logic [LANES-1:0]                 head_lane_valid;
  logic [LANES-1:0][BANK_BITS-1:0]  head_lane_bank;
  logic [LANES-1:0][GROUP_BITS-1:0] head_lane_group;
  logic [LANES-1:0]                 delimiter_head;
  logic [LANES-1:0]                 terminator_head;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_lane_valid[lane] = head[lane / 4].lane_valid[lane % 4];
      head_lane_bank[lane] = head[lane / 4].lane_bank[lane % 4];
      head_lane_group[lane] = head[lane / 4].lane_group[lane % 4];
      delimiter_head[lane] = head[lane / 4].lane_delimiter[lane % 4] && head_lane_valid[lane];
      terminator_head[lane] = head[lane / 4].lane_terminator[lane % 4] && head_lane_valid[lane];
    end
  end

  // Counts before each lane in its quarter
  logic [LANES-1:0][2:0] others_next;
  logic [LANES-1:0][2:0] delimiters_next;
  logic [LANES-1:0][2:0] terminators_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] others;
      logic [7:0] below;
      for (int offset = 0; offset < 8; offset++) begin
        int earlier;
        earlier = (lane & ~7) + offset;
        others[offset] = !(head_lane_valid[earlier] && head_lane_bank[earlier] == head_lane_bank[lane]);
        below[offset] = earlier < lane;
      end
      others_next[lane] = 3'(count(others & below));
      delimiters_next[lane] = 3'(count(delimiter_head[lane & ~7 +: 8] & below));
      terminators_next[lane] = 3'(count(terminator_head[lane & ~7 +: 8] & below));
    end
  end

  // Quarter totals
  logic [BANKS-1:0][QUARTERS-1:0][3:0]             quarter_next;
  logic [BANKS-1:0][GROUPS-1:0][QUARTERS-1:0][3:0] group_next;
  logic [QUARTERS-1:0][3:0]                        quarter_delimiters_next;
  logic [QUARTERS-1:0][3:0]                        quarter_terminators_next;

  always_comb begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      quarter_delimiters_next[quarter] = count(delimiter_head[8 * quarter +: 8]);
      quarter_terminators_next[quarter] = count(terminator_head[8 * quarter +: 8]);
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [7:0] others;
        for (int offset = 0; offset < 8; offset++) begin
          others[offset] = !(head_lane_valid[8 * quarter + offset]
                             && head_lane_bank[8 * quarter + offset] == BANK_BITS'(bank));
        end
        quarter_next[bank][quarter] = count(others);

        for (int group = 0; group < GROUPS; group++) begin
          logic [7:0] members;
          for (int offset = 0; offset < 8; offset++) begin
            members[offset] = head_lane_valid[8 * quarter + offset]
                           && head_lane_bank[8 * quarter + offset] == BANK_BITS'(bank)
                           && head_lane_group[8 * quarter + offset] == GROUP_BITS'(group);
          end
          group_next[bank][group][quarter] = count(members);
        end
      end
    end
  end

  // Stage register
  logic stage_clk;

  csvp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load || reset),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= head_valid;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_byte[lane] <= head[lane / 4].lane_byte[lane % 4];
      lane_column[lane] <= head[lane / 4].lane_column[lane % 4];
    end
    lane_valid <= head_lane_valid;
    lane_bank <= head_lane_bank;
    lane_others <= others_next;
    quarter_others <= quarter_next;
    group_count <= group_next;
    lane_terminator <= terminator_head;
    lane_delimiters_before <= delimiters_next;
    lane_terminators_before <= terminators_next;
    quarter_delimiters <= quarter_delimiters_next;
    quarter_terminators <= quarter_terminators_next;
    field_carry <= head_chunk.field_carry;
    config_beat <= head_chunk.config_beat;
    last <= head_chunk.last;
    open_quote <= head_chunk.open_quote;
  end

endmodule
