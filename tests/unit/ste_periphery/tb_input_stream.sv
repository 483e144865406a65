// Unit bench: input stream with the dequantizer

`timescale 1ns / 1ps

module tb_input_stream;

  localparam int KIND_WEIGHTS = 1;
  localparam int KIND_PARAMS = 2;
  localparam int KIND_SCALES = 3;
  localparam int KIND_FEATURES = 4;
  localparam int KIND_LATENTS = 5;

  localparam int ERR_KIND = 0;
  localparam int ERR_LEN = 1;
  localparam int ERR_SHORT = 2;
  localparam int ERR_LONG = 3;
  localparam int ERR_NOHDR = 4;
  localparam int ERR_BUSY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = !clk;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [3:0]   s_axis_tuser = '0;
  logic         s_axis_tready;
  logic         layer_busy = 1'b0;
  logic         start_lock = 1'b0;
  logic [1:0]   bank_release = '0;
  logic         bank_we;
  logic         bank_sel;
  logic [2:0]   bank_macro;
  logic [7:0]   bank_addr;
  logic         wt_we;
  logic [10:0]  wt_addr;
  logic         param_valid;
  logic [3:0]   param_tile;
  logic [255:0] wr_data;
  logic         weights_valid;
  logic         bank_filled;
  logic         filled_bank;
  logic         filled_bottom;
  logic         filled_right;
  logic [1:0]   bank_full;
  logic         wr_bank;
  logic [5:0]   stream_err;

  ste_input_stream dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .layer_busy   (layer_busy),
    .start_lock   (start_lock),
    .bank_release (bank_release),
    .bank_we      (bank_we),
    .bank_sel     (bank_sel),
    .bank_macro   (bank_macro),
    .bank_addr    (bank_addr),
    .wt_we        (wt_we),
    .wt_addr      (wt_addr),
    .param_valid  (param_valid),
    .param_tile   (param_tile),
    .wr_data      (wr_data),
    .weights_valid(weights_valid),
    .bank_filled  (bank_filled),
    .filled_bank  (filled_bank),
    .filled_bottom(filled_bottom),
    .filled_right (filled_right),
    .bank_full    (bank_full),
    .wr_bank      (wr_bank),
    .stream_err   (stream_err)
  );

  // Bookkeeping
  int seed;
  bit stray_heads = 1;
  int bad_kinds [3] = '{0, 6, 255};
  int passed = 0;
  int failed = 0;
  int test_errors = 0;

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

  // Upstream: presents the queued beats, holds each until it is taken, and keeps going through a
  // reset. Bench signals change 0.1 ns after a rising edge and are sampled on the falling edge.
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic         head;
  } beat_t;

  beat_t beats[$];
  int    gap_percent = 0;
  int    beats_taken = 0;
  bit    taken_in_reset = 0;

  initial begin
    bit transfer;
    forever begin
      @(negedge clk);
      transfer = s_axis_tvalid && s_axis_tready;
      if (transfer && !rst_n) begin
        taken_in_reset = 1;
      end
      @(posedge clk);
      #0.1;
      if (transfer) begin
        void'(beats.pop_front());
        beats_taken++;
      end
      if (beats.size() == 0) begin
        s_axis_tvalid = 1'b0;
      end else if (s_axis_tvalid || transfer || $urandom_range(0, 99) >= gap_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beats[0].data;
        s_axis_tlast = beats[0].last;
        s_axis_tuser = {$urandom_range(0, 7) == 0 ? 3'b111 : 3'b000, beats[0].head};
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // Memory mirrors
  logic [255:0] bank_memory [2][3][256];
  logic [255:0] weight_memory [1280];
  logic [255:0] param_memory [16];
  int           bank_writes = 0;
  int           weight_writes = 0;
  int           param_writes = 0;
  int           error_count [6];
  int           filled_count = 0;
  bit           last_filled_bank;
  bit           last_filled_bottom;
  bit           last_filled_right;
  int           strobe_gap = 100;
  int           last_strobe_cycle = -100;
  int           cycle = 0;
  int           ready_low_cycles = 0;

  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      if (!s_axis_tready) begin
        ready_low_cycles++;
      end
      if (rst_n) begin
        if (bank_we) begin
          int macro;
          macro = bank_macro == 3'b001 ? 0 : bank_macro == 3'b010 ? 1 : bank_macro == 3'b100 ? 2 : -1;
          check(macro >= 0, $sformatf("bank_macro %b not one-hot", bank_macro));
          check(!bank_full[bank_sel], "write to a full bank");
          if (macro >= 0) begin
            bank_memory[bank_sel][macro][bank_addr] = wr_data;
          end
          bank_writes++;
        end
        if (wt_we) begin
          check(wt_addr < 1280, "weight address beyond 1279");
          if (wt_addr < 1280) begin
            weight_memory[wt_addr] = wr_data;
          end
          weight_writes++;
        end
        if (param_valid) begin
          param_memory[param_tile] = wr_data;
          param_writes++;
        end
        if (bank_we || wt_we || param_valid) begin
          check(32'(bank_we) + 32'(wt_we) + 32'(param_valid) == 1, "two strobes in one cycle");
          if (cycle - last_strobe_cycle < strobe_gap) begin
            strobe_gap = cycle - last_strobe_cycle;
          end
          last_strobe_cycle = cycle;
        end
        for (int index = 0; index < 6; index++) begin
          if (stream_err[index]) begin
            error_count[index]++;
          end
        end
        if (bank_filled) begin
          filled_count++;
          last_filled_bank = filled_bank;
          last_filled_bottom = filled_bottom;
          last_filled_right = filled_right;
        end
      end
    end
  end

  // Reference arithmetic
  function automatic longint rne_shift(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      return quotient + 1;
    end
    if (remainder == half) begin
      return quotient + (quotient & 1);
    end
    return quotient;
  endfunction

  function automatic logic [7:0] sat8(input longint value);
    if (value > 127) begin
      return 8'd127;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // Packet building
  function automatic beat_t header(input int kind, input bit bottom, input bit right, input int length,
                                   input bit last = 0);
    beat_t beat;
    beat.data = '0;
    beat.data[7:0] = 8'(kind);
    beat.data[8] = bottom;
    beat.data[9] = right;
    beat.data[31:16] = 16'(length);
    beat.last = last;
    beat.head = 1'b1;
    return beat;
  endfunction

  // Inside a packet tuser[0] must be ignored, so some data beats carry it.
  function automatic beat_t data_beat(input logic [127:0] data, input bit last, input bit stray_head = 0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.head = stray_head && stray_heads && $urandom_range(0, 15) == 0;
    return beat;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Expected contents
  logic [255:0] expected_weights [1280];
  logic [255:0] expected_params [16];
  logic [7:0]   scale_multiplier [64];
  logic [4:0]   scale_shift [64];
  logic [7:0]   expected_bank [2][3][256];
  logic [255:0] expected_word [2][3][256];
  bit           expected_written [3][256];

  function automatic int feature_length(input bit bottom, input bit right);
    return 4 * (bottom ? 16 : 17) * (right ? 16 : 17);
  endfunction

  task automatic queue_weights(input int length = 2560, input bit cut_last = 0);
    for (int word = 0; word < 1280; word++) begin
      expected_weights[word] = {random_data(), random_data()};
    end
    beats.push_back(header(KIND_WEIGHTS, 0, 0, length));
    for (int index = 0; index < 2560; index++) begin
      beats.push_back(data_beat(expected_weights[index / 2][128 * (index % 2) +: 128], index == 2559, 1));
    end
  endtask

  task automatic queue_params();
    for (int tile = 0; tile < 16; tile++) begin
      expected_params[tile] = {random_data(), random_data()};
    end
    beats.push_back(header(KIND_PARAMS, 0, 0, 32));
    for (int index = 0; index < 32; index++) begin
      beats.push_back(data_beat(expected_params[index / 2][128 * (index % 2) +: 128], index == 31));
    end
  endtask

  task automatic queue_scales();
    beats.push_back(header(KIND_SCALES, 0, 0, 8));
    for (int group = 0; group < 8; group++) begin
      logic [127:0] data;
      data = random_data();
      for (int lane = 0; lane < 8; lane++) begin
        scale_multiplier[8 * group + lane] = data[16 * lane +: 8];
        scale_shift[8 * group + lane] = data[16 * lane + 8 +: 5];
        if ($urandom_range(0, 3) == 0) begin
          data[16 * lane + 8 +: 5] = 5'($urandom_range(0, 3));
          scale_shift[8 * group + lane] = data[16 * lane + 8 +: 5];
        end
      end
      beats.push_back(data_beat(data, group == 7));
    end
  endtask

  // A pixel tile into the bank that the next complete input packet goes to. The expected words
  // are kept by macro and address, and only words of sent pixels are compared.
  task automatic queue_pixels(input int kind, input bit bottom, input bit right, input int bank);
    int rows;
    int columns;
    rows = bottom ? 16 : 17;
    columns = right ? 16 : 17;
    for (int macro = 0; macro < 3; macro++) begin
      for (int address = 0; address < 256; address++) begin
        expected_written[macro][address] = 0;
      end
    end
    beats.push_back(header(kind, bottom, right, kind == KIND_FEATURES ? 4 * rows * columns : 8 * rows * columns));
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column++) begin
        logic [511:0] pixel;
        int           pixel_index;
        pixel_index = 17 * row + column;
        if (kind == KIND_FEATURES) begin
          pixel = {random_data(), random_data(), random_data(), random_data()};
          for (int quarter = 0; quarter < 4; quarter++) begin
            beats.push_back(data_beat(pixel[128 * quarter +: 128],
                                      row == rows - 1 && column == columns - 1 && quarter == 3, 1));
          end
        end else begin
          for (int quarter = 0; quarter < 8; quarter++) begin
            logic [127:0] data;
            data = random_data();
            if ($urandom_range(0, 7) == 0) begin
              data[15:0] = 16'h8000;
              data[31:16] = 16'h7FFF;
            end
            for (int lane = 0; lane < 8; lane++) begin
              int channel;
              channel = 8 * quarter + lane;
              pixel[8 * channel +: 8] = sat8(rne_shift(longint'($signed(data[16 * lane +: 16]))
                                                       * longint'(scale_multiplier[channel]),
                                                       int'(scale_shift[channel])));
            end
            beats.push_back(data_beat(data, row == rows - 1 && column == columns - 1 && quarter == 7, 1));
          end
        end
        for (int half = 0; half < 2; half++) begin
          int word;
          word = 2 * pixel_index + half;
          expected_word[bank][word % 3][word / 3] = pixel[256 * half +: 256];
          expected_written[word % 3][word / 3] = 1;
        end
      end
    end
  endtask

  task automatic wait_idle(input int limit = 20000);
    int count;
    count = 0;
    while (beats.size() != 0 && count < limit) begin
      @(posedge clk);
      count++;
    end
    check(beats.size() == 0, $sformatf("upstream still holds %0d beats", beats.size()));
    repeat (12) @(posedge clk);
  endtask

  task automatic reset_pulse(input int length = 4);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic clear_counts();
    for (int index = 0; index < 6; index++) begin
      error_count[index] = 0;
    end
    bank_writes = 0;
    weight_writes = 0;
    param_writes = 0;
    filled_count = 0;
    strobe_gap = 100;
  endtask

  task automatic expect_errors(input int kind_errors, input int length_errors, input int short_errors,
                               input int long_errors, input int header_errors, input int busy_errors,
                               input string what);
    int expected [6];
    expected = '{kind_errors, length_errors, short_errors, long_errors, header_errors, busy_errors};
    for (int index = 0; index < 6; index++) begin
      check(error_count[index] == expected[index],
            $sformatf("%s: error %0d counted %0d, expected %0d", what, index, error_count[index], expected[index]));
    end
  endtask

  task automatic release_bank(input int bank);
    @(posedge clk);
    #0.1;
    bank_release[bank] = 1'b1;
    @(posedge clk);
    #0.1;
    bank_release = '0;
  endtask

  task automatic check_weights(input string what);
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < 1280; word++) begin
      if (weight_memory[word] !== expected_weights[word]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d weight words differ", what, mismatches));
  endtask

  task automatic check_params(input string what);
    int mismatches;
    mismatches = 0;
    for (int tile = 0; tile < 16; tile++) begin
      if (param_memory[tile] !== expected_params[tile]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d parameter records differ", what, mismatches));
  endtask

  task automatic check_bank(input int bank, input string what);
    int mismatches;
    mismatches = 0;
    for (int macro = 0; macro < 3; macro++) begin
      for (int address = 0; address < 256; address++) begin
        if (expected_written[macro][address] && bank_memory[bank][macro][address] !== expected_word[bank][macro][address]) begin
          mismatches++;
          if (mismatches <= 3) begin
            $display("  bank %0d macro %0d address %0d: %064x, expected %064x", bank, macro, address,
                     bank_memory[bank][macro][address], expected_word[bank][macro][address]);
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d bank words differ", what, mismatches));
  endtask

  // Sends one pixel packet into the bank it must reach and checks it there
  task automatic pixel_packet(input int kind, input bit bottom, input bit right, input string what);
    int bank;
    int rows;
    int columns;
    bank = int'(wr_bank);
    rows = bottom ? 16 : 17;
    columns = right ? 16 : 17;
    clear_counts();
    queue_pixels(kind, bottom, right, bank);
    wait_idle();
    check(bank_writes == 2 * rows * columns, $sformatf("%s: %0d bank writes", what, bank_writes));
    check(filled_count == 1, $sformatf("%s: %0d bank_filled pulses", what, filled_count));
    check(int'(last_filled_bank) == bank && last_filled_bottom == bottom && last_filled_right == right,
          $sformatf("%s: bank_filled flags", what));
    check(bank_full[bank] == 1'b1 && int'(wr_bank) != bank, $sformatf("%s: bank state", what));
    check(strobe_gap >= 2, $sformatf("%s: strobes %0d cycles apart", what, strobe_gap));
    check_bank(bank, what);
    expect_errors(0, 0, 0, 0, 0, 0, what);
    release_bank(bank);
  endtask

  // Tests
  task automatic test_weights_params();
    begin_test("WEIGHTS and PARAMS packets");
    reset_pulse();
    check(weights_valid == 1'b0, "weights_valid after reset");
    clear_counts();
    queue_weights();
    repeat (20) @(posedge clk);
    check(weights_valid == 1'b0, "weights_valid low during WEIGHTS");
    wait_idle();
    check(weight_writes == 1280, $sformatf("%0d weight writes", weight_writes));
    check(strobe_gap >= 2, "weight strobes apart");
    check_weights("WEIGHTS");
    check(weights_valid == 1'b1, "weights_valid after WEIGHTS");
    clear_counts();
    queue_params();
    wait_idle();
    check(param_writes == 16, $sformatf("%0d parameter records", param_writes));
    check_params("PARAMS");
    check(weights_valid == 1'b1, "weights_valid after PARAMS");
    expect_errors(0, 0, 0, 0, 0, 0, "WEIGHTS and PARAMS");
    end_test("WEIGHTS and PARAMS packets");
  endtask

  task automatic test_pixels();
    begin_test("FEATURES and LATENTS with each edge flag, bank ping-pong");
    reset_pulse();
    check(wr_bank == 1'b0 && bank_full == 2'b00, "banks after reset");
    queue_scales();
    wait_idle();
    check(weights_valid == 1'b1, "weights_valid after SCALES");
    for (int flags = 0; flags < 4; flags++) begin
      pixel_packet(KIND_FEATURES, flags[1], flags[0], $sformatf("FEATURES flags %0d", flags));
      pixel_packet(KIND_LATENTS, flags[1], flags[0], $sformatf("LATENTS flags %0d", flags));
    end
    gap_percent = 40;
    pixel_packet(KIND_FEATURES, 1, 0, "FEATURES with gaps");
    pixel_packet(KIND_LATENTS, 0, 1, "LATENTS with gaps");
    gap_percent = 0;
    end_test("FEATURES and LATENTS with each edge flag, bank ping-pong");
  endtask

  task automatic test_stall_when_full();
    int taken_before;
    int bank;
    begin_test("stall while both banks are full");
    reset_pulse();
    clear_counts();
    queue_pixels(KIND_FEATURES, 1, 1, 0);
    wait_idle();
    queue_pixels(KIND_FEATURES, 1, 1, 1);
    wait_idle();
    check(bank_full == 2'b11, "both banks full");
    queue_pixels(KIND_FEATURES, 0, 0, 0);
    taken_before = beats_taken;
    repeat (300) @(posedge clk);
    check(beats_taken - taken_before <= 2, $sformatf("%0d beats taken while both banks are full", beats_taken - taken_before));
    check(s_axis_tready == 1'b0, "tready low while waiting");
    check(bank_writes == 2 * 2 * 256, "no write while waiting");
    release_bank(1);
    repeat (50) @(posedge clk);
    check(beats_taken - taken_before <= 2, "release of the other bank does not resume");
    release_bank(0);
    wait_idle();
    check_bank(0, "packet after the release");
    check(bank_full == 2'b01 && wr_bank == 1'b1, "bank state after the stalled packet");
    expect_errors(0, 0, 0, 0, 0, 0, "stall");
    clear_counts();
    queue_scales();
    queue_params();
    wait_idle();
    check(param_writes == 16, "PARAMS pass while a bank is full");
    check_params("PARAMS while a bank is full");
    release_bank(0);
    end_test("stall while both banks are full");
  endtask

  task automatic test_bad_packets();
    logic [127:0] data;
    begin_test("each error followed by a good packet");
    reset_pulse();

    // unknown kinds
    foreach (bad_kinds[index]) begin
      clear_counts();
      beats.push_back(header(bad_kinds[index], 0, 0, 8));
      for (int beat = 0; beat < 8; beat++) begin
        beats.push_back(data_beat(random_data(), beat == 7));
      end
      queue_params();
      wait_idle();
      expect_errors(1, 0, 0, 0, 0, 0, $sformatf("kind %0d", bad_kinds[index]));
      check(param_writes == 16, "good packet after a bad kind");
      check_params("PARAMS after a bad kind");
    end

    // wrong lengths
    clear_counts();
    beats.push_back(header(KIND_SCALES, 0, 0, 9));
    for (int beat = 0; beat < 9; beat++) begin
      beats.push_back(data_beat(random_data(), beat == 8));
    end
    beats.push_back(header(KIND_FEATURES, 1, 1, 1088));
    beats.push_back(data_beat(random_data(), 1'b1));
    wait_idle();
    expect_errors(0, 2, 0, 0, 0, 0, "lengths");
    check(bank_writes == 0, "no write for a bad length");
    pixel_packet(KIND_FEATURES, 1, 1, "FEATURES after bad lengths");

    // header with tlast
    queue_params();
    wait_idle();
    check(weights_valid == 1'b1, "weights_valid before the short header");
    clear_counts();
    beats.push_back(header(KIND_PARAMS, 0, 0, 32, 1));
    wait_idle();
    expect_errors(0, 0, 1, 0, 0, 0, "tlast on the header");
    check(weights_valid == 1'b0, "weights_valid cleared by the accepted header");

    // short packet
    clear_counts();
    beats.push_back(header(KIND_PARAMS, 0, 0, 32));
    for (int beat = 0; beat < 5; beat++) begin
      beats.push_back(data_beat(random_data(), beat == 4));
    end
    queue_params();
    wait_idle();
    expect_errors(0, 0, 1, 0, 0, 0, "short PARAMS");
    check(param_writes == 2 + 16, $sformatf("%0d records for a short and a good packet", param_writes));
    check_params("PARAMS after a short packet");
    check(weights_valid == 1'b1, "weights_valid after the good packet");

    // short pixel packet, odd beat count, so the packer is left half full
    clear_counts();
    beats.push_back(header(KIND_LATENTS, 1, 1, 2048));
    for (int beat = 0; beat < 7; beat++) begin
      beats.push_back(data_beat(random_data(), beat == 6));
    end
    beats.push_back(header(KIND_FEATURES, 1, 1, 1024));
    for (int beat = 0; beat < 5; beat++) begin
      beats.push_back(data_beat(random_data(), beat == 4));
    end
    wait_idle();
    expect_errors(0, 0, 2, 0, 0, 0, "short pixel packets");
    check(filled_count == 0, "no bank filled by short packets");
    pixel_packet(KIND_FEATURES, 0, 1, "FEATURES after short packets");
    pixel_packet(KIND_LATENTS, 1, 0, "LATENTS after short packets");

    // long packet
    clear_counts();
    beats.push_back(header(KIND_SCALES, 0, 0, 8));
    for (int beat = 0; beat < 12; beat++) begin
      beats.push_back(data_beat(random_data(), beat == 11));
    end
    wait_idle();
    expect_errors(0, 0, 0, 1, 0, 0, "long SCALES");
    check(weights_valid == 1'b0, "weights_valid after a long packet");
    clear_counts();
    queue_scales();
    wait_idle();
    check(weights_valid == 1'b1, "weights_valid after SCALES");
    pixel_packet(KIND_LATENTS, 0, 0, "LATENTS after a long packet");

    // no header
    clear_counts();
    for (int beat = 0; beat < 6; beat++) begin
      data = random_data();
      beats.push_back(data_beat(data, beat == 5));
    end
    beats.push_back(data_beat(random_data(), 1'b1));
    wait_idle();
    expect_errors(0, 0, 0, 0, 2, 0, "no header");
    queue_params();
    wait_idle();
    check_params("PARAMS after beats without header");

    // configuration while a layer runs
    for (int source = 0; source < 2; source++) begin
      clear_counts();
      @(posedge clk);
      #0.1;
      layer_busy = source == 0;
      start_lock = source == 1;
      beats.push_back(header(KIND_WEIGHTS, 0, 0, 2560));
      for (int beat = 0; beat < 2560; beat++) begin
        beats.push_back(data_beat(random_data(), beat == 2559));
      end
      queue_pixels(KIND_FEATURES, 1, 1, int'(wr_bank));
      wait_idle();
      check_bank(int'(!wr_bank), "FEATURES after WEIGHTS while a layer runs");
      release_bank(int'(!wr_bank));
      expect_errors(0, 0, 0, 0, 0, 1, "WEIGHTS while a layer runs");
      check(weight_writes == 0, "no weight write while a layer runs");
      check(weights_valid == 1'b1, "weights_valid kept while a layer runs");
      @(posedge clk);
      #0.1;
      layer_busy = 1'b0;
      start_lock = 1'b0;
    end
    clear_counts();
    queue_weights();
    wait_idle();
    check_weights("WEIGHTS after the layer");
    expect_errors(0, 0, 0, 0, 0, 0, "WEIGHTS after the layer");
    end_test("each error followed by a good packet");
  endtask

  // Reset in beat k of a packet while the upstream goes on sending the rest of it
  task automatic reset_in_packet(input int kind, input int beat, input string what);
    int queued;
    clear_counts();
    if (kind == KIND_SCALES) begin
      queue_scales();
    end else if (kind == KIND_PARAMS) begin
      queue_params();
    end else begin
      queue_pixels(kind, 1, 1, int'(wr_bank));
    end
    queued = beats.size();
    while (queued - beats.size() < beat) begin
      @(posedge clk);
      #0.2;
    end
    taken_in_reset = 0;
    rst_n = 1'b0;
    repeat (3 + beat % 3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_idle();
    check(!taken_in_reset, $sformatf("%s: beat taken in reset", what));
    expect_errors(0, 0, 0, 0, beat == 0 ? 0 : 1, 0, what);
    check(filled_count == (beat == 0 && kind >= KIND_FEATURES ? 1 : 0), $sformatf("%s: bank filled", what));
    if (beat != 0) begin
      check(weights_valid == 1'b0 && bank_full == 2'b00 && wr_bank == 1'b0, $sformatf("%s: state after reset", what));
    end
    queue_scales();
    wait_idle();
    if (kind == KIND_PARAMS) begin
      clear_counts();
      queue_params();
      wait_idle();
      check(param_writes == 16, $sformatf("%s: records after the reset", what));
      check_params($sformatf("%s: PARAMS after the reset", what));
    end else begin
      pixel_packet(KIND_LATENTS, 1, 0, $sformatf("%s: LATENTS after the reset", what));
    end
  endtask

  task automatic test_reset_in_packet();
    int feature_beats [14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 64, 65, 511, 1023, 1024};
    int latent_beats [9] = '{0, 1, 2, 3, 4, 5, 8, 2047, 2048};
    begin_test("reset in each beat of a packet");
    stray_heads = 0;
    reset_pulse();
    for (int beat = 0; beat <= 8; beat++) begin
      reset_in_packet(KIND_SCALES, beat, $sformatf("SCALES beat %0d", beat));
    end
    for (int beat = 0; beat <= 32; beat++) begin
      reset_in_packet(KIND_PARAMS, beat, $sformatf("PARAMS beat %0d", beat));
    end
    foreach (feature_beats[index]) begin
      reset_pulse();
      reset_in_packet(KIND_FEATURES, feature_beats[index], $sformatf("FEATURES beat %0d", feature_beats[index]));
    end
    foreach (latent_beats[index]) begin
      reset_pulse();
      queue_scales();
      wait_idle();
      reset_in_packet(KIND_LATENTS, latent_beats[index], $sformatf("LATENTS beat %0d", latent_beats[index]));
    end
    stray_heads = 1;
    end_test("reset in each beat of a packet");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    test_weights_params();
    test_pixels();
    test_stall_when_full();
    test_bad_packets();
    test_reset_in_packet();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
