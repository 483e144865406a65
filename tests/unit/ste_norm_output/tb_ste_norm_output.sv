// Exhaustive check of ste_norm_output over x, M in 256..511, e in 0..10 and s2, plus the zero flag

module tb_ste_norm_output;

  localparam int TAG_W = 4;
  localparam int LATENCY = 2;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [7:0]       in_x = '0;
  logic [8:0]       in_mant = '0;
  logic [3:0]       in_exp = '0;
  logic             in_zero = 1'b0;
  logic [4:0]       in_s2 = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [7:0]       out_y;
  logic [TAG_W-1:0] out_tag;

  ste_norm_output #(
    .TAG_W(TAG_W)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_x     (in_x),
    .in_mant  (in_mant),
    .in_exp   (in_exp),
    .in_zero  (in_zero),
    .in_s2    (in_s2),
    .in_tag   (in_tag),
    .out_valid(out_valid),
    .out_y    (out_y),
    .out_tag  (out_tag)
  );

  always #500 clk = ~clk;

  logic [7:0]       expected_y [LATENCY];
  logic [TAG_W-1:0] expected_tag [LATENCY];
  logic             expected_valid [LATENCY];
  longint           checks = 0;
  int               errors = 0;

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
      return 8'h7f;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return 8'(value);
  endfunction

  function automatic logic [7:0] reference(input logic [7:0] x, input logic [8:0] mant, input logic [3:0] exponent,
                                           input logic zero, input logic [4:0] s2);
    longint value;
    if (zero) begin
      return 8'd0;
    end
    value = (longint'($signed(x)) * longint'(mant)) <<< exponent;
    return sat8(rne_shift(value, int'(s2) + 8));
  endfunction

  // A simple delay line of expectations, because one input enters on every edge.
  always @(posedge clk) begin
    expected_valid[0] <= in_valid;
    expected_y[0] <= reference(in_x, in_mant, in_exp, in_zero, in_s2);
    expected_tag[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) begin
      expected_valid[k] <= expected_valid[k-1];
      expected_y[k] <= expected_y[k-1];
      expected_tag[k] <= expected_tag[k-1];
    end
  end

  always @(negedge clk) begin
    if (rst_n && expected_valid[LATENCY-1] !== out_valid) begin
      errors++;
      $display("out_valid %b, expected %b", out_valid, expected_valid[LATENCY-1]);
    end else if (rst_n && out_valid) begin
      checks++;
      if (out_y != expected_y[LATENCY-1] || out_tag != expected_tag[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch: y %0d tag %0d, expected y %0d tag %0d", $signed(out_y), out_tag,
                   $signed(expected_y[LATENCY-1]), expected_tag[LATENCY-1]);
        end
      end
    end
  end

  task automatic apply(input logic [7:0] x, input logic [8:0] mant, input logic [3:0] exponent, input logic zero,
                       input logic [4:0] s2);
    in_valid = 1'b1;
    in_x = x;
    in_mant = mant;
    in_exp = exponent;
    in_zero = zero;
    in_s2 = s2;
    in_tag = in_tag + 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    for (int k = 0; k < LATENCY; k++) begin
      expected_valid[k] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int x = 0; x < 256; x++) begin
      for (int mant = 256; mant < 512; mant++) begin
        for (int exponent = 0; exponent <= 10; exponent++) begin
          for (int s2 = 0; s2 < 32; s2++) begin
            apply(8'(x), 9'(mant), 4'(exponent), 1'b0, 5'(s2));
          end
        end
      end
      @(negedge clk);
    end

    // zero flag, renormalized exponent 11 and mantissas outside the normalized range
    for (int k = 0; k < 20000; k++) begin
      apply(8'($urandom), 9'($urandom), 4'($urandom_range(0, 11)), k % 3 == 0, 5'($urandom));
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_norm_output: %0d errors in %0d results", errors, checks);
    end
    $display("PASS tb_ste_norm_output: %0d results", checks);
    $finish;
  end

endmodule
