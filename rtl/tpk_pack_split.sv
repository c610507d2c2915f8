// Split of a leaf whose block overflows. Below the split depth the leaf is
// cut at the median key on its longest axis: a sweep of the working set
// copies that axis of every slot, one key is summed per cycle, and each
// new key is ranked against the earlier ones. Otherwise the first half in
// strip order, which the caller keeps ready per set, goes left. The
// halves are then sent back as two jobs.
module tpk_pack_split (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             median,
  input  logic             cand_valid,
  input  logic             cand_overflow,
  input  logic [11:0]      cand_mask,
  input  logic [3:0]       cand_tris,
  input  logic [1:0]       cand_axis,
  input  logic [11:0]      cand_first,
  input  logic             granted,
  input  logic             sweep_valid,
  input  logic             sweep_last,
  input  logic [1:0]       sweep_group,
  input  logic [3:0][47:0] sweep_codes,
  input  logic [11:0][11:0] start_slots,
  input  logic             left_taken,
  output logic             advance,
  output logic             hold,
  output logic             req_valid,
  output logic [1:0]       req_kind,
  output logic [11:0]      req_mask
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP_REQ,
    SWEEP_RUN,
    KEYS,
    MEDIAN,
    LEFT_REQ,
    LEFT_WAIT,
    RIGHT_REQ
  } state_t;

  state_t state_q;
  logic [3:0] count_q;
  logic [11:0] mask_q;
  logic [3:0] half_q;
  logic [1:0] axis_q;
  logic [11:0] left_q;

  // Slots of the leaf, taken when the sweep starts, so that other jobs
  // can use the front while the keys are summed. They rotate by one
  // position per key, and the three slots of the next position are held
  // decoded, so that the code select starts from flip-flops.
  logic [11:0][11:0] slots_q;
  logic [2:0][15:0] pick_q;
  logic [11:0] next_slots;

  always_ff @(posedge clk) begin
    if (state_q == SWEEP_REQ && granted) begin
      slots_q <= start_slots;
    end else if (state_q == KEYS) begin
      slots_q <= {slots_q[0], slots_q[11:1]};
    end
  end

  assign next_slots = state_q == KEYS ? slots_q[1] : slots_q[0];

  always_ff @(posedge clk) begin
    if (state_q == SWEEP_RUN || state_q == KEYS) begin
      for (int corner = 0; corner < 3; corner++) begin
        pick_q[corner] <= 16'd1 << next_slots[4*corner+:4];
      end
    end
  end

  // axis codes of every slot
  logic [15:0][15:0] axis_code_q;
  logic array_clk;

  tpk_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (sweep_valid || rst),
    .test_enable (test_en),
    .gated_clk   (array_clk)
  );

  always_ff @(posedge array_clk) begin
    for (int j = 0; j < 4; j++) begin
      axis_code_q[4*sweep_group+j] <= axis_q == 2'd0 ? sweep_codes[j][15:0]
                                    : (axis_q == 2'd1 ? sweep_codes[j][31:16] : sweep_codes[j][47:32]);
    end
  end

  // key of one position per cycle
  logic key_valid_q;
  logic [3:0] key_index_q;
  logic key_member_q;
  logic [17:0] key_q;
  logic [2:0][15:0] corner_code;
  logic [17:0] key;
  logic key_clk;
  logic [15:0] mask_table;

  always_comb begin
    corner_code = '0;
    for (int corner = 0; corner < 3; corner++) begin
      for (int slot = 0; slot < 16; slot++) begin
        corner_code[corner] = corner_code[corner] | (axis_code_q[slot] & {16{pick_q[corner][slot]}});
      end
    end
  end

  assign mask_table = {4'd0, mask_q};
  assign key = {2'd0, corner_code[0]} + {2'd0, corner_code[1]} + {2'd0, corner_code[2]};

  tpk_clock_gate u_key_gate (
    .clk         (clk),
    .enable      ((state_q == KEYS && count_q < 4'd12) || rst),
    .test_enable (test_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_index_q <= count_q;
    key_member_q <= mask_table[count_q];
    key_q <= key;
  end

  // rank against the keys before it: ties go to the earlier position
  logic [11:0][17:0] keys_q;
  logic [11:0][3:0] rank_q;
  logic [11:0] earlier;
  logic [11:0] overtaken;
  logic [3:0] rank_new;
  logic rank_clk;

  always_comb begin
    rank_new = '0;
    for (int j = 0; j < 12; j++) begin
      earlier[j] = mask_q[j] && 4'(j) < key_index_q;
      overtaken[j] = earlier[j] && key_q < keys_q[j];
      rank_new = rank_new + {3'd0, earlier[j] && !overtaken[j]};
    end
  end

  tpk_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      ((key_valid_q && key_member_q) || rst),
    .test_enable (test_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int j = 0; j < 12; j++) begin
      if (4'(j) == key_index_q) begin
        keys_q[j] <= key_q;
        rank_q[j] <= rank_new;
      end else if (overtaken[j]) begin
        rank_q[j] <= rank_q[j] + 4'd1;
      end
    end
  end

  logic [11:0] median_left;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      median_left[j] = mask_q[j] && rank_q[j] < {1'b0, half_q[3:1]};
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      count_q <= '0;
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= state_q == KEYS && count_q < 4'd12;
      case (state_q)
        IDLE: begin
          if (cand_valid && cand_overflow) begin
            state_q <= median ? SWEEP_REQ : LEFT_REQ;
          end
        end
        SWEEP_REQ: begin
          if (granted) begin
            state_q <= SWEEP_RUN;
          end
        end
        SWEEP_RUN: begin
          count_q <= '0;
          if (sweep_valid && sweep_last) begin
            state_q <= KEYS;
          end
        end
        KEYS: begin
          count_q <= count_q + 4'd1;
          if (count_q == 4'd12) begin
            state_q <= MEDIAN;
          end
        end
        MEDIAN: begin
          state_q <= LEFT_REQ;
        end
        LEFT_REQ: begin
          if (granted) begin
            state_q <= LEFT_WAIT;
          end
        end
        LEFT_WAIT: begin
          if (left_taken) begin
            state_q <= RIGHT_REQ;
          end
        end
        RIGHT_REQ: begin
          if (granted) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
    if (state_q == IDLE) begin
      mask_q <= cand_mask;
      half_q <= cand_tris;
      axis_q <= cand_axis;
      left_q <= cand_first;
    end
    if (state_q == MEDIAN) begin
      left_q <= median_left;
    end
  end

  assign advance = (state_q == IDLE && cand_valid && !cand_overflow) || (state_q == RIGHT_REQ && granted);
  assign hold = state_q == SWEEP_REQ || state_q == SWEEP_RUN || state_q == LEFT_REQ || state_q == RIGHT_REQ;
  assign req_valid = state_q == SWEEP_REQ || state_q == LEFT_REQ || state_q == RIGHT_REQ;
  assign req_kind = state_q == SWEEP_REQ ? 2'd1 : (state_q == LEFT_REQ ? 2'd2 : 2'd3);
  assign req_mask = state_q == SWEEP_REQ ? mask_q : (state_q == LEFT_REQ ? left_q : mask_q & ~left_q);

endmodule
