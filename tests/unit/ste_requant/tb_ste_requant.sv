// Random and corner-case check of ste_requant, with every shift and exact ties

module tb_ste_requant;

  localparam int TAG_W = 4;
  localparam int LATENCY = 2;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [31:0]      in_acc = '0;
  logic [7:0]       in_m1 = '0;
  logic [4:0]       in_s1 = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [7:0]       out_x;
  logic [TAG_W-1:0] out_tag;

  ste_requant #(
    .TAG_W(TAG_W)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_acc   (in_acc),
    .in_m1    (in_m1),
    .in_s1    (in_s1),
    .in_tag   (in_tag),
    .out_valid(out_valid),
    .out_x    (out_x),
    .out_tag  (out_tag)
  );

  always #500 clk = ~clk;

  logic [7:0]       expected_x [LATENCY];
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

  function automatic logic [7:0] reference(input logic [31:0] acc, input logic [7:0] m1, input logic [4:0] s1);
    return sat8(rne_shift(longint'($signed(acc)) * longint'(m1), int'(s1)));
  endfunction

  always @(posedge clk) begin
    expected_valid[0] <= in_valid;
    expected_x[0] <= reference(in_acc, in_m1, in_s1);
    expected_tag[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) begin
      expected_valid[k] <= expected_valid[k-1];
      expected_x[k] <= expected_x[k-1];
      expected_tag[k] <= expected_tag[k-1];
    end
  end

  always @(negedge clk) begin
    if (rst_n && expected_valid[LATENCY-1] !== out_valid) begin
      errors++;
      $display("out_valid %b, expected %b", out_valid, expected_valid[LATENCY-1]);
    end else if (rst_n && out_valid) begin
      checks++;
      if (out_x != expected_x[LATENCY-1] || out_tag != expected_tag[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch: x %0d tag %0d, expected x %0d tag %0d", $signed(out_x), out_tag,
                   $signed(expected_x[LATENCY-1]), expected_tag[LATENCY-1]);
        end
      end
    end
  end

  task automatic apply(input logic [31:0] acc, input logic [7:0] m1, input logic [4:0] s1);
    in_valid = 1'b1;
    in_acc = acc;
    in_m1 = m1;
    in_s1 = s1;
    in_tag = in_tag + 1'b1;
    @(negedge clk);
    if ($urandom_range(0, 15) == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  // Accumulators near the saturation and tie points of shift s
  function automatic logic [31:0] near(input int shift, input int offset);
    longint base;
    base = longint'($urandom_range(0, 300)) - 150;
    return 32'((base <<< shift) + offset);
  endfunction

  logic [31:0] corner_acc [8] = '{32'h0, 32'h1, 32'hffff_ffff, 32'h7fff_ffff, 32'h8000_0000,
                                  32'h00ff_ffff, 32'hff00_0000, 32'h0000_0080};
  logic [7:0]  corner_m1 [5] = '{8'd0, 8'd1, 8'd2, 8'd128, 8'd255};

  initial begin
    for (int k = 0; k < LATENCY; k++) begin
      expected_valid[k] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // corners over every shift
    for (int a = 0; a < 8; a++) begin
      for (int m = 0; m < 5; m++) begin
        for (int s = 0; s < 32; s++) begin
          apply(corner_acc[a], corner_m1[m], 5'(s));
        end
      end
    end

    // exact ties and their neighbours with m1 = 1
    for (int s = 1; s < 32; s++) begin
      for (int k = 0; k < 2000; k++) begin
        apply(near(s, (1 << (s - 1)) + $urandom_range(0, 2) - 1), 8'd1, 5'(s));
      end
    end

    // random accumulators of random size
    for (int k = 0; k < 500000; k++) begin
      apply(32'($signed($urandom) >>> $urandom_range(0, 31)), 8'($urandom), 5'($urandom));
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_requant: %0d errors in %0d results", errors, checks);
    end
    $display("PASS tb_ste_requant: %0d results", checks);
    $finish;
  end

endmodule
