// Self-checking top-level testbench of castlegar_dfe and its long-reach derivative castlegar_dfe_lr
`timescale 1ns/1ps

module castlegar_dfe_tb;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] ECHO_DELAY0_ADDRESS = 12'h040;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h060;
  localparam logic [11:0] STATUS_ADDRESS = 12'h064;
  localparam logic [11:0] LINE_ERROR_ADDRESS = 12'h068;
  localparam logic [11:0] CONFIG_LANDED_ADDRESS = 12'h06C;
  localparam logic [11:0] COEF_LANDED_ADDRESS = 12'h070;
  localparam logic [11:0] COEF_BASE = 12'h400;
  localparam int CONFIG_REGISTERS = 19;

  localparam logic [31:0] CORE_READY = 32'h01;
  localparam logic [31:0] BUSY = 32'h02;
  localparam logic [31:0] DIFFERS = 32'h04;
  localparam logic [31:0] NEEDED = 32'h08;
  localparam logic [31:0] LOCKED = 32'h10;
  localparam logic [31:0] OVERRUN = 32'h20;
  localparam logic [31:0] LOCK_LOST = 32'h40;
  localparam logic [7:0] REVISION = 8'h01;

  // The long-reach macro doubles the echo depth, which sets the delay's
  // clamp, reset value and field, and has its own ID.
`ifdef CASTLEGAR_LONG_REACH
  localparam logic [15:0] MACRO_ID = 16'hCA5E;
  localparam int ECHO_DEPTH = 1024;
`else
  localparam logic [15:0] MACRO_ID = 16'hCA5D;
  localparam int ECHO_DEPTH = 512;
`endif
  localparam logic [31:0] DELAY_FIELD = 32'(2 * ECHO_DEPTH - 1);

  localparam logic [23:0] ONE = 24'h400000;
  localparam int MAIN_TAP = 8;
  localparam int ECHO_INDEX_BASE = 64;

  // vector sizes
  localparam int MAX_LINES = 1 << 21;
  localparam int MAX_ACTION_WORDS = 1 << 14;
  localparam int MAX_VID = 1 << 20;
  localparam int MAX_TE = 1 << 14;

  localparam int MAX_FAILURES = 8;
  localparam int BUS_TIMEOUT = 5000;
  localparam int PAUSE_CYCLES = 8;
  localparam int LATENCY_LIMIT = 12;
  localparam int VID_LATENCY = 5;
  localparam int TE_LATENCY = 9;
  localparam int PRELOAD_WAIT_LIMIT = 256;
  localparam int RESET_SYNC_EDGES = 2;

  // clocks
  real core_period_ns = 8.333;
  localparam real HCLK_PERIOD_NS = 20.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // hclk starts off the core clock's edges
  initial begin
    #3.7;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ports
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [9:0] in_sample = '0;
  logic in_valid = 1'b0;
  wire [9:0] vid_data;
  wire vid_valid;
  wire [11:0] te_data;
  wire te_valid;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

`ifdef CASTLEGAR_LONG_REACH
  castlegar_dfe_lr dut (
`else
  castlegar_dfe dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_sample(in_sample),
    .in_valid(in_valid),
    .vid_data(vid_data),
    .vid_valid(vid_valid),
    .te_data(te_data),
    .te_valid(te_valid),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bus protocol
  logic bus_checks_on = 1'b0;
  int bus_violations;

  ahb_lite_monitor monitor (
    .hclk(hclk),
    .enable(bus_checks_on),
    .print_limit(MAX_FAILURES),
    .hresetn(hresetn),
    .hsel(hsel),
    .htrans(htrans),
    .hwrite(hwrite),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .violations(bus_violations)
  );

  // run state
  string test_name = "workload";
  realtime watchdog_ns = 3.0e6;
  int failures = 0;
  int core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // The bench drives and samples a nanosecond after each edge, never on it,
  // because Verilator lets an always block see a value that a timed process
  // assigned at the same edge.
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic wait_core();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic wait_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  function automatic void finish_run();
    if (failures == 0 && bus_violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures, %0d bus protocol violations", failures, bus_violations);
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Only the first output mismatches are printed. The run goes on, so that the
  // landing periods and the final state are still reported.
  int mismatches = 0;

  function automatic void mismatch(input string message);
    failures++;
    mismatches++;
    if (mismatches <= MAX_FAILURES)
      $display("[%0t] %s: %s", $time, test_name, message);
    else if (mismatches == MAX_FAILURES + 1)
      $display("[%0t] %s: further mismatches are counted but not shown", $time, test_name);
  endfunction

  // configuration registers 0x004 .. 0x04C
  logic [31:0] config_default [CONFIG_REGISTERS] = '{32'h0000_0000, 32'h000B_0B0B, 32'h000D_0D0D, 32'h0001_0000, 32'h0004_0000,
                       32'h0004_0640, 32'h0000_02CD, 32'h0000_0366, 32'h0050_000C, 32'h00C8_0078,
                       32'h005A_0000, 32'h03EC_0000, 32'h0388_03C4, 32'h0306_0342, 32'h02CF_02DE,
                       32'(ECHO_DEPTH), 32'(ECHO_DEPTH), 32'(ECHO_DEPTH), 32'(ECHO_DEPTH)};
  logic [31:0] config_mask [CONFIG_REGISTERS] = '{32'h0000_1F77, 32'h001F_1F1F, 32'h001F_1F1F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                    32'h0FFF_0FFF, 32'h03FF_03FF, 32'h0000_03FF, 32'h0FFF_0FFF, 32'h0FFF_0FFF,
                    32'h0FFF_0FFF, 32'h03FF_03FF, 32'h03FF_03FF, 32'h03FF_03FF, 32'h03FF_03FF,
                    DELAY_FIELD, DELAY_FIELD, DELAY_FIELD, DELAY_FIELD};

  // vectors
  logic [10:0] stimulus [MAX_LINES];
  logic [31:0] actions [MAX_ACTION_WORDS];
  logic [9:0] vid_expected [MAX_VID];
  logic [11:0] te_expected [MAX_TE];
  int te_sample [MAX_TE];
  logic [31:0] counts [6];
  int stimulus_lines;
  int action_groups;
  int vid_total;
  int te_total;

  // The vectors lie in tests/cases beside the bench's own folder, so that a
  // patched copy of the sources reads its own.
  function automatic string default_case_root();
    string file;
    file = `__FILE__;
    for (int i = file.len() - 1; i >= 0; i--)
      if (file[i] == "/") return {file.substr(0, i), "../tests/cases"};
    return "../tests/cases";
  endfunction

  string case_root = default_case_root();
  logic case_root_given = 1'b0;

  function automatic logic case_exists(input string folder);
    int file;
    file = $fopen({folder, "counts.hex"}, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // The long-reach macro takes a case from long_reach where that folder has
  // one, else the base's, which it passes as long as the case sets no delay
  // above 512 and reads no ID or delay. A root given by +cases= is taken as is.
  function automatic string case_folder(input string name);
`ifdef CASTLEGAR_LONG_REACH
    string own;
    own = {case_root, "/long_reach/", name, "/"};
    if (!case_root_given && case_exists(own)) return own;
`endif
    return {case_root, "/", name, "/"};
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = case_folder(name);
    foreach (counts[i]) counts[i] = 'x;
    $readmemh({folder, "counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[0] > MAX_LINES) begin
      fail($sformatf("no usable vectors in %s", folder));
      finish_run();
    end
    stimulus_lines = counts[0];
    action_groups = counts[1];
    vid_total = counts[2];
    te_total = counts[3];
    if ((action_groups + 1) * 4 > MAX_ACTION_WORDS || vid_total > MAX_VID || te_total > MAX_TE) begin
      fail($sformatf("vectors of %s exceed the bench's arrays", name));
      finish_run();
    end
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "actions.hex"}, actions);
    if (vid_total > 0) $readmemh({folder, "vid.hex"}, vid_expected);
    if (te_total > 0) $readmemh({folder, "te.hex"}, te_expected);
    load_te_samples(folder);
    if (actions[action_groups * 4 + 1] !== 32'hF) begin
      fail($sformatf("actions of %s do not end where counts.hex says", name));
      finish_run();
    end
    $display("case %s from %s: %0d stimulus lines, %0d action groups, %0d outputs, %0d timing errors",
             name, folder, stimulus_lines, action_groups, vid_total, te_total);
  endtask

  // The last sample of each edge must rise from one timing error to the next.
  // A missing or short file leaves the filler of -1 and fails here.
  task automatic load_te_samples(input string folder);
    foreach (te_sample[i]) te_sample[i] = -1;
    if (te_total == 0) return;
    $readmemh({folder, "te_sample.hex"}, te_sample);
    for (int i = 0; i < te_total; i++)
      if (te_sample[i] < 0 || (i > 0 && te_sample[i] <= te_sample[i - 1])) begin
        fail($sformatf("te_sample.hex in %s does not give %0d rising sample indices (word %0d is %0d)",
                       folder, te_total, i, te_sample[i]));
        finish_run();
        return;
      end
  endtask

  function automatic int action_line(input int group);
    return int'(actions[group * 4]);
  endfunction

  function automatic int action_op(input int group);
    return int'(actions[group * 4 + 1]);
  endfunction

  function automatic logic [11:0] action_address(input int group);
    return actions[group * 4 + 2][11:0];
  endfunction

  function automatic logic [31:0] action_data(input int group);
    return actions[group * 4 + 3];
  endfunction

  // ---------------------------------------------------------------------------
  // Core output checks

  typedef enum {CHECK_NONE, CHECK_CASE, CHECK_DIRECT} check_mode_t;

  check_mode_t check_mode = CHECK_NONE;
  logic core_checks_on = 1'b0;
  logic latency_checks = 1'b0;
  int vid_index = 0;
  int te_index = 0;
  int vid_strobes = 0;
  int first_vid_cycle = 0;
  int last_vid_cycle = 0;
  int uneven_strobes = 0;
  int vid_latency_max = 0;
  int vid_latency_checked = 0;
  int te_latency_max = 0;
  int te_latency_checked = 0;

  // Samples that the engine takes, by the rule of the specification: one in
  // phase 0 or 2, none in the cycle after. The tracker follows in_valid as the
  // port register sees it, and marks the stimulus line that starts each period.
  logic tracking = 1'b0;
  int stream_line = 0;
  int track_phase = 0;
  int track_period = 0;
  int valid_count = 0;
  int valid_cycle [MAX_LINES];
  int period_start_line [int];

  always @(posedge core_clk)
    if (tracking) begin
      if (track_phase % 2 == 0) begin
        if (in_valid === 1'b1) begin
          valid_cycle[valid_count] = core_cycle;
          valid_count++;
          track_phase++;
        end
      end
      else begin
        track_phase = (track_phase + 1) % 4;
        if (track_phase == 0) begin
          track_period++;
          period_start_line[track_period] = stream_line + 1;
        end
      end
    end

  logic vid_valid_last = 1'b0;
  logic te_valid_last = 1'b0;
  logic [9:0] vid_data_last = '0;
  logic [11:0] te_data_last = '0;
  logic core_rst_last = 1'b0;

  always @(posedge core_clk) begin
    if (core_checks_on) begin
      if ($isunknown({vid_valid, te_valid, vid_data, te_data}))
        mismatch($sformatf("unknown core output: vid_valid %b vid_data %h te_valid %b te_data %h",
                       vid_valid, vid_data, te_valid, te_data));

      // strobes
      if (vid_valid === 1'b1 && vid_valid_last === 1'b1) mismatch("vid_valid high for two cycles");
      if (te_valid === 1'b1 && te_valid_last === 1'b1) mismatch("te_valid high for two cycles");

      // outputs in reset and between strobes
      if (core_rst_n === 1'b0 && core_rst_last === 1'b0) begin
        if (vid_valid !== 1'b0 || te_valid !== 1'b0 || vid_data !== '0 || te_data !== '0)
          mismatch($sformatf("core outputs not cleared during core_rst_n: vid_valid %b vid_data %h te_valid %b te_data %h",
                         vid_valid, vid_data, te_valid, te_data));
      end
      else if (core_rst_n === 1'b1 && core_rst_last === 1'b1) begin
        if (vid_valid !== 1'b1 && vid_data !== vid_data_last) mismatch("vid_data changed without vid_valid");
        if (te_valid !== 1'b1 && te_data !== te_data_last) mismatch("te_data changed without te_valid");
      end

      if (vid_valid === 1'b1) check_vid();
      if (te_valid === 1'b1) check_te();
    end

    vid_valid_last <= vid_valid;
    te_valid_last <= te_valid;
    vid_data_last <= vid_data;
    te_data_last <= te_data;
    core_rst_last <= core_rst_n;
  end

  // timing errors in any check mode
  int te_strobes = 0;

  always @(posedge core_clk) if (te_valid === 1'b1) te_strobes <= te_strobes + 1;

  function automatic void check_vid();
    logic [9:0] expected;

    // steady-state rate
    if (vid_strobes == 0)
      first_vid_cycle = core_cycle;
    else if (core_cycle - last_vid_cycle != 4)
      uneven_strobes++;
    last_vid_cycle = core_cycle;
    vid_strobes++;

    if (check_mode == CHECK_CASE && vid_index < vid_total) begin
      expected = vid_expected[vid_index];
      if (vid_data !== expected)
        mismatch($sformatf("vid[%0d] expected %0d (%h), got %0d (%h)", vid_index,
                       $signed(expected), expected, $signed(vid_data), vid_data));
      if (latency_checks) check_vid_latency(vid_index);
    end
    else if (check_mode == CHECK_DIRECT) begin
      expected = direct_expected(vid_index);
      if (vid_data !== expected)
        mismatch($sformatf("vid[%0d] expected %0d (%h), got %0d (%h) from the pass-through reference",
                       vid_index, $signed(expected), expected, $signed(vid_data), vid_data));
    end
    vid_index++;
  endfunction

  function automatic void check_te();
    logic [11:0] expected;
    if (check_mode == CHECK_CASE) begin
      if (te_index < te_total) begin
        expected = te_expected[te_index];
        if (te_data !== expected)
          mismatch($sformatf("te[%0d] expected %0d (%h), got %0d (%h)", te_index,
                         $signed(expected), expected, $signed(te_data), te_data));
        if (latency_checks) check_te_latency(te_index);
      end
    end
    te_index++;
  endfunction

  // Latency of a strobe seen now, whose result needs x(2n+1) last: the core
  // cycles from the edge that registered that sample at the port to the edge
  // that drove the strobe. It is -1 where the engine froze in between, that is
  // where an edge in phase 0 or 2 before the driving one took no sample.
  function automatic int unfrozen_latency(input int n, input string result);
    int sample;
    int driven;
    sample = 2 * n + 1;
    driven = core_cycle - 1;
    if (sample >= valid_count) begin
      mismatch($sformatf("%s came before its last sample x(%0d) was taken", result, sample));
      return -1;
    end
    for (int k = 1; valid_cycle[sample] + 2 * k < driven; k++)
      if (sample + k >= valid_count || valid_cycle[sample + k] != valid_cycle[sample] + 2 * k) return -1;
    return driven - valid_cycle[sample];
  endfunction

  function automatic void check_vid_latency(input int n);
    int latency;
    latency = unfrozen_latency(n, $sformatf("vid[%0d]", n));
    if (latency < 0) return;
    vid_latency_checked++;
    if (latency > vid_latency_max) vid_latency_max = latency;
    if (latency != VID_LATENCY)
      mismatch($sformatf("vid[%0d] came %0d core cycles after its last sample, not the specified %0d",
                     n, latency, VID_LATENCY));
    if (latency > LATENCY_LIMIT)
      mismatch($sformatf("vid[%0d] came %0d core cycles after its last sample, more than %0d",
                     n, latency, LATENCY_LIMIT));
  endfunction

  // te[index] belongs to the edge whose last sample is n = te_sample[index]
  function automatic void check_te_latency(input int index);
    int n;
    int latency;
    n = te_sample[index];
    latency = unfrozen_latency(n, $sformatf("te[%0d] of the edge ending at sample %0d", index, n));
    if (latency < 0) return;
    te_latency_checked++;
    if (latency > te_latency_max) te_latency_max = latency;
    if (latency != TE_LATENCY)
      mismatch($sformatf("te[%0d] of the edge ending at sample %0d came %0d core cycles after x(%0d), not the specified %0d",
                     index, n, latency, 2 * n + 1, TE_LATENCY));
    if (latency > LATENCY_LIMIT)
      mismatch($sformatf("te[%0d] of the edge ending at sample %0d came %0d core cycles after x(%0d), more than %0d",
                     index, n, latency, 2 * n + 1, LATENCY_LIMIT));
  endfunction

  task automatic restart_checks(input check_mode_t mode);
    check_mode = mode;
    tracking = mode == CHECK_CASE;
    vid_index = 0;
    te_index = 0;
    vid_strobes = 0;
    uneven_strobes = 0;
    valid_count = 0;
    track_phase = 0;
    track_period = 0;
    period_start_line.delete();
    vid_latency_max = 0;
    vid_latency_checked = 0;
    te_latency_max = 0;
    te_latency_checked = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through reference
  //
  // With the reset set (no adaptation, no lock) only the main tap and the first
  // tap of echo window 0 are made non-zero here, so each output is
  //   y(n) = sat10((c8(n-4) x(2n-7) + e0(n) d(n-D) + 2048) >>> 12), d = y.

  logic [9:0] direct_x [$];
  logic [9:0] direct_y [$];
  int main_tap_period [$];
  logic [13:0] main_tap_value [$];
  int echo_tap_period [$];
  logic [13:0] echo_tap_value [$];
  int delay_period [$];
  int delay_value [$];
  logic [31:0] random_state = 32'h1234_5678;

  task automatic restart_direct();
    direct_x.delete();
    direct_y.delete();
    main_tap_period = '{0};
    main_tap_value = '{ONE[23:10]};
    echo_tap_period = '{0};
    echo_tap_value = '{14'd0};
    delay_period = '{0};
    delay_value = '{ECHO_DEPTH};
  endtask

  function automatic logic [13:0] main_tap_at(input int period);
    logic [13:0] value;
    value = main_tap_value[0];
    foreach (main_tap_period[i]) if (main_tap_period[i] <= period) value = main_tap_value[i];
    return value;
  endfunction

  function automatic logic [13:0] echo_tap_at(input int period);
    logic [13:0] value;
    value = echo_tap_value[0];
    foreach (echo_tap_period[i]) if (echo_tap_period[i] <= period) value = echo_tap_value[i];
    return value;
  endfunction

  function automatic int delay_at(input int period);
    int value;
    value = delay_value[0];
    foreach (delay_period[i]) if (delay_period[i] <= period) value = delay_value[i];
    return value;
  endfunction

  function automatic logic [9:0] saturate10(input longint value);
    if (value > 511) return 10'h1FF;
    if (value < -512) return 10'h200;
    return value[9:0];
  endfunction

  function automatic logic [9:0] direct_expected(input int n);
    longint sum;
    int sample;
    int delay;
    logic [13:0] coefficient;
    logic [9:0] y;
    sum = 0;
    sample = 2 * n - 7;
    if (sample >= 0 && sample < direct_x.size()) begin
      coefficient = main_tap_at(n - 4);
      sum += longint'($signed(coefficient)) * longint'($signed(direct_x[sample]));
    end
    coefficient = echo_tap_at(n);
    delay = delay_at(n - 1);
    if (coefficient != 0 && n - delay >= 0 && n - delay < direct_y.size())
      sum += longint'($signed(coefficient)) * longint'($signed(direct_y[n - delay]));
    y = saturate10((sum + 2048) >>> 12);
    if (n == direct_y.size()) direct_y.push_back(y);
    return y;
  endfunction

  function automatic logic [9:0] next_random_sample();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state[25:16];
  endfunction

  // Valid samples every other cycle, each taken by the engine.
  task automatic play_direct(input int samples);
    logic [9:0] sample;
    repeat (samples) begin
      wait_core();
      sample = next_random_sample();
      in_valid <= 1'b1;
      in_sample <= sample;
      direct_x.push_back(sample);
      wait_core();
      in_valid <= 1'b0;
      in_sample <= next_random_sample();
    end
  endtask

  function automatic int direct_period();
    return direct_x.size() / 2;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  int bus_ticket_next = 0;
  int bus_ticket_serving = 0;
  int coefficient_accesses = 0;
  logic bus_aborted = 1'b0;

  // what the fabric registers, the core's active set and the main tap hold
  logic [31:0] fabric_set [CONFIG_REGISTERS];
  logic [31:0] core_set [CONFIG_REGISTERS];
  logic [31:0] main_tap_now = {8'h0, ONE};

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input logic aligned,
                              output logic [31:0] read_data, output logic error, output int waits);
    int ticket;
    int cycles;
    logic ready;
    ticket = bus_ticket_next;
    bus_ticket_next++;
    if (!aligned) wait_hclk();

    // the bus stays idle while hresetn is low
    while (ticket != bus_ticket_serving || hresetn !== 1'b1) wait_hclk();
    if (address >= COEF_BASE) coefficient_accesses++;
    bus_aborted = 1'b0;
    read_data = 32'h0;
    error = 1'b0;
    waits = 0;

    // address phase, taken on the first edge with hready high
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    cycles = 0;
    do begin
      ready = hready;
      wait_hclk();
      cycles++;
    end while (ready !== 1'b1 && hresetn === 1'b1 && cycles < BUS_TIMEOUT);

    // data phase, sampled during its last cycle
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'h0;
    waits = -1;
    if (hresetn === 1'b1)
      do begin
        ready = hreadyout;
        read_data = hrdata;
        error = hresp === 1'b1;
        wait_hclk();
        waits++;
      end while (ready !== 1'b1 && hresetn === 1'b1 && waits < BUS_TIMEOUT);

    // hresetn ends the transfer wherever it is
    if (hresetn !== 1'b1) begin
      bus_aborted = 1'b1;
      error = 1'b0;
    end
    else if (cycles >= BUS_TIMEOUT || waits >= BUS_TIMEOUT) begin
      fail($sformatf("bus access to %h hangs", address));
      finish_run();
    end
    else if (write && !error && size == 3'd2)
      track_write(address, data);
    bus_ticket_serving++;
  endtask

  // A pipelined burst: each address phase overlaps the previous data phase, so
  // the slave takes a new access in the cycle in which it ends the last one.
  typedef struct {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    int waits;
  } burst_beat_t;

  task automatic bus_burst(ref burst_beat_t beats [$]);
    int ticket;
    int cycles;
    logic ready;
    ticket = bus_ticket_next;
    bus_ticket_next++;
    wait_hclk();
    while (ticket != bus_ticket_serving || hresetn !== 1'b1) wait_hclk();

    hsel <= 1'b1;
    htrans <= 2'b10;
    hsize <= 3'd2;
    haddr <= beats[0].address;
    hwrite <= beats[0].write;
    cycles = 0;
    do begin
      ready = hready;
      wait_hclk();
      cycles++;
    end while (ready !== 1'b1 && cycles < BUS_TIMEOUT);

    foreach (beats[k]) begin
      if (beats[k].address >= COEF_BASE) coefficient_accesses++;
      hwdata <= beats[k].write ? beats[k].data : 32'h0;
      if (k + 1 < beats.size()) begin
        haddr <= beats[k + 1].address;
        hwrite <= beats[k + 1].write;
      end
      else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
      end
      beats[k].waits = -1;
      do begin
        ready = hreadyout;
        beats[k].read_data = hrdata;
        beats[k].error = hresp === 1'b1;
        wait_hclk();
        cycles++;
        beats[k].waits++;
      end while (ready !== 1'b1 && cycles < BUS_TIMEOUT);
      if (beats[k].write && !beats[k].error) track_write(beats[k].address, beats[k].data);
    end
    if (cycles >= BUS_TIMEOUT) begin
      fail($sformatf("pipelined burst of %0d accesses hangs", beats.size()));
      finish_run();
    end
    bus_ticket_serving++;
  endtask

  function automatic burst_beat_t beat(input logic write, input logic [11:0] address, input logic [31:0] data);
    beat = '{write: write, address: address, data: data, read_data: 32'h0, error: 1'b0, waits: 0};
  endfunction

  function automatic void track_write(input logic [11:0] address, input logic [31:0] data);
    int register;
    if (address >= 12'h004 && address <= 12'h04C && address[1:0] == 2'b00) begin
      register = (address - 12'h004) / 4;
      fabric_set[register] = data & config_mask[register];
      if (register >= 15) fabric_set[register] = clamp_delay(data);
    end
    if (address == COMMIT_ADDRESS) core_set = fabric_set;
    if (address == coefficient_address(MAIN_TAP)) main_tap_now = sign_extend24(data);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;
    bus_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error, waits);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    bus_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error, waits);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] unused;
    logic error;
    int waits;
    bus_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, unused, error, waits);
    if (!error)
      fail($sformatf("%s: %s of %h with hsize %0d was not answered with ERROR", what,
                     write ? "write" : "read", address, size));
  endtask

  // echo delays take the whole word, unsigned
  function automatic logic [31:0] clamp_delay(input logic [31:0] data);
    if (data < 16) return 32'd16;
    if (data > ECHO_DEPTH) return 32'(ECHO_DEPTH);
    return data;
  endfunction

  function automatic logic [11:0] coefficient_address(input int index);
    return COEF_BASE + 12'(4 * index);
  endfunction

  function automatic logic [31:0] sign_extend24(input logic [31:0] value);
    return {{8{value[23]}}, value[23:0]};
  endfunction

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDRESS, status);
  endtask

  // Polls STATUS until the masked bits match.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_ns,
                             input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if ((status & mask) === value) return;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        return;
      end
      #200;
    end
  endtask

  // Every caller waits for the fabric's automatic send, which clears DIFFERS.
  task automatic wait_configured(input string what);
    logic [31:0] status;
    wait_status(CORE_READY | BUSY | NEEDED, CORE_READY, 20000, what);
    read_status(status);
    if (status[2] !== 1'b0)
      fail($sformatf("%s: STATUS.DIFFERS still set after the automatic send (STATUS %h)", what, status));
  endtask

  task automatic wait_transfer_done();
    wait_status(BUSY, 32'h0, 20000, "configuration transfer does not finish");
  endtask

  // Status copies are renewed every few hundred nanoseconds.
  task automatic wait_status_renewal();
    #3000;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // edges of each reset's own clock since its port last rose
  int core_released_edges = 0;
  int fabric_released_edges = 0;

  always @(posedge core_clk) core_released_edges <= core_rst_n === 1'b1 ? core_released_edges + 1 : 0;
  always @(posedge hclk) fabric_released_edges <= hresetn === 1'b1 ? fabric_released_edges + 1 : 0;

  // A simulator resets the registers behind a closed clock gate only on a
  // falling edge of the synchronized reset, so every assertion must come after
  // the synchronizer has released. An earlier one fails the run.
  function automatic void check_reset_edge(input string name, input int released_edges);
    if (released_edges < RESET_SYNC_EDGES)
      fail($sformatf("%s asserted %0d edges of its clock after it rose, before the synchronizer released",
                     name, released_edges));
  endfunction

  // The fabric registers load their defaults after hresetn, and the core's set
  // is the fabric's again once the core has been reset and served.
  task automatic assert_resets(input logic core, input logic fabric);
    if (core) check_reset_edge("core_rst_n", core_released_edges);
    if (fabric) check_reset_edge("hresetn", fabric_released_edges);
    if (core) begin
      core_rst_n = 1'b0;
      main_tap_now = {8'h0, ONE};
    end
    if (fabric) begin
      hresetn = 1'b0;
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      fabric_set = config_default;
    end
    if (core) core_set = fabric_set;
  endtask

  // Output checks start only once a reset has acted, because gate-level runs
  // start from random states.
  task automatic power_up();
    in_valid <= 1'b0;
    assert_resets(1'b1, 1'b1);
    repeat (8) wait_hclk();
    core_checks_on = 1'b1;
    bus_checks_on = 1'b1;
    wait_hclk();
    hresetn <= 1'b1;
    wait_core();
    core_rst_n <= 1'b1;
    repeat (4) wait_hclk();
  endtask

  // ---------------------------------------------------------------------------
  // Case player

  logic stream_abort = 1'b0;
  logic stream_running = 1'b0;
  int action_next = 0;

  // unpaused writes run beside the stream, in order
  logic [43:0] live_queue [$];
  int live_pending = 0;

  // landing periods to read back, per register
  logic [11:0] landed_address [$];
  logic [31:0] landed_period [$];
  int landed_line [$];

  initial forever begin
    logic [43:0] entry;
    logic [31:0] unused;
    logic error;
    int waits;
    wait_hclk();
    if (live_queue.size() > 0) begin
      entry = live_queue.pop_front();
      bus_transfer(1'b1, entry[43:32], entry[31:0], 3'd2, 1'b1, unused, error, waits);
      if (error) fail($sformatf("unpaused write of %h to %h got ERROR", entry[31:0], entry[43:32]));
      if (waits > 0 && is_config_address(entry[43:32]))
        $display("unpaused write to %h held for %0d wait states", entry[43:32], waits);
      live_pending--;
    end
  end

  task automatic wait_live_writes();
    while (live_pending != 0) wait_hclk();
  endtask

  function automatic logic is_config_address(input logic [11:0] address);
    return address >= 12'h004 && address <= 12'h060;
  endfunction

  task automatic check_landed();
    logic [31:0] value;
    if (landed_address.size() == 0) return;
    wait_live_writes();
    wait_status_renewal();
    foreach (landed_address[i]) begin
      // only the last landing of each register can still be read
      logic superseded;
      superseded = 1'b0;
      for (int j = i + 1; j < landed_address.size(); j++)
        if (landed_address[j] == landed_address[i]) superseded = 1'b1;
      if (!superseded) begin
        read_register(landed_address[i], value);
        if (value !== landed_period[i]) begin
          fail($sformatf("unpaused change at line %0d: %s reads period %0d, the model landed it in period %0d",
                         landed_line[i], landed_address[i] == CONFIG_LANDED_ADDRESS ? "CONFIG_LANDED" : "COEF_LANDED",
                         value, landed_period[i]));
          if (period_start_line.exists(int'(value)) && period_start_line.exists(int'(value) - 1))
            $display("LANDING line %0d period %0d: a latency of %0d to %0d cycles from the write's line gives the design's period",
                     landed_line[i], value, period_start_line[int'(value) - 1] - landed_line[i] + 1,
                     period_start_line[int'(value)] - landed_line[i]);
        end
        else
          $display("unpaused change at line %0d landed in period %0d as the model has it",
                   landed_line[i], value);
      end
    end
    landed_address.delete();
    landed_period.delete();
    landed_line.delete();
  endtask

  // Stops the stream so that the engine waits in phase 0; the vectors guarantee
  // an even number of accepted samples at every paused action.
  task automatic pause_stream();
    wait_core();
    in_valid <= 1'b0;
    repeat (PAUSE_CYCLES) wait_core();
    wait_live_writes();
    check_landed();
  endtask

  task automatic run_action(input int group, input logic replay);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    address = action_address(group);
    data = action_data(group);
    case (action_op(group))
      0: begin
        // a replay after a core reset leaves the set-up to the fabric's own resend
        if (replay && action_line(group) == 0 && is_config_address(address)) return;
        write_register(address, data);
        if (address == COMMIT_ADDRESS) wait_transfer_done();
      end
      1: begin
        live_queue.push_back({address, data});
        live_pending++;
      end
      2: begin
        landed_address.push_back(address);
        landed_period.push_back(data);
        landed_line.push_back(action_line(group));
      end
      3: begin
        read_register(address, value);
        if (value !== data)
          fail($sformatf("paused read at line %0d: register %h reads %h, the model has %h",
                         action_line(group), address, value, data));
      end
      default: fail($sformatf("unknown action %0d at group %0d", action_op(group), group));
    endcase
  endtask

  // Drives stimulus lines [first, last) with their actions.
  task automatic play_lines(input int first, input int last, input logic replay);
    logic paused;
    stream_running = 1'b1;
    action_next = 0;
    while (action_next < action_groups && action_line(action_next) < first) action_next++;
    for (int line = first; line < last && !stream_abort; line++) begin
      paused = 1'b0;
      while (action_next < action_groups && action_line(action_next) == line) begin
        if (!paused && (action_op(action_next) == 0 || action_op(action_next) == 3)) begin
          pause_stream();
          paused = 1'b1;
        end
        run_action(action_next, replay);
        action_next++;
      end
      wait_core();
      in_valid <= stimulus[line][10];
      in_sample <= stimulus[line][9:0];
      stream_line = line;
    end
    wait_core();
    in_valid <= 1'b0;
    stream_running = 1'b0;
  endtask

  // Final lock and overrun state, the output counts and the landed periods.
  task automatic finish_case(input string name);
    logic [31:0] status;
    wait_live_writes();
    check_landed();
    wait_status_renewal();
    read_status(status);
    if (status[4] !== counts[4][0])
      fail($sformatf("%s: STATUS.LOCKED is %b at the end, the model has %b", name, status[4], counts[4][0]));
    if (status[5] !== counts[5][0])
      fail($sformatf("%s: STATUS.OVERRUN is %b at the end, the model has %b", name, status[5], counts[5][0]));
    if (vid_index < vid_total)
      fail($sformatf("%s: %0d vid_valid strobes, the model has %0d outputs", name, vid_index, vid_total));
    if (te_index < te_total)
      fail($sformatf("%s: %0d te_valid strobes, the model has %0d timing errors", name, te_index, te_total));
    $display("%s: compared %0d outputs and %0d timing errors", name,
             vid_total < vid_index ? vid_total : vid_index, te_total < te_index ? te_total : te_index);
    if (vid_latency_checked > 0)
      $display("%s: vid latency at most %0d core cycles over %0d outputs without a freeze", name,
               vid_latency_max, vid_latency_checked);
    if (te_latency_checked > 0)
      $display("%s: te latency at most %0d core cycles over %0d timing errors without a freeze", name,
               te_latency_max, te_latency_checked);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    watchdog_ns = $realtime + 2.0 * stimulus_lines * core_period_ns + 3.0e6;
    power_up();
    wait_configured("power-up");
    restart_checks(CHECK_CASE);
    latency_checks = 1'b1;
    play_lines(0, stimulus_lines, 1'b0);
    finish_case(name);
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload

  task automatic test_workload();
    real msps;
    int cycles;
    int stream_start;
    load_case("workload");
    watchdog_ns = $realtime + 2.0 * stimulus_lines * core_period_ns + 3.0e6;
    power_up();
    wait_configured("power-up");
    restart_checks(CHECK_CASE);
    latency_checks = 1'b1;
    stream_start = core_cycle;
    play_lines(0, stimulus_lines, 1'b0);
    finish_case("workload");

    cycles = last_vid_cycle - first_vid_cycle;
    if (vid_strobes < 2) begin
      fail("workload: fewer than two outputs, no rate");
      return;
    end
    msps = real'(vid_strobes - 1) / (real'(cycles) * core_period_ns * 1.0e-3);
    if (uneven_strobes != 0 || cycles != 4 * (vid_strobes - 1))
      fail($sformatf("workload: %0d outputs over %0d core cycles, %0d gaps other than four cycles",
                     vid_strobes, cycles, uneven_strobes));
    $display("FIGURE output_msps %.3f", msps);
    $display("FIGURE cycles %0d", last_vid_cycle - stream_start);

    // latency at the full rate
    if (vid_latency_checked == 0 || te_latency_checked == 0)
      fail($sformatf("workload: %0d outputs and %0d timing errors came without a freeze, so a latency went unmeasured",
                     vid_latency_checked, te_latency_checked));
    $display("FIGURE vid_latency_cycles %0d", vid_latency_max);
    $display("FIGURE te_latency_cycles %0d", te_latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers

  int echo_taps = 8;

  function automatic logic [11:0] config_address(input int register);
    return 12'h004 + 12'(4 * register);
  endfunction

  function automatic logic coefficient_exists(input int index);
    if (index < 24) return 1'b1;
    if (index >= 32 && index < 48) return 1'b1;
    if (index >= ECHO_INDEX_BASE && index < 128 && (index - ECHO_INDEX_BASE) % 16 < echo_taps) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] coefficient_reset(input int index);
    return index == MAIN_TAP ? {8'h0, ONE} : 32'h0;
  endfunction

  function automatic logic [31:0] preload_pattern(input int index);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(index + 1);
    return value ^ 32'h00A5_5A00;
  endfunction

  task automatic check_config_defaults(input string what);
    for (int r = 0; r < CONFIG_REGISTERS; r++) expect_register(config_address(r), config_default[r], what);
  endtask

  task automatic restore_coefficients();
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i)) write_register(coefficient_address(i), coefficient_reset(i));
  endtask

  // every coefficient, read back in one pipelined burst
  typedef logic [31:0] coefficient_set_t [128];

  task automatic read_coefficients(output coefficient_set_t values);
    burst_beat_t burst [$];
    logic [31:0] id;
    read_register(ID_ADDRESS, id);
    if (id[7:0] >= 6 && id[7:0] <= 10) echo_taps = id[7:0];
    foreach (values[i]) values[i] = 32'h0;
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i)) burst.push_back(beat(1'b0, coefficient_address(i), 32'h0));
    bus_burst(burst);
    foreach (burst[k]) begin
      if (burst[k].error) fail($sformatf("readback of %h got ERROR", burst[k].address));
      values[(burst[k].address - COEF_BASE) / 4] = burst[k].read_data;
    end
  endtask

  // the number of coefficients that differ, and the first few of them
  function automatic string coefficients_moved(input coefficient_set_t first, input coefficient_set_t second);
    int moved;
    string listed;
    moved = 0;
    listed = "";
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i) && second[i] !== first[i]) begin
        if (moved < 4) listed = {listed, $sformatf(", COEF[%0d] %h to %h", i, first[i], second[i])};
        moved++;
      end
    if (moved == 0) return "";
    return $sformatf("%0d coefficients moved%s", moved, listed);
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int waits;
    int start_cycle;
    int period;
    logic [31:0] clamp_in [$];
    logic [31:0] patterns [4];
    logic [11:0] unlisted [6];
    logic done;
    burst_beat_t burst [$];

    power_up();
    wait_configured("power-up");
    restart_direct();
    restart_checks(CHECK_DIRECT);

    // identity and reset values
    read_register(ID_ADDRESS, value);
    if (value[31:8] !== {MACRO_ID, REVISION} || value[7:0] < 6 || value[7:0] > 10)
      fail($sformatf("ID reads %h", value));
    else
      echo_taps = value[7:0];
    $display("ECHO_TAPS = %0d", echo_taps);
    check_config_defaults("reset value");
    read_status(status);
    if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED | LOCKED | OVERRUN)) !== CORE_READY)
      fail($sformatf("STATUS after power-up reads %h, expected only CORE_READY (DIFFERS cleared by the automatic send)",
                     status));
    expect_register(LINE_ERROR_ADDRESS, 32'h0, "reset value");
    expect_register(CONFIG_LANDED_ADDRESS, 32'h0, "reset value");
    expect_register(COEF_LANDED_ADDRESS, 32'h0, "reset value");

    // COMMIT is write-only: a read returns its reset value and sends nothing
    expect_register(COMMIT_ADDRESS, 32'h0, "read of COMMIT");
    read_status(status);
    if (status[1] !== 1'b0) fail("a read of COMMIT started a configuration transfer");
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i))
        expect_register(coefficient_address(i), coefficient_reset(i), $sformatf("COEF[%0d] reset value", i));

    // ERROR responses
    unlisted = '{12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hC00, 12'hFFC};
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b0, CONTROL_ADDRESS, 3'(size), "size");
        expect_error(1'b1, CONTROL_ADDRESS, 3'(size), "size");
        expect_error(1'b0, coefficient_address(1), 3'(size), "size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, CONTROL_ADDRESS + 12'(offset), 3'd2, "unaligned");
      expect_error(1'b0, CONTROL_ADDRESS + 12'(offset), 3'd2, "unaligned");
      expect_error(1'b1, coefficient_address(2) + 12'(offset), 3'd2, "unaligned");
    end
    for (logic [11:0] address = 12'h050; address < 12'h060; address += 4) begin
      expect_error(1'b0, address, 3'd2, "unlisted");
      expect_error(1'b1, address, 3'd2, "unlisted");
    end
    for (logic [11:0] address = 12'h074; address < COEF_BASE; address += 12'h04C) begin
      expect_error(1'b0, address, 3'd2, "unlisted");
      expect_error(1'b1, address, 3'd2, "unlisted");
    end
    foreach (unlisted[k]) begin
      expect_error(1'b0, unlisted[k], 3'd2, "unlisted");
      expect_error(1'b1, unlisted[k], 3'd2, "unlisted");
    end
    for (int i = 0; i < 128; i++)
      if (!coefficient_exists(i)) begin
        expect_error(1'b0, coefficient_address(i), 3'd2, $sformatf("COEF[%0d]", i));
        expect_error(1'b1, coefficient_address(i), 3'd2, $sformatf("COEF[%0d]", i));
      end
    check_config_defaults("after refused writes");
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i))
        expect_register(coefficient_address(i), coefficient_reset(i), $sformatf("COEF[%0d] after refused writes", i));

    // read and write of every configuration register
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[p]) begin
      for (int r = 0; r < 15; r++) write_register(config_address(r), patterns[p] ^ 32'(r));
      for (int r = 0; r < 15; r++)
        expect_register(config_address(r), (patterns[p] ^ 32'(r)) & config_mask[r],
                        $sformatf("pattern %h", patterns[p]));
    end

    // Echo delays clamp the whole word into 16 .. ECHO_DEPTH. Words such as
    // 0x400 at depth 512 and 0x800 at 1024 would read 16 or a small delay if
    // only the bits of the field were taken.
    clamp_in = '{32'd0, 32'd15, 32'd16, 32'd17, 32'd300, 32'd511, 32'd512, 32'd513, 32'd1023,
                 32'd1024, 32'd1025, 32'h0000_0410, 32'h0000_07FF, 32'h0000_0800, 32'h0000_0810,
                 32'h0001_0000, 32'h8000_0020, 32'hFFFF_FFFF};
    for (int w = 0; w < 4; w++)
      foreach (clamp_in[k]) begin
        write_register(ECHO_DELAY0_ADDRESS + 12'(4 * w), clamp_in[k]);
        expect_register(ECHO_DELAY0_ADDRESS + 12'(4 * w), clamp_delay(clamp_in[k]),
                        $sformatf("ECHO_DELAY%0d written %h", w, clamp_in[k]));
      end
    for (int r = 0; r < CONFIG_REGISTERS; r++) write_register(config_address(r), config_default[r]);
    check_config_defaults("restored");

    // read-only registers ignore writes
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, {MACRO_ID, REVISION, 8'(echo_taps)}, "ID after a write");
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    read_status(status);
    if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED | LOCKED | OVERRUN)) !== CORE_READY)
      fail($sformatf("STATUS after a write reads %h", status));
    write_register(LINE_ERROR_ADDRESS, 32'hFFFF_FFFF);
    write_register(CONFIG_LANDED_ADDRESS, 32'hFFFF_FFFF);
    write_register(COEF_LANDED_ADDRESS, 32'hFFFF_FFFF);
    expect_register(LINE_ERROR_ADDRESS, 32'h0, "LINE_ERROR after a write");
    expect_register(CONFIG_LANDED_ADDRESS, 32'h0, "CONFIG_LANDED after a write");
    expect_register(COEF_LANDED_ADDRESS, 32'h0, "COEF_LANDED after a write");

    // every coefficient with in_valid low, in pipelined bursts
    burst.delete();
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i)) burst.push_back(beat(1'b1, coefficient_address(i), preload_pattern(i)));
    bus_burst(burst);
    foreach (burst[k])
      if (burst[k].error) fail($sformatf("pipelined preload of %h got ERROR", burst[k].address));
    burst.delete();
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i)) burst.push_back(beat(1'b0, coefficient_address(i), sign_extend24(preload_pattern(i))));
    bus_burst(burst);
    foreach (burst[k])
      if (burst[k].error || burst[k].read_data !== burst[k].data)
        fail($sformatf("pipelined readback of %h: %s %h, expected %h", burst[k].address,
                       burst[k].error ? "ERROR" : "OKAY", burst[k].read_data, burst[k].data));

    // registers, coefficients and an ERROR back to back
    burst = '{beat(1'b0, ID_ADDRESS, {MACRO_ID, REVISION, 8'(echo_taps)}),
              beat(1'b0, coefficient_address(MAIN_TAP), sign_extend24(preload_pattern(MAIN_TAP))),
              beat(1'b1, CONTROL_ADDRESS, 32'h0),
              beat(1'b0, coefficient_address(MAIN_TAP + 1), sign_extend24(preload_pattern(MAIN_TAP + 1))),
              beat(1'b0, 12'h050, 32'h0),
              beat(1'b0, coefficient_address(0), sign_extend24(preload_pattern(0))),
              beat(1'b1, coefficient_address(1), preload_pattern(1)),
              beat(1'b0, CONTROL_ADDRESS, 32'h0)};
    bus_burst(burst);
    foreach (burst[k])
      if (burst[k].error !== (burst[k].address == 12'h050)
          || !burst[k].write && !burst[k].error && burst[k].read_data !== burst[k].data)
        fail($sformatf("mixed burst, access %0d to %h: %s %h, expected %h", k, burst[k].address,
                       burst[k].error ? "ERROR" : "OKAY", burst[k].read_data, burst[k].data));
    restore_coefficients();
    for (int i = 0; i < 128; i++)
      if (coefficient_exists(i))
        expect_register(coefficient_address(i), coefficient_reset(i), $sformatf("COEF[%0d] restored", i));

    // traffic with the reset set
    play_direct(24);
    repeat (PAUSE_CYCLES) wait_core();

    // changes while the engine waits in phase 0 land for the waiting period
    period = direct_period();
    write_register(ECHO_DELAY0_ADDRESS, 32'h0);
    write_register(COMMIT_ADDRESS, 32'h1);
    wait_transfer_done();
    write_register(coefficient_address(ECHO_INDEX_BASE), 32'h0020_0000);
    write_register(coefficient_address(MAIN_TAP), 32'h0030_0000);
    delay_period.push_back(period);
    delay_value.push_back(16);
    echo_tap_period.push_back(period);
    echo_tap_value.push_back(14'h0800);
    main_tap_period.push_back(period);
    main_tap_value.push_back(14'h0C00);
    wait_status_renewal();
    expect_register(CONFIG_LANDED_ADDRESS, 32'(period), "commit while waiting in phase 0");
    expect_register(COEF_LANDED_ADDRESS, 32'(period), "preload while waiting in phase 0");
    play_direct(40);

    // a preload while frozen in phase 2 waits for the boundary
    play_direct(1);
    repeat (4) wait_core();
    period = direct_period() + 1;
    done = 1'b0;
    fork
      begin
        bus_transfer(1'b1, coefficient_address(MAIN_TAP), 32'h0050_0000, 3'd2, 1'b0, read_data, error, waits);
        done = 1'b1;
      end
      begin
        repeat (100) wait_core();
        if (done) fail("preload while frozen in phase 2 finished before the boundary");
        play_direct(1);
      end
    join
    if (error) fail("preload while frozen in phase 2 got ERROR although the boundary came");
    main_tap_period.push_back(period);
    main_tap_value.push_back(14'h1400);
    wait_status_renewal();
    expect_register(COEF_LANDED_ADDRESS, 32'(period), "preload while frozen in phase 2");
    play_direct(20);

    // and gets ERROR when no boundary comes
    play_direct(1);
    repeat (4) wait_core();
    start_cycle = core_cycle;
    bus_transfer(1'b1, coefficient_address(MAIN_TAP), 32'h0010_0000, 3'd2, 1'b0, read_data, error, waits);
    if (!error)
      fail("preload while frozen in phase 2 without a boundary did not get ERROR");
    // The limit counts from the cycle in which the core sees the request, two
    // synchronizer stages after the fabric raises it.
    if (core_cycle - start_cycle < PRELOAD_WAIT_LIMIT + 2)
      fail($sformatf("preload ended after %0d core cycles, before the %0d allowed after the core saw it",
                     core_cycle - start_cycle, PRELOAD_WAIT_LIMIT));
    $display("preload without a boundary: ERROR %0d core cycles after the access began", core_cycle - start_cycle);
    if (core_cycle - start_cycle > PRELOAD_WAIT_LIMIT + 150)
      fail($sformatf("preload ended after %0d core cycles", core_cycle - start_cycle));
    expect_register(coefficient_address(MAIN_TAP), 32'h0050_0000, "cancelled preload");
    wait_status_renewal();
    expect_register(COEF_LANDED_ADDRESS, 32'(period), "cancelled preload");
    play_direct(1);
    play_direct(16);

    // a write right behind a commit waits for the acknowledge, and the set
    // that lands is the committed one
    repeat (PAUSE_CYCLES) wait_core();
    period = direct_period();
    write_register(ECHO_DELAY0_ADDRESS, 32'd32);
    write_register(COMMIT_ADDRESS, 32'h1);
    bus_transfer(1'b1, ECHO_DELAY0_ADDRESS, 32'd64, 3'd2, 1'b1, read_data, error, waits);
    if (error) fail("configuration write during a transfer got ERROR");
    if (waits == 0) fail("configuration write during a transfer was not held");
    $display("configuration write behind a commit held for %0d wait states", waits);
    delay_period.push_back(period);
    delay_value.push_back(32);
    wait_transfer_done();
    expect_register(ECHO_DELAY0_ADDRESS, 32'd64, "configuration write during a transfer");
    play_direct(80);
    repeat (PAUSE_CYCLES) wait_core();
    period = direct_period();
    write_register(COMMIT_ADDRESS, 32'h1);
    wait_transfer_done();
    delay_period.push_back(period);
    delay_value.push_back(64);
    play_direct(80);

    // a sample in the cycle after an accepted one is dropped
    repeat (PAUSE_CYCLES) wait_core();
    read_status(status);
    if (status[5] !== 1'b0) fail("STATUS.OVERRUN set without a drop");
    wait_core();
    in_valid <= 1'b1;
    in_sample <= 10'h155;
    direct_x.push_back(10'h155);
    wait_core();
    in_sample <= 10'h2AA;
    wait_core();
    in_valid <= 1'b0;
    play_direct(1);
    play_direct(16);
    repeat (PAUSE_CYCLES) wait_core();
    wait_status_renewal();
    read_status(status);
    if (status[5] !== 1'b1) fail("STATUS.OVERRUN not set by a dropped sample");

    // a set that lands with CLEAR_OVERRUN clears it
    write_register(CONTROL_ADDRESS, 32'h4);
    write_register(COMMIT_ADDRESS, 32'h1);
    wait_transfer_done();
    write_register(CONTROL_ADDRESS, 32'h0);
    write_register(COMMIT_ADDRESS, 32'h1);
    wait_transfer_done();
    wait_status_renewal();
    read_status(status);
    if (status[5] !== 1'b0) fail("STATUS.OVERRUN not cleared by CLEAR_OVERRUN");
    play_direct(16);
    repeat (40) wait_core();
    if (vid_index < direct_period() - 2)
      fail($sformatf("%0d outputs for %0d periods", vid_index, direct_period()));
    $display("registers: compared %0d outputs with the pass-through reference", vid_index);
    test_line_training();
    test_commit_behind_commit();
  endtask

  // ---------------------------------------------------------------------------
  // Line timing and the lock detector
  //
  // With the reset coefficients y(n) = x(2n-7), so a period whose samples dip
  // below SYNC_THRESHOLD once every SYNC_PERIODS gives one sync detection per
  // line, at the count SYNC_OFFSET that the line counter has there anyway.
  // Every other output is zero, and e_fixed of a training sample is its
  // reference.

  localparam int SYNC_PERIODS = 64;
  localparam int SYNC_COUNT = 40;
  localparam logic [9:0] SYNC_DIP = 10'h338;

  localparam logic [11:0] LOCK_ENTER_ADDRESS = 12'h010;
  localparam logic [11:0] LOCK_EXIT_ADDRESS = 12'h014;
  localparam logic [11:0] LINE_ADDRESS = 12'h018;
  localparam logic [11:0] TIP_REGION_ADDRESS = 12'h024;
  localparam logic [11:0] PORCH_REGION_ADDRESS = 12'h028;
  localparam logic [11:0] EDGES_ADDRESS = 12'h02C;
  localparam logic [11:0] SYNC_THRESHOLD_ADDRESS = 12'h020;

  task automatic play_sync_lines(input int lines);
    for (int period = 0; period < lines * SYNC_PERIODS; period++)
      repeat (2) begin
        wait_core();
        in_valid <= 1'b1;
        in_sample <= period % SYNC_PERIODS == 0 ? SYNC_DIP : 10'h0;
        wait_core();
        in_valid <= 1'b0;
        in_sample <= 10'h0;
      end
  endtask

  // sum of e_fixed^2 over both edge regions and a sync tip of the given length
  function automatic longint line_sum(input int tip_samples);
    return line_sum_at(tip_samples, 10'h0);
  endfunction

  // the same, with the output at the given level in every training sample
  function automatic longint line_sum_at(input int tip_samples, input logic signed [9:0] output_level);
    longint sum;
    longint error;
    logic signed [9:0] level;
    sum = 0;
    for (int t = 0; t < 8; t++) begin
      level = t % 2 == 0 ? fabric_set[11 + t / 2][9:0] : fabric_set[11 + t / 2][25:16];
      error = longint'(level) - longint'(output_level);
      sum += 2 * error * error;
    end
    level = fabric_set[6][9:0];
    error = longint'(level) - longint'(output_level);
    sum += tip_samples * error * error;
    return sum;
  endfunction

  task automatic commit_set();
    write_register(COMMIT_ADDRESS, 32'h1);
    wait_transfer_done();
  endtask

  task automatic test_line_training();
    logic [31:0] status;
    logic [31:0] settled;
    logic [31:0] line_error;
    longint expected;
    check_mode = CHECK_NONE;
    restore_coefficients();

    // Lines of 64 samples with edges at 0 .. 15, the tip at 16 .. 19, no porch
    // and sync detected at 40: 20 training samples each. Such short lines
    // change neither LOCKED nor LINE_ERROR, even with a threshold that any
    // judged line would pass.
    write_register(CONTROL_ADDRESS, 32'h0);
    write_register(LOCK_ENTER_ADDRESS, 32'h0100_0000);
    write_register(LOCK_EXIT_ADDRESS, 32'h0100_0000);
    write_register(LINE_ADDRESS, {4'h0, 12'(SYNC_COUNT), 4'h0, 12'(SYNC_PERIODS)});
    write_register(EDGES_ADDRESS, 32'h0008_0000);
    write_register(TIP_REGION_ADDRESS, 32'h0014_0010);
    write_register(PORCH_REGION_ADDRESS, 32'h0);
    commit_set();
    play_sync_lines(3);
    wait_status_renewal();
    read_register(LINE_ERROR_ADDRESS, settled);

    write_register(CONTROL_ADDRESS, 32'h2);
    commit_set();
    play_sync_lines(6);
    wait_status_renewal();
    read_status(status);
    if (status[4] !== 1'b0) fail("lines of 20 training samples were judged: STATUS.LOCKED is set");
    expect_register(LINE_ERROR_ADDRESS, settled, "lines of 20 training samples");

    // A tip of 16 .. 35 gives 36 training samples. The sync sample at 40 lies
    // beyond TIP_END and is not one of them.
    write_register(TIP_REGION_ADDRESS, 32'h0024_0010);
    commit_set();
    play_sync_lines(4);
    wait_status_renewal();
    read_status(status);
    if (status[4] !== 1'b1) fail("lines of 36 training samples below LOCK_ENTER: STATUS.LOCKED stays clear");
    expected = line_sum(20);
    read_register(LINE_ERROR_ADDRESS, line_error);
    if (line_error !== 32'(expected))
      fail($sformatf("LINE_ERROR of a line of 36 training samples reads %0d, expected %0d", line_error, expected));
    $display("registers: LINE_ERROR of a line of 36 training samples reads %0d", line_error);
  endtask

  // ---------------------------------------------------------------------------
  // A configuration write behind a COMMIT that waits
  //
  // Lines of 100 samples of small random picture, each with a sync dip at its
  // start that SYNC_THRESHOLD detects. The tip region spans the whole line, so
  // every sample trains and every line is judged.

  localparam int BUSY_LINE = 100;
  localparam logic [9:0] BUSY_THRESHOLD = 10'h300;
  localparam logic [9:0] BUSY_DIP = 10'h270;

  logic busy_video = 1'b0;
  logic busy_running = 1'b0;
  int busy_periods = 0;

  task automatic play_busy_video();
    logic [9:0] picture;
    busy_running = 1'b1;
    while (busy_video) begin
      repeat (2) begin
        picture = next_random_sample();
        sync_sample(busy_periods % BUSY_LINE == 0 ? BUSY_DIP : {{2{picture[9]}}, picture[9:2]}, 1'b0);
      end
      busy_periods++;
    end
    busy_running = 1'b0;
  endtask

  task automatic wait_busy_periods(input int periods);
    int last;
    last = busy_periods + periods;
    while (busy_periods < last) wait_core();
  endtask

  // Two commits, a write of LOCK_ENTER and a STATUS read back to back. The
  // second commit meets the first set's acknowledge and only leaves its send
  // pending, so the write must wait until that set has been sent. Otherwise
  // the uncommitted LOCK_ENTER goes out with it and the lines lock.
  task automatic test_commit_behind_commit();
    burst_beat_t burst [$];
    logic [31:0] status;
    logic [31:0] first_error;
    logic [31:0] line_error;
    check_mode = CHECK_NONE;

    // LOCK_ENABLE clear for the first lines, which ends the line training's lock
    write_register(CONTROL_ADDRESS, 32'h0);
    write_register(LOCK_ENTER_ADDRESS, 32'h0);
    write_register(LOCK_EXIT_ADDRESS, 32'hFFFF_FFFF);
    write_register(LINE_ADDRESS, {4'h0, 12'd4, 4'h0, 12'(BUSY_LINE)});
    write_register(SYNC_THRESHOLD_ADDRESS, {22'h0, BUSY_THRESHOLD});
    write_register(TIP_REGION_ADDRESS, {4'h0, 12'(BUSY_LINE), 16'h0});
    write_register(PORCH_REGION_ADDRESS, config_default[9]);
    write_register(EDGES_ADDRESS, config_default[10]);
    commit_set();
    busy_video = 1'b1;
    fork
      play_busy_video();
    join_none
    wait_busy_periods(3 * BUSY_LINE);
    write_register(CONTROL_ADDRESS, 32'h2);
    commit_set();
    wait_busy_periods(2 * BUSY_LINE);
    read_register(LINE_ERROR_ADDRESS, first_error);
    wait_busy_periods(2 * BUSY_LINE);
    read_status(status);
    read_register(LINE_ERROR_ADDRESS, line_error);
    if (status[4] !== 1'b0 || line_error === first_error)
      fail($sformatf("commit behind a commit: before the burst STATUS reads %h and LINE_ERROR %0d, then %0d, expected lines that are judged and never lock at LOCK_ENTER 0",
                     status, first_error, line_error));

    burst = '{beat(1'b1, COMMIT_ADDRESS, 32'h1), beat(1'b1, COMMIT_ADDRESS, 32'h1),
              beat(1'b1, LOCK_ENTER_ADDRESS, 32'hFFFF_FFFF), beat(1'b0, STATUS_ADDRESS, 32'h0)};
    bus_burst(burst);
    $display("commit behind a commit: wait states %0d, %0d, %0d and %0d, STATUS right behind reads %h",
             burst[0].waits, burst[1].waits, burst[2].waits, burst[3].waits, burst[3].read_data);
    if (burst[0].waits != 0)
      fail($sformatf("commit behind a commit: the first COMMIT took %0d wait states with no transfer in flight", burst[0].waits));
    // The first set's acknowledge comes back three hclk edges after the
    // first COMMIT here, one more or less at another phase of the clocks.
    if (burst[1].waits < 2 || burst[1].waits > 4)
      fail($sformatf("commit behind a commit: the second COMMIT took %0d wait states, expected 2 to 4 until the first set is acknowledged",
                     burst[1].waits));
    if (burst[2].waits == 0)
      fail("commit behind a commit: the LOCK_ENTER write right behind the second COMMIT completed at once, before that COMMIT's set was sent");
    if (burst[3].waits != 0 || (burst[3].read_data & (CORE_READY | BUSY | DIFFERS | NEEDED | LOCKED)) !== (CORE_READY | BUSY))
      fail($sformatf("commit behind a commit: STATUS right behind the write reads %h after %0d wait states, expected BUSY and CORE_READY at once",
                     burst[3].read_data, burst[3].waits));

    // the set of the second COMMIT holds LOCK_ENTER 0
    wait_busy_periods(4 * BUSY_LINE);
    read_status(status);
    if (status[4] !== 1'b0)
      fail($sformatf("commit behind a commit: STATUS reads %h %0d periods later, LOCKED: the uncommitted LOCK_ENTER reached the core with the second COMMIT's set",
                     status, 4 * BUSY_LINE));
    else if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED)) !== CORE_READY)
      fail($sformatf("commit behind a commit: STATUS reads %h %0d periods later, expected only CORE_READY", status, 4 * BUSY_LINE));
    expect_register(LOCK_ENTER_ADDRESS, 32'hFFFF_FFFF, "commit behind a commit: the fabric copy of LOCK_ENTER");

    // a third COMMIT sends it, and the same lines lock
    commit_set();
    wait_busy_periods(4 * BUSY_LINE);
    read_status(status);
    if (status[4] !== 1'b1)
      fail($sformatf("commit behind a commit: STATUS reads %h after a third COMMIT sent LOCK_ENTER FFFFFFFF, expected LOCKED, so the lines could not show a lock",
                     status));
    busy_video = 1'b0;
    while (busy_running) wait_core();
  endtask

  // ---------------------------------------------------------------------------
  // Tests on the workload's vectors

  int accesses_at_release;

  // Writes the case's set-up into the fabric registers, so that a resend
  // starts the case from scratch.
  task automatic write_setup_set();
    for (int r = 0; r < CONFIG_REGISTERS; r++) begin
      logic [31:0] value;
      value = config_default[r];
      for (int g = 0; g < action_groups && action_line(g) == 0; g++)
        if (action_op(g) == 0 && action_address(g) == config_address(r)) value = action_data(g);
      if (fabric_set[r] != value) write_register(config_address(r), value);
    end
  endtask

  // Writes the core's active set back into the fabric registers.
  task automatic write_core_set();
    for (int r = 0; r < CONFIG_REGISTERS; r++) write_register(config_address(r), core_set[r]);
  endtask

  task automatic wait_line(input int line);
    while (stream_line < line && !stream_abort) wait_core();
  endtask

  task automatic stop_stream();
    stream_abort = 1'b1;
    while (stream_running) wait_core();
    wait_live_writes();
  endtask

  // Coefficient accesses up to the given parity since the last core reset,
  // ending with a preload of the main tap so that a replayed request would show.
  task automatic coefficient_accesses_to(input int start, input logic odd, input logic [31:0] preload);
    repeat (2)
      expect_register(coefficient_address(MAIN_TAP), main_tap_now, "main tap readback in traffic");
    while (((coefficient_accesses - start + 1) % 2 == 1) != odd)
      expect_register(coefficient_address(MAIN_TAP), main_tap_now, "main tap readback in traffic");
    check_mode = CHECK_NONE;
    write_register(coefficient_address(MAIN_TAP), preload);
    $display("core reset after %0d coefficient accesses since the last core reset, %0d in all",
             coefficient_accesses - start, coefficient_accesses);
  endtask

  // Core reset in mid-traffic. A wrong CONTROL is committed first and the right
  // one written back while the core is in reset, so the resend must carry it.
  task automatic core_reset_in_traffic(input logic access_after, input logic commit_first);
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int waits;
    write_setup_set();
    control = fabric_set[0];
    write_register(CONTROL_ADDRESS, control ^ 32'h1);
    write_register(COMMIT_ADDRESS, 32'h1);
    repeat (50) wait_core();
    #1.3;
    assert_resets(1'b1, 1'b0);

    #1000;
    read_status(status);
    if ((status & (CORE_READY | NEEDED)) !== NEEDED)
      fail($sformatf("STATUS during core_rst_n reads %h", status));
    expect_error(1'b0, coefficient_address(MAIN_TAP), 3'd2, "coefficient read during core_rst_n");

    // A commit while the core is not ready completes at once, and whatever the
    // fabric holds when the core is ready is sent, so a write behind the commit
    // goes with the resend too.
    if (commit_first) commit_in_core_reset();
    write_register(CONTROL_ADDRESS, control);
    expect_register(CONTROL_ADDRESS, control, "configuration write during core_rst_n");
    if (!commit_first) commit_in_core_reset();
    core_set = fabric_set;
    stop_stream();

    // in_valid is ignored until the set has landed again
    wait_hclk();
    core_rst_n <= 1'b1;
    accesses_at_release = coefficient_accesses;
    fork
      if (access_after) begin
        bus_transfer(1'b0, coefficient_address(MAIN_TAP), 32'h0, 3'd2, 1'b1, read_data, error, waits);
        if (!error && read_data !== {8'h0, ONE})
          fail($sformatf("main tap read in the first hclk cycle after core_rst_n reads %h", read_data));
        $display("access in the first hclk cycle after core_rst_n: %s after %0d wait states",
                 error ? "ERROR" : "OKAY", waits);
      end
      repeat (3) begin
        wait_core();
        in_valid <= 1'b1;
        in_sample <= next_random_sample();
        wait_core();
        in_valid <= 1'b0;
      end
    join
    wait_configured("the fabric does not resend its set after core_rst_n");
    expect_register(coefficient_address(MAIN_TAP), {8'h0, ONE}, "main tap after core_rst_n");
  endtask

  task automatic commit_in_core_reset();
    logic [31:0] status;
    logic [31:0] unused;
    logic error;
    int waits;
    bus_transfer(1'b1, COMMIT_ADDRESS, 32'h1, 3'd2, 1'b0, unused, error, waits);
    if (error || waits != 0)
      fail($sformatf("COMMIT during core_rst_n: %s after %0d wait states, expected OKAY at once",
                     error ? "ERROR" : "OKAY", waits));
    read_status(status);
    if ((status & (CORE_READY | NEEDED)) !== NEEDED)
      fail($sformatf("STATUS after a COMMIT during core_rst_n reads %h", status));
  endtask

  task automatic restart_from_scratch(input int last);
    restart_checks(CHECK_CASE);
    stream_abort = 1'b0;
    play_lines(0, last, 1'b1);
    repeat (PAUSE_CYCLES) wait_core();
    $display("restart: compared %0d outputs and %0d timing errors from scratch", vid_index, te_index);
    if (vid_index < 100) fail("restart: too few outputs to compare");
  endtask

  task automatic test_core_reset();
    string base_case;
    int segment;
    int start;
    int start_cycle;
    logic [31:0] read_data;
    logic error;
    int waits;
    logic done;

    base_case = "workload";
    void'($value$plusargs("case=%s", base_case));
    load_case(base_case);
    segment = stimulus_lines / 5;
    void'($value$plusargs("segment_lines=%d", segment));
    watchdog_ns = $realtime + 4.0 * stimulus_lines * core_period_ns + 3.0e6;

    // reset after an odd number of accesses
    power_up();
    wait_configured("power-up");
    restart_checks(CHECK_CASE);
    stream_abort = 1'b0;
    start = coefficient_accesses;
    fork
      play_lines(0, stimulus_lines, 1'b0);
    join_none
    wait_line(segment);
    coefficient_accesses_to(start, 1'b1, 32'h003C_0000);
    core_reset_in_traffic(1'b1, 1'b0);
    start = accesses_at_release;
    restart_from_scratch(segment);

    // after an even number
    stream_abort = 1'b0;
    fork
      play_lines(segment, stimulus_lines, 1'b0);
    join_none
    wait_line(segment + 200);
    coefficient_accesses_to(start, 1'b0, 32'h0044_0000);
    core_reset_in_traffic(1'b1, 1'b1);
    restart_from_scratch(segment);

    // during a preload that waits for a boundary
    if (valid_count % 2 == 0) begin
      wait_core();
      in_valid <= 1'b1;
      wait_core();
      in_valid <= 1'b0;
    end
    repeat (4) wait_core();
    check_mode = CHECK_NONE;
    start_cycle = core_cycle;
    done = 1'b0;
    fork
      begin
        bus_transfer(1'b1, coefficient_address(MAIN_TAP), 32'h0030_0000, 3'd2, 1'b0, read_data, error, waits);
        done = 1'b1;
      end
      begin
        repeat (20) wait_core();
        if (done) fail("preload while frozen in phase 2 finished at once");
        #1.3;
        assert_resets(1'b1, 1'b0);
      end
    join
    if (!error) fail("preload waiting during core_rst_n did not get ERROR");
    $display("preload waiting for a boundary during core_rst_n: %s after %0d core cycles",
             error ? "ERROR" : "OKAY", core_cycle - start_cycle);
    if (core_cycle - start_cycle > 150)
      fail($sformatf("waiting preload ended %0d core cycles after it began", core_cycle - start_cycle));
    repeat (20) wait_hclk();
    wait_hclk();
    core_rst_n <= 1'b1;
    wait_configured("the fabric does not resend its set after core_rst_n");
    expect_register(coefficient_address(MAIN_TAP), {8'h0, ONE}, "main tap after core_rst_n");
    restart_from_scratch(2 * segment);
    no_sync_after_core_reset();
  endtask

  // A level taken in every sample cycle of the engine
  task automatic play_level(input int periods, input logic [9:0] level);
    repeat (2 * periods) begin
      wait_core();
      in_valid <= 1'b1;
      in_sample <= level;
      wait_core();
      in_valid <= 1'b0;
    end
  endtask

  // With no sync since the core reset the line count is not aligned, so a
  // picture level that never crosses SYNC_THRESHOLD must neither train nor
  // send a timing error, with adaptation and lock enabled. The default
  // regions would otherwise train from count 0 and end both edges within
  // the first line.
  localparam int NO_SYNC_PERIODS = 1200;
  localparam logic [9:0] PICTURE_LEVEL = 10'd300;

  task automatic no_sync_after_core_reset();
    coefficient_set_t reset_values;
    coefficient_set_t after;
    string moved;
    int strobes;
    restart_checks(CHECK_NONE);
    #1.3;
    assert_resets(1'b1, 1'b0);
    for (int r = 0; r < CONFIG_REGISTERS; r++)
      write_register(config_address(r), r == 0 ? 32'h3 : config_default[r]);
    commit_in_core_reset();
    core_set = fabric_set;
    wait_hclk();
    core_rst_n <= 1'b1;
    wait_configured("no sync since core_rst_n");

    strobes = te_strobes;
    play_level(NO_SYNC_PERIODS, PICTURE_LEVEL);
    repeat (PAUSE_CYCLES) wait_core();
    if (te_strobes != strobes)
      fail($sformatf("no sync since core_rst_n: %0d te_valid strobes in %0d periods of picture at %0d, expected none before a sync aligns the line count",
                     te_strobes - strobes, NO_SYNC_PERIODS, PICTURE_LEVEL));
    foreach (reset_values[i]) reset_values[i] = coefficient_reset(i);
    read_coefficients(after);
    moved = coefficients_moved(reset_values, after);
    if (moved != "")
      fail($sformatf("no sync since core_rst_n: the coefficients trained before any sync, %s", moved));
    $display("core_reset: %0d timing errors in %0d periods with no sync after core_rst_n", te_strobes - strobes,
             NO_SYNC_PERIODS);
  endtask

  task automatic check_pass_through(input string what);
    restart_direct();
    restart_checks(CHECK_DIRECT);
    play_direct(48);
    repeat (PAUSE_CYCLES) wait_core();
    if (vid_index < 22) fail($sformatf("%s: %0d outputs for 24 periods", what, vid_index));
    check_mode = CHECK_NONE;
  endtask

  // The master idles through the bus reset, and the slave must answer OKAY
  // with hreadyout high in every cycle of it.
  task automatic idle_in_fabric_reset(input int cycles, input string what);
    logic answered;
    answered = 1'b1;
    repeat (cycles) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) answered = 1'b0;
      wait_hclk();
    end
    if (!answered) fail($sformatf("%s: hreadyout low or hresp high while hresetn is low", what));
  endtask

  // hresetn alone, with a write presented in the cycle after the release, so
  // taken on the first edge, and a read right behind it. The write must wait
  // until the defaults are loaded and then land.
  localparam logic [31:0] FIRST_EDGE_DATA = 32'hA0EC_3345;

  task automatic fabric_reset_in_traffic();
    logic [31:0] read_data;
    logic [31:0] written;
    logic error;
    int waits;
    int read_waits;
    #1.1;
    assert_resets(1'b0, 1'b1);
    wait_hclk();
    idle_in_fabric_reset(6, "hresetn in traffic");

    // blocking, so that the write goes out in the cycle after the release
    hresetn = 1'b1;
    bus_transfer(1'b1, SYNC_THRESHOLD_ADDRESS, FIRST_EDGE_DATA, 3'd2, 1'b1, read_data, error, waits);
    if (error || waits == 0)
      fail($sformatf("write of %h to SYNC_THRESHOLD taken on the first edge after hresetn: %s after %0d wait states, expected it to wait until the defaults are loaded",
                     FIRST_EDGE_DATA, error ? "ERROR" : "OKAY", waits));
    written = FIRST_EDGE_DATA & config_mask[7];
    bus_transfer(1'b0, SYNC_THRESHOLD_ADDRESS, 32'h0, 3'd2, 1'b1, read_data, error, read_waits);
    if (error || read_data !== written)
      fail($sformatf("read of SYNC_THRESHOLD right behind a write taken on the first edge after hresetn: %s %h, expected the written %h%s",
                     error ? "ERROR" : "OKAY", read_data, written,
                     read_data === config_default[7] ? ", so the write was lost" : ""));
    $display("fabric_reset: write taken on the first edge after hresetn in traffic answered after %0d wait states",
             waits);
  endtask

  task automatic check_fabric_set(input string what);
    for (int r = 0; r < CONFIG_REGISTERS; r++) expect_register(config_address(r), fabric_set[r], what);
  endtask

  // Releases hresetn one nanosecond after an hclk edge, edge 0, so that an
  // access driven at once is taken on edge 1.
  task automatic pulse_fabric_reset(input string what);
    #1.1;
    assert_resets(1'b0, 1'b1);
    wait_hclk();
    idle_in_fabric_reset(4, what);
    hresetn = 1'b1;
  endtask

  // Accesses taken on the first edge after the release, which a master may
  // present in the cycle after it. Each must behave as one taken on the
  // second edge, with one more wait state.
  task automatic first_edge_after_fabric_reset();
    logic [31:0] read_data;
    logic [31:0] main_tap;
    logic [31:0] written;
    logic error;
    int second_waits;
    int first_waits;
    int waits;
    logic held;
    logic answered;
    written = FIRST_EDGE_DATA & config_mask[7];

    // a write of SYNC_THRESHOLD on edge 2, then on edge 1
    pulse_fabric_reset("write on the second edge");
    wait_hclk();
    bus_transfer(1'b1, SYNC_THRESHOLD_ADDRESS, FIRST_EDGE_DATA, 3'd2, 1'b1, read_data, error, second_waits);
    bus_transfer(1'b0, SYNC_THRESHOLD_ADDRESS, 32'h0, 3'd2, 1'b1, read_data, error, waits);
    if (error || read_data !== written)
      fail($sformatf("write taken on the second edge after hresetn: SYNC_THRESHOLD reads %h right behind it, expected %h",
                     read_data, written));
    pulse_fabric_reset("write on the first edge");
    bus_transfer(1'b1, SYNC_THRESHOLD_ADDRESS, FIRST_EDGE_DATA, 3'd2, 1'b1, read_data, error, first_waits);
    if (error || first_waits != second_waits + 1)
      fail($sformatf("write taken on the first edge after hresetn: %s after %0d wait states, expected OKAY after %0d, one more than on the second edge",
                     error ? "ERROR" : "OKAY", first_waits, second_waits + 1));
    bus_transfer(1'b0, SYNC_THRESHOLD_ADDRESS, 32'h0, 3'd2, 1'b1, read_data, error, waits);
    if (error || read_data !== written)
      fail($sformatf("write taken on the first edge after hresetn: SYNC_THRESHOLD reads %h right behind it, expected the written %h%s",
                     read_data, written, read_data === config_default[7] ? ", so the write was lost" : ""));
    $display("fabric_reset: a register write taken on the second edge after hresetn waits %0d states, on the first edge %0d",
             second_waits, first_waits);

    // an unlisted address on edge 1
    pulse_fabric_reset("unlisted address on the first edge");
    bus_transfer(1'b0, 12'h050, 32'h0, 3'd2, 1'b1, read_data, error, waits);
    if (!error)
      fail($sformatf("read of the unlisted 050 taken on the first edge after hresetn: OKAY after %0d wait states, expected ERROR",
                     waits));
    $display("fabric_reset: an unlisted address taken on the first edge after hresetn: %s after %0d wait states",
             error ? "ERROR" : "OKAY", waits);

    // A preload taken on edge 1 and hresetn again three cycles after edge 2,
    // before the defaults are loaded and the preload can start. OKAY must
    // come at once, and the main tap must keep its value.
    read_register(coefficient_address(MAIN_TAP), main_tap);
    pulse_fabric_reset("preload on the first edge");
    held = 1'b0;
    answered = 1'b0;
    fork
      bus_transfer(1'b1, coefficient_address(MAIN_TAP), ~main_tap & 32'h00FF_FFFF, 3'd2, 1'b1, read_data, error, waits);
      begin
        repeat (5) wait_hclk();
        held = hreadyout === 1'b0;
        #(HCLK_PERIOD_NS / 2.0 - DRIVE_DELAY_NS);
        assert_resets(1'b0, 1'b1);
        #(DRIVE_DELAY_NS);
        answered = hreadyout === 1'b1 && hresp === 1'b0;
      end
    join
    if (!held)
      fail("preload taken on the first edge after hresetn was not held three cycles after the second edge, so hresetn again did not meet a wait state");
    if (!answered)
      fail($sformatf("hresetn again in the wait states of a preload taken on the first edge: hreadyout %b and hresp %b 1 ns later, expected OKAY at once",
                     hreadyout, hresp));
    if (!bus_aborted) fail("the preload taken on the first edge after hresetn was not ended by hresetn again");
    wait_hclk();
    idle_in_fabric_reset(4, "hresetn again in a preload taken on the first edge");

    // a coefficient read on edge 1 waits and returns the core's main tap
    hresetn = 1'b1;
    bus_transfer(1'b0, coefficient_address(MAIN_TAP), 32'h0, 3'd2, 1'b1, read_data, error, waits);
    if (error || waits == 0 || read_data !== main_tap)
      fail($sformatf("main tap read taken on the first edge after hresetn: %s %h after %0d wait states, expected %h after wait states%s",
                     error ? "ERROR" : "OKAY", read_data, waits, main_tap,
                     read_data === sign_extend24(~main_tap) ? ", so the preload cut off by hresetn landed" : ""));
    $display("fabric_reset: main tap read taken on the first edge after hresetn returned %h after %0d wait states",
             read_data, waits);
  endtask

  // hresetn in a wait state of a preload that a freeze in phase 2 holds. The
  // request may still land in the core, so either main tap value is accepted.
  task automatic fabric_reset_in_wait_state();
    logic [31:0] read_data;
    logic [31:0] status;
    logic error;
    int waits;
    logic held;
    play_direct(1);
    repeat (4) wait_core();
    held = 1'b0;
    fork
      bus_transfer(1'b1, coefficient_address(MAIN_TAP), 32'h0030_0000, 3'd2, 1'b0, read_data, error, waits);
      begin
        repeat (40) wait_core();
        held = hreadyout === 1'b0;
        #1.3;
        assert_resets(1'b0, 1'b1);
      end
    join
    if (!held) fail("preload while frozen in phase 2 was not held, so hresetn did not meet a wait state");
    if (!bus_aborted) fail("the held preload was not ended by hresetn");
    idle_in_fabric_reset(6, "hresetn in a wait state");

    hresetn = 1'b1;
    read_status(status);
    if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED)) !== (CORE_READY | DIFFERS))
      fail($sformatf("STATUS after hresetn in a wait state reads %h, expected DIFFERS and CORE_READY", status));
    play_direct(1);
    repeat (PAUSE_CYCLES) wait_core();
    read_register(coefficient_address(MAIN_TAP), read_data);
    if (read_data !== {8'h0, ONE} && read_data !== 32'h0030_0000)
      fail($sformatf("main tap after hresetn in a held preload reads %h", read_data));
    if (read_data === 32'h0030_0000)
      $display("hresetn in a held preload: the dropped preload landed afterwards");
    else
      $display("hresetn in a held preload: the dropped preload did not land");
  endtask

  // hresetn again half a cycle after the slave took a read on the second edge
  // after a release, while the synchronized reset was still low. The new
  // assertion must force OKAY at once, for a long second reset and for one
  // that lasts a single edge, and the next read must wait for the defaults.
  task automatic reset_in_provisional_access(input logic one_edge);
    string what;
    int ticket;
    logic [31:0] read_data;
    logic error;
    int waits;
    what = one_edge ? "hresetn again for one edge" : "hresetn again";
    write_register(LOCK_ENTER_ADDRESS, 32'h1234_5678);
    ticket = bus_ticket_next;
    bus_ticket_next++;
    while (ticket != bus_ticket_serving) wait_hclk();

    #1.1;
    assert_resets(1'b0, 1'b1);
    wait_hclk();
    idle_in_fabric_reset(4, what);

    // released between edges 0 and 1, the read driven after edge 1 is taken on edge 2
    hresetn = 1'b1;
    wait_hclk();
    hsel <= 1'b1;
    haddr <= LOCK_ENTER_ADDRESS;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    wait_hclk();
    hsel <= 1'b0;
    htrans <= 2'b00;
    if (hreadyout !== 1'b0)
      fail($sformatf("%s: the read taken on the second edge after the release was not held (hreadyout %b), so no access was provisional",
                     what, hreadyout));

    // half a cycle after edge 2
    #(HCLK_PERIOD_NS / 2.0 - DRIVE_DELAY_NS);
    assert_resets(1'b0, 1'b1);
    #(DRIVE_DELAY_NS);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("%s: hreadyout %b and hresp %b 1 ns after hresetn asserted in a provisional access, expected OKAY at once",
                     what, hreadyout, hresp));
    wait_hclk();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("%s: hreadyout %b and hresp %b after the first hclk edge with hresetn low, expected OKAY",
                     what, hreadyout, hresp));
    if (one_edge) begin
      // released between edges 3 and 4, and seen just before edge 4
      hresetn = 1'b1;
      #(HCLK_PERIOD_NS - 2.0 * DRIVE_DELAY_NS);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s: hreadyout %b and hresp %b at the first edge after the release with no transfer in flight, expected OKAY",
                       what, hreadyout, hresp));
      wait_hclk();
    end
    else begin
      for (int count = 2; count <= 4; count++) begin
        wait_hclk();
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("%s: hreadyout %b and hresp %b after %0d hclk edges with hresetn low, expected OKAY",
                         what, hreadyout, hresp, count));
      end
      hresetn = 1'b1;
      wait_hclk();
    end
    bus_ticket_serving++;

    // the next read, driven in the first cycle after a master can have seen the release
    bus_transfer(1'b0, LOCK_ENTER_ADDRESS, 32'h0, 3'd2, 1'b1, read_data, error, waits);
    if (error || waits == 0 || read_data !== config_default[3])
      fail($sformatf("%s: the first read after the release: %s %h after %0d wait states, expected the reset value %h after wait states",
                     what, error ? "ERROR" : "OKAY", read_data, waits, config_default[3]));
    $display("%s: the first read after the release returned %h after %0d wait states", what, read_data, waits);
  endtask

  // A coefficient read as the first access after hresetn, taken on the
  // second edge after the release while the synchronized reset is still
  // low. It must wait for the defaults and return the core's coefficient,
  // which hresetn leaves alone.
  task automatic coefficient_read_after_fabric_reset();
    logic [31:0] held_value;
    logic [31:0] read_data;
    logic error;
    int waits;
    read_register(coefficient_address(MAIN_TAP), held_value);
    #1.1;
    assert_resets(1'b0, 1'b1);
    wait_hclk();
    idle_in_fabric_reset(4, "coefficient read after hresetn");
    hresetn = 1'b1;
    wait_hclk();
    bus_transfer(1'b0, coefficient_address(MAIN_TAP), 32'h0, 3'd2, 1'b1, read_data, error, waits);
    if (error || waits == 0 || read_data !== held_value)
      fail($sformatf("coefficient read taken on the second edge after hresetn: %s %h after %0d wait states, expected %h after wait states",
                     error ? "ERROR" : "OKAY", read_data, waits, held_value));
    $display("fabric_reset: coefficient read taken on the second edge after hresetn returned %h after %0d wait states",
             read_data, waits);
  endtask

  task automatic test_fabric_reset();
    string base_case;
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int waits;

    base_case = "workload";
    void'($value$plusargs("case=%s", base_case));
    load_case(base_case);
    watchdog_ns = $realtime + 2.0 * stimulus_lines * core_period_ns + 3.0e6;

    // both power-up orders
    assert_resets(1'b1, 1'b1);
    repeat (8) wait_hclk();
    core_checks_on = 1'b1;
    bus_checks_on = 1'b1;
    wait_core();
    core_rst_n <= 1'b1;
    #2000;
    wait_hclk();
    hresetn <= 1'b1;
    wait_configured("core_rst_n released before hresetn");
    check_pass_through("core_rst_n released before hresetn");

    assert_resets(1'b1, 1'b1);
    repeat (8) wait_hclk();
    hresetn <= 1'b1;
    #2000;
    read_status(status);
    if ((status & (CORE_READY | NEEDED)) !== NEEDED)
      fail($sformatf("STATUS with the core in reset reads %h", status));
    wait_core();
    core_rst_n <= 1'b1;
    wait_configured("hresetn released before core_rst_n");
    check_pass_through("hresetn released before core_rst_n");
    fabric_reset_in_wait_state();
    reset_in_provisional_access(1'b0);
    reset_in_provisional_access(1'b1);
    coefficient_read_after_fabric_reset();
    first_edge_after_fabric_reset();

    // workload from scratch
    power_up();
    wait_configured("power-up");
    restart_checks(CHECK_CASE);
    stream_abort = 1'b0;
    fork
      play_lines(0, stimulus_lines, 1'b0);
    join_none

    wait_line(stimulus_lines / 4);
    fabric_reset_in_traffic();
    read_status(status);
    if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED)) !== (CORE_READY | DIFFERS))
      fail($sformatf("STATUS after hresetn reads %h, expected DIFFERS and CORE_READY", status));
    check_fabric_set("after hresetn");

    // a single write changes only the fabric copy
    write_register(config_address(7), 32'h0000_0200);
    expect_register(config_address(7), 32'h0000_0200, "single write after hresetn");
    wait_status_renewal();
    read_status(status);
    if (status[2] !== 1'b1) fail("STATUS.DIFFERS cleared without a commit");

    // a full set and a commit clear DIFFERS
    wait_line(stimulus_lines / 2);
    write_core_set();
    write_register(COMMIT_ADDRESS, 32'h1);
    wait_transfer_done();
    wait_status_renewal();
    read_status(status);
    if (status[2] !== 1'b0) fail($sformatf("STATUS after the full set and commit reads %h", status));

    // hresetn during a transfer leaves the core with a whole set, whether the
    // core has not yet seen the request or has captured the set already
    for (int delay = 0; delay < 3; delay++) begin
      wait_line((12 + delay) * stimulus_lines / 16);
      if (delay > 0) begin
        write_core_set();
        write_register(COMMIT_ADDRESS, 32'h1);
        wait_transfer_done();
      end
      write_register(COMMIT_ADDRESS, 32'h1);
      repeat (delay) wait_hclk();
      fabric_reset_in_traffic();
      wait_status_renewal();
      read_status(status);
      if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED)) !== (CORE_READY | DIFFERS))
        fail($sformatf("STATUS after hresetn %0d hclk cycles into a transfer reads %h", delay, status));
    end

    wait_line(stimulus_lines - 1);
    repeat (PAUSE_CYCLES) wait_core();
    finish_case("fabric_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Test: lock_lost
  //
  // Each check names itself at the start of its messages, so that a run on a
  // broken copy of the design shows which of them failed.

  // Polls STATUS while the case plays. LOCK_LOST must stay clear until a read
  // has shown LOCKED fall, and be set in every read after that one, through
  // any re-lock. The read that shows the fall may still have it clear, because
  // the flag follows the lock state by a cycle.
  task automatic follow_lock_in_traffic();
    logic [31:0] status;
    logic locked;
    logic loss;
    logic failed;
    int losses;
    int relocks;
    int reads;
    locked = 1'b0;
    failed = 1'b0;
    losses = 0;
    relocks = 0;
    reads = 0;
    wait (stream_running === 1'b1);
    while (stream_running) begin
      read_status(status);
      reads++;
      loss = locked && status[4] === 1'b0;
      if (!failed && losses == 0 && !loss && status[6] !== 1'b0) begin
        fail($sformatf("loss in traffic: STATUS reads %h before any loss of lock was seen", status));
        failed = 1'b1;
      end
      if (!failed && losses > 0 && status[6] !== 1'b1) begin
        fail($sformatf("loss in traffic: STATUS reads %h after %0d losses and %0d re-locks", status, losses, relocks));
        failed = 1'b1;
      end
      if (loss) losses++;
      if (!locked && status[4] === 1'b1 && losses > 0) relocks++;
      locked = status[4] === 1'b1;
      #300;
    end
    $display("lock_lost: %0d losses of lock and %0d re-locks seen in %0d STATUS reads", losses, relocks, reads);
    if (losses == 0 || relocks == 0)
      fail($sformatf("loss in traffic: the case showed %0d losses and %0d re-locks after one, so the flag was not followed",
                     losses, relocks));
  endtask

  // LOCKED and LOCK_LOST once the copy has been renewed, the engine waiting
  task automatic expect_lock_flags(input logic locked, input logic lost, input string what);
    logic [31:0] status;
    wait_status_renewal();
    read_status(status);
    if (status[4] !== locked || status[6] !== lost)
      fail($sformatf("%s: STATUS reads %h, expected LOCKED %b and LOCK_LOST %b", what, status, locked, lost));
  endtask

  // Synthetic lines as in test_line_training, counted in absolute periods.
  // With the reset coefficients y(n) = x(2n-7), so the dip of period 64k is
  // detected at sample 64k+4 (count SYNC_COUNT) and the line ends at sample
  // 64k+28, when the count wraps. That lock decision is computed in period
  // 64k+29 and takes effect on the boundary out of it.
  localparam int LINE_END_DECISION = 29;

  int sync_period = 0;

  task automatic sync_sample(input logic [9:0] sample, input logic drop);
    wait_core();
    in_valid <= 1'b1;
    in_sample <= sample;
    if (drop) begin
      wait_core();
      in_sample <= ~sample;
    end
    wait_core();
    in_valid <= 1'b0;
    in_sample <= 10'h0;
  endtask

  logic [9:0] sync_fill = 10'h0;

  function automatic logic [9:0] sync_level(input int period);
    return period % SYNC_PERIODS == 0 ? SYNC_DIP : sync_fill;
  endfunction

  // whole periods up to the given one, which then waits in phase 0
  task automatic play_sync_to(input int period, input logic drop);
    while (sync_period < period) begin
      sync_sample(sync_level(sync_period), drop);
      drop = 1'b0;
      sync_sample(sync_level(sync_period), 1'b0);
      sync_period++;
    end
    repeat (PAUSE_CYCLES) wait_core();
  endtask

  // the first decision at least four periods ahead
  function automatic int next_decision(input int period);
    return (period / SYNC_PERIODS) * SYNC_PERIODS + LINE_END_DECISION
           + (period % SYNC_PERIODS > LINE_END_DECISION - 4 ? SYNC_PERIODS : 0);
  endfunction

  task automatic write_lock_set(input logic [31:0] control, input logic [31:0] exit);
    write_register(CONTROL_ADDRESS, control);
    write_register(LOCK_EXIT_ADDRESS, exit);
    commit_set();
  endtask

  // Loss of lock with a set that lands with CLEAR_OVERRUN on a boundary
  // after the decision. The engine is frozen in phase 2 of that period, so
  // the set waits in the core for the boundary that the last sample opens.
  task automatic clear_behind_loss(input int periods_late, input logic lost, input string what);
    int decision;
    logic [31:0] value;
    write_lock_set(32'h2, 32'h0);
    decision = next_decision(sync_period);
    play_sync_to(decision + periods_late, 1'b0);
    sync_sample(sync_level(sync_period), 1'b0);
    repeat (4) wait_core();
    write_lock_set(32'h6, 32'h0);
    repeat (PAUSE_CYCLES) wait_core();
    sync_sample(sync_level(sync_period), 1'b0);
    sync_period++;
    play_sync_to(sync_period + 2, 1'b0);
    expect_lock_flags(1'b0, lost, what);
    read_register(CONFIG_LANDED_ADDRESS, value);
    if (value !== 32'(decision + periods_late + 1))
      fail($sformatf("%s: the clearing set landed for period %0d, not %0d", what, value, decision + periods_late + 1));
  endtask

  task automatic relock();
    write_lock_set(32'h2, 32'h0100_0000);
    play_sync_to(next_decision(sync_period) + 2, 1'b0);
  endtask

  task automatic write_synthetic_set();
    write_register(LOCK_ENTER_ADDRESS, 32'h0100_0000);
    write_register(LINE_ADDRESS, {4'h0, 12'(SYNC_COUNT), 4'h0, 12'(SYNC_PERIODS)});
    write_register(EDGES_ADDRESS, 32'h0008_0000);
    write_register(TIP_REGION_ADDRESS, 32'h0024_0010);
    write_register(PORCH_REGION_ADDRESS, 32'h0);
  endtask

  // Lines whose output sits at LOSS_FILL between the dips sum to 10,879,230,
  // above LOSS_EXIT and LOSS_ENTER, and the lines at 0 to 2,473,230, below both.
  localparam logic [9:0] LOSS_FILL = 10'd300;
  localparam logic [31:0] LOSS_ENTER = 32'h0040_0000;
  localparam logic [31:0] LOSS_EXIT = 32'h0080_0000;
  localparam int LOSS_READS = 32;

  // Loss of lock while hresetn is low. The core's status request waits
  // through the reset with a capture from before the loss, so the first
  // round after the release must not bring that capture into the fabric.
  // Pipelined STATUS reads from the second edge after the release must never
  // show LOCKED, and LOCK_LOST must appear once the copy is renewed.
  task automatic loss_in_fabric_reset();
    burst_beat_t burst [$];
    logic [31:0] value;
    logic [31:0] line_error;
    longint expected;
    int edges;
    int renewed;
    logic failed;

    write_register(LOCK_ENTER_ADDRESS, LOSS_ENTER);
    write_lock_set(32'h2, LOSS_EXIT);
    play_sync_to(next_decision(sync_period) + 2, 1'b0);
    expect_lock_flags(1'b1, 1'b0, "loss in hresetn");
    expected = line_sum_at(20, 10'h0);
    expect_register(LINE_ERROR_ADDRESS, 32'(expected), "loss in hresetn: LINE_ERROR before hresetn");

    // a whole line at the fill level is judged in the reset
    #1.1;
    assert_resets(1'b0, 1'b1);
    sync_fill = LOSS_FILL;
    play_sync_to(next_decision(sync_period) + SYNC_PERIODS + 2, 1'b0);
    wait_hclk();
    hresetn = 1'b1;
    for (int k = 0; k < LOSS_READS; k++) burst.push_back(beat(1'b0, STATUS_ADDRESS, 32'h0));
    bus_burst(burst);

    // hclk edges after the release that end each read, from address edge 2
    failed = 1'b0;
    renewed = -1;
    edges = 2;
    foreach (burst[k]) begin
      edges += burst[k].waits + 1;
      value = burst[k].read_data;
      if (!failed && (burst[k].error || value[4] !== 1'b0 || (renewed >= 0 && value[6] !== 1'b1))) begin
        fail($sformatf("loss in hresetn: STATUS read %0d, ended %0d hclk edges after the release, reads %h%s",
                       k, edges, value,
                       value[4] === 1'b1 ? ", LOCKED from before hresetn although the core lost its lock during it"
                                         : ", LOCK_LOST cleared again after a renewed copy had shown it"));
        failed = 1'b1;
      end
      if (renewed < 0 && value[6] === 1'b1) renewed = edges;
    end
    // a read's data are loaded on the edge before the one that ends it
    $display("loss in hresetn: first STATUS read %h after %0d wait states, second %h; the renewed copy was first loaded on hclk edge %0d after the release (%0d ns)",
             burst[0].read_data, burst[0].waits, burst[1].read_data, renewed - 1,
             (renewed - 1) * int'(HCLK_PERIOD_NS) - int'(DRIVE_DELAY_NS));
    if (renewed < 0)
      fail($sformatf("loss in hresetn: %0d STATUS reads over %0d hclk edges after the release never showed LOCK_LOST, so the copy was not renewed",
                     LOSS_READS, edges));

    // the core's state after a renewal
    expected = line_sum_at(20, LOSS_FILL);
    expect_lock_flags(1'b0, 1'b1, "loss in hresetn");
    read_register(LINE_ERROR_ADDRESS, line_error);
    if (line_error !== 32'(expected))
      fail($sformatf("loss in hresetn: LINE_ERROR reads %0d after a renewal, expected %0d of the lines at %0d",
                     line_error, expected, LOSS_FILL));

    // the set again, with the flag cleared and the lock back
    sync_fill = 10'h0;
    write_synthetic_set();
    write_lock_set(32'h6, 32'h0100_0000);
    relock();
    expect_lock_flags(1'b1, 1'b0, "loss in hresetn");
  endtask

  task automatic test_lock_lost();
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    int waits;

    load_case("lock_switch");
    watchdog_ns = $realtime + 2.0 * stimulus_lines * core_period_ns + 3.0e6;
    power_up();
    wait_configured("power-up");
    read_register(ID_ADDRESS, value);
    if (value !== {MACRO_ID, REVISION, 8'd6})
      fail($sformatf("ID: reads %h, expected %h at ECHO_TAPS 6", value, {MACRO_ID, REVISION, 8'd6}));
    read_status(status);
    if (status[6] !== 1'b0) fail($sformatf("loss in traffic: STATUS after power-up reads %h", status));

    // losses and re-locks of the lock_switch case, bit-exact
    restart_checks(CHECK_CASE);
    latency_checks = 1'b1;
    stream_abort = 1'b0;
    fork
      play_lines(0, stimulus_lines, 1'b0);
    join_none
    follow_lock_in_traffic();
    finish_case("lock_lost");
    check_mode = CHECK_NONE;
    expect_lock_flags(1'b0, 1'b1, "loss in traffic");

    // hresetn alone keeps the flag, and the fabric's copy, reset with the
    // fabric, is renewed. The first access is presented in the first cycle
    // after a master can have seen the release.
    #1.1;
    assert_resets(1'b0, 1'b1);
    wait_hclk();
    idle_in_fabric_reset(6, "hresetn alone");
    hresetn = 1'b1;
    wait_hclk();
    bus_transfer(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, 1'b1, value, error, waits);
    if (error || $isunknown(value) || (value & DIFFERS) !== DIFFERS)
      fail($sformatf("hresetn alone: STATUS read in the first cycle after hresetn: %s %h, expected DIFFERS set",
                     error ? "ERROR" : "OKAY", value));
    $display("lock_lost: STATUS read in the first hclk cycle after hresetn: %h after %0d wait states", value, waits);
    expect_register(ID_ADDRESS, {MACRO_ID, REVISION, 8'd6}, "ID: after hresetn");
    expect_lock_flags(1'b0, 1'b1, "hresetn alone");

    // core_rst_n alone clears it
    read_status(status);
    if (status[6] !== 1'b1)
      fail($sformatf("core_rst_n alone: STATUS reads %h before the reset, so no clear could show", status));
    #1.3;
    assert_resets(1'b1, 1'b0);
    #1000;
    wait_hclk();
    core_rst_n <= 1'b1;
    bus_transfer(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, 1'b1, value, error, waits);
    if (error || waits != 0 || $isunknown(value) || (value & (CORE_READY | NEEDED)) !== NEEDED)
      fail($sformatf("core_rst_n alone: STATUS read in the first cycle after core_rst_n: %s %h after %0d wait states, expected NEEDED without CORE_READY",
                     error ? "ERROR" : "OKAY", value, waits));
    $display("lock_lost: STATUS read in the first hclk cycle after core_rst_n: %h after %0d wait states", value, waits);
    wait_configured("core_rst_n alone");
    expect_lock_flags(1'b0, 1'b0, "core_rst_n alone");

    // Synthetic lines of 36 training samples below LOCK_ENTER from the
    // reset coefficients. The set lands while the engine waits, and
    // CONFIG_LANDED gives the period number of the first sample pair.
    write_synthetic_set();
    write_lock_set(32'h2, 32'h0100_0000);
    wait_status_renewal();
    read_register(CONFIG_LANDED_ADDRESS, value);
    sync_period = value;
    play_sync_to(sync_period + 3 * SYNC_PERIODS, 1'b0);
    expect_lock_flags(1'b1, 1'b0, "synthetic lines");
    loss_in_fabric_reset();

    // a loss by LOCK_EXIT in a line with a dropped sample sets both sticky
    // flags, a set without CLEAR_OVERRUN keeps them, and one with it clears both
    write_lock_set(32'h2, 32'h0);
    play_sync_to(next_decision(sync_period) + 2, 1'b1);
    expect_lock_flags(1'b0, 1'b1, "CLEAR_OVERRUN");
    write_lock_set(32'h2, 32'h0100_0000);
    wait_status_renewal();
    read_status(status);
    if ((status & (OVERRUN | LOCK_LOST)) !== (OVERRUN | LOCK_LOST))
      fail($sformatf("CLEAR_OVERRUN: STATUS reads %h after a set without CLEAR_OVERRUN, expected OVERRUN and LOCK_LOST", status));
    write_lock_set(32'h6, 32'h0100_0000);
    wait_status_renewal();
    read_status(status);
    if ((status & (OVERRUN | LOCK_LOST)) !== 32'h0)
      fail($sformatf("CLEAR_OVERRUN: STATUS reads %h after a set with CLEAR_OVERRUN, expected both flags clear", status));

    // A clearing set that lands in the cycle of the loss leaves the flag set,
    // and one that lands a period later clears it. The flag set before the
    // second loss stays set through the re-lock.
    relock();
    expect_lock_flags(1'b1, 1'b0, "same cycle");
    clear_behind_loss(0, 1'b1, "same cycle");
    relock();
    expect_lock_flags(1'b1, 1'b1, "same cycle");
    clear_behind_loss(1, 1'b0, "same cycle");

    // LOCK_ENABLE cleared while locked
    relock();
    expect_lock_flags(1'b1, 1'b0, "LOCK_ENABLE");
    write_lock_set(32'h0, 32'h0100_0000);
    play_sync_to(next_decision(sync_period) + 2, 1'b0);
    expect_lock_flags(1'b0, 1'b1, "LOCK_ENABLE");
    unplugged_video(4);
    unplugged_video(0);
  endtask

  // ---------------------------------------------------------------------------
  // Video that loses its sync
  //
  // Lines of 400 samples shaped like the default references, whose first
  // sample below SYNC_THRESHOLD has count 4 of the video, the default
  // SYNC_OFFSET. The tip lies 7 codes above TIP_LEVEL and the edges a few
  // codes above the template, so each line trains. Both samples of a period
  // carry one level, and with the reset coefficients y(n) is the level of
  // period n-4, so at SYNC_OFFSET 4 the sample of count c in line k is driven
  // in period 400k + c. Another offset shifts the video, so that the detected
  // sync still falls at the offset and line k keeps those periods.

  localparam int VIDEO_LINE = 400;
  localparam int VIDEO_SYNC_COUNT = 4;
  localparam int SYNCED_LINES = 8;
  localparam int UNPLUG_COUNT = 250;
  localparam int REPLUG_COUNT = 200;
  localparam int LATE_LINE = 4;

  // The timing error of an edge comes about six periods after its last
  // sample is driven, and a line is judged about six periods after it ends.
  localparam int VIDEO_MARGIN = 12;

  // At an offset below 4 the default regions lie off the shifted video's
  // edges, and its lines sum to between 300,000 and 400,000, so both lock
  // thresholds are raised. A judged line of the picture level still exceeds
  // them many times.
  localparam logic [31:0] SHIFTED_LOCK_LIMIT = 32'h0010_0000;

  // An edge sum that takes in the wrap sample before a late sync grows by
  // about 110, TEMPLATE[0] less the video's count 3, while the timing error
  // of one edge drifts by about 10 from line to line.
  localparam int LATE_TE_TOLERANCE = 40;

  int video_position = 0;
  logic [9:0] video_edge_offset = 10'd3;
  logic [11:0] te_last = '0;

  always @(posedge core_clk) if (te_valid === 1'b1) te_last <= te_data;

  function automatic logic [9:0] video_level(input int count);
    int step;
    if (count < 8 || (count >= 90 && count < 98)) begin
      step = count < 8 ? count : 97 - count;
      return (step % 2 == 0 ? config_default[11 + step / 2][9:0] : config_default[11 + step / 2][25:16])
             + video_edge_offset;
    end
    if (count < 90) return config_default[6][9:0] + 10'd7;
    return 10'h0;
  endfunction

  // periods up to the given position, of video shifted by the given count or
  // of the picture level, and then a pause in phase 0
  task automatic play_video_to(input int position, input logic plugged, input int shift);
    logic [9:0] level;
    while (video_position < position) begin
      level = plugged ? video_level((video_position + shift) % VIDEO_LINE) : PICTURE_LEVEL;
      sync_sample(level, 1'b0);
      sync_sample(level, 1'b0);
      video_position++;
    end
    repeat (PAUSE_CYCLES) wait_core();
  endtask

  // Eight lines with a sync, then the picture level from count 250 of the
  // eighth, as when the camera is unplugged, then video again from count 200.
  // From the sync position of the first line without a sync nothing may train
  // or send a timing error, and no line may be judged until a sync returns.
  // At SYNC_OFFSET 0 that position is the wrap of the count, where the sync
  // of a line also lands, and one line has its sync a sample after the wrap.
  task automatic unplugged_video(input int offset);
    coefficient_set_t second_line;
    coefficient_set_t fifth_line;
    coefficient_set_t replugged;
    logic [31:0] set [CONFIG_REGISTERS];
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] error_before;
    logic [31:0] error_after;
    logic [11:0] on_time_te;
    string what;
    string moved;
    int shift;
    int strobes;
    int lost_strobes;
    int unplugged;
    int plugged_again;
    check_mode = CHECK_NONE;
    what = $sformatf("unplugged video at SYNC_OFFSET %0d", offset);
    shift = (VIDEO_SYNC_COUNT - offset + VIDEO_LINE) % VIDEO_LINE;

    // a core reset leaves the count unaligned, and the resend carries the set
    set = config_default;
    set[0] = 32'h3;
    set[5] = {4'h0, 12'(offset), 4'h0, 12'(VIDEO_LINE)};
    if (shift != 0) begin
      set[3] = SHIFTED_LOCK_LIMIT;
      set[4] = SHIFTED_LOCK_LIMIT;
    end
    for (int r = 0; r < CONFIG_REGISTERS; r++) write_register(config_address(r), set[r]);
    #1.3;
    assert_resets(1'b1, 1'b0);
    #1000;
    wait_hclk();
    core_rst_n <= 1'b1;
    wait_configured(what);
    video_position = 0;
    video_edge_offset = 10'd3;

    // two timing errors a line once the sync has aligned the count
    play_video_to(VIDEO_LINE + VIDEO_MARGIN, 1'b1, shift);
    strobes = te_strobes;
    if (offset == 0) begin
      // The wrap sample before the late sync is where the sync did not come,
      // so it must neither train nor enter the falling edge's sum.
      play_video_to((LATE_LINE - 1) * VIDEO_LINE + 2 * VIDEO_MARGIN, 1'b1, shift);
      on_time_te = te_last;
      play_video_to(LATE_LINE * VIDEO_LINE - shift, 1'b1, shift);
      shift--;
      play_video_to(LATE_LINE * VIDEO_LINE + 1 + 2 * VIDEO_MARGIN, 1'b1, shift);
      $display("lock_lost: %s, falling edge timing error %0d on time and %0d a sample after the wrap", what,
               $signed(on_time_te), $signed(te_last));
      if ($signed(te_last) - $signed(on_time_te) > LATE_TE_TOLERANCE
          || $signed(on_time_te) - $signed(te_last) > LATE_TE_TOLERANCE)
        fail($sformatf("%s: the falling edge of a line whose sync came a sample after the wrap sent %0d, against %0d in the line before, so the wrap sample, where no sync came, entered the edge sum",
                       what, $signed(te_last), $signed(on_time_te)));
    end
    play_video_to((SYNCED_LINES - 1) * VIDEO_LINE + VIDEO_MARGIN, 1'b1, shift);
    if (te_strobes - strobes != 2 * (SYNCED_LINES - 2))
      fail($sformatf("%s: %0d te_valid strobes in %0d lines with a sync, expected two a line",
                     what, te_strobes - strobes, SYNCED_LINES - 2));
    play_video_to((SYNCED_LINES - 1) * VIDEO_LINE + UNPLUG_COUNT, 1'b1, shift);

    // the last line with a sync is judged as usual
    unplugged = SYNCED_LINES * VIDEO_LINE;
    play_video_to(unplugged + VIDEO_MARGIN, 1'b0, shift);
    wait_status_renewal();
    read_status(status_before);
    read_register(LINE_ERROR_ADDRESS, error_before);
    if (status_before[4] !== 1'b1)
      fail($sformatf("%s: STATUS reads %h after %0d lines with a sync (LINE_ERROR %0d), expected LOCKED, so a loss could not show",
                     what, status_before, SYNCED_LINES, error_before));
    strobes = te_strobes;

    play_video_to(unplugged + 2 * VIDEO_LINE + VIDEO_MARGIN, 1'b0, shift);
    read_coefficients(second_line);
    play_video_to(unplugged + 5 * VIDEO_LINE + VIDEO_MARGIN, 1'b0, shift);
    read_coefficients(fifth_line);
    lost_strobes = te_strobes - strobes;
    if (lost_strobes != 0)
      fail($sformatf("%s: %0d te_valid strobes in the 5 lines after the last sync, from its first missing sync on, expected none",
                     what, lost_strobes));
    moved = coefficients_moved(second_line, fifth_line);
    if (moved != "")
      fail($sformatf("%s: the coefficients trained from the end of line 2 to the end of line 5 without a sync, %s", what, moved));
    wait_status_renewal();
    read_status(status_after);
    read_register(LINE_ERROR_ADDRESS, error_after);
    if (status_after[4] !== status_before[4] || error_after !== error_before)
      fail($sformatf("%s: lines without a sync were judged: LOCKED %b to %b and LINE_ERROR %0d to %0d",
                     what, status_before[4], status_after[4], error_before, error_after));

    // The first detected sync aligns the count again. The edges come back 6
    // codes higher, because the updaters have long settled on the old ones.
    plugged_again = video_position;
    video_edge_offset = 10'd9;
    strobes = te_strobes;
    play_video_to(plugged_again + VIDEO_LINE - REPLUG_COUNT + 2 * VIDEO_LINE + VIDEO_MARGIN, 1'b1,
                  (REPLUG_COUNT + VIDEO_LINE - plugged_again % VIDEO_LINE) % VIDEO_LINE);
    read_coefficients(replugged);
    if (te_strobes - strobes != 4)
      fail($sformatf("%s: %0d te_valid strobes in the 2 lines after the video came back, expected two a line after the first sync",
                     what, te_strobes - strobes));
    if (coefficients_moved(fifth_line, replugged) == "")
      fail($sformatf("%s: no coefficient moved in the 2 lines after the video came back, so training did not resume", what));
    $display("lock_lost: %s, LINE_ERROR %0d before the unplug, %0d timing errors in 5 lines without a sync, %0d in 2 lines after the sync came back",
             what, error_before, lost_strobes, te_strobes - strobes);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog

  initial forever begin
    #10000;
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: still running at %0t", $realtime));
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("cases=%s", case_root)) case_root_given = 1'b1;
    $display("macro ID %h, echo depth %0d", MACRO_ID, ECHO_DEPTH);

    // both resets high until their synchronizers release
    wait (core_released_edges >= RESET_SYNC_EDGES && fabric_released_edges >= RESET_SYNC_EDGES);
    wait_hclk();
    case (test_name)
      "workload": begin
        $display("COVERS workload: sustained traffic at the full input rate, bit-exact, throughput, latency, R4, R6");
        test_workload();
      end
      "valid_drops": begin
        $display("COVERS valid_drops: dropped valids, freezes and overrun, bit-exact");
        run_case(test_name);
      end
      "lock_switch": begin
        $display("COVERS lock_switch: R1 and S3, mis-set main tap, blind to decision-directed and back, bit-exact");
        run_case(test_name);
      end
      "echo_delays": begin
        $display("COVERS echo_delays: R10 and S4, clamped echo delays and forced zeros, bit-exact");
        run_case(test_name);
      end
      "saturation": begin
        $display("COVERS saturation: saturation of outputs, coefficients and timing errors, bit-exact");
        run_case(test_name);
      end
      "preload_mid": begin
        $display("COVERS preload_mid: R3, preloads in mid-traffic aligned by COEF_LANDED, bit-exact");
        run_case(test_name);
      end
      "commit_mid": begin
        $display("COVERS commit_mid: R2, configuration writes during a transfer wait for the acknowledge, bit-exact");
        run_case(test_name);
      end
      "centring": begin
        $display("COVERS centring: R5, centring term in the timing error, bit-exact");
        run_case(test_name);
      end
      "registers": begin
        $display("COVERS registers: R8 and S5, reset values, DIFFERS after power-up, access rules, ERROR, whole-word clamping, every coefficient with in_valid low, a write behind a waiting COMMIT");
        test_registers();
      end
      "core_reset": begin
        $display("COVERS core_reset: R7, core_rst_n alone in mid-traffic, COMMIT while the core is not ready, resend of the set, restart bit-exact from scratch, no training before the first sync");
        test_core_reset();
      end
      "fabric_reset": begin
        $display("COVERS fabric_reset: R9, S1 and S2, hresetn alone in mid-traffic, in a wait state, during a transfer and again during a provisional access, accesses taken on the first edge after the release, both power-up orders");
        test_fabric_reset();
      end
      "lock_lost": begin
        $display("COVERS lock_lost: STATUS.LOCK_LOST: ID, loss in traffic, hresetn alone, core_rst_n alone, loss in hresetn, CLEAR_OVERRUN, same cycle, LOCK_ENABLE, unplugged video at SYNC_OFFSET 4 and 0");
        test_lock_lost();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
