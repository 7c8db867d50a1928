// Carries one coefficient preload or readback from the AHB slave to the
// coefficient banks over a four-phase handshake. The fabric holds the index,
// the write flag and the data while its request is high, and the core captures
// them, serves the access through the datapath, holds the answer and
// acknowledges. The fabric ends the access with ERROR when the core is not ready.

module coefficient_access
  import castlegar_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic test_enable,

  // fabric side
  input  logic fabric_core_ready,
  input  logic coef_start,
  input  logic coef_start_write,
  input  logic [COEF_INDEX_WIDTH-1:0] coef_start_index,
  input  logic [COEF_WIDTH-1:0] coef_start_wdata,
  output logic coef_idle,
  output logic coef_finish,
  output logic coef_fail,
  output logic [COEF_WIDTH-1:0] coef_response,

  // core side
  input  logic core_ready,
  output logic core_coef_idle,
  output logic coef_request,
  output logic coef_write,
  output logic [COEF_INDEX_WIDTH-1:0] coef_index,
  output logic [COEF_WIDTH-1:0] coef_wdata,
  input  logic coef_done,
  input  logic [COEF_WIDTH-1:0] coef_rdata,
  input  logic coef_error
);

  logic fabric_request;
  logic core_acknowledge;

  // request data, held by the fabric
  logic held_write;
  logic [COEF_INDEX_WIDTH-1:0] held_index;
  logic [COEF_WIDTH-1:0] held_wdata;

  // answer, held by the core
  logic held_error;
  logic [COEF_WIDTH-1:0] held_rdata;

  // fabric side

  logic acknowledge_sync;
  logic answered;
  logic abandon;
  logic response_error;
  logic aborted;

  sync_cell u_acknowledge_sync (
    .clk(hclk),
    .reset_n(fabric_reset_n),
    .d(core_acknowledge),
    .q(acknowledge_sync)
  );

  assign coef_idle = ~fabric_request & ~acknowledge_sync;
  assign answered = fabric_request & acknowledge_sync;
  assign abandon = (fabric_request & ~acknowledge_sync & ~fabric_core_ready)
                 | (coef_start & ~fabric_core_ready);

  logic request_clk;

  clock_gate u_request_gate (
    .clk(hclk),
    .enable(coef_start),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_write <= coef_start_write;
    held_index <= coef_start_index;
    held_wdata <= coef_start_wdata;
  end

  always_ff @(posedge hclk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      fabric_request <= 1'b0;
      coef_finish <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (coef_start) begin
        fabric_request <= fabric_core_ready;
      end else if (answered | abandon) begin
        fabric_request <= 1'b0;
      end

      coef_finish <= answered | abandon;

      if (answered) begin
        aborted <= 1'b0;
      end else if (abandon) begin
        aborted <= 1'b1;
      end

    end
  end

  // response, held for the bus
  logic response_clk;

  clock_gate u_response_gate (
    .clk(hclk),
    .enable(answered),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      response_error <= 1'b0;
      coef_response <= '0;
    end else begin
      response_error <= held_error;
      coef_response <= held_rdata;
    end
  end

  assign coef_fail = aborted | response_error;

  // core side

  logic request_sync;
  logic take;
  logic served;
  logic answer;
  logic abandoned;

  sync_cell u_request_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .d(fabric_request),
    .q(request_sync)
  );

  assign core_coef_idle = ~request_sync;
  assign take = core_ready & request_sync & ~core_acknowledge & ~coef_request;
  assign served = coef_request & coef_done;
  assign answer = served & request_sync & ~abandoned;

  // A request that falls while the datapath serves it was dropped by hresetn.
  // Its answer is thrown away, because the next request may already be up by
  // the time the datapath is done. The fabric holds its request low for ten
  // hclk cycles or more after hresetn, so the drop is always seen here.
  logic take_clk;
  logic answer_clk;

  clock_gate u_take_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  clock_gate u_answer_gate (
    .clk(core_clk),
    .enable(answer),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge take_clk) begin
    coef_write <= held_write;
    coef_index <= held_index;
    coef_wdata <= held_wdata;
  end

  always_ff @(posedge answer_clk) begin
    held_error <= coef_error;
    held_rdata <= coef_rdata;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_request <= 1'b0;
      core_acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (take) begin
        coef_request <= 1'b1;
      end else if (served) begin
        coef_request <= 1'b0;
      end

      if (take) begin
        abandoned <= 1'b0;
      end else if (coef_request & ~request_sync) begin
        abandoned <= 1'b1;
      end

      if (answer) begin
        core_acknowledge <= 1'b1;
      end else if (~request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // handshake rules
  request_data_held: assert property (
    @(posedge hclk) disable iff (!fabric_reset_n)
    fabric_request |=> $stable({held_write, held_index, held_wdata})
  );

  answer_held: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    core_acknowledge |=> $stable({held_error, held_rdata})
  );

  datapath_request_held: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    coef_request & ~coef_done |=> coef_request
  );

endmodule
