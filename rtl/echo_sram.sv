// Delay line store of one echo window, 512 words of one sample
module echo_sram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic read,
  input  logic [8:0] address,
  input  logic [9:0] write_data,
  output logic [9:0] read_data
);

  logic [15:0] macro_out;

  // BIST port off, A_DLY tied high
  RM_IHPSG13_1P_512x16_c2_bm_bist macro (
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
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(16'b0),
    .A_BIST_BM(16'b0)
  );

  assign read_data = macro_out[9:0];

endmodule
