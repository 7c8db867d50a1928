// Two-stage synchronizer for one level

module sync_cell (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Kit flip-flops, so that synthesis keeps both stages and nothing between them
  sg13g2_dfrbpq_1 u_first (
    .CLK(clk),
    .D(d),
    .RESET_B(reset_n),
    .Q(first_stage)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK(clk),
    .D(first_stage),
    .RESET_B(reset_n),
    .Q(q)
  );

endmodule
