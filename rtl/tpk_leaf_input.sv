// Leaf input: both port streams are taken into two-entry buffers, and each
// leaf gets a sequence number. Vertex beats go on to the lanes unchanged
// while their global ids fill one of two id tables, so the vertex stream can
// run one leaf ahead of the triangle stream. Triangle beats look their ids
// up in that table over two stages and leave with record slots, and the
// malformed-leaf causes are collected for the leaf's last triangle beat.
module tpk_leaf_input
  import tpk_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  output logic         stopped,
  output logic         busy,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [511:0] vtx_data,
  input  logic [191:0] vtx_box,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [255:0] tri_data,
  output logic         beat_valid,
  input  logic         beat_ready,
  output vtx_beat_t    beat,
  output logic         tri_beat_valid,
  input  logic         tri_beat_ready,
  output tri_beat_t    tri_beat
);

  localparam int VTX_WIDTH = 512 + 192;
  localparam int LOOKUPS = 9;

  // exponent of all ones: infinity or NaN
  function automatic logic non_finite(input logic [7:0] exponent);
    return &exponent;
  endfunction

  // NaN, or negative with a nonzero exponent (a negative subnormal is -0)
  function automatic logic bad_recip(input logic [31:0] value);
    return (&value[30:23] && |value[22:0]) || (value[31] && |value[30:23]);
  endfunction

  // input buffers
  logic vtx_ready_q;
  logic tri_ready_q;
  logic vtx_push;
  logic tri_push;
  logic vtx_pop;
  logic tri_pop;
  logic vtx_head_valid;
  logic tri_head_valid;
  logic [VTX_WIDTH-1:0] vtx_head;
  logic [255:0] tri_head;
  logic vtx_room_push;
  logic vtx_room_idle;
  logic tri_room_push;
  logic tri_room_idle;

  assign vtx_push = vtx_valid && vtx_ready_q;
  assign tri_push = tri_valid && tri_ready_q;

  tpk_leaf_skid #(.WIDTH(VTX_WIDTH)) u_vtx_skid (
    .clk          (clk),
    .rst          (rst),
    .push         (vtx_push),
    .in_data      ({vtx_box, vtx_data}),
    .pop          (vtx_pop),
    .head_valid   (vtx_head_valid),
    .head_data    (vtx_head),
    .room_if_push (vtx_room_push),
    .room_if_idle (vtx_room_idle)
  );

  tpk_leaf_skid #(.WIDTH(256)) u_tri_skid (
    .clk          (clk),
    .rst          (rst),
    .push         (tri_push),
    .in_data      (tri_data),
    .pop          (tri_pop),
    .head_valid   (tri_head_valid),
    .head_data    (tri_head),
    .room_if_push (tri_room_push),
    .room_if_idle (tri_room_idle)
  );

  // port leaf tracking
  //
  // The valid and last bits of both ports arrive late in the cycle. The
  // port events are registered as they come and counted a cycle later, so
  // that no adder follows the ports.
  logic vtx_end;
  logic vtx_push_q;
  logic vtx_end_q;
  logic tri_end_q;
  logic vtx_open_q;
  logic [2:0] lead_q;
  logic stopped_q;
  logic vtx_open;
  logic [2:0] lead;

  assign vtx_end = vtx_push && vtx_data[VTX_LAST_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_push_q <= 1'b0;
      vtx_end_q <= 1'b0;
      tri_end_q <= 1'b0;
    end else begin
      vtx_push_q <= vtx_push;
      vtx_end_q <= vtx_end;
      tri_end_q <= tri_push && tri_data[TRI_LAST_BIT];
    end
  end

  // vertex port inside a leaf, and leaves the vertex port has finished
  // ahead of the triangle port, both as of the start of this cycle
  assign vtx_open = vtx_push_q ? !vtx_end_q : vtx_open_q;
  assign lead = lead_q + 3'(vtx_end_q) - 3'(tri_end_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_open_q <= 1'b0;
      lead_q <= '0;
    end else begin
      vtx_open_q <= vtx_open;
      lead_q <= lead;
      // compared with !== so that the unknown state before reset passes
      assert ((lead > 3'd4) !== 1'b1)
        else $error("tpk_leaf_input: vertex port more than four leaves ahead");
    end
  end

  // Ready and stop choices. A triangle beat is taken only while the
  // vertex port has finished more leaves than the triangle port. Hold
  // closes the vertex port at the next leaf boundary, so the triangle
  // port then stops after the same leaf.
  //
  // Each register takes one of a few outcomes worked out ahead, so that
  // the triangle port's valid and last bits pass a single gate. A vertex
  // leaf that ends in this cycle is already part of those outcomes,
  // because the triangle port must open in the next cycle to keep one leaf
  // every four cycles.
  logic vtx_ready_idle;
  logic vtx_ready_beat;
  logic vtx_ready_last;
  logic tri_ready_idle;
  logic tri_keep_beat;
  logic tri_keep_last;
  logic stop_idle;
  logic stop_last;

  always_comb begin
    vtx_ready_idle = vtx_room_idle && !(hold && !vtx_open);
    vtx_ready_beat = vtx_ready_q ? vtx_room_push : vtx_ready_idle;
    vtx_ready_last = vtx_ready_q ? vtx_room_push && !hold : vtx_ready_idle;
    tri_ready_idle = tri_room_idle && (lead != 3'd0 || vtx_end);
    tri_keep_beat = tri_ready_q ? tri_room_push : tri_ready_idle;
    tri_keep_last = tri_ready_q ? tri_room_push && (lead > 3'd1 || vtx_end) : tri_ready_idle;
    stop_idle = !vtx_push && hold && !vtx_open && lead == 3'd0;
    stop_last = !vtx_push && tri_ready_q && hold && !vtx_open && lead == 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_ready_q <= 1'b0;
      tri_ready_q <= 1'b0;
      stopped_q <= 1'b0;
    end else begin
      vtx_ready_q <= !vtx_valid ? vtx_ready_idle : (vtx_data[VTX_LAST_BIT] ? vtx_ready_last : vtx_ready_beat);
      tri_ready_q <= tri_ready_idle && !(tri_valid && !tri_keep_beat)
                     && !(tri_valid && tri_data[TRI_LAST_BIT] && !tri_keep_last);
      stopped_q <= stop_idle || (tri_valid && tri_data[TRI_LAST_BIT] && stop_last);
    end
  end

  assign vtx_ready = vtx_ready_q;
  assign tri_ready = tri_ready_q;
  assign stopped = stopped_q;

  // id tables, one per leaf in flight
  logic [1:0] table_used_q;
  logic [1:0] table_done_q;
  logic [1:0][MAX_VERTS-1:0] table_valid_q;
  logic [23:0] table_gid_q [2][MAX_VERTS];
  logic [LEAF_ID_BITS-1:0] table_leaf_q [2];
  logic [CAUSE_BITS-1:0] table_cause_q [2];

  // vertex stream
  logic [2:0] vtx_index_q;
  logic [7:0] vtx_seq_q;
  logic [CAUSE_BITS-1:0] vtx_cause_q;
  logic beat_valid_q;
  vtx_beat_t beat_q;

  logic [511:0] vtx_head_data;
  logic [191:0] vtx_head_box;
  logic vtx_head_last;
  logic vtx_keep;
  logic vtx_table;
  logic vtx_take;
  logic vtx_drop;
  logic [3:0] vtx_rec_valid;
  logic [CAUSE_BITS-1:0] vtx_beat_cause;

  assign vtx_head_data = vtx_head[511:0];
  assign vtx_head_box = vtx_head[VTX_WIDTH-1:512];
  assign vtx_head_last = vtx_head_data[VTX_LAST_BIT];
  assign vtx_rec_valid = vtx_head_data[VTX_VALID_LSB +: 4];
  assign vtx_keep = !vtx_index_q[2];
  assign vtx_table = vtx_seq_q[0];

  // a leaf's first beat waits for a free table
  assign vtx_take = vtx_head_valid && vtx_keep && (!beat_valid_q || beat_ready)
                    && (vtx_index_q != 3'd0 || !table_used_q[vtx_table]);
  assign vtx_drop = vtx_head_valid && !vtx_keep;
  assign vtx_pop = vtx_take || vtx_drop;

  // causes found on the vertex beat
  always_comb begin
    vtx_beat_cause = '0;
    vtx_beat_cause[CAUSE_VERTS] = !vtx_keep;
    for (int r = 0; r < 4; r++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (vtx_keep && vtx_rec_valid[r] && non_finite(vtx_head_data[VTX_REC_BITS*r + 32*axis + 23 +: 8])) begin
          vtx_beat_cause[CAUSE_NONFINITE] = 1'b1;
        end
      end
    end
    if (vtx_index_q == 3'd0) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (non_finite(vtx_head_box[32*axis + 23 +: 8])) begin
          vtx_beat_cause[CAUSE_NONFINITE] = 1'b1;
        end
        if (bad_recip(vtx_head_box[96 + 32*axis +: 32])) begin
          vtx_beat_cause[CAUSE_RECIP] = 1'b1;
        end
      end
    end
  end

  // vertex leaf state
  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_index_q <= '0;
      vtx_seq_q <= '0;
      vtx_cause_q <= '0;
    end else if (vtx_pop) begin
      if (vtx_head_last) begin
        vtx_index_q <= '0;
        vtx_seq_q <= vtx_seq_q + 8'd1;
        vtx_cause_q <= '0;
      end else begin
        vtx_index_q <= vtx_keep ? vtx_index_q + 3'd1 : vtx_index_q;
        vtx_cause_q <= vtx_cause_q | vtx_beat_cause;
      end
    end
  end

  // table contents
  always_ff @(posedge clk) begin
    if (vtx_take) begin
      // Constant slots only: a write at a computed offset becomes a shift
      // whose unused bits the sign-off reader leaves undefined.
      for (int b = 0; b < 4; b++) begin
        if (vtx_index_q[1:0] == 2'(b)) begin
          for (int r = 0; r < 4; r++) begin
            table_gid_q[vtx_table][4*b + r] <= vtx_head_data[VTX_REC_BITS*r + 96 +: 24];
          end
        end
      end
      if (vtx_index_q == 3'd0) begin
        table_valid_q[vtx_table] <= {12'd0, vtx_rec_valid};
        table_leaf_q[vtx_table] <= vtx_head_data[VTX_LEAF_LSB +: LEAF_ID_BITS];
      end else begin
        for (int b = 1; b < 4; b++) begin
          if (vtx_index_q[1:0] == 2'(b)) begin
            table_valid_q[vtx_table][4*b +: 4] <= vtx_rec_valid;
          end
        end
      end
    end
    if (vtx_pop && vtx_head_last) begin
      table_cause_q[vtx_table] <= vtx_cause_q | vtx_beat_cause;
    end
  end

  // beat to the lanes, box from the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else if (vtx_take) begin
      beat_valid_q <= 1'b1;
    end else if (beat_ready) begin
      beat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vtx_take) begin
      beat_q.seq <= vtx_seq_q;
      beat_q.beat <= vtx_index_q[1:0];
      beat_q.last <= vtx_head_last || (vtx_index_q == 3'd3);
      beat_q.rec_valid <= vtx_rec_valid;
      for (int r = 0; r < 4; r++) begin
        beat_q.pos[r] <= vtx_head_data[VTX_REC_BITS*r +: 96];
      end
      if (vtx_index_q == 3'd0) begin
        beat_q.box <= vtx_head_box;
      end
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat = beat_q;

  // triangle stream
  logic [2:0] tri_index_q;
  logic [7:0] tri_seq_q;
  logic tri_keep;
  logic tri_table;
  logic tri_take;
  logic tri_drop;
  logic tri_head_last;
  logic [LOOKUPS-1:0][MAX_VERTS-1:0] tri_match;

  // lookup stage register
  logic s1_valid_q;
  logic [LOOKUPS-1:0][MAX_VERTS-1:0] s1_match_q;
  logic [2:0] s1_tri_valid_q;
  logic [2:0][2:0] s1_flags_q;
  logic [1:0] s1_beat_q;
  logic s1_last_q;
  logic s1_wait_q;
  logic [7:0] s1_seq_q;
  logic [LEAF_ID_BITS-1:0] s1_leaf_q;
  logic [LEAF_ID_BITS-1:0] s1_beat_leaf_q;
  logic [CAUSE_BITS-1:0] s1_cause_q;
  logic s1_move;

  // leaves with beats past the fourth
  logic extra_q;
  logic extra_end_q;

  assign tri_keep = !tri_index_q[2];
  assign tri_table = tri_seq_q[0];
  assign tri_head_last = tri_head[TRI_LAST_BIT];
  assign tri_take = tri_head_valid && tri_keep && table_done_q[tri_table] && (!s1_valid_q || s1_move);
  assign tri_drop = tri_head_valid && !tri_keep;
  assign tri_pop = tri_take || tri_drop;

  // id compare, lowest slot chosen in the next stage
  always_comb begin
    for (int id = 0; id < LOOKUPS; id++) begin
      for (int slot = 0; slot < MAX_VERTS; slot++) begin
        tri_match[id][slot] = table_valid_q[tri_table][slot]
                              && (table_gid_q[tri_table][slot] == tri_head[24*id +: 24]);
      end
    end
  end

  // The table bit of the sequence number fans out to every id compare,
  // so the leaf id and cause selects take their own copy of it.
  logic cause_table_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_index_q <= '0;
      tri_seq_q <= '0;
      cause_table_q <= 1'b0;
    end else if (tri_pop) begin
      if (tri_head_last) begin
        tri_index_q <= '0;
        tri_seq_q <= tri_seq_q + 8'd1;
        cause_table_q <= !cause_table_q;
      end else if (tri_keep) begin
        tri_index_q <= tri_index_q + 3'd1;
      end
    end
  end

  // table release when the triangle leaf ends
  always_ff @(posedge clk) begin
    if (rst) begin
      table_used_q <= '0;
      table_done_q <= '0;
    end else begin
      if (vtx_take && vtx_index_q == 3'd0) begin
        table_used_q[vtx_table] <= 1'b1;
      end
      if (vtx_pop && vtx_head_last) begin
        table_done_q[vtx_table] <= 1'b1;
      end
      if (tri_pop && tri_head_last) begin
        table_used_q[tri_table] <= 1'b0;
        table_done_q[tri_table] <= 1'b0;
      end
      assert ((tri_pop && !table_done_q[tri_table]) !== 1'b1)
        else $error("tpk_leaf_input: triangle beat before its id table is complete");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else if (tri_take) begin
      s1_valid_q <= 1'b1;
    end else if (s1_move) begin
      s1_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tri_take) begin
      s1_match_q <= tri_match;
      s1_tri_valid_q <= tri_head[TRI_VALID_LSB +: 3];
      s1_flags_q <= tri_head[TRI_FLAGS_LSB +: 9];
      s1_beat_q <= tri_index_q[1:0];
      s1_last_q <= tri_head_last || (tri_index_q == 3'd3);
      s1_wait_q <= !tri_head_last && (tri_index_q == 3'd3);
      s1_seq_q <= tri_seq_q;
      s1_leaf_q <= table_leaf_q[cause_table_q];
      s1_beat_leaf_q <= tri_head[TRI_LEAF_LSB +: LEAF_ID_BITS];
      s1_cause_q <= table_cause_q[cause_table_q];
    end
  end

  // The fourth beat of a leaf that goes on waits in the lookup stage until
  // the dropped beats behind it have reached the port's last beat, because
  // only then is cause 1 known.
  always_ff @(posedge clk) begin
    if (rst) begin
      extra_q <= 1'b0;
      extra_end_q <= 1'b0;
    end else if (s1_move && s1_wait_q) begin
      extra_q <= 1'b0;
      extra_end_q <= 1'b0;
    end else if (tri_drop) begin
      extra_q <= 1'b1;
      extra_end_q <= extra_end_q || tri_head_last;
    end
  end

  // slot select and causes
  logic out_valid_q;
  tri_beat_t out_q;
  logic [CAUSE_BITS-1:0] cause_acc_q;
  logic any_tri_q;
  logic [LOOKUPS-1:0] found;
  logic [LOOKUPS-1:0][3:0] found_slot;
  logic missing;
  logic [CAUSE_BITS-1:0] s1_cause;

  assign s1_move = s1_valid_q && (!s1_wait_q || extra_end_q) && (!out_valid_q || tri_beat_ready);

  always_comb begin
    for (int id = 0; id < LOOKUPS; id++) begin
      found[id] = |s1_match_q[id];
      found_slot[id] = '0;
      for (int slot = MAX_VERTS - 1; slot >= 0; slot--) begin
        if (s1_match_q[id][slot]) begin
          found_slot[id] = 4'(slot);
        end
      end
    end
    missing = 1'b0;
    for (int t = 0; t < 3; t++) begin
      if (s1_tri_valid_q[t] && !(&found[3*t +: 3])) begin
        missing = 1'b1;
      end
    end
    s1_cause = s1_cause_q | cause_acc_q;
    s1_cause[CAUSE_ID] = s1_cause[CAUSE_ID] || missing;
    // The leaf id is compared here rather than at the lookup, because the
    // skid head behind it is already late there.
    s1_cause[CAUSE_LEAF] = s1_cause[CAUSE_LEAF] || s1_beat_leaf_q != s1_leaf_q;
    s1_cause[CAUSE_TRIS] = s1_cause[CAUSE_TRIS] || (s1_wait_q && extra_q);
    s1_cause[CAUSE_EMPTY] = s1_last_q && !any_tri_q && !(|s1_tri_valid_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cause_acc_q <= '0;
      any_tri_q <= 1'b0;
    end else if (s1_move) begin
      if (s1_last_q) begin
        cause_acc_q <= '0;
        any_tri_q <= 1'b0;
      end else begin
        cause_acc_q <= s1_cause;
        any_tri_q <= any_tri_q || (|s1_tri_valid_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (s1_move) begin
      out_valid_q <= 1'b1;
    end else if (tri_beat_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      out_q.seq <= s1_seq_q;
      out_q.beat <= s1_beat_q;
      out_q.last <= s1_last_q;
      out_q.leaf_id <= s1_leaf_q;
      out_q.cause <= s1_cause;
      for (int t = 0; t < 3; t++) begin
        out_q.tris[t].valid <= s1_tri_valid_q[t];
        out_q.tris[t].index <= 4'(3*s1_beat_q + t);
        out_q.tris[t].flags <= s1_flags_q[t];
        for (int corner = 0; corner < 3; corner++) begin
          out_q.tris[t].slot[corner] <= found_slot[3*t + corner];
        end
      end
    end
  end

  assign tri_beat_valid = out_valid_q;
  assign tri_beat = out_q;

  assign busy = vtx_head_valid || tri_head_valid || beat_valid_q || s1_valid_q || out_valid_q
                || (|table_used_q) || vtx_open || (lead != 0);

endmodule
