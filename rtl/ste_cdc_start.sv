// Start crossing from pclk to clk.
// A four-phase handshake carries one start request and the TILES shadow to the core. The core side
// first locks out configuration packets, checks the weights-valid flag and TILES one cycle later and
// answers on the acknowledge, so the pclk side learns whether the run started. A reset of either
// side withdraws the request, and the core side takes no request until it has seen it low once.

module ste_cdc_start (
  input  logic       pclk,
  input  logic       prst_n,
  input  logic       core_rst_n_p,
  input  logic       start_req,
  input  logic [7:0] start_tiles,
  output logic       start_idle,
  output logic       start_answer,
  output logic       start_accepted,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_rst_n_c,
  input  logic       test_mode,
  input  logic       weights_valid,
  output logic       run_start,
  output logic [7:0] run_tiles,
  output logic       start_lock
);

  // pclk side
  logic       request;
  logic       ack_sync;
  logic       acknowledge;
  logic [7:0] tiles_hold;
  logic       tiles_hold_clk;

  ste_sync #(.WIDTH(1)) u_sync_ack (
    .clk(pclk),
    .d  (acknowledge),
    .q  (ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n || !core_rst_n_p) begin
      request <= 1'b0;
    end else if (start_req) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // The shadow has no reset, because it is read only while the request is high.
  ste_clock_gate u_gate_tiles_hold (
    .clk      (pclk),
    .enable   (start_req),
    .reset    (1'b0),
    .test_mode(test_mode),
    .gated_clk(tiles_hold_clk)
  );

  always_ff @(posedge tiles_hold_clk) begin
    tiles_hold <= start_tiles;
  end

  assign start_idle = !request & !ack_sync;
  assign start_answer = request & ack_sync;

  // clk side
  logic req_sync;
  logic armed;
  logic core_rst;
  logic take;
  logic accept;
  logic run_tiles_clk;

  assign core_rst = !rst_n || !apb_rst_n_c;

  ste_sync #(.WIDTH(1)) u_sync_req (
    .clk(clk),
    .d  (request),
    .q  (req_sync)
  );

  assign take = start_lock & !acknowledge;
  assign accept = weights_valid & (tiles_hold != 8'd0);

  // After either reset the request may still be high from before it, so we wait for it to fall.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_lock <= 1'b0;
      acknowledge <= 1'b0;
      run_start <= 1'b0;
    end else begin
      run_start <= take & accept;
      if (armed & req_sync & !start_lock & !acknowledge) begin
        start_lock <= 1'b1;
      end else if (take) begin
        start_lock <= accept;
      end else if (acknowledge & !req_sync) begin
        start_lock <= 1'b0;
      end
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!req_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The answer has no reset. pclk may still see the acknowledge from before a core reset, and must
  // then read the answer that went with it.
  always_ff @(posedge clk) begin
    if (take) begin
      start_accepted <= accept;
    end
  end

  // TILES for the run
  ste_clock_gate u_gate_run_tiles (
    .clk      (clk),
    .enable   (take),
    .reset    (!rst_n),
    .test_mode(test_mode),
    .gated_clk(run_tiles_clk)
  );

  always_ff @(posedge run_tiles_clk) begin
    if (!rst_n) begin
      run_tiles <= 8'd0;
    end else begin
      run_tiles <= tiles_hold;
    end
  end

endmodule
