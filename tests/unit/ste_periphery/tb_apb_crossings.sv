// Unit bench: APB register block with the start and status crossings

`timescale 1ns / 1ps

module tb_apb_crossings;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int RUN_LENGTH = 150;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TILES = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_CYCLES = 12'h014;

  localparam int BIT_BUSY = 0;
  localparam int BIT_DONE = 1;
  localparam int BIT_CORE_RESET = 7;
  localparam int BIT_ERR_START = 14;

  // Clocks and raw resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.37;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // Reset synchronizers as in the top
  logic rst_n_c;
  logic prst_n;
  logic core_rst_n_p;
  logic apb_rst_n_c;

  ste_reset_sync u_sync_core (.clk(clk), .rst_n_raw(rst_n), .rst_n_sync(rst_n_c));
  ste_reset_sync u_sync_apb (.clk(pclk), .rst_n_raw(presetn), .rst_n_sync(prst_n));
  ste_reset_sync u_sync_core_p (.clk(pclk), .rst_n_raw(rst_n), .rst_n_sync(core_rst_n_p));
  ste_reset_sync u_sync_apb_c (.clk(clk), .rst_n_raw(presetn), .rst_n_sync(apb_rst_n_c));

  // APB pins
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Internal wiring
  logic        start_req;
  logic [7:0]  start_tiles;
  logic        start_idle;
  logic        start_answer;
  logic        start_accepted;
  logic        core_busy;
  logic        status_valid;
  logic [5:0]  status_err;
  logic        status_done;
  logic [31:0] status_cycles;
  logic        run_start;
  logic [7:0]  run_tiles;
  logic        start_lock;
  logic        weights_valid;
  logic [5:0]  stream_err;
  logic        run_done;
  logic [31:0] run_cycles;
  logic        layer_busy;

  ste_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_rst_n_p  (core_rst_n_p),
    .test_mode     (test_mode),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .start_req     (start_req),
    .start_tiles   (start_tiles),
    .start_idle    (start_idle),
    .start_answer  (start_answer),
    .start_accepted(start_accepted),
    .core_busy     (core_busy),
    .status_valid  (status_valid),
    .status_err    (status_err),
    .status_done   (status_done),
    .status_cycles (status_cycles)
  );

  ste_cdc_start u_cdc_start (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_rst_n_p  (core_rst_n_p),
    .start_req     (start_req),
    .start_tiles   (start_tiles),
    .start_idle    (start_idle),
    .start_answer  (start_answer),
    .start_accepted(start_accepted),
    .clk           (clk),
    .rst_n         (rst_n_c),
    .apb_rst_n_c   (apb_rst_n_c),
    .test_mode     (test_mode),
    .weights_valid (weights_valid),
    .run_start     (run_start),
    .run_tiles     (run_tiles),
    .start_lock    (start_lock)
  );

  ste_cdc_status u_cdc_status (
    .clk          (clk),
    .rst_n        (rst_n_c),
    .apb_rst_n_c  (apb_rst_n_c),
    .test_mode    (test_mode),
    .stream_err   (stream_err),
    .run_done     (run_done),
    .run_cycles   (run_cycles),
    .layer_busy   (layer_busy),
    .pclk         (pclk),
    .prst_n       (prst_n),
    .status_valid (status_valid),
    .status_err   (status_err),
    .status_done  (status_done),
    .status_cycles(status_cycles),
    .core_busy    (core_busy)
  );

  int payload_errors = 0;

  // Core model: a run lasts RUN_LENGTH cycles and reports cycles_pattern
  logic        weights_loaded = 1'b0;
  logic [31:0] cycles_pattern = 32'h0000_1234;
  logic [5:0]  error_inject = '0;
  logic        done_inject = 1'b0;
  int          run_count = 0;
  int          run_counter = 0;
  logic [7:0]  last_run_tiles;
  realtime     last_run_time;
  realtime     core_reset_time = -1.0;

  assign weights_valid = weights_loaded;
  assign stream_err = error_inject;

  always @(posedge clk) begin
    if (!rst_n_c) begin
      weights_loaded <= 1'b0;
      layer_busy <= 1'b0;
      run_done <= 1'b0;
      run_counter <= 0;
    end else begin
      run_done <= 1'b0;
      if (run_start) begin
        layer_busy <= 1'b1;
        run_counter <= RUN_LENGTH;
      end else if (run_counter > 1) begin
        run_counter <= run_counter - 1;
      end else if (run_counter == 1) begin
        run_counter <= 0;
        run_done <= 1'b1;
      end else if (done_inject) begin
        run_done <= 1'b1;
      end
      if (run_done) begin
        layer_busy <= 1'b0;
      end
    end
  end

  assign run_cycles = cycles_pattern;

  always @(posedge clk) begin
    if (run_start && rst_n_c) begin
      run_count <= run_count + 1;
      last_run_tiles <= run_tiles;
      last_run_time = $realtime;
    end
    if (rst_n_c === 1'b0 && core_reset_time < 0.0) begin
      core_reset_time = $realtime;
    end
  end

  // Every status that pclk takes must be one that the core sent: something pending, and the
  // cycle count of the run that went with the done.
  always @(negedge pclk) begin
    if (status_valid === 1'b1) begin
      if (!(|status_err || status_done) || (status_done && status_cycles !== cycles_pattern)) begin
        $display("  check failed: status taken as err %06b done %b cycles %08x (at %0t)",
                 status_err, status_done, status_cycles, $realtime);
        payload_errors++;
      end
    end
  end

  // Bookkeeping
  int passed = 0;
  int failed = 0;
  int test_errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      test_errors++;
      $display("  check failed: %s (at %0t)", what, $realtime);
    end
  endtask

  task automatic begin_test(input string name);
    test_errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_test(input string name);
    test_errors += payload_errors;
    payload_errors = 0;
    if (test_errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (%0d checks)", name, test_errors);
    end
  endtask

  // APB master
  // An APB reset aborts a transfer in progress, as the master shares presetn.
  task automatic apb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic error);
    @(posedge pclk);
    #0.2;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || presetn === 1'b0) begin
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #0.2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'b1111);
    logic [31:0] unused_data;
    logic        unused_error;
    apb_transfer(address, 1'b1, data, strobe, unused_data, unused_error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(address, 1'b0, 32'd0, 4'b0000, data, error);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    check(((data ^ expected) & mask) == 32'd0 && !$isunknown(data),
          $sformatf("%s: read %08x, expected %08x (mask %08x)", what, data, expected, mask));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_not_busy(input int limit);
    logic [31:0] data;
    for (int index = 0; index < limit; index++) begin
      apb_read(ADDR_STATUS, data);
      if (data[BIT_BUSY] == 1'b0) begin
        return;
      end
    end
    check(1'b0, "BUSY did not clear");
  endtask

  // Whole reset of both domains from a random register state
  task automatic reset_all();
    error_inject = '0;
    done_inject = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH + 7.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(4);
    core_reset_time = -1.0;
    run_count = 0;
  endtask

  task automatic load_weights();
    @(posedge clk);
    weights_loaded <= 1'b1;
  endtask

  task automatic clear_status();
    apb_write(ADDR_STATUS, 32'h0000_7FFE);
  endtask

  task automatic inject_errors(input logic [5:0] errors, input bit with_done);
    @(posedge clk);
    #0.1;
    error_inject = errors;
    done_inject = with_done;
    @(posedge clk);
    #0.1;
    error_inject = '0;
    done_inject = 1'b0;
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h020, 12'hFFC, 12'h100};
    begin_test("registers");
    reset_all();
    read_check(ADDR_ID, 32'h5354_0100 | 32'(ste_pkg::CIN_PER_TILE), 32'hFFFF_FFFF, "ID");
    read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL reads 0");
    read_check(ADDR_TILES, 32'd1, 32'hFFFF_FFFF, "TILES reset");
    read_check(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS reset");
    read_check(ADDR_IRQ_EN, 32'd0, 32'hFFFF_FFFF, "IRQ_EN reset");
    read_check(ADDR_CYCLES, 32'd0, 32'hFFFF_FFFF, "CYCLES reset");
    apb_write(ADDR_TILES, 32'hFFFF_FFA5);
    read_check(ADDR_TILES, 32'h0000_00A5, 32'hFFFF_FFFF, "TILES write");
    apb_write(ADDR_TILES, 32'h0000_005A, 4'b1110);
    read_check(ADDR_TILES, 32'h0000_00A5, 32'hFFFF_FFFF, "TILES without pstrb[0]");
    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_EN, 32'h0000_7F82, 32'hFFFF_FFFF, "IRQ_EN defined bits");
    apb_write(ADDR_IRQ_EN, 32'h0000_0000, 4'b0001);
    read_check(ADDR_IRQ_EN, 32'h0000_7F00, 32'hFFFF_FFFF, "IRQ_EN low byte");
    apb_write(ADDR_IRQ_EN, 32'h0000_0000, 4'b0010);
    read_check(ADDR_IRQ_EN, 32'h0000_0000, 32'hFFFF_FFFF, "IRQ_EN high byte");
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_CYCLES, 32'hFFFF_FFFF);
    read_check(ADDR_ID, 32'h5354_0100 | 32'(ste_pkg::CIN_PER_TILE), 32'hFFFF_FFFF, "ID read-only");
    read_check(ADDR_CYCLES, 32'd0, 32'hFFFF_FFFF, "CYCLES read-only");
    foreach (unmapped[index]) begin
      logic [11:0] address;
      address = unmapped[index];
      apb_transfer(address, 1'b0, 32'd0, 4'b0000, data, error);
      check(error === 1'b1 && data === 32'd0, $sformatf("unmapped read %03x", address));
      apb_transfer(address, 1'b1, 32'hFFFF_FFFF, 4'b1111, data, error);
      check(error === 1'b1, $sformatf("unmapped write %03x", address));
    end
    apb_transfer(ADDR_STATUS, 1'b0, 32'd0, 4'b0000, data, error);
    check(error === 1'b0, "mapped read has no pslverr");
    read_check(ADDR_TILES, 32'h0000_00A5, 32'hFFFF_FFFF, "TILES after unmapped writes");
    end_test("registers");
  endtask

  task automatic test_error_bits();
    logic [31:0] data;
    begin_test("error bits, W1C and irq");
    reset_all();
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      apb_write(ADDR_IRQ_EN, 32'd1 << (8 + bit_index));
      inject_errors(6'd1 << bit_index, 1'b0);
      wait_pclk(8);
      read_check(ADDR_STATUS, 32'd1 << (8 + bit_index), 32'hFFFF_FFFF, $sformatf("error bit %0d", bit_index));
      check(apb_irq === 1'b1, $sformatf("irq for error bit %0d", bit_index));
      apb_write(ADDR_STATUS, ~(32'd1 << (8 + bit_index)));
      read_check(ADDR_STATUS, 32'd1 << (8 + bit_index), 32'hFFFF_FFFF, "W1C of other bits keeps it");
      apb_write(ADDR_STATUS, 32'd1 << (8 + bit_index), 4'b0001);
      read_check(ADDR_STATUS, 32'd1 << (8 + bit_index), 32'hFFFF_FFFF, "W1C needs pstrb[1]");
      apb_write(ADDR_STATUS, 32'd1 << (8 + bit_index));
      read_check(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "W1C clears");
      wait_pclk(2);
      check(apb_irq === 1'b0, "irq falls after W1C");
    end
    apb_write(ADDR_IRQ_EN, 32'd0);
    inject_errors(6'b101010, 1'b0);
    inject_errors(6'b010101, 1'b0);
    wait_pclk(12);
    read_check(ADDR_STATUS, 32'h0000_3F00, 32'hFFFF_FFFF, "errors accumulate over two transfers");
    check(apb_irq === 1'b0, "no irq while disabled");
    apb_write(ADDR_IRQ_EN, 32'h0000_0100);
    wait_pclk(2);
    check(apb_irq === 1'b1, "irq follows IRQ_EN");
    clear_status();
    end_test("error bits, W1C and irq");
  endtask

  task automatic test_start_accepted();
    logic [31:0] data;
    begin_test("START accepted, DONE and CYCLES");
    reset_all();
    load_weights();
    apb_write(ADDR_IRQ_EN, 32'h0000_0002);
    apb_write(ADDR_TILES, 32'd3);
    cycles_pattern = 32'hA5C3_0F71;
    apb_write(ADDR_CTRL, 32'd1);
    apb_read(ADDR_STATUS, data);
    check(data[BIT_BUSY] === 1'b1, "BUSY right after START");
    apb_write(ADDR_CTRL, 32'd1);
    read_check(ADDR_STATUS, 32'd1 << BIT_ERR_START, 32'd1 << BIT_ERR_START, "START while BUSY refused");
    wait_not_busy(60);
    check(run_count == 1, $sformatf("one run for two writes (%0d)", run_count));
    check(last_run_tiles == 8'd3, "run_tiles");
    read_check(ADDR_STATUS, 32'h0000_4002, 32'hFFFF_FFFF, "DONE and ERR_START");
    read_check(ADDR_CYCLES, 32'hA5C3_0F71, 32'hFFFF_FFFF, "CYCLES");
    check(apb_irq === 1'b1, "irq on DONE");
    clear_status();
    apb_write(ADDR_CTRL, 32'd1, 4'b1110);
    wait_pclk(20);
    check(run_count == 1, "START needs pstrb[0]");
    apb_write(ADDR_CTRL, 32'd2);
    wait_pclk(20);
    check(run_count == 1, "CTRL bit 1 does not start");
    cycles_pattern = 32'h0000_0042;
    apb_write(ADDR_CTRL, 32'd1);
    wait_not_busy(60);
    check(run_count == 2, "second run");
    read_check(ADDR_CYCLES, 32'h0000_0042, 32'hFFFF_FFFF, "CYCLES of the second run");
    end_test("START accepted, DONE and CYCLES");
  endtask

  task automatic test_start_refused();
    begin_test("START refused by the core");
    reset_all();
    apb_write(ADDR_TILES, 32'd2);
    apb_write(ADDR_CTRL, 32'd1);
    wait_not_busy(30);
    check(run_count == 0, "no run without weights");
    read_check(ADDR_STATUS, 32'd1 << BIT_ERR_START, 32'hFFFF_FFFF, "ERR_START without weights");
    clear_status();
    load_weights();
    apb_write(ADDR_TILES, 32'd0);
    apb_write(ADDR_CTRL, 32'd1);
    wait_not_busy(30);
    check(run_count == 0, "no run with TILES = 0");
    read_check(ADDR_STATUS, 32'd1 << BIT_ERR_START, 32'hFFFF_FFFF, "ERR_START with TILES = 0");
    clear_status();
    apb_write(ADDR_TILES, 32'd1);
    apb_write(ADDR_CTRL, 32'd1);
    wait_not_busy(60);
    check(run_count == 1, "run after refusals");
    read_check(ADDR_STATUS, 32'd1 << BIT_DONE, 32'hFFFF_FFFF, "DONE after refusals");
    end_test("START refused by the core");
  endtask

  task automatic test_status_transfer();
    begin_test("status transfer with done and errors");
    reset_all();
    load_weights();
    apb_write(ADDR_TILES, 32'd1);
    apb_write(ADDR_CTRL, 32'd1);
    wait_pclk(2);
    cycles_pattern = 32'h7E57_AB1E;
    wait (layer_busy === 1'b1);
    wait (run_counter == 2);
    inject_errors(6'b100001, 1'b0);
    wait_not_busy(60);
    read_check(ADDR_STATUS, 32'h0000_2102, 32'hFFFF_FFFF, "done with errors");
    read_check(ADDR_CYCLES, 32'h7E57_AB1E, 32'hFFFF_FFFF, "CYCLES with errors");
    end_test("status transfer with done and errors");
  endtask

  // Core reset alone in each nanosecond after a START write
  task automatic test_core_reset_in_start();
    logic [31:0] data;
    int          runs_before;
    begin_test("core reset in each cycle of a start");
    for (int offset = 0; offset < 90; offset += 1) begin
      reset_all();
      load_weights();
      apb_write(ADDR_TILES, 32'd1);
      apb_write(ADDR_CTRL, 32'd1);
      #(real'(offset));
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      wait_pclk(30);
      check(run_count <= 1, $sformatf("offset %0d: %0d runs for one write", offset, run_count));
      if (run_count == 1) begin
        check(last_run_time < core_reset_time, $sformatf("offset %0d: run started after the core reset", offset));
      end
      apb_read(ADDR_STATUS, data);
      check(data[BIT_CORE_RESET] === 1'b1, $sformatf("offset %0d: CORE_RESET", offset));
      check(data[BIT_BUSY] === 1'b0, $sformatf("offset %0d: BUSY after core reset", offset));
      check(data[BIT_DONE] === 1'b0, $sformatf("offset %0d: DONE after core reset", offset));
      clear_status();
      runs_before = run_count;
      load_weights();
      cycles_pattern = 32'(offset + 1000);
      apb_write(ADDR_CTRL, 32'd1);
      wait_not_busy(60);
      check(run_count == runs_before + 1, $sformatf("offset %0d: start after the reset", offset));
      read_check(ADDR_STATUS, 32'd1 << BIT_DONE, 32'hFFFF_FFFF, $sformatf("offset %0d: DONE after the reset", offset));
      read_check(ADDR_CYCLES, 32'(offset + 1000), 32'hFFFF_FFFF, $sformatf("offset %0d: CYCLES", offset));
    end
    end_test("core reset in each cycle of a start");
  endtask

  // Core resets shorter than the minimum but seen in pclk must not repeat a start either
  task automatic test_short_core_reset();
    logic [31:0] data;
    int          runs_before;
    begin_test("short core resets during a start");
    for (int length = 12; length < 40; length += 3) begin
      for (int offset = 0; offset < 80; offset += 3) begin
        reset_all();
        load_weights();
        apb_write(ADDR_TILES, 32'd1);
        apb_write(ADDR_CTRL, 32'd1);
        #(real'(offset));
        rst_n = 1'b0;
        #(real'(length));
        rst_n = 1'b1;
        wait_pclk(30);
        check(run_count <= 1, $sformatf("length %0d offset %0d: %0d runs for one write", length, offset, run_count));
        wait_not_busy(40);
        apb_read(ADDR_STATUS, data);
        check(data[BIT_ERR_START] === 1'b0, $sformatf("length %0d offset %0d: stale request answered", length, offset));
        clear_status();
        runs_before = run_count;
        load_weights();
        apb_write(ADDR_CTRL, 32'd1);
        wait_not_busy(60);
        check(run_count == runs_before + 1, $sformatf("length %0d offset %0d: start after the reset", length, offset));
      end
    end
    end_test("short core resets during a start");
  endtask

  // APB reset alone in each nanosecond after a START write
  task automatic test_apb_reset_in_start();
    logic [31:0] data;
    int          runs_before;
    begin_test("APB reset in each cycle of a start");
    for (int offset = 0; offset < 90; offset += 1) begin
      reset_all();
      load_weights();
      apb_write(ADDR_TILES, 32'd1);
      cycles_pattern = 32'h0000_0BAD;
      apb_write(ADDR_CTRL, 32'd1);
      #(real'(offset));
      presetn = 1'b0;
      #(RESET_LENGTH);
      presetn = 1'b1;
      wait (apb_pready === 1'b1);
      check(run_count <= 1, $sformatf("offset %0d: %0d runs for one write", offset, run_count));
      apb_read(ADDR_TILES, data);
      check(data === 32'd1, $sformatf("offset %0d: first access after the APB reset", offset));
      wait_not_busy(80);
      apb_read(ADDR_STATUS, data);
      check(data === 32'd0, $sformatf("offset %0d: STATUS %08x after a done of a start from before the reset", offset, data));
      read_check(ADDR_CYCLES, 32'd0, 32'hFFFF_FFFF, $sformatf("offset %0d: CYCLES untouched", offset));
      runs_before = run_count;
      cycles_pattern = 32'(offset + 2000);
      apb_write(ADDR_TILES, 32'd1);
      apb_write(ADDR_CTRL, 32'd1);
      wait_not_busy(60);
      check(run_count == runs_before + 1, $sformatf("offset %0d: start after the reset", offset));
      read_check(ADDR_STATUS, 32'd1 << BIT_DONE, 32'hFFFF_FFFF, $sformatf("offset %0d: DONE after the reset", offset));
      read_check(ADDR_CYCLES, 32'(offset + 2000), 32'hFFFF_FFFF, $sformatf("offset %0d: CYCLES", offset));
    end
    end_test("APB reset in each cycle of a start");
  endtask

  // Either reset alone in each nanosecond of a status transfer
  task automatic test_reset_in_status(input bit core_side);
    logic [31:0] status;
    logic [31:0] cycles;
    string       name;
    name = core_side ? "core reset in each cycle of a status transfer"
                     : "APB reset in each cycle of a status transfer";
    begin_test(name);
    for (int offset = 0; offset < 72; offset += 1) begin
      reset_all();
      load_weights();
      apb_write(ADDR_TILES, 32'd1);
      cycles_pattern = 32'h1111_0000 + 32'(offset);
      apb_write(ADDR_CTRL, 32'd1);
      wait (run_counter == 2);
      @(posedge clk);
      @(posedge clk);
      #0.1;
      error_inject = 6'b011001;
      @(posedge clk);
      #0.1;
      error_inject = '0;
      #(real'(offset));
      if (core_side) begin
        rst_n = 1'b0;
      end else begin
        presetn = 1'b0;
      end
      #(RESET_LENGTH);
      rst_n = 1'b1;
      presetn = 1'b1;
      wait (apb_pready === 1'b1);
      wait_pclk(40);
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_CYCLES, cycles);
      check(!$isunknown(status) && !$isunknown(cycles), $sformatf("offset %0d: unknown bits", offset));
      check(status[14:8] == 7'd0 || status[14:8] == 7'b0011001,
            $sformatf("offset %0d: partial error set %08x", offset, status));
      if (core_side) begin
        check(status[BIT_CORE_RESET] === 1'b1, $sformatf("offset %0d: CORE_RESET", offset));
        if (status[BIT_DONE]) begin
          check(cycles == cycles_pattern && status[14:8] == 7'b0011001,
                $sformatf("offset %0d: DONE with CYCLES %08x errors %02x", offset, cycles, status[14:8]));
        end else begin
          check(cycles == 32'd0, $sformatf("offset %0d: CYCLES %08x without DONE", offset, cycles));
        end
      end else begin
        check(status[BIT_DONE] === 1'b0 && status[BIT_CORE_RESET] === 1'b0 && cycles == 32'd0,
              $sformatf("offset %0d: STATUS %08x CYCLES %08x after the APB reset", offset, status, cycles));
      end
      check(status[BIT_BUSY] === 1'b0, $sformatf("offset %0d: BUSY", offset));
      check(run_count == 1, $sformatf("offset %0d: runs %0d", offset, run_count));
    end
    end_test(name);
  endtask

  // Both resets together at random points of a run
  task automatic test_both_resets();
    logic [31:0] status;
    begin_test("both resets together");
    for (int trial = 0; trial < 20; trial++) begin
      reset_all();
      load_weights();
      apb_write(ADDR_TILES, 32'd1);
      apb_write(ADDR_CTRL, 32'd1);
      #(real'($urandom_range(0, 300)) + 0.25);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      presetn = 1'b1;
      wait (apb_pready === 1'b1);
      apb_read(ADDR_STATUS, status);
      check(status == 32'd0, $sformatf("trial %0d: STATUS %08x after both resets", trial, status));
      wait_pclk(30);
      check(run_count <= 1, $sformatf("trial %0d: runs", trial));
      load_weights();
      apb_write(ADDR_TILES, 32'd0);
      apb_write(ADDR_CTRL, 32'd1);
      wait_not_busy(60);
      read_check(ADDR_STATUS, 32'd1 << BIT_ERR_START, 32'd1 << BIT_ERR_START, "TILES = 0 after reset");
    end
    end_test("both resets together");
  endtask

  // START in the first pclk cycle after the core reset is seen released
  task automatic test_access_after_core_reset();
    logic [31:0] status;
    begin_test("START right after a core reset");
    reset_all();
    apb_write(ADDR_TILES, 32'd1);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait (core_rst_n_p === 1'b1);
    load_weights();
    apb_write(ADDR_CTRL, 32'd1);
    wait_not_busy(60);
    apb_read(ADDR_STATUS, status);
    check(run_count == 1 && status[BIT_DONE] === 1'b1, "start in the first cycles after a core reset");
    end_test("START right after a core reset");
  endtask

  initial begin
    test_registers();
    test_error_bits();
    test_start_accepted();
    test_start_refused();
    test_status_transfer();
    test_access_after_core_reset();
    test_core_reset_in_start();
    test_short_core_reset();
    test_apb_reset_in_start();
    test_reset_in_status(1'b1);
    test_reset_in_status(1'b0);
    test_both_resets();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
