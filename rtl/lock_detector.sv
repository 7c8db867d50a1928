// Lock detector with the blind and decision-directed state
//
// The squares of e_fixed over the training samples of a line are summed, and
// the training samples are counted up to 32. A line holds at most 4096
// samples, so the sum stays within 32 bits. On a line end after 32 training
// samples or more, the sum of the ended line is compared with the thresholds
// and copied to the line error register. Every line end restarts the sum and
// the count with the sample at the line end, and a sample of an unaligned
// count clears them, so a line whose sync is missing is never judged.
module lock_detector (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:1] phase,
  input  logic advance,
  input  logic signed [10:0] error_fixed,
  input  logic training,
  input  logic aligned,
  input  logic line_start,
  input  logic line_end,
  input  logic lock_enable,
  input  logic [31:0] lock_enter,
  input  logic [31:0] lock_exit,
  output logic decision_mode,
  output logic [31:0] line_error
);

  localparam int FULL_LINE = 32;

  logic [3:1] step;
  assign step = phase & {3{advance}};

  logic [3:1] phase_clk;

  for (genvar p = 1; p < 4; p++) begin : phase_gate
    clock_gate gate (
      .clk(clk),
      .enable(step[p]),
      .test_enable(test_enable),
      .gated_clk(phase_clk[p])
    );
  end

  // square of e_fixed
  logic [9:0] magnitude;
  logic [19:0] square;
  assign magnitude = error_fixed[10] ? 10'(-error_fixed) : error_fixed[9:0];

  always_ff @(posedge phase_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= magnitude * magnitude;
    end
  end

  // line sum and sample count
  logic [31:0] energy;
  logic [31:0] energy_base;
  logic [$clog2(FULL_LINE):0] samples;
  logic restart;

  assign restart = line_start | ~aligned;
  assign energy_base = restart ? '0 : energy;

  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      samples <= '0;
    end else begin
      energy <= energy_base + (training ? 32'(square) : 32'd0);
      if (restart) begin
        samples <= {{$clog2(FULL_LINE){1'b0}}, training};
      end else if (!samples[$clog2(FULL_LINE)]) begin
        samples <= samples + {{$clog2(FULL_LINE){1'b0}}, training};
      end
    end
  end

  // A line of fewer than 32 training samples comes from a re-alignment of the
  // counter and is ignored.
  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      decision_mode <= 1'b0;
      line_error <= '0;
    end else if (line_end && samples[$clog2(FULL_LINE)]) begin
      line_error <= energy;
      if (!decision_mode) begin
        decision_mode <= lock_enable && energy < lock_enter;
      end else begin
        decision_mode <= lock_enable && energy <= lock_exit;
      end
    end
  end

endmodule
