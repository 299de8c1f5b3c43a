// Beat queue and output register of the column stream. The drain reserves
// an entry when it reads a beat's first word, fills the low half a cycle
// later and the high half the cycle after, and only then marks the entry
// valid. Four entries cover that round trip at one beat a cycle.
// m_axis_col_tready reaches only the pop logic and the output clock gate.
module csvp_bank_output
  import csvp_pkg::*;
#(
  localparam int ENTRY_BITS = 2,
  localparam int META_BITS = COLUMN_BITS + 16 + 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   allocate,
  output logic                   space,
  output logic [ENTRY_BITS-1:0]  next_entry,

  input  logic                   low_valid,
  input  logic [ENTRY_BITS-1:0]  low_entry,
  input  logic [63:0]            low_data,
  input  logic [META_BITS-1:0]   low_meta,
  input  logic                   high_valid,
  input  logic [ENTRY_BITS-1:0]  high_entry,
  input  logic [63:0]            high_data,

  output logic [127:0]           m_axis_col_tdata,
  output logic [COLUMN_BITS-1:0] m_axis_col_tdest,
  output logic [15:0]            m_axis_col_tkeep,
  output logic                   m_axis_col_tlast,
  output logic                   m_axis_col_tuser,
  output logic                   m_axis_col_tvalid,
  input  logic                   m_axis_col_tready,

  output logic                   idle
);

  localparam int DEPTH = 1 << ENTRY_BITS;

  logic [63:0]           entry_low [DEPTH];
  logic [63:0]           entry_high [DEPTH];
  logic [META_BITS-1:0]  entry_meta [DEPTH];
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      low_clk;
  logic [DEPTH-1:0]      high_clk;
  logic [ENTRY_BITS:0]   allocate_index;
  logic [ENTRY_BITS:0]   pop_index;
  logic [ENTRY_BITS-1:0] head;
  logic                  pop;
  logic                  output_clk;

  assign head = pop_index[ENTRY_BITS-1:0];
  assign next_entry = allocate_index[ENTRY_BITS-1:0];
  assign space = allocate_index != {~pop_index[ENTRY_BITS], pop_index[ENTRY_BITS-1:0]};
  assign pop = entry_valid[head] && (!m_axis_col_tvalid || m_axis_col_tready);
  assign idle = allocate_index == pop_index && !m_axis_col_tvalid;

  // Queue control
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_index <= '0;
      pop_index <= '0;
      entry_valid <= '0;
      m_axis_col_tvalid <= 1'b0;
    end else begin
      if (allocate) allocate_index <= allocate_index + 1'b1;
      if (pop) pop_index <= pop_index + 1'b1;
      for (int e = 0; e < DEPTH; e++) begin
        if (high_valid && high_entry == ENTRY_BITS'(e)) entry_valid[e] <= 1'b1;
        else if (pop && head == ENTRY_BITS'(e)) entry_valid[e] <= 1'b0;
      end
      if (pop) m_axis_col_tvalid <= 1'b1;
      else if (m_axis_col_tready) m_axis_col_tvalid <= 1'b0;
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    csvp_clock_gate u_low_gate (
      .clk(clk),
      .enable(reset || (low_valid && low_entry == ENTRY_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(low_clk[e])
    );

    csvp_clock_gate u_high_gate (
      .clk(clk),
      .enable(reset || (high_valid && high_entry == ENTRY_BITS'(e))),
      .test_enable(test_enable),
      .gated_clk(high_clk[e])
    );

    logic [63:0]          low;
    logic [63:0]          high;
    logic [META_BITS-1:0] meta;

    always_ff @(posedge low_clk[e]) begin
      low <= low_data;
      meta <= low_meta;
    end

    always_ff @(posedge high_clk[e]) begin
      high <= high_data;
    end

    assign entry_low[e] = low;
    assign entry_high[e] = high;
    assign entry_meta[e] = meta;
  end

  // Output register
  csvp_clock_gate u_output_gate (
    .clk(clk),
    .enable(reset || pop),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  // The beat's flags are control outputs, so reset clears them; tdata and
  // the rest of the beat are data and are not reset.
  always_ff @(posedge output_clk) begin
    m_axis_col_tdata <= {entry_high[head], entry_low[head]};
    {m_axis_col_tdest, m_axis_col_tkeep} <= entry_meta[head][META_BITS-1:2];
    if (reset) begin
      m_axis_col_tlast <= 1'b0;
      m_axis_col_tuser <= 1'b0;
    end else begin
      {m_axis_col_tlast, m_axis_col_tuser} <= entry_meta[head][1:0];
    end
  end

endmodule
