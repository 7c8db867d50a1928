// Castlegar-DFE, the adaptive coax equalizer macro, and its long-reach
// derivative with 1024-sample echo windows
`ifdef CASTLEGAR_LONG_REACH
module castlegar_dfe_lr
`else
module castlegar_dfe
`endif
  import castlegar_pkg::*;
#(
  parameter int ECHO_TAPS = 6
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [9:0] in_sample,
  input  logic in_valid,
  output logic [9:0] vid_data,
  output logic vid_valid,
  output logic [11:0] te_data,
  output logic te_valid,
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int INPUT_REGION = 0;
  localparam int CENTRE_REGION = 1;
  localparam int WEST_REGION = 2;
  localparam int EAST_REGION = 3;
  localparam int ECHO_COUNT = ECHO_WINDOWS * ECHO_TAPS;

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk(hclk),
    .reset_n_in(hresetn),
    .scan_mode(scan_mode),
    .reset_n_out(fabric_reset_n)
  );

  // clock gates open for shift
  logic gate_open;
  assign gate_open = scan_en;

  // fabric side and crossings
  config_t fabric_config;
  config_t config_defaults;
  logic defaults_load;
  logic defaults_loaded;
  logic config_commit;
  logic config_hold_next;
  logic config_busy;
  logic config_differs;
  logic fabric_config_needed;
  logic fabric_core_ready;
  logic coef_start;
  logic coef_start_write;
  logic [COEF_INDEX_WIDTH-1:0] coef_start_index;
  logic [COEF_WIDTH-1:0] coef_start_wdata;
  logic coef_idle;
  logic coef_finish;
  logic coef_fail;
  logic [COEF_WIDTH-1:0] coef_response;
  status_t fabric_status;

  config_t core_config;
  logic core_config_landed;
  logic config_needed;
  logic config_land_enable;
  logic core_ready;
  logic core_coef_idle;
  logic core_status_idle;
  logic coef_request;
  logic coef_write;
  logic [COEF_INDEX_WIDTH-1:0] coef_index;
  logic [COEF_WIDTH-1:0] coef_wdata;
  logic coef_done;
  logic [COEF_WIDTH-1:0] coef_rdata;
  logic coef_error;
  status_t core_status;

  ahb_registers #(
    .ECHO_TAPS(ECHO_TAPS)
  ) u_ahb_registers (
    .hclk(hclk),
    .fabric_reset_n(fabric_reset_n),
    .test_enable(gate_open),
    .scan_mode(scan_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .fabric_config(fabric_config),
    .config_defaults(config_defaults),
    .defaults_load(defaults_load),
    .defaults_loaded(defaults_loaded),
    .config_commit(config_commit),
    .config_hold_next(config_hold_next),
    .config_busy(config_busy),
    .config_differs(config_differs),
    .fabric_config_needed(fabric_config_needed),
    .fabric_core_ready(fabric_core_ready),
    .coef_start(coef_start),
    .coef_start_write(coef_start_write),
    .coef_start_index(coef_start_index),
    .coef_start_wdata(coef_start_wdata),
    .coef_idle(coef_idle),
    .coef_finish(coef_finish),
    .coef_fail(coef_fail),
    .coef_response(coef_response),
    .fabric_status(fabric_status)
  );

  config_transfer u_config_transfer (
    .hclk(hclk),
    .fabric_reset_n(fabric_reset_n),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .test_enable(gate_open),
    .fabric_config(fabric_config),
    .config_defaults(config_defaults),
    .defaults_load(defaults_load),
    .defaults_loaded(defaults_loaded),
    .config_commit(config_commit),
    .config_hold_next(config_hold_next),
    .config_busy(config_busy),
    .config_differs(config_differs),
    .fabric_config_needed(fabric_config_needed),
    .fabric_core_ready(fabric_core_ready),
    .core_config(core_config),
    .core_config_landed(core_config_landed),
    .config_needed(config_needed),
    .config_land_enable(config_land_enable),
    .core_ready(core_ready),
    .core_coef_idle(core_coef_idle),
    .core_status_idle(core_status_idle)
  );

  coefficient_access u_coefficient_access (
    .hclk(hclk),
    .fabric_reset_n(fabric_reset_n),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .test_enable(gate_open),
    .fabric_core_ready(fabric_core_ready),
    .coef_start(coef_start),
    .coef_start_write(coef_start_write),
    .coef_start_index(coef_start_index),
    .coef_start_wdata(coef_start_wdata),
    .coef_idle(coef_idle),
    .coef_finish(coef_finish),
    .coef_fail(coef_fail),
    .coef_response(coef_response),
    .core_ready(core_ready),
    .core_coef_idle(core_coef_idle),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .coef_error(coef_error)
  );

  status_transfer u_status_transfer (
    .hclk(hclk),
    .fabric_reset_n(fabric_reset_n),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .test_enable(gate_open),
    .core_ready(core_ready),
    .core_status(core_status),
    .core_status_idle(core_status_idle),
    .fabric_status(fabric_status)
  );

  // input port, phases and the freeze
  logic [9:0] sample;
  logic [3:0][3:0] phase;
  logic [3:0] advance;
  logic overrun;
  logic [31:0] period;
  logic [1:0] period_age;
  logic [31:0] config_period;
  logic started;

  sample_input #(
    .REGIONS(4),
    .CENTRE(CENTRE_REGION)
  ) u_sample_input (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .in_sample(in_sample),
    .in_valid(in_valid),
    .config_needed(config_needed),
    .config_landed(core_config_landed),
    .clear_overrun(core_config.clear_overrun),
    .sample(sample),
    .phase(phase),
    .advance(advance),
    .config_land_enable(config_land_enable),
    .overrun(overrun),
    .period(period),
    .period_age(period_age),
    .config_period(config_period)
  );

  assign started = |period_age;

  // coefficients
  logic [FF_TAPS-1:0][23:0] ff_coefficients;
  logic [FB_TAPS-1:0][23:0] fb_coefficients;
  logic [ECHO_COUNT-1:0][23:0] echo_coefficients;
  logic [FF_TAPS-1:0][13:0] ff_multiplier;
  logic [FB_TAPS-1:0][13:0] fb_multiplier;
  logic [ECHO_COUNT-1:0][13:0] echo_multiplier;

  for (genvar i = 0; i < FF_TAPS; i++) begin : ff_truncate
    assign ff_multiplier[i] = ff_coefficients[i][23:10];
  end

  for (genvar i = 0; i < FB_TAPS; i++) begin : fb_truncate
    assign fb_multiplier[i] = fb_coefficients[i][23:10];
  end

  for (genvar i = 0; i < ECHO_COUNT; i++) begin : echo_truncate
    assign echo_multiplier[i] = echo_coefficients[i][23:10];
  end

  // feedforward filter
  logic signed [engine_pkg::sum_width(FF_TAPS/2)-1:0] odd_sum;
  logic signed [engine_pkg::sum_width(FF_TAPS/2)-1:0] even_sum;
  logic [FF_TAPS-1:0] ff_negative;

  feedforward_filter #(
    .TAPS(FF_TAPS)
  ) u_feedforward (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .phase(phase[INPUT_REGION]),
    .advance(advance[INPUT_REGION]),
    .sample(sample),
    .coefficients(ff_multiplier),
    .odd_sum(odd_sum),
    .even_sum(even_sum),
    .data_negative(ff_negative)
  );

  // feedback filter
  logic signed [9:0] data;
  logic signed [engine_pkg::PRODUCT_WIDTH-1:0] loop_product;
  logic signed [engine_pkg::sum_width(FB_TAPS-1)-1:0] feedback_sum;
  logic [FB_TAPS-1:0] fb_negative;

  feedback_filter #(
    .TAPS(FB_TAPS)
  ) u_feedback (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .phase(phase[CENTRE_REGION]),
    .advance(advance[CENTRE_REGION]),
    .data(data),
    .coefficients(fb_multiplier),
    .loop_product(loop_product),
    .rest_sum(feedback_sum),
    .data_negative(fb_negative)
  );

  // echo windows, 0 and 1 west, 2 and 3 east
  logic [ECHO_WINDOWS-1:0][engine_pkg::sum_width(ECHO_TAPS)-1:0] echo_sums;
  logic [ECHO_COUNT-1:0] echo_negative;
  logic [ECHO_COUNT-1:0] echo_valid;

  for (genvar w = 0; w < ECHO_WINDOWS; w++) begin : echo
    localparam int REGION = w < 2 ? WEST_REGION : EAST_REGION;

    echo_window #(
      .TAPS(ECHO_TAPS)
    ) u_window (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_enable(gate_open),
      .phase(phase[REGION]),
      .advance(advance[REGION]),
      .data(data),
      .delay(core_config.echo_delay[w]),
      .coefficients(echo_multiplier[w*ECHO_TAPS +: ECHO_TAPS]),
      .echo_sum(echo_sums[w]),
      .data_negative(echo_negative[w*ECHO_TAPS +: ECHO_TAPS]),
      .data_valid(echo_valid[w*ECHO_TAPS +: ECHO_TAPS])
    );
  end

  // combiner and slicer
  logic signed [9:0] y;
  logic decision_mode;

  combiner #(
    .ECHO_TAPS(ECHO_TAPS),
    .FF_TAPS(FF_TAPS),
    .FB_TAPS(FB_TAPS)
  ) u_combiner (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .phase(phase[CENTRE_REGION]),
    .advance(advance[CENTRE_REGION]),
    .started(started),
    .odd_sum(odd_sum),
    .even_sum(even_sum),
    .feedback_sum(feedback_sum),
    .loop_product(loop_product),
    .echo_sums(echo_sums),
    .slicer_shift(core_config.slicer_shift),
    .decision_mode(decision_mode),
    .y(y),
    .data(data),
    .vid_data(vid_data),
    .vid_valid(vid_valid)
  );

  // error unit and lock detector
  logic line_end;
  logic line_start;
  logic aligned;
  logic training;
  logic signed [10:0] error_fixed;
  logic adapt;
  logic signed [23:0] step_ff;
  logic signed [23:0] step_fb;
  logic signed [23:0] step_echo;
  logic [31:0] line_error;

  error_unit u_error_unit (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .phase(phase[CENTRE_REGION]),
    .advance(advance[CENTRE_REGION]),
    .started(started),
    .y(y),
    .data(data),
    .decision_mode(decision_mode),
    .early_coefficient(ff_coefficients[FF_MAIN_TAP-1]),
    .late_coefficient(ff_coefficients[FF_MAIN_TAP+1]),
    .adapt_enable(core_config.adapt_enable),
    .centring_shift(core_config.centring_shift),
    .step_blind_ff(core_config.step_blind_ff),
    .step_blind_fb(core_config.step_blind_fb),
    .step_blind_echo(core_config.step_blind_echo),
    .step_dd_ff(core_config.step_dd_ff),
    .step_dd_fb(core_config.step_dd_fb),
    .step_dd_echo(core_config.step_dd_echo),
    .line_length(core_config.line_length),
    .sync_offset(core_config.sync_offset),
    .sync_threshold(core_config.sync_threshold),
    .fall_start(core_config.fall_start),
    .rise_start(core_config.rise_start),
    .tip_start(core_config.tip_start),
    .tip_end(core_config.tip_end),
    .porch_start(core_config.porch_start),
    .porch_end(core_config.porch_end),
    .tip_level(core_config.tip_level),
    .blank_level(core_config.blank_level),
    .template_level(core_config.template_level),
    .line_end(line_end),
    .line_start(line_start),
    .aligned(aligned),
    .training(training),
    .error_fixed(error_fixed),
    .adapt(adapt),
    .step_ff(step_ff),
    .step_fb(step_fb),
    .step_echo(step_echo),
    .te_data(te_data),
    .te_valid(te_valid)
  );

  lock_detector u_lock_detector (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .phase(phase[CENTRE_REGION][3:1]),
    .advance(advance[CENTRE_REGION]),
    .error_fixed(error_fixed),
    .training(training),
    .aligned(aligned),
    .line_start(line_start),
    .line_end(line_end),
    .lock_enable(core_config.lock_enable),
    .lock_enter(core_config.lock_enter),
    .lock_exit(core_config.lock_exit),
    .decision_mode(decision_mode),
    .line_error(line_error)
  );

  // coefficient banks and their port to the fabric
  localparam int FF_INDEX = $clog2(FF_TAPS);
  localparam int FB_INDEX = $clog2(FB_TAPS);
  localparam int ECHO_INDEX = $clog2(ECHO_COUNT);

  logic preload_ff;
  logic preload_fb;
  logic preload_echo;
  logic [FF_INDEX-1:0] ff_index;
  logic [FB_INDEX-1:0] fb_index;
  logic [ECHO_INDEX-1:0] echo_index;
  logic [23:0] preload_data;
  logic [23:0] ff_read;
  logic [23:0] fb_read;
  logic [23:0] echo_read;
  logic [31:0] coef_period;

  coefficient_port #(
    .ECHO_TAPS(ECHO_TAPS)
  ) u_coefficient_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .land_point(config_land_enable),
    .period(period),
    .ff_read(ff_read),
    .fb_read(fb_read),
    .echo_read(echo_read),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .coef_error(coef_error),
    .preload_ff(preload_ff),
    .preload_fb(preload_fb),
    .preload_echo(preload_echo),
    .ff_index(ff_index),
    .fb_index(fb_index),
    .echo_index(echo_index),
    .preload_data(preload_data),
    .coef_landed(coef_period)
  );

  // updates on the boundary, each bank from its own region's phase
  logic [ECHO_COUNT-1:0] echo_update;

  for (genvar w = 0; w < ECHO_WINDOWS; w++) begin : echo_enable
    localparam int REGION = w < 2 ? WEST_REGION : EAST_REGION;
    assign echo_update[w*ECHO_TAPS +: ECHO_TAPS] = {ECHO_TAPS{adapt & phase[REGION][3]}}
                                                 & echo_valid[w*ECHO_TAPS +: ECHO_TAPS];
  end

  coefficient_bank #(
    .COUNT(FF_TAPS),
    .UNIT_TAP(FF_MAIN_TAP)
  ) u_ff_bank (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .update({FF_TAPS{adapt & phase[INPUT_REGION][3]}}),
    .data_negative(ff_negative),
    .step_size(step_ff),
    .preload(preload_ff),
    .preload_index(ff_index),
    .preload_data(preload_data),
    .read_index(ff_index),
    .read_data(ff_read),
    .coefficients(ff_coefficients)
  );

  coefficient_bank #(
    .COUNT(FB_TAPS)
  ) u_fb_bank (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .update({FB_TAPS{adapt & phase[CENTRE_REGION][3]}}),
    .data_negative(fb_negative),
    .step_size(step_fb),
    .preload(preload_fb),
    .preload_index(fb_index),
    .preload_data(preload_data),
    .read_index(fb_index),
    .read_data(fb_read),
    .coefficients(fb_coefficients)
  );

  coefficient_bank #(
    .COUNT(ECHO_COUNT)
  ) u_echo_bank (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(gate_open),
    .update(echo_update),
    .data_negative(echo_negative),
    .step_size(step_echo),
    .preload(preload_echo),
    .preload_index(echo_index),
    .preload_data(preload_data),
    .read_index(echo_index),
    .read_data(echo_read),
    .coefficients(echo_coefficients)
  );

  // Loss of lock, sticky like the overrun flag and cleared by the same term.
  // The set compares the lock detector's register with its copy on the
  // free-running clock, and never reads the comparison in front of it.
  logic decision_mode_seen;
  logic lock_lost;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decision_mode_seen <= 1'b0;
    end else begin
      decision_mode_seen <= decision_mode;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lock_lost <= 1'b0;
    end else if (decision_mode_seen & ~decision_mode) begin
      lock_lost <= 1'b1;
    end else if (core_config_landed & core_config.clear_overrun) begin
      lock_lost <= 1'b0;
    end
  end

  // status to the fabric
  assign core_status.lock_lost = lock_lost;
  assign core_status.locked = decision_mode;
  assign core_status.overrun = overrun;
  assign core_status.line_error = line_error;
  assign core_status.config_landed = config_period;
  assign core_status.coef_landed = coef_period;

endmodule
