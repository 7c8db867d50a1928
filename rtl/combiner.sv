// Output sum, rounding, slicer and the video port
//
// The partial sums that are ready by phase 2 of period n are pre-added over
// four cycles while the feedback loop runs. y(n-1) is sliced in phase 3,
// multiplied by b_1 in phase 0, and in phase 2 of period n+1 the pre-added
// sum and that product give y(n). The rounding constant rides in the
// pre-add, so the last cycle is one adder and the saturation.
module combiner
  import engine_pkg::*;
#(
  parameter int ECHO_TAPS = 6,
  parameter int FF_TAPS = 24,
  parameter int FB_TAPS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:0] phase,
  input  logic advance,
  input  logic started,
  input  logic signed [sum_width(FF_TAPS/2)-1:0] odd_sum,
  input  logic signed [sum_width(FF_TAPS/2)-1:0] even_sum,
  input  logic signed [sum_width(FB_TAPS-1)-1:0] feedback_sum,
  input  logic signed [PRODUCT_WIDTH-1:0] loop_product,
  input  logic [3:0][sum_width(ECHO_TAPS)-1:0] echo_sums,
  input  logic [2:0] slicer_shift,
  input  logic decision_mode,
  output logic signed [9:0] y,
  output logic signed [9:0] data,
  output logic [9:0] vid_data,
  output logic vid_valid
);

  // products behind each pre-add
  localparam int FF_HALF = FF_TAPS / 2;
  localparam int FB_REST = FB_TAPS - 1;
  localparam int ECHO_PAIR = 2 * ECHO_TAPS;
  localparam int A1_WIDTH = sum_width(FF_HALF + FB_REST);
  localparam int A2_WIDTH = sum_width(ECHO_PAIR);
  localparam int B1_WIDTH = sum_width(FF_HALF + FB_REST + ECHO_PAIR);
  localparam int C1_WIDTH = sum_width(FF_TAPS + FB_REST + ECHO_PAIR);
  localparam int R_WIDTH = sum_width(FF_TAPS + FB_REST + 2 * ECHO_PAIR);
  localparam int S_WIDTH = sum_width(FF_TAPS + FB_TAPS + 2 * ECHO_PAIR);

  logic [3:0] step;
  assign step = phase & {4{advance}};

  logic [3:0] phase_clk;

  for (genvar p = 0; p < 4; p++) begin : phase_gate
    clock_gate gate (
      .clk(clk),
      .enable(step[p]),
      .test_enable(test_enable),
      .gated_clk(phase_clk[p])
    );
  end

  logic signed [sum_width(ECHO_TAPS)-1:0] echo [4];
  for (genvar w = 0; w < 4; w++) begin : echo_input
    assign echo[w] = echo_sums[w];
  end

  // pre-add over four cycles
  logic signed [A1_WIDTH-1:0] a1;
  logic signed [A2_WIDTH-1:0] a2;
  logic signed [A2_WIDTH-1:0] a3;
  logic signed [B1_WIDTH-1:0] b1;
  logic signed [A2_WIDTH-1:0] b2;
  logic signed [C1_WIDTH-1:0] c1;
  logic signed [R_WIDTH-1:0] rest;

  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      a1 <= '0;
      a2 <= '0;
      a3 <= '0;
    end else begin
      a1 <= A1_WIDTH'(odd_sum) + A1_WIDTH'(feedback_sum);
      a2 <= A2_WIDTH'(echo[0]) + A2_WIDTH'(echo[1]);
      a3 <= A2_WIDTH'(echo[2]) + A2_WIDTH'(echo[3]);
    end
  end

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      b1 <= '0;
      b2 <= '0;
    end else begin
      b1 <= B1_WIDTH'(a1) + B1_WIDTH'(a2);
      b2 <= a3 + A2_WIDTH'(2048);
    end
  end

  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      c1 <= '0;
    end else begin
      c1 <= C1_WIDTH'(b1) + C1_WIDTH'(even_sum);
    end
  end

  always_ff @(posedge phase_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      rest <= '0;
    end else begin
      rest <= R_WIDTH'(c1) + R_WIDTH'(b2);
    end
  end

  // final sum and sat10
  logic signed [S_WIDTH-1:0] total;
  logic signed [9:0] rounded;
  assign total = S_WIDTH'(rest) + S_WIDTH'(loop_product);

  always_comb begin
    if (total[S_WIDTH-1:21] == {(S_WIDTH-21){total[S_WIDTH-1]}}) begin
      rounded = total[21:12];
    end else if (total[S_WIDTH-1]) begin
      rounded = -10'sd512;
    end else begin
      rounded = 10'sd511;
    end
  end

  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      vid_data <= '0;
    end else begin
      y <= rounded;
      vid_data <= rounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid <= 1'b0;
    end else begin
      vid_valid <= step[2] & started;
    end
  end

  // slicer
  logic [9:0] grid_mask;
  logic [9:0] half_step;
  logic [10:0] half_up;
  logic [9:0] sliced;
  assign grid_mask = ~(10'h3ff << slicer_shift);
  assign half_step = grid_mask & ~(grid_mask >> 1);
  assign half_up = 11'(y) + {1'b0, half_step};

  always_comb begin
    if (!half_up[10] && half_up[9]) begin
      sliced = 10'h1ff & ~grid_mask;
    end else begin
      sliced = half_up[9:0] & ~grid_mask;
    end
  end

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (decision_mode) begin
      data <= sliced;
    end else begin
      data <= y;
    end
  end

endmodule
