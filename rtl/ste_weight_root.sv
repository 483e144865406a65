// Weight root register with the record gearbox and the parameter record path
//
// Weight and gamma records are packed at 32 bits per channel of their group, so below eight
// channels a record can start anywhere on a 32-bit boundary and run into the next word. We keep
// the last two words read and cut each record out of that 512-bit window at the offset the
// sequencer sends with the read. At eight channels a record is exactly one word. Parameter records
// from the input stream use the same bus while no layer runs.

module ste_weight_root #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       in_load,
  input  logic [3:0]                 in_tile,
  input  logic                       in_new,
  input  logic [3:0]                 in_shift,
  input  logic [3:0]                 in_size,
  input  logic [2:0]                 in_macro,
  input  logic [255:0]               sram_rdata [5],

  input  logic                       param_valid,
  input  logic [3:0]                 param_tile,
  input  logic [255:0]               param_data,

  output logic [15:0]                wt_load,
  output logic [3:0]                 wt_quarter,
  output logic                       wt_param,
  output logic [32*CIN_PER_TILE-1:0] wt_data
);

  localparam int N = CIN_PER_TILE;

  // controls aligned with the SRAM read data
  logic       read_load;
  logic [3:0] read_tile;
  logic [2:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_load <= 1'b0;
    end else begin
      read_load <= in_load;
    end
  end

  always_ff @(posedge clk) begin
    read_tile <= in_tile;
    read_macro <= in_macro;
  end

  logic [255:0]   word;
  logic [32*N-1:0] record;

  assign word = sram_rdata[read_macro];

  if (N == 8) begin : g_pass

    assign record = word;

  end else begin : g_gearbox

    logic         read_new;
    logic [3:0]   read_shift;
    logic [3:0]   read_size;
    logic [255:0] word_last;
    logic [255:0] word_prev;
    logic [767:0] window;
    logic [32*N-1:0] cut;
    logic         words_clk;

    always_ff @(posedge clk) begin
      read_new <= in_new;
      read_shift <= in_shift;
      read_size <= in_size;
    end

    assign window = read_new ? {256'd0, word, word_last} : {256'd0, word_last, word_prev};
    assign cut = window[32 * read_shift +: 32 * N];

    always_comb begin
      for (int k = 0; k < N; k++) begin
        record[32*k +: 32] = 4'(k) < read_size ? cut[32*k +: 32] : 32'd0;
      end
    end

    ste_clock_gate u_words_gate (
      .clk      (clk),
      .enable   (read_load && read_new),
      .reset    (!rst_n),
      .test_mode(test_mode),
      .gated_clk(words_clk)
    );

    always_ff @(posedge words_clk) begin
      word_last <= word;
      word_prev <= word_last;
    end

  end

  // root register, weights first
  logic       load;
  logic [3:0] load_tile;
  logic       data_clk;

  assign load = read_load || param_valid;
  assign load_tile = read_load ? read_tile : param_tile;

  ste_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (!rst_n),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (read_load) begin
      wt_data <= record;
      wt_param <= 1'b0;
    end else begin
      wt_data <= param_data[32*N-1:0];
      wt_param <= 1'b1;
    end
  end

  // Tile and quarter selects are decoded here, so the quarters only register them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_load <= 16'd0;
      wt_quarter <= 4'd0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        wt_load[t] <= load && load_tile == 4'(t);
      end
      for (int q = 0; q < 4; q++) begin
        wt_quarter[q] <= load && load_tile[3:2] == 2'(q);
      end
    end
  end

`ifndef SYNTHESIS
  // Checked only once a reset has been seen, because simulation may start the flops at any value.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && read_load && param_valid) begin
      $error("parameter record dropped: weight reads are running");
    end
  end
`endif

endmodule
