// Coefficient preload and readback for the fabric side
//
// A request is served once and then ignored until it falls. A readback
// returns the coefficient of the cycle in which it is served. A preload waits
// for a landing point (a boundary, or a cycle in which the engine waits in
// phase 0) and is cancelled with an error after 256 cycles without one.
module coefficient_port
  import castlegar_pkg::*;
#(
  parameter int ECHO_TAPS = 6,
  localparam int FF_INDEX = $clog2(FF_TAPS),
  localparam int FB_INDEX = $clog2(FB_TAPS),
  localparam int ECHO_INDEX = $clog2(4 * ECHO_TAPS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic coef_request,
  input  logic coef_write,
  input  logic [6:0] coef_index,
  input  logic [23:0] coef_wdata,
  input  logic land_point,
  input  logic [31:0] period,
  input  logic [23:0] ff_read,
  input  logic [23:0] fb_read,
  input  logic [23:0] echo_read,
  output logic coef_done,
  output logic [23:0] coef_rdata,
  output logic coef_error,
  output logic preload_ff,
  output logic preload_fb,
  output logic preload_echo,
  output logic [FF_INDEX-1:0] ff_index,
  output logic [FB_INDEX-1:0] fb_index,
  output logic [ECHO_INDEX-1:0] echo_index,
  output logic [23:0] preload_data,
  output logic [31:0] coef_landed
);

  // index map
  localparam int STRIDE_BITS = $clog2(ECHO_INDEX_STRIDE);
  logic is_ff;
  logic is_fb;
  logic is_echo;
  logic index_valid;
  logic [6:0] fb_offset;
  logic [5:0] echo_offset;
  logic [1:0] echo_window;
  logic [STRIDE_BITS-1:0] echo_tap;

  assign fb_offset = coef_index - 7'(FB_INDEX_BASE);
  assign echo_offset = 6'(coef_index - 7'(ECHO_INDEX_BASE));
  assign echo_window = echo_offset[STRIDE_BITS +: 2];
  assign echo_tap = echo_offset[STRIDE_BITS-1:0];

  assign is_ff = coef_index < 7'(FF_TAPS);
  assign is_fb = coef_index >= 7'(FB_INDEX_BASE) && fb_offset < 7'(FB_TAPS);
  assign is_echo = coef_index >= 7'(ECHO_INDEX_BASE) && echo_tap < STRIDE_BITS'(ECHO_TAPS);
  assign index_valid = is_ff | is_fb | is_echo;

  assign ff_index = coef_index[FF_INDEX-1:0];
  assign fb_index = fb_offset[FB_INDEX-1:0];
  assign echo_index = ECHO_INDEX'(echo_window * ECHO_TAPS) + ECHO_INDEX'(echo_tap);
  assign preload_data = coef_wdata;

  // serving
  logic served;
  logic active;
  logic preloading;
  logic lands;
  logic [7:0] wait_count;
  logic finish;

  assign active = coef_request & ~served;
  assign preloading = active & coef_write & index_valid;
  assign lands = preloading & land_point;
  assign finish = active & (~index_valid | ~coef_write | land_point | &wait_count);

  assign preload_ff = lands & is_ff;
  assign preload_fb = lands & is_fb;
  assign preload_echo = lands & is_echo;

  logic landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      wait_count <= '0;
      coef_done <= 1'b0;
      coef_error <= 1'b0;
      landed <= 1'b0;
    end else begin
      served <= finish | (served & coef_request);
      wait_count <= (preloading & ~land_point) ? wait_count + 1'b1 : 8'd0;
      coef_done <= finish;
      coef_error <= finish & (~index_valid | (coef_write & ~land_point));
      landed <= lands;
    end
  end

  // readback and landing period, held data
  logic reading;
  logic read_clk;
  logic landed_clk;

  assign reading = active & ~coef_write & index_valid;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(reading),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  clock_gate u_landed_gate (
    .clk(clk),
    .enable(landed),
    .test_enable(test_enable),
    .gated_clk(landed_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= is_ff ? ff_read : is_fb ? fb_read : echo_read;
    end
  end

  // The period counter already shows the period the preload is in force for.
  always_ff @(posedge landed_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_landed <= '0;
    end else begin
      coef_landed <= period;
    end
  end

endmodule
