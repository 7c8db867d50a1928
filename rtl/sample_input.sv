// Input port, period sequencing and the freeze
//
// The engine works in periods of four cycles and takes a sample in phases 0
// and 2. A cycle in phase 0 or 2 without a registered valid is frozen, and
// every engine register then holds through the clock gates that each region
// drives from its own copy of the valid and phase registers. The copies load
// from the same inputs, so they stay equal and no single register drives the
// whole die.
module sample_input #(
  parameter int REGIONS = 4,
  parameter int CENTRE = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [9:0] in_sample,
  input  logic in_valid,
  input  logic config_needed,
  input  logic config_landed,
  input  logic clear_overrun,
  output logic [9:0] sample,
  output logic [REGIONS-1:0][3:0] phase,
  output logic [REGIONS-1:0] advance,
  output logic config_land_enable,
  output logic overrun,
  output logic [31:0] period,
  output logic [1:0] period_age,
  output logic [31:0] config_period
);

  logic [REGIONS-1:0] valid;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= in_sample;
    end
  end

  // Each region has its own valid and phase copy. The valid is masked until
  // the first configuration has landed, so the engine waits in phase 0.
  for (genvar r = 0; r < REGIONS; r++) begin : region
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[r] <= 1'b0;
      end else begin
        valid[r] <= in_valid & ~config_needed;
      end
    end

    assign advance[r] = phase[r][1] | phase[r][3] | valid[r];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[r] <= 4'b0001;
      end else if (advance[r]) begin
        phase[r] <= {phase[r][2:0], phase[r][3]};
      end
    end
  end

  assign config_land_enable = phase[CENTRE][3] | (phase[CENTRE][0] & ~valid[CENTRE]);

  // dropped samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (valid[CENTRE] & (phase[CENTRE][1] | phase[CENTRE][3])) begin
      overrun <= 1'b1;
    end else if (config_landed & clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  // The pulse comes in the cycle after the set landed, when the period
  // counter already shows the period the set is in force for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_period <= '0;
    end else if (config_landed) begin
      config_period <= period;
    end
  end

  // period number
  logic boundary_clk;

  clock_gate boundary_gate (
    .clk(clk),
    .enable(phase[CENTRE][3]),
    .test_enable(test_enable),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= '0;
      period_age <= '0;
    end else begin
      period <= period + 1'b1;
      period_age <= period_age + {1'b0, ~&period_age};
    end
  end

endmodule
