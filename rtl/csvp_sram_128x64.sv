// Column-buffer memory wrapper, byte write mask
module csvp_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] write_bit_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_bit_mask[8*b +: 8] = {8{write_byte_mask[b]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_bit_mask),
    .rdata_out(read_data)
  );

endmodule
