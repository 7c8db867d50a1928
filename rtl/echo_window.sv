// One echo canceller window
//
// The window keeps d in its own SRAM of ECHO_DEPTH words (512, or 1024 in the
// long-reach macro). In period m it reads r(m+1) from (m+1-D) mod ECHO_DEPTH
// at the end of phase 1, captures it at the SRAM pins on the boundary and
// writes d(m-2) to (m-2) mod ECHO_DEPTH on that same edge. A sample index
// below zero reads as a forced zero, judged by a period count that saturates
// at ECHO_DEPTH. The taps form a transposed chain, in which tap k is formed
// by multiplier k mod M in phase k div M and summed into its partial sum in
// the next cycle.
module echo_window
  import castlegar_pkg::*;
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
  input  logic [ECHO_DELAY_WIDTH-1:0] delay,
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
    .enable(step[0] | step[2]),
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
  logic [ECHO_ADDRESS_WIDTH-1:0] write_pointer;
  logic [ECHO_ADDRESS_WIDTH:0] age;

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= ECHO_ADDRESS_WIDTH'(ECHO_DEPTH - 2);
      age <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
      if (!age[ECHO_ADDRESS_WIDTH]) begin
        age <= age + 1'b1;
      end
    end
  end

  // read address, then write address
  logic [ECHO_ADDRESS_WIDTH-1:0] address;
  logic [ECHO_ADDRESS_WIDTH-1:0] read_address;
  assign read_address = write_pointer + ECHO_ADDRESS_WIDTH'(3) - delay[ECHO_ADDRESS_WIDTH-1:0];

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (phase[0]) begin
      address <= read_address;
    end else begin
      address <= write_pointer;
    end
  end

  // The read takes two cycles, from the phase 1 edge to the boundary, because
  // the SRAM's clock-to-output at the slow corner (6.25 ns) is nearly a whole
  // 150 MHz cycle. Its address is formed in phase 0, so it takes the delay
  // that landed on the boundary or in a frozen phase 0. Phases 1 and 3 always
  // advance, so neither access needs a freeze term.
  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [9:0] sram_data;
  assign sram_enable = phase[1] | phase[3];
  assign sram_write = phase[3];
  assign sram_read = phase[1];

  // The 1024-word SRAM's clock-to-output at the slow corner (up to 7.4 ns)
  // runs past the idle phase 2 edge at 150 MHz, and its datasheet leaves an
  // edge inside an access open. Its clock therefore has an edge only for the
  // two accesses.
`ifdef CASTLEGAR_LONG_REACH
  logic sram_clock_enable;
  logic sram_clk;
  assign sram_clock_enable = sram_enable;

  clock_gate sram_gate (
    .clk(clk),
    .enable(sram_clock_enable),
    .test_enable(test_enable),
    .gated_clk(sram_clk)
  );
`endif

  echo_sram store (
`ifdef CASTLEGAR_LONG_REACH
    .clk(sram_clk),
`else
    .clk(clk),
`endif
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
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

  // The constraints give the capture two cycles from the SRAM clock, so every
  // capture must come at least two edges after a read, with no access in
  // between, and in the long-reach macro with no SRAM clock edge at all. The
  // write on the capture edge itself is fine. The check starts
  // with the first read after reset, and its test sits in an if so that the
  // unknown state before the first reset never fails it.
  logic read_seen;
  logic [1:0] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      read_age <= '0;
    end else begin
      if (step[3] && read_seen) begin
        assert (read_age == 2'd2)
          else $error("echo window SRAM: capture not two cycles after its read");
      end
`ifdef CASTLEGAR_LONG_REACH
      if (read_age != 2'd0 && !step[3]) begin
        assert (!(sram_clock_enable || test_enable))
          else $error("echo window SRAM: clock edge between a read and its capture");
      end
`endif
      if (sram_enable) begin
        read_seen <= read_seen | (sram_read & ~sram_write);
        read_age <= {1'b0, sram_read & ~sram_write};
      end else if (read_age != 2'd0) begin
        read_age <= 2'd2;
      end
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
    logic [3:0] select;

    // The local select turns on the clock that advances the phase and resets
    // to its value, so it equals the phase in every cycle. The operands are
    // then chosen without the region's shared phase register. The check
    // waits for both to be known, since edges come before the first reset.
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 4'b0001;
      end else begin
        assert ($isunknown({select, phase}) || select == phase)
          else $error("echo window multiplier: select register apart from the phase");
        select <= {select[2:0], select[3]};
      end
    end

    // tap p*M+i in phase p
    for (genvar p = 0; p < 4; p++) begin : slot
      if (p * MULTIPLIERS + i < TAPS) begin : used
        assign choice[p] = {14{select[p]}} & coefficients[p*MULTIPLIERS+i];
        assign following[(p+1)%4] = {CHAIN_WIDTH{select[(p+1)%4]}} & chain[p*MULTIPLIERS+i+1];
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
