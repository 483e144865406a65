// Four-state reset check of ste_tile
`timescale 1ns / 1ps

module fourstate_tile_tb;

  import ste_pkg::*;

  localparam int N = CIN_PER_TILE;
  localparam realtime CLK_HALF = 0.5;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime CHECK_START = RESET_LENGTH + 5.0;
  localparam realtime RUN_END = 200.0;

  logic              clk;
  logic              rst_n;
  logic              bc_valid;
  logic [8*N-1:0]    bc_data;
  logic [4:0]        bc_ctrl;
  logic [32*N-1:0]   wt_data;
  logic              wt_load;
  logic              wt_param;
  logic              ga_req;
  logic [4:0]        ga_sel;
  logic [31:0]       ga_data;
  logic              ga_valid;
  logic              scan_en;
  logic              test_mode;
  logic [3:0]        scan_in;
  logic [3:0]        scan_out;

  ste_tile u_tile (
    .clk      (clk),
    .rst_n    (rst_n),
    .bc_valid (bc_valid),
    .bc_data  (bc_data),
    .bc_ctrl  (bc_ctrl),
    .wt_data  (wt_data),
    .wt_load  (wt_load),
    .wt_param (wt_param),
    .ga_req   (ga_req),
    .ga_sel   (ga_sel),
    .ga_data  (ga_data),
    .ga_valid (ga_valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // stimulus
  // Beat, weight and gather payloads stay unknown while their valid, load or request is low.
  string label;
  int    gathers;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "rtl";
    end
    gathers = 0;

    rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_data = 'x;
    bc_ctrl = 'x;
    wt_data = 'x;
    wt_load = 1'b0;
    wt_param = 1'bx;
    ga_req = 1'b0;
    ga_sel = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    #(RESET_LENGTH);
    rst_n = 1'b1;

    // one gather of a buffer that was never written
    #(CHECK_START + 20.0 - $realtime);
    @(negedge clk);
    ga_req = 1'b1;
    ga_sel = 5'd3;
    @(negedge clk);
    ga_req = 1'b0;
    ga_sel = 'x;

    #(RUN_END - $realtime);
    finish_run();
  end

  // unknown-value monitor
  // ga_data carries the never-written buffer in the cycle of the gather answer, so it is only
  // required to be known, and zero, while ga_valid is low.
  int samples;
  int unknowns;

  initial begin
    samples = 0;
    unknowns = 0;
  end

  task automatic report(input string text);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%t %s", $realtime, text);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= CHECK_START) begin
      samples++;
      if ($isunknown(ga_valid)) begin
        report($sformatf("ga_valid is unknown (%b)", ga_valid));
      end else if (ga_valid) begin
        gathers++;
      end else if (ga_data !== 32'd0) begin
        report($sformatf("ga_data is %h while ga_valid is low", ga_data));
      end
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out is unknown (%b)", scan_out));
      end
    end
  end

  task automatic finish_run();
    if (unknowns == 0 && gathers == 1 && samples > 0) begin
      $display("fourstate tile %s: PASS (%0d samples after reset, %0d gather answer)", label, samples, gathers);
      $finish;
    end else begin
      $display("fourstate tile %s: FAIL (%0d unknown or wrong values in %0d samples, %0d gather answers, expected 1)",
               label, unknowns, samples, gathers);
      $fatal(1, "fourstate tile %s failed", label);
    end
  endtask

endmodule
