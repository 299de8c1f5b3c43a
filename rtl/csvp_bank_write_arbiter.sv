// Write-port arbiter of the base revision. Each memory's port serves the
// packers of one write group: a full word beats a partial word, and a tie
// goes to the member after the last tie's winner, held in the toggle. Two
// full words in one group raise conflict, which holds the bank's input.
module csvp_bank_write_arbiter
  import csvp_pkg::*;
#(
  localparam int TOGGLE_BITS = $clog2(GROUP_SIZE)
) (
  input  logic [COLS_PER_BANK-1:0]      full_want,
  input  logic [COLS_PER_BANK-1:0]      partial_want,
  input  logic [GROUPS*TOGGLE_BITS-1:0] toggle,
  output logic [GROUPS*TOGGLE_BITS-1:0] toggle_next,
  output logic [COLS_PER_BANK-1:0]      grant,
  output logic                          conflict
);

  logic [GROUP_SIZE-1:0]  full [GROUPS];
  logic [GROUP_SIZE-1:0]  partial [GROUPS];
  logic [GROUP_SIZE-1:0]  request [GROUPS];
  logic [GROUP_SIZE-1:0]  after_last [GROUPS];
  logic [TOGGLE_BITS-1:0] winner [GROUPS];
  logic [1:0]             full_count [GROUPS];
  logic [1:0]             request_count [GROUPS];

  always_comb begin
    grant = '0;
    toggle_next = toggle;
    conflict = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      full_count[g] = '0;
      request_count[g] = '0;
      winner[g] = '0;

      // Requests of the group
      for (int m = 0; m < GROUP_SIZE; m++) begin
        if (g + GROUPS * m < COLS_PER_BANK) begin
          full[g][m] = full_want[g + GROUPS * m];
          partial[g][m] = partial_want[g + GROUPS * m];
        end else begin
          full[g][m] = 1'b0;
          partial[g][m] = 1'b0;
        end
      end
      request[g] = (full[g] != '0) ? full[g] : partial[g];
      for (int m = 0; m < GROUP_SIZE; m++) begin
        full_count[g] = full_count[g] + 2'(full[g][m]);
        request_count[g] = request_count[g] + 2'(request[g][m]);
        after_last[g][m] = request[g][m] && m > int'(toggle[TOGGLE_BITS*g +: TOGGLE_BITS]);
      end

      // Round robin from the last tie
      for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
        if (request[g][m]) winner[g] = TOGGLE_BITS'(m);
      end
      for (int m = GROUP_SIZE - 1; m >= 0; m--) begin
        if (after_last[g][m]) winner[g] = TOGGLE_BITS'(m);
      end

      for (int m = 0; m < GROUP_SIZE; m++) begin
        if (g + GROUPS * m < COLS_PER_BANK && request[g] != '0 && winner[g] == TOGGLE_BITS'(m)) begin
          grant[g + GROUPS * m] = 1'b1;
        end
      end
      if (request_count[g] > 2'd1) toggle_next[TOGGLE_BITS*g +: TOGGLE_BITS] = winner[g];
      if (full_count[g] > 2'd1) conflict = 1'b1;
    end
  end

endmodule
