// Status crossing from clk to pclk.
// Error pulses and the done of a run collect in sticky clk registers. While the handshake is idle
// as seen from clk, they move into a payload register and a four-phase request carries it to pclk,
// which takes the whole payload in one edge. The payload has no reset and is loaded only while the
// handshake is idle, so a core reset in mid-transfer can drop a status but never deliver half of one.

module ste_cdc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n_c,
  input  logic        test_mode,
  input  logic [5:0]  stream_err,
  input  logic        run_done,
  input  logic [31:0] run_cycles,
  input  logic        layer_busy,

  input  logic        pclk,
  input  logic        prst_n,
  output logic        status_valid,
  output logic [5:0]  status_err,
  output logic        status_done,
  output logic [31:0] status_cycles,
  output logic        core_busy
);

  // clk side
  logic        clear;
  logic        request;
  logic        ack_sync;
  logic [5:0]  pending_err;
  logic        pending_done;
  logic [31:0] pending_cycles;
  logic        load;
  logic        busy_level;
  logic        acknowledge;

  assign clear = !rst_n || !apb_rst_n_c;

  ste_sync #(.WIDTH(1)) u_sync_ack (
    .clk(clk),
    .d  (acknowledge),
    .q  (ack_sync)
  );

  assign load = !request & !ack_sync & ((|pending_err) | pending_done);

  // Sticky events
  always_ff @(posedge clk) begin
    if (clear) begin
      pending_err <= 6'd0;
      pending_done <= 1'b0;
    end else begin
      pending_err <= (load ? 6'd0 : pending_err) | stream_err;
      pending_done <= (pending_done & !load) | run_done;
    end
  end

  logic pending_cycles_clk;

  ste_clock_gate u_gate_pending_cycles (
    .clk      (clk),
    .enable   (run_done),
    .reset    (1'b0),
    .test_mode(test_mode),
    .gated_clk(pending_cycles_clk)
  );

  always_ff @(posedge pending_cycles_clk) begin
    pending_cycles <= run_cycles;
  end

  // Payload
  // The gate is not forced open by the reset, because a core reset must leave the payload as it is
  // while pclk may still be taking it.
  logic payload_clk;

  ste_clock_gate u_gate_payload (
    .clk      (clk),
    .enable   (load),
    .reset    (1'b0),
    .test_mode(test_mode),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    status_err <= pending_err;
    status_done <= pending_done;
    status_cycles <= pending_cycles;
  end

  // Request
  always_ff @(posedge clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // Busy level, held until the done has reached pclk
  // Only the core reset clears it, because it describes the core, whose layer goes on through an
  // APB reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_level <= 1'b0;
    end else begin
      busy_level <= layer_busy | pending_done | (request & status_done);
    end
  end

  // pclk side
  logic req_sync;

  ste_sync #(.WIDTH(1)) u_sync_req (
    .clk(pclk),
    .d  (request),
    .q  (req_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= req_sync;
    end
  end

  assign status_valid = req_sync & !acknowledge & prst_n;

  ste_sync #(.WIDTH(1)) u_sync_busy (
    .clk(pclk),
    .d  (busy_level),
    .q  (core_busy)
  );

endmodule
