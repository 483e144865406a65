// Gather root: OR of the quarters, rotation to the group, squarers and the output beat
//
// The quarters' data is registered on arrival, because it crosses up to 300 um from the quarters.
// Only the requested tiles drive their gather data, so the four captured quarters can be ORed.
// Byte k of the result holds a channel c with c mod 16 = k. For a norm pass the request's tag
// rotates the group's first channel to byte 0 and the squarers feed the activation root. For a
// drain the four tiles of one quarter give exactly one output beat, which goes to the FIFO.

module ste_gather_root #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE,
  parameter int TAG_DELAY = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      tag_valid,
  input  logic                      tag_output,
  input  logic                      tag_last,
  input  logic [1:0]                tag_user,
  input  logic [3:0]                tag_rotate,
  input  logic [127:0]              quarter_data [4],

  output logic [8*CIN_PER_TILE-1:0] squares,
  output logic                      out_valid,
  output logic                      out_last,
  output logic [1:0]                out_user,
  output logic [127:0]              out_data
);

  localparam int N = CIN_PER_TILE;

  // tag delay to the return of the data
  logic       delay_valid [TAG_DELAY];
  logic       delay_output [TAG_DELAY];
  logic       delay_last [TAG_DELAY];
  logic [1:0] delay_user [TAG_DELAY];
  logic [3:0] delay_rotate [TAG_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TAG_DELAY; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= tag_valid;
      for (int s = 1; s < TAG_DELAY; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_output[0] <= tag_output;
    delay_last[0] <= tag_last;
    delay_user[0] <= tag_user;
    delay_rotate[0] <= tag_rotate;
    for (int s = 1; s < TAG_DELAY; s++) begin
      delay_output[s] <= delay_output[s-1];
      delay_last[s] <= delay_last[s-1];
      delay_user[s] <= delay_user[s-1];
      delay_rotate[s] <= delay_rotate[s-1];
    end
  end

  // capture of the quarters
  logic [127:0] captured [4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      captured[q] <= quarter_data[q];
    end
  end

  // OR and rotate
  logic [127:0] merged;
  logic [255:0] doubled;
  logic [127:0] rotated;

  assign merged = captured[0] | captured[1] | captured[2] | captured[3];
  assign doubled = {merged, merged};
  assign rotated = doubled[8 * delay_rotate[TAG_DELAY-1] +: 128];

  // root register
  always_ff @(posedge clk) begin
    out_data <= rotated;
    out_last <= delay_last[TAG_DELAY-1];
    out_user <= delay_user[TAG_DELAY-1];
  end

  // The push to the output FIFO comes straight from a register, because the FIFO sits at the
  // east end of the band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= delay_valid[TAG_DELAY-1] && delay_output[TAG_DELAY-1];
    end
  end

  // squarers into the activation root
  for (genvar k = 0; k < N; k++) begin : g_square
    ste_squarer u_squarer (
      .x(out_data[8*k +: 8]),
      .s(squares[8*k +: 8])
    );
  end

endmodule
