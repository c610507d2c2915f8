// Binary32 difference a - b rounded toward zero, over two cycles, for positive
// differences only. Subnormal inputs count as zero, and a difference that is
// not positive, or is subnormal, comes out as zero. The first cycle orders the
// operands by sign and exponent and aligns the smaller significand with a
// guard and a sticky bit, and the second adds or subtracts, normalizes and
// truncates.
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
  logic a_negative;
  logic b_negative;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_negative = a[31] && !a_zero;
  assign b_negative = b[31] && !b_zero;
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Where the signs differ the magnitudes add. Otherwise the operand that
  // must be larger for a positive difference goes in front, and a wrong
  // guess shows up in the second cycle as a negative or zero result.
  logic subtract;
  logic [8:0] ahead;
  logic [8:0] behind;
  logic swap;

  assign subtract = (a_negative == b_negative);
  assign ahead = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign behind = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign swap = subtract ? a_negative : ahead[8];

  // An addition is positive when a is the positive operand. A subtraction is
  // positive only if the front operand has the larger exponent, or an equal
  // one and the larger significand, which the second cycle checks.
  logic front_smaller;
  logic positive;

  assign front_smaller = a_negative ? behind[8] : ahead[8];
  assign positive = subtract ? !front_smaller : !a_negative;

  logic [7:0] larger_exponent;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;

  assign larger_exponent = swap ? b[30:23] : a[30:23];
  assign larger_significand = swap ? b_significand : a_significand;
  assign smaller_significand = swap ? a_significand : b_significand;

  // A distance past 31 still leaves the leading one inside the 55 bits, so
  // capping the shift keeps the sticky bit right.
  logic [4:0] ahead_shift;
  logic [4:0] behind_shift;
  logic [4:0] shift;
  logic [54:0] shifted;
  logic [25:0] aligned;

  assign ahead_shift = (ahead[7:5] != 3'd0) ? 5'd31 : ahead[4:0];
  assign behind_shift = (behind[7:5] != 3'd0) ? 5'd31 : behind[4:0];
  assign shift = swap ? behind_shift : ahead_shift;
  assign shifted = {smaller_significand, 31'd0} >> shift;
  assign aligned = {shifted[54:30], |shifted[29:0]};

  logic positive_q;
  logic add_q;
  logic [7:0] larger_exponent_q;
  logic [23:0] larger_significand_q;
  logic [25:0] aligned_q;

  always_ff @(posedge clk) begin
    positive_q <= positive;
    add_q <= !subtract;
    larger_exponent_q <= larger_exponent;
    larger_significand_q <= larger_significand;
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
  logic [7:0] result_exponent;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign truncated = 24'((sum << leading_zeros) >> 3);
  assign result_exponent = larger_exponent_q + 8'd1 - {3'b000, leading_zeros};

  // A subtraction in the wrong order leaves a negative or zero sum. Underflow
  // and overflow are read from the exponent and the count directly, so that
  // they need not wait for the exponent arithmetic. An overflowing sum
  // truncates to the largest finite number.
  logic cancelled;
  logic underflow;
  logic overflow;

  assign cancelled = !add_q && (sum[26] || (sum[25:0] == 26'd0));
  assign underflow = ({3'b000, leading_zeros} > larger_exponent_q);
  assign overflow = add_q && sum[26] && (larger_exponent_q >= 8'd254);

  logic zero_q;
  logic [7:0] exponent_q;
  logic [23:0] significand_q;

  always_ff @(posedge clk) begin
    zero_q <= !positive_q || cancelled || underflow;
    exponent_q <= overflow ? 8'd254 : result_exponent;
    significand_q <= overflow ? 24'hFFFFFF : truncated;
  end

  assign zero = zero_q;
  assign exponent = exponent_q;
  assign significand = significand_q;

endmodule
