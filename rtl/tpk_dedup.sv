// Vertex dedup. Every valid record of a leaf probes a hash table kept in
// eight SRAM banks, and a filter in flip-flops tells us whether the leaf
// already wrote the probed entry. An untouched entry is written and the
// record keeps its own slot, while a touched entry is read back and checked
// against the leaf's code table before the record takes the stored slot.
// Leaves leave in order, once all their reads are back and a fixed time
// after their last beat.
module tpk_dedup
  import tpk_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  logic [31:0]     seed,
  input  logic            merge_off,
  output logic            busy,
  input  logic            lane_valid,
  output logic            lane_ready,
  input  lane_out_t [3:0] lane,
  output logic            code_valid,
  output code_beat_t      code_beat,
  output logic            leaf_valid,
  input  logic            leaf_ready,
  output dedup_leaf_t     leaf
);

  localparam int BANKS = 8;
  // Eleven entries, not the eight that a queue model asks for. The ready
  // is registered, so a bank keeps room for a whole beat of four requests
  // less the one pop before they land.
  localparam int DEPTH = 11;
  localparam int CONTEXTS = 4;

  // A leaf leaves its context a fixed time after its last beat rather than
  // as soon as its reads are back. The strip former and the packer run at
  // exactly one leaf every four cycles and cannot make up a late leaf, so a
  // read held up in a bank queue would otherwise cost the stream for good.
  // With this hold a context is free sixteen cycles after the leaf's first
  // beat, which is as long as four contexts allow at one leaf every four
  // cycles.
  localparam int HOLD = 10;

  // A read can only name the slot of an earlier beat, so the filter and the
  // code table keep beats 0 to 2 alone.
  localparam int KEPT_SLOTS = 12;

  // A write stores the entry {signature, slot}; the upper bits of the bank
  // word are written as zeros and never read. A read carries the signature
  // and slot with its tag between them, so that only the tag waits for the
  // filter. Every first lane of a code holds a place in its bank
  // queue, fixed on stage 1. A lane that needs no access there (a second code
  // on an address that its own beat writes) goes in as a read with an empty
  // mask, which costs a macro cycle and is dropped after the macro. The stamp
  // and fresh bits only feed the latency assertion and are dropped in
  // synthesis.
  typedef struct packed {
    logic [35:0] signature;
    logic [3:0]  slot;
  } entry_t;

  typedef struct packed {
    logic [1:0] ctx;
    logic [3:0] mask;
    logic       confirm;
  } probe_tag_t;

  typedef struct packed {
    logic [35:0] signature;
    probe_tag_t  tag;
    logic [3:0]  slot;
  } probe_t;

  typedef struct packed {
    logic [7:0]  stamp;
    logic        fresh;
    logic        write;
    logic [7:0]  index;
    logic [46:0] data;
  } request_t;

  // free-running cycle count for the latency assertion
  logic [7:0] cycle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  // hash
  logic [47:0] seed_mix;
  assign seed_mix = {seed[15:0], seed[31:0]};

  // The seed also selects which neighbouring code bits are folded in, so
  // it changes which codes share an entry and not only where they land.
  // The map is triangular, hence one to one for every seed.
  function automatic logic [47:0] mix(input logic [47:0] code);
    return code ^ seed_mix ^ ((code >> 1) & seed_mix);
  endfunction

  function automatic logic [35:0] signature_of(input logic [47:0] code);
    logic [47:0] mixed;
    mixed = mix(code);
    return mixed[47:12];
  endfunction

  function automatic logic confirm_bit(input logic [47:0] code);
    logic [47:0] mixed;
    mixed = mix(code);
    return mixed[11];
  endfunction

  function automatic logic [10:0] fold(input logic [47:0] mixed);
    return mixed[10:0] ^ mixed[21:11] ^ mixed[32:22] ^ mixed[43:33] ^ {7'd0, mixed[47:44]};
  endfunction

  // stage 1, hash and lane groups

  logic lane_ready_q;
  logic accept;

  assign lane_ready = lane_ready_q;
  assign accept = lane_valid && lane_ready_q;

  logic [3:0] in_record;
  logic [3:0][10:0] in_addr;
  logic [3:0][3:0] in_same_code;
  logic [3:0][3:0] in_same_addr;
  logic [3:0] in_unique;
  logic [3:0][3:0] in_mask;
  logic [3:0][3:0] in_same_bank;
  logic [3:0][2:0] in_ahead;
  logic [3:0][3:0] in_rank;
  logic [3:0][BANKS-1:0] in_bank;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_record[j] = lane[j].rec_valid;
      in_addr[j] = fold(mix(lane[j].code));
    end

    // pairs with a lower valid lane
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        in_same_code[j][i] = 1'b0;
        in_same_addr[j][i] = 1'b0;
        in_same_bank[j][i] = 1'b0;
        if (i < j) begin
          in_same_code[j][i] = in_record[i] && lane[i].code == lane[j].code;
          in_same_addr[j][i] = in_record[i] && in_addr[i] == in_addr[j];
          in_same_bank[j][i] = in_addr[i][2:0] == in_addr[j][2:0];
        end
      end
    end

    // first lane of each code
    for (int j = 0; j < 4; j++) begin
      in_unique[j] = in_record[j] && in_same_code[j] == 4'd0;
    end

    // lanes that share the result of a read
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        in_mask[j][k] = (k == j) || (k > j && in_record[k] && in_same_code[k][j]);
      end
    end

    // Every first lane of a code takes a place in its bank queue, in lane
    // order. in_ahead counts the places taken below it as a thermometer.
    for (int j = 0; j < 4; j++) begin
      in_ahead[j] = '0;
      for (int i = 0; i < j; i++) begin
        if (in_unique[i] && in_same_bank[j][i]) begin
          in_ahead[j] = {in_ahead[j][1:0], 1'b1};
        end
      end
      in_rank[j] = {in_ahead[j][2], in_ahead[j][1] && !in_ahead[j][2],
                    in_ahead[j][0] && !in_ahead[j][1], !in_ahead[j][0]};
      for (int b = 0; b < BANKS; b++) begin
        in_bank[j][b] = accept && in_unique[j] && in_addr[j][2:0] == 3'(b);
      end
    end
  end

  // leaf contexts
  logic in_leaf_q;
  logic [1:0] ctx_alloc_q;
  logic [1:0] ctx_head_q;
  logic [2:0] ctx_count_q;
  logic release_leaf;

  logic [1:0] in_ctx;
  assign in_ctx = in_leaf_q ? ctx_alloc_q - 2'd1 : ctx_alloc_q;

  logic s1_valid_q;
  logic s1_first_q;
  logic s1_last_q;
  logic [1:0] s1_ctx_q;
  logic [7:0] s1_seq_q;
  logic [1:0] s1_beat_q;
  logic [7:0] s1_stamp_q;
  logic [3:0][47:0] s1_code_q;
  logic [3:0][10:0] s1_addr_q;
  logic [3:0] s1_record_q;
  logic [3:0][3:0] s1_same_code_q;
  logic [3:0][3:0] s1_same_addr_q;
  logic [3:0][3:0] s1_mask_q;

  // The entry index is kept twice, so that the filter compare does not wait
  // on the crossbar load of the 64 queue entries.
  logic [3:0][7:0] s1_index_q;
  logic [3:0][3:0] s1_rank_q;
  logic [3:0][BANKS-1:0] s1_bank_q;
  logic s1_new_leaf_q;
  logic [2:0] s1_kept_q;
  logic [CONTEXTS-1:0][3:0] s1_load_q;

  // Enables for stage 2 are decoded here, so that no wide register group
  // hangs on s1_valid_q.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_bank_q <= '0;
      s1_new_leaf_q <= 1'b0;
      s1_kept_q <= '0;
      s1_load_q <= '0;
      in_leaf_q <= 1'b0;
      ctx_alloc_q <= '0;
    end else begin
      s1_valid_q <= accept;
      s1_bank_q <= in_bank;
      s1_new_leaf_q <= accept && !in_leaf_q;
      for (int g = 0; g < 3; g++) begin
        s1_kept_q[g] <= accept && lane[0].beat == 2'(g);
      end
      for (int k = 0; k < CONTEXTS; k++) begin
        for (int g = 0; g < 4; g++) begin
          s1_load_q[k][g] <= accept && in_ctx == 2'(k) && lane[0].beat == 2'(g);
        end
      end
      if (accept) begin
        in_leaf_q <= !lane[0].last;
        if (!in_leaf_q) begin
          ctx_alloc_q <= ctx_alloc_q + 2'd1;
        end
      end
    end
  end

  // Data registers load every cycle and are qualified by s1_valid_q.
  always_ff @(posedge clk) begin
    s1_first_q <= !in_leaf_q;
    s1_last_q <= lane[0].last;
    s1_ctx_q <= in_ctx;
    s1_seq_q <= lane[0].seq;
    s1_beat_q <= lane[0].beat;
    s1_stamp_q <= cycle_q;
    for (int j = 0; j < 4; j++) begin
      s1_code_q[j] <= lane[j].code;
    end
    s1_addr_q <= in_addr;
    s1_record_q <= in_record;
    s1_same_code_q <= in_same_code;
    s1_same_addr_q <= in_same_addr;
    s1_mask_q <= in_mask;
    s1_rank_q <= in_rank;
    for (int j = 0; j < 4; j++) begin
      s1_index_q[j] <= in_addr[j][10:3];
    end
  end

  // codes to the vertex store, straight from the stage 1 registers
  assign code_valid = s1_valid_q;
  assign code_beat.seq = s1_seq_q;
  assign code_beat.beat = s1_beat_q;
  assign code_beat.code = s1_code_q;

  // stage 2, filter and bank requests

  logic [KEPT_SLOTS-1:0][10:0] filter_addr_q;
  logic [KEPT_SLOTS-1:0] filter_used_q;

  logic [3:0] leader;
  logic [3:0][1:0] leader_lane;
  logic [3:0] merge;

  // Group leaders and merges come from the lane pairs of stage 1, so that
  // stage 1 ends at the compares.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      leader[j] = s1_record_q[j] && s1_same_addr_q[j] == 4'd0;
      leader_lane[j] = 2'(j);
      for (int i = 3; i >= 0; i--) begin
        if (s1_same_addr_q[j][i]) begin
          leader_lane[j] = 2'(i);
        end
      end
      merge[j] = s1_record_q[j] && !leader[j] && s1_same_code_q[j][leader_lane[j]];
    end
  end

  logic [3:0] touched;
  logic [3:0] write_request;
  logic [3:0][3:0] beat_canon;
  request_t [3:0] request;

  // A touched group reads once for each different code it holds. This gives
  // the outcome of taking the records one by one, because reads change
  // nothing, and each read then carries exactly one code to compare.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      entry_t entry;
      probe_t probe;

      touched[j] = 1'b0;
      for (int s = 0; s < KEPT_SLOTS; s++) begin
        if (filter_used_q[s] && filter_addr_q[s] == s1_addr_q[j]) begin
          touched[j] = 1'b1;
        end
      end
      touched[j] = touched[j] && !s1_first_q;

      write_request[j] = leader[j] && !touched[j];

      beat_canon[j] = {s1_beat_q, 2'(j)};
      if (merge[j] && !touched[j]) begin
        beat_canon[j] = {s1_beat_q, leader_lane[j]};
      end

      entry.signature = signature_of(s1_code_q[j]);
      entry.slot = {s1_beat_q, 2'(j)};
      probe.signature = entry.signature;
      probe.slot = entry.slot;
      probe.tag.ctx = s1_ctx_q;
      probe.tag.mask = s1_mask_q[j] & {4{touched[j]}};
      probe.tag.confirm = confirm_bit(s1_code_q[j]);

      request[j].stamp = s1_stamp_q;
      request[j].fresh = 1'b0;
      request[j].write = write_request[j];
      request[j].index = s1_index_q[j];
      request[j].data = write_request[j] ? 47'(entry) : 47'(probe);
    end
  end

  // Only the leaf on stage 2 ever looks at the filter, so one filter serves
  // all four contexts. The first beat of a leaf empties it.
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_used_q <= '0;
    end else begin
      for (int s = 0; s < KEPT_SLOTS; s++) begin
        if (s1_kept_q[s / 4]) begin
          filter_used_q[s] <= write_request[s % 4];
        end else if (s1_new_leaf_q) begin
          filter_used_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < KEPT_SLOTS; s++) begin
      if (s1_kept_q[s / 4]) begin
        filter_addr_q[s] <= s1_addr_q[s % 4];
      end
    end
  end

  // code table, one per context
  // Only bit 11 of the mixed code is kept. An equal address and signature
  // fix every mixed bit but bits 0 and 11, which can only differ together
  // (the address folds bit 11 onto bit 0), and the mix is one to one, so
  // comparing that bit is the exact 48-bit confirm at a fraction of the
  // flops.
  logic [CONTEXTS-1:0][KEPT_SLOTS-1:0] code_table_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int s = 0; s < KEPT_SLOTS; s++) begin
        if (s1_load_q[k][s / 4]) begin
          code_table_q[k][s] <= confirm_bit(s1_code_q[s % 4]);
        end
      end
    end
  end

  // banks

  logic [BANKS-1:0][DEPTH-1:0] queue_level;
  logic [BANKS-1:0] queue_drained;
  logic [BANKS-1:0] queue_held;
  logic [BANKS-1:0] read_pending;

  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0][1:0] result_ctx;
  logic [BANKS-1:0][1:0] result_beat;
  logic [BANKS-1:0][3:0] result_mask;
  logic [BANKS-1:0] result_match;
  logic [BANKS-1:0][3:0] result_slot;
  logic [BANKS-1:0][7:0] result_stamp;
  logic [BANKS-1:0] result_fresh;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0] push;
    request_t [3:0] push_data;
    logic head_valid;
    request_t head;
    probe_t head_probe;
    logic [63:0] read_data;

    // A request is fresh when it lands at the head of an empty queue.
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        push[j] = s1_bank_q[j][b];
        push_data[j] = request[j];
        push_data[j].fresh = queue_drained[b] && s1_rank_q[j][0];
      end
    end

    tpk_dedup_queue #(
      .WIDTH ($bits(request_t)),
      .DEPTH (DEPTH),
      .PORTS (4)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .test_en    (test_en),
      .push       (push),
      .rank       (s1_rank_q),
      .push_data  (push_data),
      .head_valid (head_valid),
      .head       (head),
      .level      (queue_level[b]),
      .drained    (queue_drained[b])
    );

    assign queue_held[b] = head_valid;
    assign head_probe = head.data;
    logic [63:0] write_data;
    assign write_data = 64'(head.data);

    tpk_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (head_valid),
      .we    (head.write),
      .addr  (head.index),
      .wdata (write_data),
      .rdata (read_data)
    );

    // stage 4, read in the macro
    logic read_valid_q;
    probe_tag_t read_tag_q;
    logic [1:0] read_beat_q;
    logic [35:0] read_signature_q;
    logic [7:0] read_stamp_q;
    logic read_fresh_q;

    // stage 5, read data captured
    logic check_valid_q;
    probe_tag_t check_tag_q;
    logic [1:0] check_beat_q;
    logic [35:0] check_signature_q;
    logic [7:0] check_stamp_q;
    logic check_fresh_q;
    entry_t check_entry_q;

    // stage 6, canonical slot out
    logic result_valid_q;
    logic [1:0] result_ctx_q;
    logic [1:0] result_beat_q;
    logic [3:0] result_mask_q;
    logic result_match_q;
    logic [3:0] result_slot_q;
    logic [7:0] result_stamp_q;
    logic result_fresh_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid_q <= 1'b0;
        check_valid_q <= 1'b0;
        result_valid_q <= 1'b0;
      end else begin
        read_valid_q <= head_valid && !head.write && head_probe.tag.mask != 4'd0;
        check_valid_q <= read_valid_q;
        result_valid_q <= check_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      read_tag_q <= head_probe.tag;
      read_beat_q <= head_probe.slot[3:2];
      read_signature_q <= head_probe.signature;
      read_stamp_q <= head.stamp;
      read_fresh_q <= head.fresh;
      check_tag_q <= read_tag_q;
      check_beat_q <= read_beat_q;
      check_signature_q <= read_signature_q;
      check_stamp_q <= read_stamp_q;
      check_fresh_q <= read_fresh_q;
      check_entry_q <= read_data[39:0];
    end

    // signature compare, code table read and exact compare
    logic stored_code;
    logic match;

    always_comb begin
      stored_code = '0;
      for (int k = 0; k < CONTEXTS; k++) begin
        for (int s = 0; s < KEPT_SLOTS; s++) begin
          stored_code = stored_code | (code_table_q[k][s] && check_tag_q.ctx == 2'(k)
                                       && check_entry_q.slot == 4'(s));
        end
      end
      match = check_entry_q.signature == check_signature_q
           && check_entry_q.slot < 4'(KEPT_SLOTS)
           && stored_code == check_tag_q.confirm;
    end

    always_ff @(posedge clk) begin
      result_ctx_q <= check_tag_q.ctx;
      result_beat_q <= check_beat_q;
      result_mask_q <= check_tag_q.mask;
      result_match_q <= match;
      result_slot_q <= check_entry_q.slot;
      result_stamp_q <= check_stamp_q;
      result_fresh_q <= check_fresh_q;
    end

    assign read_pending[b] = read_valid_q || check_valid_q || result_valid_q;
    assign result_valid[b] = result_valid_q;
    assign result_ctx[b] = result_ctx_q;
    assign result_beat[b] = result_beat_q;
    assign result_mask[b] = result_mask_q;
    assign result_match[b] = result_match_q;
    assign result_slot[b] = result_slot_q;
    assign result_stamp[b] = result_stamp_q;
    assign result_fresh[b] = result_fresh_q;
  end

  // Without a bank conflict a read reaches stage 6 five cycles after the
  // cycle its beat was accepted, so the slot is in the context on the sixth.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < BANKS; b++) begin
        if (result_valid[b] && result_fresh[b]) begin
          assert (8'(cycle_q - result_stamp[b]) <= 8'd5)
            else $error("dedup read in bank %0d took %0d cycles", b, 8'(cycle_q - result_stamp[b]) + 1);
        end
      end
    end
  end

  // slot assembly

  logic [CONTEXTS-1:0][15:0][3:0] canon_q;
  logic [CONTEXTS-1:0][15:0] slot_valid_q;
  logic [CONTEXTS-1:0][15:0] pending_q;
  logic [CONTEXTS-1:0] last_seen_q;
  logic [CONTEXTS-1:0][7:0] seq_q;

  // read results by context and slot
  logic [CONTEXTS-1:0][15:0] resolved;
  logic [CONTEXTS-1:0][15:0] merged;
  logic [CONTEXTS-1:0][15:0][3:0] merged_slot;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int s = 0; s < 16; s++) begin
        resolved[k][s] = 1'b0;
        merged[k][s] = 1'b0;
        merged_slot[k][s] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (result_valid[b] && result_ctx[b] == 2'(k) && result_beat[b] == 2'(s / 4)
              && result_mask[b][s % 4]) begin
            resolved[k][s] = 1'b1;
          end
          if (result_valid[b] && result_match[b] && result_ctx[b] == 2'(k)
              && result_beat[b] == 2'(s / 4) && result_mask[b][s % 4]) begin
            merged[k][s] = 1'b1;
          end
          merged_slot[k][s] = merged_slot[k][s]
                            | (result_slot[b] & {4{result_valid[b] && result_ctx[b] == 2'(k)
                                                   && result_beat[b] == 2'(s / 4)
                                                   && result_mask[b][s % 4]}});
        end
      end
    end
  end

  logic [CONTEXTS-1:0] beat_here;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      beat_here[k] = |s1_load_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      pending_q <= '0;
      last_seen_q <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (release_leaf && ctx_head_q == 2'(k)) begin
          slot_valid_q[k] <= '0;
          last_seen_q[k] <= 1'b0;
        end
        if (beat_here[k] && s1_last_q) begin
          last_seen_q[k] <= 1'b1;
        end
        for (int s = 0; s < 16; s++) begin
          if (s1_load_q[k][s / 4]) begin
            slot_valid_q[k][s] <= s1_record_q[s % 4];
            pending_q[k][s] <= s1_record_q[s % 4] && touched[s % 4];
          end else if (resolved[k][s]) begin
            pending_q[k][s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (beat_here[k] && s1_first_q) begin
        seq_q[k] <= s1_seq_q;
      end
      for (int s = 0; s < 16; s++) begin
        if (s1_load_q[k][s / 4]) begin
          canon_q[k][s] <= beat_canon[s % 4];
        end else if (merged[k][s]) begin
          canon_q[k][s] <= merged_slot[k][s];
        end
      end
    end
  end

  // hold after the last beat
  logic [CONTEXTS-1:0][3:0] hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (beat_here[k] && s1_last_q) begin
          hold_q[k] <= 4'(HOLD);
        end else if (hold_q[k] != 4'd0) begin
          hold_q[k] <= hold_q[k] - 4'd1;
        end
      end
    end
  end

  // leaf output, oldest context first

  logic leaf_valid_q;
  dedup_leaf_t leaf_q;
  logic head_done;

  assign head_done = ctx_count_q != 3'd0 && last_seen_q[ctx_head_q] && hold_q[ctx_head_q] == 4'd0
                  && pending_q[ctx_head_q] == 16'd0;
  assign release_leaf = head_done && (!leaf_valid_q || leaf_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid_q <= 1'b0;
      ctx_head_q <= '0;
    end else begin
      if (release_leaf) begin
        leaf_valid_q <= 1'b1;
        ctx_head_q <= ctx_head_q + 2'd1;
      end else if (leaf_ready) begin
        leaf_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_leaf) begin
      leaf_q.seq <= seq_q[ctx_head_q];
      leaf_q.slot_valid <= slot_valid_q[ctx_head_q];
      for (int s = 0; s < 16; s++) begin
        leaf_q.canon[s] <= slot_valid_q[ctx_head_q][s] ? canon_q[ctx_head_q][s] : 4'(s);
      end
    end
  end

  assign leaf_valid = leaf_valid_q;

  // With merging off (format bit 2) every record is its own canonical slot.
  // The override sits after the output register, since the configuration
  // only changes while the pipeline is empty.
  always_comb begin
    leaf = leaf_q;
    if (merge_off) begin
      for (int s = 0; s < 16; s++) begin
        leaf.canon[s] = 4'(s);
      end
    end
  end

  // context count and ready

  logic allocate;
  logic [2:0] ctx_count_next;
  logic in_leaf_next;

  assign allocate = accept && !in_leaf_q;
  assign ctx_count_next = ctx_count_q + 3'(allocate) - 3'(release_leaf);
  assign in_leaf_next = accept ? !lane[0].last : in_leaf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_count_q <= '0;
    end else begin
      ctx_count_q <= ctx_count_next;
    end
  end

  // A beat accepted now pushes at most four requests into a bank two cycles
  // later, after two more pops. crowded_q[b][m] tells that m requests of the
  // beat on the ports would leave too little room in bank b. It is summed a
  // cycle ahead from the queue level and the requests of the beat accepted
  // then, so that the ready sees no queue logic and no wire from the banks.
  logic [BANKS-1:0][4:0] crowded_next;
  logic [BANKS-1:0][4:0] crowded_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [4:0] arriving;
      logic [DEPTH-1:0] stays;
      logic [DEPTH-1:0] level;

      arriving = '0;
      arriving[0] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        for (int m = 4; m > 0; m--) begin
          arriving[m] = arriving[m] || (arriving[m-1] && in_bank[j][b]);
        end
      end

      stays = queue_level[b] >> 1;
      for (int i = 0; i < DEPTH; i++) begin
        level[i] = stays[i];
        for (int m = 1; m <= 4; m++) begin
          if (m <= i + 1) begin
            level[i] = level[i] || (arriving[m] && (m == i + 1 || stays[i-m]));
          end
        end
      end

      for (int m = 0; m <= 4; m++) begin
        crowded_next[b][m] = level[DEPTH-2-m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crowded_q <= '0;
    end else begin
      crowded_q <= crowded_next;
    end
  end

  logic full;

  // Each lane checks its own place in its bank. The last lane of a bank
  // holds the highest place, so this equals counting the bank's requests,
  // with the late unique bits entering only at the end.
  always_comb begin
    full = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      full = full || crowded_q[b][0];
    end
    for (int j = 0; j < 4; j++) begin
      logic [4:1] crowd;
      logic over;
      crowd = crowded_q[in_addr[j][2:0]][4:1];
      over = crowd[1] || (crowd[2] && in_ahead[j][0]) || (crowd[3] && in_ahead[j][1])
          || (crowd[4] && in_ahead[j][2]);
      full = full || (accept && in_unique[j] && over);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ready_q <= 1'b0;
    end else begin
      lane_ready_q <= !full && (in_leaf_next || ctx_count_next < 3'd4);
    end
  end

  assign busy = s1_valid_q || ctx_count_q != 3'd0 || leaf_valid_q || (|queue_held) || (|read_pending);

endmodule
