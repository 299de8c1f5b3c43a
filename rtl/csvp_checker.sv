// Column-count checker. Beside X2 we register, for every terminator lane, its
// ordinal among the chunk's terminators and the real delimiters before it,
// from the per-quarter counts of X1.
// While X2 holds the chunk, round r takes record ends 2r and 2r + 1, where the
// end of file counts as one more end, and selects their delimiter counts by
// ordinal. The next stage takes the differences and adds the carried count
// to the chunk's first end, and the one after builds the two status words
// for the queue.
module csvp_checker
  import csvp_pkg::*;
#(
  localparam int QUARTERS = LANES / 8,
  localparam int ORDINAL_BITS = $clog2(LANES),
  localparam int SUM_BITS = $clog2(LANES + 1),
  localparam int CYCLE_BITS = $clog2(LANES / 2 + 2),
  localparam int WORD_BITS = STATUS_REJECTED_BIT + 1
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic                                 advance,
  input  logic                                 load,

  // Record ends from X1
  input  logic                                 in_valid,
  input  logic [LANES-1:0]                     in_lane_valid,
  input  logic [LANES-1:0]                     in_terminator,
  input  logic [LANES-1:0][2:0]                in_delimiters_before,
  input  logic [LANES-1:0][2:0]                in_terminators_before,
  input  logic [QUARTERS-1:0][3:0]             in_quarter_delimiters,
  input  logic [QUARTERS-1:0][3:0]             in_quarter_terminators,
  input  logic [15:0]                          in_field_carry,
  input  logic                                 in_config,
  input  logic                                 in_last,
  input  logic                                 in_open_quote,

  // Round from X2
  input  logic [CYCLE_BITS-1:0]                cycle,
  output logic                                 rounds_done,

  // Configuration
  input  logic                                 config_reject,
  input  logic [15:0]                          expected_count,

  // Status words
  output logic [1:0]                           round_words,
  output logic                                 push_first,
  output logic                                 push_second,
  output logic [WORD_BITS-1:0]                 first_word,
  output logic [WORD_BITS-1:0]                 second_word,
  output logic                                 busy
);

  // Counts before each lane
  // X1 counted inside each quarter, so only the quarter offsets are added.
  logic [LANES-1:0][ORDINAL_BITS-1:0] ordinal_next;
  logic [LANES-1:0][ORDINAL_BITS-1:0] prior_next;
  logic [SUM_BITS-1:0]                terminators_next;
  logic [SUM_BITS-1:0]                delimiters_next;
  logic                               tail_bytes;
  logic                               record_open;
  logic                               open_after;

  function automatic logic [QUARTERS:0][SUM_BITS-1:0] offsets(input logic [QUARTERS-1:0][3:0] counts);
    logic [QUARTERS:0][SUM_BITS-1:0] sum;
    sum[0] = '0;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      sum[quarter + 1] = sum[quarter] + SUM_BITS'(counts[quarter]);
    end
    return sum;
  endfunction

  always_comb begin
    logic [QUARTERS:0][SUM_BITS-1:0] terminator_offset;
    logic [QUARTERS:0][SUM_BITS-1:0] delimiter_offset;
    logic seen;
    terminator_offset = offsets(in_quarter_terminators);
    delimiter_offset = offsets(in_quarter_delimiters);
    for (int lane = 0; lane < LANES; lane++) begin
      ordinal_next[lane] = ORDINAL_BITS'(terminator_offset[lane / 8] + SUM_BITS'(in_terminators_before[lane]));
      prior_next[lane] = ORDINAL_BITS'(delimiter_offset[lane / 8] + SUM_BITS'(in_delimiters_before[lane]));
    end
    terminators_next = terminator_offset[QUARTERS];
    delimiters_next = delimiter_offset[QUARTERS];

    seen = 1'b0;
    tail_bytes = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      seen = seen || in_terminator[lane];
      tail_bytes = tail_bytes || (in_lane_valid[lane] && !seen);
    end
  end

  assign open_after = in_terminator != '0 ? tail_bytes : record_open || in_lane_valid != '0;

  // Open record across chunks
  always_ff @(posedge clk) begin
    if (reset) begin
      record_open <= 1'b0;
    end else if (load && in_valid && !in_config) begin
      record_open <= open_after && !in_last;
    end
  end

  // Chunk register beside X2
  logic                               held_valid;
  logic [LANES-1:0]                   terminator;
  logic [LANES-1:0][ORDINAL_BITS-1:0] ordinal;
  logic [LANES-1:0][ORDINAL_BITS-1:0] prior;
  logic [SUM_BITS-1:0]                terminators;
  logic [SUM_BITS-1:0]                delimiters;
  logic [CYCLE_BITS-1:0]              last_round;
  logic [15:0]                        field_carry;
  logic                               config_beat;
  logic                               file_end;
  logic                               file_open;
  logic                               open_quote;
  logic [SUM_BITS:0]                  ends;
  logic                               held_clk;

  assign ends = (SUM_BITS + 1)'(terminators_next) + (SUM_BITS + 1)'(in_last);

  csvp_clock_gate u_held_gate (
    .clk(clk),
    .enable(load || reset),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
    terminator <= in_terminator;
    ordinal <= ordinal_next;
    prior <= prior_next;
    terminators <= terminators_next;
    delimiters <= delimiters_next;
    last_round <= ends == '0 ? '0 : CYCLE_BITS'((ends - 1'b1) >> 1);
    field_carry <= in_field_carry;
    config_beat <= in_config;
    file_end <= in_last;
    file_open <= open_after;
    open_quote <= in_open_quote;
  end

  assign rounds_done = cycle >= last_round;

  // Round selection
  logic [CYCLE_BITS:0]  first_end;
  logic [CYCLE_BITS:0]  second_end;
  logic                 first_record;
  logic                 second_record;
  logic                 first_file;
  logic                 second_file;
  logic [SUM_BITS-1:0]  first_before;
  logic [SUM_BITS-1:0]  second_before;

  assign first_end = {cycle, 1'b0};
  assign second_end = {cycle, 1'b1};
  assign first_record = (CYCLE_BITS + 1)'(terminators) > first_end;
  assign second_record = (CYCLE_BITS + 1)'(terminators) > second_end;
  assign first_file = file_end && (CYCLE_BITS + 1)'(terminators) == first_end;
  assign second_file = file_end && (CYCLE_BITS + 1)'(terminators) == second_end;

  always_comb begin
    first_before = first_record ? '0 : delimiters;
    second_before = second_record ? '0 : delimiters;
    for (int lane = 0; lane < LANES; lane++) begin
      if (terminator[lane] && CYCLE_BITS'(ordinal[lane][ORDINAL_BITS-1:1]) == cycle) begin
        if (ordinal[lane][0]) begin
          second_before = second_before | SUM_BITS'(prior[lane]);
        end else begin
          first_before = first_before | SUM_BITS'(prior[lane]);
        end
      end
    end
  end

  logic round_start;

  assign round_start = advance && held_valid;


  // Round register
  logic                round_valid;
  logic                round_first_push;
  logic                round_second_push;
  logic                round_first_file;
  logic                round_second_file;
  logic                round_chunk_start;
  logic                round_config;
  logic [SUM_BITS-1:0] round_first_before;
  logic [SUM_BITS-1:0] round_second_before;
  logic [15:0]         round_carry;
  logic                round_file_open;
  logic                round_open_quote;
  logic                round_clk;

  csvp_clock_gate u_round_gate (
    .clk(clk),
    .enable(round_start || reset),
    .test_enable(test_enable),
    .gated_clk(round_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= round_start;
    end
  end

  always_ff @(posedge round_clk) begin
    round_first_push <= first_record || first_file;
    round_second_push <= second_record || second_file;
    round_first_file <= first_file;
    round_second_file <= second_file;
    round_chunk_start <= cycle == '0;
    round_config <= config_beat && cycle == '0;
    round_first_before <= first_before;
    round_second_before <= second_before;
    round_carry <= field_carry;
    round_file_open <= file_open;
    round_open_quote <= open_quote;
  end

  // Field counts
  logic [SUM_BITS-1:0] previous_before;
  logic [16:0]         carried_sum;
  logic [15:0]         first_count;
  logic [15:0]         second_count;

  assign carried_sum = 17'(round_carry) + 17'(round_first_before) + 17'd1;

  always_comb begin
    if (round_chunk_start) begin
      first_count = carried_sum[16] ? 16'hffff : carried_sum[15:0];
    end else begin
      first_count = 16'(round_first_before - previous_before) + 16'd1;
    end
    second_count = 16'(round_second_before - round_first_before) + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      previous_before <= round_second_before;
    end
  end

  // Count register
  logic        count_valid;
  logic        count_first_push;
  logic        count_second_push;
  logic        count_first_file;
  logic        count_second_file;
  logic        count_file_open;
  logic        count_open_quote;
  logic        count_config;
  logic [15:0] count_first;
  logic [15:0] count_second;
  logic        count_clk;

  csvp_clock_gate u_count_gate (
    .clk(clk),
    .enable(round_valid || reset),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= round_valid;
    end
  end

  always_ff @(posedge count_clk) begin
    count_first_push <= round_first_push;
    count_second_push <= round_second_push;
    count_first_file <= round_first_file;
    count_second_file <= round_second_file;
    count_file_open <= round_file_open;
    count_open_quote <= round_open_quote;
    count_config <= round_config;
    count_first <= first_count;
    count_second <= second_count;
  end

  // Rejected configuration
  // The decode's verdict is ready when the beat's round leaves the count
  // register, ahead of any later word.
  logic rejected;

  always_ff @(posedge clk) begin
    if (reset) begin
      rejected <= 1'b0;
    end else if (count_valid && count_config && config_reject) begin
      rejected <= 1'b1;
    end else if (count_valid && count_first_push) begin
      rejected <= 1'b0;
    end
  end

  // Status words
  logic [WORD_BITS-1:0] first_next;
  logic [WORD_BITS-1:0] second_next;

  function automatic logic [WORD_BITS-1:0] status(input logic [15:0] count, input logic file,
                                                  input logic partial, input logic quoted,
                                                  input logic [15:0] expected);
    logic [WORD_BITS-1:0] word;
    word = '0;
    if (!file || partial) begin
      word[15:0] = count;
      word[STATUS_MISMATCH_BIT] = expected != '0 && count != expected;
      word[STATUS_OVERFLOW_BIT] = count > 16'(COLUMNS);
    end
    word[STATUS_OPEN_QUOTE_BIT] = file && partial && quoted;
    word[STATUS_END_OF_FILE_BIT] = file;
    return word;
  endfunction

  always_comb begin
    first_next = status(count_first, count_first_file, count_file_open, count_open_quote, expected_count);
    first_next[STATUS_REJECTED_BIT] = rejected;
    second_next = status(count_second, count_second_file, count_file_open, count_open_quote, expected_count);
  end

  // Word register
  logic word_clk;

  csvp_clock_gate u_word_gate (
    .clk(clk),
    .enable(count_valid || reset),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      push_first <= 1'b0;
      push_second <= 1'b0;
    end else begin
      push_first <= count_valid && count_first_push;
      push_second <= count_valid && count_second_push;
    end
  end

  always_ff @(posedge word_clk) begin
    first_word <= first_next;
    second_word <= second_next;
  end

  assign round_words = round_valid ? 2'(round_first_push) + 2'(round_second_push) : 2'd0;
  assign busy = round_valid || count_valid || push_first || push_second;

endmodule
