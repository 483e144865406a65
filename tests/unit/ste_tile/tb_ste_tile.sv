// Unit testbench of ste_tile, driven at the tile pins

`timescale 1ns / 1ps

module tb_ste_tile;

  import ste_pkg::*;

  localparam int N = CIN_PER_TILE;
  localparam int X_BOUND = TILE_X_LATENCY;
  localparam int Y_BOUND = TILE_Y_LATENCY;

  // pins
  logic            clk = 1'b0;
  logic            rst_n;
  logic            bc_valid;
  logic [8*N-1:0]  bc_data;
  logic [4:0]      bc_ctrl;
  logic [32*N-1:0] wt_data;
  logic            wt_load;
  logic            wt_param;
  logic            ga_req;
  logic [4:0]      ga_sel;
  logic [31:0]     ga_data;
  logic            ga_valid;
  logic [3:0]      scan_out;

  always #0.5 clk = ~clk;

  ste_tile dut (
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
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  // reference arithmetic
  function automatic longint rne_shift(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;

    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half) begin
      return quotient + 1;
    end
    if (remainder == half) begin
      return quotient + (quotient & 1);
    end
    return quotient;
  endfunction

  function automatic int sat8(longint value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return int'(value);
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;

    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      longint trial = root | (64'sd1 << bit_index);

      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic int requant(longint acc, int m1, int s1);
    return sat8(rne_shift(acc * m1, s1));
  endfunction

  function automatic int normalize(int x, longint n, int s2);
    int exponent;
    int log2n;
    longint scaled;
    longint root;
    longint mant;
    bit guard;
    bit sticky;

    if (n <= 0) begin
      return 0;
    end
    log2n = 0;
    while ((64'sd1 << (log2n + 1)) <= n) begin
      log2n++;
    end
    exponent = log2n / 2;
    scaled = n << (2 * (10 - exponent));
    root = isqrt(scaled);
    mant = root >> 2;
    guard = root[1];
    sticky = root[0] | (root * root != scaled);
    if (guard && (sticky || mant[0])) begin
      mant++;
    end
    if (mant == 512) begin
      mant = 256;
      exponent++;
    end
    return sat8(rne_shift(longint'(x) * mant * (64'sd1 << exponent), s2 + 8));
  endfunction

  // pin schedule, one entry per cycle
  localparam int MAX_CYCLES = 8192;

  logic            sched_rst_n[MAX_CYCLES];
  logic            sched_bc_valid[MAX_CYCLES];
  logic [8*N-1:0]  sched_bc_data[MAX_CYCLES];
  logic [4:0]      sched_bc_ctrl[MAX_CYCLES];
  logic [32*N-1:0] sched_wt_data[MAX_CYCLES];
  logic            sched_wt_load[MAX_CYCLES];
  logic            sched_wt_param[MAX_CYCLES];
  logic            sched_ga_req[MAX_CYCLES];
  logic [4:0]      sched_ga_sel[MAX_CYCLES];
  int              schedule_length = 0;

  typedef struct {
    int          cycle;
    logic        check_data;
    logic [31:0] data;
    string       what;
  } gather_t;

  typedef struct {
    int   c_last;
    logic norm;
    logic buffer;
  } block_t;

  gather_t expected_gathers[$];
  block_t  timed_blocks[$];

  int passed = 0;
  int failed = 0;

  function automatic void pad_to(int index);
    while (schedule_length <= index) begin
      sched_rst_n[schedule_length] = 1'b1;
      sched_bc_valid[schedule_length] = 1'b0;
      sched_bc_data[schedule_length] = '0;
      sched_bc_ctrl[schedule_length] = '0;
      sched_wt_data[schedule_length] = '0;
      sched_wt_load[schedule_length] = 1'b0;
      sched_wt_param[schedule_length] = 1'b0;
      sched_ga_req[schedule_length] = 1'b0;
      sched_ga_sel[schedule_length] = '0;
      schedule_length++;
    end
  endfunction

  function automatic void idle_cycles(int count);
    pad_to(schedule_length + count - 1);
  endfunction

  // reference state
  int   reference[2][16][4];
  int   ref_m1[4];
  int   ref_s1[4];
  int   ref_s2[4];
  int   ref_beta[4];

  function automatic void load_params(int m1[4], int s1[4], int s2[4], int beta[4]);
    int index = schedule_length;

    pad_to(index);
    sched_wt_load[index] = 1'b1;
    sched_wt_param[index] = 1'b1;
    for (int l = 0; l < 4; l++) begin
      sched_wt_data[index][36*l +: 36] = {2'b0, 5'(s2[l]), 5'(s1[l]), 8'(m1[l]), 16'(beta[l])};
      ref_m1[l] = m1[l];
      ref_s1[l] = s1[l];
      ref_s2[l] = s2[l];
      ref_beta[l] = beta[l];
    end
  endfunction

  // One pass of 16 beats from cycle start. The record of the following pass is loaded at edge
  // c + 1 + tile, with the tile index drawn at random.
  function automatic int add_pass(int start, logic [7:0] act[16][N], logic first, logic last, logic norm,
                                  logic buffer, logic [32*N-1:0] following, logic has_following);
    int tile = $urandom_range(0, 15);

    pad_to(start + 15);
    for (int n = 0; n < 16; n++) begin
      sched_bc_valid[start + n] = 1'b1;
      sched_bc_ctrl[start + n] = {buffer, norm, last, first, n == 0};
      for (int k = 0; k < N; k++) begin
        sched_bc_data[start + n][8*k +: 8] = act[n][k];
      end
    end
    if (has_following) begin
      pad_to(start + 1 + tile);
      sched_wt_load[start + 1 + tile] = 1'b1;
      sched_wt_param[start + 1 + tile] = 1'b0;
      sched_wt_data[start + 1 + tile] = following;
    end
    return start + 15;
  endfunction

  function automatic logic [32*N-1:0] pack_record(logic [7:0] weight[4][N]);
    logic [32*N-1:0] record = '0;

    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < N; k++) begin
        record[(4*k + l)*8 +: 8] = weight[l][k];
      end
    end
    return record;
  endfunction

  // cycle of the next pass's first beat
  int next_start;

  // A block of passes on one buffer, starting at next_start. With preload set, the shadow is
  // loaded 0 to 3 cycles before the first beat. With chained set, the last pass loads the first
  // record of the block that follows. A non-negative abort_after cuts the last pass with a reset
  // after that many beats.
  function automatic void add_block(logic norm, logic buffer, int passes, int gap_max, logic preload,
                                    logic [7:0] first_weight[4][N], logic chained,
                                    logic [7:0] chained_weight[4][N],
                                    int abort_after = -1, int gamma_mode = 0);
    logic [7:0] act[16][N];
    logic [7:0] weight[4][N];
    logic [7:0] following[4][N];
    longint     sum[16][4];
    int         c_last;
    block_t     timing;

    for (int n = 0; n < 16; n++) begin
      for (int l = 0; l < 4; l++) begin
        sum[n][l] = norm ? longint'(ref_beta[l]) : 0;
      end
    end

    weight = first_weight;
    if (preload) begin
      int index = next_start;

      pad_to(index);
      sched_wt_load[index] = 1'b1;
      sched_wt_param[index] = 1'b0;
      sched_wt_data[index] = pack_record(weight);
      next_start = index + $urandom_range(0, 3);
    end

    for (int p = 0; p < passes; p++) begin
      logic is_last = (p == passes - 1);

      // following pass weights
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < N; k++) begin
          if (is_last) begin
            following[l][k] = chained_weight[l][k];
          end else if (norm) begin
            following[l][k] = gamma_byte(gamma_mode, l);
          end else begin
            following[l][k] = 8'($urandom);
          end
        end
      end

      // activations: INT8 for conv, squares 0..127 for norm
      for (int n = 0; n < 16; n++) begin
        for (int k = 0; k < N; k++) begin
          act[n][k] = norm ? 8'($urandom_range(0, 127)) : 8'($urandom);
        end
      end

      if (is_last && abort_after >= 0) begin
        c_last = add_pass(next_start, act, p == 0, 1'b1, norm, buffer, '0, 1'b0);
        pad_to(next_start + abort_after + 5);
        for (int i = next_start + abort_after; i < schedule_length; i++) begin
          sched_bc_valid[i] = 1'b0;
          sched_wt_load[i] = 1'b0;
          sched_rst_n[i] = 1'b0;
        end
        next_start = schedule_length;
        return;
      end

      c_last = add_pass(next_start, act, p == 0, is_last, norm, buffer, pack_record(following),
                        !is_last || chained);
      for (int n = 0; n < 16; n++) begin
        for (int l = 0; l < 4; l++) begin
          for (int k = 0; k < N; k++) begin
            sum[n][l] += longint'($signed(act[n][k])) * longint'($signed(weight[l][k]));
          end
        end
      end
      weight = following;
      next_start = c_last + 1 + $urandom_range(0, gap_max);
    end

    for (int n = 0; n < 16; n++) begin
      for (int l = 0; l < 4; l++) begin
        if (norm) begin
          reference[buffer][n][l] = normalize(reference[buffer][n][l], sum[n][l], ref_s2[l]);
        end else begin
          reference[buffer][n][l] = requant(sum[n][l], ref_m1[l], ref_s1[l]);
        end
      end
    end
    timing.c_last = c_last;
    timing.norm = norm;
    timing.buffer = buffer;
    timed_blocks.push_back(timing);
  endfunction

  function automatic logic [7:0] gamma_byte(int mode, int lane);
    case (mode)
      1: return lane == 3 ? 8'($urandom_range(128, 255)) : 8'($urandom_range(0, 127));
      2: return lane == 0 ? 8'd0 : 8'($urandom_range(0, 127));
      default: return 8'($urandom_range(0, 127));
    endcase
  endfunction

  // gather requests from a given cycle on, one pixel a cycle
  function automatic void add_gathers(int start, logic buffer, string what);
    pad_to(start + 15);
    for (int n = 0; n < 16; n++) begin
      gather_t expected;

      sched_ga_req[start + n] = 1'b1;
      sched_ga_sel[start + n] = {buffer, 4'(n)};
      for (int l = 0; l < 4; l++) begin
        expected.data[8*l +: 8] = 8'(reference[buffer][n][l]);
      end
      expected.cycle = start + n + 2;
      expected.check_data = 1'b1;
      expected.what = $sformatf("%s, buffer %0d pixel %0d", what, buffer, n);
      expected_gathers.push_back(expected);
    end
  endfunction

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  initial begin : stimulus
    logic [7:0] first_weights[4][N];
    logic [7:0] chained[4][N];
    logic [7:0] third[4][N];
    int m1[4];
    int s1[4];
    int s2[4];
    int beta[4];
    int seed;
    int x_worst;
    int y_worst;
    int write_count;
    block_t block;
    gather_t after_reset;
    int reset_end;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    x_worst = 0;
    y_worst = 0;
    write_count = 0;

    // reset
    pad_to(5);
    for (int i = 0; i < 6; i++) begin
      sched_rst_n[i] = 1'b0;
    end
    idle_cycles(3);

    // first parameter set, lane 3 with beta = 0
    m1 = '{37, 200, 1, 255};
    s1 = '{12, 15, 3, 17};
    s2 = '{9, 10, 4, 8};
    beta = '{1000, 65535, 17, 0};
    load_params(m1, s1, s2, beta);
    idle_cycles(2);

    // conv A on buffer 0, conv B on buffer 1
    foreach (first_weights[l, k]) first_weights[l][k] = 8'($urandom);
    foreach (chained[l, k]) chained[l][k] = 8'($urandom);
    next_start = schedule_length;
    add_block(1'b0, 1'b0, 3, 4, 1'b1, first_weights, 1'b1, chained);
    add_block(1'b0, 1'b1, 2, 6, 1'b0, chained, 1'b0, chained);
    idle_cycles(Y_BOUND + 4);
    add_gathers(schedule_length, 1'b0, "conv x");
    add_gathers(schedule_length, 1'b1, "conv x");
    idle_cycles(4);

    // norm C on buffer 0 while buffer 1 is gathered, then norm D on buffer 1 with a negative
    // sum in lane 3
    foreach (first_weights[l, k]) first_weights[l][k] = 8'($urandom_range(0, 127));
    foreach (chained[l, k]) chained[l][k] = gamma_byte(1, l);
    next_start = schedule_length;
    add_block(1'b1, 1'b0, 3, 3, 1'b1, first_weights, 1'b1, chained);
    add_gathers(timed_blocks[$].c_last - 10, 1'b1, "x during norm");
    add_block(1'b1, 1'b1, 2, 0, 1'b0, chained, 1'b0, chained, -1, 1);
    idle_cycles(Y_BOUND + 4);
    add_gathers(schedule_length, 1'b0, "norm y");
    add_gathers(schedule_length, 1'b1, "norm y");
    idle_cycles(4);

    // conv E cut by a reset in its last pass
    foreach (first_weights[l, k]) first_weights[l][k] = 8'($urandom);
    next_start = schedule_length;
    add_block(1'b0, 1'b0, 2, 2, 1'b1, first_weights, 1'b0, first_weights, 9);

    // First cycles after the reset, with a second parameter set of edge values (lane 0 with
    // beta = 0 and zero gamma). The tile is still in reset at the edge that samples rst_n high,
    // so the gather request of that cycle is dropped. The next one is served, with data that the
    // reset left in the buffer. The parameters load at once because their register holds through
    // reset.
    reset_end = schedule_length;
    m1 = '{0, 255, 128, 3};
    s1 = '{0, 31, 0, 20};
    s2 = '{31, 0, 12, 2};
    beta = '{0, 1, 40000, 255};
    load_params(m1, s1, s2, beta);
    pad_to(reset_end + 1);
    sched_ga_req[reset_end] = 1'b1;
    sched_ga_sel[reset_end] = 5'h13;
    sched_ga_req[reset_end + 1] = 1'b1;
    sched_ga_sel[reset_end + 1] = 5'h05;
    after_reset.cycle = reset_end + 3;
    after_reset.check_data = 1'b0;
    after_reset.data = '0;
    after_reset.what = "gather in the first cycle after reset";
    expected_gathers.push_back(after_reset);
    idle_cycles(2);

    // clean conv F and norm G on buffer 0, conv H on buffer 1, back to back
    foreach (first_weights[l, k]) first_weights[l][k] = 8'($urandom);
    foreach (chained[l, k]) chained[l][k] = gamma_byte(2, l);
    foreach (third[l, k]) third[l][k] = 8'($urandom);
    next_start = schedule_length;
    add_block(1'b0, 1'b0, 3, 5, 1'b1, first_weights, 1'b1, chained);
    add_block(1'b1, 1'b0, 2, 1, 1'b0, chained, 1'b1, third, -1, 2);
    add_block(1'b0, 1'b1, 2, 0, 1'b0, third, 1'b0, third);
    idle_cycles(Y_BOUND + 4);
    add_gathers(schedule_length, 1'b0, "after reset y");
    add_gathers(schedule_length, 1'b1, "after reset x");
    idle_cycles(4);

    // play the schedule
    for (int i = 0; i < schedule_length; i++) begin
      @(negedge clk);

      // writes that land at edge i
      if (dut.write_enable === 1'b1) begin
        if (timed_blocks.size() > 0 && i > timed_blocks[0].c_last - 15
            && dut.write_select_y == timed_blocks[0].norm && dut.write_buffer == timed_blocks[0].buffer) begin
          write_count++;
          if (write_count == 16) begin
            block = timed_blocks.pop_front();
            write_count = 0;
            if (block.norm) begin
              y_worst = (i - block.c_last > y_worst) ? i - block.c_last : y_worst;
              check(i - block.c_last <= Y_BOUND,
                    $sformatf("last y write at c_last + %0d", i - block.c_last));
            end else begin
              x_worst = (i - block.c_last > x_worst) ? i - block.c_last : x_worst;
              check(i - block.c_last <= X_BOUND,
                    $sformatf("last x write at c_last + %0d", i - block.c_last));
            end
          end
        end
      end

      // gather port
      if (expected_gathers.size() != 0 && expected_gathers[0].cycle == i) begin
        gather_t expected;

        expected = expected_gathers.pop_front();

        check(ga_valid === 1'b1 && (ga_data === expected.data || !expected.check_data),
              $sformatf("%s: got %b %h, expected %h", expected.what, ga_valid, ga_data, expected.data));
      end else begin
        check(ga_valid === 1'b0 && ga_data === 32'd0,
              $sformatf("idle gather port at cycle %0d: %b %h", i, ga_valid, ga_data));
      end

      rst_n = sched_rst_n[i];
      bc_valid = sched_bc_valid[i];
      bc_data = sched_bc_data[i];
      bc_ctrl = sched_bc_ctrl[i];
      wt_data = sched_wt_data[i];
      wt_load = sched_wt_load[i];
      wt_param = sched_wt_param[i];
      ga_req = sched_ga_req[i];
      ga_sel = sched_ga_sel[i];
    end

    check(timed_blocks.size() == 0, $sformatf("%0d blocks did not write all 16 values", timed_blocks.size()));
    check(expected_gathers.size() == 0, $sformatf("%0d gathers not seen", expected_gathers.size()));
    $display("worst last write: x at c_last + %0d (bound %0d), y at c_last + %0d (bound %0d)",
             x_worst, X_BOUND, y_worst, Y_BOUND);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ste_tile unit bench failed");
    end
    $finish;
  end

endmodule
