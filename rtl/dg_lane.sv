// Diffusion lane: neighbour weights, weighted sum and update of one sample per cycle.
module dg_lane
  import dg_pkg::*;
#(
  parameter bit OWN_WEST = 1'b1                        // looks up its west weight itself
) (
  input  logic                             clk,         // gated while the lane holds work
  input  logic [63:0]                      range_lut,
  input  logic [LAMBDA_W-1:0]              lambda,

  // STAGE A
  input  logic [8:0][GUIDE_W-1:0]          guides,
  input  logic [8:0]                       enables,

  // STAGE B
  input  logic [8:0][DEPTH_W-1:0]          depths,

  // STAGE C
  input  logic [DEPTH_W-1:0]               center_depth,

  // SHARED EDGE
  // The west edge of this lane is the east edge of the lane on its left, so its term in
  // the sum is that lane's east term with the opposite sign.
  input  logic signed [SUM_W-1:0]          west_flow,
  output logic signed [SUM_W-1:0]          east_flow,

  // RESULT
  output logic [DEPTH_W-1:0]               result
);

  // Neighbour q is at row q / 3 and column q % 3 of the 3 x 3 window, the centre is 4.
  localparam int NORTH = 1;
  localparam int WEST = 3;
  localparam int CENTER = 4;
  localparam int EAST = 5;
  localparam int SOUTH = 7;
  localparam int DIFF_W = DEPTH_W + 1;
  localparam int ACC_W = SUM_W + LAMBDA_W + 1;
  localparam int SHIFT = 11;

  function automatic int corner(input int i);
    return (i < 2) ? 2 * i : 2 * i + 2;
  endfunction

  function automatic logic signed [SUM_W-1:0] weighted(input logic [WEIGHT_W-1:0] weight, input logic signed [DIFF_W-1:0] diff);
    logic signed [SUM_W-1:0] scale;
    logic signed [SUM_W-1:0] step;
    scale = SUM_W'(weight);
    step = SUM_W'(diff);
    return scale * step;
  endfunction

  // STAGE A: WEIGHTS
  logic [8:0][WEIGHT_W-1:0]   lookup;
  logic [WEIGHT_W-1:0]        north_weight;
  logic [WEIGHT_W-1:0]        east_weight;
  logic [WEIGHT_W-1:0]        south_weight;
  logic [3:0][WEIGHT_W-2:0]   corner_weight;

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      logic [GUIDE_W:0]   forward;
      logic [GUIDE_W:0]   backward;
      logic [GUIDE_W-1:0] distance;
      forward = {1'b0, guides[q]} - {1'b0, guides[CENTER]};
      backward = {1'b0, guides[CENTER]} - {1'b0, guides[q]};
      distance = forward[GUIDE_W] ? backward[GUIDE_W-1:0] : forward[GUIDE_W-1:0];
      lookup[q] = range_lut[WEIGHT_W*distance[GUIDE_W-1:2] +: WEIGHT_W] & {WEIGHT_W{enables[q]}};
    end
  end

  always_ff @(posedge clk) begin
    north_weight <= lookup[NORTH];
    east_weight <= lookup[EAST];
    south_weight <= lookup[SOUTH];
    for (int i = 0; i < 4; i++) begin
      corner_weight[i] <= lookup[corner(i)][WEIGHT_W-1:1];
    end
  end

  // STAGE B: WEIGHTED SUM
  logic signed [SUM_W-1:0]    west_term;
  logic signed [SUM_W-1:0]    total_next;
  logic signed [SUM_W-1:0]    total;

  if (OWN_WEST) begin : g_own_west
    logic [WEIGHT_W-1:0] west_weight;

    always_ff @(posedge clk) begin
      west_weight <= lookup[WEST];
    end

    assign west_term = weighted(west_weight, DIFF_W'(depths[WEST]) - DIFF_W'(depths[CENTER]));
  end else begin : g_shared_west
    assign west_term = -west_flow;
  end

  always_comb begin
    east_flow = weighted(east_weight, DIFF_W'(depths[EAST]) - DIFF_W'(depths[CENTER]));
    total_next = weighted(north_weight, DIFF_W'(depths[NORTH]) - DIFF_W'(depths[CENTER])) + east_flow;
    total_next = total_next + weighted(south_weight, DIFF_W'(depths[SOUTH]) - DIFF_W'(depths[CENTER])) + west_term;
    for (int i = 0; i < 4; i++) begin
      total_next = total_next + weighted({1'b0, corner_weight[i]}, DIFF_W'(depths[corner(i)]) - DIFF_W'(depths[CENTER]));
    end
  end

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // STAGE C: UPDATE
  // d * 2048 + 1024 + lambda * S, whose bits from 11 up are d + floor((lambda * S + 1024) / 2048).
  // The rounding constant fills bit 10 of the shifted depth. Because lambda * 88 < 2048 the
  // step is convex, so the new depth always lies in 0 to 1023 and no clamp is built.
  logic signed [ACC_W-1:0]    base;
  logic signed [ACC_W-1:0]    strength;
  logic signed [ACC_W-1:0]    change;
  logic signed [ACC_W-1:0]    update;

  always_comb begin
    base = ACC_W'({center_depth, 1'b1, 10'd0});
    strength = ACC_W'(lambda);
    change = ACC_W'(total);
    update = base + strength * change;
  end

  always_ff @(posedge clk) begin
    result <= update[SHIFT +: DEPTH_W];
  end

endmodule
