// Block assembly. A job covers four groups, each of four slots and three
// strip positions, one group per cycle through six stages: read, delta,
// record packing, pairs and running offsets, quads, and placement into
// the 1024-bit block register. Job constants sit in two alternating
// parameter banks because two jobs can be in the stages at once.
module tpk_pack_assemble
  import tpk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    start,
  input  logic [1:0]              start_set,
  input  logic                    start_error,
  input  logic                    start_last,
  input  logic [LEAF_ID_BITS-1:0] start_leaf_id,
  input  logic [CAUSE_BITS-1:0]   start_cause,
  input  logic [7:0]              start_format,
  input  logic [11:0]             start_mask,
  input  logic [15:0]             start_used,
  input  logic [3:0]              start_anchor_slot,
  input  logic [15:0][3:0]        start_local,
  input  logic [47:0]             start_anchor,
  input  logic [4:0]              start_verts,
  input  logic [3:0]              start_tris,
  input  logic [2:0][4:0]         start_width,
  input  logic [5:0]              start_total,
  input  logic [8:0]              start_base,
  input  logic [11:0]             start_cont,
  input  logic [11:0]             start_orient,
  input  logic [11:0][1:0]        start_new,
  input  tri_t [MAX_TRIS-1:0]     start_tri,
  output logic                    can_start,
  output logic                    port_active,
  output logic                    port_busy_after,
  output logic [1:0]              port_set,
  output logic [1:0]              port_group,
  input  logic [3:0][47:0]        port_codes,
  output logic                    next_active,
  output logic [1:0]              next_set,
  output logic [1:0]              next_group,
  output logic                    busy,
  output logic                    block_valid,
  input  logic                    block_ready,
  output logic [BLOCK_BITS-1:0]   block
);

  logic advance;
  logic block_valid_q;

  assign advance = !(block_valid_q && !block_ready);

  // job registers for the read stage
  logic s1_active_q;
  logic [1:0] s1_group_q;
  logic job_parity_q;
  logic [1:0] job_set_q;
  logic [11:0] job_mask_q;
  logic [15:0] job_used_q;
  logic [3:0] job_anchor_slot_q;
  logic [47:0] job_anchor_q;
  logic [11:0] job_cont_q;
  logic [11:0] job_orient_q;
  logic [11:0][1:0] job_new_q;
  tri_t [MAX_TRIS-1:0] job_tri_q;
  logic [15:0][3:0] job_local_q;

  assign can_start = !s1_active_q || (s1_group_q == 2'd3 && advance);

  // header of the job
  logic [HEADER_BITS-1:0] start_header;

  always_comb begin
    start_header = '0;
    start_header[0] = start_error;
    start_header[1] = start_last;
    start_header[28:2] = start_leaf_id;
    start_header[36:29] = start_format;
    if (start_error) begin
      start_header[43:37] = start_cause;
    end else begin
      start_header[41:37] = start_verts;
      start_header[45:42] = start_tris;
      start_header[93:46] = start_anchor;
      start_header[108:94] = start_width;
    end
  end

  logic job_clk;

  tpk_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (can_start || rst),
    .test_enable (test_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (start) begin
      job_set_q <= start_set;
      job_mask_q <= start_error ? 12'd0 : start_mask;
      job_used_q <= start_error ? 16'd0 : start_used;
      job_anchor_slot_q <= start_anchor_slot;
      job_anchor_q <= start_anchor;
      job_cont_q <= start_cont;
      job_orient_q <= start_orient;
      job_new_q <= start_new;
      job_tri_q <= start_tri;
      job_local_q <= start_local;
    end
  end

  // where the read stage will be in the next cycle
  assign next_active = start || (s1_active_q && !(s1_group_q == 2'd3 && advance));
  assign next_set = start ? start_set : job_set_q;
  assign next_group = start ? 2'd0 : (advance ? s1_group_q + 2'd1 : s1_group_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_active_q <= 1'b0;
      s1_group_q <= 2'd0;
      job_parity_q <= 1'b0;
    end else if (start) begin
      s1_active_q <= 1'b1;
      s1_group_q <= 2'd0;
      job_parity_q <= !job_parity_q;
    end else if (s1_active_q && advance) begin
      s1_active_q <= s1_group_q != 2'd3;
      s1_group_q <= s1_group_q + 2'd1;
    end
  end

  // parameter banks, written at the start of a job
  logic [1:0][HEADER_BITS-1:0] bank_header_q;
  logic [1:0][2:0][4:0] bank_width_q;
  logic [1:0][5:0] bank_total_q;
  logic [1:0][8:0] bank_base_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;
    logic [HEADER_BITS-1:0] header_q;
    logic [2:0][4:0] width_q;
    logic [5:0] total_q;
    logic [8:0] base_q;

    tpk_clock_gate u_gate (
      .clk         (clk),
      .enable      ((can_start && job_parity_q == 1'(1 - bank)) || rst),
      .test_enable (test_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (start) begin
        header_q <= start_header;
        width_q <= start_width;
        total_q <= start_total;
        base_q <= start_base;
      end
    end

    assign bank_header_q[bank] = header_q;
    assign bank_width_q[bank] = width_q;
    assign bank_total_q[bank] = total_q;
    assign bank_base_q[bank] = base_q;
  end

  // stage 1: read the group, triangle records
  logic [3:0] s1_present;
  logic [2:0][19:0] s1_record;
  logic [2:0][4:0] s1_length;

  for (genvar j = 0; j < 4; j++) begin : g_present
    logic [3:0] slot;

    assign slot = {s1_group_q, 2'(j)};
    assign s1_present[j] = job_used_q[slot] && slot != job_anchor_slot_q;
  end

  for (genvar k = 0; k < 3; k++) begin : g_record
    logic [3:0] position;
    tri_t entry;
    logic member;
    logic continues;
    logic [3:0] new_slot;

    assign position = 4'(3 * s1_group_q + k);
    assign entry = job_tri_q[position];
    assign member = job_mask_q[position];
    assign continues = job_cont_q[position];
    assign new_slot = job_new_q[position] == 2'd0 ? entry.slot[0]
                    : (job_new_q[position] == 2'd1 ? entry.slot[1] : entry.slot[2]);

    always_comb begin
      if (!member) begin
        s1_record[k] = '0;
        s1_length[k] = 5'd0;
      end else if (continues) begin
        s1_record[k] = {7'd0, job_local_q[new_slot], job_orient_q[position], 1'b1, entry.flags, entry.index};
        s1_length[k] = 5'd13;
      end else begin
        s1_record[k] = {job_local_q[entry.slot[2]], job_local_q[entry.slot[1]], job_local_q[entry.slot[0]],
                        1'b0, entry.flags, entry.index};
        s1_length[k] = 5'd20;
      end
    end
  end

  logic sd_valid_q;
  logic sd_first_q;
  logic sd_last_q;
  logic sd_parity_q;
  logic [3:0] sd_present_q;
  logic [3:0][47:0] sd_codes_q;
  logic [47:0] sd_anchor_q;
  logic [2:0][4:0] sd_width_q;
  logic [5:0] sd_total_q;
  logic [8:0] sd_base_q;
  logic [2:0][19:0] sd_record_q;
  logic [2:0][4:0] sd_length_q;
  logic sd_clk;

  tpk_clock_gate u_sd_gate (
    .clk         (clk),
    .enable      ((s1_active_q && advance) || rst),
    .test_enable (test_en),
    .gated_clk   (sd_clk)
  );

  always_ff @(posedge sd_clk) begin
    sd_first_q <= s1_group_q == 2'd0;
    sd_last_q <= s1_group_q == 2'd3;
    sd_parity_q <= job_parity_q;
    sd_present_q <= s1_present;
    sd_codes_q <= port_codes;
    sd_anchor_q <= job_anchor_q;
    sd_width_q <= bank_width_q[job_parity_q];
    sd_total_q <= bank_total_q[job_parity_q];
    sd_base_q <= bank_base_q[job_parity_q];
    sd_record_q <= s1_record;
    sd_length_q <= s1_length;
  end

  // delta stage: distance from the anchor, cut to the axis width
  logic [3:0][2:0][16:0] delta;

  for (genvar j = 0; j < 4; j++) begin : g_delta
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic [16:0] difference;

      assign difference = {1'b0, sd_codes_q[j][16*axis+:16]} - {1'b0, sd_anchor_q[16*axis+:16]};
      assign delta[j][axis] = difference & ~(17'h1ffff << sd_width_q[axis]);
    end
  end

  logic s2_valid_q;
  logic s2_first_q;
  logic s2_last_q;
  logic s2_parity_q;
  logic [3:0] s2_present_q;
  logic [3:0][2:0][16:0] s2_delta_q;
  logic [2:0][19:0] s2_record_q;
  logic [2:0][4:0] s2_length_q;
  logic [4:0] s2_offset_y_q;
  logic [5:0] s2_offset_z_q;
  logic [5:0] s2_total_q;
  logic [8:0] s2_base_q;
  logic s2_clk;

  tpk_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      ((sd_valid_q && advance) || rst),
    .test_enable (test_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_first_q <= sd_first_q;
    s2_last_q <= sd_last_q;
    s2_parity_q <= sd_parity_q;
    s2_present_q <= sd_present_q;
    s2_delta_q <= delta;
    s2_record_q <= sd_record_q;
    s2_length_q <= sd_length_q;
    s2_offset_y_q <= sd_width_q[0];
    s2_offset_z_q <= {1'b0, sd_width_q[0]} + {1'b0, sd_width_q[1]};
    s2_total_q <= sd_total_q;
    s2_base_q <= sd_base_q;
  end

  // stage 2: vertex records, compaction, triangle group
  logic [4:0] offset_y;
  logic [5:0] offset_z;
  logic [3:0][50:0] vertex_record;
  logic [3:0][50:0] packed_record;
  logic [2:0] vertex_count;
  logic [59:0] tri_group;
  logic [6:0] tri_length;

  assign offset_y = s2_offset_y_q;
  assign offset_z = s2_offset_z_q;

  for (genvar j = 0; j < 4; j++) begin : g_vertex
    assign vertex_record[j] = {34'd0, s2_delta_q[j][0]}
                            | ({34'd0, s2_delta_q[j][1]} << offset_y)
                            | ({34'd0, s2_delta_q[j][2]} << offset_z);
  end

  always_comb begin
    logic [2:0] seen;
    seen = '0;
    packed_record = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (s2_present_q[j] && seen == 3'(k)) begin
          packed_record[k] = packed_record[k] | vertex_record[j];
        end
      end
      seen = seen + {2'd0, s2_present_q[j]};
    end
    vertex_count = seen;
  end

  assign tri_group = {40'd0, s2_record_q[0]}
                   | ({40'd0, s2_record_q[1]} << s2_length_q[0])
                   | ({40'd0, s2_record_q[2]} << (6'(s2_length_q[0]) + 6'(s2_length_q[1])));
  assign tri_length = 7'(s2_length_q[0]) + 7'(s2_length_q[1]) + 7'(s2_length_q[2]);

  logic s3_valid_q;
  logic s3_first_q;
  logic s3_last_q;
  logic s3_parity_q;
  logic [3:0][50:0] s3_record_q;
  logic [2:0] s3_count_q;
  logic [59:0] s3_tri_q;
  logic [6:0] s3_tri_length_q;
  logic [5:0] s3_total_q;
  logic [8:0] s3_base_q;
  logic s3_clk;

  tpk_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      ((s2_valid_q && advance) || rst),
    .test_enable (test_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_first_q <= s2_first_q;
    s3_last_q <= s2_last_q;
    s3_parity_q <= s2_parity_q;
    s3_record_q <= packed_record;
    s3_count_q <= vertex_count;
    s3_tri_q <= tri_group;
    s3_tri_length_q <= tri_length;
    s3_total_q <= s2_total_q;
    s3_base_q <= s2_base_q;
  end

  // stage 3: pairs of records and running bit offsets
  logic [5:0] total;
  logic [101:0] pair_low;
  logic [101:0] pair_high;
  logic [9:0] vertex_offset_q;
  logic [7:0] tri_offset_q;
  logic [9:0] vertex_at;
  logic [7:0] tri_at;
  logic [8:0] group_bits;

  assign total = s3_total_q;
  assign pair_low = {51'd0, s3_record_q[0]} | ({51'd0, s3_record_q[1]} << total);
  assign pair_high = {51'd0, s3_record_q[2]} | ({51'd0, s3_record_q[3]} << total);
  assign vertex_at = s3_first_q ? {1'b0, s3_base_q} : vertex_offset_q;
  assign tri_at = s3_first_q ? 8'd0 : tri_offset_q;
  assign group_bits = (s3_count_q[0] ? 9'(total) : 9'd0)
                    + (s3_count_q[1] ? 9'({total, 1'b0}) : 9'd0)
                    + (s3_count_q[2] ? 9'({total, 2'b0}) : 9'd0);

  logic s4_valid_q;
  logic s4_first_q;
  logic s4_last_q;
  logic s4_parity_q;
  logic [101:0] s4_low_q;
  logic [101:0] s4_high_q;
  logic [9:0] s4_vertex_at_q;
  logic [59:0] s4_tri_q;
  logic [7:0] s4_tri_at_q;
  logic [6:0] s4_double_q;
  logic s4_clk;

  tpk_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      ((s3_valid_q && advance) || rst),
    .test_enable (test_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    vertex_offset_q <= vertex_at + {1'b0, group_bits};
    tri_offset_q <= tri_at + {1'b0, s3_tri_length_q};
    s4_first_q <= s3_first_q;
    s4_last_q <= s3_last_q;
    s4_parity_q <= s3_parity_q;
    s4_low_q <= pair_low;
    s4_high_q <= pair_high;
    s4_vertex_at_q <= vertex_at;
    s4_tri_q <= s3_tri_q;
    s4_tri_at_q <= tri_at;
    s4_double_q <= {s3_total_q, 1'b0};
  end

  // stage 4: four records in a row, and the low bits of their offset
  logic [203:0] quad;
  logic [210:0] quad_shifted;

  assign quad = {102'd0, s4_low_q} | ({102'd0, s4_high_q} << s4_double_q);
  assign quad_shifted = {7'd0, quad} << s4_vertex_at_q[2:0];

  logic s5_valid_q;
  logic s5_first_q;
  logic s5_last_q;
  logic s5_parity_q;
  logic [210:0] s5_quad_q;
  logic [6:0] s5_vertex_row_q;
  logic [59:0] s5_tri_q;
  logic [7:0] s5_tri_at_q;
  logic s5_clk;

  tpk_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      ((s4_valid_q && advance) || rst),
    .test_enable (test_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_first_q <= s4_first_q;
    s5_last_q <= s4_last_q;
    s5_parity_q <= s4_parity_q;
    s5_quad_q <= quad_shifted;
    s5_vertex_row_q <= s4_vertex_at_q[9:3];
    s5_tri_q <= s4_tri_q;
    s5_tri_at_q <= s4_tri_at_q;
  end

  // stage 5: placement into the block
  logic [BLOCK_BITS-1:0] vertex_bits;
  logic [BLOCK_BITS-1:0] tri_bits;
  logic [BLOCK_BITS-1:0] header_bits;
  logic [BLOCK_BITS-1:0] block_q;
  logic block_clk;

  assign vertex_bits = {813'd0, s5_quad_q} << {s5_vertex_row_q, 3'd0};
  assign tri_bits = {964'd0, s5_tri_q} << (9'(HEADER_BITS) + {1'b0, s5_tri_at_q});
  assign header_bits = s5_first_q ? {915'd0, bank_header_q[s5_parity_q]} : '0;

  tpk_clock_gate u_block_gate (
    .clk         (clk),
    .enable      ((s5_valid_q && advance) || rst),
    .test_enable (test_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= (s5_first_q ? '0 : block_q) | vertex_bits | tri_bits | header_bits;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      sd_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      block_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        sd_valid_q <= s1_active_q;
        s2_valid_q <= sd_valid_q;
        s3_valid_q <= s2_valid_q;
        s4_valid_q <= s3_valid_q;
        s5_valid_q <= s4_valid_q;
      end
      if (s5_valid_q && advance && s5_last_q) begin
        block_valid_q <= 1'b1;
      end else if (block_ready) begin
        block_valid_q <= 1'b0;
      end
    end
  end

  assign port_active = s1_active_q;
  assign port_busy_after = s1_active_q && !(s1_group_q == 2'd3 && advance);
  assign port_set = job_set_q;
  assign port_group = s1_group_q;
  assign busy = s1_active_q || sd_valid_q || s2_valid_q || s3_valid_q || s4_valid_q || s5_valid_q || block_valid_q;
  assign block_valid = block_valid_q;
  assign block = block_q;

endmodule
