// Local buffer of each slot, with rank and byte counts within each quad of slots
module csvp_bank_match
  import csvp_pkg::*;
#(
  localparam int QUADS = SLOTS / 4
) (
  input  logic [SLOTS*COLUMN_BITS-1:0]         slot_column,
  input  logic [SLOTS-1:0]                     slot_valid,
  input  logic [COLS_PER_BANK*COLUMN_BITS-1:0] cfg_columns,
  output logic [SLOTS-1:0]                     slot_hit,
  output logic [SLOTS*LOCAL_BITS-1:0]          slot_local,
  output logic [SLOTS*2-1:0]                   slot_quad_rank,
  output logic [QUADS*COLS_PER_BANK*3-1:0]     quad_count
);

  logic [SLOTS-1:0] match [COLS_PER_BANK];

  // Engine column against the bank's list
  always_comb begin
    slot_hit = '0;
    slot_local = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < COLS_PER_BANK; i++) begin
        match[i][s] = slot_valid[s]
                   && slot_column[COLUMN_BITS*s +: COLUMN_BITS] == cfg_columns[COLUMN_BITS*i +: COLUMN_BITS];
        if (match[i][s]) begin
          slot_hit[s] = 1'b1;
          slot_local[LOCAL_BITS*s +: LOCAL_BITS] = slot_local[LOCAL_BITS*s +: LOCAL_BITS] | LOCAL_BITS'(i);
        end
      end
    end
  end

  // Earlier slots of the same column in the quad
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_quad_rank[2*s +: 2] = '0;
      for (int t = s - s % 4; t < s; t++) begin
        if (slot_valid[t] && slot_column[COLUMN_BITS*t +: COLUMN_BITS] == slot_column[COLUMN_BITS*s +: COLUMN_BITS]) begin
          slot_quad_rank[2*s +: 2] = slot_quad_rank[2*s +: 2] + 2'd1;
        end
      end
    end
  end

  // Bytes of each buffer in each quad
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      for (int i = 0; i < COLS_PER_BANK; i++) begin
        quad_count[3*(COLS_PER_BANK*q + i) +: 3] = 3'(match[i][4*q]) + 3'(match[i][4*q + 1])
                                                + 3'(match[i][4*q + 2]) + 3'(match[i][4*q + 3]);
      end
    end
  end

endmodule
