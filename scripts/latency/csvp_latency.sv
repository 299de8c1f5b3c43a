// Input-queue read to column-buffer write latency of every byte, around the top-level testbench

`timescale 1ns/1ps

module csvp_latency;

  localparam int BANKS = 4;
  localparam int GROUPS = 4;
  localparam int LANES = 32;
  localparam int SLOTS = 16;
  localparam int COLUMNS = 32;
  localparam int COLS_PER_BANK = 8;
  localparam int COLUMN_BITS = 5;
  localparam int LOCAL_BITS = 3;
  localparam int BUFFER_WORDS = 64;
  localparam int REPORT_WORST = 3;

  // Registers a byte passes, in order
  localparam int F0 = 0;
  localparam int T5 = 6;
  localparam int X0 = 7;
  localparam int X1 = 8;
  localparam int X2 = 9;
  localparam int X3A = 10;
  localparam int X3B = 11;
  localparam int X4 = 12;
  localparam int B1 = 13;
  localparam int B2 = 14;
  localparam int STAGING = 15;
  localparam int B3 = 16;
  localparam int W = 17;
  localparam int STAGES = 18;

  // Places where a held cycle is spent
  localparam int TOKENIZER = 0;
  localparam int CROSSBAR = 1;
  localparam int BANK = 2;
  localparam int PORT = 3;
  localparam int FULL = 4;
  localparam int PLACES = 5;

  csvp_tb bench ();

  int limit = 18;
  bit trace = 1'b0;

  initial begin
    void'($value$plusargs("latency_limit=%d", limit));
    trace = $test$plusargs("latency_trace");
  end

  // Tokenizer probes
  logic                   core_reset;
  logic                   read_issue;
  logic                   fetch_advance;
  logic                   token_advance;
  logic                   token_reset;
  logic                   token_valid [T5 + 1];
  logic [LANES-1:0]       lane_valid;
  logic [8*LANES-1:0]     lane_byte;
  logic [LANES*5-1:0]     lane_column;

  assign core_reset = bench.dut.core_reset;
  assign token_reset = bench.dut.u_tokenizer.core_reset_edge;
  assign read_issue = bench.dut.u_tokenizer.u_input_queue.read_issue;
  assign fetch_advance = bench.dut.u_tokenizer.fetch_advance;
  assign token_advance = bench.dut.u_tokenizer.advance;
  assign token_valid[0] = bench.dut.u_tokenizer.fetch_valid;
  assign token_valid[1] = bench.dut.u_tokenizer.f1_valid;
  assign token_valid[2] = bench.dut.u_tokenizer.t1_valid;
  assign token_valid[3] = bench.dut.u_tokenizer.t2_valid;
  assign token_valid[4] = bench.dut.u_tokenizer.t3_valid;
  assign token_valid[5] = bench.dut.u_tokenizer.t4_valid;
  assign token_valid[6] = bench.dut.u_tokenizer.tok_valid;
  assign lane_valid = bench.dut.u_tokenizer.tok_lane_valid;
  assign lane_byte = bench.dut.u_tokenizer.tok_lane_byte;
  assign lane_column = bench.dut.u_tokenizer.tok_lane_column;

  // Crossbar probes
  logic                   xbar_stall;
  logic [1:0]             x0_count;
  logic                   x2_load;
  logic                   x_advance;
  logic                   x1_valid;
  logic [LANES-1:0]       x1_lane_valid;
  logic [8*LANES-1:0]     x1_lane_byte;
  logic                   x2_valid;
  logic                   pass_valid;
  logic [LANES-1:0]       pass_carried;
  logic [8*LANES-1:0]     pass_byte;
  logic [5*LANES-1:0]     pass_column;
  logic [2*LANES-1:0]     pass_bank;
  logic                   x3a_valid [BANKS];
  logic                   x3b_valid [BANKS];
  logic [BANKS-1:0]       bank_in_valid;
  logic [BANKS-1:0]       bank_stall;
  logic [SLOTS*8-1:0]     bank_in_byte [BANKS];
  logic [SLOTS*5-1:0]     bank_in_column [BANKS];
  logic [SLOTS-1:0]       bank_in_slot_valid [BANKS];

  assign xbar_stall = bench.dut.xbar_stall;
  assign x0_count = bench.dut.u_xbar_lookup.u_skid.count;
  assign x2_load = bench.dut.x2_load;
  assign x_advance = bench.dut.x_advance;
  assign x1_valid = bench.dut.x1_valid;
  assign x1_lane_valid = bench.dut.x1_lane_valid;
  assign x1_lane_byte = bench.dut.x1_lane_byte;
  assign x2_valid = bench.dut.x2_valid;
  assign pass_valid = bench.dut.pass_valid;
  assign pass_carried = bench.dut.pass_carried;
  assign pass_byte = bench.dut.pass_byte;
  assign pass_column = bench.dut.pass_column;
  assign pass_bank = bench.dut.pass_bank;
  assign bank_in_valid = bench.dut.bank_in_valid;
  assign bank_stall = bench.dut.bank_stall;

`define EDGE_PROBE(k) \
  assign x3a_valid[k] = bench.dut.g_bank[k].u_xbar_compact.first_valid; \
  assign x3b_valid[k] = bench.dut.g_bank[k].u_xbar_compact.out_valid; \
  assign bank_in_byte[k] = bench.dut.bank_in_byte[k]; \
  assign bank_in_column[k] = bench.dut.bank_in_column[k]; \
  assign bank_in_slot_valid[k] = bench.dut.bank_in_slot_valid[k];

  `EDGE_PROBE(0)
  `EDGE_PROBE(1)
  `EDGE_PROBE(2)
  `EDGE_PROBE(3)

  // Bank probes
  logic                                 bank_reset [BANKS];
  logic [1:0]                           b1_count [BANKS];
  logic                                 bank_hold [BANKS];
  logic                                 b2_valid [BANKS];
  logic [SLOTS*8-1:0]                   b2_byte [BANKS];
  logic [SLOTS-1:0]                     b2_hit [BANKS];
  logic [SLOTS*LOCAL_BITS-1:0]          b2_local [BANKS];
  logic [COLS_PER_BANK-1:0]             want [BANKS];
  logic [COLS_PER_BANK-1:0]             grant [BANKS];
  logic [COLS_PER_BANK-1:0]             blocked [BANKS];
  logic [COLS_PER_BANK*COLUMN_BITS-1:0] bank_columns [BANKS];
  logic                                 write_enable [BANKS][GROUPS];
  logic [6:0]                           write_address [BANKS][GROUPS];
  logic [63:0]                          write_data [BANKS][GROUPS];
  logic [63:0]                          write_mask [BANKS][GROUPS];

`define MEMORY_PROBE(k, g) \
  assign write_enable[k][g] = bench.dut.u_bank``k.g_memory[g].u_sram.u_macro.wen_in; \
  assign write_address[k][g] = bench.dut.u_bank``k.g_memory[g].u_sram.u_macro.waddr_in; \
  assign write_data[k][g] = bench.dut.u_bank``k.g_memory[g].u_sram.u_macro.wdata_in; \
  assign write_mask[k][g] = bench.dut.u_bank``k.g_memory[g].u_sram.u_macro.wmask_in;

`define PACKER_PROBE(k, i) \
  assign blocked[k][i] = bench.dut.u_bank``k.g_packer[i].u_packer.blocked;

`define BANK_PROBE(k) \
  `MEMORY_PROBE(k, 0) \
  `MEMORY_PROBE(k, 1) \
  `MEMORY_PROBE(k, 2) \
  `MEMORY_PROBE(k, 3) \
  `PACKER_PROBE(k, 0) \
  `PACKER_PROBE(k, 1) \
  `PACKER_PROBE(k, 2) \
  `PACKER_PROBE(k, 3) \
  `PACKER_PROBE(k, 4) \
  `PACKER_PROBE(k, 5) \
  `PACKER_PROBE(k, 6) \
  `PACKER_PROBE(k, 7) \
  assign bank_reset[k] = bench.dut.u_bank``k.reset; \
  assign b1_count[k] = bench.dut.u_bank``k.u_skid.count; \
  assign bank_hold[k] = bench.dut.u_bank``k.hold; \
  assign b2_valid[k] = bench.dut.u_bank``k.pass_valid; \
  assign b2_byte[k] = bench.dut.u_bank``k.pass_byte; \
  assign b2_hit[k] = bench.dut.u_bank``k.pass_hit; \
  assign b2_local[k] = bench.dut.u_bank``k.pass_local; \
  assign want[k] = bench.dut.u_bank``k.u_write_arbiter.full_want | bench.dut.u_bank``k.u_write_arbiter.partial_want; \
  assign grant[k] = bench.dut.u_bank``k.u_write_arbiter.grant; \
  assign bank_columns[k] = bench.dut.u_bank``k.cfg_columns;

  `BANK_PROBE(0)
  `BANK_PROBE(1)
  `BANK_PROBE(2)
  `BANK_PROBE(3)

  // One byte on its way, with the edge at which it entered each register
  class ByteRecord;
    longint entry [STAGES];
    int     held [PLACES];
    int     port_free;  // staging cycles without a hold
    int     lane;
    int     column;
    int     bank;
    int     local_buffer;
    byte    value;

    function void enter(int stage, longint at_edge);
      entry[stage] = at_edge;
    endfunction

    function void hold(int place);
      held[place]++;
    endfunction
  endclass

  // A tokenizer beat, or the bytes of one bank in one pass
  class Beat;
    longint    entry [T5 + 1];
    int        held;
    ByteRecord bytes [$];

    function void enter(int stage, longint at_edge);
      entry[stage] = at_edge;
    endfunction
  endclass

  // Model of the pipeline, moved by the design's own stage enables
  Beat       token [T5 + 1];
  Beat       x0 [$];
  Beat       x1;
  bit        x2_full;
  ByteRecord x2 [LANES];
  Beat       x3a;
  Beat       x3b;
  Beat       x4 [BANKS];
  Beat       b1 [BANKS][$];
  Beat       b2 [BANKS];
  ByteRecord staged [COLUMNS][$];

  // Word being filled, per local buffer
  int word_address [BANKS][COLS_PER_BANK];
  int word_bytes [BANKS][COLS_PER_BANK];

  // Results
  longint edge_count = 0;
  longint bytes_measured = 0;
  longint over_limit = 0;
  int histogram [int];
  int raw_histogram [int];
  int worst = -1;
  int raw_worst = -1;
  int errors = 0;
  int resets = 0;
  int reported = 0;
  longint held_bytes [PLACES];
  int held_worst [PLACES];
  longint waited_bytes = 0;
  int waited_worst = 0;
  longint unstalled = 0;
  int stage_first [STAGES];
  int stage_last [STAGES];

  typedef struct {
    int     latency;
    int     raw;
    int     column;
    longint read_edge;
    longint write_edge;
    int     held [PLACES];
    int     waited;
  } sample_t;

  sample_t worst_samples [$];

  task automatic error(string message);
    errors++;
    if (reported < 20) $display("%0.3f ns  latency: %s", $realtime, message);
    reported++;
  endtask

  // Beats in the tokenizer, and bytes after it
  function automatic int in_flight();
    int total = 0;
    foreach (token[s]) if (token[s] != null) total++;
    foreach (x0[i]) total += x0[i].bytes.size();
    if (x1 != null) total += x1.bytes.size();
    foreach (x2[lane]) if (x2[lane] != null) total++;
    if (x3a != null) total += x3a.bytes.size();
    if (x3b != null) total += x3b.bytes.size();
    for (int k = 0; k < BANKS; k++) begin
      if (x4[k] != null) total += x4[k].bytes.size();
      foreach (b1[k][i]) total += b1[k][i].bytes.size();
      if (b2[k] != null) total += b2[k].bytes.size();
    end
    foreach (staged[c]) total += staged[c].size();
    return total;
  endfunction

  task automatic clear();
    foreach (token[s]) token[s] = null;
    x0.delete();
    x1 = null;
    x2_full = 1'b0;
    foreach (x2[lane]) x2[lane] = null;
    x3a = null;
    x3b = null;
    for (int k = 0; k < BANKS; k++) begin
      x4[k] = null;
      b1[k].delete();
      b2[k] = null;
      for (int i = 0; i < COLS_PER_BANK; i++) begin
        word_address[k][i] = -1;
        word_bytes[k][i] = 0;
      end
    end
    foreach (staged[c]) staged[c].delete();
  endtask

  initial begin
    clear();
    for (int p = 0; p < PLACES; p++) begin
      held_bytes[p] = 0;
      held_worst[p] = 0;
    end
    for (int s = 0; s < STAGES; s++) begin
      stage_first[s] = -1;
      stage_last[s] = -1;
    end
  end

  task automatic hold_beat(Beat beat, int place);
    if (beat != null) foreach (beat.bytes[i]) beat.bytes[i].hold(place);
  endtask

  task automatic enter_beat(Beat beat, int stage, longint at_edge);
    if (beat != null) foreach (beat.bytes[i]) beat.bytes[i].enter(stage, at_edge);
  endtask

  // A byte reaches its memory
  task automatic record(ByteRecord entry, longint write_edge);
    sample_t sample;
    int held = 0;
    int waited = entry.port_free - 1;
    int raw;
    int net;

    entry.entry[B3] = write_edge - 1;
    entry.entry[W] = write_edge;
    for (int p = 0; p < PLACES; p++) held += entry.held[p];
    raw = int'(write_edge - entry.entry[F0]);
    net = raw - held;
    if (waited < 0 || net != W + waited) begin
      error($sformatf("column %0d byte read at edge %0d, written at edge %0d: %0d held and %0d waiting cycles do not add up",
                      entry.column, entry.entry[F0], write_edge, held, waited));
      return;
    end

    bytes_measured++;
    if (histogram.exists(net)) histogram[net]++;
    else histogram[net] = 1;
    if (raw_histogram.exists(raw)) raw_histogram[raw]++;
    else raw_histogram[raw] = 1;
    if (net > worst) worst = net;
    if (raw > raw_worst) raw_worst = raw;
    if (net > limit) over_limit++;
    for (int p = 0; p < PLACES; p++)
      if (entry.held[p] != 0) begin
        held_bytes[p]++;
        if (entry.held[p] > held_worst[p]) held_worst[p] = entry.held[p];
      end
    if (waited != 0) begin
      waited_bytes++;
      if (waited > waited_worst) waited_worst = waited;
    end

    // Registers reached by bytes that were never held
    if (held == 0) begin
      unstalled++;
      for (int s = 0; s < STAGES; s++) begin
        int cycle = int'(entry.entry[s] - entry.entry[F0]);
        if (stage_first[s] < 0 || cycle < stage_first[s]) stage_first[s] = cycle;
        if (cycle > stage_last[s]) stage_last[s] = cycle;
      end
    end

    if (trace)
      $display("edge %0d  column %0d byte read at edge %0d: %0d cycles, %0d held (%0d %0d %0d %0d %0d), %0d waiting",
               write_edge, entry.column, entry.entry[F0], net, held, entry.held[TOKENIZER], entry.held[CROSSBAR],
               entry.held[BANK], entry.held[PORT], entry.held[FULL], waited);

    sample.latency = net;
    sample.raw = raw;
    sample.column = entry.column;
    sample.read_edge = entry.entry[F0];
    sample.write_edge = write_edge;
    sample.held = entry.held;
    sample.waited = waited;
    if (worst_samples.size() < REPORT_WORST || net > worst_samples[$].latency
        || (net == worst_samples[$].latency && raw > worst_samples[$].raw)) begin
      int position = worst_samples.size();
      while (position > 0 && (worst_samples[position - 1].latency < net
             || (worst_samples[position - 1].latency == net && worst_samples[position - 1].raw < raw)))
        position--;
      worst_samples.insert(position, sample);
      if (worst_samples.size() > REPORT_WORST) void'(worst_samples.pop_back());
    end
  endtask

  // One memory write: which local buffer, and which of its bytes are new
  task automatic take_write(int k, int g, longint write_edge);
    int address = int'(write_address[k][g]);
    int local_buffer = g + GROUPS * (address / BUFFER_WORDS);
    int column = int'(bank_columns[k][COLUMN_BITS * local_buffer +: COLUMN_BITS]);
    int filled = 0;
    int start;

    // The packer writes a word under a byte mask that runs from byte 0, and
    // each later write of the same word repeats the bytes already written.
    for (int b = 0; b < 8; b++) begin
      logic [7:0] lane_mask = write_mask[k][g][8 * b +: 8];
      if (lane_mask == 8'hff && filled == b) filled = b + 1;
      else if (lane_mask != 8'h00) begin
        error($sformatf("bank %0d memory %0d word %0d: byte mask %016x is not a run from byte 0", k, g,
                        address, write_mask[k][g]));
        return;
      end
    end

    if (word_address[k][local_buffer] != address) begin
      word_address[k][local_buffer] = address;
      word_bytes[k][local_buffer] = 0;
    end
    start = word_bytes[k][local_buffer];
    if (filled < start) begin
      error($sformatf("bank %0d buffer %0d word %0d: %0d bytes written after %0d", k, local_buffer, address,
                      filled, start));
      return;
    end
    word_bytes[k][local_buffer] = filled;
    if (trace)
      $display("edge %0d  bank %0d memory %0d word %0d (column %0d): bytes %0d to %0d", write_edge, k, g, address,
               column, start, filled - 1);

    for (int b = start; b < filled; b++) begin
      ByteRecord entry;
      byte value = write_data[k][g][8 * b +: 8];
      if (staged[column].size() == 0) begin
        error($sformatf("bank %0d buffer %0d (column %0d) word %0d byte %0d: no byte of this column in staging",
                        k, local_buffer, column, address, b));
        return;
      end
      entry = staged[column].pop_front();
      if (entry.value != value || entry.bank != k || entry.local_buffer != local_buffer) begin
        error($sformatf("column %0d word %0d byte %0d: %02x written in bank %0d buffer %0d, %02x staged in bank %0d buffer %0d",
                        column, address, b, value, k, local_buffer, entry.value, entry.bank, entry.local_buffer));
        return;
      end
      record(entry, write_edge);
    end
  endtask

  // The model must hold exactly the beats that the design holds
  task automatic compare();
    for (int s = 0; s <= T5; s++)
      if ((token[s] != null) != token_valid[s])
        error($sformatf("tokenizer stage %0d: valid %b, the harness has %s", s, token_valid[s],
                        token[s] == null ? "no beat" : "a beat"));
    if (x0.size() != int'(x0_count))
      error($sformatf("X0 skid holds %0d beats, the harness has %0d", x0_count, x0.size()));
    if ((x1 != null) != x1_valid) error($sformatf("X1 valid %b, the harness disagrees", x1_valid));
    if (x2_full != x2_valid) error($sformatf("X2 valid %b, the harness disagrees", x2_valid));
    for (int k = 0; k < BANKS; k++) begin
      if ((x3a != null) != x3a_valid[k]) error($sformatf("bank %0d X3a valid %b, the harness disagrees", k, x3a_valid[k]));
      if ((x3b != null) != x3b_valid[k]) error($sformatf("bank %0d X3b valid %b, the harness disagrees", k, x3b_valid[k]));
      if (x4[k] != null && x4[k].bytes.size() != 0 && !bank_in_valid[k])
        error($sformatf("bank %0d X4 holds bytes without bank_in_valid", k));
      if (b1[k].size() != int'(b1_count[k]))
        error($sformatf("bank %0d B1 skid holds %0d passes, the harness has %0d", k, b1_count[k], b1[k].size()));
      if ((b2[k] != null) != b2_valid[k]) error($sformatf("bank %0d B2 valid %b, the harness disagrees", k, b2_valid[k]));
    end
  endtask

  // Write port: a byte in staging is held while its buffer is full, or while
  // its packer wants the port and the other buffer of its group has it.
  task automatic staging_cycle();
    for (int c = 0; c < COLUMNS; c++)
      foreach (staged[c][i]) begin
        ByteRecord entry = staged[c][i];
        int k = entry.bank;
        int local_buffer = entry.local_buffer;
        if (blocked[k][local_buffer]) entry.held[FULL]++;
        else if (want[k][local_buffer] && !grant[k][local_buffer]) entry.held[PORT]++;
        else entry.port_free++;
      end
  endtask

  task automatic bank_cycle(int k, longint next_edge);
    // B2 to staging
    if (b2[k] != null && !bank_hold[k]) begin
      foreach (b2[k].bytes[j]) begin
        ByteRecord entry = b2[k].bytes[j];
        int local_buffer = int'(b2_local[k][LOCAL_BITS * j +: LOCAL_BITS]);
        if (!b2_hit[k][j] || b2_byte[k][8 * j +: 8] != entry.value
            || int'(bank_columns[k][COLUMN_BITS * local_buffer +: COLUMN_BITS]) != entry.column)
          error($sformatf("bank %0d B2 slot %0d: byte %02x of column %0d expected", k, j, entry.value, entry.column));
        entry.local_buffer = local_buffer;
        entry.entry[STAGING] = next_edge;
        entry.port_free = 0;
        staged[entry.column].push_back(entry);
      end
      b2[k] = null;
    end else hold_beat(b2[k], BANK);

    // B1 skid to B2. A pass behind the skid head is there only because the
    // skid took one more beat as the stall was decided, so its wait is the
    // stall's too and counts as held.
    if (!bank_hold[k]) begin
      if (b1[k].size() != 0) begin
        b2[k] = b1[k].pop_front();
        enter_beat(b2[k], B2, next_edge);
      end
    end
    foreach (b1[k][i]) hold_beat(b1[k][i], BANK);

    // X4 to the B1 skid
    if (bank_in_valid[k] && !bank_stall[k]) begin
      Beat pass = x4[k];
      int count;
      if (pass == null) pass = new;
      count = pass.bytes.size();
      if (bank_in_slot_valid[k] != SLOTS'((1 << count) - 1))
        error($sformatf("bank %0d X4 slots %04x, %0d bytes expected", k, bank_in_slot_valid[k], count));
      foreach (pass.bytes[j])
        if (bank_in_byte[k][8 * j +: 8] != pass.bytes[j].value
            || int'(bank_in_column[k][COLUMN_BITS * j +: COLUMN_BITS]) != pass.bytes[j].column)
          error($sformatf("bank %0d X4 slot %0d: byte %02x of column %0d expected", k, j, pass.bytes[j].value,
                          pass.bytes[j].column));
      enter_beat(pass, B1, next_edge);
      b1[k].push_back(pass);
      x4[k] = null;
    end else hold_beat(x4[k], CROSSBAR);
  endtask

  task automatic crossbar_cycle(longint next_edge);
    // X3b to X4
    if (x_advance) begin
      for (int k = 0; k < BANKS; k++) begin
        if (x4[k] != null && x4[k].bytes.size() != 0) error($sformatf("bank %0d X4 overwritten", k));
        x4[k] = null;
        if (x3b != null)
          foreach (x3b.bytes[i])
            if (x3b.bytes[i].bank == k) begin
              if (x4[k] == null) x4[k] = new;
              x3b.bytes[i].entry[X4] = next_edge;
              x4[k].bytes.push_back(x3b.bytes[i]);
            end
      end

      // X3a to X3b
      x3b = x3a;
      enter_beat(x3b, X3B, next_edge);

      // X2 to X3a, the lanes of this pass
      x3a = null;
      if (pass_valid) begin
        x3a = new;
        for (int lane = 0; lane < LANES; lane++)
          if (pass_carried[lane]) begin
            ByteRecord entry = x2[lane];
            if (entry == null) begin
              error($sformatf("X2 pass carries lane %0d, which holds no byte", lane));
              continue;
            end
            if (pass_byte[8 * lane +: 8] != entry.value || int'(pass_column[5 * lane +: 5]) != entry.column)
              error($sformatf("X2 lane %0d: byte %02x of column %0d expected", lane, entry.value, entry.column));
            entry.bank = int'(pass_bank[2 * lane +: 2]);
            entry.entry[X3A] = next_edge;
            x3a.bytes.push_back(entry);
            x2[lane] = null;
          end
      end
    end else begin
      hold_beat(x3b, CROSSBAR);
      hold_beat(x3a, CROSSBAR);
    end

    // Lanes still waiting for a later pass, or for the advance
    foreach (x2[lane]) if (x2[lane] != null) x2[lane].held[CROSSBAR]++;

    // X1 to X2, and the X0 skid head to X1, with a beat behind the head held
    // as in the bank's skid
    if (x2_load) begin
      foreach (x2[lane]) if (x2[lane] != null) error($sformatf("X2 lane %0d left behind by its chunk", lane));
      x2_full = x1 != null;
      foreach (x2[lane]) x2[lane] = null;
      if (x1 != null) begin
        foreach (x1.bytes[i]) begin
          ByteRecord entry = x1.bytes[i];
          if (!x1_lane_valid[entry.lane] || x1_lane_byte[8 * entry.lane +: 8] != entry.value)
            error($sformatf("X1 lane %0d: byte %02x expected", entry.lane, entry.value));
          entry.entry[X2] = next_edge;
          x2[entry.lane] = entry;
        end
        if ($countones(x1_lane_valid) != x1.bytes.size())
          error($sformatf("X1 has %0d valid lanes, the harness %0d", $countones(x1_lane_valid), x1.bytes.size()));
      end
      x1 = null;
      if (x0.size() != 0) begin
        x1 = x0.pop_front();
        enter_beat(x1, X1, next_edge);
      end
    end else hold_beat(x1, CROSSBAR);
    foreach (x0[i]) hold_beat(x0[i], CROSSBAR);
  endtask

  task automatic tokenizer_cycle(longint next_edge);
    // T5 to the X0 skid, where the beat's bytes become known
    if (token[T5] != null && !xbar_stall) begin
      Beat beat = token[T5];
      for (int lane = 0; lane < LANES; lane++)
        if (lane_valid[lane]) begin
          ByteRecord entry = new;
          for (int s = 0; s <= T5; s++) entry.enter(s, beat.entry[s]);
          entry.entry[X0] = next_edge;
          entry.held[TOKENIZER] = beat.held;
          entry.lane = lane;
          entry.value = lane_byte[8 * lane +: 8];
          entry.column = int'(lane_column[COLUMN_BITS * lane +: COLUMN_BITS]);
          beat.bytes.push_back(entry);
        end
      x0.push_back(beat);
      token[T5] = null;
      if (trace) $display("edge %0d  tokenizer beat read at edge %0d, lanes %08x", next_edge, beat.entry[F0], lane_valid);
    end

    // T1 to T5 on the tokenizer's advance, F0 and F1 also under the
    // configuration hold, which sends a bubble into T1
    if (token_advance) begin
      for (int s = T5; s > 2; s--) token[s] = token[s - 1];
      token[2] = fetch_advance ? token[1] : null;
      if (fetch_advance) begin
        token[1] = token[0];
        token[0] = null;
        if (read_issue) begin
          token[0] = new;
          token[0].held = 0;
        end
      end
    end
    for (int s = 0; s <= T5; s++)
      if (token[s] != null) begin
        bit moved = token_advance && (s >= 2 || fetch_advance);
        if (moved) token[s].enter(s, next_edge);
        else token[s].held++;
      end
    if (read_issue && !fetch_advance) error("input-queue read without the fetch advance");
  endtask

  // Everything is sampled at the falling edge, for the rising edge after it.
  // The bench starts core_clk with a rising edge, so falling edge n follows
  // rising edge n.
  always @(negedge bench.core_clk) begin
    longint next_edge;
    bit in_reset;

    edge_count++;
    next_edge = edge_count + 1;
    in_reset = core_reset || token_reset;
    for (int k = 0; k < BANKS; k++) in_reset |= bank_reset[k];

    if (in_reset) begin
      if (in_flight() != 0) resets++;
      clear();
    end else begin
      compare();
      if (trace && read_issue) $display("edge %0d  input-queue read", next_edge);

      // Downstream first, so that every register is emptied before it is filled
      for (int k = 0; k < BANKS; k++)
        for (int g = 0; g < GROUPS; g++)
          if (write_enable[k][g]) take_write(k, g, next_edge);
      staging_cycle();
      for (int k = 0; k < BANKS; k++) bank_cycle(k, next_edge);
      crossbar_cycle(next_edge);
      tokenizer_cycle(next_edge);
    end
  end

  final begin
    string line;
    int left = in_flight();
    string names [STAGES] = '{"F0", "F1", "T1", "T2", "T3", "T4", "T5", "X0", "X1", "X2", "X3a", "X3b", "X4",
                              "B1", "B2", "staging", "B3", "W"};
    string registers [STAGES] = '{
      "u_tokenizer.u_input_queue.g_macro[*].u_sram.u_macro.rdata_out",
      "u_tokenizer.f1_data",
      "u_tokenizer.u_classify.out_byte",
      "u_tokenizer.u_escape.out_byte",
      "u_tokenizer.u_quote.out_byte",
      "u_tokenizer.u_boundary.out_byte",
      "u_tokenizer.u_column.out_byte",
      "u_xbar_lookup.u_skid.entry0/entry1",
      "u_xbar_lookup.lane_byte",
      "u_xbar_rank.pass_byte",
      "g_bank[*].u_xbar_compact.first",
      "g_bank[*].u_xbar_compact.second",
      "g_bank[*].u_xbar_edge.bank_in_byte",
      "u_bank*.u_skid.entry0/entry1",
      "u_bank*.pass_byte",
      "u_bank*.g_packer[*].u_packer.stage",
      "u_bank*.g_memory[*].data",
      "u_bank*.g_memory[*].u_sram.u_macro.mem"};

    if (left != 0) error($sformatf("%0d tokenizer beats and bytes read but never written", left));
    if (bytes_measured == 0) error("no byte measured");

    $display("LATENCY bytes %0d", bytes_measured);
    $display("LATENCY limit %0d", limit);
    $display("LATENCY over %0d", over_limit);
    line = "LATENCY histogram";
    foreach (histogram[latency]) line = {line, $sformatf(" %0d:%0d", latency, histogram[latency])};
    $display("%s", line);
    line = "LATENCY raw histogram";
    foreach (raw_histogram[latency]) line = {line, $sformatf(" %0d:%0d", latency, raw_histogram[latency])};
    $display("%s", line);
    $display("LATENCY raw max %0d", raw_worst);
    $display("LATENCY held tokenizer %0d %0d crossbar %0d %0d bank %0d %0d port %0d %0d full %0d %0d",
             held_bytes[TOKENIZER], held_worst[TOKENIZER], held_bytes[CROSSBAR], held_worst[CROSSBAR],
             held_bytes[BANK], held_worst[BANK], held_bytes[PORT], held_worst[PORT], held_bytes[FULL],
             held_worst[FULL]);
    $display("LATENCY waited %0d %0d", waited_bytes, waited_worst);
    $display("LATENCY unstalled %0d", unstalled);
    if (unstalled != 0)
      for (int s = 0; s < STAGES; s++)
        $display("LATENCY stage %s %0d %0d %s", names[s], stage_first[s], stage_last[s], registers[s]);
    foreach (worst_samples[i])
      $display("LATENCY worst %0d raw %0d column %0d read %0d written %0d held %0d %0d %0d %0d %0d waited %0d",
               worst_samples[i].latency, worst_samples[i].raw, worst_samples[i].column, worst_samples[i].read_edge,
               worst_samples[i].write_edge, worst_samples[i].held[TOKENIZER], worst_samples[i].held[CROSSBAR],
               worst_samples[i].held[BANK], worst_samples[i].held[PORT], worst_samples[i].held[FULL],
               worst_samples[i].waited);
    if (resets != 0) $display("LATENCY resets %0d", resets);
    $display("LATENCY errors %0d", errors);
    $display("LATENCY max %0d", worst);
  end

endmodule
