// Copies the core status to the fabric over a four-phase handshake that runs
// all the time. The core captures its live status into a hold register and
// raises the request, and the fabric copies the hold register when it sees the
// request, then acknowledges. A new round starts once the acknowledge is low.

module status_transfer
  import castlegar_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic test_enable,

  // core side
  input  logic core_ready,
  input  status_t core_status,
  output logic core_status_idle,

  // fabric side
  output status_t fabric_status
);

  logic status_request;
  logic status_acknowledge;

  // core side

  logic acknowledge_sync;
  logic start;
  status_t held_status;

  sync_cell u_acknowledge_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .d(status_acknowledge),
    .q(acknowledge_sync)
  );

  assign start = core_ready & ~status_request & ~acknowledge_sync;
  assign core_status_idle = ~status_request & ~acknowledge_sync;

  // hold register, held data
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_status <= core_status;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
    end else if (start) begin
      status_request <= 1'b1;
    end else if (acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  // fabric side

  logic request_sync;
  logic round_fresh;
  logic capture;

  sync_cell u_request_sync (
    .clk(hclk),
    .reset_n(fabric_reset_n),
    .d(status_request),
    .q(request_sync)
  );

  // The fabric reset holds the acknowledge low, so a request can stay up
  // through it with a capture as old as the reset is long. The first round
  // after the reset is acknowledged without a copy, and copies start with the
  // round after it.
  assign capture = request_sync & ~status_acknowledge & round_fresh;

  always_ff @(posedge hclk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      status_acknowledge <= 1'b0;
      round_fresh <= 1'b0;
    end else begin
      status_acknowledge <= request_sync;
      if (status_acknowledge & ~request_sync) begin
        round_fresh <= 1'b1;
      end
    end
  end

  // fabric copy
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk(hclk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      fabric_status <= '0;
    end else begin
      fabric_status <= held_status;
    end
  end

  // handshake rules
  held_while_requested: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    status_request |=> $stable(held_status)
  );

endmodule
