// Strip walker. A leaf is loaded with its first triangle already placed,
// and the walker places one more triangle in each of the next 11 cycles:
// the lowest unused proper triangle that holds both vertices of the last
// edge, or, when there is none, the lowest unused triangle as a new strip.
// The ordered leaf is then held until it is taken.
module tpk_strip_walker
  import tpk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    load,
  input  tri_t [MAX_TRIS-1:0]     load_tris,
  input  logic [MAX_TRIS-1:0]     load_first,
  input  tri_t                    load_first_tri,
  input  logic [3:0]              load_count,
  input  logic [7:0]              load_seq,
  input  logic [LEAF_ID_BITS-1:0] load_leaf_id,
  input  logic [CAUSE_BITS-1:0]   load_cause,
  input  logic                    take,
  output logic                    idle,
  output logic                    done,
  output logic [3:0]              steps_left,
  output strip_leaf_t             result
);

  localparam int LAST_STEP = MAX_TRIS - 1;

  // walk control
  logic walking_q;
  logic done_q;
  logic [3:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= 4'd0;
    end else if (load) begin
      walking_q <= 1'b1;
      done_q <= 1'b0;
      step_q <= 4'd1;
    end else if (walking_q) begin
      step_q <= step_q + 4'd1;
      if (step_q == 4'(LAST_STEP)) begin
        walking_q <= 1'b0;
        done_q <= 1'b1;
      end
    end else if (take) begin
      done_q <= 1'b0;
    end
  end

  assign idle = !walking_q && !done_q;
  assign done = done_q;
  assign steps_left = walking_q ? 4'(MAX_TRIS) - step_q : 4'd0;

  // leaf store, written once per leaf
  logic store_clk;
  tri_t [MAX_TRIS-1:0] store_q;
  logic [3:0] count_q;
  logic [7:0] seq_q;
  logic [LEAF_ID_BITS-1:0] leaf_id_q;
  logic [CAUSE_BITS-1:0] cause_q;

  tpk_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (test_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_q <= load_tris;
    count_q <= load_count;
    seq_q <= load_seq;
    leaf_id_q <= load_leaf_id;
    cause_q <= load_cause;
  end

  // candidates across the last edge
  logic [3:0] edge_u_q;
  logic [3:0] edge_w_q;
  logic [MAX_TRIS-1:0] used_q;
  logic [MAX_TRIS-1:0] proper;
  logic [MAX_TRIS-1:0] has_u;
  logic [MAX_TRIS-1:0] has_w;
  logic [MAX_TRIS-1:0][3:0] slot_sum;
  logic [MAX_TRIS-1:0] across;
  logic [MAX_TRIS-1:0] unused;
  logic edge_open;
  logic continues;

  always_comb begin
    for (int j = 0; j < MAX_TRIS; j++) begin
      proper[j] = store_q[j].slot[0] != store_q[j].slot[1]
               && store_q[j].slot[1] != store_q[j].slot[2]
               && store_q[j].slot[0] != store_q[j].slot[2];
      has_u[j] = store_q[j].slot[0] == edge_u_q
              || store_q[j].slot[1] == edge_u_q
              || store_q[j].slot[2] == edge_u_q;
      has_w[j] = store_q[j].slot[0] == edge_w_q
              || store_q[j].slot[1] == edge_w_q
              || store_q[j].slot[2] == edge_w_q;
      slot_sum[j] = store_q[j].slot[0] ^ store_q[j].slot[1] ^ store_q[j].slot[2];
    end
  end

  assign edge_open = edge_u_q != edge_w_q;
  assign unused = ~used_q;
  assign across = proper & unused & has_u & has_w & {MAX_TRIS{edge_open}};
  assign continues = |across;

  // lowest set bit
  function automatic logic [MAX_TRIS-1:0] lowest(input logic [MAX_TRIS-1:0] bits);
    logic [MAX_TRIS-1:0] below;
    below[0] = 1'b0;
    for (int j = 1; j < MAX_TRIS; j++) begin
      below[j] = below[j-1] || bits[j-1];
    end
    return bits & ~below;
  endfunction

  // Entry at the lowest set bit, as a tree of two-way choices so that the
  // late select bits pass four multiplexers rather than a priority chain
  // and a wide OR.
  function automatic logic [23:0] first_entry(input logic [MAX_TRIS-1:0] bits,
                                              input logic [MAX_TRIS-1:0][23:0] entries);
    logic [5:0] any2;
    logic [5:0][23:0] pick2;
    logic [2:0] any4;
    logic [2:0][23:0] pick4;
    for (int i = 0; i < 6; i++) begin
      any2[i] = bits[2*i] || bits[2*i+1];
      pick2[i] = bits[2*i] ? entries[2*i] : entries[2*i+1];
    end
    for (int i = 0; i < 3; i++) begin
      any4[i] = any2[2*i] || any2[2*i+1];
      pick4[i] = any2[2*i] ? pick2[2*i] : pick2[2*i+1];
    end
    return any4[0] ? pick4[0] : (any4[1] ? pick4[1] : pick4[2]);
  endfunction

  // step choice
  logic [MAX_TRIS-1:0][23:0] entries;
  logic [23:0] next_across;
  logic [23:0] next_fresh;
  logic [MAX_TRIS-1:0] pick;
  tri_t fresh_tri;
  tri_t chosen;
  logic [3:0] chosen_far;

  always_comb begin
    for (int j = 0; j < MAX_TRIS; j++) begin
      entries[j] = {slot_sum[j], store_q[j]};
    end
  end

  assign next_across = first_entry(across, entries);
  assign next_fresh = first_entry(unused, entries);
  assign pick = continues ? lowest(across) : lowest(unused);

  // A proper triangle holding u and w has u ^ w ^ n as the XOR of its
  // three slots, so we get the new vertex n without comparing slots again.
  assign chosen_far = next_across[23:20] ^ edge_u_q ^ edge_w_q;

  assign fresh_tri = next_fresh[19:0];

  // places past the leaf's count are left all zero
  assign chosen = (continues ? next_across[19:0] : fresh_tri) & {$bits(tri_t){|unused}};

  // walk state, clocked only while loading or walking
  logic walk_clk;
  logic [MAX_TRIS-1:0] load_valid;

  tpk_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load || walking_q || rst),
    .test_enable (test_en),
    .gated_clk   (walk_clk)
  );

  always_comb begin
    for (int j = 0; j < MAX_TRIS; j++) begin
      load_valid[j] = load_tris[j].valid;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load) begin
      used_q <= ~load_valid | load_first;
      edge_u_q <= load_first_tri.slot[1];
      edge_w_q <= load_first_tri.slot[2];
    end else begin
      used_q <= used_q | pick;
      if (continues) begin
        edge_u_q <= edge_w_q;
        edge_w_q <= chosen_far;
      end else begin
        edge_u_q <= fresh_tri.slot[1];
        edge_w_q <= fresh_tri.slot[2];
      end
    end
  end

  // ordered triangles, one gate per position
  tri_t [MAX_TRIS-1:0] order;

  for (genvar p = 0; p < MAX_TRIS; p++) begin : g_order
    logic order_en;
    logic order_clk;
    tri_t order_d;
    tri_t order_q;

    if (p == 0) begin : g_first
      assign order_en = load || rst;
      assign order_d = load_first_tri;
    end else begin : g_step
      assign order_en = (walking_q && step_q == 4'(p)) || rst;
      assign order_d = chosen;
    end

    tpk_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_en),
      .test_enable (test_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order_q <= order_d;
    end

    assign order[p] = order_q;
  end

  assign result.seq = seq_q;
  assign result.leaf_id = leaf_id_q;
  assign result.cause = cause_q;
  assign result.count = count_q;
  assign result.tris = order;

endmodule
