// AHB-Lite register file of the fabric side. Every answer is decided one cycle
// ahead from the address phase and the state of the handshakes, and held in a
// register. Register accesses take no wait states, except a configuration write
// or commit that meets an unacknowledged transfer and any access before the
// defaults are loaded after reset. A coefficient access waits for the
// coefficient handshake. While the bus reset is low the slave answers OKAY with
// hreadyout high.

module ahb_registers
  import castlegar_pkg::*;
#(
  parameter int ECHO_TAPS = 6
) (
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic test_enable,
  input  logic scan_mode,

  // AHB-Lite slave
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

  // configuration set
  output config_t fabric_config,
  input  config_t config_defaults,
  input  logic defaults_load,
  input  logic defaults_loaded,
  output logic config_commit,
  input  logic config_hold_next,
  input  logic config_busy,
  input  logic config_differs,
  input  logic fabric_config_needed,
  input  logic fabric_core_ready,

  // coefficient access
  output logic coef_start,
  output logic coef_start_write,
  output logic [COEF_INDEX_WIDTH-1:0] coef_start_index,
  output logic [COEF_WIDTH-1:0] coef_start_wdata,
  input  logic coef_idle,
  input  logic coef_finish,
  input  logic coef_fail,
  input  logic [COEF_WIDTH-1:0] coef_response,

  // copies of the core status
  input  status_t fabric_status
);

  // word addresses
  localparam logic [6:0] WORD_ID = 7'd0;
  localparam logic [6:0] WORD_CONTROL = 7'd1;
  localparam logic [6:0] WORD_STEP_BLIND = 7'd2;
  localparam logic [6:0] WORD_STEP_DD = 7'd3;
  localparam logic [6:0] WORD_LOCK_ENTER = 7'd4;
  localparam logic [6:0] WORD_LOCK_EXIT = 7'd5;
  localparam logic [6:0] WORD_LINE = 7'd6;
  localparam logic [6:0] WORD_LEVELS = 7'd7;
  localparam logic [6:0] WORD_SYNC_THRESHOLD = 7'd8;
  localparam logic [6:0] WORD_TIP_REGION = 7'd9;
  localparam logic [6:0] WORD_PORCH_REGION = 7'd10;
  localparam logic [6:0] WORD_EDGES = 7'd11;
  localparam logic [6:0] WORD_TEMPLATE01 = 7'd12;
  localparam logic [6:0] WORD_TEMPLATE23 = 7'd13;
  localparam logic [6:0] WORD_TEMPLATE45 = 7'd14;
  localparam logic [6:0] WORD_TEMPLATE67 = 7'd15;
  localparam logic [6:0] WORD_ECHO_DELAY0 = 7'd16;
  localparam logic [6:0] WORD_ECHO_DELAY1 = 7'd17;
  localparam logic [6:0] WORD_ECHO_DELAY2 = 7'd18;
  localparam logic [6:0] WORD_ECHO_DELAY3 = 7'd19;
  localparam logic [6:0] WORD_COMMIT = 7'd24;
  localparam logic [6:0] WORD_STATUS = 7'd25;
  localparam logic [6:0] WORD_LINE_ERROR = 7'd26;
  localparam logic [6:0] WORD_CONFIG_LANDED = 7'd27;
  localparam logic [6:0] WORD_COEF_LANDED = 7'd28;

  localparam logic [7:0] REVISION = 8'h01;
  // The top half tells the macro, and so the range of the echo delays
`ifdef CASTLEGAR_LONG_REACH
  localparam logic [15:0] PART = 16'hCA5E;
`else
  localparam logic [15:0] PART = 16'hCA5D;
`endif
  localparam logic [31:0] ID_VALUE = {PART, REVISION, 8'(ECHO_TAPS)};

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_REGISTER,
    PHASE_COEF,
    PHASE_ERROR
  } phase_t;

  function automatic logic listed_register(logic [6:0] word);
    return (word <= WORD_ECHO_DELAY3) | ((word >= WORD_COMMIT) & (word <= WORD_COEF_LANDED));
  endfunction

  function automatic logic configuration_word(logic [6:0] word);
    return ((word >= WORD_CONTROL) & (word <= WORD_ECHO_DELAY3)) | (word == WORD_COMMIT);
  endfunction

  // 0 .. 23, 32 .. 47, and 64 + 16w + k with k below ECHO_TAPS
  function automatic logic listed_coefficient(logic [6:0] index);
    logic feedforward;
    logic feedback;
    logic echo;
    feedforward = index < 7'(FF_TAPS);
    feedback = (index >= 7'(FB_INDEX_BASE)) & (index < 7'(FB_INDEX_BASE + FB_TAPS));
    echo = index[6] & (index[3:0] < 4'(ECHO_TAPS));
    return feedforward | feedback | echo;
  endfunction

  function automatic logic [ECHO_DELAY_WIDTH-1:0] clamp_delay(logic [31:0] value);
    logic [ECHO_DELAY_WIDTH-1:0] clamped;
    if (value < 32'd16) begin
      clamped = ECHO_DELAY_WIDTH'(16);
    end else if (value > 32'(ECHO_DEPTH)) begin
      clamped = ECHO_DELAY_WIDTH'(ECHO_DEPTH);
    end else begin
      clamped = value[ECHO_DELAY_WIDTH-1:0];
    end
    return clamped;
  endfunction

  // Read value of a word. The configuration comes in as its next state, so
  // a read right behind a write to the same register returns the new value.
  function automatic logic [31:0] read_word(
    logic [6:0] word,
    config_t set,
    logic [3:0] handshake_flags,
    status_t status
  );
    logic [31:0] value;
    value = '0;
    case (word)
      WORD_ID: value = ID_VALUE;
      WORD_CONTROL: begin
        value[0] = set.adapt_enable;
        value[1] = set.lock_enable;
        value[2] = set.clear_overrun;
        value[6:4] = set.slicer_shift;
        value[12:8] = set.centring_shift;
      end
      WORD_STEP_BLIND: begin
        value[4:0] = set.step_blind_ff;
        value[12:8] = set.step_blind_fb;
        value[20:16] = set.step_blind_echo;
      end
      WORD_STEP_DD: begin
        value[4:0] = set.step_dd_ff;
        value[12:8] = set.step_dd_fb;
        value[20:16] = set.step_dd_echo;
      end
      WORD_LOCK_ENTER: value = set.lock_enter;
      WORD_LOCK_EXIT: value = set.lock_exit;
      WORD_LINE: begin
        value[11:0] = set.line_length;
        value[27:16] = set.sync_offset;
      end
      WORD_LEVELS: begin
        value[9:0] = set.tip_level;
        value[25:16] = set.blank_level;
      end
      WORD_SYNC_THRESHOLD: value[9:0] = set.sync_threshold;
      WORD_TIP_REGION: begin
        value[11:0] = set.tip_start;
        value[27:16] = set.tip_end;
      end
      WORD_PORCH_REGION: begin
        value[11:0] = set.porch_start;
        value[27:16] = set.porch_end;
      end
      WORD_EDGES: begin
        value[11:0] = set.fall_start;
        value[27:16] = set.rise_start;
      end
      WORD_TEMPLATE01: begin
        value[9:0] = set.template_level[0];
        value[25:16] = set.template_level[1];
      end
      WORD_TEMPLATE23: begin
        value[9:0] = set.template_level[2];
        value[25:16] = set.template_level[3];
      end
      WORD_TEMPLATE45: begin
        value[9:0] = set.template_level[4];
        value[25:16] = set.template_level[5];
      end
      WORD_TEMPLATE67: begin
        value[9:0] = set.template_level[6];
        value[25:16] = set.template_level[7];
      end
      WORD_ECHO_DELAY0: value[ECHO_DELAY_WIDTH-1:0] = set.echo_delay[0];
      WORD_ECHO_DELAY1: value[ECHO_DELAY_WIDTH-1:0] = set.echo_delay[1];
      WORD_ECHO_DELAY2: value[ECHO_DELAY_WIDTH-1:0] = set.echo_delay[2];
      WORD_ECHO_DELAY3: value[ECHO_DELAY_WIDTH-1:0] = set.echo_delay[3];
      WORD_STATUS: value[6:0] = {status.lock_lost, status.overrun, status.locked, handshake_flags};
      WORD_LINE_ERROR: value = status.line_error;
      WORD_CONFIG_LANDED: value = status.config_landed;
      WORD_COEF_LANDED: value = status.coef_landed;
      default: value = '0;
    endcase
    return value;
  endfunction

  // address phase

  logic accept;
  logic [6:0] address_word;
  logic address_coefficient;
  logic address_register;
  logic address_error;

  assign accept = hsel & hready & htrans[1];
  assign address_word = haddr[8:2];
  assign address_coefficient = haddr[11:9] == 3'b010;
  assign address_register = haddr[11:9] == 3'b000;
  assign address_error = (hsize != 3'd2)
                       | (haddr[1:0] != 2'd0)
                       | ~((address_register & listed_register(address_word))
                           | (address_coefficient & listed_coefficient(address_word)));

  // data phase

  phase_t phase;
  phase_t phase_next;
  logic access_write;
  logic access_write_next;
  logic [6:0] access_word;
  logic [6:0] access_word_next;
  logic coef_started;
  logic hreadyout_held;
  logic hresp_held;
  logic completing;
  logic register_write;
  logic loaded_next;
  logic hreadyout_next;
  logic [3:0] handshake_flags;
  logic write_hit;
  logic read_load;
  logic [31:0] read_value;
  config_t written_config;

  assign completing = (phase != PHASE_IDLE) & hreadyout_held;
  assign register_write = fabric_reset_n & (phase == PHASE_REGISTER) & hreadyout_held & access_write;
  assign config_commit = register_write & (access_word == WORD_COMMIT);
  assign loaded_next = defaults_loaded | defaults_load;

  always_comb begin
    phase_next = phase;
    access_write_next = access_write;
    access_word_next = access_word;
    if (accept) begin
      access_write_next = hwrite;
      access_word_next = address_word;
      if (address_error) begin
        phase_next = PHASE_ERROR;
      end else if (address_coefficient) begin
        phase_next = PHASE_COEF;
      end else begin
        phase_next = PHASE_REGISTER;
      end
    end else if (completing) begin
      phase_next = PHASE_IDLE;
    end else if ((phase == PHASE_COEF) & coef_finish & coef_fail) begin
      phase_next = PHASE_ERROR;
    end
  end

  // Wait states. A configuration write completes only in a cycle in which the
  // request is low, so the core never captures a register that is changing.
  // The second ERROR cycle follows a first one that was shown, which an access
  // held through the end of the bus reset has not had.
  always_comb begin
    case (phase_next)
      PHASE_REGISTER: begin
        hreadyout_next = loaded_next
                       & ~(access_write_next & configuration_word(access_word_next) & config_hold_next);
      end
      PHASE_COEF: begin
        hreadyout_next = ~accept & coef_finish & ~coef_fail;
      end
      PHASE_ERROR: begin
        hreadyout_next = (phase == PHASE_ERROR) & hresp_held & ~hreadyout_held;
      end
      default: begin
        hreadyout_next = 1'b1;
      end
    endcase
  end

  // A commit in its last cycle already counts as busy, so that a status read
  // right behind it never sees an idle transfer.
  assign handshake_flags = {
    fabric_config_needed,
    config_differs,
    config_busy | config_commit,
    fabric_core_ready
  };

  // A read right behind a write to the same register returns the new value,
  // so the word that the bus writes in this cycle bypasses its register.
  assign write_hit = register_write & (access_word == access_word_next);

  always_comb begin
    read_load = 1'b0;
    read_value = '0;
    if ((phase_next == PHASE_REGISTER) & hreadyout_next & ~access_write_next) begin
      read_load = 1'b1;
      if (defaults_load) begin
        read_value = read_word(access_word_next, config_defaults, handshake_flags, fabric_status);
      end else if (write_hit) begin
        read_value = read_word(access_word_next, written_config, handshake_flags, fabric_status);
      end else begin
        read_value = read_word(access_word_next, fabric_config, handshake_flags, fabric_status);
      end
    end else if ((phase_next == PHASE_COEF) & hreadyout_next) begin
      read_load = 1'b1;
      read_value = {{(32 - COEF_WIDTH){coef_response[COEF_WIDTH-1]}}, coef_response};
    end
  end

  // Bus reset. The bus registers take the synchronized reset synchronously.
  // It rises just after the second edge that follows the release of hresetn,
  // but a master may present an access in the cycle after the release, so the
  // slave takes it on the first edge already. Such an access is held with
  // wait states through the second edge, where it stands as one taken there.
  // Only the synchronizer knows whether hresetn is still low, so an access
  // taken in reset waits one cycle and is then answered OKAY and dropped.
  //
  // The flag of an access taken in reset holds off the forced OKAY. The
  // synchronized reset clears it at once when it rises, because an access
  // taken on the second edge is already a normal one, and hresetn asserted
  // again in the cycle after it must force OKAY at once. Its D is low while
  // the clear is active, so the clear releases without a capture. Scan mode
  // takes the clear away and leaves a plain scan flop.
  logic reset_access;
  logic access_clear;

  assign access_clear = fabric_reset_n & ~scan_mode;

  always_ff @(posedge hclk or posedge access_clear) begin
    if (access_clear) begin
      reset_access <= 1'b0;
    end else begin
      reset_access <= ~fabric_reset_n & ~reset_access & accept;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset_n) begin
      phase <= phase_next;
      access_write <= access_write_next;
      access_word <= access_word_next;
      hreadyout_held <= hreadyout_next;
      hresp_held <= phase_next == PHASE_ERROR;
    end else if (reset_access) begin
      hreadyout_held <= 1'b0;
      hresp_held <= 1'b0;
    end else if (accept) begin
      phase <= phase_next;
      access_write <= access_write_next;
      access_word <= access_word_next;
      hreadyout_held <= 1'b0;
      hresp_held <= 1'b0;
    end else begin
      phase <= PHASE_IDLE;
      access_write <= 1'b0;
      access_word <= '0;
      hreadyout_held <= 1'b1;
      hresp_held <= 1'b0;
    end

    if (fabric_reset_n) begin
      coef_started <= (phase_next == PHASE_COEF) & ~accept & (coef_started | coef_start);
    end else begin
      coef_started <= 1'b0;
    end
  end

  // Read data, held. The bus reset clears it synchronously, so the gate opens
  // for the reset as well as for a load.
  logic read_clk;

  clock_gate u_read_gate (
    .clk(hclk),
    .enable(read_load | ~fabric_reset_n),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= fabric_reset_n ? read_value : '0;
  end

  // The synchronized reset forces OKAY with hreadyout high as soon as it is
  // asserted, also in a wait state, so these two ports pass one gate after
  // their registers. The access taken on the first edge after the release
  // holds the force off for one cycle.
  assign hreadyout = hreadyout_held | (~fabric_reset_n & ~reset_access);
  assign hresp = hresp_held & fabric_reset_n;

  // coefficients

  assign coef_start = (phase == PHASE_COEF) & ~coef_started & coef_idle & defaults_loaded;
  assign coef_start_write = access_write;
  assign coef_start_index = access_word;
  assign coef_start_wdata = hwdata[COEF_WIDTH-1:0];

  // configuration set

  // Each register as a bus write sets it
  always_comb begin
    written_config.adapt_enable = hwdata[0];
    written_config.lock_enable = hwdata[1];
    written_config.clear_overrun = hwdata[2];
    written_config.slicer_shift = hwdata[6:4];
    written_config.centring_shift = hwdata[12:8];
    written_config.step_blind_ff = hwdata[4:0];
    written_config.step_blind_fb = hwdata[12:8];
    written_config.step_blind_echo = hwdata[20:16];
    written_config.step_dd_ff = hwdata[4:0];
    written_config.step_dd_fb = hwdata[12:8];
    written_config.step_dd_echo = hwdata[20:16];
    written_config.lock_enter = hwdata;
    written_config.lock_exit = hwdata;
    written_config.line_length = hwdata[11:0];
    written_config.sync_offset = hwdata[27:16];
    written_config.tip_level = hwdata[9:0];
    written_config.blank_level = hwdata[25:16];
    written_config.sync_threshold = hwdata[9:0];
    written_config.tip_start = hwdata[11:0];
    written_config.tip_end = hwdata[27:16];
    written_config.porch_start = hwdata[11:0];
    written_config.porch_end = hwdata[27:16];
    written_config.fall_start = hwdata[11:0];
    written_config.rise_start = hwdata[27:16];
    for (int level = 0; level < TEMPLATE_LENGTH; level = level + 2) begin
      written_config.template_level[level] = hwdata[9:0];
      written_config.template_level[level + 1] = hwdata[25:16];
    end
    for (int window = 0; window < ECHO_WINDOWS; window++) begin
      written_config.echo_delay[window] = clamp_delay(hwdata);
    end
  end

  // The defaults or the bus value, into the registers that load
  config_t load_config;

  assign load_config = defaults_load ? config_defaults : written_config;

  // Held data of the configuration handshake: no reset, so that hresetn in the
  // middle of a transfer leaves the set that the core may be capturing intact.
  // One clock gate for each bus register, opened by its write or by the
  // defaults load.
  localparam int CONFIG_WORDS = WORD_ECHO_DELAY3 - WORD_CONTROL + 1;

  logic [CONFIG_WORDS-1:0] word_load;
  logic [CONFIG_WORDS-1:0] word_clk;

  for (genvar word = 0; word < CONFIG_WORDS; word++) begin : g_word
    assign word_load[word] = defaults_load | (register_write & (access_word == WORD_CONTROL + 7'(word)));

    clock_gate u_word_gate (
      .clk(hclk),
      .enable(word_load[word]),
      .test_enable(test_enable),
      .gated_clk(word_clk[word])
    );
  end

  always_ff @(posedge word_clk[WORD_CONTROL - WORD_CONTROL]) begin
    fabric_config.adapt_enable <= load_config.adapt_enable;
    fabric_config.lock_enable <= load_config.lock_enable;
    fabric_config.clear_overrun <= load_config.clear_overrun;
    fabric_config.slicer_shift <= load_config.slicer_shift;
    fabric_config.centring_shift <= load_config.centring_shift;
  end

  always_ff @(posedge word_clk[WORD_STEP_BLIND - WORD_CONTROL]) begin
    fabric_config.step_blind_ff <= load_config.step_blind_ff;
    fabric_config.step_blind_fb <= load_config.step_blind_fb;
    fabric_config.step_blind_echo <= load_config.step_blind_echo;
  end

  always_ff @(posedge word_clk[WORD_STEP_DD - WORD_CONTROL]) begin
    fabric_config.step_dd_ff <= load_config.step_dd_ff;
    fabric_config.step_dd_fb <= load_config.step_dd_fb;
    fabric_config.step_dd_echo <= load_config.step_dd_echo;
  end

  always_ff @(posedge word_clk[WORD_LOCK_ENTER - WORD_CONTROL]) begin
    fabric_config.lock_enter <= load_config.lock_enter;
  end

  always_ff @(posedge word_clk[WORD_LOCK_EXIT - WORD_CONTROL]) begin
    fabric_config.lock_exit <= load_config.lock_exit;
  end

  always_ff @(posedge word_clk[WORD_LINE - WORD_CONTROL]) begin
    fabric_config.line_length <= load_config.line_length;
    fabric_config.sync_offset <= load_config.sync_offset;
  end

  always_ff @(posedge word_clk[WORD_LEVELS - WORD_CONTROL]) begin
    fabric_config.tip_level <= load_config.tip_level;
    fabric_config.blank_level <= load_config.blank_level;
  end

  always_ff @(posedge word_clk[WORD_SYNC_THRESHOLD - WORD_CONTROL]) begin
    fabric_config.sync_threshold <= load_config.sync_threshold;
  end

  always_ff @(posedge word_clk[WORD_TIP_REGION - WORD_CONTROL]) begin
    fabric_config.tip_start <= load_config.tip_start;
    fabric_config.tip_end <= load_config.tip_end;
  end

  always_ff @(posedge word_clk[WORD_PORCH_REGION - WORD_CONTROL]) begin
    fabric_config.porch_start <= load_config.porch_start;
    fabric_config.porch_end <= load_config.porch_end;
  end

  always_ff @(posedge word_clk[WORD_EDGES - WORD_CONTROL]) begin
    fabric_config.fall_start <= load_config.fall_start;
    fabric_config.rise_start <= load_config.rise_start;
  end

  for (genvar pair = 0; pair < TEMPLATE_LENGTH / 2; pair++) begin : g_template
    always_ff @(posedge word_clk[WORD_TEMPLATE01 - WORD_CONTROL + pair]) begin
      fabric_config.template_level[2 * pair] <= load_config.template_level[2 * pair];
      fabric_config.template_level[2 * pair + 1] <= load_config.template_level[2 * pair + 1];
    end
  end

  for (genvar window = 0; window < ECHO_WINDOWS; window++) begin : g_echo_delay
    always_ff @(posedge word_clk[WORD_ECHO_DELAY0 - WORD_CONTROL + window]) begin
      fabric_config.echo_delay[window] <= load_config.echo_delay[window];
    end
  end

  // bus rules
  error_takes_two_cycles: assert property (
    @(posedge hclk) disable iff (!fabric_reset_n)
    hresp & ~hreadyout |=> hresp & hreadyout
  );

endmodule
