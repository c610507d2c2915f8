// Binary32 difference a - b rounded toward zero, over two cycles, for positive
// differences only. The first cycle orders the operands by magnitude and
// aligns the smaller significand with a guard and a sticky bit, and the second
// adds or subtracts, normalizes and truncates. Subnormal inputs count as zero,
// and a difference that is not positive, or is subnormal, comes out as zero.
module tpk_fp_sub (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        zero,
  output logic [7:0]  exponent,
  output logic [23:0] significand
);

  // flush subnormals
  logic a_zero;
  logic b_zero;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic a_negative;
  logic b_negative;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_negative = a[31] && !a_zero;
  assign b_negative = b[31] && !b_zero;

  // order by magnitude
  logic a_greater;
  logic same;
  logic positive;
  logic [30:0] larger;
  logic [30:0] smaller;

  assign a_greater = (a_magnitude > b_magnitude);
  assign same = (a_magnitude == b_magnitude);
  assign positive = a_negative ? (b_negative && !a_greater && !same) : (b_negative || a_greater);
  assign larger = a_greater ? a_magnitude : b_magnitude;
  assign smaller = a_greater ? b_magnitude : a_magnitude;

  // A distance past 31 still leaves the leading one inside the 55 bits, so
  // capping the shift keeps the sticky bit right.
  logic [7:0] distance;
  logic [4:0] shift;
  logic [54:0] shifted;
  logic [25:0] aligned;

  assign distance = larger[30:23] - smaller[30:23];
  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign shifted = {smaller[30:23] != 8'd0, smaller[22:0], 31'd0} >> shift;
  assign aligned = {shifted[54:30], |shifted[29:0]};

  logic positive_q;
  logic add_q;
  logic [7:0] larger_exponent_q;
  logic [23:0] larger_significand_q;
  logic [25:0] aligned_q;

  always_ff @(posedge clk) begin
    positive_q <= positive;
    add_q <= a_negative ^ b_negative;
    larger_exponent_q <= larger[30:23];
    larger_significand_q <= {larger[30:23] != 8'd0, larger[22:0]};
    aligned_q <= aligned;
  end

  // The sticky bit is subtracted as a whole unit. Where the smaller operand is
  // far below, the difference then lies just under the larger one, and the
  // truncation yields the next lower binary32, as rounding toward zero must.
  logic [26:0] sum;

  assign sum = add_q ? {1'b0, larger_significand_q, 2'b00} + {1'b0, aligned_q}
                     : {1'b0, larger_significand_q, 2'b00} - {1'b0, aligned_q};

  // normalize and truncate
  logic [4:0] leading_zeros;
  logic [23:0] truncated;
  logic signed [9:0] result_exponent;
  logic overflow;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign truncated = 24'((sum << leading_zeros) >> 3);
  assign result_exponent = $signed({2'b00, larger_exponent_q}) + 10'sd1 - $signed({5'd0, leading_zeros});
  assign overflow = (result_exponent > 10'sd254);

  // An overflowing sum truncates to the largest finite number.
  logic zero_q;
  logic [7:0] exponent_q;
  logic [23:0] significand_q;

  always_ff @(posedge clk) begin
    zero_q <= !positive_q || (result_exponent < 10'sd1);
    exponent_q <= overflow ? 8'd254 : result_exponent[7:0];
    significand_q <= overflow ? 24'hFFFFFF : truncated;
  end

  assign zero = zero_q;
  assign exponent = exponent_q;
  assign significand = significand_q;

endmodule
