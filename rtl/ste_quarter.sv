// Quarter register stage between the roots and the four tiles of one column pair

module ste_quarter #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       bc_valid,
  input  logic [4:0]                 bc_ctrl,
  input  logic [8*CIN_PER_TILE-1:0]  bc_data,
  input  logic [3:0]                 wt_load,
  input  logic                       wt_enable,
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

  // Every input arrives over up to 300 um of wire from the band centre, so it goes straight into
  // a register. The valid bits have no reset here because the root's valid registers are reset
  // and flush this stage one cycle later. The four quarters register the same inputs, so keep
  // stops synthesis from merging them into one register that drives all sixteen tiles.
  (* keep *)
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_bc_valid <= bc_valid;
    tile_wt_load <= wt_load;
    tile_ga_req <= ga_req;
  end

  // broadcast
  logic bc_clk;

  ste_clock_gate u_bc_gate (
    .clk      (clk),
    .enable   (bc_valid),
    .reset    (1'b0),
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
    .enable   (wt_enable),
    .reset    (1'b0),
    .test_mode(test_mode),
    .gated_clk(wt_clk)
  );

  always_ff @(posedge wt_clk) begin
    tile_wt_param <= wt_param;
    tile_wt_data <= wt_data;
  end

  // gather requests and return
  (* keep *)
  always_ff @(posedge clk) begin
    tile_ga_sel <= ga_sel;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      gather_data[32*slot +: 32] <= tile_ga_data[slot];
    end
  end

endmodule
