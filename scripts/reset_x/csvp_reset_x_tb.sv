// Four-state power-up and reset run of csvp for Icarus Verilog

`timescale 1ns/1ps

module csvp_reset_x_tb;

  localparam int STREAMS = 4;
  localparam int COLUMNS = 32;
  localparam int SETTLE_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_CYCLES = 300;
  localparam int TAKE_LIMIT = 200;
  localparam real CORE_PERIOD = 0.889;
  localparam real IN_PERIOD = 1.000;

  // Run options
  bit skip_reset = 1'b0;
  real reset_ns = 6.0 * IN_PERIOD;

  // Ports
  logic core_clk = 1'b0;
  logic in_clk = 1'b0;
  logic core_rst_n;
  logic in_rst_n;

  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [127:0] col_tdata [STREAMS];
  wire [4:0] col_tdest [STREAMS];
  wire [15:0] col_tkeep [STREAMS];
  wire col_tlast [STREAMS];
  wire col_tuser [STREAMS];
  wire col_tvalid [STREAMS];

  wire [31:0] status_tdata;
  wire status_tvalid;
  wire [13:0] scan_out;

  csvp dut (
    .in_clk(in_clk),
    .in_rst_n(in_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_col0_tdata(col_tdata[0]),
    .m_axis_col0_tdest(col_tdest[0]),
    .m_axis_col0_tkeep(col_tkeep[0]),
    .m_axis_col0_tlast(col_tlast[0]),
    .m_axis_col0_tuser(col_tuser[0]),
    .m_axis_col0_tvalid(col_tvalid[0]),
    .m_axis_col0_tready(1'b1),
    .m_axis_col1_tdata(col_tdata[1]),
    .m_axis_col1_tdest(col_tdest[1]),
    .m_axis_col1_tkeep(col_tkeep[1]),
    .m_axis_col1_tlast(col_tlast[1]),
    .m_axis_col1_tuser(col_tuser[1]),
    .m_axis_col1_tvalid(col_tvalid[1]),
    .m_axis_col1_tready(1'b1),
    .m_axis_col2_tdata(col_tdata[2]),
    .m_axis_col2_tdest(col_tdest[2]),
    .m_axis_col2_tkeep(col_tkeep[2]),
    .m_axis_col2_tlast(col_tlast[2]),
    .m_axis_col2_tuser(col_tuser[2]),
    .m_axis_col2_tvalid(col_tvalid[2]),
    .m_axis_col2_tready(1'b1),
    .m_axis_col3_tdata(col_tdata[3]),
    .m_axis_col3_tdest(col_tdest[3]),
    .m_axis_col3_tkeep(col_tkeep[3]),
    .m_axis_col3_tlast(col_tlast[3]),
    .m_axis_col3_tuser(col_tuser[3]),
    .m_axis_col3_tvalid(col_tvalid[3]),
    .m_axis_col3_tready(1'b1),
    .m_axis_status_tdata(status_tdata),
    .m_axis_status_tvalid(status_tvalid),
    .m_axis_status_tready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(14'd0),
    .scan_out(scan_out)
  );

  // Clocks, in_clk at a phase unrelated to core_clk
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever #(IN_PERIOD / 2.0) in_clk = ~in_clk;
  end

  // Control outputs
  function automatic logic [3 * STREAMS + 1:0] controls();
    for (int k = 0; k < STREAMS; k++) controls[3 * k +: 3] = {col_tvalid[k], col_tlast[k], col_tuser[k]};
    controls[3 * STREAMS] = status_tvalid;
    controls[3 * STREAMS + 1] = s_axis_tready;
  endfunction

  function automatic string control_name(int index);
    string field;
    if (index == 3 * STREAMS) return "m_axis_status_tvalid";
    if (index == 3 * STREAMS + 1) return "s_axis_tready";
    case (index % 3)
      2: field = "tvalid";
      1: field = "tlast";
      default: field = "tuser";
    endcase
    return $sformatf("m_axis_col%0d_%s", index / 3, field);
  endfunction

  // Checks from SETTLE_CYCLES core cycles after both resets are high. We
  // sample 200 ps after each edge of either clock, when the ports have settled.
  bit checking = 1'b0;
  int unknown_count [3 * STREAMS + 2];
  realtime first_unknown [3 * STREAMS + 2];
  realtime last_unknown [3 * STREAMS + 2];
  int samples = 0;

  initial for (int i = 0; i < 3 * STREAMS + 2; i++) unknown_count[i] = 0;

  task automatic sample_controls();
    logic [3 * STREAMS + 1:0] value;
    #0.2;
    if (!checking) return;
    value = controls();
    samples++;
    for (int i = 0; i < 3 * STREAMS + 2; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (unknown_count[i] == 0) first_unknown[i] = $realtime;
        last_unknown[i] = $realtime;
        unknown_count[i]++;
      end
  endtask

  always @(posedge core_clk) sample_controls();
  always @(posedge in_clk) sample_controls();

  // Output transfers of the file
  int final_beats = 0;
  int column_beats = 0;
  int status_words = 0;
  int end_words = 0;
  bit [COLUMNS-1:0] final_seen = '0;
  int errors = 0;
  int beats_lost = 0;

  always @(posedge core_clk) if (checking) begin
    for (int k = 0; k < STREAMS; k++)
      if (col_tvalid[k] === 1'b1) begin
        column_beats++;
        if (col_tuser[k] === 1'b1) begin
          final_beats++;
          if (^col_tdest[k] === 1'bx || final_seen[col_tdest[k]]) errors++;
          else final_seen[col_tdest[k]] = 1'b1;
        end
      end
    if (status_tvalid === 1'b1) begin
      status_words++;
      if (status_tdata[18] === 1'b1) end_words++;
    end
  end

  // Input beats
  localparam string FILE_TEXT = "id,name,size\n7,reset,32\n";

  task automatic idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
  endtask

  task automatic send_beat(input string text, input int first, input int count, input bit last);
    @(posedge in_clk);
    #0.05;
    s_axis_tdata = '0;
    for (int i = 0; i < count; i++) s_axis_tdata[8 * i +: 8] = text[first + i];
    s_axis_tkeep = count == 32 ? '1 : (32'd1 << count) - 32'd1;
    s_axis_tuser = 1'b0;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge in_clk);
      if (s_axis_tready === 1'b1) break;
      if (wait_cycles == TAKE_LIMIT) begin
        $display("input beat not taken in %0d in_clk cycles", TAKE_LIMIT);
        beats_lost++;
        break;
      end
    end
    #0.05;
    idle_input();
  endtask

  task automatic send_file(input string text);
    int beats = (text.len() + 15) / 16;
    for (int beat = 0; beat < beats; beat++)
      send_beat(text, 16 * beat, beat == beats - 1 ? text.len() - 16 * beat : 16, beat == beats - 1);
  endtask

  // Run
  int status_expected;
  int unknown_total;

  initial begin
    if ($test$plusargs("skip_reset")) skip_reset = 1'b1;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    idle_input();

    // Power-up: every flop, latch and memory word unknown
    if (skip_reset) begin
      core_rst_n = 1'b1;
      in_rst_n = 1'b1;
      $display("both resets held high from power-up");
    end else begin
      core_rst_n = 1'b0;
      in_rst_n = 1'b0;
      #(reset_ns);
      core_rst_n = 1'b1;
      in_rst_n = 1'b1;
      $display("both resets low for %0.3f ns from power-up, released at %0.3f ns", reset_ns, $realtime);
    end

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("file sent from %0.3f ns", $realtime);
    send_file(FILE_TEXT);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    status_expected = 3;
    $display("%0d samples, %0d column beats, %0d final beats, %0d status words (%0d end of file)",
             samples, column_beats, final_beats, status_words, end_words);
    unknown_total = 0;
    for (int i = 0; i < 3 * STREAMS + 2; i++) unknown_total += unknown_count[i];
    for (int i = 0; i < 3 * STREAMS + 2; i++)
      if (unknown_count[i] != 0)
        $display("X or Z on %s: %0d samples, first at %0.3f ns, last at %0.3f ns", control_name(i),
                 unknown_count[i], first_unknown[i], last_unknown[i]);
    if (final_beats != COLUMNS || final_seen != '1 || errors != 0)
      $display("file: expected one final beat for each of the %0d columns", COLUMNS);
    if (status_words != status_expected || end_words != 1)
      $display("file: expected %0d status words, the last with end of file", status_expected);

    if (unknown_total == 0 && beats_lost == 0 && final_beats == COLUMNS && final_seen == '1 && errors == 0
        && status_words == status_expected && end_words == 1)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
