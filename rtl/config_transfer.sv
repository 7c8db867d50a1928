// Sends the configuration set from the fabric registers to the core over a
// four-phase handshake, and keeps the core's active set and ready level. The
// fabric registers are the held data, so they must not change from the rising
// request until the acknowledge. The core captures them into a receive register
// and loads that into the active set when the engine allows a landing.

module config_transfer
  import castlegar_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic test_enable,

  // fabric side
  input  config_t fabric_config,
  output config_t config_defaults,
  output logic defaults_load,
  output logic defaults_loaded,
  input  logic config_commit,
  output logic config_hold_next,
  output logic config_busy,
  output logic config_differs,
  output logic fabric_config_needed,
  output logic fabric_core_ready,

  // core side
  output config_t core_config,
  output logic core_config_landed,
  output logic config_needed,
  input  logic config_land_enable,
  output logic core_ready,
  input  logic core_coef_idle,
  input  logic core_status_idle
);

  // register defaults, shared by the fabric registers and the active set
  localparam config_t DEFAULTS = '{
    adapt_enable: 1'b0,
    lock_enable: 1'b0,
    clear_overrun: 1'b0,
    slicer_shift: 3'd0,
    centring_shift: 5'd0,
    step_blind_ff: 5'd11,
    step_blind_fb: 5'd11,
    step_blind_echo: 5'd11,
    step_dd_ff: 5'd13,
    step_dd_fb: 5'd13,
    step_dd_echo: 5'd13,
    lock_enter: 32'h0001_0000,
    lock_exit: 32'h0004_0000,
    line_length: 12'd1600,
    sync_offset: 12'd4,
    tip_level: 10'h2CD,
    blank_level: 10'h000,
    sync_threshold: 10'h366,
    tip_start: 12'd12,
    tip_end: 12'd80,
    porch_start: 12'd120,
    porch_end: 12'd200,
    fall_start: 12'd0,
    rise_start: 12'd90,
    template_level: {10'h2CF, 10'h2DE, 10'h306, 10'h342, 10'h388, 10'h3C4, 10'h3EC, 10'h000},
    echo_delay: {4{ECHO_DELAY_WIDTH'(ECHO_DEPTH)}}
  };

  assign config_defaults = DEFAULTS;

  logic config_request;
  logic config_acknowledge;

  // fabric side

  logic acknowledge_sync;
  logic ready_sync;
  logic needed_sync;

  sync_cell u_acknowledge_sync (
    .clk(hclk),
    .reset_n(fabric_reset_n),
    .d(config_acknowledge),
    .q(acknowledge_sync)
  );

  sync_cell u_ready_sync (
    .clk(hclk),
    .reset_n(fabric_reset_n),
    .d(core_ready),
    .q(ready_sync)
  );

  sync_cell u_needed_sync (
    .clk(hclk),
    .reset_n(fabric_reset_n),
    .d(config_needed),
    .q(needed_sync)
  );

  assign fabric_core_ready = ready_sync;
  assign fabric_config_needed = needed_sync;

  // Drain after reset. The configuration registers keep their contents through
  // hresetn, and the core may still capture them on a request that the reset
  // dropped. The core does so within three core cycles of the drop, and eight
  // hclk cycles cover that for any core_clk above 20 MHz, so we load the
  // defaults only after eight cycles and with the acknowledge low.
  logic [3:0] settle_count;
  logic settled;

  assign settled = settle_count[3];
  assign defaults_load = settled & ~acknowledge_sync & ~defaults_loaded;

  always_ff @(posedge hclk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      settle_count <= '0;
      defaults_loaded <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      if (defaults_load) begin
        defaults_loaded <= 1'b1;
      end
    end
  end

  // request
  logic send_pending;
  logic raise;
  logic drop;
  logic request_next;
  logic acknowledged;

  assign raise = ~config_request & ~acknowledge_sync & ready_sync & defaults_loaded
               & (config_commit | send_pending | needed_sync);
  assign drop = config_request & (acknowledge_sync | ~ready_sync);
  assign request_next = raise | (config_request & ~drop);

  // A register write may complete only in a cycle with the request low and no
  // commit waiting to raise it, because the set goes out as the registers hold
  // it when the request rises. A commit that meets the previous acknowledge
  // only leaves a send pending, so writes behind it wait for that too. While
  // the core is not ready nothing waits, and the set sent when it becomes
  // ready is the registers as they are then.
  logic pending_next;

  assign pending_next = ~raise & (config_commit | send_pending);
  assign config_hold_next = request_next | (pending_next & ready_sync);

  assign config_busy = config_request | acknowledge_sync | send_pending;

  always_ff @(posedge hclk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      config_request <= 1'b0;
      send_pending <= 1'b0;
      acknowledged <= 1'b0;
      config_differs <= 1'b1;
    end else begin
      config_request <= request_next;

      if (raise) begin
        send_pending <= 1'b0;
      end else if (config_commit) begin
        send_pending <= 1'b1;
      end

      // completion: the acknowledge of our own request has fallen again
      if (config_request & acknowledge_sync) begin
        acknowledged <= 1'b1;
      end else if (acknowledged & ~acknowledge_sync) begin
        acknowledged <= 1'b0;
        config_differs <= 1'b0;
      end
    end
  end

  // core side

  logic request_sync;
  logic capture;
  logic received_pending;
  logic land;
  config_t received_config;

  sync_cell u_request_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .d(config_request),
    .q(request_sync)
  );

  assign capture = core_ready & request_sync & ~config_acknowledge;
  assign land = config_land_enable & received_pending;

  // receive register, held data
  logic received_clk;

  clock_gate u_received_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(received_clk)
  );

  always_ff @(posedge received_clk) begin
    received_config <= fabric_config;
  end

  // active set
  logic active_clk;

  clock_gate u_active_gate (
    .clk(core_clk),
    .enable(land),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_config <= DEFAULTS;
    end else begin
      core_config <= received_config;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_acknowledge <= 1'b0;
      received_pending <= 1'b0;
      core_config_landed <= 1'b0;
      config_needed <= 1'b1;
    end else begin
      config_acknowledge <= core_ready & request_sync;
      received_pending <= capture | (received_pending & ~land);
      core_config_landed <= land;
      if (land) begin
        config_needed <= 1'b0;
      end
    end
  end

  // The core is ready once it has seen every request from the fabric low and
  // its own status request acknowledged low, so no handshake resumes mid-way.
  // It also waits until the fabric has seen it not ready. Otherwise a request
  // raised just after a short core reset could be served here while the
  // fabric, seeing the low ready late, ends the same access with ERROR.
  // The synchronizers come out of reset reading low whatever their inputs
  // are, so their outputs count only from the third edge after the reset.
  logic ready_echo_sync;
  logic [1:0] settle_core;

  sync_cell u_ready_echo_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .d(ready_sync),
    .q(ready_echo_sync)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settle_core <= '0;
      core_ready <= 1'b0;
    end else begin
      if (settle_core != 2'd3) begin
        settle_core <= settle_core + 2'd1;
      end else if (~ready_echo_sync & ~request_sync & core_coef_idle & core_status_idle) begin
        core_ready <= 1'b1;
      end
    end
  end

  // handshake rules
  held_while_requested: assert property (
    @(posedge hclk) disable iff (!fabric_reset_n)
    config_request & ~acknowledge_sync |=> $stable(fabric_config)
  );

  acknowledge_follows_request: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    config_acknowledge |-> core_ready
  );

endmodule
