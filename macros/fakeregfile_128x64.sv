// Behavioural model of the kit's 128 x 64 register file
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= mem[raddr_in];
  end

endmodule
