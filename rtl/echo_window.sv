// One echo canceller window
//
// The window keeps d in its own SRAM, written at (m-2) mod 512 in phase 1 of
// period m and read at (m+1-D) mod 512 in phase 2, so r(m+1) is captured at
// the SRAM pins on the boundary. A sample index below zero reads as a forced
// zero, judged by a period count that saturates at 512. The taps form a
// transposed chain, in which tap k is formed by multiplier k mod M in phase
// k div M and summed into its partial sum in the next cycle.
module echo_window
  import engine_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:0] phase,
  input  logic advance,
  input  logic signed [9:0] data,
  input  logic [9:0] delay,
  input  logic [TAPS-1:0][13:0] coefficients,
  output logic signed [sum_width(TAPS)-1:0] echo_sum,
  output logic [TAPS-1:0] data_negative,
  output logic [TAPS-1:0] data_valid
);

  localparam int MULTIPLIERS = (TAPS + 3) / 4;
  localparam int CHAIN_WIDTH = sum_width(TAPS);

  logic [3:0] step;
  assign step = phase & {4{advance}};

  // clock gates
  logic product_clk;
  logic address_clk;
  logic [3:0] phase_clk;

  clock_gate product_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  clock_gate address_gate (
    .clk(clk),
    .enable(step[0] | step[1]),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : phase_gate
    clock_gate gate (
      .clk(clk),
      .enable(step[p]),
      .test_enable(test_enable),
      .gated_clk(phase_clk[p])
    );
  end

  // write pointer and period count
  logic [8:0] write_pointer;
  logic [9:0] age;

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd510;
      age <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
      if (!age[9]) begin
        age <= age + 1'b1;
      end
    end
  end

  // write address, then read address
  logic [8:0] address;
  logic [8:0] read_address;
  assign read_address = write_pointer + 9'd3 - delay[8:0];

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (phase[0]) begin
      address <= write_pointer;
    end else begin
      address <= read_address;
    end
  end

  // Phase 1 always advances, so the write needs no freeze term.
  logic [9:0] sram_data;

  echo_sram store (
    .clk(clk),
    .enable(phase[1] | step[2]),
    .write(phase[1]),
    .read(phase[2]),
    .address(address),
    .write_data(data),
    .read_data(sram_data)
  );

  // capture at the pins
  logic [9:0] captured;
  logic captured_valid;

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      captured_valid <= 1'b0;
    end else begin
      captured <= sram_data;
      captured_valid <= age >= delay - 1'b1;
    end
  end

  logic signed [9:0] echo_data;
  assign echo_data = captured & {10{captured_valid}};

  // sign and valid history of r
  logic [TAPS:0] sign_history;
  logic [TAPS:0] valid_history;

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sign_history <= '0;
      valid_history <= '0;
    end else begin
      sign_history <= {sign_history[TAPS-1:0], echo_data[9]};
      valid_history <= {valid_history[TAPS-1:0], captured_valid};
    end
  end

  // In period n+2 the history starts with r(n+1), and tap k needs r(n-k).
  assign data_negative = sign_history[TAPS:1];
  assign data_valid = valid_history[TAPS:1];

  // partial sums by tap
  logic signed [CHAIN_WIDTH-1:0] chain [TAPS+1];
  assign chain[TAPS] = '0;

  logic signed [CHAIN_WIDTH-1:0] sum [MULTIPLIERS];

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : multiplier
    logic signed [13:0] coefficient;
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic signed [CHAIN_WIDTH-1:0] partial;
    logic [3:0][13:0] choice;
    logic [3:0][CHAIN_WIDTH-1:0] following;

    // tap p*M+i in phase p
    for (genvar p = 0; p < 4; p++) begin : slot
      if (p * MULTIPLIERS + i < TAPS) begin : used
        assign choice[p] = {14{phase[p]}} & coefficients[p*MULTIPLIERS+i];
        assign following[(p+1)%4] = {CHAIN_WIDTH{phase[(p+1)%4]}} & chain[p*MULTIPLIERS+i+1];
      end else begin : unused
        assign choice[p] = '0;
        assign following[(p+1)%4] = '0;
      end
    end

    assign coefficient = choice[0] | choice[1] | choice[2] | choice[3];

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= echo_data * coefficient;
      end
    end

    assign partial = following[0] | following[1] | following[2] | following[3];
    assign sum[i] = CHAIN_WIDTH'(product) + partial;
  end

  for (genvar k = 0; k < TAPS; k++) begin : tap
    localparam int WIDTH = sum_width(TAPS - k);
    localparam int SOURCE = k % MULTIPLIERS;
    localparam int WRITE_PHASE = (k / MULTIPLIERS + 1) % 4;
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

  assign echo_sum = chain[0];

endmodule
