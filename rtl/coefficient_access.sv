module coefficient_access
  import castlegar_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,

  // fabric side
  input  logic fabric_core_ready,
  input  logic coef_start,
  input  logic coef_start_write,
  input  logic [COEF_INDEX_WIDTH-1:0] coef_start_index,
  input  logic [COEF_WIDTH-1:0] coef_start_wdata,
  output logic coef_idle,
  output logic coef_finish,
  output logic coef_fail,
  output logic [COEF_WIDTH-1:0] coef_response,

  // core side
  input  logic core_ready,
  output logic core_coef_idle,
  output logic coef_request,
  output logic coef_write,
  output logic [COEF_INDEX_WIDTH-1:0] coef_index,
  output logic [COEF_WIDTH-1:0] coef_wdata,
  input  logic coef_done,
  input  logic [COEF_WIDTH-1:0] coef_rdata,
  input  logic coef_error
);

endmodule
