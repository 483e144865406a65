// Random blocks of 16-beat passes through ste_mac_lane, with gaps, corner operands and a reset in mid-pass

module tb_ste_mac_lane #(
  parameter int N = ste_pkg::CIN_PER_TILE
);

  localparam int TAG_W = 4;
  localparam int LATENCY = 3;
  localparam int BLOCKS = 600;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               test_mode = 1'b0;
  logic               in_valid = 1'b0;
  logic [8*N-1:0]     in_act = '0;
  logic [8*N-1:0]     in_weight = '0;
  logic               in_first = 1'b0;
  logic [31:0]        in_init = '0;
  logic               in_last = 1'b0;
  logic [TAG_W-1:0]   in_tag = '0;
  logic               out_valid;
  logic [31:0]        out_sum;
  logic [TAG_W-1:0]   out_tag;

  ste_mac_lane #(
    .CIN_PER_TILE(N),
    .TAG_W       (TAG_W)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (in_valid),
    .in_act   (in_act),
    .in_weight(in_weight),
    .in_first (in_first),
    .in_init  (in_init),
    .in_last  (in_last),
    .in_tag   (in_tag),
    .out_valid(out_valid),
    .out_sum  (out_sum),
    .out_tag  (out_tag)
  );

  always #500 clk = ~clk;

  typedef struct {
    longint     edge_number;
    logic [31:0] sum;
    logic [TAG_W-1:0] tag;
  } expected_t;

  expected_t   expected [$];
  logic [31:0] ring_model [16];
  longint      edge_count = 0;
  int          errors = 0;
  int          outputs = 0;
  int          beats = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic logic [7:0] operand();
    case ($urandom_range(0, 7))
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'hff;
      3: return 8'h00;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] dot(input logic [8*N-1:0] act, input logic [8*N-1:0] weight);
    int total;
    total = 0;
    for (int k = 0; k < N; k++) begin
      total += int'($signed(act[8*k +: 8])) * int'($signed(weight[8*k +: 8]));
    end
    return 32'(total);
  endfunction

  // Drives one beat for one cycle and updates the ring model. A beat driven in cycle t must come out
  // in cycle t + LATENCY, which is the edge count seen LATENCY negative edges later.
  task automatic send_beat(input int beat, input logic first, input logic last, input logic [31:0] init,
                           input logic all_min);
    logic [31:0] sum;
    for (int k = 0; k < N; k++) begin
      in_act[8*k +: 8] = all_min ? 8'h80 : operand();
      in_weight[8*k +: 8] = all_min ? 8'h80 : operand();
    end
    in_valid = 1'b1;
    in_first = first;
    in_last = last;
    in_init = init;
    in_tag = TAG_W'(beat);
    sum = (first ? init : ring_model[15]) + dot(in_act, in_weight);
    for (int k = 15; k > 0; k--) begin
      ring_model[k] = ring_model[k-1];
    end
    ring_model[0] = sum;
    if (last) begin
      expected.push_back('{edge_count + LATENCY, sum, TAG_W'(beat)});
    end
    beats++;
    @(negedge clk);
    in_valid = 1'b0;
    in_act = 'x;
    in_weight = 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // Output check on every edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() != 0 && expected[0].edge_number < edge_count) begin
        errors++;
        $display("missing output for edge %0d (tag %0d)", expected[0].edge_number, expected[0].tag);
        void'(expected.pop_front());
      end
      if (out_valid) begin
        outputs++;
        if (expected.size() == 0) begin
          errors++;
          $display("unexpected output at edge %0d", edge_count);
        end else begin
          if (expected[0].edge_number != edge_count || expected[0].sum != out_sum || expected[0].tag != out_tag) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch at edge %0d: sum %h tag %0d, expected edge %0d sum %h tag %0d", edge_count,
                       out_sum, out_tag, expected[0].edge_number, expected[0].sum, expected[0].tag);
            end
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  initial begin
    int passes;
    logic [31:0] init;
    logic all_min;

    idle(4);
    rst_n = 1'b1;
    idle(2);

    for (int block = 0; block < BLOCKS; block++) begin
      passes = $urandom_range(1, 9);
      all_min = (block % 50) == 7;
      case (block % 4)
        0: init = '0;
        1: init = 32'($urandom_range(0, 65535));
        2: init = $urandom;
        default: init = 32'h7fff_fff0;
      endcase
      for (int pass = 0; pass < passes; pass++) begin
        for (int beat = 0; beat < 16; beat++) begin
          send_beat(beat, pass == 0, pass == passes - 1, init, all_min);
          if (block % 5 == 3 && $urandom_range(0, 3) == 0) begin
            idle($urandom_range(1, 3));
          end
        end
        if ($urandom_range(0, 2) == 0) begin
          idle($urandom_range(1, 20));
        end
      end

      // reset in the middle of a pass, then start a fresh block
      if (block == BLOCKS / 2) begin
        for (int beat = 0; beat < 7; beat++) begin
          send_beat(beat, 1'b1, 1'b0, '0, 1'b0);
        end
        rst_n = 1'b0;
        idle(3);
        if (out_valid) begin
          errors++;
          $display("out_valid during reset");
        end
        expected.delete();
        rst_n = 1'b1;
      end
    end

    idle(LATENCY + 4);
    if (expected.size() != 0) begin
      errors++;
      $display("%0d outputs never appeared", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_mac_lane N=%0d: %0d errors in %0d beats", N, errors, beats);
    end
    $display("PASS tb_ste_mac_lane N=%0d: %0d beats, %0d sums checked", N, beats, outputs);
    $finish;
  end

endmodule
