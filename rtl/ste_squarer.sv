// Squarer of the gather path: s = min(127, rne(x * x / 2^7))

module ste_squarer (
  input  logic [7:0] x,
  output logic [7:0] s
);

  logic [14:0] square;
  logic [7:0]  quotient;
  logic        round_up;

  assign square = 15'($signed(x) * $signed(x));
  assign quotient = square[14:7];
  assign round_up = square[6] & ((|square[5:0]) | quotient[0]);

  // x = -128 gives 128 and x = +-127 gives 126, so only the top value needs the clamp.
  assign s = quotient[7] ? 8'd127 : quotient + {7'd0, round_up};

endmodule
