// Feedforward filter, 24 taps at T/2
//
// The taps form two 12-tap transposed chains, with the odd taps on x(2m),
// taken in phase 0, and the even taps on x(2m+1), taken in phase 2. Each of
// the six multipliers forms two products of each chain per period (chain
// positions j and j+6), and its adder folds each product into the partial sum
// of the next position in the following cycle. Positions 0 to 5 are summed a cycle before
// positions 6 to 11, so every partial sum still holds its value of the last
// period when the position below reads it.
module feedforward_filter
  import engine_pkg::*;
#(
  parameter int TAPS = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:0] phase,
  input  logic advance,
  input  logic signed [9:0] sample,
  input  logic [TAPS-1:0][13:0] coefficients,
  output logic signed [sum_width(TAPS/2)-1:0] odd_sum,
  output logic signed [sum_width(TAPS/2)-1:0] even_sum,
  output logic [TAPS-1:0] data_negative
);

  localparam int POSITIONS = TAPS / 2;
  localparam int MULTIPLIERS = POSITIONS / 2;
  localparam int CHAIN_WIDTH = sum_width(POSITIONS);
  localparam int HISTORY = TAPS + 4;

  logic [3:0] step;
  assign step = phase & {4{advance}};

  // clock gates
  logic product_clk;
  logic hold_clk;
  logic [3:0] chain_clk;

  clock_gate product_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  clock_gate hold_gate (
    .clk(clk),
    .enable(step[0] | step[2]),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : chain_gate
    clock_gate gate (
      .clk(clk),
      .enable(step[p]),
      .test_enable(test_enable),
      .gated_clk(chain_clk[p])
    );
  end

  // held sample and sign history
  logic signed [9:0] held;
  logic [HISTORY-1:0] sign_history;

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      sign_history <= '0;
    end else begin
      held <= sample;
      sign_history <= {sign_history[HISTORY-2:0], sample[9]};
    end
  end

  // At the update in phase 3 of period n+2 the newest sign is that of
  // x(2n+5), and tap k needs x(2n+1-k).
  assign data_negative = sign_history[HISTORY-1:4];

  // partial sums by position
  logic signed [CHAIN_WIDTH-1:0] odd_chain [POSITIONS+1];
  logic signed [CHAIN_WIDTH-1:0] even_chain [POSITIONS+1];
  assign odd_chain[POSITIONS] = '0;
  assign even_chain[POSITIONS] = '0;

  logic signed [CHAIN_WIDTH-1:0] sum [MULTIPLIERS];

  for (genvar j = 0; j < MULTIPLIERS; j++) begin : multiplier
    logic [3:0] select;
    logic signed [9:0] operand;
    logic signed [13:0] coefficient;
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
          else $error("feedforward multiplier: select register apart from the phase");
        select <= {select[2:0], select[3]};
      end
    end

    // held sample in phases 1 and 3
    assign operand = (select[1] | select[3]) ? held : sample;

    // odd j, odd j+6, even j, even j+6 by phase
    assign coefficient = ({14{select[0]}} & coefficients[2*j+1])
                       | ({14{select[1]}} & coefficients[2*j+2*MULTIPLIERS+1])
                       | ({14{select[2]}} & coefficients[2*j])
                       | ({14{select[3]}} & coefficients[2*j+2*MULTIPLIERS]);

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= operand * coefficient;
      end
    end

    // sum in the following cycle
    assign partial = ({CHAIN_WIDTH{select[1]}} & odd_chain[j+1])
                   | ({CHAIN_WIDTH{select[2]}} & odd_chain[j+MULTIPLIERS+1])
                   | ({CHAIN_WIDTH{select[3]}} & even_chain[j+1])
                   | ({CHAIN_WIDTH{select[0]}} & even_chain[j+MULTIPLIERS+1]);

    assign sum[j] = CHAIN_WIDTH'(product) + partial;
  end

  for (genvar q = 0; q < POSITIONS; q++) begin : position
    localparam int WIDTH = sum_width(POSITIONS - q);
    localparam int SOURCE = q % MULTIPLIERS;
    localparam int LATE = q / MULTIPLIERS;
    logic signed [WIDTH-1:0] odd_value;
    logic signed [WIDTH-1:0] even_value;

    always_ff @(posedge chain_clk[1 + LATE] or negedge rst_n) begin
      if (!rst_n) begin
        odd_value <= '0;
      end else begin
        odd_value <= sum[SOURCE][WIDTH-1:0];
      end
    end

    always_ff @(posedge chain_clk[(3 + LATE) % 4] or negedge rst_n) begin
      if (!rst_n) begin
        even_value <= '0;
      end else begin
        even_value <= sum[SOURCE][WIDTH-1:0];
      end
    end

    assign odd_chain[q] = CHAIN_WIDTH'(odd_value);
    assign even_chain[q] = CHAIN_WIDTH'(even_value);
  end

  assign odd_sum = odd_chain[0];
  assign even_sum = even_chain[0];

endmodule
