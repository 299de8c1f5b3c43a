// Status queue of 16 words with a registered output. The checker pushes up
// to two words a cycle, some cycles after X2 starts their round, so the queue
// counts words from the checker's round register on. The round register and
// the round that X2 starts as nearly_full is seen can still add two words
// each, so nearly_full rises when fewer than four entries are unclaimed.
module csvp_status_queue
  import csvp_pkg::*;
#(
  localparam int ENTRIES = 16,
  localparam int POINTER_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = POINTER_BITS + 1,
  localparam int WORD_BITS = STATUS_REJECTED_BIT + 1
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [1:0]           round_words,
  input  logic                 push_first,
  input  logic                 push_second,
  input  logic [WORD_BITS-1:0] first_word,
  input  logic [WORD_BITS-1:0] second_word,
  output logic                 nearly_full,

  output logic                 out_valid,
  output logic [31:0]          out_data,
  input  logic                 out_ready
);

  logic [ENTRIES-1:0][WORD_BITS-1:0] entry;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             count;
  logic [COUNT_BITS-1:0]             claimed;
  logic [COUNT_BITS-1:0]             claimed_next;
  logic [COUNT_BITS-1:0]             claimed_kept;
  logic [COUNT_BITS-1:0]             claimed_read;
  logic                              read;

  // Both counts are formed ahead of read, which comes late from the port's
  // tready.
  assign read = count != '0 && (!out_valid || out_ready);
  assign claimed_kept = claimed + COUNT_BITS'(round_words);
  assign claimed_read = claimed_kept - 1'b1;
  assign claimed_next = read ? claimed_read : claimed_kept;

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      claimed <= '0;
      nearly_full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_first) + POINTER_BITS'(push_second);
      read_pointer <= read_pointer + POINTER_BITS'(read);
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(read);
      claimed <= claimed_next;
      nearly_full <= read ? claimed_read > COUNT_BITS'(ENTRIES - 4) : claimed_kept > COUNT_BITS'(ENTRIES - 4);
      if (read) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (push_first && write_pointer == POINTER_BITS'(index)) begin
        entry[index] <= first_word;
      end else if (push_second && write_pointer + 1'b1 == POINTER_BITS'(index)) begin
        entry[index] <= second_word;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (read) begin
      out_data <= 32'(entry[read_pointer]);
    end
  end

endmodule
