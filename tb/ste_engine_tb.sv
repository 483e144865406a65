`timescale 1ns/1ps

// Top-level testbench of ste_engine, checked against the reference model's vectors in tests/cases

module ste_engine_tb;

  // sizes
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.7;
  localparam real RESET_MIN_NS = 40.0;
  localparam int MAX_IN_BEATS = 8192;
  localparam int MAX_OUT_BEATS = 8192;
  localparam int MAX_PACKETS = 16;
  localparam int LAYER_BEATS = 4096;
  localparam int MAX_FAILURES = 10;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TILES = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_CYCLES = 12'h014;

  // STATUS bits
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] DONE = 32'h0000_0002;
  localparam logic [31:0] CORE_RESET = 32'h0000_0080;
  localparam logic [31:0] ERR_KIND = 32'h0000_0100;
  localparam logic [31:0] ERR_LEN = 32'h0000_0200;
  localparam logic [31:0] ERR_SHORT = 32'h0000_0400;
  localparam logic [31:0] ERR_LONG = 32'h0000_0800;
  localparam logic [31:0] ERR_NOHDR = 32'h0000_1000;
  localparam logic [31:0] ERR_BUSY = 32'h0000_2000;
  localparam logic [31:0] ERR_START = 32'h0000_4000;
  localparam logic [31:0] ALL_ERRORS = 32'h0000_7F00;
  localparam logic [31:0] CLEARABLE = 32'h0000_7F82;

  // packet kinds
  localparam int KIND_WEIGHTS = 1;
  localparam int KIND_PARAMS = 2;
  localparam int KIND_SCALES = 3;
  localparam int KIND_FEATURES = 4;
  localparam int KIND_LATENTS = 5;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [3:0] s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "workload";
  string case_override = "";
  int seed = 1;
  real clk_period_ns = 1.0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // failures and the end of a run
  int failures = 0;
  bit [3:0] rule_reported = '0;
  int ready_rule_cycles = 0;

  function automatic void finish_bench();
    if (ready_rule_cycles > 0) begin
      note($sformatf("s_axis_tready was low in %0d cycles at beats that must not wait", ready_rule_cycles));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      finish_bench();
    end
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction

  // random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] test_random = 32'h1234_5679;
  logic [31:0] gap_random = 32'h2545_F491;
  logic [31:0] ready_random = 32'h6C07_8965;

  function automatic int random_range(input int low, input int high);
    test_random = xorshift(test_random);
    return low + int'(test_random % (high - low + 1));
  endfunction

  // clock and reset bookkeeping
  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit ports_live = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000) begin
        core_high_edges <= core_high_edges + 1;
      end
    end else begin
      core_high_edges <= 0;
      if (core_low_edges < 1000000) begin
        core_low_edges <= core_low_edges + 1;
      end
    end
  end

  // The stream ports are closed from the second clk edge after rst_n falls to the second edge
  // after it rises. Both counts are taken before the current edge.
  function automatic bit core_port_closed();
    if (!rst_n) begin
      return core_low_edges >= 2;
    end
    return core_high_edges <= 1;
  endfunction

  // The output FIFO is cleared one edge later than s_axis_tready falls.
  function automatic bit core_output_cleared();
    if (!rst_n) begin
      return core_low_edges >= 3;
    end
    return core_high_edges <= 1;
  endfunction

  // pclk side of the same bookkeeping. Wait states are accepted only around an APB reset.
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  always @(posedge pclk) begin
    if (presetn) begin
      apb_low_edges <= 0;
      if (apb_high_edges < 1000000) begin
        apb_high_edges <= apb_high_edges + 1;
      end
    end else begin
      apb_high_edges <= 0;
      if (apb_low_edges < 1000000) begin
        apb_low_edges <= apb_low_edges + 1;
      end
    end
  end

  function automatic bit apb_port_closed();
    return !presetn || apb_high_edges <= 2;
  endfunction

  // watchdog
  longint watchdog_limit = 400000;
  string watchdog_what = "the first reset";

  task automatic arm_watchdog(input longint cycles, input string what);
    watchdog_limit = cycle + cycles;
    watchdog_what = what;
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: timed out waiting for %s", watchdog_what));
      finish_bench();
    end
  end

  // case vectors
  logic [135:0] in_mem [MAX_IN_BEATS];
  logic [131:0] out_mem [MAX_OUT_BEATS];
  logic [31:0] info_mem [8];
  string case_name = "";
  int case_in_beats = 0;
  int case_out_beats = 0;
  int case_tiles = 0;
  int case_pre_start = 0;
  int case_channels = 0;
  int packet_count = 0;
  int packet_first [MAX_PACKETS];
  int packet_beats [MAX_PACKETS];
  int packet_kind [MAX_PACKETS];
  int packet_flags [MAX_PACKETS];
  int input_count = 0;
  int input_packet [MAX_PACKETS];

  task automatic load_case(input string name);
    int index;
    int length;
    case_name = name;
    foreach (info_mem[i]) begin
      info_mem[i] = '0;
    end
    $readmemh({"tests/cases/", name, "/info.hex"}, info_mem);
    case_in_beats = int'(info_mem[0]);
    case_out_beats = int'(info_mem[1]);
    case_tiles = int'(info_mem[2]);
    case_pre_start = int'(info_mem[3]);
    case_channels = int'(info_mem[4]);
    if (case_in_beats == 0 || case_in_beats > MAX_IN_BEATS || case_out_beats > MAX_OUT_BEATS) begin
      fail($sformatf("case %s: info.hex missing or out of range", name));
      finish_bench();
    end
    if (case_out_beats != case_tiles * LAYER_BEATS) begin
      fail($sformatf("case %s: %0d output beats for %0d layer-tiles", name, case_out_beats, case_tiles));
    end
    $readmemh({"tests/cases/", name, "/in.hex"}, in_mem, 0, case_in_beats - 1);
    $readmemh({"tests/cases/", name, "/out.hex"}, out_mem, 0, case_out_beats - 1);

    // packet boundaries
    packet_count = 0;
    input_count = 0;
    index = 0;
    while (index < case_in_beats) begin
      if (!in_mem[index][128] || packet_count == MAX_PACKETS) begin
        fail($sformatf("case %s: beat %0d is not a packet header", name, index));
        finish_bench();
      end
      length = int'(in_mem[index][31:16]);
      packet_first[packet_count] = index;
      packet_beats[packet_count] = length + 1;
      packet_kind[packet_count] = int'(in_mem[index][7:0]);
      packet_flags[packet_count] = int'(in_mem[index][9:8]);
      if (packet_kind[packet_count] == KIND_FEATURES || packet_kind[packet_count] == KIND_LATENTS) begin
        input_packet[input_count] = packet_count;
        input_count++;
      end
      packet_count++;
      index += length + 1;
      if (index > case_in_beats || !in_mem[index - 1][132]) begin
        fail($sformatf("case %s: packet at beat %0d does not end with tlast", name, packet_first[packet_count - 1]));
        finish_bench();
      end
    end
    if (input_count < case_tiles) begin
      fail($sformatf("case %s: %0d input packets for %0d layer-tiles", name, input_count, case_tiles));
      finish_bench();
    end
    note($sformatf("case %s: %0d packets, %0d input beats, %0d output beats, N = %0d", name,
                   packet_count, case_in_beats, case_out_beats, case_channels));
  endtask

  // input stream driver
  logic [132:0] in_queue [$];
  int in_queue_tag [$];
  int in_gap_percent = 0;
  int in_gap_max = 1;
  int in_gap_left = 0;
  bit in_hold = 1'b0;
  int in_taken = 0;
  int in_pushed = 0;
  bit in_packet_open = 1'b0;
  longint in_tag_cycle [MAX_IN_BEATS];

  // A broken port rule breaks in every cycle, so each one is reported once.

  function automatic void report_rule(input int rule, input string message);
    if (!rule_reported[rule]) begin
      rule_reported[rule] = 1'b1;
      fail(message);
    end
  endfunction

  always @(posedge clk) begin
    if (ports_live && s_axis_tvalid && s_axis_tready) begin
      if (core_port_closed()) begin
        fail("s_axis beat taken while the core is in reset");
      end
      if (in_queue.size() == 0) begin
        fail("s_axis beat taken with nothing queued");
      end else begin
        if (in_queue_tag[0] >= 0) begin
          in_tag_cycle[in_queue_tag[0]] = cycle;
        end
        in_packet_open = !s_axis_tlast;
        void'(in_queue.pop_front());
        void'(in_queue_tag.pop_front());
        in_taken++;
      end
    end

    // Outside a core reset, only a FEATURES or LATENTS header may wait for a bank.
    if (ports_live && s_axis_tready && core_port_closed()) begin
      report_rule(0, "s_axis_tready high while the core is in reset");
    end
    if (ports_live && s_axis_tvalid && !s_axis_tready && !core_port_closed()) begin
      if (in_packet_open || !s_axis_tuser[0] || !(s_axis_tdata[7:0] == 8'(KIND_FEATURES)
          || s_axis_tdata[7:0] == 8'(KIND_LATENTS))) begin
        ready_rule_cycles++;
        report_rule(1, $sformatf("s_axis_tready low at a beat that must not wait (input beat %0d, tuser %0d, %0d edges since rst_n rose)",
                                 in_taken, s_axis_tuser, core_high_edges));
      end
    end

    // AXI4-Stream: a beat once offered stays until taken
    if (!s_axis_tvalid || s_axis_tready) begin
      if (in_gap_left > 0) begin
        in_gap_left--;
        s_axis_tvalid <= 1'b0;
      end else if (in_queue.size() > 0 && !in_hold) begin
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_queue[0];
        s_axis_tvalid <= 1'b1;
        if (in_gap_percent > 0) begin
          gap_random = xorshift(gap_random);
          if (int'(gap_random % 100) < in_gap_percent) begin
            gap_random = xorshift(gap_random);
            in_gap_left = 1 + int'(gap_random % in_gap_max);
          end
        end
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  task automatic push_beat(input logic [132:0] beat, input int tag);
    in_queue.push_back(beat);
    in_queue_tag.push_back(tag);
    in_pushed++;
  endtask

  task automatic push_case_beats(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      push_beat(in_mem[index][132:0], index);
    end
  endtask

  task automatic push_packet(input int packet);
    push_case_beats(packet_first[packet], packet_beats[packet]);
  endtask

  task automatic push_weight_set();
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_kind[packet] <= KIND_SCALES) begin
        push_packet(packet);
      end
    end
  endtask

  task automatic push_input(input int ordinal);
    push_packet(input_packet[ordinal]);
  endtask

  function automatic logic [132:0] header_beat(input int kind, input int length, input bit last);
    logic [132:0] beat;
    beat = '0;
    beat[7:0] = 8'(kind);
    beat[31:16] = 16'(length);
    beat[128] = 1'b1;
    beat[132] = last;
    return beat;
  endfunction

  function automatic logic [132:0] data_beat(input bit last);
    logic [132:0] beat;
    for (int word = 0; word < 4; word++) begin
      test_random = xorshift(test_random);
      beat[32 * word +: 32] = test_random;
    end
    beat[131:128] = 4'b0000;
    beat[132] = last;
    return beat;
  endfunction

  task automatic wait_input_idle(input longint cycles, input string what);
    arm_watchdog(cycles, what);
    wait (in_queue.size() == 0 && !s_axis_tvalid);
  endtask

  function automatic longint packet_end_cycle(input int packet);
    return in_tag_cycle[packet_first[packet] + packet_beats[packet] - 1];
  endfunction

  // output stream checker
  bit out_open = 1'b0;
  int out_base = 0;
  int out_expected = 0;
  int out_count = 0;
  int out_total = 0;
  longint out_layer_end [4];
  longint out_last_cycle = 0;
  int ready_mode = READY_ALWAYS;
  int ready_low_percent = 0;
  int stall_left = 0;
  bit out_pending = 1'b0;
  logic [130:0] out_pending_beat = '0;

  function automatic string describe_beat(input int index);
    int beat;
    beat = index % LAYER_BEATS;
    return $sformatf("beat %0d (layer-tile %0d, block %0d, pixel %0d, channels %0d..%0d)", index,
                     index / LAYER_BEATS, beat / 64, (beat % 64) / 4, 16 * (beat % 4), 16 * (beat % 4) + 15);
  endfunction

  task automatic take_output_beat();
    logic [131:0] got;
    logic [131:0] expected;
    int index;
    got = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    out_total++;
    out_last_cycle = cycle;
    if (core_output_cleared()) begin
      fail("m_axis beat taken while the core is in reset");
    end
    if (!out_open) begin
      fail($sformatf("unexpected m_axis beat (tuser %0d, tlast %0d) with no layer-tile expected", m_axis_tuser,
                     m_axis_tlast));
    end else if (out_count >= out_expected) begin
      fail($sformatf("m_axis beat beyond the %0d expected", out_expected));
    end else begin
      index = out_base + out_count;
      expected = out_mem[index];
      if (got !== expected) begin
        for (int channel = 0; channel < 16; channel++) begin
          if (got[8 * channel +: 8] !== expected[8 * channel +: 8]) begin
            fail($sformatf("output %s: first difference at byte %0d, expected %h got %h", describe_beat(index),
                           channel, expected[8 * channel +: 8], got[8 * channel +: 8]));
            break;
          end
        end
        if (got[131:128] !== expected[131:128]) begin
          fail($sformatf("output %s: expected tlast %0d tuser %0d, got tlast %0d tuser %0d", describe_beat(index),
                         expected[130], expected[129:128], got[130], got[129:128]));
        end
      end
      out_count++;
      if (out_count % LAYER_BEATS == 0 && out_count / LAYER_BEATS <= 4) begin
        out_layer_end[out_count / LAYER_BEATS - 1] = cycle;
      end
    end
  endtask

  function automatic logic next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_HELD: return 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        ready_random = xorshift(ready_random);
        if (ready_random % 2000 == 0) begin
          ready_random = xorshift(ready_random);
          stall_left = 50 + int'(ready_random % 950);
          return 1'b0;
        end
        ready_random = xorshift(ready_random);
        return int'(ready_random % 100) >= ready_low_percent;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (ports_live) begin
      if (m_axis_tvalid && m_axis_tready) begin
        take_output_beat();
      end

      // a stalled beat must stay, unchanged, until it is taken
      if (out_pending && rst_n && core_high_edges > 2) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before its beat was taken");
        end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_pending_beat) begin
          fail("m_axis beat changed while m_axis_tready was low");
        end
      end
      out_pending = m_axis_tvalid && !m_axis_tready;
      out_pending_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (m_axis_tvalid && core_output_cleared()) begin
        fail("m_axis_tvalid high while the core is in reset");
      end
      m_axis_tready <= next_ready();
    end
  end

  task automatic expect_outputs(input int base, input int count);
    out_base = base;
    out_expected = count;
    out_count = 0;
    out_open = 1'b1;
  endtask

  task automatic wait_outputs(input longint cycles, input string what);
    arm_watchdog(cycles, what);
    wait (out_count == out_expected);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit setup_now, output logic [31:0] rdata,
                            output logic slverr);
    if (!setup_now) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    apb_pstrb <= write ? strobe : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      if (apb_pready !== 1'b1 && !apb_port_closed()) begin
        report_rule(2, $sformatf("apb_pready low in the access phase at 0x%03h outside an APB reset", address));
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, data, 4'hF, 1'b0, rdata, slverr);
    if (slverr) begin
      fail($sformatf("write to 0x%03h got pslverr", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data, slverr);
    if (slverr) begin
      fail($sformatf("read of 0x%03h got pslverr", address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic start_run(input int tiles);
    reg_write(REG_TILES, tiles);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // Poll STATUS until the bits in mask equal value. The status transfer takes about three pclk
  // cycles once the core sends it.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns,
                             input string what, output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS 0x%08h after %0.0f ns, waiting for 0x%08h under mask 0x%08h", what, status,
                       timeout_ns, value, mask));
        break;
      end
    end
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, CLEARABLE);
  endtask

  // Wait for DONE after the run's last output beat, then check and clear the status.
  task automatic expect_done(input string what, output logic [31:0] cycles);
    logic [31:0] status;
    realtime done_time;
    arm_watchdog(100000, {what, " DONE"});
    wait_status(DONE, DONE, 2000.0, {what, " DONE"}, status);
    done_time = $realtime;
    if ((status & (CORE_RESET | ALL_ERRORS)) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h with DONE, expected no CORE_RESET or error", what, status));
    end

    // BUSY may lag DONE by the core busy level's synchronizer
    if ((status & BUSY) != 0) begin
      wait_status(BUSY, 32'h0, 100.0, {what, " BUSY after DONE"}, status);
      note($sformatf("%s: BUSY fell %0.0f ns after DONE was read", what, $realtime - done_time));
    end
    reg_read(REG_CYCLES, cycles);

    // DONE holds through writes elsewhere and through a STATUS write without bit 1
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_write(REG_STATUS, CLEARABLE & ~DONE);
    expect_reg(REG_STATUS, DONE, {what, " after writes that must not clear DONE"});
    reg_write(REG_STATUS, DONE);
    expect_reg(REG_STATUS, 32'h0, {what, " after DONE is cleared"});
  endtask

  // resets
  task automatic core_reset(input real length_ns);
    @(negedge clk);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    @(negedge clk);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic settle_ns(input real length_ns);
    #(length_ns);
    @(negedge clk);
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h5354_01) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    if (case_channels != 0 && int'(id[7:0]) != case_channels) begin
      fail($sformatf("ID gives CIN_PER_TILE %0d but case %s was generated for %0d", id[7:0], case_name,
                     case_channels));
    end
  endtask

  // The vectors' own order: the packets before START, START, then the rest. Input packets beyond
  // the first tiles_limit are left out.
  task automatic run_case(input int tiles_limit, input longint layer_budget, output logic [31:0] cycles,
                          output longint worst_span);
    int tiles;
    longint start_cycle;
    longint begin_cycle;
    longint resident;
    longint span;
    int ordinal;
    tiles = case_tiles < tiles_limit ? case_tiles : tiles_limit;
    check_id();

    push_case_beats(0, case_pre_start);
    wait_input_idle(100000, "the packets before START");
    expect_outputs(0, tiles * LAYER_BEATS);
    start_run(tiles);
    start_cycle = cycle;

    ordinal = 0;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_kind[packet] == KIND_FEATURES || packet_kind[packet] == KIND_LATENTS) begin
        ordinal++;
      end
      if (packet_first[packet] >= case_pre_start && ordinal <= tiles) begin
        push_packet(packet);
      end
    end
    wait_outputs(layer_budget * tiles, "the output beats of the run");
    expect_done("run", cycles);

    // bench's own view of each layer-tile, from the later of its start and its input being resident
    worst_span = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      begin_cycle = tile == 0 ? start_cycle : out_layer_end[tile - 1];
      resident = packet_end_cycle(input_packet[tile]);
      if (resident > begin_cycle) begin
        begin_cycle = resident;
      end
      span = out_layer_end[tile] - begin_cycle;
      note($sformatf("layer-tile %0d: %0d cycles to its last output beat", tile, span));
      if (span > worst_span) begin
        worst_span = span;
      end
    end
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] id;
    longint worst_span;
    load_case("workload");
    run_case(case_tiles, 60000, cycles, worst_span);
    reg_read(REG_ID, id);

    // The register counts from the first scheduled pass, the bench from the START write or the end of
    // the previous layer-tile, so the two differ by the crossing and the output pipeline only.
    if (cycles + 64 < worst_span || cycles > worst_span + 64) begin
      fail($sformatf("CYCLES reads %0d, the bench saw %0d cycles for the worst layer-tile", cycles, worst_span));
    end
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE input_channels %0d", id[7:0]);
    if (out_total != case_out_beats || in_taken != case_in_beats) begin
      fail($sformatf("%0d output and %0d input beats, expected %0d and %0d", out_total, in_taken, case_out_beats,
                     case_in_beats));
    end
  endtask

  task automatic test_single_case(input string name);
    logic [31:0] cycles;
    longint worst_span;
    logic [31:0] id;
    load_case(name);
    run_case(case_tiles, 60000, cycles, worst_span);
    reg_read(REG_ID, id);
    note($sformatf("case %s: CYCLES %0d, bound %0d", name, cycles, 240000 / id[7:0]));
    if (cycles * id[7:0] > 240000) begin
      fail($sformatf("case %s: CYCLES %0d over the bound of 240,000 / %0d", name, cycles, id[7:0]));
    end
  endtask

  task automatic test_latent();
    logic [31:0] cycles;
    longint worst_span;
    bit has_scales;
    load_case("latent_edge");

    // the case must exercise the dequantizer and both halo edges
    has_scales = 1'b0;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_kind[packet] == KIND_SCALES) begin
        has_scales = 1'b1;
      end
    end
    if (!has_scales || packet_kind[input_packet[0]] != KIND_LATENTS || packet_flags[input_packet[0]] != 3) begin
      fail("case latent_edge has no SCALES, or no LATENTS packet at the bottom and right edges");
    end
    run_case(1, 60000, cycles, worst_span);
  endtask

  task automatic test_stalls();
    logic [31:0] cycles;
    longint worst_span;
    load_case(seed % 2 == 1 ? "workload" : "latent_edge");
    in_gap_percent = 15;
    in_gap_max = 40;
    ready_mode = READY_RANDOM;
    ready_low_percent = 40;
    run_case(1, 120000, cycles, worst_span);
    if (out_total != LAYER_BEATS || out_count != LAYER_BEATS) begin
      fail($sformatf("%0d output beats counted, expected %0d", out_total, LAYER_BEATS));
    end
    if (in_taken != in_pushed) begin
      fail($sformatf("%0d input beats taken of %0d sent", in_taken, in_pushed));
    end
    note($sformatf("stalls: %0d output beats, %0d input beats, CYCLES %0d", out_total, in_taken, cycles));
  endtask

  // One malformed packet, then its error bit alone and apb_irq.
  task automatic expect_error(input logic [31:0] error, input string what);
    logic [31:0] status;
    wait_input_idle(20000, what);
    wait_status(ALL_ERRORS, error, 2000.0, what, status);
    if ((status & ~BUSY) != error) begin
      fail($sformatf("%s: STATUS 0x%08h, expected the error bit 0x%08h alone", what, status, error));
    end
    @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      fail($sformatf("%s: apb_irq low with the error bit enabled", what));
    end
    reg_write(REG_STATUS, error);
    reg_read(REG_STATUS, status);
    if ((status & CLEARABLE) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after the W1C", what, status));
    end
    @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      fail($sformatf("%s: apb_irq still high after the W1C", what));
    end
  endtask

  task automatic expect_clean(input string what);
    logic [31:0] status;
    wait_input_idle(20000, what);
    settle_ns(150.0);
    reg_read(REG_STATUS, status);
    if ((status & CLEARABLE) != 0 || apb_irq !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%08h, apb_irq %0d after a good packet", what, status, apb_irq));
    end
  endtask

  function automatic int find_packet(input int kind);
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_kind[packet] == kind) begin
        return packet;
      end
    end
    return -1;
  endfunction

  task automatic test_malformed();
    logic [31:0] cycles;
    logic [31:0] status;
    logic [132:0] beat;
    int weights;
    int params;
    int scales;
    int features;
    longint started;
    load_case("workload");
    weights = find_packet(KIND_WEIGHTS);
    params = find_packet(KIND_PARAMS);
    scales = find_packet(KIND_SCALES);
    features = input_packet[0];
    check_id();
    reg_write(REG_IRQ_EN, CLEARABLE);
    arm_watchdog(200000, "the malformed packets");

    // unknown kinds
    push_beat(header_beat(6, 8, 1'b0), -1);
    for (int index = 0; index < 8; index++) begin
      push_beat(data_beat(index == 7), -1);
    end
    expect_error(ERR_KIND, "kind 6");
    push_beat(header_beat(0, 4, 1'b0), -1);
    for (int index = 0; index < 4; index++) begin
      push_beat(data_beat(index == 3), -1);
    end
    expect_error(ERR_KIND, "kind 0");

    // good WEIGHTS, with tuser bits inside the packet that must be ignored
    for (int index = packet_first[weights]; index < packet_first[weights] + packet_beats[weights]; index++) begin
      beat = in_mem[index][132:0];
      if (index != packet_first[weights]) begin
        beat[131:128] = 4'(random_range(0, 15));
      end
      push_beat(beat, index);
    end
    expect_clean("WEIGHTS after an unknown kind");

    // wrong length
    push_beat(header_beat(KIND_PARAMS, 33, 1'b0), -1);
    for (int index = 0; index < 33; index++) begin
      push_beat(data_beat(index == 32), -1);
    end
    expect_error(ERR_LEN, "PARAMS with 33 data beats");
    push_packet(params);
    expect_clean("PARAMS after a wrong length");

    // short, and tlast on the header
    push_beat(header_beat(KIND_SCALES, 8, 1'b0), -1);
    for (int index = 0; index < 4; index++) begin
      push_beat(data_beat(index == 3), -1);
    end
    expect_error(ERR_SHORT, "SCALES cut after 4 data beats");
    push_packet(scales);
    expect_clean("SCALES after a short packet");
    push_beat(header_beat(KIND_SCALES, 8, 1'b1), -1);
    expect_error(ERR_SHORT, "SCALES header with tlast");
    push_packet(scales);
    expect_clean("SCALES after a header with tlast");

    // long
    push_beat(header_beat(KIND_SCALES, 8, 1'b0), -1);
    for (int index = 0; index < 11; index++) begin
      push_beat(data_beat(index == 10), -1);
    end
    expect_error(ERR_LONG, "SCALES with 11 data beats");
    push_packet(scales);
    expect_clean("SCALES after a long packet");

    // no header
    for (int index = 0; index < 5; index++) begin
      push_beat(data_beat(index == 4), -1);
    end
    expect_error(ERR_NOHDR, "5 beats without a header");
    push_packet(scales);
    expect_clean("SCALES after a headerless packet");

    // short FEATURES must leave its bank empty for the good one
    push_beat(in_mem[packet_first[features]][132:0], -1);
    for (int index = 1; index < 100; index++) begin
      beat = in_mem[packet_first[features] + index][132:0];
      beat[132] = index == 99;
      push_beat(beat, -1);
    end
    expect_error(ERR_SHORT, "FEATURES cut after 99 data beats");
    push_packet(features);
    expect_clean("FEATURES after a short FEATURES");

    // weight, parameter and scale packets during the layer are dropped at full rate
    expect_outputs(0, LAYER_BEATS);
    start_run(1);
    arm_watchdog(60000, "the layer with packets during it");
    wait (out_count >= 200);
    started = cycle;
    for (int index = packet_first[weights]; index < packet_first[weights] + packet_beats[weights]; index++) begin
      beat = in_mem[index][132:0];
      if (index != packet_first[weights]) begin
        beat[127:0] = ~beat[127:0];
      end
      push_beat(beat, -1);
    end
    wait_input_idle(60000, "WEIGHTS during the layer");
    if (cycle - started > packet_beats[weights] + 16) begin
      fail($sformatf("WEIGHTS during the layer took %0d cycles for %0d beats", cycle - started, packet_beats[weights]));
    end
    expect_error(ERR_BUSY, "WEIGHTS during the layer");
    for (int index = packet_first[params]; index < packet_first[params] + packet_beats[params]; index++) begin
      beat = in_mem[index][132:0];
      if (index != packet_first[params]) begin
        beat[127:0] = beat[127:0] ^ {4{32'h5A5A_A5A5}};
      end
      push_beat(beat, -1);
    end
    expect_error(ERR_BUSY, "PARAMS during the layer");
    push_packet(scales);
    expect_error(ERR_BUSY, "SCALES during the layer");
    wait_outputs(60000, "the layer with packets during it");
    expect_done("layer with packets during it", cycles);

    // START while a WEIGHTS packet is open
    push_case_beats(packet_first[weights], 1000);
    wait_input_idle(20000, "the first part of WEIGHTS");
    start_run(1);
    wait_status(ALL_ERRORS, ERR_START, 2000.0, "START during WEIGHTS", status);
    wait_status(BUSY, 32'h0, 2000.0, "START during WEIGHTS", status);
    if ((status & ~ERR_START) != 0) begin
      fail($sformatf("START during WEIGHTS: STATUS 0x%08h, expected ERR_START alone", status));
    end
    clear_status();
    push_case_beats(packet_first[weights] + 1000, packet_beats[weights] - 1000);
    expect_clean("the rest of WEIGHTS");

    // the completed packet makes the weights valid again
    start_run(1);
    settle_ns(500.0);
    reg_read(REG_STATUS, status);
    if (status != BUSY) begin
      fail($sformatf("START after a complete WEIGHTS: STATUS 0x%08h, expected BUSY alone", status));
    end
  endtask

  // A FEATURES or LATENTS packet that ends while both banks are full ends at its tlast beat with
  // ERR_SHORT, writes nothing, and the packet behind it goes in at full rate. The port checker fails
  // any cycle in which tready is low at that packet. Both short packets aim at bank A, which the
  // run then reads as it was filled.
  task automatic test_bank_wait();
    logic [31:0] cycles;
    logic [31:0] status;
    int scales;
    load_case("workload");
    scales = find_packet(KIND_SCALES);
    check_id();
    reg_write(REG_IRQ_EN, CLEARABLE);
    arm_watchdog(100000, "the weight set and two inputs");
    push_weight_set();
    push_input(0);
    push_input(1);
    expect_clean("the weight set and two inputs");

    // header and tlast beat back to back, so the tlast beat is in the pin register as the
    // header finds both banks full
    push_beat(header_beat(KIND_FEATURES, 1156, 1'b0), -1);
    push_beat(data_beat(1'b1), -1);
    push_packet(scales);
    expect_error(ERR_SHORT, "FEATURES of one data beat with both banks full");
    expect_clean("SCALES after a short FEATURES with both banks full");
    push_beat(header_beat(KIND_LATENTS, 2312, 1'b0), -1);
    push_beat(data_beat(1'b1), -1);
    push_packet(scales);
    expect_error(ERR_SHORT, "LATENTS of one data beat with both banks full");
    expect_clean("SCALES after a short LATENTS with both banks full");

    // the same during a run, before its first bank is released
    expect_outputs(0, LAYER_BEATS);
    start_run(1);
    wait_status(BUSY, BUSY, 200.0, "START of the run on bank A", status);
    push_beat(header_beat(KIND_FEATURES, 1156, 1'b0), -1);
    push_beat(data_beat(1'b1), -1);
    push_packet(scales);
    expect_error(ERR_SHORT | ERR_BUSY, "FEATURES of one data beat and SCALES during a run with both banks full");
    wait_outputs(60000, "the run on bank A");
    expect_done("run on bank A", cycles);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] cycles;
    logic slverr;
    logic [11:0] unmapped [6];
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    load_case("workload");
    arm_watchdog(100000, "the register checks");

    // reset values
    check_id();
    expect_reg(REG_CTRL, 32'h0, "CTRL after reset");
    expect_reg(REG_TILES, 32'h1, "TILES after reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS after reset");
    expect_reg(REG_IRQ_EN, 32'h0, "IRQ_EN after reset");
    expect_reg(REG_CYCLES, 32'h0, "CYCLES after reset");

    // unmapped offsets
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 4'h0, 1'b0, data, slverr);
      if (slverr !== 1'b1 || data !== 32'h0) begin
        fail($sformatf("read of unmapped 0x%03h: pslverr %0d, data 0x%08h", unmapped[i], slverr, data));
      end
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0, data, slverr);
      if (slverr !== 1'b1) begin
        fail($sformatf("write to unmapped 0x%03h: no pslverr", unmapped[i]));
      end
    end
    expect_reg(REG_TILES, 32'h1, "TILES after unmapped writes");
    expect_reg(REG_IRQ_EN, 32'h0, "IRQ_EN after unmapped writes");
    expect_reg(REG_STATUS, 32'h0, "STATUS after unmapped writes");

    // TILES, byte strobes and ignored address bits
    reg_write(REG_TILES, 32'hFFFF_FFFF);
    expect_reg(REG_TILES, 32'hFF, "TILES after writing all ones");
    reg_write(REG_TILES, 32'h5A);
    expect_reg(REG_TILES, 32'h5A, "TILES after writing 0x5A");
    apb_access(1'b1, REG_TILES, 32'h1234_56A5, 4'hE, 1'b0, data, slverr);
    expect_reg(REG_TILES, 32'h5A, "TILES after a write without pstrb[0]");
    apb_access(1'b1, REG_TILES | 12'h3, 32'h0000_00A5, 4'h1, 1'b0, data, slverr);
    expect_reg(REG_TILES, 32'hA5, "TILES after a write at offset 0x00B");
    apb_access(1'b0, REG_ID | 12'h2, 32'h0, 4'h0, 1'b0, data, slverr);
    if (data[31:8] !== 24'h5354_01) begin
      fail($sformatf("read at offset 0x002 gives 0x%08h, not ID", data));
    end

    // IRQ_EN
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_read(REG_IRQ_EN, data);
    if ((data & CLEARABLE) != CLEARABLE || (data & ~32'h0000_7FFE) != 0) begin
      fail($sformatf("IRQ_EN reads 0x%08h after writing all ones", data));
    end
    apb_access(1'b1, REG_IRQ_EN, 32'h0, 4'h2, 1'b0, data, slverr);
    reg_read(REG_IRQ_EN, data);
    if (data[15:8] !== 8'h00 || data[7] !== 1'b1 || data[1] !== 1'b1) begin
      fail($sformatf("IRQ_EN reads 0x%08h after clearing byte 1 alone", data));
    end
    reg_write(REG_IRQ_EN, 32'h0);
    expect_reg(REG_IRQ_EN, 32'h0, "IRQ_EN after writing 0");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    check_id();
    reg_write(REG_CYCLES, 32'hFFFF_FFFF);
    expect_reg(REG_CYCLES, 32'h0, "CYCLES after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0, "STATUS after writing all ones");

    // CTRL without pstrb[0], or with bit 0 clear, starts nothing
    reg_write(REG_TILES, 32'h1);
    apb_access(1'b1, REG_CTRL, 32'hFFFF_FFFF, 4'hE, 1'b0, data, slverr);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    settle_ns(300.0);
    expect_reg(REG_STATUS, 32'h0, "STATUS after CTRL writes that are not a START");

    // A START with the weights invalid is refused by the core. W1C and apb_irq.
    reg_write(REG_CTRL, 32'h1);
    wait_status(ERR_START, ERR_START, 1000.0, "START without weights", status);
    wait_status(BUSY, 32'h0, 1000.0, "START without weights", status);
    if (status != ERR_START) begin
      fail($sformatf("START without weights: STATUS 0x%08h", status));
    end
    @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with IRQ_EN clear");
    end
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, ERR_START, "STATUS after writing 0");
    reg_write(REG_STATUS, ~ERR_START);
    expect_reg(REG_STATUS, ERR_START, "STATUS after writing 1 to every other bit");
    reg_write(REG_IRQ_EN, ERR_START);
    @(posedge pclk);
    @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with ERR_START set and enabled");
    end
    reg_write(REG_IRQ_EN, 32'h0);
    @(posedge pclk);
    @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after its enable was cleared");
    end
    reg_write(REG_IRQ_EN, ERR_START);
    reg_write(REG_STATUS, ERR_START);
    @(posedge pclk);
    @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after ERR_START was cleared");
    end
    expect_reg(REG_STATUS, 32'h0, "STATUS after clearing ERR_START");

    // CORE_RESET
    reg_write(REG_IRQ_EN, CORE_RESET);
    core_reset(RESET_MIN_NS);
    wait_status(CORE_RESET, CORE_RESET, 1000.0, "core reset", status);
    @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with CORE_RESET set and enabled");
    end
    reg_write(REG_STATUS, CORE_RESET);
    expect_reg(REG_STATUS, 32'h0, "STATUS after clearing CORE_RESET");
    reg_write(REG_IRQ_EN, 32'h0);

    // TILES = 0 is refused by the core with valid weights
    push_weight_set();
    push_input(0);
    wait_input_idle(20000, "the weight set and the first input");
    reg_write(REG_TILES, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_status(ERR_START, ERR_START, 1000.0, "START with TILES = 0", status);
    wait_status(BUSY, 32'h0, 1000.0, "START with TILES = 0", status);
    clear_status();

    // accesses and a refused START while the layer runs
    expect_outputs(0, LAYER_BEATS);
    start_run(1);
    arm_watchdog(60000, "the layer with register traffic");
    wait (out_count >= 100);
    expect_reg(REG_STATUS, BUSY, "STATUS while the layer runs");
    reg_write(REG_CTRL, 32'h1);
    wait_status(ERR_START, ERR_START, 1000.0, "START while the layer runs", status);
    if (status != (BUSY | ERR_START)) begin
      fail($sformatf("START while the layer runs: STATUS 0x%08h", status));
    end
    reg_write(REG_STATUS, CLEARABLE);
    expect_reg(REG_STATUS, BUSY, "STATUS while the layer runs, after W1C");
    reg_write(REG_TILES, 32'h3);
    reg_write(REG_IRQ_EN, 32'h0000_7F00);
    expect_reg(REG_IRQ_EN, 32'h0000_7F00, "IRQ_EN written while the layer runs");
    expect_reg(REG_CYCLES, 32'h0, "CYCLES while the first run is not complete");
    check_id();
    wait_outputs(60000, "the layer with register traffic");
    expect_done("layer with register traffic", cycles);
    if (cycles == 0) begin
      fail("CYCLES reads 0 after a completed run");
    end
    expect_reg(REG_TILES, 32'h3, "TILES after the run");
    expect_reg(REG_CYCLES, cycles, "CYCLES read again");

    // no second layer-tile from the TILES written during the run
    settle_ns(3000.0);
    if (out_total != LAYER_BEATS) begin
      fail($sformatf("%0d output beats after a run of one layer-tile", out_total));
    end
    expect_reg(REG_STATUS, 32'h0, "STATUS after the run");
  endtask

  // Core reset in every beat of a short packet while the upstream goes on sending, each time
  // followed by a good packet that must make the weights valid again.
  task automatic reset_in_packet_beats();
    logic [31:0] status;
    logic [31:0] expected;
    int scales;
    int taken_before;
    int first_taken;
    bit cut;
    scales = find_packet(KIND_SCALES);
    for (int offset = -1; offset < packet_beats[scales]; offset++) begin
      arm_watchdog(20000, $sformatf("core reset at packet beat %0d", offset));
      in_hold = 1'b1;
      push_packet(scales);
      push_packet(scales);
      first_taken = in_taken;
      @(negedge clk);
      if (offset < 0) begin
        rst_n = 1'b0;
        @(negedge clk);
        in_hold = 1'b0;
      end else begin
        in_hold = 1'b0;
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
      end
      #(RESET_MIN_NS);
      taken_before = in_taken - first_taken;
      cut = in_packet_open;
      rst_n = 1'b1;
      wait_input_idle(2000, "the packet cut by a core reset");

      expected = cut ? (CORE_RESET | ERR_NOHDR) : CORE_RESET;
      wait_status(CORE_RESET | ALL_ERRORS, expected, 1000.0,
                  $sformatf("core reset after %0d beats of SCALES", taken_before), status);
      clear_status();

      // the good packet behind the tail made the weights valid
      start_run(1);
      settle_ns(300.0);
      reg_read(REG_STATUS, status);
      if (status != BUSY) begin
        fail($sformatf("START after a core reset at SCALES beat %0d: STATUS 0x%08h, expected BUSY alone",
                       taken_before, status));
      end
      core_reset(RESET_MIN_NS);
      wait_status(CORE_RESET | BUSY, CORE_RESET, 1000.0, "core reset of a waiting run", status);
      clear_status();
    end
  endtask

  // APB reset alone while a layer runs: the layer goes on, START is refused while the core is busy,
  // and the old layer's completion must not count as the DONE of the next START.
  task automatic apb_reset_during_layer();
    logic [31:0] status;
    int reset_at;
    bit seen_busy;
    push_weight_set();
    push_input(0);
    push_input(1);
    wait_input_idle(20000, "the weight set and two inputs");
    expect_outputs(0, LAYER_BEATS);
    start_run(1);
    reset_at = random_range(64, LAYER_BEATS - 256);
    arm_watchdog(60000, "the layer before the APB reset");
    wait (out_count >= reset_at);
    note($sformatf("APB reset at output beat %0d", out_count));
    apb_reset(RESET_MIN_NS);
    settle_ns(60.0);
    wait_status(BUSY, BUSY, 200.0, "BUSY after an APB reset during a layer", status);
    if (status != BUSY) begin
      fail($sformatf("STATUS 0x%08h after an APB reset during a layer, expected BUSY alone", status));
    end
    expect_reg(REG_TILES, 32'h1, "TILES after an APB reset");
    reg_write(REG_CTRL, 32'h1);
    wait_status(ERR_START, ERR_START, 1000.0, "START after an APB reset while the core is busy", status);
    reg_write(REG_STATUS, ERR_START);

    // start again as soon as BUSY falls
    reg_write(REG_TILES, 32'h1);
    arm_watchdog(60000, "the end of the layer across the APB reset");
    do begin
      reg_read(REG_STATUS, status);
      if ((status & DONE) != 0) begin
        fail("DONE of a run started before the APB reset");
      end
    end while ((status & BUSY) != 0);
    if (out_count != LAYER_BEATS) begin
      fail($sformatf("BUSY fell after %0d of %0d output beats", out_count, LAYER_BEATS));
    end
    expect_outputs(LAYER_BEATS, LAYER_BEATS);
    reg_write(REG_CTRL, 32'h1);
    seen_busy = 1'b0;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_STATUS, status);
      if ((status & DONE) != 0 || out_count == LAYER_BEATS) begin
        fail($sformatf("STATUS 0x%08h shortly after the START that followed the APB reset", status));
        break;
      end
      seen_busy = seen_busy | status[0];
    end
    if (!seen_busy) begin
      fail("BUSY never read 1 after the START that followed the APB reset");
    end
  endtask

  task automatic test_resets_traffic();
    longint start_cycle;
    load_case("workload");
    check_id();
    reset_in_packet_beats();

    // APB reset alone in one layer-tile, core reset alone in the next, then a checked layer-tile
    // with an APB reset in its DONE transfer
    apb_reset_during_layer();
    reset_in_running_layer(1'b1, 1'b0, 0);
    reload_and_start(KIND_WEIGHTS);
    start_cycle = cycle;
    arm_watchdog(60000, "the layer-tile after a core reset");
    reset_in_done_transfer(1'b0, start_cycle, 32'h0);
  endtask

  // One START with the weights invalid, then a reset of one side at a given delay. The START is
  // refused by the core, so every outcome is visible in STATUS: the refusal arrives whole or not at
  // all, and exactly once.
  task automatic start_with_reset(input bit core_side, input real delay_ns, input real baseline_ns);
    logic [31:0] status;
    logic [31:0] rdata;
    logic slverr;
    logic [31:0] allowed;
    string what;
    what = $sformatf("%s reset %0.1f ns after START", core_side ? "core" : "APB", delay_ns);
    arm_watchdog(20000, what);
    fork
      apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, 1'b0, rdata, slverr);
      begin
        @(posedge pclk);
        #(delay_ns);
        if (core_side) begin
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
        end
      end
    join
    settle_ns(baseline_ns);
    reg_read(REG_STATUS, status);
    allowed = core_side ? (CORE_RESET | ERR_START) : ERR_START;
    if ((status & ~allowed) != 0 || (core_side && (status & CORE_RESET) == 0)) begin
      fail($sformatf("%s: STATUS 0x%08h", what, status));
    end
    clear_status();

    // nothing more may arrive from the same START
    settle_ns(baseline_ns);
    reg_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after clearing, a second start or status", what, status));
    end

    // and the crossings work again
    reg_write(REG_CTRL, 32'h1);
    wait_status(ERR_START | BUSY, ERR_START, baseline_ns + 200.0, {what, ", next START"}, status);
    if (status != ERR_START) begin
      fail($sformatf("%s, next START: STATUS 0x%08h", what, status));
    end
    clear_status();
  endtask

  // presetn low for 50 ns less early, released early ns before a pclk edge, while a run waits for
  // its input. The STATUS read starts inside the reset and waits for apb_pready, or starts in the
  // first pclk cycle after apb_pready rises. BUSY must read 1 either way.
  task automatic apb_reset_busy(input real early, input bit during);
    logic [31:0] status;
    logic slverr;
    string what;
    if (during) begin
      what = $sformatf("STATUS read across an APB reset released %0.2f ns before a pclk edge", early);
    end else begin
      what = $sformatf("STATUS read right after an APB reset released %0.2f ns before a pclk edge", early);
    end
    arm_watchdog(20000, what);
    @(posedge pclk);
    presetn = 1'b0;
    fork
      begin
        #(5.0 * PCLK_PERIOD_NS - early);
        presetn = 1'b1;
      end
      if (during) begin
        apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b0, status, slverr);
      end else begin
        wait (presetn === 1'b1);
        wait (apb_pready === 1'b1);
        apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b1, status, slverr);
      end
    join
    if (status !== BUSY) begin
      fail($sformatf("%s: 0x%08h, expected BUSY alone", what, status));
    end
  endtask

  task automatic test_resets_handshake();
    logic [31:0] status;
    logic [31:0] data;
    logic slverr;
    realtime started;
    real baseline_ns;
    real window_ns;
    int scales;
    load_case("workload");
    check_id();
    scales = find_packet(KIND_SCALES);

    // time of one refused START from the write to ERR_START in STATUS
    arm_watchdog(20000, "the first refused START");
    started = $realtime;
    reg_write(REG_CTRL, 32'h1);
    wait_status(ERR_START | BUSY, ERR_START, 1000.0, "START without weights", status);
    baseline_ns = $realtime - started;
    window_ns = baseline_ns + 20.0;
    note($sformatf("refused START round trip %0.0f ns", baseline_ns));
    clear_status();

    // each reset alone in each cycle of the start and the status transfer
    for (real delay = 0.0; delay <= window_ns; delay += clk_period_ns) begin
      start_with_reset(1'b1, delay, baseline_ns);
    end
    for (real delay = 0.0; delay <= window_ns; delay += PCLK_PERIOD_NS / 2.0) begin
      start_with_reset(1'b0, delay, baseline_ns);
    end

    // a packet offered through a core reset is taken whole from the first cycles after it
    arm_watchdog(20000, "a packet across a core reset");
    in_hold = 1'b1;
    push_packet(scales);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    in_hold = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_input_idle(2000, "a packet across a core reset");
    wait_status(CORE_RESET | ALL_ERRORS, CORE_RESET, 1000.0, "a packet across a core reset", status);
    clear_status();
    start_run(1);
    settle_ns(300.0);
    expect_reg(REG_STATUS, BUSY, "START after a packet taken across a core reset");

    // BUSY through an APB reset while that run waits for its input, in the first read after the
    // release, with the release swept over the pclk period
    for (real early = 0.25; early < PCLK_PERIOD_NS; early += 0.5) begin
      apb_reset_busy(early, 1'b1);
      apb_reset_busy(early, 1'b0);
    end
    core_reset(RESET_MIN_NS);
    wait_status(BUSY, 32'h0, 1000.0, "core reset of a waiting run", status);
    clear_status();

    // START in the first pclk cycle after a core reset: refused or withdrawn, once
    arm_watchdog(20000, "START after a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(negedge pclk);
    rst_n = 1'b1;
    apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, 1'b1, data, slverr);
    settle_ns(baseline_ns + 100.0);
    reg_read(REG_STATUS, status);
    if ((status & ~(CORE_RESET | ERR_START)) != 0 || (status & CORE_RESET) == 0) begin
      fail($sformatf("START in the first cycle after a core reset: STATUS 0x%08h", status));
    end
    clear_status();
    settle_ns(baseline_ns + 100.0);
    expect_reg(REG_STATUS, 32'h0, "after the START that followed a core reset");

    // APB accesses in the first pclk cycle after an APB reset
    arm_watchdog(20000, "accesses after an APB reset");
    @(negedge clk);
    presetn = 1'b0;
    #(RESET_MIN_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b1, REG_IRQ_EN, ERR_START, 4'hF, 1'b1, data, slverr);
    expect_reg(REG_IRQ_EN, ERR_START, "IRQ_EN written in the first cycle after an APB reset");
    @(negedge clk);
    presetn = 1'b0;
    #(RESET_MIN_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, data, slverr);
    if (data[31:8] !== 24'h5354_01 || slverr !== 1'b0) begin
      fail($sformatf("ID read in the first cycle after an APB reset gives 0x%08h, pslverr %0d", data, slverr));
    end
    @(negedge clk);
    presetn = 1'b0;
    #(RESET_MIN_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, 1'b1, data, slverr);
    wait_status(ERR_START | BUSY, ERR_START, baseline_ns + 200.0, "START in the first cycle after an APB reset",
                status);
    clear_status();
    expect_reg(REG_STATUS, 32'h0, "after the START that followed an APB reset");
  endtask

  // Hold the last few output beats, release them at a known time and put a reset into the DONE
  // transfer. A DONE that arrives must carry the CYCLES of this run, which includes the hold.
  task automatic reset_in_done_transfer(input bit core_side, input longint start_cycle,
                                        input logic [31:0] previous_cycles);
    logic [31:0] status;
    logic [31:0] cycles;
    longint span;
    real delay;
    bit plausible;
    string what;
    wait (out_count >= out_expected - 8);
    ready_mode = READY_HELD;
    repeat (200) @(posedge clk);
    ready_mode = READY_ALWAYS;
    wait (out_count == out_expected);
    span = out_last_cycle - start_cycle;
    delay = real'(random_range(0, 80));
    what = $sformatf("%s reset %0.0f ns after the last output beat", core_side ? "core" : "APB", delay);
    @(negedge clk);
    #(delay);
    if (core_side) begin
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      #(RESET_MIN_NS);
      presetn = 1'b1;
    end
    settle_ns(200.0);
    reg_read(REG_STATUS, status);
    reg_read(REG_CYCLES, cycles);
    note($sformatf("%s: STATUS 0x%08h, CYCLES %0d, bench %0d", what, status, cycles, span));
    plausible = cycles <= span && cycles + 64 >= span;
    if (core_side) begin
      if ((status & ~(DONE | CORE_RESET)) != 0 || (status & CORE_RESET) == 0) begin
        fail($sformatf("%s: STATUS 0x%08h", what, status));
      end
    end else if (status != 0) begin
      fail($sformatf("%s: STATUS 0x%08h, the APB block had not sent this start", what, status));
    end
    if ((status & DONE) != 0 && !plausible) begin
      fail($sformatf("%s: DONE with CYCLES %0d, the bench saw %0d", what, cycles, span));
    end
    if ((status & DONE) == 0 && cycles != previous_cycles && cycles != 0) begin
      fail($sformatf("%s: no DONE but CYCLES changed to %0d", what, cycles));
    end
    clear_status();
  endtask

  // A reset at a random point of the running layer, while an input packet is on its way, then
  // the check that no output beat and no stray status follows.
  task automatic reset_in_running_layer(input bit core_side, input bit apb_side, input int traffic_input);
    logic [31:0] status;
    logic [31:0] allowed;
    int reset_cycle;
    int traffic_cycle;
    bit cut;
    string what;
    what = core_side && apb_side ? "both resets" : "core reset";
    traffic_cycle = random_range(0, 4000);
    reset_cycle = traffic_cycle + random_range(10, 1100);
    note($sformatf("%s in %0d cycles, input packet from %0d cycles", what, reset_cycle, traffic_cycle));
    arm_watchdog(60000, {what, " during a layer"});
    repeat (traffic_cycle) @(posedge clk);
    push_input(traffic_input);
    repeat (reset_cycle - traffic_cycle) @(posedge clk);
    @(negedge clk);
    rst_n = !core_side;
    presetn = !apb_side;
    #(RESET_MIN_NS);
    @(negedge clk);
    cut = in_packet_open;
    rst_n = 1'b1;
    presetn = 1'b1;
    out_open = 1'b0;
    note($sformatf("%s after %0d output beats", what, out_count));
    wait_input_idle(20000, {"the input cut by ", what});
    settle_ns(300.0);
    allowed = CORE_RESET | ERR_NOHDR;
    wait_status(BUSY | ERR_NOHDR, cut ? ERR_NOHDR : 32'h0, 1000.0, {"STATUS after ", what}, status);
    if ((status & ~allowed) != 0 || (!apb_side && (status & CORE_RESET) == 0)) begin
      fail($sformatf("%s during a layer: STATUS 0x%08h", what, status));
    end
    clear_status();
    settle_ns(2000.0);
    expect_reg(REG_STATUS, 32'h0, {"STATUS a while after ", what});
  endtask

  // After a core reset the input must be sent again, and one complete packet of the weight set
  // makes the weights valid. The weight SRAMs, the parameters and the scales keep their contents,
  // so the layer runs on the old values of the packets that are not sent.
  task automatic reload_and_start(input int kind);
    push_packet(find_packet(kind));
    push_input(0);
    expect_outputs(0, LAYER_BEATS);
    wait_input_idle(20000, "the reload after a reset");
    start_run(1);
  endtask

  task automatic test_resets_minimum();
    longint start_cycle;
    load_case("workload");
    check_id();

    // both resets together, then a checked layer-tile with a core reset in its DONE transfer
    push_weight_set();
    push_input(0);
    expect_outputs(0, LAYER_BEATS);
    wait_input_idle(20000, "the weight set and the first input");
    start_run(1);
    reset_in_running_layer(1'b1, 1'b1, 1);
    reload_and_start(KIND_SCALES);
    start_cycle = cycle;
    arm_watchdog(60000, "the layer-tile after both resets");
    reset_in_done_transfer(1'b1, start_cycle, 32'h0);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    test_random = xorshift(32'h1234_5679 ^ 32'(seed));
    gap_random = xorshift(32'h2545_F491 ^ 32'(seed * 7));
    ready_random = xorshift(32'h6C07_8965 ^ 32'(seed * 13));

    // both resets for the minimum length with both clocks running
    #(RESET_MIN_NS);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    ports_live = 1'b1;
    settle_ns(4.0 * PCLK_PERIOD_NS);

    case (test_name)
      "workload": test_workload();
      "latent": test_latent();
      "corners": test_single_case("corners");
      "stalls": test_stalls();
      "malformed": test_malformed();
      "bank_wait": test_bank_wait();
      "apb": test_apb();
      "resets_traffic": test_resets_traffic();
      "resets_handshake": test_resets_handshake();
      "resets_minimum": test_resets_minimum();
      "case": test_single_case(case_override);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
