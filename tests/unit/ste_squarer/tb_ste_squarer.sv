// Exhaustive check of ste_squarer

module tb_ste_squarer;

  logic [7:0] x;
  logic [7:0] s;
  int         errors = 0;

  ste_squarer dut (
    .x(x),
    .s(s)
  );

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

  function automatic int reference(input logic [7:0] value);
    longint square;
    longint rounded;
    square = longint'($signed(value)) * longint'($signed(value));
    rounded = rne_shift(square, 7);
    return int'(rounded > 127 ? 127 : rounded);
  endfunction

  initial begin
    for (int value = 0; value < 256; value++) begin
      x = 8'(value);
      #1;
      if (int'(s) != reference(x)) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch x=%0d s=%0d expected %0d", $signed(x), s, reference(x));
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_squarer: %0d errors in 256 cases", errors);
    end
    $display("PASS tb_ste_squarer: 256 cases");
    $finish;
  end

endmodule
