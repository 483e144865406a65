// Exhaustive check of ste_sqrt over 0 .. 2^22 - 1, plus negative inputs

module tb_ste_sqrt;

  localparam int TAG_W = 4;
  localparam int LATENCY = 7;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [31:0]      in_n = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [8:0]       out_mant;
  logic [3:0]       out_exp;
  logic             out_zero;
  logic [TAG_W-1:0] out_tag;

  ste_sqrt #(
    .TAG_W(TAG_W)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_n     (in_n),
    .in_tag   (in_tag),
    .out_valid(out_valid),
    .out_mant (out_mant),
    .out_exp  (out_exp),
    .out_zero (out_zero),
    .out_tag  (out_tag)
  );

  always #500 clk = ~clk;

  typedef struct {
    longint           edge_number;
    logic [31:0]      n;
    logic [13:0]      result;
    logic [TAG_W-1:0] tag;
  } expected_t;

  expected_t expected [$];
  longint    edge_count = 0;
  int        errors = 0;
  int        outputs = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic longint isqrt(input longint value);
    longint root;
    root = longint'($floor($sqrt(real'(value))));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // {zero, exponent, mantissa}
  function automatic logic [13:0] reference(input logic [31:0] n);
    longint value;
    longint scaled;
    longint root;
    int     exponent;
    int     log2;
    longint mantissa;
    logic   guard;
    logic   sticky;
    value = longint'($signed(n));
    if (value <= 0) begin
      return {1'b1, 4'd0, 9'd0};
    end
    log2 = 0;
    while ((value >> (log2 + 1)) != 0) begin
      log2++;
    end
    exponent = log2 / 2;
    scaled = value << (2 * (10 - exponent));
    root = isqrt(scaled);
    mantissa = root >> 2;
    guard = root[1];
    sticky = root[0] | (root * root != scaled);
    if (guard && (sticky || mantissa[0])) begin
      mantissa++;
    end
    if (mantissa == 512) begin
      mantissa = 256;
      exponent++;
    end
    return {1'b0, 4'(exponent), 9'(mantissa)};
  endfunction

  task automatic apply(input logic [31:0] n);
    in_valid = 1'b1;
    in_n = n;
    in_tag = TAG_W'($urandom);
    expected.push_back('{edge_count + LATENCY, n, reference(n), in_tag});
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    if (expected.size() != 0 && expected[0].edge_number < edge_count) begin
      errors++;
      $display("missing output for n=%0d", $signed(expected[0].n));
      void'(expected.pop_front());
    end
    if (out_valid) begin
      outputs++;
      if (expected.size() == 0) begin
        errors++;
        $display("unexpected output at edge %0d", edge_count);
      end else begin
        if (expected[0].edge_number != edge_count || expected[0].result != {out_zero, out_exp, out_mant}
            || expected[0].tag != out_tag) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch n=%0d: zero %0d exp %0d mant %0d, expected zero %0d exp %0d mant %0d",
                     $signed(expected[0].n), out_zero, out_exp, out_mant, expected[0].result[13],
                     expected[0].result[12:9], expected[0].result[8:0]);
          end
        end
        void'(expected.pop_front());
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < (1 << 22); n++) begin
      apply(32'(n));
      if (n % 100003 == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end

    // non-positive inputs give the zero flag
    apply(32'h8000_0000);
    apply(32'hffff_ffff);
    for (int k = 0; k < 1000; k++) begin
      apply(32'h8000_0000 | 32'($urandom));
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("%0d outputs never appeared", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_sqrt: %0d errors in %0d results", errors, outputs);
    end
    $display("PASS tb_ste_sqrt: %0d results", outputs);
    $finish;
  end

endmodule
