// Random and corner-case check of ste_dequant, with every scale and shift for the corner latents

module tb_ste_dequant;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_latent = '0;
  logic [7:0]  in_scale = '0;
  logic [4:0]  in_shift = '0;
  logic        out_valid;
  logic [7:0]  out_act;

  ste_dequant dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_latent(in_latent),
    .in_scale (in_scale),
    .in_shift (in_shift),
    .out_valid(out_valid),
    .out_act  (out_act)
  );

  always #500 clk = ~clk;

  logic [7:0] expected_act [LATENCY];
  logic       expected_valid [LATENCY];
  longint     checks = 0;
  int         errors = 0;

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

  function automatic logic [7:0] reference(input logic [15:0] latent, input logic [7:0] scale, input logic [4:0] shift);
    return sat8(rne_shift(longint'($signed(latent)) * longint'(scale), int'(shift)));
  endfunction

  always @(posedge clk) begin
    expected_valid[0] <= in_valid;
    expected_act[0] <= reference(in_latent, in_scale, in_shift);
    for (int k = 1; k < LATENCY; k++) begin
      expected_valid[k] <= expected_valid[k-1];
      expected_act[k] <= expected_act[k-1];
    end
  end

  always @(negedge clk) begin
    if (rst_n && expected_valid[LATENCY-1] !== out_valid) begin
      errors++;
      $display("out_valid %b, expected %b", out_valid, expected_valid[LATENCY-1]);
    end else if (rst_n && out_valid) begin
      checks++;
      if (out_act != expected_act[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch: a %0d, expected %0d", $signed(out_act), $signed(expected_act[LATENCY-1]));
        end
      end
    end
  end

  task automatic apply(input logic [15:0] latent, input logic [7:0] scale, input logic [4:0] shift);
    in_valid = 1'b1;
    in_latent = latent;
    in_scale = scale;
    in_shift = shift;
    @(negedge clk);
    if ($urandom_range(0, 15) == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  logic [15:0] corner_latent [10] = '{16'h0000, 16'h0001, 16'hffff, 16'h7fff, 16'h8000, 16'h0080, 16'hff80,
                                      16'h007f, 16'hff7f, 16'h0100};

  initial begin
    for (int k = 0; k < LATENCY; k++) begin
      expected_valid[k] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // corner latents with every scale and shift
    for (int l = 0; l < 10; l++) begin
      for (int q = 0; q < 256; q++) begin
        for (int s = 0; s < 32; s++) begin
          apply(corner_latent[l], 8'(q), 5'(s));
        end
      end
    end

    // exact ties with scale 1 and their neighbours
    for (int s = 1; s < 16; s++) begin
      for (int k = 0; k < 2000; k++) begin
        apply(16'((($urandom_range(0, 255) - 128) << s) + (1 << (s - 1)) + $urandom_range(0, 2) - 1), 8'd1, 5'(s));
      end
    end

    // random
    for (int k = 0; k < 500000; k++) begin
      apply(16'($urandom), 8'($urandom), 5'($urandom));
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_dequant: %0d errors in %0d results", errors, checks);
    end
    $display("PASS tb_ste_dequant: %0d results", checks);
    $finish;
  end

endmodule
