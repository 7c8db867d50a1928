// Line timing, training references, LMS errors and the timing error
//
// In period m the unit finds the line count and region of sample m-1 and
// forms the errors of sample m-2, so every choice uses the configuration of
// the period it runs in. The count and region are worked out for both
// outcomes of the sync detector in phases 0 and 1, and the detector only
// picks one in phase 3, when y(m-1) is known. The errors of sample m-2 give
// the scaled steps of the three filter groups, which are registered once in
// phase 1 and held for the update on the boundary, and the timing error at
// the eighth sample of an edge. Only samples of an aligned count train: the
// count is aligned by a detected sync and stops being aligned where it reaches
// the sync offset by counting, the place of a sync that did not come.
module error_unit #(
  parameter int EDGE_SUM_WIDTH = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:0] phase,
  input  logic advance,
  input  logic started,
  input  logic signed [9:0] y,
  input  logic signed [9:0] data,
  input  logic decision_mode,
  input  logic signed [23:0] early_coefficient,
  input  logic signed [23:0] late_coefficient,
  input  logic adapt_enable,
  input  logic [4:0] centring_shift,
  input  logic [4:0] step_blind_ff,
  input  logic [4:0] step_blind_fb,
  input  logic [4:0] step_blind_echo,
  input  logic [4:0] step_dd_ff,
  input  logic [4:0] step_dd_fb,
  input  logic [4:0] step_dd_echo,
  input  logic [11:0] line_length,
  input  logic [11:0] sync_offset,
  input  logic signed [9:0] sync_threshold,
  input  logic [11:0] fall_start,
  input  logic [11:0] rise_start,
  input  logic [11:0] tip_start,
  input  logic [11:0] tip_end,
  input  logic [11:0] porch_start,
  input  logic [11:0] porch_end,
  input  logic signed [9:0] tip_level,
  input  logic signed [9:0] blank_level,
  input  logic [7:0][9:0] template_level,
  output logic line_end,
  output logic line_start,
  output logic aligned,
  output logic training,
  output logic signed [10:0] error_fixed,
  output logic adapt,
  output logic signed [23:0] step_ff,
  output logic signed [23:0] step_fb,
  output logic signed [23:0] step_echo,
  output logic [11:0] te_data,
  output logic te_valid
);

  logic [3:0] step;
  assign step = phase & {4{advance}};

  logic [2:0] phase_clk;
  logic sample_clk;

  for (genvar p = 0; p < 3; p++) begin : phase_gate
    clock_gate gate (
      .clk(clk),
      .enable(step[p]),
      .test_enable(test_enable),
      .gated_clk(phase_clk[p])
    );
  end

  // sample records from period 1 on
  clock_gate sample_gate (
    .clk(clk),
    .enable(step[3] & started),
    .test_enable(test_enable),
    .gated_clk(sample_clk)
  );

  // count candidates
  logic [11:0] count;
  logic [12:0] count_plus;
  logic wraps;
  logic [11:0] free_count;
  logic free_wrap;
  logic sync_jump;
  logic count_off_sync;
  logic candidate_aligned;

  assign count_plus = {1'b0, count} + 1'b1;
  assign wraps = count_plus >= {1'b0, line_length};

  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= '0;
      free_wrap <= 1'b0;
      sync_jump <= 1'b0;
      count_off_sync <= 1'b0;
    end else begin
      free_count <= wraps ? 12'd0 : count_plus[11:0];
      free_wrap <= wraps;
      sync_jump <= count_plus != {1'b0, sync_offset};
      count_off_sync <= (wraps ? 12'd0 : count_plus[11:0]) != sync_offset;
    end
  end

  // regions of both candidates. A detect always aligns the count, and the
  // free count stays aligned unless it is the sync offset. That test takes the
  // wrapped count, since an offset of 0 is reached by the wrap. The line end
  // keeps the unwrapped one: a detect at the wrap still ends the line.
  logic [1:0][11:0] candidate;
  logic [1:0] candidate_valid;
  assign candidate[0] = free_count;
  assign candidate[1] = sync_offset;
  assign candidate_aligned = aligned & count_off_sync;
  assign candidate_valid[0] = candidate_aligned;
  assign candidate_valid[1] = 1'b1;

  logic [1:0] cand_edge;
  logic [1:0] cand_rising;
  logic [1:0] cand_last;
  logic [1:0] cand_flat;
  logic [1:0] cand_training;
  logic [1:0][9:0] cand_reference;
  logic previous_above;

  for (genvar c = 0; c < 2; c++) begin : lookup
    logic [12:0] fall_offset;
    logic [12:0] rise_offset;
    logic in_fall;
    logic in_rise;
    logic in_tip;
    logic in_porch;
    logic [9:0] reference;

    assign fall_offset = {1'b0, candidate[c]} - {1'b0, fall_start};
    assign rise_offset = {1'b0, candidate[c]} - {1'b0, rise_start};
    assign in_fall = fall_offset[12:3] == '0;
    assign in_rise = rise_offset[12:3] == '0;
    assign in_tip = candidate[c] >= tip_start && candidate[c] < tip_end;
    assign in_porch = candidate[c] >= porch_start && candidate[c] < porch_end;

    // regions by priority
    always_comb begin
      if (in_fall) begin
        reference = template_level[fall_offset[2:0]];
      end else if (in_rise) begin
        reference = template_level[~rise_offset[2:0]];
      end else if (in_tip) begin
        reference = tip_level;
      end else begin
        reference = blank_level;
      end
    end

    always_ff @(posedge phase_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        cand_edge[c] <= 1'b0;
        cand_rising[c] <= 1'b0;
        cand_last[c] <= 1'b0;
        cand_flat[c] <= 1'b0;
        cand_training[c] <= 1'b0;
        cand_reference[c] <= '0;
      end else begin
        cand_edge[c] <= candidate_valid[c] & (in_fall | in_rise);
        cand_rising[c] <= ~in_fall & in_rise;
        cand_last[c] <= in_fall ? &fall_offset[2:0] : in_rise & (&rise_offset[2:0]);
        cand_flat[c] <= ~in_fall & ~in_rise & (in_tip | in_porch);
        cand_training[c] <= candidate_valid[c] & (in_fall | in_rise | in_tip | in_porch);
        cand_reference[c] <= reference;
      end
    end
  end

  // In phase 1, y still holds y(m-2).
  always_ff @(posedge phase_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      previous_above <= 1'b0;
    end else begin
      previous_above <= y >= sync_threshold;
    end
  end

  // sync detect and sample record
  logic detect;
  logic line_end_now;
  assign detect = (y < sync_threshold) & previous_above;
  assign line_end_now = detect ? sync_jump : free_wrap;
  assign line_end = started & line_end_now;

  logic sample_edge;
  logic sample_rising;
  logic sample_last;
  logic sample_flat;
  logic sample_mode;
  logic signed [9:0] sample_reference;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      aligned <= 1'b0;
      line_start <= 1'b0;
      training <= 1'b0;
      adapt <= 1'b0;
      sample_edge <= 1'b0;
      sample_rising <= 1'b0;
      sample_last <= 1'b0;
      sample_flat <= 1'b0;
      sample_mode <= 1'b0;
      sample_reference <= '0;
    end else begin
      count <= detect ? sync_offset : free_count;
      aligned <= detect | candidate_aligned;
      line_start <= line_end_now;
      training <= cand_training[detect];
      adapt <= adapt_enable & cand_training[detect];
      sample_edge <= cand_edge[detect];
      sample_rising <= cand_rising[detect];
      sample_last <= cand_last[detect];
      sample_flat <= cand_flat[detect];
      sample_mode <= decision_mode;
      sample_reference <= cand_reference[detect];
    end
  end

  // errors of sample m-2
  logic signed [10:0] error;
  logic signed [24:0] centring_difference;
  logic signed [9:0] mode_reference;
  assign mode_reference = (sample_flat & sample_mode) ? data : sample_reference;

  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_fixed <= '0;
      centring_difference <= '0;
    end else begin
      error <= 11'(mode_reference) - 11'(y);
      error_fixed <= 11'(sample_reference) - 11'(y);
      centring_difference <= 25'(early_coefficient) - 25'(late_coefficient);
    end
  end

  // scaled errors and centring term
  logic signed [23:0] error_scaled;
  logic signed [EDGE_SUM_WIDTH-1:0] edge_total;
  logic signed [EDGE_SUM_WIDTH-1:0] edge_sum;
  logic signed [24:0] centring;
  assign error_scaled = {error, 13'b0};

  always_ff @(posedge phase_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      step_ff <= '0;
      step_fb <= '0;
      step_echo <= '0;
      edge_sum <= '0;
      centring <= '0;
    end else begin
      step_ff <= error_scaled >>> (sample_mode ? step_dd_ff : step_blind_ff);
      step_fb <= error_scaled >>> (sample_mode ? step_dd_fb : step_blind_fb);
      step_echo <= error_scaled >>> (sample_mode ? step_dd_echo : step_blind_echo);
      edge_sum <= edge_total + EDGE_SUM_WIDTH'(error_fixed);
      if (centring_shift == '0) begin
        centring <= '0;
      end else begin
        centring <= centring_difference >>> centring_shift;
      end
    end
  end

  // timing error
  localparam int TE_SUM_WIDTH = (EDGE_SUM_WIDTH > 25 ? EDGE_SUM_WIDTH : 25) + 1;
  logic signed [TE_SUM_WIDTH-1:0] te_sum;
  logic [11:0] te_saturated;
  assign te_sum = sample_rising ? TE_SUM_WIDTH'(centring) - TE_SUM_WIDTH'(edge_sum)
                                : TE_SUM_WIDTH'(centring) + TE_SUM_WIDTH'(edge_sum);

  always_comb begin
    if (te_sum[TE_SUM_WIDTH-1:11] == {(TE_SUM_WIDTH-11){te_sum[TE_SUM_WIDTH-1]}}) begin
      te_saturated = te_sum[11:0];
    end else if (te_sum[TE_SUM_WIDTH-1]) begin
      te_saturated = 12'h800;
    end else begin
      te_saturated = 12'h7ff;
    end
  end

  // An edge sum left open when the count lost its alignment is dropped.
  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      edge_total <= '0;
      te_data <= '0;
    end else if (!aligned) begin
      edge_total <= '0;
    end else if (sample_edge) begin
      edge_total <= sample_last ? '0 : edge_sum;
      if (sample_last) begin
        te_data <= te_saturated;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      te_valid <= 1'b0;
    end else begin
      te_valid <= step[2] & sample_edge & sample_last;
    end
  end

endmodule
