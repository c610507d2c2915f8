// Largest and smallest code per axis over the used slots of a block, one
// group of four slots per cycle in any group order. The first stage
// reduces the group to two candidates, the second folds them into the
// running value, and the value of the job's last group is handed on.
module tpk_pack_range (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [1:0]      in_set,
  input  logic [1:0]      in_kind,
  input  logic [3:0]      in_present,
  input  logic [3:0][47:0] in_codes,
  output logic [1:0]      fold_set,
  input  logic [47:0]     fold_anchor,
  output logic            out_valid,
  output logic [1:0]      out_set,
  output logic [1:0]      out_kind,
  output logic [2:0][15:0] out_max,
  output logic [2:0][15:0] out_min,
  output logic [47:0]     out_anchor
);

  // group reduction
  logic [2:0][1:0][15:0] pair_max;
  logic [2:0][1:0][15:0] pair_min;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [3:0][15:0] high;
    logic [3:0][15:0] low;

    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign high[j] = in_present[j] ? in_codes[j][16*axis+:16] : 16'h0000;
      assign low[j] = in_present[j] ? in_codes[j][16*axis+:16] : 16'hffff;
    end

    assign pair_max[axis][0] = high[0] > high[1] ? high[0] : high[1];
    assign pair_max[axis][1] = high[2] > high[3] ? high[2] : high[3];
    assign pair_min[axis][0] = low[0] < low[1] ? low[0] : low[1];
    assign pair_min[axis][1] = low[2] < low[3] ? low[2] : low[3];
  end

  logic pair_valid_q;
  logic pair_first_q;
  logic pair_last_q;
  logic [1:0] pair_set_q;
  logic [1:0] pair_kind_q;
  logic [2:0][1:0][15:0] pair_max_q;
  logic [2:0][1:0][15:0] pair_min_q;
  logic pair_clk;

  tpk_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (test_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= in_valid;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_first_q <= in_first;
    pair_last_q <= in_last;
    pair_set_q <= in_set;
    pair_kind_q <= in_kind;
    pair_max_q <= pair_max;
    pair_min_q <= pair_min;
  end

  // fold into the running value
  logic [2:0][15:0] run_max_q;
  logic [2:0][15:0] run_min_q;
  logic [2:0][15:0] next_max;
  logic [2:0][15:0] next_min;

  for (genvar axis = 0; axis < 3; axis++) begin : g_fold
    logic [15:0] old_max;
    logic [15:0] old_min;
    logic [15:0] p0;
    logic [15:0] p1;
    logic [15:0] q0;
    logic [15:0] q1;
    logic old_wins_p0;
    logic old_wins_p1;
    logic p0_wins_p1;
    logic old_under_q0;
    logic old_under_q1;
    logic q0_under_q1;

    assign old_max = pair_first_q ? 16'h0000 : run_max_q[axis];
    assign old_min = pair_first_q ? 16'hffff : run_min_q[axis];
    assign p0 = pair_max_q[axis][0];
    assign p1 = pair_max_q[axis][1];
    assign q0 = pair_min_q[axis][0];
    assign q1 = pair_min_q[axis][1];

    // three compares side by side instead of two in a row
    assign old_wins_p0 = old_max >= p0;
    assign old_wins_p1 = old_max >= p1;
    assign p0_wins_p1 = p0 >= p1;
    assign next_max[axis] = (old_wins_p0 && old_wins_p1) ? old_max : (p0_wins_p1 ? p0 : p1);

    assign old_under_q0 = old_min <= q0;
    assign old_under_q1 = old_min <= q1;
    assign q0_under_q1 = q0 <= q1;
    assign next_min[axis] = (old_under_q0 && old_under_q1) ? old_min : (q0_under_q1 ? q0 : q1);
  end

  logic run_clk;
  logic out_clk;
  logic out_valid_q;
  logic [1:0] out_set_q;
  logic [1:0] out_kind_q;
  logic [2:0][15:0] out_max_q;
  logic [2:0][15:0] out_min_q;
  logic [47:0] out_anchor_q;

  tpk_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pair_valid_q || rst),
    .test_enable (test_en),
    .gated_clk   (run_clk)
  );

  tpk_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((pair_valid_q && pair_last_q) || rst),
    .test_enable (test_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge run_clk) begin
    run_max_q <= next_max;
    run_min_q <= next_min;
  end

  always_ff @(posedge out_clk) begin
    out_set_q <= pair_set_q;
    out_kind_q <= pair_kind_q;
    out_max_q <= next_max;
    out_min_q <= next_min;
    out_anchor_q <= fold_anchor;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pair_valid_q && pair_last_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_set = out_set_q;
  assign out_kind = out_kind_q;
  assign out_max = out_max_q;
  assign out_min = out_min_q;
  assign out_anchor = out_anchor_q;
  assign fold_set = pair_set_q;

endmodule
