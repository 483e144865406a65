// Four-state reset check of ste_engine
`timescale 1ns / 1ps

module fourstate_engine_tb;

  import ste_pkg::*;

  localparam realtime CLK_HALF = 0.5;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PHASE = 2.3;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime CHECK_START = RESET_LENGTH + 30.0;
  localparam realtime RUN_END = 400.0;
  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h01, 8'(CIN_PER_TILE)};

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [3:0]   s_axis_tuser;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tready;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  ste_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // stimulus
  // Payload inputs stay unknown whenever their valid or select is low, so that any path from
  // them into a control output shows up.
  string label;
  bit    id_read_done;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "rtl";
    end
    id_read_done = 1'b0;

    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    s_axis_tdata = 'x;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 'x;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    // Functional mode: with scan_en at 0 no register takes a scan input (the constraints' false
    // path from scan_in in func mode), so unknown scan inputs must leave every output known.
    scan_in = 'x;

    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;

    // ID read, setup and access phase
    #(CHECK_START + 20.0 - $realtime);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    apb_pstrb = 4'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_HALF / 2);
    check_id();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pstrb = 'x;

    #(RUN_END - $realtime);
    finish_run();
  end

  // unknown-value monitors
  int samples;
  int unknowns;

  task automatic report(input string text);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%t %s", $realtime, text);
    end
  endtask

  initial begin
    samples = 0;
    unknowns = 0;
  end

  always @(negedge clk) begin
    if ($realtime >= CHECK_START) begin
      samples++;
      if ($isunknown(s_axis_tready)) report($sformatf("s_axis_tready is unknown (%b)", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report($sformatf("m_axis_tvalid is unknown (%b)", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report($sformatf("m_axis_tlast is unknown (%b)", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report($sformatf("m_axis_tuser is unknown (%b)", m_axis_tuser));
      if ($isunknown(scan_out)) report($sformatf("scan_out is unknown (%b)", scan_out));
    end
  end

  always @(negedge pclk) begin
    if ($realtime >= CHECK_START) begin
      samples++;
      if ($isunknown(apb_pready)) report($sformatf("apb_pready is unknown (%b)", apb_pready));
      if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr is unknown (%b)", apb_pslverr));
      if ($isunknown(apb_irq)) report($sformatf("apb_irq is unknown (%b)", apb_irq));
    end
  end

  // ID register
  // The read data is registered at the edge that ends the setup phase, so it is sampled in the
  // middle of the access phase.
  task automatic check_id();
    id_read_done = 1'b1;
    if ($isunknown(apb_prdata)) begin
      report($sformatf("apb_prdata is unknown in the ID read (%h)", apb_prdata));
    end else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0 || apb_pready !== 1'b1) begin
      report($sformatf("ID read gave prdata %h pslverr %b pready %b, expected %h 0 1",
                       apb_prdata, apb_pslverr, apb_pready, ID_VALUE));
    end
  endtask

  task automatic finish_run();
    if (unknowns == 0 && id_read_done && samples > 0) begin
      $display("fourstate engine %s: PASS (%0d samples after reset, ID %h)", label, samples, apb_prdata);
      $finish;
    end else begin
      $display("fourstate engine %s: FAIL (%0d unknown or wrong values in %0d samples)", label, unknowns, samples);
      $fatal(1, "fourstate engine %s failed", label);
    end
  endtask

endmodule
