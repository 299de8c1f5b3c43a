// File-end queue, holding the end position of every local buffer for up to 4 files
module csvp_bank_file_end_queue
  import csvp_pkg::*;
#(
  localparam int POINTER_BITS = $clog2(BUFFER_WORDS) + 1,
  localparam int DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,

  input  logic                                  offer,
  input  logic                                  push,
  input  logic [COLS_PER_BANK*POINTER_BITS-1:0] push_pointer,
  input  logic [COLS_PER_BANK*3-1:0]            push_bytes,
  output logic                                  full,

  input  logic                                  pop,
  output logic                                  head_valid,
  output logic [COLS_PER_BANK*POINTER_BITS-1:0] head_pointer,
  output logic [COLS_PER_BANK*3-1:0]            head_bytes
);

  logic [COLS_PER_BANK*POINTER_BITS-1:0] entry_pointer [DEPTH];
  logic [COLS_PER_BANK*3-1:0]            entry_bytes [DEPTH];
  logic [DEPTH-1:0]                      entry_clk;
  logic [2:0]                            write_index;
  logic [2:0]                            read_index;

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (push) write_index <= write_index + 3'd1;
      if (pop) read_index <= read_index + 3'd1;
    end
  end

  assign head_valid = write_index != read_index;
  assign full = write_index == {~read_index[2], read_index[1:0]};

  // Entries. The next free entry is written whenever a file end is offered,
  // held or not, so that the bank's hold reaches only the write index.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    csvp_clock_gate u_gate (
      .clk(clk),
      .enable(reset || (offer && !full && write_index[1:0] == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk[e])
    );

    logic [COLS_PER_BANK*POINTER_BITS-1:0] pointer;
    logic [COLS_PER_BANK*3-1:0]            bytes;

    always_ff @(posedge entry_clk[e]) begin
      pointer <= push_pointer;
      bytes <= push_bytes;
    end

    assign entry_pointer[e] = pointer;
    assign entry_bytes[e] = bytes;
  end

  assign head_pointer = entry_pointer[read_index[1:0]];
  assign head_bytes = entry_bytes[read_index[1:0]];

endmodule
