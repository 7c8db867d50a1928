// Reset synchronizer: asserted at once, released after two edges of its own clock

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // release chain
  sg13g2_dfrbpq_1 u_first (
    .CLK(clk),
    .D(1'b1),
    .RESET_B(reset_n_in),
    .Q(first_stage)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK(clk),
    .D(first_stage),
    .RESET_B(reset_n_in),
    .Q(second_stage)
  );

  // In scan mode the reset comes straight from the port, so the tester controls it
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(reset_n_in),
    .S(scan_mode),
    .X(reset_n_out)
  );

endmodule
