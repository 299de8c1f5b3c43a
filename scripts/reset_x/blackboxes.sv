// Cells and macros kept as instances when the RTL is translated for Icarus

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [5:0]  raddr_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
