// Clock gate wrapper around the kit's integrated clock gate

module ste_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // Forced open during the domain's reset, because every register is reset through D
  // and needs an edge to take it.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (test_mode),
    .GCLK(gated_clk)
  );

endmodule
