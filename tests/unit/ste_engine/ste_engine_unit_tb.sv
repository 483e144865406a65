// Unit bench of ste_engine: one weight set, one or more layer-tiles, every output beat checked

`timescale 1ps / 1ps

module ste_engine_unit_tb;

  localparam int MAX_IN = 40000;
  localparam int MAX_OUT = 20000;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #500 clk = ~clk;
  always #5000 pclk = ~pclk;

  // design
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [3:0]   s_axis_tuser = '0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b1;
  logic [16:0]  scan_out;

  ste_engine dut (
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // vectors
  logic [135:0] in_beats [MAX_IN];
  logic [131:0] out_beats [MAX_OUT];
  logic [31:0]  info [5];
  string        case_dir;
  int           stall_percent;
  int           passed;
  int           failed;

  // APB
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    #100;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pwrite = 1'b1;
    apb_pstrb = 4'hf;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge pclk);
    #100;
    apb_paddr = addr;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    data = apb_prdata;
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // input stream
  // Inputs change 100 ps after the edge, away from the gated clocks of the design.
  task automatic send_beats(input int first, input int last);
    for (int k = first; k < last; k++) begin
      s_axis_tdata = in_beats[k][127:0];
      s_axis_tuser = in_beats[k][131:128];
      s_axis_tlast = in_beats[k][132];
      s_axis_tvalid = 1'b1;
      do @(posedge clk); while (!s_axis_tready);
      #100;
    end
    s_axis_tvalid = 1'b0;
  endtask

  // output check
  int  beats_seen;
  time first_beat_time;
  time last_beat_time;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (beats_seen >= int'(info[1])) begin
        failed++;
        $display("extra output beat %0d", beats_seen);
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_beats[beats_seen][130:0]) begin
        failed++;
        if (failed <= 8) begin
          $display("beat %0d (block %0d pixel %0d quarter %0d): got %0b %0b %h expected %h", beats_seen,
                   beats_seen / 64, (beats_seen / 4) % 16, beats_seen % 4, m_axis_tlast, m_axis_tuser,
                   m_axis_tdata, out_beats[beats_seen]);
        end
      end else begin
        passed++;
      end
      if (beats_seen == 0) begin
        first_beat_time = $time;
      end
      last_beat_time = $time;
      beats_seen++;
    end
  end

  always @(posedge clk) begin
    if (stall_percent != 0) begin
      #100;
      m_axis_tready = $urandom_range(99) >= stall_percent;
    end
  end

`ifdef TRACE
  initial begin
    longint from_ns;
    longint to_ns;
    if (!$value$plusargs("trace_from=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("trace_to=%d", to_ns)) to_ns = 1000;
    $dumpfile("trace.vcd");
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_sequencer);
    $dumpvars(1, dut.u_act_root);
    $dumpvars(1, dut.u_weight_root);
    $dumpvars(1, dut.u_gather_root);
    $dumpvars(1, dut.g_quarter[0].u_quarter);
    $dumpvars(1, dut.g_tile[0].u_tile);
    $dumpoff;
    #(from_ns * 1000);
    $dumpon;
    #((to_ns - from_ns) * 1000);
    $dumpoff;
  end
`endif

  // watchdog
  initial begin
    longint watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 400_000;
    #(watchdog_ns * 1000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] cycles;
    time         start_time;

    passed = 0;
    failed = 0;
    beats_seen = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/r3/case_n8";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/in.hex"}, in_beats, 0, info[0] - 1);
    $readmemh({case_dir, "/out.hex"}, out_beats, 0, info[1] - 1);
    $display("case %s: %0d input beats, %0d output beats, %0d layer-tiles, N = %0d", case_dir, info[0],
             info[1], info[2], info[4]);

    #(60_000);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    apb_read(12'h000, status);
    if (status[7:0] != info[4][7:0]) begin
      failed++;
      $display("ID reports N = %0d, case has %0d", status[7:0], info[4]);
    end

    send_beats(0, int'(info[3]));
    apb_write(12'h008, info[2]);
    apb_write(12'h004, 32'd1);
    start_time = $time;
    send_beats(int'(info[3]), int'(info[0]));

    do begin
      apb_read(12'h00c, status);
    end while (!status[1]);
    apb_read(12'h014, cycles);
    if (status[14:8] != 0) begin
      failed++;
      $display("STATUS error bits %h", status);
    end
    repeat (10) @(posedge clk);
    if (beats_seen != int'(info[1])) begin
      failed++;
      $display("%0d output beats, expected %0d", beats_seen, info[1]);
    end
    $display("CYCLES register %0d, START to last beat %0d ns, first to last beat %0d ns", cycles,
             (last_beat_time - start_time) / 1000, (last_beat_time - first_beat_time) / 1000);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
