// Packer and fit loop. Each accepted leaf takes one of four working sets;
// its 16 codes are read once from the vertex store while the whole leaf
// is evaluated as one block. A leaf that fits goes to assembly as it is.
// One that does not is split once, because each half holds at most six
// triangles and so always fits, and its halves are evaluated and
// assembled in turn. Blocks leave in leaf order.
module tpk_packer
  import tpk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic [7:0]            format,
  input  logic [7:0]            depth,
  output logic                  busy,
  input  logic                  code_valid,
  input  code_beat_t            code_beat,
  input  logic                  leaf_valid,
  output logic                  leaf_ready,
  input  strip_leaf_t           leaf,
  output logic                  block_valid,
  input  logic                  block_ready,
  output logic [BLOCK_BITS-1:0] block
);

  localparam int SETS = 4;
  localparam logic [1:0] KIND_FULL = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd1;
  localparam logic [1:0] KIND_LEFT = 2'd2;
  localparam logic [1:0] KIND_RIGHT = 2'd3;

  // The first members of a mask, half of them rounded down, are marked in
  // two steps. group_room counts how many of the half are left for each
  // group of four slots once the groups below it are served, and
  // first_half then marks that many members within each group.
  function automatic logic [2:0][2:0] group_room(input logic [11:0] mask, input logic [2:0] half);
    logic [2:0] low;
    logic [3:0] below;
    low = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
    below = 4'(low) + 4'(mask[4]) + 4'(mask[5]) + 4'(mask[6]) + 4'(mask[7]);
    group_room[0] = half;
    group_room[1] = half > low ? half - low : 3'd0;
    group_room[2] = {1'b0, half} > below ? 3'(half - below[2:0]) : 3'd0;
  endfunction

  function automatic logic [11:0] first_half(input logic [11:0] mask, input logic [2:0][2:0] room);
    logic [1:0] ahead;
    for (int g = 0; g < 3; g++) begin
      ahead = '0;
      for (int j = 0; j < 4; j++) begin
        first_half[4*g+j] = mask[4*g+j] && {1'b0, ahead} < room[g];
        ahead = ahead + 2'(mask[4*g+j]);
      end
    end
  endfunction

  // Local index of every slot: the anchor first, then the other used
  // slots in ascending order. Counted per group of four and then across
  // groups, which keeps the adder chain short.
  function automatic logic [15:0][3:0] local_index(input logic [15:0] used, input logic [3:0] anchor);
    logic [15:0] others;
    logic [2:0][2:0] group_count;
    logic [3:0][3:0] group_base;
    logic [1:0] ahead;
    others = used & ~(16'd1 << anchor);
    for (int g = 0; g < 3; g++) begin
      group_count[g] = 3'(others[4*g]) + 3'(others[4*g+1]) + 3'(others[4*g+2]) + 3'(others[4*g+3]);
    end
    group_base[0] = 4'd1;
    group_base[1] = 4'd1 + 4'(group_count[0]);
    group_base[2] = 4'd1 + 4'(group_count[0]) + 4'(group_count[1]);
    group_base[3] = 4'd1 + 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]);
    for (int slot = 0; slot < 16; slot++) begin
      ahead = '0;
      for (int j = 0; j < slot % 4; j++) begin
        ahead = ahead + 2'(others[4*(slot/4)+j]);
      end
      local_index[slot] = 4'(slot) == anchor ? 4'd0 : group_base[slot/4] + 4'(ahead);
    end
  endfunction

  // used slots, anchor slot and member count of a job
  function automatic logic [15:0] used_slots(input tri_t [MAX_TRIS-1:0] tris, input logic [11:0] mask);
    used_slots = '0;
    for (int i = 0; i < MAX_TRIS; i++) begin
      if (mask[i]) begin
        used_slots = used_slots | (16'd1 << tris[i].slot[0]) | (16'd1 << tris[i].slot[1]) | (16'd1 << tris[i].slot[2]);
      end
    end
  endfunction

  function automatic logic [3:0] anchor_slot(input tri_t [MAX_TRIS-1:0] tris, input logic [11:0] mask);
    anchor_slot = '0;
    for (int i = MAX_TRIS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        anchor_slot = tris[i].slot[0];
      end
    end
  endfunction

  function automatic logic [3:0] member_count(input logic [11:0] mask);
    member_count = '0;
    for (int i = 0; i < MAX_TRIS; i++) begin
      member_count = member_count + 4'(mask[i]);
    end
  endfunction

  // configuration, static while a leaf is inside
  logic [7:0] format_q;
  logic median_q;

  always_ff @(posedge clk) begin
    format_q <= format;
    median_q <= depth != 8'd0;
  end

  // set bookkeeping
  logic [SETS-1:0] set_used_q;
  logic [SETS-1:0] set_started_q;
  logic [SETS-1:0] full_done_q;
  logic [SETS-1:0] overflow_q;
  logic [SETS-1:0] checked_q;
  logic [SETS-1:0] desc_ready_q;
  logic [SETS-1:0] desc_last_q;
  logic [SETS-1:0][1:0] desc_axis_q;
  logic [1:0] accept_ptr_q;
  logic [1:0] start_ptr_q;
  logic [1:0] asm_ptr_q;
  logic [1:0] split_ptr_q;
  logic [2:0] used_count_q;
  logic leaf_ready_q;
  logic leaf_fire;
  logic release_set;

  assign leaf_fire = leaf_valid && leaf_ready_q;
  assign leaf_ready = leaf_ready_q;

  // working sets
  logic [7:0] set_seq [SETS];
  logic [LEAF_ID_BITS-1:0] set_leaf_id [SETS];
  logic [CAUSE_BITS-1:0] set_cause [SETS];
  tri_t [MAX_TRIS-1:0] set_tri [SETS];
  logic [3:0][191:0] set_codes [SETS];

  // block descriptors, one per set
  logic [11:0] desc_mask [SETS];
  logic [11:0] desc_first [SETS];
  logic [15:0] desc_used [SETS];
  logic [3:0] desc_anchor_slot [SETS];
  logic [3:0] desc_tris [SETS];
  logic [4:0] desc_verts [SETS];
  logic [11:0] desc_cont [SETS];
  logic [11:0] desc_orient [SETS];
  logic [11:0][1:0] desc_new [SETS];
  logic [3:0] desc_cont_count [SETS];
  logic [47:0] desc_anchor [SETS];
  logic [2:0][4:0] desc_width [SETS];
  logic [5:0] desc_total [SETS];
  logic [8:0] desc_base [SETS];

  // vertex store
  logic [1:0] pair_busy;
  logic read_valid;
  logic [1:0] read_group;
  logic [3:0][95:0] capture;

  assign pair_busy[0] = code_valid && !code_beat.beat[0];
  assign pair_busy[1] = code_valid && code_beat.beat[0];

  // front: one evaluation job at a time
  logic job_active_q;
  logic [1:0] job_kind_q;
  logic [1:0] job_set_q;
  logic [3:0] job_issued_q;
  logic [1:0] job_count_q;
  logic [1:0] job_delay_q;

  // split requests
  logic split_req_valid;
  logic [1:0] split_req_kind;
  logic [11:0] split_req_mask;
  logic split_hold;
  logic split_advance;
  logic split_start;

  // assembly port signals
  logic asm_can_start;
  logic asm_port_active;
  logic asm_port_busy_after;
  logic [1:0] asm_port_set;
  logic [1:0] asm_port_group;
  logic asm_busy;
  logic asm_start;

  // group issue
  logic [3:0] full_candidate;
  logic issue_valid;
  logic [1:0] issue_group;
  logic issue_first;
  logic issue_last;
  logic front_done;

  for (genvar g = 0; g < 4; g++) begin : g_candidate
    logic assembly_behind;

    // the old leaf in this set may still be waiting to read the group
    if (g == 3) begin : g_top
      assign assembly_behind = asm_port_active && asm_port_set == job_set_q;
    end else begin : g_low
      assign assembly_behind = asm_port_active && asm_port_set == job_set_q && asm_port_group <= 2'(g);
    end
    assign full_candidate[g] = !job_issued_q[g] && !pair_busy[g%2] && !assembly_behind;
  end

  always_comb begin
    if (job_kind_q == KIND_FULL) begin
      issue_valid = job_active_q && |full_candidate;
      issue_group = full_candidate[0] ? 2'd0 : (full_candidate[1] ? 2'd1 : (full_candidate[2] ? 2'd2 : 2'd3));
    end else begin
      issue_valid = job_active_q && job_delay_q == 2'd0;
      issue_group = job_count_q;
    end
  end

  assign issue_first = job_count_q == 2'd0;
  assign issue_last = job_count_q == 2'd3;
  assign front_done = issue_valid && issue_last;
  assign read_valid = issue_valid && job_kind_q == KIND_FULL;
  assign read_group = issue_group;

  tpk_pack_store u_store (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .code_valid (code_valid),
    .code_beat  (code_beat),
    .read_valid (read_valid),
    .read_group (read_group),
    .read_leaf  (set_seq[job_set_q][6:0]),
    .capture    (capture)
  );

  // read returns, three cycles after the issue
  logic [2:0] fetch_valid_q;
  logic [2:0][1:0] fetch_set_q;
  logic [2:0][1:0] fetch_group_q;
  logic [2:0] fetch_first_q;
  logic [2:0] fetch_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= '0;
    end else begin
      fetch_valid_q <= {fetch_valid_q[1:0], read_valid};
    end
    fetch_set_q <= {fetch_set_q[1:0], job_set_q};
    fetch_group_q <= {fetch_group_q[1:0], issue_group};
    fetch_first_q <= {fetch_first_q[1:0], issue_first};
    fetch_last_q <= {fetch_last_q[1:0], issue_last};
  end

  // set port, shared by assembly and the split jobs
  logic [1:0] port_set;
  logic [1:0] port_group;
  logic [3:0][47:0] port_codes;

  // a split job reads its groups in order, so its count is the group
  assign port_set = asm_port_active ? asm_port_set : job_set_q;
  assign port_group = asm_port_active ? asm_port_group : job_count_q;

  // the select is decoded a cycle ahead to keep it off the data path
  logic asm_next_active;
  logic [1:0] asm_next_set;
  logic [1:0] asm_next_group;
  logic split_next_active;
  logic [1:0] split_next_set;
  logic [1:0] split_next_group;
  logic [15:0] port_select_q;
  logic [15:0] port_select;

  always_comb begin
    if (split_start) begin
      split_next_active = split_req_kind == KIND_SWEEP;
      split_next_set = split_ptr_q;
      split_next_group = 2'd0;
    end else begin
      split_next_active = job_active_q && job_kind_q != KIND_FULL && !front_done && job_delay_q <= 2'd1;
      split_next_set = job_set_q;
      split_next_group = issue_valid ? job_count_q + 2'd1 : job_count_q;
    end
    port_select = '0;
    if (asm_next_active) begin
      port_select[{asm_next_set, asm_next_group}] = 1'b1;
    end else if (split_next_active) begin
      port_select[{split_next_set, split_next_group}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_select_q <= '0;
    end else begin
      port_select_q <= port_select;
    end
  end

  always_comb begin
    port_codes = '0;
    for (int i = 0; i < 16; i++) begin
      if (port_select_q[i]) begin
        port_codes = port_codes | set_codes[i/4][i%4];
      end
    end
  end

  // group bus into the evaluation
  logic fetch_out;
  logic split_issue;
  logic group_valid;
  logic [1:0] group_set;
  logic [1:0] group_index;
  logic group_first;
  logic group_last;
  logic [1:0] group_kind;
  logic [3:0][47:0] group_codes;
  logic [3:0] group_present;
  logic [3:0] group_anchor_slot;

  // A split job issues its groups in order, so its count is the group,
  // and its issue does not wait on the whole-leaf group choice.
  assign fetch_out = fetch_valid_q[2];
  assign split_issue = job_active_q && job_kind_q != KIND_FULL && job_delay_q == 2'd0;
  assign group_valid = fetch_out || split_issue;
  assign group_set = fetch_out ? fetch_set_q[2] : job_set_q;
  assign group_index = fetch_out ? fetch_group_q[2] : job_count_q;
  assign group_first = fetch_out ? fetch_first_q[2] : issue_first;
  assign group_last = fetch_out ? fetch_last_q[2] : issue_last;
  assign group_kind = fetch_out ? KIND_FULL : job_kind_q;
  assign group_codes = !fetch_out ? port_codes
                     : (fetch_group_q[2][0] ? {capture[3], capture[2]} : {capture[1], capture[0]});
  assign group_present = desc_used[group_set][4*group_index+:4];
  assign group_anchor_slot = desc_anchor_slot[group_set];

  // job starts: a split job first, then assembly, then a whole leaf
  logic split_port_busy_after;
  logic fetch_empty;
  logic full_ready;
  logic full_start;
  logic start_valid;
  logic [1:0] start_set;
  logic [1:0] start_kind;
  logic [11:0] start_mask;

  assign split_port_busy_after = job_active_q && job_kind_q != KIND_FULL && !front_done;
  assign fetch_empty = fetch_valid_q == 3'd0;
  assign split_start = split_req_valid && !job_active_q && fetch_empty && !asm_port_busy_after;
  assign asm_start = desc_ready_q[asm_ptr_q] && asm_can_start && !split_port_busy_after && !split_start;
  assign full_ready = !split_hold && (!job_active_q || front_done) && set_used_q[start_ptr_q] && !set_started_q[start_ptr_q];
  assign full_start = !split_start && full_ready;
  assign start_valid = split_start || full_start;

  // every start needs a free front; clock gates open on this early superset
  logic front_may_start;

  assign front_may_start = !job_active_q || job_count_q == 2'd3;
  assign start_set = split_req_valid ? split_ptr_q : start_ptr_q;
  assign start_kind = split_req_valid ? split_req_kind : KIND_FULL;

  // a half waits two cycles with its reads, so that its chain (six
  // cycles) is done before its fit test
  logic [1:0] start_delay;

  assign start_delay = (split_req_valid && split_req_kind != KIND_SWEEP) ? 2'd2 : 2'd0;

  // Both candidate jobs are summed up side by side from their own sets.
  // A split request holds back every whole-leaf start, so the request
  // alone picks the data, and split_start, which depends on the block
  // output, reaches only the enables.
  tri_t [MAX_TRIS-1:0] split_tri;
  tri_t [MAX_TRIS-1:0] full_tri;
  logic [11:0] full_mask;
  logic [11:0][11:0] split_slots;
  logic [11:0][11:0] full_slots;
  logic [11:0][11:0] start_slots;
  logic [15:0] start_used;
  logic [3:0] start_anchor_slot;
  logic [3:0] start_tris;

  assign split_tri = set_tri[split_ptr_q];
  assign full_tri = set_tri[start_ptr_q];

  for (genvar i = 0; i < MAX_TRIS; i++) begin : g_start_tri
    assign full_mask[i] = full_tri[i].valid;
    assign split_slots[i] = {split_tri[i].slot[2], split_tri[i].slot[1], split_tri[i].slot[0]};
    assign full_slots[i] = {full_tri[i].slot[2], full_tri[i].slot[1], full_tri[i].slot[0]};
  end

  assign start_mask = split_req_valid ? split_req_mask : full_mask;
  assign start_slots = split_req_valid ? split_slots : full_slots;
  assign start_used = split_req_valid ? used_slots(split_tri, split_req_mask) : used_slots(full_tri, full_mask);
  assign start_anchor_slot = split_req_valid ? anchor_slot(split_tri, split_req_mask) : anchor_slot(full_tri, full_mask);
  assign start_tris = split_req_valid ? member_count(split_req_mask) : member_count(full_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active_q <= 1'b0;
      job_issued_q <= '0;
      job_count_q <= '0;
      job_delay_q <= '0;
    end else if (start_valid) begin
      job_active_q <= 1'b1;
      job_issued_q <= '0;
      job_count_q <= '0;
      job_delay_q <= start_delay;
    end else if (job_delay_q != 2'd0) begin
      job_delay_q <= job_delay_q - 2'd1;
    end else if (issue_valid) begin
      job_active_q <= job_count_q != 2'd3;
      job_issued_q <= job_issued_q | (4'd1 << issue_group);
      job_count_q <= job_count_q + 2'd1;
    end
  end

  logic job_clk;

  tpk_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (front_may_start || rst),
    .test_enable (test_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (start_valid) begin
      job_kind_q <= start_kind;
      job_set_q <= start_set;
    end
  end

  // continuation chains, taking jobs in turn
  logic chain_turn_q;
  logic chain_start;
  logic [1:0] chain_busy;
  logic [1:0] chain_unit_done;
  logic [1:0][1:0] chain_unit_set;
  logic [1:0][11:0] chain_unit_cont;
  logic [1:0][11:0] chain_unit_orient;
  logic [1:0][11:0][1:0] chain_unit_new;
  logic [1:0][3:0] chain_unit_count;
  logic chain_done;
  logic [1:0] chain_set;
  logic [11:0] chain_cont;
  logic [11:0] chain_orient;
  logic [11:0][1:0] chain_new;
  logic [3:0] chain_count;

  assign chain_start = split_start ? split_req_kind != KIND_SWEEP : full_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_turn_q <= 1'b0;
    end else if (chain_start) begin
      chain_turn_q <= !chain_turn_q;
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_chain
    tpk_pack_chain u_chain (
      .clk         (clk),
      .rst         (rst),
      .test_en     (test_en),
      .start_soon  (front_may_start),
      .start       (chain_start && chain_turn_q == 1'(unit)),
      .start_set   (start_set),
      .start_mask  (start_mask),
      .start_slots (start_slots),
      .strips      (!format_q[0]),
      .busy        (chain_busy[unit]),
      .done        (chain_unit_done[unit]),
      .done_set    (chain_unit_set[unit]),
      .cont        (chain_unit_cont[unit]),
      .orient      (chain_unit_orient[unit]),
      .new_vertex  (chain_unit_new[unit]),
      .cont_count  (chain_unit_count[unit])
    );
  end

  // the units finish at least four cycles apart
  assign chain_done = |chain_unit_done;
  assign chain_set = chain_unit_done[1] ? chain_unit_set[1] : chain_unit_set[0];
  assign chain_cont = chain_unit_done[1] ? chain_unit_cont[1] : chain_unit_cont[0];
  assign chain_orient = chain_unit_done[1] ? chain_unit_orient[1] : chain_unit_orient[0];
  assign chain_new = chain_unit_done[1] ? chain_unit_new[1] : chain_unit_new[0];
  assign chain_count = chain_unit_done[1] ? chain_unit_count[1] : chain_unit_count[0];

  // code range of the block
  logic range_valid;
  logic [1:0] range_set;
  logic [1:0] range_kind;
  logic [2:0][15:0] range_max;
  logic [2:0][15:0] range_min;
  logic [47:0] range_anchor;
  logic [1:0] fold_set;
  logic [4:0] range_verts;

  tpk_pack_range u_range (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .in_valid   (group_valid && group_kind != KIND_SWEEP),
    .in_first   (group_first),
    .in_last    (group_last),
    .in_set     (group_set),
    .in_kind    (group_kind),
    .in_present (group_present),
    .in_codes   (group_codes),
    .fold_set    (fold_set),
    .fold_anchor (desc_anchor[fold_set]),
    .out_valid  (range_valid),
    .out_set    (range_set),
    .out_kind   (range_kind),
    .out_max    (range_max),
    .out_min    (range_min),
    .out_anchor (range_anchor)
  );

  // fit test
  always_comb begin
    range_verts = '0;
    for (int i = 0; i < 16; i++) begin
      range_verts = range_verts + {4'd0, desc_used[range_set][i]};
    end
  end

  logic fit_valid;
  logic [1:0] fit_set;
  logic [1:0] fit_kind;
  logic fit_ok;
  logic [2:0][4:0] fit_width;
  logic [5:0] fit_total;
  logic [8:0] fit_base;
  logic [4:0] fit_verts;
  logic [1:0] fit_axis;

  tpk_pack_fit u_fit (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .same_width (format_q[1]),
    .in_valid   (range_valid),
    .in_set     (range_set),
    .in_kind    (range_kind),
    .in_max     (range_max),
    .in_min     (range_min),
    .in_anchor  (range_anchor),
    .in_tris    (desc_tris[range_set]),
    .in_cont    (desc_cont_count[range_set]),
    .in_verts   (range_verts),
    .out_valid  (fit_valid),
    .out_set    (fit_set),
    .out_kind   (fit_kind),
    .out_fit    (fit_ok),
    .out_width  (fit_width),
    .out_total  (fit_total),
    .out_base   (fit_base),
    .out_verts  (fit_verts),
    .out_axis   (fit_axis)
  );

  // split of an overflowing leaf
  tpk_pack_split u_split (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .median        (median_q),
    .cand_valid    (set_used_q[split_ptr_q] && full_done_q[split_ptr_q] && !checked_q[split_ptr_q]),
    .cand_overflow (overflow_q[split_ptr_q]),
    .cand_mask     (desc_mask[split_ptr_q]),
    .cand_tris     (desc_tris[split_ptr_q]),
    .cand_axis     (desc_axis_q[split_ptr_q]),
    .cand_first    (desc_first[split_ptr_q]),
    .granted       (split_start),
    .sweep_valid   (group_valid && group_kind == KIND_SWEEP),
    .sweep_last    (group_last),
    .sweep_group   (group_index),
    .sweep_codes   (group_codes),
    .start_slots   (start_slots),
    .left_taken    (asm_start && asm_ptr_q == split_ptr_q),
    .advance       (split_advance),
    .hold          (split_hold),
    .req_valid     (split_req_valid),
    .req_kind      (split_req_kind),
    .req_mask      (split_req_mask)
  );

  // per-set storage
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic accept_here;
    logic start_here;
    logic chain_here;
    logic anchor_here;
    logic fit_here;
    logic start_here_q;
    logic first_due_q;
    logic [2:0][2:0] room_q;
    logic leaf_clk;
    logic desc_clk;
    logic [7:0] seq_q;
    logic [LEAF_ID_BITS-1:0] leaf_id_q;
    logic [CAUSE_BITS-1:0] cause_q;
    tri_t [MAX_TRIS-1:0] tri_q;
    logic [11:0] mask_q;
    logic [11:0] first_q;
    logic [15:0] used_q;
    logic [3:0] anchor_slot_q;
    logic [3:0] tris_q;
    logic [4:0] verts_q;
    logic [11:0] cont_q;
    logic [11:0] orient_q;
    logic [11:0][1:0] new_q;
    logic [3:0] cont_count_q;
    logic [47:0] anchor_q;
    logic [2:0][4:0] width_q;
    logic [5:0] total_q;
    logic [8:0] base_q;

    assign accept_here = leaf_fire && accept_ptr_q == 2'(s);
    assign start_here = (split_start && split_req_kind != KIND_SWEEP && split_ptr_q == 2'(s))
                     || (full_ready && start_ptr_q == 2'(s));
    assign chain_here = chain_done && chain_set == 2'(s);
    assign anchor_here = group_valid && group_kind != KIND_SWEEP && group_set == 2'(s)
                      && group_anchor_slot[3:2] == group_index;
    assign fit_here = fit_valid && fit_set == 2'(s);

    tpk_clock_gate u_leaf_gate (
      .clk         (clk),
      .enable      (accept_here || rst),
      .test_enable (test_en),
      .gated_clk   (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
      seq_q <= leaf.seq;
      leaf_id_q <= leaf.leaf_id;
      cause_q <= leaf.cause;
      tri_q <= leaf.tris;
    end

    // codes arrive a group at a time, straight from the capture registers
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic code_clk;
      logic [191:0] codes_q;

      tpk_clock_gate u_code_gate (
        .clk         (clk),
        .enable      ((fetch_out && fetch_set_q[2] == 2'(s) && fetch_group_q[2] == 2'(g)) || rst),
        .test_enable (test_en),
        .gated_clk   (code_clk)
      );

      always_ff @(posedge code_clk) begin
        codes_q <= {capture[2*(g%2)+1], capture[2*(g%2)]};
      end

      assign set_codes[s][g] = codes_q;
    end

    tpk_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (front_may_start || start_here_q || first_due_q || chain_here || anchor_here || fit_here || rst),
      .test_enable (test_en),
      .gated_clk   (desc_clk)
    );

    // The first half in strip order follows two cycles after the mask, in
    // case the leaf overflows and is split in order. It is read only after
    // the fit test of the whole leaf, many cycles later.
    always_ff @(posedge clk) begin
      if (rst) begin
        start_here_q <= 1'b0;
        first_due_q <= 1'b0;
      end else begin
        start_here_q <= start_here;
        first_due_q <= start_here_q;
        // compared with !== so that the unknown state before reset passes
        assert ((start_here && (start_here_q || first_due_q)) !== 1'b1)
          else $error("packer: set started again before its first half is marked");
      end
    end

    always_ff @(posedge desc_clk) begin
      if (start_here) begin
        mask_q <= start_mask;
        used_q <= start_used;
        anchor_slot_q <= start_anchor_slot;
        tris_q <= start_tris;
      end
      if (start_here_q) begin
        room_q <= group_room(mask_q, tris_q[3:1]);
      end
      if (first_due_q) begin
        first_q <= first_half(mask_q, room_q);
      end
      if (chain_here) begin
        cont_q <= chain_cont;
        orient_q <= chain_orient;
        new_q <= chain_new;
        cont_count_q <= chain_count;
      end
      if (anchor_here) begin
        anchor_q <= group_codes[anchor_slot_q[1:0]];
      end
      if (fit_here) begin
        width_q <= fit_width;
        total_q <= fit_total;
        base_q <= fit_base;
        verts_q <= fit_verts;
      end
    end

    assign set_seq[s] = seq_q;
    assign set_leaf_id[s] = leaf_id_q;
    assign set_cause[s] = cause_q;
    assign set_tri[s] = tri_q;
    assign desc_mask[s] = mask_q;
    assign desc_first[s] = first_q;
    assign desc_used[s] = used_q;
    assign desc_anchor_slot[s] = anchor_slot_q;
    assign desc_tris[s] = tris_q;
    assign desc_verts[s] = verts_q;
    assign desc_cont[s] = cont_q;
    assign desc_orient[s] = orient_q;
    assign desc_new[s] = new_q;
    assign desc_cont_count[s] = cont_count_q;
    assign desc_anchor[s] = anchor_q;
    assign desc_width[s] = width_q;
    assign desc_total[s] = total_q;
    assign desc_base[s] = base_q;
  end

  // set state
  logic fit_error;

  assign fit_error = set_cause[fit_set] != '0;
  assign release_set = asm_start && desc_last_q[asm_ptr_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      set_used_q <= '0;
      set_started_q <= '0;
      full_done_q <= '0;
      overflow_q <= '0;
      checked_q <= '0;
      desc_ready_q <= '0;
      accept_ptr_q <= '0;
      start_ptr_q <= '0;
      asm_ptr_q <= '0;
      split_ptr_q <= '0;
      used_count_q <= '0;
      leaf_ready_q <= 1'b0;
    end else begin
      used_count_q <= used_count_q + {2'd0, leaf_fire} - {2'd0, release_set};
      leaf_ready_q <= used_count_q + {2'd0, leaf_fire} - {2'd0, release_set} < 3'(SETS);
      if (leaf_fire) begin
        set_used_q[accept_ptr_q] <= 1'b1;
        accept_ptr_q <= accept_ptr_q + 2'd1;
      end
      if (full_start) begin
        set_started_q[start_ptr_q] <= 1'b1;
        start_ptr_q <= start_ptr_q + 2'd1;
      end
      if (split_advance) begin
        checked_q[split_ptr_q] <= 1'b1;
        split_ptr_q <= split_ptr_q + 2'd1;
      end
      if (fit_valid) begin
        if (fit_kind == KIND_FULL) begin
          full_done_q[fit_set] <= 1'b1;
          overflow_q[fit_set] <= !fit_ok && !fit_error;
          desc_ready_q[fit_set] <= fit_ok || fit_error;
        end else begin
          desc_ready_q[fit_set] <= 1'b1;
        end
      end
      if (asm_start) begin
        desc_ready_q[asm_ptr_q] <= 1'b0;
      end
      if (release_set) begin
        set_used_q[asm_ptr_q] <= 1'b0;
        set_started_q[asm_ptr_q] <= 1'b0;
        full_done_q[asm_ptr_q] <= 1'b0;
        overflow_q[asm_ptr_q] <= 1'b0;
        checked_q[asm_ptr_q] <= 1'b0;
        asm_ptr_q <= asm_ptr_q + 2'd1;
      end
    end
    if (fit_valid) begin
      desc_last_q[fit_set] <= fit_kind != KIND_LEFT;
      if (fit_kind == KIND_FULL) begin
        desc_axis_q[fit_set] <= fit_axis;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (fit_valid && (fit_kind == KIND_LEFT || fit_kind == KIND_RIGHT)) begin
        assert (fit_ok) else $error("packer: half of a split leaf does not fit");
      end
      if (release_set) begin
        assert (checked_q[asm_ptr_q] || (split_advance && split_ptr_q == asm_ptr_q)) else $error("packer: set released before its split check");
      end
      if (chain_start) begin
        assert (!chain_busy[chain_turn_q]) else $error("packer: chain unit still busy");
      end
      assert (!(split_req_valid && full_ready)) else $error("packer: whole-leaf start beside a split request");
      if (split_issue) begin
        assert (!asm_port_active) else $error("packer: set port claimed twice");
      end
      if (split_issue || asm_port_active) begin
        assert (port_select_q == 16'd1 << {port_set, port_group}) else $error("packer: set port select is stale");
      end
    end
  end

  // Used slots and anchor of the next set to assemble, a cycle early, and
  // its local index table a cycle after them. Assembly starts at least four
  // cycles after its pointer moves and more than ten after a job writes the
  // set, so both shadows have settled by then.
  logic [15:0] asm_used_q;
  logic [3:0] asm_anchor_slot_q;
  logic [15:0][3:0] asm_local_q;

  always_ff @(posedge clk) begin
    asm_used_q <= desc_used[asm_ptr_q];
    asm_anchor_slot_q <= desc_anchor_slot[asm_ptr_q];
    asm_local_q <= local_index(asm_used_q, asm_anchor_slot_q);
    if (!rst && asm_start) begin
      assert (asm_used_q == desc_used[asm_ptr_q] && asm_anchor_slot_q == desc_anchor_slot[asm_ptr_q]
              && asm_local_q == local_index(desc_used[asm_ptr_q], desc_anchor_slot[asm_ptr_q]))
        else $error("packer: assembly shadow is stale");
    end
  end

  // block assembly
  tpk_pack_assemble u_assemble (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .start             (asm_start),
    .start_set         (asm_ptr_q),
    .start_error       (set_cause[asm_ptr_q] != '0),
    .start_last        (desc_last_q[asm_ptr_q]),
    .start_leaf_id     (set_leaf_id[asm_ptr_q]),
    .start_cause       (set_cause[asm_ptr_q]),
    .start_format      (format_q),
    .start_mask        (desc_mask[asm_ptr_q]),
    .start_used        (asm_used_q),
    .start_anchor_slot (asm_anchor_slot_q),
    .start_local       (asm_local_q),
    .start_anchor      (desc_anchor[asm_ptr_q]),
    .start_verts       (desc_verts[asm_ptr_q]),
    .start_tris        (desc_tris[asm_ptr_q]),
    .start_width       (desc_width[asm_ptr_q]),
    .start_total       (desc_total[asm_ptr_q]),
    .start_base        (desc_base[asm_ptr_q]),
    .start_cont        (desc_cont[asm_ptr_q]),
    .start_orient      (desc_orient[asm_ptr_q]),
    .start_new         (desc_new[asm_ptr_q]),
    .start_tri         (set_tri[asm_ptr_q]),
    .can_start         (asm_can_start),
    .port_active       (asm_port_active),
    .port_busy_after   (asm_port_busy_after),
    .port_set          (asm_port_set),
    .port_group        (asm_port_group),
    .port_codes        (port_codes),
    .next_active       (asm_next_active),
    .next_set          (asm_next_set),
    .next_group        (asm_next_group),
    .busy              (asm_busy),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block             (block)
  );

  assign busy = |set_used_q || asm_busy;

endmodule
