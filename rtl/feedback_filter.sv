// Feedback filter, 16 taps on the decided data
//
// Four multipliers form four products a period each from the register d,
// which holds d(m-2) in period m, tap k on multiplier (k-1) mod 4 in phase
// (k-1) div 4. Tap 1 closes the loop by forming b_1(m-1) d(m-2) for y(m-1) in
// phase 0 of period m, from a shadow copy of b_1 taken on the boundary. Taps
// 2 to 16 act on d(m-2) with b_k(m) and wait in transposed partial sums, so
// they stay off that loop.
module feedback_filter
  import engine_pkg::*;
#(
  parameter int TAPS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:0] phase,
  input  logic advance,
  input  logic signed [9:0] data,
  input  logic [TAPS-1:0][13:0] coefficients,
  output logic signed [PRODUCT_WIDTH-1:0] loop_product,
  output logic signed [sum_width(TAPS-1)-1:0] rest_sum,
  output logic [TAPS-1:0] data_negative
);

  localparam int MULTIPLIERS = TAPS / 4;
  localparam int CHAIN_WIDTH = sum_width(TAPS - 1);

  logic [3:0] step;
  assign step = phase & {4{advance}};

  // clock gates
  logic product_clk;
  logic [3:0] phase_clk;

  clock_gate product_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : phase_gate
    clock_gate gate (
      .clk(clk),
      .enable(step[p]),
      .test_enable(test_enable),
      .gated_clk(phase_clk[p])
    );
  end

  // shadow b_1 and sign history
  logic signed [13:0] loop_coefficient;
  logic [TAPS-1:0] sign_history;

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      loop_coefficient <= '0;
      sign_history <= '0;
    end else begin
      loop_coefficient <= coefficients[0];
      sign_history <= {sign_history[TAPS-2:0], data[9]};
    end
  end

  // In period n+2 the history starts with d(n-1), and tap k needs d(n-k).
  assign data_negative = sign_history;

  // partial sums by tap
  logic signed [CHAIN_WIDTH-1:0] chain [2:TAPS+1];
  assign chain[TAPS+1] = '0;

  logic signed [CHAIN_WIDTH-1:0] sum [MULTIPLIERS];
  logic signed [PRODUCT_WIDTH-1:0] loop_sum;

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : multiplier
    logic [3:0] select;
    logic signed [13:0] coefficient;
    logic signed [PRODUCT_WIDTH-1:0] result;
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic signed [CHAIN_WIDTH-1:0] partial;

    // The local select turns on the clock that advances the phase and resets
    // to its value, so it equals the phase in every cycle. The operands are
    // then chosen without the region's shared phase register. The check
    // waits for both to be known, since edges come before the first reset.
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 4'b0001;
      end else begin
        assert ($isunknown({select, phase}) || select == phase)
          else $error("feedback multiplier: select register apart from the phase");
        select <= {select[2:0], select[3]};
      end
    end

    if (i == 0) begin : loop_tap
      assign coefficient = ({14{select[0]}} & loop_coefficient)
                         | ({14{select[1]}} & coefficients[MULTIPLIERS])
                         | ({14{select[2]}} & coefficients[2*MULTIPLIERS])
                         | ({14{select[3]}} & coefficients[3*MULTIPLIERS]);
    end else begin : chain_tap
      assign coefficient = ({14{select[0]}} & coefficients[i])
                         | ({14{select[1]}} & coefficients[i+MULTIPLIERS])
                         | ({14{select[2]}} & coefficients[i+2*MULTIPLIERS])
                         | ({14{select[3]}} & coefficients[i+3*MULTIPLIERS]);
    end

    assign result = data * coefficient;

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= result;
      end
    end

    if (i == 0) begin : loop_register
      always_ff @(posedge phase_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
          loop_sum <= '0;
        end else begin
          loop_sum <= result;
        end
      end
    end

    // A product of phase p is summed in phase p+1 into tap 1+i+4p. The
    // loop tap has no partial sum, so this adder idles in phase 1.
    if (i == 0) begin : partial_without_loop
      assign partial = ({CHAIN_WIDTH{select[2]}} & chain[i+MULTIPLIERS+2])
                     | ({CHAIN_WIDTH{select[3]}} & chain[i+2*MULTIPLIERS+2])
                     | ({CHAIN_WIDTH{select[0]}} & chain[i+3*MULTIPLIERS+2]);
    end else begin : partial_with_first
      assign partial = ({CHAIN_WIDTH{select[1]}} & chain[i+2])
                     | ({CHAIN_WIDTH{select[2]}} & chain[i+MULTIPLIERS+2])
                     | ({CHAIN_WIDTH{select[3]}} & chain[i+2*MULTIPLIERS+2])
                     | ({CHAIN_WIDTH{select[0]}} & chain[i+3*MULTIPLIERS+2]);
    end

    assign sum[i] = CHAIN_WIDTH'(product) + partial;
  end

  assign loop_product = loop_sum;

  for (genvar k = 2; k <= TAPS; k++) begin : tap
    localparam int WIDTH = sum_width(TAPS + 1 - k);
    localparam int SOURCE = (k - 1) % MULTIPLIERS;
    localparam int WRITE_PHASE = ((k - 1) / MULTIPLIERS + 1) % 4;
    logic signed [WIDTH-1:0] value;

    always_ff @(posedge phase_clk[WRITE_PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sum[SOURCE][WIDTH-1:0];
      end
    end

    assign chain[k] = CHAIN_WIDTH'(value);
  end

  assign rest_sum = chain[2];

endmodule
