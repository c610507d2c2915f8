// Strip former. Triangle beats are staged in four memories, one beat per
// memory in turn, until the leaf's canonical slots arrive from the dedup.
// The leaf is then read back one beat per cycle, renumbered by canonical
// slot and handed to one of three walkers, which put it into strip order
// over twelve cycles. Walkers take leaves in turn and hand them on in turn.
module tpk_strip
  import tpk_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  output logic        busy,
  input  logic        tri_valid,
  output logic        tri_ready,
  input  tri_beat_t   tri_beat,
  input  logic        dd_valid,
  output logic        dd_ready,
  input  dedup_leaf_t dd_leaf,
  output logic        leaf_valid,
  input  logic        leaf_ready,
  output strip_leaf_t leaf
);

  localparam int LEAF_DEPTH = 8;
  localparam int WALKERS = 3;
  localparam int BANKS = 4;

  function automatic logic [WALKERS-1:0] next_walker(input logic [WALKERS-1:0] walker);
    return {walker[WALKERS-2:0], walker[WALKERS-1]};
  endfunction

  function automatic logic [MAX_TRIS-1:0] lowest(input logic [MAX_TRIS-1:0] bits);
    logic [MAX_TRIS-1:0] below;
    below[0] = 1'b0;
    for (int j = 1; j < MAX_TRIS; j++) begin
      below[j] = below[j-1] || bits[j-1];
    end
    return bits & ~below;
  endfunction

  // triangle beats in
  logic tri_ready_q;
  logic tri_accept;
  logic [9:0] write_ptr_q;

  assign tri_ready = tri_ready_q;
  assign tri_accept = tri_valid && tri_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
    end else if (tri_accept) begin
      write_ptr_q <= write_ptr_q + 10'd1;
    end
  end

  // leaf fields of staged leaves
  logic [7:0] leaf_seq_q [LEAF_DEPTH];
  logic [LEAF_ID_BITS-1:0] leaf_id_q [LEAF_DEPTH];
  logic [CAUSE_BITS-1:0] leaf_cause_q [LEAF_DEPTH];
  logic [1:0] leaf_last_q [LEAF_DEPTH];
  logic [3:0] leaf_tail_q;
  logic [3:0] leaf_head_q;
  logic leaf_push;
  logic leaf_pop;
  logic [3:0] leaf_count;
  logic [3:0] leaf_count_next;

  assign leaf_push = tri_accept && tri_beat.last;
  assign leaf_count = leaf_tail_q - leaf_head_q;
  assign leaf_count_next = leaf_count + 4'(leaf_push) - 4'(leaf_pop);

  always_ff @(posedge clk) begin
    if (leaf_push) begin
      leaf_seq_q[leaf_tail_q[2:0]] <= tri_beat.seq;
      leaf_id_q[leaf_tail_q[2:0]] <= tri_beat.leaf_id;
      leaf_cause_q[leaf_tail_q[2:0]] <= tri_beat.cause;
      leaf_last_q[leaf_tail_q[2:0]] <= tri_beat.beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_tail_q <= '0;
      leaf_head_q <= '0;
      tri_ready_q <= 1'b0;
    end else begin
      leaf_tail_q <= leaf_tail_q + 4'(leaf_push);
      leaf_head_q <= leaf_head_q + 4'(leaf_pop);
      tri_ready_q <= leaf_count_next < 4'(LEAF_DEPTH);
    end
  end

  // canonical slots, two entries with the head in entry 0
  logic dd_ready_q;
  logic dd_accept;
  logic dd_pop;
  logic [1:0] dd_full_q;
  logic [1:0] dd_kept;
  logic [1:0] dd_full_next;
  logic [1:0] dd_count;
  logic [7:0] dd_seq_q [2];
  logic [15:0][3:0] dd_canon_q [2];

  assign dd_ready = dd_ready_q;
  assign dd_accept = dd_valid && dd_ready_q;
  assign dd_kept = dd_pop ? {1'b0, dd_full_q[1]} : dd_full_q;
  assign dd_full_next = dd_kept | (dd_accept ? {dd_kept[0], !dd_kept[0]} : 2'b00);
  assign dd_count = 2'(dd_full_q[0]) + 2'(dd_full_q[1]);

  always_ff @(posedge clk) begin
    if (dd_pop) begin
      dd_seq_q[0] <= dd_seq_q[1];
      dd_canon_q[0] <= dd_canon_q[1];
    end
    if (dd_accept && dd_kept[0]) begin
      dd_seq_q[1] <= dd_leaf.seq;
      dd_canon_q[1] <= dd_leaf.canon;
    end
    if (dd_accept && !dd_kept[0]) begin
      dd_seq_q[0] <= dd_leaf.seq;
      dd_canon_q[0] <= dd_leaf.canon;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dd_full_q <= '0;
      dd_ready_q <= 1'b0;
    end else begin
      dd_full_q <= dd_full_next;
      dd_ready_q <= !dd_full_next[1];
    end
  end

  // read-back control
  logic [9:0] read_ptr_q;
  logic [9:0] commit_ptr_q;
  logic [1:0] issue_beat_q;
  logic [3:0] leaf_issue_q;
  logic [WALKERS-1:0] issue_walker_q;
  logic [WALKERS-1:0] head_walker_q;
  logic [2:0] xfer_mark_q;
  logic [3:0] issue_pending;
  logic [1:0] issue_last;
  logic [1:0] head_last;
  logic [3:0] issue_steps_left;
  logic issue_walker_ready;
  logic issue_start;
  logic read_blocked;
  logic read_go;
  logic read_last;
  logic xfer_due;
  logic head_free;
  logic xfer;
  logic flush;

  logic [WALKERS-1:0] walker_load;
  logic [WALKERS-1:0] walker_take;
  logic [WALKERS-1:0] walker_idle;
  logic [WALKERS-1:0] walker_done;
  logic [WALKERS-1:0][3:0] walker_steps_left;
  strip_leaf_t [WALKERS-1:0] walker_result;

  assign issue_pending = leaf_issue_q - leaf_head_q;
  assign issue_last = leaf_last_q[leaf_issue_q[2:0]];
  assign head_last = leaf_last_q[leaf_head_q[2:0]];

  // A leaf is read only when its walker is free or will have finished
  // walking by the time the leaf's last beat is captured. If the walker
  // still holds its previous leaf then, the reads are dropped and done
  // again from the head leaf once the walker is idle.
  always_comb begin
    issue_steps_left = '0;
    for (int w = 0; w < WALKERS; w++) begin
      issue_steps_left = issue_steps_left | ({4{issue_walker_q[w]}} & walker_steps_left[w]);
    end
  end

  assign issue_walker_ready = |(walker_idle & issue_walker_q)
                           || (issue_steps_left != 4'd0
                               && issue_steps_left <= 4'(issue_last) + 4'd3);

  // At most two read leaves wait for their walkers, so the walker a new
  // leaf is read for never has another leaf on its way to it.
  assign issue_start = issue_beat_q == 2'd0
                    && leaf_issue_q != leaf_tail_q
                    && issue_pending < 4'd2
                    && 4'(dd_count) > issue_pending
                    && issue_walker_ready;

  // writes win, so a read waits while its memory is being written
  assign read_blocked = tri_accept && write_ptr_q[1:0] == read_ptr_q[1:0];
  assign read_go = (issue_beat_q != 2'd0 || issue_start) && !read_blocked && !flush;
  assign read_last = issue_beat_q == issue_last;

  assign xfer_due = xfer_mark_q[2];
  assign head_free = |((walker_idle | walker_take) & head_walker_q);
  assign xfer = xfer_due && head_free;
  assign flush = xfer_due && !head_free;
  assign leaf_pop = xfer;
  assign dd_pop = xfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q <= '0;
      commit_ptr_q <= '0;
      issue_beat_q <= '0;
      leaf_issue_q <= '0;
      issue_walker_q <= WALKERS'(1);
      head_walker_q <= WALKERS'(1);
      xfer_mark_q <= '0;
    end else if (flush) begin
      read_ptr_q <= commit_ptr_q;
      issue_beat_q <= '0;
      leaf_issue_q <= leaf_head_q;
      issue_walker_q <= head_walker_q;
      xfer_mark_q <= '0;
    end else begin
      xfer_mark_q <= {xfer_mark_q[1:0], read_go && read_last};
      if (read_go) begin
        read_ptr_q <= read_ptr_q + 10'd1;
        issue_beat_q <= read_last ? 2'd0 : issue_beat_q + 2'd1;
      end
      if (read_go && read_last) begin
        leaf_issue_q <= leaf_issue_q + 4'd1;
        issue_walker_q <= next_walker(issue_walker_q);
      end
      if (xfer) begin
        commit_ptr_q <= commit_ptr_q + 10'(head_last) + 10'd1;
        head_walker_q <= next_walker(head_walker_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xfer) begin
      assert (dd_seq_q[0] == leaf_seq_q[leaf_head_q[2:0]])
        else $error("strip former paired dedup seq %0d with triangle seq %0d",
                    dd_seq_q[0], leaf_seq_q[leaf_head_q[2:0]]);
    end
  end

  // staging memories
  logic [BANKS-1:0][59:0] captured;

  for (genvar i = 0; i < BANKS; i++) begin : g_stage
    logic write_sel;
    logic read_sel;
    logic ce_q;
    logic we_q;
    logic landing_q;
    logic [7:0] addr_q;
    logic [63:0] wdata_q;
    logic [63:0] rdata;
    logic [59:0] capture_q;
    logic wdata_clk;
    logic capture_clk;

    assign write_sel = tri_accept && write_ptr_q[1:0] == 2'(i);
    assign read_sel = read_go && read_ptr_q[1:0] == 2'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        landing_q <= 1'b0;
      end else begin
        ce_q <= write_sel || read_sel;
        we_q <= write_sel;
        landing_q <= ce_q && !we_q;
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= write_sel ? write_ptr_q[9:2] : read_ptr_q[9:2];
      if (rst === 1'b0) begin
        assert (!(write_sel && read_sel))
          else $error("staging memory %0d read and written in one cycle", i);
      end
    end

    tpk_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_sel || rst),
      .test_enable (test_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= {4'd0, tri_beat.tris};
    end

    tpk_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata)
    );

    tpk_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (landing_q || rst),
      .test_enable (test_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= rdata[59:0];
    end

    assign captured[i] = capture_q;
  end

  // renumber the head leaf by canonical slot
  tri_t [MAX_TRIS-1:0] build_tris;
  logic [MAX_TRIS-1:0] build_valid;
  logic [MAX_TRIS-1:0] build_first;
  tri_t build_first_tri;
  logic [3:0] build_count;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [59:0] word;
      word = captured[2'(commit_ptr_q[1:0] + 2'(k))];
      for (int t = 0; t < 3; t++) begin
        tri_t raw;
        raw = word[20*t +: 20];
        build_tris[3*k+t].valid = raw.valid && 2'(k) <= head_last;
        build_tris[3*k+t].index = raw.index;
        build_tris[3*k+t].flags = raw.flags;
        for (int v = 0; v < 3; v++) begin
          build_tris[3*k+t].slot[v] = dd_canon_q[0][raw.slot[v]];
        end
      end
    end
  end

  always_comb begin
    build_first_tri = '0;
    build_count = '0;
    for (int p = 0; p < MAX_TRIS; p++) begin
      build_valid[p] = build_tris[p].valid;
      build_count = build_count + 4'(build_valid[p]);
    end
    build_first = lowest(build_valid);
    for (int p = 0; p < MAX_TRIS; p++) begin
      build_first_tri = build_first_tri | ({$bits(tri_t){build_first[p]}} & build_tris[p]);
    end
  end

  // walkers
  logic [WALKERS-1:0] out_walker_q;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    assign walker_load[w] = xfer && head_walker_q[w];
    assign walker_take[w] = leaf_ready && walker_done[w] && out_walker_q[w];

    tpk_strip_walker u_walker (
      .clk            (clk),
      .rst            (rst),
      .test_en        (test_en),
      .load           (walker_load[w]),
      .load_tris      (build_tris),
      .load_first     (build_first),
      .load_first_tri (build_first_tri),
      .load_count     (build_count),
      .load_seq       (dd_seq_q[0]),
      .load_leaf_id   (leaf_id_q[leaf_head_q[2:0]]),
      .load_cause     (leaf_cause_q[leaf_head_q[2:0]]),
      .take           (walker_take[w]),
      .idle           (walker_idle[w]),
      .done           (walker_done[w]),
      .steps_left     (walker_steps_left[w]),
      .result         (walker_result[w])
    );
  end

  // ordered leaves out, in walker turn
  assign leaf_valid = |(walker_done & out_walker_q);

  always_comb begin
    leaf = '0;
    for (int w = 0; w < WALKERS; w++) begin
      leaf = leaf | ({$bits(strip_leaf_t){out_walker_q[w]}} & walker_result[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_walker_q <= WALKERS'(1);
    end else if (leaf_valid && leaf_ready) begin
      out_walker_q <= next_walker(out_walker_q);
    end
  end

  assign busy = write_ptr_q != commit_ptr_q || dd_full_q[0] || !(&walker_idle);

endmodule
