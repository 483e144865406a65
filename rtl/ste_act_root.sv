// Activation root register: channel group select, halo zero and the squarer input for norm passes

module ste_act_root #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      in_valid,
  input  logic [4:0]                in_ctrl,
  input  logic                      in_bank,
  input  logic [1:0]                in_macro_lo,
  input  logic [1:0]                in_macro_hi,
  input  logic [3:0]                in_group,
  input  logic [3:0]                in_size,
  input  logic                      in_zero,

  input  logic [255:0]              sram_rdata [6],
  input  logic [8*CIN_PER_TILE-1:0] squares,

  output logic                      bc_valid,
  output logic [4:0]                bc_ctrl,
  output logic [8*CIN_PER_TILE-1:0] bc_data
);

  import ste_pkg::*;

  localparam int N = CIN_PER_TILE;
  localparam int GROUPS = (CHANNELS + N - 1) / N;

  // controls aligned with the SRAM read data
  logic       read_valid;
  logic [4:0] read_ctrl;
  logic       read_bank;
  logic [1:0] read_macro_lo;
  logic [1:0] read_macro_hi;
  logic [3:0] read_group;
  logic [3:0] read_size;
  logic       read_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ctrl <= in_ctrl;
    read_bank <= in_bank;
    read_macro_lo <= in_macro_lo;
    read_macro_hi <= in_macro_hi;
    read_group <= in_group;
    read_size <= in_size;
    read_zero <= in_zero;
  end

  // pixel of 64 channels from the two words, with room for a short last group
  logic [255:0]       word_lo;
  logic [255:0]       word_hi;
  logic [8*(GROUPS+1)*N-1:0] pixel;
  logic [8*N-1:0]     conv_data;
  logic [8*N-1:0]     next_data;

  assign word_lo = sram_rdata[3 * read_bank + read_macro_lo];
  assign word_hi = sram_rdata[3 * read_bank + read_macro_hi];
  assign pixel = {{(8 * ((GROUPS + 1) * N - CHANNELS)){1'b0}}, word_hi, word_lo};
  assign conv_data = read_zero ? '0 : pixel[8 * N * read_group +: 8 * N];

  always_comb begin
    for (int k = 0; k < N; k++) begin
      if (4'(k) < read_size) begin
        next_data[8*k +: 8] = read_ctrl[BC_NORM] ? squares[8*k +: 8] : conv_data[8*k +: 8];
      end else begin
        next_data[8*k +: 8] = 8'd0;
      end
    end
  end

  // root register
  logic data_clk;

  ste_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (read_valid),
    .reset    (!rst_n),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= next_data;
    bc_ctrl <= read_ctrl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= read_valid;
    end
  end

endmodule
