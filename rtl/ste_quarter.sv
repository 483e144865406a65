// Quarter register stage between the roots and the four tiles of one column pair

module ste_quarter #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE,
  parameter int QUARTER = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       bc_valid,
  input  logic [4:0]                 bc_ctrl,
  input  logic [8*CIN_PER_TILE-1:0]  bc_data,
  input  logic                       wt_load,
  input  logic [3:0]                 wt_tile,
  input  logic                       wt_param,
  input  logic [32*CIN_PER_TILE-1:0] wt_data,
  input  logic [3:0]                 ga_req,
  input  logic [4:0]                 ga_sel,
  input  logic [31:0]                tile_ga_data [4],

  output logic                       tile_rst_n,
  output logic                       tile_bc_valid,
  output logic [4:0]                 tile_bc_ctrl,
  output logic [8*CIN_PER_TILE-1:0]  tile_bc_data,
  output logic [3:0]                 tile_wt_load,
  output logic                       tile_wt_param,
  output logic [32*CIN_PER_TILE-1:0] tile_wt_data,
  output logic [3:0]                 tile_ga_req,
  output logic [4:0]                 tile_ga_sel,
  output logic [127:0]               gather_data
);

  logic wt_here;

  assign wt_here = wt_load && wt_tile[3:2] == 2'(QUARTER);

  // reset stage and valid bits
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_bc_valid <= 1'b0;
      tile_wt_load <= 4'd0;
      tile_ga_req <= 4'd0;
    end else begin
      tile_bc_valid <= bc_valid;
      for (int slot = 0; slot < 4; slot++) begin
        tile_wt_load[slot] <= wt_here && wt_tile[1:0] == 2'(slot);
      end
      tile_ga_req <= ga_req;
    end
  end

  // broadcast
  logic bc_clk;

  ste_clock_gate u_bc_gate (
    .clk      (clk),
    .enable   (bc_valid),
    .reset    (!rst_n),
    .test_mode(test_mode),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    tile_bc_ctrl <= bc_ctrl;
    tile_bc_data <= bc_data;
  end

  // weight bus
  logic wt_clk;

  ste_clock_gate u_wt_gate (
    .clk      (clk),
    .enable   (wt_here),
    .reset    (!rst_n),
    .test_mode(test_mode),
    .gated_clk(wt_clk)
  );

  always_ff @(posedge wt_clk) begin
    tile_wt_param <= wt_param;
    tile_wt_data <= wt_data;
  end

  // gather requests and return
  always_ff @(posedge clk) begin
    tile_ga_sel <= ga_sel;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      gather_data[32*slot +: 32] <= tile_ga_data[slot];
    end
  end

endmodule
