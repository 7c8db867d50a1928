// Delay line store of one echo window, one sample in each of ECHO_DEPTH words
module echo_sram
  import castlegar_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic read,
  input  logic [ECHO_ADDRESS_WIDTH-1:0] address,
  input  logic [9:0] write_data,
  output logic [9:0] read_data
);

  logic [15:0] macro_out;

  // BIST port off, A_DLY tied high
`ifdef CASTLEGAR_LONG_REACH
  RM_IHPSG13_1P_1024x16_c2_bm_bist macro (
`else
  RM_IHPSG13_1P_512x16_c2_bm_bist macro (
`endif
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN({6'b0, write_data}),
    .A_DLY(1'b1),
    .A_DOUT(macro_out),
    .A_BM(16'hffff),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN(16'b0),
    .A_BIST_BM(16'b0)
  );

  assign read_data = macro_out[9:0];

endmodule
