diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=centring",
       "+test=registers",
       "+test=core_reset",
-      "+test=fabric_reset"
+      "+test=fabric_reset",
+      "+test=lock_lost"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/castlegar_model.py b/model/castlegar_model.py
--- a/model/castlegar_model.py
+++ b/model/castlegar_model.py
@@ -7,6 +7,7 @@
 
 # sizes
 ECHO_TAPS = 6
+REVISION = 0x01
 FF_TAPS = 24
 FF_MAIN_TAP = 8
 FB_TAPS = 16
@@ -216,7 +217,7 @@
 
     def read(self, address):
         if address == ID:
-            return 0xCA5D0000 | self.echo_taps
+            return 0xCA5D0000 | REVISION << 8 | self.echo_taps
         return self.values[address]
 
     def config(self):
@@ -591,9 +592,10 @@
     expect('line', (cfg.line_length, cfg.sync_offset), (1600, 4))
     expect('steps', (cfg.step_blind, cfg.step_dd), (Steps(11, 11, 11), Steps(13, 13, 13)))
 
-    # ID and the echo bank follow the tap count
+    # ID and the echo bank follow the tap count, and ID carries the revision
+    expect('ID', RegisterFile().read(ID), 0xCA5D0106)
     for taps in (6, 8, 10):
-        expect(f'ID at {taps} taps', RegisterFile(taps).read(ID), 0xCA5D0000 | taps)
+        expect(f'ID at {taps} taps', RegisterFile(taps).read(ID), 0xCA5D0100 | taps)
         model = CastlegarModel(echo_taps=taps)
         last = coefficient_index('echo', taps - 1, WINDOWS - 1)
         model.preload(last, 0x123456)
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -18,7 +18,7 @@
     CONTROL, STEP_BLIND, STEP_DD, LOCK_ENTER, LOCK_EXIT, LINE, LEVELS,
     SYNC_THRESHOLD, TIP_REGION, PORCH_REGION, EDGES, ECHO_DELAY0,
     COMMIT, LINE_ERROR, CONFIG_LANDED, COEF_LANDED, COEF_BASE, ID,
-    ADAPT_ENABLE, LOCK_ENABLE, CLEAR_OVERRUN, FF_MAIN_TAP, LOCK_MIN_SAMPLES, ECHO_TAPS,
+    ADAPT_ENABLE, LOCK_ENABLE, CLEAR_OVERRUN, FF_MAIN_TAP, LOCK_MIN_SAMPLES, ECHO_TAPS, REVISION,
     coefficient_index, to_q22, signed,
 )
 
@@ -672,7 +672,7 @@
             index = coefficient_index('echo', tap, window)
             preloads[index] = value
             case.preload(index, value)
-    case.read(ID, 0xCA5D0000 | echo_taps)
+    case.read(ID, 0xCA5D0000 | REVISION << 8 | echo_taps)
     channel = Channel(VideoSource(280, seed=31), seed=31, echoes=((20, 0.12), (515, 0.1)))
     case.stream(channel.samples(2 * 400))
 
diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -79,7 +79,8 @@
   localparam logic [6:0] WORD_CONFIG_LANDED = 7'd27;
   localparam logic [6:0] WORD_COEF_LANDED = 7'd28;
 
-  localparam logic [31:0] ID_VALUE = {16'hCA5D, 8'h00, 8'(ECHO_TAPS)};
+  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [31:0] ID_VALUE = {16'hCA5D, REVISION, 8'(ECHO_TAPS)};
 
   typedef enum logic [1:0] {
     PHASE_IDLE,
@@ -191,7 +192,7 @@
       WORD_ECHO_DELAY1: value[9:0] = set.echo_delay[1];
       WORD_ECHO_DELAY2: value[9:0] = set.echo_delay[2];
       WORD_ECHO_DELAY3: value[9:0] = set.echo_delay[3];
-      WORD_STATUS: value[5:0] = {status.overrun, status.locked, handshake_flags};
+      WORD_STATUS: value[6:0] = {status.lock_lost, status.overrun, status.locked, handshake_flags};
       WORD_LINE_ERROR: value = status.line_error;
       WORD_CONFIG_LANDED: value = status.config_landed;
       WORD_COEF_LANDED: value = status.coef_landed;
diff -ruN a/rtl/castlegar_dfe.sv b/rtl/castlegar_dfe.sv
--- a/rtl/castlegar_dfe.sv
+++ b/rtl/castlegar_dfe.sv
@@ -518,7 +518,32 @@
     .coefficients(echo_coefficients)
   );
 
+  // Loss of lock, sticky like the overrun flag and cleared by the same term.
+  // The set compares the lock detector's register with its copy on the
+  // free-running clock, and never reads the comparison in front of it.
+  logic decision_mode_seen;
+  logic lock_lost;
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      decision_mode_seen <= 1'b0;
+    end else begin
+      decision_mode_seen <= decision_mode;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      lock_lost <= 1'b0;
+    end else if (decision_mode_seen & ~decision_mode) begin
+      lock_lost <= 1'b1;
+    end else if (core_config_landed & core_config.clear_overrun) begin
+      lock_lost <= 1'b0;
+    end
+  end
+
   // status to the fabric
+  assign core_status.lock_lost = lock_lost;
   assign core_status.locked = decision_mode;
   assign core_status.overrun = overrun;
   assign core_status.line_error = line_error;
diff -ruN a/rtl/castlegar_pkg.sv b/rtl/castlegar_pkg.sv
--- a/rtl/castlegar_pkg.sv
+++ b/rtl/castlegar_pkg.sv
@@ -50,8 +50,10 @@
     logic [ECHO_WINDOWS-1:0][9:0] echo_delay;
   } config_t;
 
-  // status sent from the core to the fabric
+  // Status sent from the core to the fabric. The loss-of-lock flag came with
+  // revision 01 and stands first, so the older members keep their bit indices.
   typedef struct packed {
+    logic lock_lost;
     logic locked;
     logic overrun;
     logic [31:0] line_error;
diff -ruN a/tb/castlegar_dfe_tb.sv b/tb/castlegar_dfe_tb.sv
--- a/tb/castlegar_dfe_tb.sv
+++ b/tb/castlegar_dfe_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [31:0] NEEDED = 32'h08;
   localparam logic [31:0] LOCKED = 32'h10;
   localparam logic [31:0] OVERRUN = 32'h20;
+  localparam logic [31:0] LOCK_LOST = 32'h40;
+  localparam logic [7:0] REVISION = 8'h01;
 
   localparam logic [23:0] ONE = 24'h400000;
   localparam int MAIN_TAP = 8;
@@ -202,7 +204,17 @@
   int vid_total;
   int te_total;
 
-  string case_root = "tests/cases";
+  // The vectors lie in tests/cases beside the bench's own folder, so that a
+  // patched copy of the sources reads its own.
+  function automatic string default_case_root();
+    string file;
+    file = `__FILE__;
+    for (int i = file.len() - 1; i >= 0; i--)
+      if (file[i] == "/") return {file.substr(0, i), "../tests/cases"};
+    return "../tests/cases";
+  endfunction
+
+  string case_root = default_case_root();
 
   task automatic load_case(input string name);
     string folder;
@@ -1113,7 +1125,7 @@
 
     // identity and reset values
     read_register(ID_ADDRESS, value);
-    if (value[31:8] !== 24'hCA5D00 || value[7:0] < 6 || value[7:0] > 10)
+    if (value[31:8] !== {16'hCA5D, REVISION} || value[7:0] < 6 || value[7:0] > 10)
       fail($sformatf("ID reads %h", value));
     else
       echo_taps = value[7:0];
@@ -1194,7 +1206,7 @@
 
     // read-only registers ignore writes
     write_register(ID_ADDRESS, 32'h0);
-    expect_register(ID_ADDRESS, {24'hCA5D00, 8'(echo_taps)}, "ID after a write");
+    expect_register(ID_ADDRESS, {16'hCA5D, REVISION, 8'(echo_taps)}, "ID after a write");
     write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
     read_status(status);
     if ((status & (CORE_READY | BUSY | DIFFERS | NEEDED | LOCKED | OVERRUN)) !== CORE_READY)
@@ -1223,7 +1235,7 @@
                        burst[k].error ? "ERROR" : "OKAY", burst[k].read_data, burst[k].data));
 
     // registers, coefficients and an ERROR back to back
-    burst = '{beat(1'b0, ID_ADDRESS, {24'hCA5D00, 8'(echo_taps)}),
+    burst = '{beat(1'b0, ID_ADDRESS, {16'hCA5D, REVISION, 8'(echo_taps)}),
               beat(1'b0, coefficient_address(MAIN_TAP), sign_extend24(preload_pattern(MAIN_TAP))),
               beat(1'b1, CONTROL_ADDRESS, 32'h0),
               beat(1'b0, coefficient_address(MAIN_TAP + 1), sign_extend24(preload_pattern(MAIN_TAP + 1))),
@@ -1851,6 +1863,248 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: lock_lost
+  //
+  // Each check names itself at the start of its messages, so that a run on a
+  // broken copy of the design shows which of them failed.
+
+  // Polls STATUS while the case plays. LOCK_LOST must stay clear until a read
+  // has shown LOCKED fall, and be set in every read after that one, through
+  // any re-lock. The read that shows the fall may still have it clear, because
+  // the flag follows the lock state by a cycle.
+  task automatic follow_lock_in_traffic();
+    logic [31:0] status;
+    logic locked;
+    logic loss;
+    logic failed;
+    int losses;
+    int relocks;
+    int reads;
+    locked = 1'b0;
+    failed = 1'b0;
+    losses = 0;
+    relocks = 0;
+    reads = 0;
+    wait (stream_running === 1'b1);
+    while (stream_running) begin
+      read_status(status);
+      reads++;
+      loss = locked && status[4] === 1'b0;
+      if (!failed && losses == 0 && !loss && status[6] !== 1'b0) begin
+        fail($sformatf("loss in traffic: STATUS reads %h before any loss of lock was seen", status));
+        failed = 1'b1;
+      end
+      if (!failed && losses > 0 && status[6] !== 1'b1) begin
+        fail($sformatf("loss in traffic: STATUS reads %h after %0d losses and %0d re-locks", status, losses, relocks));
+        failed = 1'b1;
+      end
+      if (loss) losses++;
+      if (!locked && status[4] === 1'b1 && losses > 0) relocks++;
+      locked = status[4] === 1'b1;
+      #300;
+    end
+    $display("lock_lost: %0d losses of lock and %0d re-locks seen in %0d STATUS reads", losses, relocks, reads);
+    if (losses == 0 || relocks == 0)
+      fail($sformatf("loss in traffic: the case showed %0d losses and %0d re-locks after one, so the flag was not followed",
+                     losses, relocks));
+  endtask
+
+  // LOCKED and LOCK_LOST once the copy has been renewed, the engine waiting
+  task automatic expect_lock_flags(input logic locked, input logic lost, input string what);
+    logic [31:0] status;
+    wait_status_renewal();
+    read_status(status);
+    if (status[4] !== locked || status[6] !== lost)
+      fail($sformatf("%s: STATUS reads %h, expected LOCKED %b and LOCK_LOST %b", what, status, locked, lost));
+  endtask
+
+  // Synthetic lines as in test_line_training, counted in absolute periods.
+  // With the reset coefficients y(n) = x(2n-7), so the dip of period 64k is
+  // detected at sample 64k+4 (count SYNC_COUNT) and the line ends at sample
+  // 64k+28, when the count wraps. That lock decision is computed in period
+  // 64k+29 and takes effect on the boundary out of it.
+  localparam int LINE_END_DECISION = 29;
+
+  int sync_period = 0;
+
+  task automatic sync_sample(input logic [9:0] sample, input logic drop);
+    wait_core();
+    in_valid <= 1'b1;
+    in_sample <= sample;
+    if (drop) begin
+      wait_core();
+      in_sample <= ~sample;
+    end
+    wait_core();
+    in_valid <= 1'b0;
+    in_sample <= 10'h0;
+  endtask
+
+  function automatic logic [9:0] sync_level(input int period);
+    return period % SYNC_PERIODS == 0 ? SYNC_DIP : 10'h0;
+  endfunction
+
+  // whole periods up to the given one, which then waits in phase 0
+  task automatic play_sync_to(input int period, input logic drop);
+    while (sync_period < period) begin
+      sync_sample(sync_level(sync_period), drop);
+      drop = 1'b0;
+      sync_sample(sync_level(sync_period), 1'b0);
+      sync_period++;
+    end
+    repeat (PAUSE_CYCLES) wait_core();
+  endtask
+
+  // the first decision at least four periods ahead
+  function automatic int next_decision(input int period);
+    return (period / SYNC_PERIODS) * SYNC_PERIODS + LINE_END_DECISION
+           + (period % SYNC_PERIODS > LINE_END_DECISION - 4 ? SYNC_PERIODS : 0);
+  endfunction
+
+  task automatic write_lock_set(input logic [31:0] control, input logic [31:0] exit);
+    write_register(CONTROL_ADDRESS, control);
+    write_register(LOCK_EXIT_ADDRESS, exit);
+    commit_set();
+  endtask
+
+  // Loss of lock with a set that lands with CLEAR_OVERRUN on a boundary
+  // after the decision. The engine is frozen in phase 2 of that period, so
+  // the set waits in the core for the boundary that the last sample opens.
+  task automatic clear_behind_loss(input int periods_late, input logic lost, input string what);
+    int decision;
+    logic [31:0] value;
+    write_lock_set(32'h2, 32'h0);
+    decision = next_decision(sync_period);
+    play_sync_to(decision + periods_late, 1'b0);
+    sync_sample(sync_level(sync_period), 1'b0);
+    repeat (4) wait_core();
+    write_lock_set(32'h6, 32'h0);
+    repeat (PAUSE_CYCLES) wait_core();
+    sync_sample(sync_level(sync_period), 1'b0);
+    sync_period++;
+    play_sync_to(sync_period + 2, 1'b0);
+    expect_lock_flags(1'b0, lost, what);
+    read_register(CONFIG_LANDED_ADDRESS, value);
+    if (value !== 32'(decision + periods_late + 1))
+      fail($sformatf("%s: the clearing set landed for period %0d, not %0d", what, value, decision + periods_late + 1));
+  endtask
+
+  task automatic relock();
+    write_lock_set(32'h2, 32'h0100_0000);
+    play_sync_to(next_decision(sync_period) + 2, 1'b0);
+  endtask
+
+  task automatic test_lock_lost();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic error;
+    int waits;
+
+    load_case("lock_switch");
+    watchdog_ns = $realtime + 2.0 * stimulus_lines * core_period_ns + 3.0e6;
+    power_up();
+    wait_configured("power-up");
+    read_register(ID_ADDRESS, value);
+    if (value !== {16'hCA5D, REVISION, 8'd6})
+      fail($sformatf("ID: reads %h, expected %h at ECHO_TAPS 6", value, {16'hCA5D, REVISION, 8'd6}));
+    read_status(status);
+    if (status[6] !== 1'b0) fail($sformatf("loss in traffic: STATUS after power-up reads %h", status));
+
+    // losses and re-locks of the lock_switch case, bit-exact
+    restart_checks(CHECK_CASE);
+    latency_checks = 1'b1;
+    stream_abort = 1'b0;
+    fork
+      play_lines(0, stimulus_lines, 1'b0);
+    join_none
+    follow_lock_in_traffic();
+    finish_case("lock_lost");
+    check_mode = CHECK_NONE;
+    expect_lock_flags(1'b0, 1'b1, "loss in traffic");
+
+    // hresetn alone keeps the flag, and the fabric's copy, reset with the
+    // fabric, is renewed. The first access is presented on the first edge
+    // after the release.
+    #1.1;
+    assert_resets(1'b0, 1'b1);
+    wait_hclk();
+    idle_in_fabric_reset(6, "hresetn alone");
+    hresetn = 1'b1;
+    bus_transfer(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, 1'b1, value, error, waits);
+    if (error || $isunknown(value) || (value & DIFFERS) !== DIFFERS)
+      fail($sformatf("hresetn alone: STATUS read in the first cycle after hresetn: %s %h, expected DIFFERS set",
+                     error ? "ERROR" : "OKAY", value));
+    $display("lock_lost: STATUS read in the first hclk cycle after hresetn: %h after %0d wait states", value, waits);
+    expect_register(ID_ADDRESS, {16'hCA5D, REVISION, 8'd6}, "ID: after hresetn");
+    expect_lock_flags(1'b0, 1'b1, "hresetn alone");
+
+    // core_rst_n alone clears it
+    read_status(status);
+    if (status[6] !== 1'b1)
+      fail($sformatf("core_rst_n alone: STATUS reads %h before the reset, so no clear could show", status));
+    #1.3;
+    assert_resets(1'b1, 1'b0);
+    #1000;
+    wait_hclk();
+    core_rst_n <= 1'b1;
+    bus_transfer(1'b0, STATUS_ADDRESS, 32'h0, 3'd2, 1'b1, value, error, waits);
+    if (error || waits != 0 || $isunknown(value) || (value & (CORE_READY | NEEDED)) !== NEEDED)
+      fail($sformatf("core_rst_n alone: STATUS read in the first cycle after core_rst_n: %s %h after %0d wait states, expected NEEDED without CORE_READY",
+                     error ? "ERROR" : "OKAY", value, waits));
+    $display("lock_lost: STATUS read in the first hclk cycle after core_rst_n: %h after %0d wait states", value, waits);
+    wait_configured("core_rst_n alone");
+    expect_lock_flags(1'b0, 1'b0, "core_rst_n alone");
+
+    // Synthetic lines of 36 training samples below LOCK_ENTER from the
+    // reset coefficients. The set lands while the engine waits, and
+    // CONFIG_LANDED gives the period number of the first sample pair.
+    write_register(LOCK_ENTER_ADDRESS, 32'h0100_0000);
+    write_register(LINE_ADDRESS, {4'h0, 12'(SYNC_COUNT), 4'h0, 12'(SYNC_PERIODS)});
+    write_register(EDGES_ADDRESS, 32'h0008_0000);
+    write_register(TIP_REGION_ADDRESS, 32'h0024_0010);
+    write_register(PORCH_REGION_ADDRESS, 32'h0);
+    write_lock_set(32'h2, 32'h0100_0000);
+    wait_status_renewal();
+    read_register(CONFIG_LANDED_ADDRESS, value);
+    sync_period = value;
+    play_sync_to(sync_period + 3 * SYNC_PERIODS, 1'b0);
+    expect_lock_flags(1'b1, 1'b0, "synthetic lines");
+
+    // a loss by LOCK_EXIT in a line with a dropped sample sets both sticky
+    // flags, a set without CLEAR_OVERRUN keeps them, and one with it clears both
+    write_lock_set(32'h2, 32'h0);
+    play_sync_to(next_decision(sync_period) + 2, 1'b1);
+    expect_lock_flags(1'b0, 1'b1, "CLEAR_OVERRUN");
+    write_lock_set(32'h2, 32'h0100_0000);
+    wait_status_renewal();
+    read_status(status);
+    if ((status & (OVERRUN | LOCK_LOST)) !== (OVERRUN | LOCK_LOST))
+      fail($sformatf("CLEAR_OVERRUN: STATUS reads %h after a set without CLEAR_OVERRUN, expected OVERRUN and LOCK_LOST", status));
+    write_lock_set(32'h6, 32'h0100_0000);
+    wait_status_renewal();
+    read_status(status);
+    if ((status & (OVERRUN | LOCK_LOST)) !== 32'h0)
+      fail($sformatf("CLEAR_OVERRUN: STATUS reads %h after a set with CLEAR_OVERRUN, expected both flags clear", status));
+
+    // A clearing set that lands in the cycle of the loss leaves the flag set,
+    // and one that lands a period later clears it. The flag set before the
+    // second loss stays set through the re-lock.
+    relock();
+    expect_lock_flags(1'b1, 1'b0, "same cycle");
+    clear_behind_loss(0, 1'b1, "same cycle");
+    relock();
+    expect_lock_flags(1'b1, 1'b1, "same cycle");
+    clear_behind_loss(1, 1'b0, "same cycle");
+
+    // LOCK_ENABLE cleared while locked
+    relock();
+    expect_lock_flags(1'b1, 1'b0, "LOCK_ENABLE");
+    write_lock_set(32'h0, 32'h0100_0000);
+    play_sync_to(next_decision(sync_period) + 2, 1'b0);
+    expect_lock_flags(1'b0, 1'b1, "LOCK_ENABLE");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection and watchdog
 
   initial forever begin
@@ -1913,6 +2167,10 @@
         $display("COVERS fabric_reset: R9, S1 and S2, hresetn alone in mid-traffic, in a wait state and during a transfer, both power-up orders");
         test_fabric_reset();
       end
+      "lock_lost": begin
+        $display("COVERS lock_lost: STATUS.LOCK_LOST: ID, loss in traffic, hresetn alone, core_rst_n alone, CLEAR_OVERRUN, same cycle, LOCK_ENABLE");
+        test_lock_lost();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tests/cases/echo_delays/actions.hex b/tests/cases/echo_delays/actions.hex
--- a/tests/cases/echo_delays/actions.hex
+++ b/tests/cases/echo_delays/actions.hex
@@ -33,7 +33,7 @@
 00000000 0 5cc 00028f5c  // preload COEF[115] in period 0
 00000000 0 5d0 fffccccd  // preload COEF[116] in period 0
 00000000 0 5d4 0003d70a  // preload COEF[117] in period 0
-00000000 3 000 ca5d0006  // read 000
+00000000 3 000 ca5d0106  // read 000
 00000640 3 500 fffe7dbf  // read COEF[64] in period 400
 00000640 3 540 ffff5c29  // read COEF[80] in period 400
 00000640 3 514 fffa6636  // read COEF[69] in period 400
