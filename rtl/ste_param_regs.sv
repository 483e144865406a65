// Per-lane requantizer and normalizer parameters of the tile

module ste_param_regs #(
  parameter int LANES = ste_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   load,
  input  logic [36*LANES-1:0]    record,
  output logic [LANES-1:0][15:0] beta,
  output logic [LANES-1:0][7:0]  m1,
  output logic [LANES-1:0][4:0]  s1,
  output logic [LANES-1:0][4:0]  s2
);

  logic param_clk;

  ste_clock_gate u_param_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (reset),
    .test_mode(test_mode),
    .gated_clk(param_clk)
  );

  // The load term stays in D because the gate opens during reset and the parameters must
  // survive a core reset.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] param_beta;
    logic [7:0]  param_m1;
    logic [4:0]  param_s1;
    logic [4:0]  param_s2;

    always_ff @(posedge param_clk) begin
      if (load) begin
        param_beta <= record[36*l +: 16];
        param_m1 <= record[36*l+16 +: 8];
        param_s1 <= record[36*l+24 +: 5];
        param_s2 <= record[36*l+29 +: 5];
      end
    end

    assign beta[l] = param_beta;
    assign m1[l] = param_m1;
    assign s1[l] = param_s1;
    assign s2[l] = param_s2;
  end

endmodule
