// Crossbar stage X2. From the X1 quarter counts we build, for each lane, the
// number of earlier lanes of other banks in its quarter, its half and the
// whole chunk, which is the distance that X3 moves it in a pass of that
// scope. The fit tests choose one pass, or per half one pass or two quarter
// passes. The chunk is held here for its passes and for the checker's rounds,
// one of each a cycle, and each pass names the lanes it carries.
module csvp_xbar_rank
  import csvp_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int QUARTERS = LANES / 8,
  localparam int CYCLE_BITS = $clog2(LANES / 2 + 2)
) (
  input  logic                                            clk,
  input  logic                                            reset,
  input  logic                                            test_enable,
  input  logic                                            advance,
  input  logic                                            load,

  // X1 register
  input  logic                                            in_valid,
  input  logic [LANES-1:0][7:0]                           in_lane_byte,
  input  logic [LANES-1:0][COLUMN_BITS-1:0]               in_lane_column,
  input  logic [LANES-1:0]                                in_lane_valid,
  input  logic [LANES-1:0][BANK_BITS-1:0]                 in_lane_bank,
  input  logic [LANES-1:0][2:0]                           in_lane_others,
  input  logic [BANKS-1:0][QUARTERS-1:0][3:0]             in_quarter_others,
  input  logic [BANKS-1:0][GROUPS-1:0][QUARTERS-1:0][3:0] in_group_count,
  input  logic                                            in_last,

  // Hold
  input  logic                                            rounds_done,
  output logic                                            valid,
  output logic [CYCLE_BITS-1:0]                           cycle,
  output logic                                            done,

  // Pass to X3
  output logic                                            pass_valid,
  output logic                                            pass_end,
  output logic [LANES-1:0][7:0]                           pass_byte,
  output logic [LANES-1:0][COLUMN_BITS-1:0]               pass_column,
  output logic [LANES-1:0][BANK_BITS-1:0]                 pass_bank,
  output logic [LANES-1:0]                                pass_carried,
  output logic [LANES-1:0][4:0]                           pass_distance
);

  // Distances in each scope
  // The offsets of each quarter are summed per bank beside the lanes, so a
  // lane only selects its bank's offset and adds its own count once.
  logic [BANKS-1:0][QUARTERS-1:0][3:0] half_offset;
  logic [BANKS-1:0][QUARTERS-1:0][4:0] whole_offset;
  logic [LANES-1:0][3:0]               half_next;
  logic [LANES-1:0][4:0]               whole_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        half_offset[bank][quarter] = quarter % 2 == 1 ? in_quarter_others[bank][quarter - 1] : 4'd0;
        whole_offset[bank][quarter] = 5'(half_offset[bank][quarter]);
        if (quarter >= 2) begin
          whole_offset[bank][quarter] = whole_offset[bank][quarter] + 5'(in_quarter_others[bank][0])
                                      + 5'(in_quarter_others[bank][1]);
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      half_next[lane] = 4'(in_lane_others[lane]) + half_offset[in_lane_bank[lane]][lane / 8];
      whole_next[lane] = 5'(in_lane_others[lane]) + whole_offset[in_lane_bank[lane]][lane / 8];
    end
  end

  // Fit tests
  logic fit_whole_next;
  logic [1:0] fit_half_next;

  always_comb begin
    fit_whole_next = 1'b1;
    fit_half_next = 2'b11;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [5:0] bank_others;
      bank_others = 6'(in_quarter_others[bank][0]) + 6'(in_quarter_others[bank][1])
                  + 6'(in_quarter_others[bank][2]) + 6'(in_quarter_others[bank][3]);
      if (bank_others < 6'(LANES - SLOTS)) begin
        fit_whole_next = 1'b0;
      end

      for (int group = 0; group < GROUPS; group++) begin
        logic [4:0] first_half;
        logic [4:0] second_half;
        first_half = 5'(in_group_count[bank][group][0]) + 5'(in_group_count[bank][group][1]);
        second_half = 5'(in_group_count[bank][group][2]) + 5'(in_group_count[bank][group][3]);
        if (first_half > 5'd8) begin
          fit_half_next[0] = 1'b0;
        end
        if (second_half > 5'd8) begin
          fit_half_next[1] = 1'b0;
        end
        if (6'(first_half) + 6'(second_half) > 6'd8) begin
          fit_whole_next = 1'b0;
        end
      end
    end
  end

  // X2 register
  logic                                  last;
  logic                                  fit_whole;
  logic [1:0]                            fit_half;
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0][2:0]                 quarter_distance;
  logic [LANES-1:0][3:0]                 half_distance;
  logic [LANES-1:0][4:0]                 whole_distance;
  logic                                  stage_clk;

  csvp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load || reset),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
    last <= in_last;
    fit_whole <= fit_whole_next;
    fit_half <= fit_half_next;
    pass_byte <= in_lane_byte;
    pass_column <= in_lane_column;
    pass_bank <= in_lane_bank;
    lane_valid <= in_lane_valid;
    quarter_distance <= in_lane_others;
    half_distance <= half_next;
    whole_distance <= whole_next;
  end

  // Pass plan
  logic [2:0] passes;
  logic [1:0] first_passes;

  assign first_passes = fit_half[0] ? 2'd1 : 2'd2;
  assign passes = fit_whole ? 3'd1 : 3'(first_passes) + (fit_half[1] ? 3'd1 : 3'd2);
  assign pass_end = pass_valid && last && cycle == CYCLE_BITS'(passes - 3'd1);

  // Pass of the next cycle
  // The quarters and scope of each pass are registered a cycle ahead, so the
  // lanes of X3 select from flops. A new chunk starts with its whole chunk,
  // its first half or its first quarter.
  logic                next_valid;
  logic                next_half;
  logic [QUARTERS-1:0] next_quarters;
  logic                half_pass;
  logic [QUARTERS-1:0] quarters;
  logic [CYCLE_BITS-1:0] cycle_next;

  assign cycle_next = cycle + 1'b1;

  always_comb begin
    if (done) begin
      next_valid = in_valid;
      next_half = !fit_whole_next && fit_half_next[0];
      next_quarters = {fit_whole_next, fit_whole_next, fit_whole_next || fit_half_next[0], 1'b1};
    end else begin
      next_valid = cycle_next < CYCLE_BITS'(passes);
      next_half = 1'b0;
      next_quarters = 4'b0010;
      if (cycle_next >= CYCLE_BITS'(first_passes)) begin
        next_half = fit_half[1];
        if (fit_half[1]) begin
          next_quarters = 4'b1100;
        end else begin
          next_quarters = cycle_next == CYCLE_BITS'(first_passes) ? 4'b0100 : 4'b1000;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
    end else if (advance) begin
      pass_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      half_pass <= next_half;
      quarters <= next_quarters;
    end
  end

  // Lanes of the pass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pass_carried[lane] = pass_valid && lane_valid[lane] && quarters[lane / 8];
      if (fit_whole) begin
        pass_distance[lane] = whole_distance[lane];
      end else if (half_pass) begin
        pass_distance[lane] = {lane >= 16, half_distance[lane]};
      end else begin
        pass_distance[lane] = {2'(lane / 8), quarter_distance[lane]};
      end
    end
  end

  // Hold for passes and rounds
  assign done = !valid || (cycle >= CYCLE_BITS'(passes - 3'd1) && rounds_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
    end else if (advance) begin
      cycle <= done ? '0 : cycle_next;
    end
  end

endmodule
