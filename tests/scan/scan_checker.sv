// Shift driver and checker for parallel scan chains
`timescale 1ns / 1ps

module scan_checker #(
  parameter int CHAINS = 4,
  parameter int PATTERN = 128,
  parameter int MAX_CYCLES = 32768
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  int traced_length [CHAINS];
  int traced_parity [CHAINS];
  int cycles;

  logic [CHAINS-1:0] in_bits [MAX_CYCLES];
  logic [CHAINS-1:0] out_bits [MAX_CYCLES];

  // chain table from the netlist trace
  initial begin
    string path;
    int    handle;
    int    longest;

    done = 1'b0;
    passed = 1'b0;
    scan_in = 'x;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_checker: no +chains= file");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_checker: cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d", traced_length[chain], traced_parity[chain]) != 2) begin
        $fatal(1, "scan_checker: %s has fewer than %0d chains", path, CHAINS);
      end
      if (traced_length[chain] > longest) begin
        longest = traced_length[chain];
      end
    end
    $fclose(handle);
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_checker: %0d shift cycles exceed MAX_CYCLES", cycles);
    end
  end

  // shift
  // A xorshift generator per chain gives the pattern. The output is sampled at the falling edge
  // just before the next bit is applied, so out_bits[t] is the last flop after rising edge t.
  logic [31:0] state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
    end
    #1;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        in_bits[cycle][chain] = state[chain][0];
      end
      scan_in = in_bits[cycle];
      @(negedge clk);
      out_bits[cycle] = scan_out;
    end
    check();
    done = 1'b1;
  end

  // comparison
  // Every flop starts unknown, so the first known bit at scan_out measures the chain length
  // independently of the trace, and comparing it with the first bit shifted in gives the
  // inversion parity.
  task automatic check();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int measured_parity;
      int wrong;
      int unknown;
      int length;
      logic observed;

      // Icarus 13 misreads $isunknown of a variable bit-select of an array word, so every bit
      // is copied to a scalar before it is tested.
      length = traced_length[chain];
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        observed = out_bits[cycle][chain];
        if (!$isunknown(observed)) begin
          first_known = cycle;
        end
      end

      wrong = 0;
      unknown = 0;
      measured_parity = -1;
      if (length > 0) begin
        for (int cycle = length - 1; cycle < cycles; cycle++) begin
          logic expected;
          expected = in_bits[cycle - length + 1][chain] ^ traced_parity[chain][0];
          observed = out_bits[cycle][chain];
          if ($isunknown(observed)) begin
            unknown++;
          end else if (observed !== expected) begin
            wrong++;
          end
        end
        observed = out_bits[length - 1][chain];
        if (!$isunknown(observed)) begin
          measured_parity = observed ^ in_bits[0][chain];
        end
      end

      if (length > 0 && first_known + 1 == length && measured_parity == traced_parity[chain]
          && wrong == 0 && unknown == 0) begin
        $display("scan chain %0d: %0d flops, parity %0d, %0d bits shifted through, no loss",
                 chain, length, traced_parity[chain], cycles - length + 1);
      end else begin
        failures++;
        $display("scan chain %0d: FAIL traced %0d flops, first known bit after %0d shifts, parity traced %0d measured %0d, %0d wrong and %0d unknown bits",
                 chain, length, first_known + 1, traced_parity[chain], measured_parity, wrong, unknown);
      end
    end
    passed = (failures == 0);
  endtask

endmodule
