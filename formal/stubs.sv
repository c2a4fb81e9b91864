// outputs of the vector memories are free, since no queue property reads them
(* blackbox *)
module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

// the frontend has no global clock, so toggling_clock.v replaces this after elaboration
(* blackbox *)
module toggling_clock (
  input logic clk
);
endmodule

// outputs of the window memories are free, since no fill property reads them
(* blackbox *)
module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule
