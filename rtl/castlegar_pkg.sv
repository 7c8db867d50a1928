// Shared types and sizes of Castlegar-DFE
package castlegar_pkg;

  // coefficient and sample formats
  localparam int SAMPLE_WIDTH = 10;
  localparam int COEF_WIDTH = 24;
  localparam int MULT_COEF_WIDTH = 14;
  localparam int TE_WIDTH = 12;

  // filter sizes
  localparam int FF_TAPS = 24;
  localparam int FF_MAIN_TAP = 8;
  localparam int FB_TAPS = 16;
  localparam int ECHO_WINDOWS = 4;
  localparam int TEMPLATE_LENGTH = 8;

  // Echo depth: 512 output samples, or 1024 in the long-reach macro. The
  // delay field holds the depth itself, so it is one bit wider than the
  // address.
`ifdef CASTLEGAR_LONG_REACH
  localparam int ECHO_DEPTH = 1024;
`else
  localparam int ECHO_DEPTH = 512;
`endif
  localparam int ECHO_ADDRESS_WIDTH = $clog2(ECHO_DEPTH);
  localparam int ECHO_DELAY_WIDTH = ECHO_ADDRESS_WIDTH + 1;

  // coefficient index map seen from the bus
  localparam int COEF_INDEX_WIDTH = 7;
  localparam int FB_INDEX_BASE = 32;
  localparam int ECHO_INDEX_BASE = 64;
  localparam int ECHO_INDEX_STRIDE = 16;

  // register set sent from the fabric to the core on each commit
  typedef struct packed {
    logic adapt_enable;
    logic lock_enable;
    logic clear_overrun;
    logic [2:0] slicer_shift;
    logic [4:0] centring_shift;
    logic [4:0] step_blind_ff;
    logic [4:0] step_blind_fb;
    logic [4:0] step_blind_echo;
    logic [4:0] step_dd_ff;
    logic [4:0] step_dd_fb;
    logic [4:0] step_dd_echo;
    logic [31:0] lock_enter;
    logic [31:0] lock_exit;
    logic [11:0] line_length;
    logic [11:0] sync_offset;
    logic [9:0] tip_level;
    logic [9:0] blank_level;
    logic [9:0] sync_threshold;
    logic [11:0] tip_start;
    logic [11:0] tip_end;
    logic [11:0] porch_start;
    logic [11:0] porch_end;
    logic [11:0] fall_start;
    logic [11:0] rise_start;
    logic [TEMPLATE_LENGTH-1:0][9:0] template_level;
    logic [ECHO_WINDOWS-1:0][ECHO_DELAY_WIDTH-1:0] echo_delay;
  } config_t;

  // Status sent from the core to the fabric. The loss-of-lock flag came with
  // revision 01 and stands first, so the older members keep their bit indices.
  typedef struct packed {
    logic lock_lost;
    logic locked;
    logic overrun;
    logic [31:0] line_error;
    logic [31:0] config_landed;
    logic [31:0] coef_landed;
  } status_t;

endpackage
