// Drain scheduler. Two lanes read 128-bit beats as two words from two
// different memories, lane 0 starting its beats on even cycles and lane 1 on
// odd ones, so their beats interleave at one a cycle. A column is ready with
// a block once 64 bytes of its current file are written, or with its tail once
// its file end heads the queue. A lane chooses in the cycle of its last read,
// which keeps back-to-back jobs free of gaps: a ready column that holds two or
// more whole blocks goes first, and among the columns so chosen the lane takes
// the next one after the column taken last, in cyclic order. A column that
// gains 8 bytes a chunk thus keeps its memory read in every cycle.
module csvp_bank_drain
  import csvp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(BUFFER_WORDS),
  localparam int POINTER_BITS = INDEX_BITS + 1,
  localparam int ENTRY_BITS = 2,
  localparam int META_BITS = COLUMN_BITS + 16 + 2
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic [COLS_PER_BANK*POINTER_BITS-1:0] write_pointer,
  output logic [COLS_PER_BANK*POINTER_BITS-1:0] free_pointer,

  input  logic                                  end_valid,
  input  logic [COLS_PER_BANK*POINTER_BITS-1:0] end_pointer,
  input  logic [COLS_PER_BANK*3-1:0]            end_bytes,
  output logic                                  end_pop,

  input  logic [COLS_PER_BANK*COLUMN_BITS-1:0]  cfg_columns,

  output logic [GROUPS-1:0]                     read_enable,
  output logic [GROUPS*7-1:0]                   read_address,
  input  logic [GROUPS*64-1:0]                  read_data,

  input  logic                                  space,
  input  logic [ENTRY_BITS-1:0]                 next_entry,
  output logic                                  allocate,
  output logic                                  low_valid,
  output logic [ENTRY_BITS-1:0]                 low_entry,
  output logic [63:0]                           low_data,
  output logic [META_BITS-1:0]                  low_meta,
  output logic                                  high_valid,
  output logic [ENTRY_BITS-1:0]                 high_entry,
  output logic [63:0]                           high_data,

  output logic                                  idle
);

  localparam int DRAIN_LANES = 2;
  localparam int MEMORY_BITS = $clog2(GROUPS);

  // Column state
  logic [POINTER_BITS-1:0] committed [COLS_PER_BANK];
  logic [POINTER_BITS-1:0] read_pointer [COLS_PER_BANK];
  logic [POINTER_BITS-1:0] free [COLS_PER_BANK];
  logic [COLS_PER_BANK-1:0] done;
  logic [COLS_PER_BANK-1:0] ready;
  logic [COLS_PER_BANK-1:0] ready_tail;
  logic [COLS_PER_BANK-1:0] ready_more;
  logic [5:0]               remainder [COLS_PER_BANK];
  logic [2:0]               job_beats [COLS_PER_BANK];
  logic [POINTER_BITS-1:0]  block_next [COLS_PER_BANK];
  logic [COLS_PER_BANK-1:0] busy;
  logic [COLS_PER_BANK-1:0] caught_up;

  logic [INDEX_BITS:0]      stored [COLS_PER_BANK];
  logic [INDEX_BITS:0]      remaining [COLS_PER_BANK];
  logic [COLS_PER_BANK-1:0] padded;
  logic [COLS_PER_BANK-1:0] whole_block;
  logic [COLS_PER_BANK-1:0] whole_second;
  logic [COLS_PER_BANK-1:0] block_now;
  logic [COLS_PER_BANK-1:0] more_now;
  logic [COLS_PER_BANK-1:0] tail_now;
  logic [5:0]               remainder_now [COLS_PER_BANK];
  logic [POINTER_BITS-1:0]  block_end [COLS_PER_BANK];

  // Lane state
  logic [DRAIN_LANES-1:0]        lane_busy;
  logic [DRAIN_LANES-1:0]        lane_second;
  logic [DRAIN_LANES-1:0]        lane_tail;
  logic [LOCAL_BITS-1:0]         lane_column [DRAIN_LANES];
  logic [INDEX_BITS-1:0]         lane_index [DRAIN_LANES];
  logic [2:0]                    lane_beats [DRAIN_LANES];
  logic [5:0]                    lane_remainder [DRAIN_LANES];
  logic [ENTRY_BITS-1:0]         lane_entry [DRAIN_LANES];
  logic [MEMORY_BITS-1:0]        lane_memory [DRAIN_LANES];
  logic [6:0]                    lane_address [DRAIN_LANES];
  logic [DRAIN_LANES-1:0]        lane_first_read;
  logic [DRAIN_LANES-1:0]        lane_second_read;
  logic [DRAIN_LANES-1:0]        lane_decide;
  logic [META_BITS-1:0]          lane_meta [DRAIN_LANES];
  logic                          phase;

  // Read pipeline
  logic [DRAIN_LANES-1:0]        fetch_valid;
  logic [DRAIN_LANES-1:0]        fetch_second;
  logic [MEMORY_BITS-1:0]        fetch_memory [DRAIN_LANES];
  logic [ENTRY_BITS-1:0]         fetch_entry [DRAIN_LANES];
  logic [META_BITS-1:0]          fetch_meta [DRAIN_LANES];
  logic [63:0]                   fetch_data [DRAIN_LANES];

  // Choice
  logic [COLS_PER_BANK-1:0]      eligible [DRAIN_LANES];
  logic [COLS_PER_BANK-1:0] candidates;
  logic [COLS_PER_BANK-1:0] first_choice;
  logic [COLS_PER_BANK-1:0] choice;
  logic [COLS_PER_BANK-1:0] after_last;
  logic [COLS_PER_BANK-1:0] upper;
  logic [COLS_PER_BANK-1:0] pick_mask;
  logic [COLS_PER_BANK-1:0] pick;
  logic [LOCAL_BITS-1:0]    pick_column;
  logic                     chooser;
  logic                     assign_job;
  logic                     pick_tail;
  logic [INDEX_BITS-1:0]    pick_index;
  logic [2:0]               pick_beats;
  logic [5:0]               pick_remainder;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic [3:0] step);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, pointer[INDEX_BITS-1:0]} + (INDEX_BITS+1)'(step);
    if (sum >= (INDEX_BITS+1)'(BUFFER_WORDS)) begin
      sum = sum - (INDEX_BITS+1)'(BUFFER_WORDS);
      return {~pointer[INDEX_BITS], sum[INDEX_BITS-1:0]};
    end
    return {pointer[INDEX_BITS], sum[INDEX_BITS-1:0]};
  endfunction

  function automatic logic [INDEX_BITS:0] distance(logic [POINTER_BITS-1:0] to, logic [POINTER_BITS-1:0] from);
    logic [INDEX_BITS:0] to_index;
    to_index = {1'b0, to[INDEX_BITS-1:0]};
    if (to[INDEX_BITS] != from[INDEX_BITS]) to_index = to_index + (INDEX_BITS+1)'(BUFFER_WORDS);
    return to_index - {1'b0, from[INDEX_BITS-1:0]};
  endfunction

  function automatic logic [15:0] tail_keep(logic [5:0] bytes);
    if (bytes == 6'd0) return '0;
    if (bytes[3:0] == 4'd0) return '1;
    return (16'd1 << bytes[3:0]) - 16'd1;
  endfunction

  function automatic logic [2:0] tail_beats(logic [INDEX_BITS:0] words);
    if (words == '0) return 3'd1;
    return 3'((words[3:0] + 4'd1) >> 1);
  endfunction

  // Readiness of each column. A column that has sent its tail waits until the
  // file end leaves the queue before it starts blocks of the next file.
  always_comb begin
    for (int c = 0; c < COLS_PER_BANK; c++) begin
      stored[c] = distance(committed[c], read_pointer[c]);
      remaining[c] = distance(end_pointer[POINTER_BITS*c +: POINTER_BITS], read_pointer[c]);
      padded[c] = end_bytes[3*c +: 3] != 3'd0;
      whole_block[c] = remaining[c] > (INDEX_BITS+1)'(8) || (remaining[c] == (INDEX_BITS+1)'(8) && !padded[c]);
      whole_second[c] = remaining[c] > (INDEX_BITS+1)'(16) || (remaining[c] == (INDEX_BITS+1)'(16) && !padded[c]);
      remainder_now[c] = {3'(remaining[c] - (INDEX_BITS+1)'(padded[c])), padded[c] ? end_bytes[3*c +: 3] : 3'd0};
      if (!end_valid) begin
        block_now[c] = stored[c] >= (INDEX_BITS+1)'(8);
        more_now[c] = stored[c] >= (INDEX_BITS+1)'(16);
        tail_now[c] = 1'b0;
      end else if (!done[c]) begin
        block_now[c] = whole_block[c] && stored[c] >= (INDEX_BITS+1)'(8);
        more_now[c] = whole_second[c] && stored[c] >= (INDEX_BITS+1)'(16);
        tail_now[c] = !whole_block[c] && stored[c] >= remaining[c];
      end else begin
        block_now[c] = 1'b0;
        more_now[c] = 1'b0;
        tail_now[c] = 1'b0;
      end
      block_end[c] = advance(read_pointer[c], 4'd8);
      caught_up[c] = read_pointer[c] == committed[c];
      free_pointer[POINTER_BITS*c +: POINTER_BITS] = free[c];
    end
  end

  always_comb begin
    busy = '0;
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      if (lane_busy[lane]) busy[lane_column[lane]] = 1'b1;
    end
  end

  // Lane reads
  always_comb begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      lane_memory[lane] = lane_column[lane][MEMORY_BITS-1:0];
      lane_address[lane] = 7'(BUFFER_WORDS * (int'(lane_column[lane]) / GROUPS)) + 7'(lane_index[lane]);
      lane_first_read[lane] = lane_busy[lane] && !lane_second[lane] && phase == lane[0] && space;
      lane_second_read[lane] = lane_busy[lane] && lane_second[lane] && phase != lane[0];
      lane_decide[lane] = phase != lane[0]
                       && (!lane_busy[lane] || (lane_second[lane] && lane_beats[lane] == 3'd1));
      lane_meta[lane] = {cfg_columns[COLUMN_BITS*lane_column[lane] +: COLUMN_BITS],
                         (lane_tail[lane] && lane_beats[lane] == 3'd1) ? tail_keep(lane_remainder[lane]) : 16'hffff,
                         lane_beats[lane] == 3'd1,
                         lane_tail[lane] && lane_beats[lane] == 3'd1};
    end
  end

  assign allocate = |lane_first_read;

  // Read ports. We loop over the memories so that every part select has a
  // constant base, because Yosys turns a variable base on the left into a
  // shift by a negative amount that Verilator reads as out of range.
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int lane = 0; lane < DRAIN_LANES; lane++) begin
        if ((lane_first_read[lane] || lane_second_read[lane]) && lane_memory[lane] == MEMORY_BITS'(g)) begin
          read_enable[g] = 1'b1;
          read_address[7*g +: 7] = lane_address[lane];
        end
      end
    end
  end

  // Choice among ready columns outside the other lane's memory: those with a
  // second whole block first, then the next after the column taken last
  always_comb begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      for (int c = 0; c < COLS_PER_BANK; c++) begin
        eligible[lane][c] = ready[c]
                         && !(lane_busy[1 - lane] && lane_memory[1 - lane] == MEMORY_BITS'(c % GROUPS));
      end
    end
    chooser = !phase;
    candidates = phase ? eligible[0] : eligible[1];
    first_choice = candidates & ready_more;
    choice = (first_choice != '0) ? first_choice : candidates;
    upper = choice & after_last;
    pick_mask = (upper != '0) ? upper : choice;
    for (int c = 0; c < COLS_PER_BANK; c++) begin
      pick[c] = pick_mask[c] && (pick_mask & COLS_PER_BANK'((1 << c) - 1)) == '0;
    end
    assign_job = candidates != '0 && lane_decide[chooser];
  end

  always_comb begin
    pick_column = '0;
    pick_tail = 1'b0;
    pick_index = '0;
    pick_beats = '0;
    pick_remainder = '0;
    for (int c = 0; c < COLS_PER_BANK; c++) begin
      if (pick[c]) begin
        pick_column = pick_column | LOCAL_BITS'(c);
        pick_tail = pick_tail | ready_tail[c];
        pick_index = pick_index | read_pointer[c][INDEX_BITS-1:0];
        pick_beats = pick_beats | job_beats[c];
        pick_remainder = pick_remainder | remainder[c];
      end
    end
  end

  assign end_pop = end_valid && done == '1;

  // Column bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < COLS_PER_BANK; c++) begin
        committed[c] <= '0;
        read_pointer[c] <= '0;
        free[c] <= '0;
      end
      done <= '0;
      ready <= '0;
      ready_tail <= '0;
      ready_more <= '0;
      after_last <= '0;
    end else begin
      for (int c = 0; c < COLS_PER_BANK; c++) begin
        committed[c] <= write_pointer[POINTER_BITS*c +: POINTER_BITS];
        ready[c] <= block_now[c] || tail_now[c];
        ready_tail[c] <= tail_now[c];
        ready_more[c] <= more_now[c];
        if (!busy[c] || (assign_job && pick[c])) free[c] <= read_pointer[c];
        if (assign_job && pick[c]) begin
          read_pointer[c] <= ready_tail[c] ? end_pointer[POINTER_BITS*c +: POINTER_BITS] : block_next[c];
          if (ready_tail[c]) done[c] <= 1'b1;
        end
      end
      if (end_pop) done <= '0;
      if (assign_job) begin
        for (int c = 0; c < COLS_PER_BANK; c++) begin
          after_last[c] <= (pick & ((1 << c) - 1)) != '0;
        end
      end
    end
  end

  // Job of each column
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS_PER_BANK; c++) begin
      remainder[c] <= remainder_now[c];
      job_beats[c] <= tail_now[c] ? tail_beats(remaining[c]) : 3'd4;
      block_next[c] <= block_end[c];
    end
  end

  // Lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      lane_busy <= '0;
      lane_second <= '0;
      lane_tail <= '0;
      for (int lane = 0; lane < DRAIN_LANES; lane++) begin
        lane_column[lane] <= '0;
        lane_index[lane] <= '0;
        lane_beats[lane] <= '0;
        lane_remainder[lane] <= '0;
        lane_entry[lane] <= '0;
      end
    end else begin
      phase <= ~phase;
      for (int lane = 0; lane < DRAIN_LANES; lane++) begin
        if (lane_first_read[lane] || lane_second_read[lane]) begin
          lane_index[lane] <= (lane_index[lane] == INDEX_BITS'(BUFFER_WORDS - 1)) ? '0 : lane_index[lane] + 1'b1;
        end
        if (lane_first_read[lane]) begin
          lane_second[lane] <= 1'b1;
          lane_entry[lane] <= next_entry;
        end
        if (lane_second_read[lane]) begin
          lane_second[lane] <= 1'b0;
          lane_beats[lane] <= lane_beats[lane] - 3'd1;
          if (lane_beats[lane] == 3'd1) lane_busy[lane] <= 1'b0;
        end
      end
      if (assign_job) begin
        lane_busy[chooser] <= 1'b1;
        lane_second[chooser] <= 1'b0;
        lane_tail[chooser] <= pick_tail;
        lane_column[chooser] <= pick_column;
        lane_index[chooser] <= pick_index;
        lane_beats[chooser] <= pick_beats;
        lane_remainder[chooser] <= pick_remainder;
      end
    end
  end

  // Read data into the beat queue
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= lane_first_read | lane_second_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      fetch_second[lane] <= lane_second_read[lane];
      fetch_memory[lane] <= lane_memory[lane];
      fetch_entry[lane] <= lane_first_read[lane] ? next_entry : lane_entry[lane];
      if (lane_first_read[lane]) fetch_meta[lane] <= lane_meta[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      fetch_data[lane] = read_data[64*fetch_memory[lane] +: 64];
    end
  end

  always_comb begin
    low_valid = 1'b0;
    low_entry = fetch_entry[0];
    low_data = fetch_data[0];
    low_meta = fetch_meta[0];
    high_valid = 1'b0;
    high_entry = fetch_entry[0];
    high_data = fetch_data[0];
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      if (fetch_valid[lane] && !fetch_second[lane]) begin
        low_valid = 1'b1;
        low_entry = fetch_entry[lane];
        low_data = fetch_data[lane];
        low_meta = fetch_meta[lane];
      end
      if (fetch_valid[lane] && fetch_second[lane]) begin
        high_valid = 1'b1;
        high_entry = fetch_entry[lane];
        high_data = fetch_data[lane];
      end
    end
  end

  assign idle = lane_busy == '0 && fetch_valid == '0 && caught_up == '1;

endmodule
