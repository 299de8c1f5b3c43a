// Configuration decode. A configuration beat leaving X1 is captured, counted
// per block of 8 columns, and then checked and given each column's local
// index, so the verdict is ready before the beat's round reaches the
// checker's word stage. An accepted beat is written as the pending set with
// the banks' column lists, and that set becomes active, with a one-cycle
// cfg_apply, once the tokenizer asks for it and every stage and bank is empty.
module csvp_config_decode
  import csvp_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int TABLE = 1 << COLUMN_BITS,
  localparam int SIZE_BITS = $clog2(COLUMNS + 1)
) (
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 test_enable,

  // Configuration beat from X1
  input  logic                                                 load,
  input  logic [LANES-1:0][7:0]                                beat,
  output logic                                                 config_reject,

  // Activation
  input  logic                                                 drain_request,
  input  logic                                                 pipeline_empty,
  input  logic [BANKS-1:0]                                     bank_idle,
  output logic                                                 cfg_apply,

  // Active set
  output logic [7:0]                                           cfg_delimiter,
  output logic [7:0]                                           cfg_quote,
  output logic [7:0]                                           cfg_escape,
  output logic [7:0]                                           cfg_terminator,
  output logic                                                 cfg_escape_enable,
  output logic [15:0]                                          cfg_expected,
  output logic [TABLE-1:0][BANK_BITS-1:0]                      lookup_bank,
  output logic [TABLE-1:0][GROUP_BITS-1:0]                     lookup_group,
  output logic [BANKS-1:0][COLS_PER_BANK-1:0][COLUMN_BITS-1:0] bank_columns
);

  typedef struct packed {
    logic [7:0]                        delimiter;
    logic [7:0]                        quote;
    logic [7:0]                        escape;
    logic [7:0]                        terminator;
    logic                              escape_enable;
    logic [15:0]                       expected;
    logic [COLUMNS-1:0][BANK_BITS-1:0] bank;
  } fields_t;

  typedef struct packed {
    fields_t                                              fields;
    logic [COLUMNS-1:0][GROUP_BITS-1:0]                   group;
    logic [BANKS-1:0][COLS_PER_BANK-1:0][COLUMN_BITS-1:0] columns;
  } config_t;

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    value.fields.delimiter = RESET_DELIMITER;
    value.fields.quote = RESET_QUOTE;
    value.fields.escape = RESET_ESCAPE;
    value.fields.terminator = RESET_TERMINATOR;
    for (int column = 0; column < COLUMNS; column++) begin
      value.fields.bank[column] = BANK_BITS'(column % BANKS);
      value.group[column] = GROUP_BITS'((column / BANKS) % GROUPS);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < COLS_PER_BANK; index++) begin
        value.columns[bank][index] = COLUMN_BITS'(BANKS * index + bank);
      end
    end
    return value;
  endfunction

  // Local reset
  // The decode holds over a thousand flops across the spine, so it takes the
  // core reset through a register of its own. The reset lasts at least eight
  // cycles and the ports open two cycles after it, so the decode leaving
  // reset one cycle later is never seen.
  logic decode_reset;

  always_ff @(posedge clk) begin
    decode_reset <= reset;
  end

  // Capture
  logic    captured_valid;
  fields_t captured;
  logic    capture_clk;

  csvp_clock_gate u_capture_gate (
    .clk(clk),
    .enable(load || decode_reset),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge clk) begin
    if (decode_reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= load;
    end
  end

  always_ff @(posedge capture_clk) begin
    captured.delimiter <= beat[CFG_DELIMITER_BYTE];
    captured.quote <= beat[CFG_QUOTE_BYTE];
    captured.escape <= beat[CFG_ESCAPE_BYTE];
    captured.terminator <= beat[CFG_TERMINATOR_BYTE];
    captured.escape_enable <= beat[CFG_FLAGS_BYTE][0];
    captured.expected <= {beat[CFG_COUNT_BYTE + 1], beat[CFG_COUNT_BYTE]};
    captured.bank <= beat[CFG_MAP_BIT / 8 +: COLUMNS * BANK_BITS / 8];
  end

  // Counts within blocks of 8 columns
  localparam int BLOCKS = (COLUMNS + 7) / 8;

  logic [COLUMNS-1:0][2:0]            block_local_next;
  logic [BANKS-1:0][BLOCKS-1:0][3:0]  block_size_next;
  logic                               byte_reject;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      block_local_next[column] = '0;
      for (int other = column & ~7; other < column; other++) begin
        if (captured.bank[other] == captured.bank[column]) begin
          block_local_next[column] = block_local_next[column] + 1'b1;
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        block_size_next[bank][block] = '0;
        for (int column = 8 * block; column < 8 * block + 8 && column < COLUMNS; column++) begin
          if (captured.bank[column] == BANK_BITS'(bank)) begin
            block_size_next[bank][block] = block_size_next[bank][block] + 1'b1;
          end
        end
      end
    end
  end

  assign byte_reject = captured.delimiter == captured.quote
                    || captured.delimiter == captured.terminator
                    || captured.quote == captured.terminator
                    || (captured.escape_enable && (captured.escape == captured.delimiter
                                                   || captured.escape == captured.quote
                                                   || captured.escape == captured.terminator));

  logic                              counted_valid;
  fields_t                           counted;
  logic [COLUMNS-1:0][2:0]           counted_block_local;
  logic [BANKS-1:0][BLOCKS-1:0][3:0] counted_block_size;
  logic                              counted_reject;
  logic                              counted_clk;

  csvp_clock_gate u_counted_gate (
    .clk(clk),
    .enable(captured_valid || decode_reset),
    .test_enable(test_enable),
    .gated_clk(counted_clk)
  );

  always_ff @(posedge clk) begin
    if (decode_reset) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= captured_valid;
    end
  end

  always_ff @(posedge counted_clk) begin
    counted <= captured;
    counted_block_local <= block_local_next;
    counted_block_size <= block_size_next;
    counted_reject <= byte_reject || captured.expected > 16'(COLUMNS);
  end

  // Bank sizes and local indices
  logic                               map_reject;
  logic [COLUMNS-1:0][LOCAL_BITS-1:0] local_next;

  always_comb begin
    map_reject = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [SIZE_BITS-1:0] size;
      size = '0;
      for (int block = 0; block < BLOCKS; block++) begin
        size = size + SIZE_BITS'(counted_block_size[bank][block]);
      end
      if (size > SIZE_BITS'(COLS_PER_BANK)) begin
        map_reject = 1'b1;
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      logic [SIZE_BITS-1:0] index;
      index = SIZE_BITS'(counted_block_local[column]);
      for (int block = 0; block < column / 8; block++) begin
        index = index + SIZE_BITS'(counted_block_size[counted.bank[column]][block]);
      end
      local_next[column] = LOCAL_BITS'(index);
    end
  end

  logic                               checked_valid;
  fields_t                            checked;
  logic [COLUMNS-1:0][LOCAL_BITS-1:0] checked_local;
  logic                               checked_clk;

  csvp_clock_gate u_checked_gate (
    .clk(clk),
    .enable(counted_valid || decode_reset),
    .test_enable(test_enable),
    .gated_clk(checked_clk)
  );

  always_ff @(posedge clk) begin
    if (decode_reset) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= counted_valid;
    end
  end

  always_ff @(posedge checked_clk) begin
    checked <= counted;
    checked_local <= local_next;
    config_reject <= counted_reject || map_reject;
  end

  // Column lists
  config_t decoded;

  always_comb begin
    decoded.fields = checked;
    for (int column = 0; column < COLUMNS; column++) begin
      decoded.group[column] = GROUP_BITS'(checked_local[column]);
    end
    decoded.columns = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < COLS_PER_BANK; index++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (checked.bank[column] == BANK_BITS'(bank) && checked_local[column] == LOCAL_BITS'(index)) begin
            decoded.columns[bank][index] = decoded.columns[bank][index] | COLUMN_BITS'(column);
          end
        end
      end
    end
  end

  // Pending set
  // The pending set itself is not reset. pending_valid is, and an apply
  // without it leaves the active set as it was.
  config_t pending;
  logic    pending_valid;
  logic    pending_clk;

  csvp_clock_gate u_pending_gate (
    .clk(clk),
    .enable(checked_valid && !config_reject),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge clk) begin
    if (decode_reset) begin
      pending_valid <= 1'b0;
    end else if (checked_valid && !config_reject) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending <= decoded;
  end

  // Activation
  // bank_idle is registered in the bank and covers the cycle before, so we
  // take it only after the crossbar has been empty for two cycles.
  logic [1:0] empty_cycles;
  logic       apply_done;
  logic       busy;
  logic       apply;

  assign busy = captured_valid || counted_valid || checked_valid;
  assign apply = drain_request && pipeline_empty && !busy && empty_cycles == 2'd2 && bank_idle == '1
              && !apply_done;

  always_ff @(posedge clk) begin
    if (decode_reset) begin
      empty_cycles <= '0;
      apply_done <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      if (!pipeline_empty) begin
        empty_cycles <= '0;
      end else if (empty_cycles != 2'd2) begin
        empty_cycles <= empty_cycles + 1'b1;
      end
      if (apply) begin
        apply_done <= 1'b1;
      end else if (!drain_request) begin
        apply_done <= 1'b0;
      end
      cfg_apply <= apply;
    end
  end

  // Active set
  config_t active;
  logic    active_clk;

  csvp_clock_gate u_active_gate (
    .clk(clk),
    .enable((apply && pending_valid) || decode_reset),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (decode_reset) begin
      active <= reset_config();
    end else begin
      active <= pending;
    end
  end

  assign cfg_delimiter = active.fields.delimiter;
  assign cfg_quote = active.fields.quote;
  assign cfg_escape = active.fields.escape;
  assign cfg_terminator = active.fields.terminator;
  assign cfg_escape_enable = active.fields.escape_enable;
  assign cfg_expected = active.fields.expected;
  assign lookup_bank = (TABLE * BANK_BITS)'(active.fields.bank);
  assign lookup_group = (TABLE * GROUP_BITS)'(active.group);
  assign bank_columns = active.columns;

endmodule
