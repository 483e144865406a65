// Unit bench: output FIFO under m_axis_tready stalls

`timescale 1ns / 1ps

module tb_output_stream;

  localparam int READ_LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = !clk;

  logic         push = 1'b0;
  logic [127:0] push_data = '0;
  logic         push_last = 1'b0;
  logic [1:0]   push_user = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b0;
  logic [3:0]   free_count;
  logic         entry_freed;

  ste_output_stream dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .push_user    (push_user),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .free_count   (free_count),
    .entry_freed  (entry_freed)
  );

  // Bookkeeping
  int passed = 0;
  int failed = 0;
  int test_errors = 0;
  int seed;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      test_errors++;
      if (test_errors <= 10) begin
        $display("  check failed: %s (at %0t)", what, $realtime);
      end
    end
  endtask

  task automatic begin_test(input string name);
    test_errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (%0d checks)", name, test_errors);
    end
  endtask

  // Producer with the sequencer's credit rule: a read costs a credit, the beat is pushed
  // READ_LATENCY cycles later, and entry_freed returns the credit.
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   user;
  } beat_t;

  beat_t expected[$];
  int    credits = 8;
  int    to_send = 0;
  int    read_percent = 100;
  int    sent = 0;
  int    received = 0;
  bit    in_flight [READ_LATENCY];
  beat_t flight_beat [READ_LATENCY];
  int    sequence_number = 0;

  function automatic beat_t next_beat();
    beat_t beat;
    beat.data = {$urandom(), $urandom(), $urandom(), 32'(sequence_number)};
    beat.last = sequence_number % 64 == 63;
    beat.user = 2'((sequence_number / 64) % 4);
    sequence_number++;
    return beat;
  endfunction

  initial begin
    bit freed;
    forever begin
      @(negedge clk);
      freed = entry_freed === 1'b1;
      @(posedge clk);
      #0.1;
      if (!rst_n) begin
        credits = 8;
        for (int stage = 0; stage < READ_LATENCY; stage++) begin
          in_flight[stage] = 0;
        end
        push = 1'b0;
        continue;
      end
      if (freed) begin
        credits++;
      end
      push = in_flight[READ_LATENCY - 1];
      push_data = flight_beat[READ_LATENCY - 1].data;
      push_last = flight_beat[READ_LATENCY - 1].last;
      push_user = flight_beat[READ_LATENCY - 1].user;
      if (push) begin
        expected.push_back(flight_beat[READ_LATENCY - 1]);
      end
      for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
        in_flight[stage] = in_flight[stage - 1];
        flight_beat[stage] = flight_beat[stage - 1];
      end
      in_flight[0] = 0;
      if (to_send > 0 && credits > 0 && $urandom_range(0, 99) < read_percent) begin
        in_flight[0] = 1;
        flight_beat[0] = next_beat();
        credits--;
        to_send--;
        sent++;
      end
    end
  end

  // Consumer: checks order and contents, and that a stalled beat stays put
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_LONG_STALLS, READY_TOGGLE} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int          stall_left = 0;
  bit          stalled_valid = 0;
  beat_t       stalled_beat;
  int          taken_cycles = 0;
  int          active_cycles = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n) begin
        check(!$isunknown(m_axis_tvalid), "tvalid unknown");
        check(free_count <= 4'd8, "free_count above 8");
        if (stalled_valid) begin
          check(m_axis_tvalid === 1'b1, "tvalid dropped before the beat was taken");
          check({m_axis_tdata, m_axis_tlast, m_axis_tuser} === stalled_beat, "beat changed while stalled");
        end
        if (m_axis_tvalid && m_axis_tready) begin
          beat_t front;
          if (expected.size() == 0) begin
            check(1'b0, "beat with nothing expected");
          end else begin
            front = expected.pop_front();
            check({m_axis_tdata, m_axis_tlast, m_axis_tuser} === front,
                  $sformatf("beat %0d: %032x, expected %032x", received, m_axis_tdata, front.data));
          end
          received++;
          taken_cycles++;
        end
        stalled_valid = m_axis_tvalid && !m_axis_tready;
        stalled_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
        active_cycles++;
      end else begin
        stalled_valid = 0;
      end
      @(posedge clk);
      #0.1;
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = $urandom_range(0, 1);
        READY_TOGGLE: m_axis_tready = !m_axis_tready;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            m_axis_tready = 1'b0;
          end else if ($urandom_range(0, 39) == 0) begin
            stall_left = $urandom_range(5, 300);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = 1'b1;
          end
        end
      endcase
    end
  end

  task automatic run_traffic(input ready_mode_t mode, input int beats, input int percent, input string name);
    int limit;
    begin_test(name);
    ready_mode = mode;
    read_percent = percent;
    sent = 0;
    received = 0;
    taken_cycles = 0;
    active_cycles = 0;
    to_send = beats;
    limit = 0;
    while ((received < beats || expected.size() != 0) && limit < 400 * beats) begin
      @(posedge clk);
      limit++;
    end
    repeat (10) @(posedge clk);
    check(received == beats && expected.size() == 0, $sformatf("%0d of %0d beats received", received, beats));
    check(free_count == 4'd8 && credits == 8, $sformatf("free_count %0d, credits %0d at rest", free_count, credits));
    end_test(name);
  endtask

  task automatic test_throughput();
    begin_test("full rate with tready high");
    ready_mode = READY_ALWAYS;
    read_percent = 100;
    received = 0;
    to_send = 512;
    @(posedge clk);
    active_cycles = 0;
    taken_cycles = 0;
    repeat (400) @(posedge clk);
    check(taken_cycles >= 390, $sformatf("%0d beats in 400 cycles", taken_cycles));
    wait (to_send == 0 && expected.size() == 0);
    repeat (10) @(posedge clk);
    end_test("full rate with tready high");
  endtask

  task automatic test_reset_in_traffic();
    begin_test("reset in mid-traffic");
    ready_mode = READY_RANDOM;
    read_percent = 100;
    to_send = 100;
    repeat (37) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    to_send = 0;
    repeat (3) @(posedge clk);
    #0.2;
    check(m_axis_tvalid === 1'b0 && free_count == 4'd8, "FIFO empty in reset");
    expected.delete();
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(m_axis_tvalid === 1'b0, "nothing left after reset");
    end_test("reset in mid-traffic");
    run_traffic(READY_RANDOM, 300, 100, "traffic after reset");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    begin_test("empty after reset");
    check(m_axis_tvalid === 1'b0 && free_count == 4'd8 && entry_freed === 1'b0, "reset state");
    end_test("empty after reset");
    test_throughput();
    run_traffic(READY_RANDOM, 2000, 100, "random tready");
    run_traffic(READY_RANDOM, 2000, 30, "random tready, sparse pushes");
    run_traffic(READY_TOGGLE, 1000, 100, "tready toggling");
    run_traffic(READY_LONG_STALLS, 4000, 100, "long tready stalls");
    test_reset_in_traffic();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
