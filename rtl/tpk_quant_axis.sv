// Quantizer datapath for one axis, five register stages deep. The difference
// to the box minimum, truncated to binary32, is multiplied by the reciprocal,
// and the exact product is shifted right by 46 - (ed + er) with the half bit
// added, then saturated to 16 bits. Every register here is data, so the
// whole module runs on the lane's gated clock.
module tpk_quant_axis (
  input  logic        clk,
  input  logic [31:0] position,
  input  logic [31:0] minimum,
  input  logic [31:0] reciprocal,
  output logic [15:0] code
);

  // difference, stages 1 and 2
  logic difference_zero;
  logic [7:0] difference_exponent;
  logic [23:0] difference_significand;

  tpk_fp_sub u_sub (
    .clk         (clk),
    .a           (position),
    .b           (minimum),
    .zero        (difference_zero),
    .exponent    (difference_exponent),
    .significand (difference_significand)
  );

  // A flat axis (reciprocal zero, subnormal or +inf) codes to 0. A negative
  // or NaN reciprocal, or a non-finite input, marks a malformed leaf, whose
  // codes are never used, and codes to 0 as well.
  logic usable;

  assign usable = !reciprocal[31]
               && (reciprocal[30:23] != 8'd0)
               && (reciprocal[30:23] != 8'd255)
               && (position[30:23] != 8'd255)
               && (minimum[30:23] != 8'd255);

  logic [1:0] usable_q;
  logic [7:0] recip_exponent_q [2];
  logic [22:0] recip_fraction_q;

  always_ff @(posedge clk) begin
    usable_q <= {usable_q[0], usable};
    recip_exponent_q[0] <= reciprocal[30:23];
    recip_exponent_q[1] <= recip_exponent_q[0];
    recip_fraction_q <= reciprocal[22:0];
  end

  // Product, stages 3 and 4. The multiplier takes the reciprocal's fraction
  // a cycle ahead of the difference and registers its Booth digits in
  // stage 2.
  logic [47:30] product;

  tpk_dadda24 #(
    .CUT  (3),
    .DROP (30)
  ) u_multiply (
    .clk        (clk),
    .a          (difference_significand),
    .b_fraction (recip_fraction_q),
    .product    (product)
  );

  // With ed + er = 15 the code is the product's top 17 bits rounded, so the
  // right shift of bits 47:30 is 15 - (ed + er). Above that range the code
  // saturates, and below it the code rounds to 0.
  logic signed [9:0] exponent_sum;

  assign exponent_sum = $signed({2'b00, difference_exponent}) + $signed({2'b00, recip_exponent_q[1]}) - 10'sd254;

  logic drop_q;
  logic saturate_q;
  logic [4:0] shift_q;

  always_ff @(posedge clk) begin
    drop_q <= difference_zero || !usable_q[1] || (exponent_sum < -10'sd2);
    saturate_q <= (exponent_sum > 10'sd15);
    shift_q <= 5'(10'sd15 - exponent_sum);
  end

  logic [17:0] product_q;
  logic drop_product_q;
  logic saturate_product_q;
  logic [4:0] shift_product_q;

  always_ff @(posedge clk) begin
    product_q <= product;
    drop_product_q <= drop_q;
    saturate_product_q <= saturate_q;
    shift_product_q <= shift_q;
  end

  // round half up and saturate, stage 5
  logic [17:0] halves;
  logic [17:0] rounded;

  assign halves = product_q >> shift_product_q;
  assign rounded = (halves + 18'd1) >> 1;

  logic [15:0] code_q;

  always_ff @(posedge clk) begin
    if (drop_product_q) begin
      code_q <= 16'd0;
    end else if (saturate_product_q || (rounded[17:16] != 2'b00)) begin
      code_q <= 16'hFFFF;
    end else begin
      code_q <= rounded[15:0];
    end
  end

  assign code = code_q;

endmodule
