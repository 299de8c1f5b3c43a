// Packer of one local buffer. Its 16 bytes of staging work as a ring of two
// words: the first word sits at the buffer's write pointer and the second
// follows it, so retiring a word only flips which half comes first. The first
// word asks for the memory port as a full write once it holds 8 bytes, and as
// a partial write under byte mask while it holds bytes not yet written. At a
// file end we round the fill up to a word, so the next file starts afresh.
module csvp_bank_packer
  import csvp_pkg::*;
#(
  parameter int BUFFER = 0,
  localparam int INDEX_BITS = $clog2(BUFFER_WORDS),
  localparam int POINTER_BITS = INDEX_BITS + 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic                        pass_valid,
  input  logic                        pass_last,
  input  logic [SLOTS*8-1:0]          pass_byte,
  input  logic [SLOTS-1:0]            pass_hit,
  input  logic [SLOTS*LOCAL_BITS-1:0] pass_local,
  input  logic [SLOTS*3-1:0]          pass_rank,
  input  logic [3:0]                  pass_count,
  input  logic                        take,

  output logic                        full_want,
  output logic                        partial_want,
  input  logic                        grant,
  output logic                        would_overflow,
  output logic [63:0]                 word_data,
  output logic [7:0]                  word_mask,

  input  logic [POINTER_BITS-1:0]     free_pointer,
  output logic [POINTER_BITS-1:0]     write_pointer,
  output logic [POINTER_BITS-1:0]     end_pointer,
  output logic [2:0]                  end_bytes,
  output logic                        empty
);

  logic [7:0] stage [16];
  logic       half;
  logic [4:0] fill;
  logic [3:0] first_count;
  logic [3:0] second_count;
  logic       first_dirty;

  logic       first_full;
  logic       first_closed;
  logic       blocked;
  logic       retire;
  logic       active;
  logic       gated_clk;

  logic [SLOTS-1:0] mine;
  logic [7:0]       packed_byte [8];
  logic [3:0]       base;
  logic [3:0]       offset [16];
  logic [15:0]      stage_enable;

  logic [4:0] room;
  logic [1:0] end_words;
  logic [4:0] pass_total;
  logic [4:0] pass_room;
  logic [4:0] pass_fill;
  logic [3:0] pass_first;
  logic [3:0] pass_second;
  logic [3:0] pass_third;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic [1:0] step);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, pointer[INDEX_BITS-1:0]} + (INDEX_BITS+1)'(step);
    if (sum >= (INDEX_BITS+1)'(BUFFER_WORDS)) begin
      sum = sum - (INDEX_BITS+1)'(BUFFER_WORDS);
      return {~pointer[INDEX_BITS], sum[INDEX_BITS-1:0]};
    end
    return {pointer[INDEX_BITS], sum[INDEX_BITS-1:0]};
  endfunction

  function automatic logic full_at(logic [POINTER_BITS-1:0] write, logic [POINTER_BITS-1:0] free);
    return write[INDEX_BITS] != free[INDEX_BITS] && write[INDEX_BITS-1:0] == free[INDEX_BITS-1:0];
  endfunction

  function automatic logic [3:0] word_part(logic [4:0] bytes, logic [4:0] start);
    if (bytes <= start) return 4'd0;
    if (bytes >= start + 5'd8) return 4'd8;
    return 4'(bytes - start);
  endfunction

  // Word state
  assign first_full = first_count[3];
  assign first_closed = fill >= 5'd8 && !first_full;
  assign full_want = first_full && !blocked;
  assign partial_want = !first_full && (first_dirty || first_closed) && !blocked;
  assign retire = grant && (first_full || first_closed);
  assign empty = fill == 5'd0;

  // Fill with the pass, chosen late by take and retire. We keep the free
  // room (16 - fill) in its own register so that the overflow test, which
  // feeds the bank's hold, is a single compare.
  assign would_overflow = pass_valid && 5'(pass_count) > room && !retire;

  assign pass_total = fill + 5'(pass_count);
  assign pass_fill = pass_last ? (pass_total + 5'd7) & 5'b11000 : pass_total;
  assign pass_room = pass_last ? (room - 5'(pass_count)) & 5'b11000 : room - 5'(pass_count);
  assign pass_first = fill < 5'd8 ? word_part(pass_total, 5'd0) : first_count;
  assign pass_second = fill == 5'd16 ? second_count : word_part(pass_total, 5'd8);
  assign pass_third = word_part(pass_total, 5'd16);

  // File end position
  assign end_words = 2'((pass_total + 5'd7) >> 3);
  assign end_pointer = advance(write_pointer, end_words);
  assign end_bytes = pass_total[2:0];

  // Own bytes in slot order
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      mine[s] = pass_hit[s] && pass_local[LOCAL_BITS*s +: LOCAL_BITS] == LOCAL_BITS'(BUFFER);
    end
    for (int r = 0; r < 8; r++) begin
      packed_byte[r] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (mine[s] && pass_rank[3*s +: 3] == 3'(r)) packed_byte[r] = packed_byte[r] | pass_byte[8*s +: 8];
      end
    end
  end

  // Placement in the staging ring
  assign base = {fill[3] ^ half, fill[2:0]};

  // A held pass is written into free room anyway, because its bytes land at
  // the same ring positions when it is taken, and a retiring word frees its
  // half in the same edge.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      offset[j] = 4'(j) - base;
      stage_enable[j] = pass_valid && offset[j] < pass_count && (5'(offset[j]) < room || retire);
    end
  end

  // Word to the arbiter
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_data[8*b +: 8] = half ? stage[8 + b] : stage[b];
      word_mask[b] = first_full || 4'(b) < first_count;
    end
  end

  // Clock gate
  assign active = (pass_valid && (pass_count != 4'd0 || pass_last)) || full_want || partial_want;

  csvp_clock_gate u_gate (
    .clk(clk),
    .enable(reset || active),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Control
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      half <= 1'b0;
      fill <= '0;
      room <= 5'd16;
      first_count <= '0;
      second_count <= '0;
      first_dirty <= 1'b0;
      write_pointer <= '0;
    end else if (retire) begin
      half <= ~half;
      fill <= (take ? pass_fill : fill) - 5'd8;
      room <= (take ? pass_room : room) + 5'd8;
      first_count <= take ? pass_second : second_count;
      second_count <= take ? pass_third : 4'd0;
      first_dirty <= (take ? pass_second : second_count) != 4'd0;
      write_pointer <= advance(write_pointer, 2'd1);
    end else begin
      fill <= take ? pass_fill : fill;
      room <= take ? pass_room : room;
      first_count <= take ? pass_first : first_count;
      second_count <= take ? pass_second : second_count;
      first_dirty <= (take && fill < 5'd8 && pass_count != 4'd0) || (first_dirty && !grant);
    end
  end

  // Buffer full. We compare the next write pointer with this cycle's free
  // pointer, so blocked lags the drain by a cycle, which is safe because the
  // free pointer only moves forward. It stays off the clock gate so that a
  // blocked packer with a full word still sees the drain catch up.
  always_ff @(posedge clk) begin
    if (reset) blocked <= 1'b0;
    else blocked <= full_at(retire ? advance(write_pointer, 2'd1) : write_pointer, free_pointer);
  end

  // Staging
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 16; j++) begin
      if (stage_enable[j]) stage[j] <= packed_byte[offset[j][2:0]];
    end
  end

endmodule
