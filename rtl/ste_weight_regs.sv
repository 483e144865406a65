// Shadow and active weight registers of the tile

module ste_weight_regs #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE,
  parameter int LANES = ste_pkg::LANES
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_mode,
  input  logic                                load,
  input  logic [8*LANES*CIN_PER_TILE-1:0]     record,
  input  logic                                swap,
  output logic [LANES-1:0][8*CIN_PER_TILE-1:0] weight
);

  // shadow, in record order
  logic shadow_clk;
  logic [8*LANES*CIN_PER_TILE-1:0] weight_shadow;

  ste_clock_gate u_shadow_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (reset),
    .test_mode(test_mode),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    weight_shadow <= record;
  end

  // active, one vector per lane
  logic active_clk;

  ste_clock_gate u_active_gate (
    .clk      (clk),
    .enable   (swap),
    .reset    (reset),
    .test_mode(test_mode),
    .gated_clk(active_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [8*CIN_PER_TILE-1:0] shadow_lane;
    logic [8*CIN_PER_TILE-1:0] weight_active;

    // channel k of lane l sits at record byte 4k + l
    for (genvar k = 0; k < CIN_PER_TILE; k++) begin : g_channel
      assign shadow_lane[8*k +: 8] = weight_shadow[8*(LANES*k + l) +: 8];
    end

    always_ff @(posedge active_clk) begin
      weight_active <= shadow_lane;
    end

    assign weight[l] = weight_active;
  end

endmodule
