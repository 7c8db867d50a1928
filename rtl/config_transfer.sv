module config_transfer
  import castlegar_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,

  // fabric side
  input  config_t fabric_config,
  output config_t config_defaults,
  output logic defaults_load,
  output logic defaults_loaded,
  input  logic config_commit,
  output logic config_hold_next,
  output logic config_busy,
  output logic config_differs,
  output logic fabric_config_needed,
  output logic fabric_core_ready,

  // core side
  output config_t core_config,
  output logic core_config_landed,
  output logic config_needed,
  input  logic config_land_enable,
  output logic core_ready,
  input  logic core_coef_idle,
  input  logic core_status_idle
);

endmodule
