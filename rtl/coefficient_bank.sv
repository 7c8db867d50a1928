// Coefficient registers of one filter group with their sign-data updaters
//
// Each coefficient has its own clock gate, opened on the boundary when its
// update is enabled or in the cycle in which a preload lands on it. The
// update adds or subtracts the broadcast step by the sign of the tap's data
// and saturates to 24 bits, unless a preload takes its place. The unit tap,
// if any, resets to 1.0 and is never updated.
module coefficient_bank #(
  parameter int COUNT = 24,
  parameter int UNIT_TAP = -1,
  localparam int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [COUNT-1:0] update,
  input  logic [COUNT-1:0] data_negative,
  input  logic signed [23:0] step_size,
  input  logic preload,
  input  logic [INDEX_WIDTH-1:0] preload_index,
  input  logic [23:0] preload_data,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [23:0] read_data,
  output logic [COUNT-1:0][23:0] coefficients
);

  for (genvar i = 0; i < COUNT; i++) begin : coefficient
    logic hit;
    logic enable;
    logic coefficient_clk;
    logic [23:0] value;

    assign hit = preload && preload_index == INDEX_WIDTH'(i);

    if (i == UNIT_TAP) begin : unit
      assign enable = hit;

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 24'h400000;
        end else begin
          value <= preload_data;
        end
      end
    end else begin : adapted
      logic [24:0] moved;
      logic [23:0] saturated;

      assign enable = update[i] | hit;
      assign moved = data_negative[i] ? 25'($signed(value)) - 25'(step_size)
                                      : 25'($signed(value)) + 25'(step_size);
      assign saturated = (moved[24] == moved[23]) ? moved[23:0]
                       : moved[24] ? 24'h800000 : 24'h7fffff;

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (hit) begin
          value <= preload_data;
        end else begin
          value <= saturated;
        end
      end
    end

    clock_gate gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(coefficient_clk)
    );

    assign coefficients[i] = value;
  end

  // readback
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (read_index == INDEX_WIDTH'(i)) begin
        read_data = coefficients[i];
      end
    end
  end

endmodule
