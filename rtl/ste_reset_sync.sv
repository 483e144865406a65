// Reset synchronizer: assertion and release both follow the receiving clock

module ste_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n_sync
);

  // The raw reset goes only into the first stage. Synchronizing the assertion as well keeps
  // s_axis_tready and the clock gate enables from changing inside an upstream setup window.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
