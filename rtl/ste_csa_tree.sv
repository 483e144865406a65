// Carry-save reduction of ROWS addends to a sum and a carry word
//
// Each level compresses groups of four rows with 4:2 compressors and a leftover group of three
// with a 3:2 compressor, until two rows remain. The compressors work on whole words, and
// carries that leave the top bit are dropped, so the result is exact modulo 2^WIDTH.

module ste_csa_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count);
    int rest;
    rest = count % 4;
    return 2 * (count / 4) + (rest == 3 ? 2 : rest);
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level_rows[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 4;
    localparam int REST = COUNT % 4;

    // 4:2 compressors
    for (genvar g = 0; g < GROUPS; g++) begin : g_compress4
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] d;
      logic [WIDTH-1:0] inner_sum;
      logic [WIDTH-1:0] inner_carry;

      assign a = level_rows[l][4*g];
      assign b = level_rows[l][4*g+1];
      assign c = level_rows[l][4*g+2];
      assign d = level_rows[l][4*g+3];
      assign inner_sum = a ^ b ^ c;
      assign inner_carry = ((a & b) | (a & c) | (b & c)) << 1;
      assign level_rows[l+1][2*g] = inner_sum ^ inner_carry ^ d;
      assign level_rows[l+1][2*g+1] = ((inner_sum & inner_carry) | (inner_sum & d) | (inner_carry & d)) << 1;
    end

    // leftover rows
    if (REST == 3) begin : g_compress3
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[l][4*GROUPS];
      assign b = level_rows[l][4*GROUPS+1];
      assign c = level_rows[l][4*GROUPS+2];
      assign level_rows[l+1][2*GROUPS] = a ^ b ^ c;
      assign level_rows[l+1][2*GROUPS+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end else begin : g_pass
      for (genvar r = 0; r < REST; r++) begin : g_row
        assign level_rows[l+1][2*GROUPS+r] = level_rows[l][4*GROUPS+r];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = level_rows[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = level_rows[LEVELS][0];
    assign carry = level_rows[LEVELS][1];
  end

endmodule
