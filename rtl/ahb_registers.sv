module ahb_registers
  import castlegar_pkg::*;
#(
  parameter int ECHO_TAPS = 8
) (
  input  logic hclk,
  input  logic fabric_reset_n,

  // AHB-Lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // configuration set
  output config_t fabric_config,
  input  config_t config_defaults,
  input  logic defaults_load,
  input  logic defaults_loaded,
  output logic config_commit,
  input  logic config_hold_next,
  input  logic config_busy,
  input  logic config_differs,
  input  logic fabric_config_needed,
  input  logic fabric_core_ready,

  // coefficient access
  output logic coef_start,
  output logic coef_start_write,
  output logic [COEF_INDEX_WIDTH-1:0] coef_start_index,
  output logic [COEF_WIDTH-1:0] coef_start_wdata,
  input  logic coef_idle,
  input  logic coef_finish,
  input  logic coef_fail,
  input  logic [COEF_WIDTH-1:0] coef_response,

  // copies of the core status
  input  status_t fabric_status
);

endmodule
