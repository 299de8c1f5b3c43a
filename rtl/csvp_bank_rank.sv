// Rank of each slot among earlier slots of its buffer, and bytes per buffer
module csvp_bank_rank
  import csvp_pkg::*;
#(
  localparam int QUADS = SLOTS / 4
) (
  input  logic [SLOTS*LOCAL_BITS-1:0]      slot_local,
  input  logic [SLOTS*2-1:0]               slot_quad_rank,
  input  logic [QUADS*COLS_PER_BANK*3-1:0] quad_count,
  output logic [SLOTS*3-1:0]               slot_rank,
  output logic [COLS_PER_BANK*4-1:0]       buffer_count
);

  logic [2:0] earlier [QUADS][COLS_PER_BANK];
  logic [4:0] total [COLS_PER_BANK];
  logic [2:0] offset [SLOTS];

  // Bytes of each buffer in the quads earlier each quad, modulo 8
  always_comb begin
    for (int i = 0; i < COLS_PER_BANK; i++) begin
      earlier[0][i] = '0;
      for (int q = 1; q < QUADS; q++) begin
        earlier[q][i] = earlier[q - 1][i] + quad_count[3*(COLS_PER_BANK*(q - 1) + i) +: 3];
      end
      total[i] = '0;
      for (int q = 0; q < QUADS; q++) begin
        total[i] = total[i] + 5'(quad_count[3*(COLS_PER_BANK*q + i) +: 3]);
      end
      buffer_count[4*i +: 4] = total[i][3:0];
    end
  end

  // Rank from the quad prefix of the slot's own buffer
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      offset[s] = '0;
      for (int i = 0; i < COLS_PER_BANK; i++) begin
        if (slot_local[LOCAL_BITS*s +: LOCAL_BITS] == LOCAL_BITS'(i)) offset[s] = offset[s] | earlier[s / 4][i];
      end
      slot_rank[3*s +: 3] = offset[s] + 3'(slot_quad_rank[2*s +: 2]);
    end
  end

endmodule
