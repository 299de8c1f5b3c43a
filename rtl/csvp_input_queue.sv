// Input register and the 64-beat queue between in_clk and core_clk. Beat
// data sits in four two-clock register files and the sideband (tkeep, tuser,
// tlast) in flops written on in_clk. The pointers cross in Gray code, and a
// sideband word is read only below the synchronized write pointer, so it is
// stable when the core side samples it. The read side is stage F0: it issues
// the read and registers the sideband beside the macros' own output register.
module csvp_input_queue
  import csvp_pkg::*;
(
  input  logic                 in_clk,
  input  logic                 in_reset,
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic [8*LANES-1:0]   s_axis_tdata,
  input  logic [LANES-1:0]     s_axis_tkeep,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  input  logic                 fetch_enable,
  output logic                 fetch_valid,
  output logic [8*LANES-1:0]   fetch_data,
  output logic [LANES-1:0]     fetch_keep,
  output logic                 fetch_user,
  output logic                 fetch_last
);

  localparam int ADDRESS_BITS = 6;
  localparam int ENTRIES = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int MACROS = 8 * LANES / 64;
  localparam int SIDEBAND_BITS = LANES + 2;

  // Input register
  logic                 accept;
  logic                 beat_valid;
  logic [8*LANES-1:0]   beat_data;
  logic [LANES-1:0]     beat_keep;
  logic                 beat_user;
  logic                 beat_last;
  logic                 beat_clk;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge in_clk) begin
    if (in_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  csvp_clock_gate u_beat_gate (
    .clk(in_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  // Write pointer
  // The binary and Gray top bits are equal, so only the Gray register holds
  // it. Synthesis would merge two such flops and put the binary one on the
  // crossing.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;

  assign write_pointer = {write_pointer_gray[POINTER_BITS-1], write_address};
  assign write_pointer_next = write_pointer + POINTER_BITS'(beat_valid);

  always_ff @(posedge in_clk) begin
    if (in_reset) begin
      write_address <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_address <= write_pointer_next[ADDRESS_BITS-1:0];
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Read pointer into in_clk
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_sync;

  csvp_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(in_clk),
    .async_in(read_pointer_gray),
    .sync_out(read_pointer_gray_sync)
  );

  always_comb begin
    read_pointer_sync[POINTER_BITS-1] = read_pointer_gray_sync[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_sync[bit_index] = read_pointer_sync[bit_index+1] ^ read_pointer_gray_sync[bit_index];
    end
  end

  // Ready for one more beat
  // The beat in the input register and the one accepted now both count as
  // written, so the queue never takes more than it can hold.
  logic [POINTER_BITS-1:0] fill;
  logic [POINTER_BITS:0]   committed;

  assign fill = write_pointer - read_pointer_sync;
  assign committed = (POINTER_BITS+1)'(fill) + (POINTER_BITS+1)'(beat_valid) + (POINTER_BITS+1)'(accept);

  always_ff @(posedge in_clk) begin
    if (in_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= committed < (POINTER_BITS+1)'(ENTRIES);
    end
  end

  // Sideband entries
  logic [SIDEBAND_BITS-1:0] sideband_words [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_sideband
    logic                     entry_clk;
    logic [SIDEBAND_BITS-1:0] entry_word;

    csvp_clock_gate u_entry_gate (
      .clk(in_clk),
      .enable(beat_valid && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {beat_last, beat_user, beat_keep};
    end

    assign sideband_words[entry] = entry_word;
  end

  // Write pointer into core_clk
  logic [POINTER_BITS-1:0] write_pointer_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    empty;
  logic                    read_issue;

  csvp_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_gray_sync)
  );

  assign empty = read_pointer_gray == write_pointer_gray_sync;
  assign read_issue = fetch_enable && !empty;
  assign read_pointer = {read_pointer_gray[POINTER_BITS-1], read_address};
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_address <= '0;
      read_pointer_gray <= '0;
    end else if (read_issue) begin
      read_address <= read_pointer_next[ADDRESS_BITS-1:0];
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Beat data
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    csvp_sram_64x64 u_sram (
      .read_clk(core_clk),
      .read_enable(read_issue),
      .read_address(read_pointer[ADDRESS_BITS-1:0]),
      .read_data(fetch_data[64*macro +: 64]),
      .write_clk(in_clk),
      .write_enable(beat_valid),
      .write_address(write_pointer[ADDRESS_BITS-1:0]),
      .write_data(beat_data[64*macro +: 64]),
      .write_mask('1)
    );
  end

  // F0 sideband register
  logic fetch_clk;

  csvp_clock_gate u_fetch_gate (
    .clk(core_clk),
    .enable(fetch_enable || core_reset),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= !empty;
    end
    {fetch_last, fetch_user, fetch_keep} <= sideband_words[read_pointer[ADDRESS_BITS-1:0]];
  end

endmodule
