// Block size and fit test in four stages: the code range around the
// anchor, the delta width per axis, the record width with the start of
// the vertex records, and the compare of the block size against 1024.
module tpk_pack_fit (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  logic            same_width,
  input  logic            in_valid,
  input  logic [1:0]      in_set,
  input  logic [1:0]      in_kind,
  input  logic [2:0][15:0] in_max,
  input  logic [2:0][15:0] in_min,
  input  logic [47:0]     in_anchor,
  input  logic [3:0]      in_tris,
  input  logic [3:0]      in_cont,
  input  logic [4:0]      in_verts,
  output logic            out_valid,
  output logic [1:0]      out_set,
  output logic [1:0]      out_kind,
  output logic            out_fit,
  output logic [2:0][4:0] out_width,
  output logic [5:0]      out_total,
  output logic [8:0]      out_base,
  output logic [4:0]      out_verts,
  output logic [1:0]      out_axis
);

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic s4_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= in_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  // stage 1: distances from the anchor, extents, triangle bits
  logic [2:0][15:0] above;
  logic [2:0][15:0] below_less_one;
  logic [2:0] at_top;
  logic [2:0] at_bottom;
  logic [2:0][15:0] extent;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [15:0] anchor;

    assign anchor = in_anchor[16*axis+:16];
    assign above[axis] = in_max[axis] - anchor;
    assign below_less_one[axis] = anchor - in_min[axis] - 16'd1;
    assign at_top[axis] = in_max[axis] == anchor;
    assign at_bottom[axis] = in_min[axis] == anchor;
    assign extent[axis] = in_max[axis] - in_min[axis];
  end

  logic [1:0] s1_set_q;
  logic [1:0] s1_kind_q;
  logic [2:0][15:0] s1_above_q;
  logic [2:0][15:0] s1_below_q;
  logic [2:0] s1_at_top_q;
  logic [2:0] s1_at_bottom_q;
  logic [2:0][15:0] s1_extent_q;
  logic [8:0] s1_tri_bits_q;
  logic [4:0] s1_verts_q;
  logic s1_clk;

  tpk_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (test_en),
    .gated_clk   (s1_clk)
  );

  // 20 bits per record, 7 fewer for each one that continues
  always_ff @(posedge s1_clk) begin
    s1_set_q <= in_set;
    s1_kind_q <= in_kind;
    s1_above_q <= above;
    s1_below_q <= below_less_one;
    s1_at_top_q <= at_top;
    s1_at_bottom_q <= at_bottom;
    s1_extent_q <= extent;
    s1_tri_bits_q <= 9'd20 * {5'd0, in_tris} - 9'd7 * {5'd0, in_cont};
    s1_verts_q <= in_verts;
  end

  // stage 2: width per axis, split axis
  logic [2:0][4:0] width;
  logic [1:0] axis;

  for (genvar a = 0; a < 3; a++) begin : g_width
    logic [4:0] width_up;
    logic [4:0] width_down;

    assign width_up = s1_at_top_q[a] ? 5'd0 : bit_length(s1_above_q[a]) + 5'd1;
    assign width_down = s1_at_bottom_q[a] ? 5'd0 : bit_length(s1_below_q[a]) + 5'd1;
    assign width[a] = width_up > width_down ? width_up : width_down;
  end

  assign axis = (s1_extent_q[0] >= s1_extent_q[1] && s1_extent_q[0] >= s1_extent_q[2]) ? 2'd0
              : (s1_extent_q[1] >= s1_extent_q[2] ? 2'd1 : 2'd2);

  logic [1:0] s2_set_q;
  logic [1:0] s2_kind_q;
  logic [2:0][4:0] s2_width_q;
  logic [1:0] s2_axis_q;
  logic [8:0] s2_base_q;
  logic [3:0] s2_verts_less_one_q;
  logic [4:0] s2_verts_q;
  logic s2_clk;

  tpk_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q || rst),
    .test_enable (test_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_set_q <= s1_set_q;
    s2_kind_q <= s1_kind_q;
    s2_width_q <= width;
    s2_axis_q <= axis;
    s2_base_q <= 9'(tpk_pkg::HEADER_BITS) + s1_tri_bits_q;
    s2_verts_less_one_q <= 4'(s1_verts_q - 5'd1);
    s2_verts_q <= s1_verts_q;
  end

  // stage 3: record width, with three times every width formed beside
  // the compare
  logic [1:0] widest_axis;
  logic [4:0] widest;
  logic [2:0][4:0] used_width;
  logic [2:0][5:0] triple;
  logic [5:0] total;

  assign widest_axis = (s2_width_q[0] >= s2_width_q[1] && s2_width_q[0] >= s2_width_q[2]) ? 2'd0
                     : (s2_width_q[1] >= s2_width_q[2] ? 2'd1 : 2'd2);
  assign widest = s2_width_q[widest_axis];
  assign used_width = same_width ? {widest, widest, widest} : s2_width_q;

  for (genvar a = 0; a < 3; a++) begin : g_triple
    assign triple[a] = {s2_width_q[a], 1'b0} + {1'b0, s2_width_q[a]};
  end

  assign total = same_width ? triple[widest_axis]
               : {1'b0, s2_width_q[0]} + {1'b0, s2_width_q[1]} + {1'b0, s2_width_q[2]};

  logic [1:0] s3_set_q;
  logic [1:0] s3_kind_q;
  logic [2:0][4:0] s3_width_q;
  logic [5:0] s3_total_q;
  logic [8:0] s3_base_q;
  logic [1:0] s3_axis_q;
  logic [3:0] s3_verts_less_one_q;
  logic [4:0] s3_verts_q;
  logic s3_clk;

  tpk_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid_q || rst),
    .test_enable (test_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_set_q <= s2_set_q;
    s3_kind_q <= s2_kind_q;
    s3_width_q <= used_width;
    s3_total_q <= total;
    s3_base_q <= s2_base_q;
    s3_axis_q <= s2_axis_q;
    s3_verts_less_one_q <= s2_verts_less_one_q;
    s3_verts_q <= s2_verts_q;
  end

  // stage 4: size against the block
  logic [10:0] size;
  logic s4_clk;
  logic [1:0] s4_set_q;
  logic [1:0] s4_kind_q;
  logic s4_fit_q;
  logic [2:0][4:0] s4_width_q;
  logic [5:0] s4_total_q;
  logic [8:0] s4_base_q;
  logic [1:0] s4_axis_q;
  logic [4:0] s4_verts_q;

  assign size = {2'd0, s3_base_q} + 11'(s3_verts_less_one_q * s3_total_q);

  tpk_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid_q || rst),
    .test_enable (test_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_set_q <= s3_set_q;
    s4_kind_q <= s3_kind_q;
    s4_fit_q <= size <= 11'(tpk_pkg::BLOCK_BITS);
    s4_width_q <= s3_width_q;
    s4_total_q <= s3_total_q;
    s4_base_q <= s3_base_q;
    s4_axis_q <= s3_axis_q;
    s4_verts_q <= s3_verts_q;
  end

  assign out_valid = s4_valid_q;
  assign out_set = s4_set_q;
  assign out_kind = s4_kind_q;
  assign out_fit = s4_fit_q;
  assign out_width = s4_width_q;
  assign out_total = s4_total_q;
  assign out_base = s4_base_q;
  assign out_axis = s4_axis_q;
  assign out_verts = s4_verts_q;

endmodule
