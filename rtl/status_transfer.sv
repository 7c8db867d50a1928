module status_transfer
  import castlegar_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,

  // core side
  input  logic core_ready,
  input  status_t core_status,
  output logic core_status_idle,

  // fabric side
  output status_t fabric_status
);

endmodule
