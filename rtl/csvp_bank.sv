// Column bank. Each slot's engine column is matched to a local buffer on the
// way into the two-entry skid, together with per-quad byte counts that B1
// turns into ranks. The packers append the bytes (B2) and the arbiter grants
// each memory's write port (B3). A pass is held at B2 on a full-word conflict,
// a packer that would overflow, or a file end with the file-end queue full,
// and the skid's stall then rises. The drain sends 64-byte blocks and file
// tails from the memories to the column stream.
module csvp_bank
  import csvp_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                           scan_out,

  input  logic                                 bank_in_valid,
  input  logic [SLOTS*8-1:0]                   bank_in_byte,
  input  logic [SLOTS*COLUMN_BITS-1:0]         bank_in_column,
  input  logic [SLOTS-1:0]                     bank_in_slot_valid,
  input  logic                                 bank_in_last,
  output logic                                 bank_stall,
  output logic                                 bank_idle,

  input  logic [COLS_PER_BANK*COLUMN_BITS-1:0] cfg_columns,

  output logic [127:0]                         m_axis_col_tdata,
  output logic [COLUMN_BITS-1:0]               m_axis_col_tdest,
  output logic [15:0]                          m_axis_col_tkeep,
  output logic                                 m_axis_col_tlast,
  output logic                                 m_axis_col_tuser,
  output logic                                 m_axis_col_tvalid,
  input  logic                                 m_axis_col_tready
);

  localparam int INDEX_BITS = $clog2(BUFFER_WORDS);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int TOGGLE_BITS = $clog2(GROUP_SIZE);
  localparam int QUADS = SLOTS / 4;
  localparam int SKID_BITS = SLOTS * 8 + SLOTS * LOCAL_BITS + SLOTS * 2 + QUADS * COLS_PER_BANK * 3 + SLOTS + 1;
  localparam int ENTRY_BITS = 2;
  localparam int META_BITS = COLUMN_BITS + 16 + 2;

  logic reset;

  // B1
  logic [SLOTS-1:0]                 in_hit;
  logic [SLOTS*LOCAL_BITS-1:0]      in_local;
  logic [SLOTS*2-1:0]               in_quad_rank;
  logic [QUADS*COLS_PER_BANK*3-1:0] in_quad_count;
  logic                             skid_valid;
  logic [SKID_BITS-1:0]             skid_data;
  logic [SLOTS*8-1:0]               skid_byte;
  logic [SLOTS*LOCAL_BITS-1:0]      skid_local;
  logic [SLOTS*2-1:0]               skid_quad_rank;
  logic [QUADS*COLS_PER_BANK*3-1:0] skid_quad_count;
  logic [SLOTS-1:0]                 skid_hit;
  logic                             skid_last;
  logic [SLOTS*3-1:0]               skid_rank;
  logic [COLS_PER_BANK*4-1:0]       skid_count;

  // B2
  logic                             pass_clk;
  logic                             pass_valid;
  logic                             pass_last;
  logic [SLOTS*8-1:0]               pass_byte;
  logic [SLOTS-1:0]                 pass_hit;
  logic [SLOTS*LOCAL_BITS-1:0]      pass_local;
  logic [SLOTS*3-1:0]               pass_rank;
  logic [COLS_PER_BANK*4-1:0]       pass_count;
  logic                             hold;
  logic                             take;

  // Packers
  logic [COLS_PER_BANK-1:0]              full_want;
  logic [COLS_PER_BANK-1:0]              partial_want;
  logic [COLS_PER_BANK-1:0]              grant;
  logic [COLS_PER_BANK-1:0]              would_overflow;
  logic [COLS_PER_BANK-1:0]              packer_empty;
  logic [63:0]                           word_data [COLS_PER_BANK];
  logic [7:0]                            word_mask [COLS_PER_BANK];
  logic [COLS_PER_BANK*POINTER_BITS-1:0] write_pointer;
  logic [COLS_PER_BANK*POINTER_BITS-1:0] free_pointer;
  logic [COLS_PER_BANK*POINTER_BITS-1:0] end_pointer;
  logic [COLS_PER_BANK*3-1:0]            end_bytes;

  // B3
  logic [GROUPS*TOGGLE_BITS-1:0] toggle;
  logic [GROUPS*TOGGLE_BITS-1:0] toggle_next;
  logic                          conflict;
  logic [GROUPS-1:0]             group_grant;
  logic [6:0]                    group_address [GROUPS];
  logic [63:0]                   group_data [GROUPS];
  logic [7:0]                    group_mask [GROUPS];
  logic [GROUPS-1:0]             write_clk;
  logic [GROUPS-1:0]             write_enable;
  logic [6:0]                    write_address [GROUPS];
  logic [63:0]                   write_data [GROUPS];
  logic [7:0]                    write_mask [GROUPS];

  // Queue and drain
  logic                                  queue_full;
  logic                                  queue_pop;
  logic                                  head_valid;
  logic [COLS_PER_BANK*POINTER_BITS-1:0] head_pointer;
  logic [COLS_PER_BANK*3-1:0]            head_bytes;
  logic [GROUPS-1:0]                     read_enable;
  logic [GROUPS*7-1:0]                   read_address;
  logic [GROUPS*64-1:0]                  read_data;
  logic                                  drain_idle;

  // Beat queue
  logic                  space;
  logic [ENTRY_BITS-1:0] next_entry;
  logic                  allocate;
  logic                  low_valid;
  logic [ENTRY_BITS-1:0] low_entry;
  logic [63:0]           low_data;
  logic [META_BITS-1:0]  low_meta;
  logic                  high_valid;
  logic [ENTRY_BITS-1:0] high_entry;
  logic [63:0]           high_data;
  logic                  output_idle;

  assign scan_out = '0;

  // Partition-edge reset
  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // B1 match, skid and rank
  csvp_bank_match u_match (
    .slot_column(bank_in_column),
    .slot_valid(bank_in_slot_valid),
    .cfg_columns(cfg_columns),
    .slot_hit(in_hit),
    .slot_local(in_local),
    .slot_quad_rank(in_quad_rank),
    .quad_count(in_quad_count)
  );

  csvp_skid #(
    .WIDTH(SKID_BITS)
  ) u_skid (
    .clk(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .in_valid(bank_in_valid),
    .in_data({bank_in_last, in_hit, in_quad_count, in_quad_rank, in_local, bank_in_byte}),
    .stall(bank_stall),
    .out_valid(skid_valid),
    .out_data(skid_data),
    .out_ready(!hold)
  );

  assign {skid_last, skid_hit, skid_quad_count, skid_quad_rank, skid_local, skid_byte} = skid_data;

  csvp_bank_rank u_rank (
    .slot_local(skid_local),
    .slot_quad_rank(skid_quad_rank),
    .quad_count(skid_quad_count),
    .slot_rank(skid_rank),
    .buffer_count(skid_count)
  );

  // B2 pass register
  csvp_clock_gate u_pass_gate (
    .clk(core_clk),
    .enable(reset || !hold),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (reset) pass_valid <= 1'b0;
    else pass_valid <= skid_valid;
  end

  always_ff @(posedge pass_clk) begin
    pass_last <= skid_last;
    pass_byte <= skid_byte;
    pass_hit <= skid_hit;
    pass_local <= skid_local;
    pass_rank <= skid_rank;
    pass_count <= skid_count;
  end

  assign hold = conflict || would_overflow != '0 || (pass_valid && pass_last && queue_full);
  assign take = pass_valid && !hold;

  // B2 packers
  for (genvar i = 0; i < COLS_PER_BANK; i++) begin : g_packer
    csvp_bank_packer #(
      .BUFFER(i)
    ) u_packer (
      .clk(core_clk),
      .reset(reset),
      .test_enable(scan_en),
      .pass_valid(pass_valid),
      .pass_last(pass_last),
      .pass_byte(pass_byte),
      .pass_hit(pass_hit),
      .pass_local(pass_local),
      .pass_rank(pass_rank),
      .pass_count(pass_count[4*i +: 4]),
      .take(take),
      .full_want(full_want[i]),
      .partial_want(partial_want[i]),
      .grant(grant[i]),
      .would_overflow(would_overflow[i]),
      .word_data(word_data[i]),
      .word_mask(word_mask[i]),
      .free_pointer(free_pointer[POINTER_BITS*i +: POINTER_BITS]),
      .write_pointer(write_pointer[POINTER_BITS*i +: POINTER_BITS]),
      .end_pointer(end_pointer[POINTER_BITS*i +: POINTER_BITS]),
      .end_bytes(end_bytes[3*i +: 3]),
      .empty(packer_empty[i])
    );
  end

  // B3 arbiter
  csvp_bank_write_arbiter u_write_arbiter (
    .full_want(full_want),
    .partial_want(partial_want),
    .toggle(toggle),
    .toggle_next(toggle_next),
    .grant(grant),
    .conflict(conflict)
  );

  always_ff @(posedge core_clk) begin
    if (reset) toggle <= '0;
    else toggle <= toggle_next;
  end

  // B3 write registers
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_grant[g] = 1'b0;
      group_address[g] = '0;
      group_data[g] = '0;
      group_mask[g] = '0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        if (g + GROUPS * m < COLS_PER_BANK && grant[g + GROUPS * m]) begin
          group_grant[g] = 1'b1;
          group_address[g] = group_address[g]
                           | (7'(BUFFER_WORDS * m) + 7'(write_pointer[POINTER_BITS*(g + GROUPS*m) +: INDEX_BITS]));
          group_data[g] = group_data[g] | word_data[g + GROUPS * m];
          group_mask[g] = group_mask[g] | word_mask[g + GROUPS * m];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) write_enable <= '0;
    else write_enable <= group_grant;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_memory
    csvp_clock_gate u_write_gate (
      .clk(core_clk),
      .enable(reset || group_grant[g]),
      .test_enable(scan_en),
      .gated_clk(write_clk[g])
    );

    logic [6:0]  address;
    logic [63:0] data;
    logic [7:0]  mask;

    always_ff @(posedge write_clk[g]) begin
      address <= group_address[g];
      data <= group_data[g];
      mask <= group_mask[g];
    end

    assign write_address[g] = address;
    assign write_data[g] = data;
    assign write_mask[g] = mask;

    // W
    csvp_sram_128x64 u_sram (
      .clk(core_clk),
      .write_enable(write_enable[g]),
      .write_address(write_address[g]),
      .write_data(write_data[g]),
      .write_byte_mask(write_mask[g]),
      .read_enable(read_enable[g]),
      .read_address(read_address[7*g +: 7]),
      .read_data(read_data[64*g +: 64])
    );
  end

  // File ends
  csvp_bank_file_end_queue u_file_end_queue (
    .clk(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .offer(pass_valid && pass_last),
    .push(take && pass_last),
    .push_pointer(end_pointer),
    .push_bytes(end_bytes),
    .full(queue_full),
    .pop(queue_pop),
    .head_valid(head_valid),
    .head_pointer(head_pointer),
    .head_bytes(head_bytes)
  );

  // Drain
  csvp_bank_drain u_drain (
    .clk(core_clk),
    .reset(reset),
    .write_pointer(write_pointer),
    .free_pointer(free_pointer),
    .end_valid(head_valid),
    .end_pointer(head_pointer),
    .end_bytes(head_bytes),
    .end_pop(queue_pop),
    .cfg_columns(cfg_columns),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .space(space),
    .next_entry(next_entry),
    .allocate(allocate),
    .low_valid(low_valid),
    .low_entry(low_entry),
    .low_data(low_data),
    .low_meta(low_meta),
    .high_valid(high_valid),
    .high_entry(high_entry),
    .high_data(high_data),
    .idle(drain_idle)
  );

  csvp_bank_output u_output (
    .clk(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .allocate(allocate),
    .space(space),
    .next_entry(next_entry),
    .low_valid(low_valid),
    .low_entry(low_entry),
    .low_data(low_data),
    .low_meta(low_meta),
    .high_valid(high_valid),
    .high_entry(high_entry),
    .high_data(high_data),
    .m_axis_col_tdata(m_axis_col_tdata),
    .m_axis_col_tdest(m_axis_col_tdest),
    .m_axis_col_tkeep(m_axis_col_tkeep),
    .m_axis_col_tlast(m_axis_col_tlast),
    .m_axis_col_tuser(m_axis_col_tuser),
    .m_axis_col_tvalid(m_axis_col_tvalid),
    .m_axis_col_tready(m_axis_col_tready),
    .idle(output_idle)
  );

  // Idle
  // The internal state is registered first and bank_in_valid joins it at the
  // last gate, because the input arrives late. The extra register needs the
  // previous cycle's bank_in_valid too, so that a pass still in the skid is
  // never reported idle.
  logic state_idle;
  logic in_valid_seen;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state_idle <= 1'b0;
      in_valid_seen <= 1'b0;
      bank_idle <= 1'b0;
    end else begin
      state_idle <= !skid_valid
                 && !pass_valid
                 && packer_empty == '1
                 && write_enable == '0
                 && drain_idle
                 && !head_valid
                 && output_idle;
      in_valid_seen <= bank_in_valid;
      bank_idle <= state_idle && !in_valid_seen && !bank_in_valid;
    end
  end

endmodule
