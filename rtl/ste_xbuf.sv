// The tile's two x buffers: 16 pixels of four lanes each, one write port and two read ports

module ste_xbuf #(
  parameter int LANES = ste_pkg::LANES,
  parameter int PIXELS = ste_pkg::PIXELS_PER_BLOCK
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  input  logic                      write_enable,
  input  logic                      write_buffer,
  input  logic [$clog2(PIXELS)-1:0] write_pixel,
  input  logic [8*LANES-1:0]        write_data,

  input  logic                      gather_buffer,
  input  logic [$clog2(PIXELS)-1:0] gather_pixel,
  output logic [8*LANES-1:0]        gather_data,

  input  logic                      norm_buffer,
  input  logic [$clog2(PIXELS)-1:0] norm_pixel,
  output logic [8*LANES-1:0]        norm_data
);

  logic [8*LANES-1:0] entry [2][PIXELS];

  // Each pixel word has its own clock gate and no enable term in D, which saves a mux per bit.
  // The gates also open during reset, and the buffers lose their contents then.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
      logic word_clk;
      logic word_write;
      logic [8*LANES-1:0] x_word;

      assign word_write = write_enable & (write_buffer == b) & (write_pixel == p);

      ste_clock_gate u_word_gate (
        .clk      (clk),
        .enable   (word_write),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        x_word <= write_data;
      end

      assign entry[b][p] = x_word;
    end
  end

  // read ports
  assign gather_data = entry[gather_buffer][gather_pixel];
  assign norm_data = entry[norm_buffer][norm_pixel];

endmodule
