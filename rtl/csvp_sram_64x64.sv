// 64-word by 64-bit two-clock register file
module csvp_sram_64x64 (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

endmodule
