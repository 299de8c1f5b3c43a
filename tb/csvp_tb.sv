// Self-checking top-level testbench of csvp, driven by the cases in tests/cases

`timescale 1ns/1ps

module csvp_tb;

  localparam int COLUMNS = 32;
  localparam int STREAMS = 4;
  localparam int CASE_WORDS = 8192;
  localparam int WORD_BITS = 296;
  localparam int MAGIC = 32'h43535650;
  localparam int REPORT_LIMIT = 100;
  localparam int ERROR_LIMIT = 50000;
  localparam int EXTRA_LIMIT = 200;
  localparam int WATCHDOG_CYCLES = 12000;
  localparam longint RUN_LIMIT_CYCLES = 60000;

  localparam int OP_END = 0;
  localparam int OP_SEND = 1;
  localparam int OP_PAUSE = 2;
  localparam int OP_HOLD = 3;
  localparam int OP_RANDOM = 4;
  localparam int OP_RESET = 5;
  localparam int OP_SEGMENT = 6;
  localparam int OP_MEASURE = 7;
  localparam int OP_ORDER = 8;
  localparam int OP_CLOCKS = 9;
  localparam int OP_WATCH = 10;

  localparam int RESET_CORE = 1;
  localparam int RESET_IN = 2;
  localparam int STATUS_STREAM = 4;
  localparam int INPUT_STREAM = 5;

  // Run options

  string test = "workload";
  string cases [$];
  int case_number = 0;
`ifdef CSVP_ECO
  string revision = "eco";
`else
  string revision = "base";
`endif
  real core_period = 0.889;
  real in_period = 1.000;
  real run_core_period, run_in_period;
  int seed = 1;
  bit trace = 1'b0;

  // Ports

  logic core_clk = 1'b0;
  logic in_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  logic [127:0] col_tdata [STREAMS];
  logic [4:0] col_tdest [STREAMS];
  logic [15:0] col_tkeep [STREAMS];
  logic col_tlast [STREAMS];
  logic col_tuser [STREAMS];
  logic col_tvalid [STREAMS];
  logic col_tready [STREAMS];

  logic [31:0] status_tdata;
  logic status_tvalid;
  logic status_tready = 1'b1;

  logic [13:0] scan_out;

  initial for (int k = 0; k < STREAMS; k++) col_tready[k] = 1'b1;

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
    .m_axis_col0_tready(col_tready[0]),
    .m_axis_col1_tdata(col_tdata[1]),
    .m_axis_col1_tdest(col_tdest[1]),
    .m_axis_col1_tkeep(col_tkeep[1]),
    .m_axis_col1_tlast(col_tlast[1]),
    .m_axis_col1_tuser(col_tuser[1]),
    .m_axis_col1_tvalid(col_tvalid[1]),
    .m_axis_col1_tready(col_tready[1]),
    .m_axis_col2_tdata(col_tdata[2]),
    .m_axis_col2_tdest(col_tdest[2]),
    .m_axis_col2_tkeep(col_tkeep[2]),
    .m_axis_col2_tlast(col_tlast[2]),
    .m_axis_col2_tuser(col_tuser[2]),
    .m_axis_col2_tvalid(col_tvalid[2]),
    .m_axis_col2_tready(col_tready[2]),
    .m_axis_col3_tdata(col_tdata[3]),
    .m_axis_col3_tdest(col_tdest[3]),
    .m_axis_col3_tkeep(col_tkeep[3]),
    .m_axis_col3_tlast(col_tlast[3]),
    .m_axis_col3_tuser(col_tuser[3]),
    .m_axis_col3_tvalid(col_tvalid[3]),
    .m_axis_col3_tready(col_tready[3]),
    .m_axis_status_tdata(status_tdata),
    .m_axis_status_tvalid(status_tvalid),
    .m_axis_status_tready(status_tready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(14'd0),
    .scan_out(scan_out)
  );

  // Case image

  logic [WORD_BITS-1:0] case_mem [CASE_WORDS];
  int program_base, beats_base, segments_base, segment_count;
  int files_base, columns_base, bytes_base, status_base;

  function automatic logic [31:0] field(int address, int index);
    return case_mem[address][32*index +: 32];
  endfunction

  function automatic bit load_case(string name);
    string path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
    $readmemh(path, case_mem);
    if (field(0, 0) != MAGIC) begin
      $display("case %s: no case image", path);
      return 1'b0;
    end
    program_base = field(0, 1);
    beats_base = field(0, 2);
    segments_base = field(0, 3);
    segment_count = field(0, 4);
    files_base = field(0, 5);
    columns_base = field(0, 6);
    bytes_base = field(0, 7);
    status_base = field(0, 8);

    // A case that names its clocks has them in place of the run's.
    core_period = run_core_period;
    in_period = run_in_period;
    if (field(program_base, 0) == OP_CLOCKS) begin
      core_period = field(program_base, 1) / 1000.0;
      in_period = field(program_base, 2) / 1000.0;
    end
    return 1'b1;
  endfunction

  // Input driver state

  int accepted = 0;
  bit beat_moved = 1'b0;
  bit abandoned = 1'b0;
  int armed_kind = 0;
  int armed_left = 0;
  int armed_delay = 0;
  int delayed_kind = 0;
  int delayed_cycles = 0;
  bit driver_done = 1'b0;
  int valid_percent = 100;

  // Input watch (0 off, 1 armed until a beat is taken, 2 on)
  int watch_state = 0;
  bit watch_used = 1'b0;
  int input_waits = 0;
  int first_wait_beat = 0;
  realtime first_wait = 0.0;

  // Reporting

  int errors = 0;
  int reported = 0;
  int extra_beats = 0;

  task automatic fail(string message);
    errors++;
    if (reported < REPORT_LIMIT) $display("%0.3f ns  %s", $realtime, message);
    else if (reported == REPORT_LIMIT) $display("further mismatches are counted, not printed");
    reported++;
  endtask

  // Clocks

  realtime core_edge = 0.0;
  realtime in_edge = 0.0;
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
    core_cycles++;
  end

  always @(posedge in_clk) in_edge = $realtime;

  bit clocks_on = 1'b0;

  initial begin
    int high, low;
    wait (clocks_on);
    forever begin
      high = $rtoi(core_period * 500.0);
      low = $rtoi(core_period * 1000.0 + 0.5) - high;
      core_clk = 1'b1;
      #(high / 1000.0);
      core_clk = 1'b0;
      #(low / 1000.0);
    end
  end

  // in_clk starts at a phase unrelated to core_clk
  initial begin
    int high, low;
    wait (clocks_on);
    #(0.3 * core_period + 0.137);
    forever begin
      high = $rtoi(in_period * 500.0);
      low = $rtoi(in_period * 1000.0 + 0.5) - high;
      in_clk = 1'b1;
      #(high / 1000.0);
      in_clk = 1'b0;
      #(low / 1000.0);
    end
  end

  // Steps to a time at least 50 ps away from every clock edge, so that a
  // reset edge is never sampled in the same time step as a clock edge.
  task automatic wait_clear_of_edges();
    forever begin
      realtime now = $realtime;
      if (now - core_edge > 0.05 && core_edge + core_period - now > 0.05 &&
          now - in_edge > 0.05 && in_edge + in_period - now > 0.05) break;
      #0.013;
    end
  endtask

  // Resets

  int reset_request = 0;
  int epoch = 0;
  int epoch_base = 0;
  bit started = 1'b0;

  task automatic apply_reset(int kind);
    real slow = core_period > in_period ? core_period : in_period;
    wait_clear_of_edges();
    if ((kind & RESET_CORE) != 0) core_rst_n = 1'b0;
    if ((kind & RESET_IN) != 0) in_rst_n = 1'b0;
    #(6.0 * slow + 0.3 * core_period);
    wait_clear_of_edges();
    core_rst_n = 1'b1;
    in_rst_n = 1'b1;
    epoch++;
  endtask

  initial begin
    forever begin
      wait (reset_request != 0);
      apply_reset(reset_request);
      reset_request = 0;
    end
  end

  // Delayed resets

  always @(posedge in_clk)
    if (delayed_kind != 0) begin
      delayed_cycles--;
      if (delayed_cycles == 0) begin
        reset_request = delayed_kind;
        delayed_kind = 0;
      end
    end

  // Reset windows: no transfer offered or accepted from the fourth edge
  // after a reset asserts until both clocks have had eight edges with both
  // ports high, because each domain stays in reset for at least eight of its
  // own cycles and every port waits for both domains.

  bit in_window = 1'b0;
  bit core_window = 1'b0;
  int in_since_fall, in_since_release, core_since_fall, core_since_release;
  bit in_first_open = 1'b0;
  int first_cycle_transfers = 0;

  always @(posedge in_clk) begin
    if (!core_rst_n || !in_rst_n) begin
      if (!in_window) in_since_fall = 0;
      in_window = 1'b1;
      in_since_fall++;
      in_since_release = 0;
      if (started && in_since_fall >= 4 && s_axis_tready !== 1'b0)
        fail($sformatf("reset: s_axis_tready %b at in_clk edge %0d after reset asserted",
                       s_axis_tready, in_since_fall));
    end else if (in_window) begin
      in_since_release++;
      if (started && s_axis_tready !== 1'b0)
        fail($sformatf("reset: s_axis_tready high %0d in_clk edges after both resets released",
                       in_since_release));
      if (in_since_release >= 8 && core_since_release >= 8) begin
        in_window = 1'b0;
        in_first_open = 1'b1;
      end
    end else if (in_first_open && s_axis_tready === 1'b1) begin
      in_first_open = 1'b0;
      if (s_axis_tvalid) first_cycle_transfers++;
      else if (valid_percent == 100 && !driver_done)
        fail("bench: no beat offered in the first cycle of s_axis_tready after reset");
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || !in_rst_n) begin
      if (!core_window) core_since_fall = 0;
      core_window = 1'b1;
      core_since_fall++;
      core_since_release = 0;
      if (started && core_since_fall >= 4) check_outputs_idle("asserted", core_since_fall);
    end else if (core_window) begin
      core_since_release++;
      if (started) check_outputs_idle("released", core_since_release);
      if (core_since_release >= 8 && in_since_release >= 8) core_window = 1'b0;
    end
  end

  task automatic check_outputs_idle(string when, int edges);
    for (int k = 0; k < STREAMS; k++)
      if (col_tvalid[k] !== 1'b0)
        fail($sformatf("reset: m_axis_col%0d_tvalid %b at core_clk edge %0d after reset %s",
                       k, col_tvalid[k], edges, when));
    if (status_tvalid !== 1'b0)
      fail($sformatf("reset: m_axis_status_tvalid %b at core_clk edge %0d after reset %s",
                     status_tvalid, edges, when));
  endtask

  // Outputs change only just after their own clock edge

  bit judge_edges = 1'b0;

  always @(s_axis_tready)
    if (judge_edges && $realtime - in_edge > 0.010)
      fail($sformatf("s_axis_tready changed %0.3f ns after the in_clk edge", $realtime - in_edge));

  for (genvar k = 0; k < STREAMS; k++) begin : edge_monitor
    always @(col_tdata[k], col_tdest[k], col_tkeep[k], col_tlast[k], col_tuser[k], col_tvalid[k])
      if (judge_edges && $realtime - core_edge > 0.010)
        fail($sformatf("m_axis_col%0d changed %0.3f ns after the core_clk edge", k,
                       $realtime - core_edge));
  end

  always @(status_tdata, status_tvalid)
    if (judge_edges && $realtime - core_edge > 0.010)
      fail($sformatf("m_axis_status changed %0.3f ns after the core_clk edge", $realtime - core_edge));

  // A beat offered while the watch is on must be taken at once.
  always @(posedge in_clk)
    if (watch_state == 2 && core_rst_n && in_rst_n && !in_window && s_axis_tvalid === 1'b1 &&
        s_axis_tready !== 1'b1) begin
      if (input_waits == 0) begin
        first_wait = $realtime;
        first_wait_beat = accepted;
      end
      input_waits++;
    end

  task automatic report_watch();
    if (!watch_used) return;
    $display("input watch: %0d in_clk cycles with s_axis_tvalid high and s_axis_tready low", input_waits);
    if (input_waits != 0)
      fail($sformatf("input: s_axis_tready low with a beat waiting in %0d in_clk cycles, first at %0.3f ns (input beat %0d)",
                     input_waits, first_wait, first_wait_beat));
  endtask

  // Output readiness

  realtime hold_until [STREAMS + 1];
  int ready_percent [STREAMS + 1];

  initial for (int k = 0; k <= STREAMS; k++) begin
    hold_until[k] = 0.0;
    ready_percent[k] = 100;
  end

  function automatic logic ready_now(int k);
    if ($realtime < hold_until[k]) return 1'b0;
    return ready_percent[k] >= 100 || $urandom_range(99) < ready_percent[k];
  endfunction

  always @(posedge core_clk) begin
    for (int k = 0; k < STREAMS; k++) col_tready[k] <= ready_now(k);
    status_tready <= ready_now(STATUS_STREAM);
  end

  // AXI4-Stream: a beat offered stays until taken

  logic [150:0] held_beat [STREAMS];
  logic held [STREAMS];
  logic [31:0] held_status;
  logic status_held = 1'b0;

  initial for (int k = 0; k < STREAMS; k++) held[k] = 1'b0;

  always @(posedge core_clk) begin
    for (int k = 0; k < STREAMS; k++) begin
      logic [150:0] beat;
      beat = {col_tdata[k], col_tdest[k], col_tkeep[k], col_tlast[k], col_tuser[k]};
      if (held[k] && !core_window && started) begin
        if (col_tvalid[k] !== 1'b1)
          fail($sformatf("m_axis_col%0d: tvalid fell before the beat was taken", k));
        else if (beat !== held_beat[k])
          fail($sformatf("m_axis_col%0d: beat changed before it was taken", k));
      end
      held[k] = col_tvalid[k] === 1'b1 && col_tready[k] !== 1'b1;
      held_beat[k] = beat;
    end
    if (status_held && !core_window && started) begin
      if (status_tvalid !== 1'b1) fail("m_axis_status: tvalid fell before the word was taken");
      else if (status_tdata !== held_status) fail("m_axis_status: word changed before it was taken");
    end
    status_held = status_tvalid === 1'b1 && status_tready !== 1'b1;
    held_status = status_tdata;
  end

  // Expected outputs of the current segment

  int segment = -1;
  int file_first, file_count, status_length, status_period, status_tail, status_offset;
  int column_file [COLUMNS];
  int column_beat [COLUMNS];
  int status_index;

  task automatic open_segment(int number);
    int address = segments_base + number;
    if (segment >= 0)
      $display("%0.3f ns  segment %0d closed by a reset after %0d of %0d status words", $realtime,
               segment, status_index, status_length);
    segment = number;
    file_first = field(address, 0);
    file_count = field(address, 1);
    status_length = field(address, 2);
    status_period = field(address, 3);
    status_tail = field(address, 4);
    status_offset = field(address, 5);
    for (int c = 0; c < COLUMNS; c++) begin
      column_file[c] = 0;
      column_beat[c] = 0;
    end
    status_index = 0;
  endtask

  function automatic bit segment_complete();
    for (int c = 0; c < COLUMNS; c++) if (column_file[c] != file_count) return 1'b0;
    return status_index == status_length;
  endfunction

  // Position of element `index` of a sequence stored as a period and a tail
  function automatic int stored_index(int length, int period, int tail, int index);
    if (index < length - tail) return index % period;
    return period + index - (length - tail);
  endfunction

  function automatic logic [7:0] expected_byte(int file, int column, int offset);
    int address = columns_base + COLUMNS * file + column;
    int position = field(address, 3) +
                   stored_index(field(address, 0), field(address, 1), field(address, 2), offset);
    return case_mem[bytes_base + position / 32][8 * (position % 32) +: 8];
  endfunction

  function automatic int file_number(int file);
    return field(files_base + file, 3);
  endfunction

  // A file that activates a configuration is parsed only after every column has sent
  // all of the earlier files, so none of its output may come sooner.
  int order_reported = -1;

  task automatic check_activation(int file, string what);
    logic [31:0] flags = field(files_base + file, 4);
    if (!flags[0] || order_reported == file) return;
    for (int c = 0; c < COLUMNS; c++)
      if (file_first + column_file[c] < file) begin
        fail($sformatf("file %0d activates a configuration, but %s left while column %0d was at file %0d beat %0d",
                       file_number(file), what, c, file_number(file_first + column_file[c]),
                       column_beat[c]));
        order_reported = file;
        return;
      end
  endtask

  // Block order where the two columns of a write group meet, as the model gives it for
  // the revision: the first block must have left whole before the second one starts.
  localparam int ORDERS = 256;

  int orders = 0;
  int order_file [ORDERS][2];
  int order_column [ORDERS][2];
  int order_block [ORDERS][2];
  bit order_seen [ORDERS];

  function automatic bit block_sent(int file, int column, int block);
    int at = file_first + column_file[column];
    return at > file || at == file && column_beat[column] >= 4 * (block + 1);
  endfunction

  task automatic check_order(int file, int column, int block);
    for (int o = 0; o < orders; o++) begin
      if (order_file[o][1] != file || order_column[o][1] != column || order_block[o][1] != block) continue;
      order_seen[o] = 1'b1;
      if (!block_sent(order_file[o][0], order_column[o][0], order_block[o][0]))
        fail($sformatf("file %0d: block %0d of column %0d started before block %0d of column %0d had left (%s revision)",
                       file_number(file), block, column, order_block[o][0], order_column[o][0], revision));
    end
  endtask

  task automatic check_column(int stream, logic [127:0] data, logic [4:0] dest, logic [15:0] keep,
                              logic last, logic user);
    int column = int'(dest);
    int file, length, blocks, rest, tail_beats, beat, number;
    logic [63:0] bank_map;
    logic [15:0] want_keep;
    logic want_last, want_user;

    if (^dest === 1'bx) begin
      fail($sformatf("m_axis_col%0d: tdest %b", stream, dest));
      return;
    end
    if (column_file[column] >= file_count) begin
      extra_beats++;
      fail($sformatf("column %0d: beat on m_axis_col%0d after its last expected file (tkeep %04x)",
                     column, stream, keep));
      return;
    end

    file = file_first + column_file[column];
    number = file_number(file);
    check_activation(file, $sformatf("a beat of column %0d", column));
    bank_map = case_mem[files_base + file][63:0];
    if (bank_map[2 * column +: 2] != stream[1:0])
      fail($sformatf("file %0d column %0d: beat on m_axis_col%0d, expected m_axis_col%0d",
                     number, column, stream, bank_map[2 * column +: 2]));

    length = field(columns_base + COLUMNS * file + column, 0);
    blocks = length / 64;
    rest = length % 64;
    tail_beats = rest == 0 ? 1 : (rest + 15) / 16;
    beat = column_beat[column];
    if (beat < 4 * blocks) begin
      want_keep = 16'hffff;
      want_last = beat % 4 == 3;
      want_user = 1'b0;
    end else begin
      want_last = beat == 4 * blocks + tail_beats - 1;
      want_user = want_last;
      want_keep = !want_last || rest % 16 == 0 && rest != 0 ? 16'hffff : (16'd1 << (rest % 16)) - 16'd1;
    end

    if (beat < 4 * blocks && beat % 4 == 0) check_order(file, column, beat / 4);

    if (keep !== want_keep || last !== want_last || user !== want_user)
      fail($sformatf("file %0d column %0d beat %0d of %0d bytes: tkeep %04x tlast %b tuser %b, expected %04x %b %b",
                     number, column, beat, length, keep, last, user, want_keep, want_last, want_user));
    for (int i = 0; i < 16; i++) begin
      int offset = 16 * beat + i;
      if (want_keep[i] && data[8 * i +: 8] !== expected_byte(file, column, offset))
        fail($sformatf("file %0d column %0d offset %0d: expected %02x seen %02x",
                       number, column, offset, expected_byte(file, column, offset), data[8 * i +: 8]));
    end

    column_beat[column]++;
    if (column_beat[column] == 4 * blocks + tail_beats) begin
      column_beat[column] = 0;
      column_file[column]++;
    end
  endtask

  task automatic check_status(logic [31:0] word);
    logic [31:0] want;
    int file;
    if (status_index >= status_length) begin
      extra_beats++;
      fail($sformatf("status: word %08x after the last expected word", word));
      return;
    end
    want = field(status_base + status_offset +
                 stored_index(status_length, status_period, status_tail, status_index), 0);
    file = file_first;
    for (int f = file_first; f < file_first + file_count; f++)
      if (field(files_base + f, 2) <= status_index) file = f;
    check_activation(file, "a status word");
    if (word !== want) begin
      fail($sformatf("file %0d status word %0d: expected %08x seen %08x", file_number(file),
                     status_index - field(files_base + file, 2), want, word));
    end
    status_index++;
  endtask

  // Chunk rate. The port takes beats faster than the engine until the 64-beat
  // input queue is full, so we time the status words instead. Each repeat of
  // the case's pattern ends with a record, and the word closing it leaves at a
  // fixed latency after the engine reads the pattern's last chunk.
  localparam int FIGURE_CHUNK_RATE = 1;
  localparam int FIGURE_CONFLICT_RATE = 2;
  localparam int EXACT_CYCLES = 3;
  localparam int WINDOWS = 8;

  int windows = 0;
  int program_segment = 0;
  int window_segment [WINDOWS];
  int window_kind [WINDOWS];
  int window_first [WINDOWS];
  int window_words [WINDOWS];
  int window_chunks [WINDOWS];
  int window_last [WINDOWS];
  int window_stalls [WINDOWS];
  int window_periods [WINDOWS];
  realtime window_start [WINDOWS];
  realtime window_end [WINDOWS];

  task automatic note_status_time();
    for (int w = 0; w < windows; w++) begin
      if (window_segment[w] != segment) continue;
      if (status_index < window_first[w] || status_index > window_last[w]) continue;
      if ((status_index - window_first[w]) % window_words[w] != 0) continue;
      if (status_index == window_first[w]) window_start[w] = $realtime;
      window_periods[w] = (status_index - window_first[w]) / window_words[w];
      window_end[w] = $realtime;
    end
  endtask

  task automatic report_rate(int w);
    string name = window_kind[w] == FIGURE_CHUNK_RATE ? "chunk_rate_pct" : "conflict_rate_pct";
    real cycles = (window_end[w] - window_start[w]) / core_period;
    int chunks = window_chunks[w] * window_periods[w];
    real rate;
    if (window_periods[w] <= 0 || cycles <= 0.0 ||
        window_first[w] + window_words[w] * window_periods[w] != window_last[w]) begin
      fail($sformatf("rate window %0d: not measured to its end", w));
      return;
    end
    rate = 100.0 * chunks / cycles;
    $display("rate window %0d: %0d chunks in %0.1f core cycles, %0.2f%%", w, chunks, cycles, rate);

    // Every chunk within the limits takes one cycle, a chunk beyond them one more for
    // each extra pass, and a held pass one more, so some windows are held to an exact
    // count.
    if (window_kind[w] == EXACT_CYCLES) begin
      if ($rtoi(cycles + 0.5) != chunks + window_stalls[w])
        fail($sformatf("rate window %0d: %0d chunks with %0d extra or held passes took %0.1f core cycles, expected %0d",
                       w, chunks, window_stalls[w], cycles, chunks + window_stalls[w]));
      return;
    end

    $display("FIGURE %s %0.2f", name, rate);
    if (window_kind[w] == FIGURE_CHUNK_RATE && (rate < 99.9 || rate > 100.001))
      fail($sformatf("chunk rate %0.2f%% is outside 99.9%% to 100%%", rate));

    // The base revision stalls one cycle for the four conflicts of every fourth chunk.
    if (window_kind[w] == FIGURE_CONFLICT_RATE && revision == "base" && (rate < 79.5 || rate > 80.5))
      fail($sformatf("conflict rate %0.2f%% is outside 79.5%% to 80.5%%", rate));

    // The ECO revision's stalls a repetition come with the case, and its rate is held to
    // the chunk rate's band below that.
    if (window_kind[w] == FIGURE_CONFLICT_RATE && revision == "eco") begin
      real expected = 100.0 * window_chunks[w] / (window_chunks[w] + window_stalls[w]);
      if (rate < expected - 0.1 || rate > expected + 0.001)
        fail($sformatf("conflict rate %0.2f%% is outside %0.2f%% to %0.2f%%", rate, expected - 0.1, expected));
    end
  endtask

  int idle_cycles = 0;
  int taken_beats [STREAMS];
  int taken_words = 0;

  initial for (int k = 0; k < STREAMS; k++) taken_beats[k] = 0;

  always @(posedge core_clk) begin
    bit moved;
    moved = 1'b0;
    if (started && epoch - epoch_base >= 1 && epoch - epoch_base - 1 != segment &&
        epoch - epoch_base - 1 < segment_count) open_segment(epoch - epoch_base - 1);
    if (started && segment >= 0) begin
      for (int k = 0; k < STREAMS; k++)
        if (col_tvalid[k] === 1'b1 && col_tready[k] === 1'b1) begin
          if (trace)
            $display("%0.3f  col%0d dest %0d keep %04x last %b user %b data %032x", $realtime, k,
                     col_tdest[k], col_tkeep[k], col_tlast[k], col_tuser[k], col_tdata[k]);
          check_column(k, col_tdata[k], col_tdest[k], col_tkeep[k], col_tlast[k], col_tuser[k]);
          taken_beats[k]++;
          moved = 1'b1;
        end
      if (status_tvalid === 1'b1 && status_tready === 1'b1) begin
        if (trace) $display("%0.3f  status %08x", $realtime, status_tdata);
        note_status_time();
        check_status(status_tdata);
        taken_words++;
        moved = 1'b1;
      end
    end
    if (moved || beat_moved || reset_request != 0 || !core_rst_n || !in_rst_n) idle_cycles = 0;
    else idle_cycles++;
    beat_moved = 1'b0;
  end

  // Input driver

  task automatic note_accept(logic [WORD_BITS-1:0] beat);
    if (trace)
      $display("%0.3f  input %0d user %b last %b keep %08x data %064x", $realtime, accepted, beat[295],
               beat[294], beat[287:256], beat[255:0]);
    accepted++;
    beat_moved = 1'b1;
    if (watch_state == 1) watch_state = 2;
    if (armed_kind != 0) begin
      armed_left--;
      if (armed_left == 0) begin
        if (armed_delay == 0) reset_request = armed_kind;
        else begin
          delayed_kind = armed_kind;
          delayed_cycles = armed_delay;
        end
        armed_kind = 0;
      end
    end
  endtask

  // Input changes are made 20 ps after the in_clk edge. Verilator runs the
  // design's flops after the bench's resumed processes, so a change at the
  // edge itself would be seen by the design at that same edge.
  localparam real DRIVE_DELAY = 0.020;

  // Offers one beat until it is taken, or until in_rst_n stops the source.
  task automatic offer(logic [WORD_BITS-1:0] beat);
    #(DRIVE_DELAY);
    while (valid_percent < 100 && $urandom_range(99) >= valid_percent) begin
      s_axis_tvalid = 1'b0;
      @(posedge in_clk);
      if (!in_rst_n) begin
        abandoned = 1'b1;
        return;
      end
      #(DRIVE_DELAY);
    end
    s_axis_tdata = beat[255:0];
    s_axis_tkeep = beat[287:256];
    s_axis_tlast = beat[294];
    s_axis_tuser = beat[295];
    s_axis_tvalid = 1'b1;
    forever begin
      @(posedge in_clk);
      if (s_axis_tready === 1'b1) begin
        note_accept(beat);
        break;
      end
      if (!in_rst_n) break;
    end
    if (!in_rst_n) abandoned = 1'b1;
  endtask

  task automatic quiet_input();
    if (s_axis_tvalid) begin
      #(DRIVE_DELAY);
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic run_program();
    int pc = program_base;
    forever begin
      int op = field(pc, 0);
      int a = field(pc, 1);
      int b = field(pc, 2);
      int c = field(pc, 3);
      case (op)
        OP_END: begin
          quiet_input();
          return;
        end
        OP_SEND:
          for (int pass = 0; pass < c && !abandoned; pass++)
            for (int i = 0; i < b && !abandoned; i++) offer(case_mem[beats_base + a + i]);
        OP_PAUSE: begin
          quiet_input();
          repeat (a) @(posedge in_clk);
        end
        OP_HOLD:
          for (int k = 0; k <= STREAMS; k++) if (a[k]) hold_until[k] = $realtime + b * core_period;
        OP_RANDOM: begin
          for (int k = 0; k <= STREAMS; k++) if (a[k]) ready_percent[k] = b;
          if (a[INPUT_STREAM]) valid_percent = b;
        end
        OP_RESET:
          if (b != 0) begin
            armed_kind = a;
            armed_left = b;
            armed_delay = c;
          end else begin
            quiet_input();
            reset_request = a;
            wait (!core_rst_n || !in_rst_n);
            repeat (5) @(posedge in_clk);
            if ((a & RESET_IN) != 0) abandoned = 1'b1;
          end
        OP_SEGMENT: program_segment++;
        OP_MEASURE: if (windows == WINDOWS) fail("case: too many rate windows");
        else begin
          window_kind[windows] = a;
          window_segment[windows] = program_segment;
          window_first[windows] = b;
          window_words[windows] = c;
          window_chunks[windows] = field(pc, 4);
          window_last[windows] = field(pc, 5);
          window_stalls[windows] = revision == "eco" ? field(pc, 7) : field(pc, 6);
          window_periods[windows] = 0;
          windows++;
        end
        OP_CLOCKS: ;  // applied at load
        OP_WATCH: begin
          watch_state = a != 0 ? 1 : 0;
          if (a != 0) watch_used = 1'b1;
        end
        OP_ORDER: if (field(pc, 7) & (revision == "eco" ? 2 : 1)) begin
          if (orders == ORDERS) fail("case: too many block orders");
          else begin
            for (int i = 0; i < 2; i++) begin
              order_file[orders][i] = field(pc, 1 + 3 * i);
              order_column[orders][i] = field(pc, 2 + 3 * i);
              order_block[orders][i] = field(pc, 3 + 3 * i);
            end
            order_seen[orders] = 1'b0;
            orders++;
          end
        end
        default: begin
          fail($sformatf("case: unknown operation %0d at word %0d", op, pc));
          return;
        end
      endcase
      pc++;

      // A reset on in_rst_n restarts the source at the next segment.
      if (abandoned) begin
        quiet_input();
        while (field(pc, 0) != OP_SEGMENT && field(pc, 0) != OP_END) pc++;
        if (field(pc, 0) == OP_SEGMENT) begin
          program_segment++;
          pc++;
        end
        wait (in_rst_n);
        @(posedge in_clk);
        abandoned = 1'b0;
      end
    end
  endtask

  // Run

  task automatic close_case();
    for (int w = 0; w < windows; w++) report_rate(w);
    report_watch();
    for (int o = 0; o < orders; o++)
      if (!order_seen[o])
        fail($sformatf("block %0d of column %0d in file %0d never left, so its order was not checked",
                       order_block[o][1], order_column[o][1], file_number(order_file[o][1])));
  endtask

  // The next case of the run starts from a reset of both ports, with every option back
  // at its default.
  task automatic next_case();
    real last_core = core_period;
    real last_in = in_period;
    close_case();
    $display("%0.3f ns  case %s done, %0d mismatches so far", $realtime, cases[case_number], errors);
    case_number++;
    if (!load_case(cases[case_number])) begin
      finish(1'b0);
      return;
    end

    // New clocks take effect at their next rising edge, and the reset edges are placed
    // clear of the edges only once both run at their new periods.
    if (core_period != last_core || in_period != last_in) begin
      $display("%0.3f ns  case %s: core_clk %0.3f ns, in_clk %0.3f ns", $realtime, cases[case_number],
               core_period, in_period);
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge in_clk);
    end
    windows = 0;
    watch_state = 0;
    watch_used = 1'b0;
    input_waits = 0;
    program_segment = 0;
    orders = 0;
    order_reported = -1;
    valid_percent = 100;
    for (int k = 0; k <= STREAMS; k++) begin
      hold_until[k] = 0.0;
      ready_percent[k] = 100;
    end
    driver_done = 1'b0;
    segment = -1;
    epoch_base = epoch;
    reset_request = RESET_CORE | RESET_IN;
    wait (epoch == epoch_base + 1);
    fork
      begin
        run_program();
        driver_done = 1'b1;
      end
    join_none
  endtask

  task automatic finish(bit complete);
    if (complete) close_case();
    else begin
      for (int w = 0; w < windows; w++) report_rate(w);
      report_watch();
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("run %s: %0d resets, %0d taken in the first ready cycle, %0d input beats",
             test, epoch - 1, first_cycle_transfers, accepted);
    $display("column beats %0d %0d %0d %0d, %0d status words", taken_beats[0], taken_beats[1],
             taken_beats[2], taken_beats[3], taken_words);
    if (!complete) begin
      $display("expected output missing");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_missing();
    $display("segment %0d of %0d, driver %s, %0d input beats taken", segment, segment_count,
             driver_done ? "done" : "running", accepted);
    for (int c = 0; c < COLUMNS; c++)
      if (column_file[c] != file_count)
        $display("  column %0d: at file %0d beat %0d of %0d files", c,
                 column_file[c] < file_count ? file_number(file_first + column_file[c]) : -1,
                 column_beat[c], file_count);
    if (status_index != status_length)
      $display("  status: %0d of %0d words", status_index, status_length);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("revision=%s", revision));
    for (int start = 0, i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        cases.push_back(test.substr(start, i - 1));
        start = i + 1;
      end

    // The rate runs need an input side faster than the engine, so that the
    // input queue never runs dry.
    if (test == "throughput" || test == "conflict") in_period = 0.800;
    void'($value$plusargs("in_period_ns=%f", in_period));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    run_core_period = core_period;
    run_in_period = in_period;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    if (revision != "base" && revision != "eco") begin
      $display("revision %s is neither base nor eco", revision);
      finish(1'b0);
    end
    if (!load_case(cases[0])) finish(1'b0);
    $display("run %s: core_clk %0.3f ns, in_clk %0.3f ns, seed %0d, %0d segments, %s revision", test,
             core_period, in_period, seed, segment_count, revision);

    clocks_on = 1'b1;

    // both resets from time zero
    #(8.0 * (core_period > in_period ? core_period : in_period));
    wait_clear_of_edges();
    core_rst_n = 1'b1;
    in_rst_n = 1'b1;
    epoch = 1;
    started = 1'b1;
    judge_edges = 1'b1;
    core_cycles = 0;

    fork
      begin
        run_program();
        driver_done = 1'b1;
      end
    join_none

    forever begin
      @(posedge core_clk);
      if (driver_done && reset_request == 0 && epoch - epoch_base == segment_count &&
          segment == epoch - epoch_base - 1 && segment_complete()) begin
        repeat (300) @(posedge core_clk);
        if (case_number == cases.size() - 1) finish(1'b1);
        else next_case();
      end
      if (errors > ERROR_LIMIT || extra_beats > EXTRA_LIMIT) begin
        $display("stopped after %0d mismatches, %0d of them beats beyond the expected files", errors,
                 extra_beats);
        report_missing();
        finish(1'b0);
      end
      if (idle_cycles > WATCHDOG_CYCLES || core_cycles > RUN_LIMIT_CYCLES) begin
        $display("watchdog: %0d core cycles without a transfer, %0d in all", idle_cycles, core_cycles);
        report_missing();
        finish(1'b0);
      end
    end
  end

endmodule
