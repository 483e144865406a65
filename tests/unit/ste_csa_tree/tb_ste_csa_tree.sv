// Random check of ste_csa_tree at the lane's size and at small row counts

module tb_ste_csa_tree;

  localparam int WIDTH = 19;
  localparam int CASES = 20000;

  int errors = 0;
  int checks = 0;

  for (genvar count = 1; count <= 41; count++) begin : g_size
    if (count <= 9 || count == 31 || count == 36 || count == 41) begin : g_used
      logic [count-1:0][WIDTH-1:0] rows;
      logic [WIDTH-1:0]            sum;
      logic [WIDTH-1:0]            carry;

      ste_csa_tree #(
        .ROWS (count),
        .WIDTH(WIDTH)
      ) dut (
        .rows (rows),
        .sum  (sum),
        .carry(carry)
      );

      function automatic logic [WIDTH-1:0] reference(input logic [count-1:0][WIDTH-1:0] values);
        logic [WIDTH-1:0] total;
        total = '0;
        for (int r = 0; r < count; r++) begin
          total = total + values[r];
        end
        return total;
      endfunction

      initial begin
        for (int n = 0; n < CASES; n++) begin
          for (int r = 0; r < count; r++) begin
            case (n % 4)
              0: rows[r] = '1;
              1: rows[r] = WIDTH'($urandom);
              2: rows[r] = WIDTH'($urandom) & WIDTH'($urandom);
              default: rows[r] = WIDTH'($urandom) | WIDTH'($urandom);
            endcase
          end
          #1;
          checks++;
          if (WIDTH'(sum + carry) != reference(rows)) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch with %0d rows: %h + %h, expected %h", count, sum, carry, reference(rows));
            end
          end
        end
      end
    end
  end

  initial begin
    #(CASES + 1);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_ste_csa_tree: %0d errors in %0d cases", errors, checks);
    end
    $display("PASS tb_ste_csa_tree: %0d cases", checks);
    $finish;
  end

endmodule
