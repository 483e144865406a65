// Exhaustive check of the Booth rows: their sum minus 0x5500 is the signed product modulo 2^16

module tb_ste_booth_mult;

  logic [7:0]       multiplicand;
  logic [7:0]       multiplier;
  logic [4:0][15:0] rows;
  int               errors = 0;

  ste_booth_mult dut (
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .rows        (rows)
  );

  function automatic logic [15:0] reference(input logic [7:0] a, input logic [7:0] b);
    return 16'(int'($signed(a)) * int'($signed(b)));
  endfunction

  initial begin
    logic [15:0] total;
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        multiplicand = 8'(a);
        multiplier = 8'(b);
        #1;
        total = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] - 16'h5500;
        if (total != reference(multiplicand, multiplier)) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch %0d * %0d gives %0d", $signed(multiplicand), $signed(multiplier), $signed(total));
          end
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_booth_mult: %0d errors in 65536 cases", errors);
    end
    $display("PASS tb_ste_booth_mult: 65536 cases");
    $finish;
  end

endmodule
