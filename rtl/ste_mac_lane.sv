// One output channel of a tile: N Booth multipliers, one carry-save tree and a ring of 16 INT32 sums
//
// All 5N partial-product rows of a beat and one constant correction row are compressed in a single
// tree and registered as sum and carry words, which one adder resolves in the next stage. In the
// third stage the ring's head (or in_init on a first pass) is added to the beat's dot product and
// the result is written to the ring's tail. The ring shifts only on valid beats, so beat n of a
// 16-beat pass always meets the entry that beat n of the previous pass wrote.

module ste_mac_lane #(
  parameter int CIN_PER_TILE = ste_pkg::CIN_PER_TILE,
  parameter int TAG_W = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      in_valid,
  input  logic [8*CIN_PER_TILE-1:0] in_act,
  input  logic [8*CIN_PER_TILE-1:0] in_weight,
  input  logic                      in_first,
  input  logic [31:0]               in_init,
  input  logic                      in_last,
  input  logic [TAG_W-1:0]          in_tag,
  output logic                      out_valid,
  output logic [31:0]               out_sum,
  output logic [TAG_W-1:0]          out_tag
);

  localparam int LATENCY = 3;
  localparam int RING_DEPTH = 16;

  // A beat sums at most N products of magnitude 2^14, so 16 + clog2(N) bits hold it as a signed
  // number and the tree can work modulo that width.
  localparam int TREE_W = 16 + $clog2(CIN_PER_TILE);
  localparam int ROWS = 5 * CIN_PER_TILE + 1;

  // Each multiplier's rows carry 0x5500 on top of its product because of the inverted sign bits.
  localparam logic [TREE_W-1:0] CORRECTION = TREE_W'(-(CIN_PER_TILE * 32'h5500));

  // partial products
  logic [CIN_PER_TILE-1:0][4:0][15:0] booth_rows;
  logic [ROWS-1:0][TREE_W-1:0]        tree_rows;
  logic [TREE_W-1:0]                  tree_sum_next;
  logic [TREE_W-1:0]                  tree_carry_next;

  for (genvar k = 0; k < CIN_PER_TILE; k++) begin : g_mult
    ste_booth_mult u_mult (
      .multiplicand(in_act[8*k +: 8]),
      .multiplier  (in_weight[8*k +: 8]),
      .rows        (booth_rows[k])
    );

    for (genvar r = 0; r < 5; r++) begin : g_row
      assign tree_rows[5*k+r] = TREE_W'(booth_rows[k][r]);
    end
  end

  assign tree_rows[ROWS-1] = CORRECTION;

  ste_csa_tree #(
    .ROWS (ROWS),
    .WIDTH(TREE_W)
  ) u_tree (
    .rows (tree_rows),
    .sum  (tree_sum_next),
    .carry(tree_carry_next)
  );

  // tree register
  logic                   tree_valid;
  logic                   tree_first;
  logic                   tree_last;
  logic [31:0]            tree_init;
  logic [TAG_W-1:0]       tree_tag;
  logic [TREE_W-1:0]      tree_sum;
  logic [TREE_W-1:0]      tree_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_first <= in_first;
    tree_last <= in_last;
    tree_init <= in_init;
    tree_tag <= in_tag;
    tree_sum <= tree_sum_next;
    tree_carry <= tree_carry_next;
  end

  // carry-propagate adder
  logic                   dot_valid;
  logic                   dot_first;
  logic                   dot_last;
  logic [31:0]            dot_init;
  logic [TAG_W-1:0]       dot_tag;
  logic [TREE_W-1:0]      dot_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    dot_first <= tree_first;
    dot_last <= tree_last;
    dot_init <= tree_init;
    dot_tag <= tree_tag;
    dot_product <= tree_sum + tree_carry;
  end

  // accumulate
  logic [31:0]        ring [RING_DEPTH];
  logic [31:0]        ring_base;
  logic [TREE_W:0]    low_sum;
  logic [31-TREE_W:0] high_base;
  logic [31-TREE_W:0] high_up;
  logic [31-TREE_W:0] high_down;
  logic [1:0]         high_select;
  logic [31-TREE_W:0] high_sum;
  logic [31:0]        ring_sum;
  logic               ring_clk;

  assign ring_base = dot_first ? dot_init : ring[RING_DEPTH-1];

  // This add is the one-cycle accumulate loop. Only the low TREE_W bits get a full adder, and the
  // upper bits pick base + 1, base or base - 1 from the low carry and the sign of the dot product.
  assign low_sum = {1'b0, ring_base[TREE_W-1:0]} + {1'b0, dot_product};
  assign high_base = ring_base[31:TREE_W];
  assign high_up = high_base + 1'b1;
  assign high_down = high_base - 1'b1;

  assign high_select = {low_sum[TREE_W], dot_product[TREE_W-1]};

  always_comb begin
    case (high_select)
      2'b10: high_sum = high_up;
      2'b01: high_sum = high_down;
      default: high_sum = high_base;
    endcase
  end

  assign ring_sum = {high_sum, low_sum[TREE_W-1:0]};

  ste_clock_gate u_ring_gate (
    .clk      (clk),
    .enable   (dot_valid),
    .reset    (!rst_n),
    .test_mode(test_mode),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[0] <= ring_sum;
    for (int k = 1; k < RING_DEPTH; k++) begin
      ring[k] <= ring[k-1];
    end
    out_tag <= dot_tag;
  end

  assign out_sum = ring[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= dot_valid & dot_last;
    end
  end

endmodule
