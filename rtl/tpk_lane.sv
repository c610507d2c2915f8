// Quantizer lane: record i of each vertex beat in, its 48-bit code out, one
// record per cycle. Three axis datapaths run five stages without a stall into
// an output register with a six-entry queue behind it. in_ready counts the
// records in the pipeline and the queue against those seven places, so every
// record taken in finds a place when it comes out.
module tpk_lane
  import tpk_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  output logic         busy,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [95:0]  in_pos,
  input  logic [191:0] in_box,
  input  logic [7:0]   in_seq,
  input  logic [1:0]   in_beat,
  input  logic         in_last,
  input  logic         in_rec,
  output logic         out_valid,
  input  logic         out_ready,
  output lane_out_t    out
);

  localparam int STAGES = 5;
  localparam int ENTRIES = 6;
  localparam int PLACES = ENTRIES + 1;

  typedef struct packed {
    logic [7:0] seq;
    logic [1:0] beat;
    logic last;
    logic rec_valid;
  } tag_t;

  // stage valid bits
  logic [STAGES:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  // pipeline clock, running while a record is inside
  logic pipe_clk;

  tpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || (|valid_q) || rst),
    .test_enable (test_en),
    .gated_clk   (pipe_clk)
  );

  // axis datapaths
  logic [2:0][15:0] code;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    tpk_quant_axis u_axis (
      .clk        (pipe_clk),
      .position   (in_pos[32*axis +: 32]),
      .minimum    (in_box[32*axis +: 32]),
      .reciprocal (in_box[96 + 32*axis +: 32]),
      .code       (code[axis])
    );
  end

  // tags alongside
  tag_t tag_q [STAGES];

  always_ff @(posedge pipe_clk) begin
    tag_q[0] <= '{seq: in_seq, beat: in_beat, last: in_last, rec_valid: in_rec};
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  lane_out_t result;

  assign result = '{
    seq:       tag_q[STAGES-1].seq,
    beat:      tag_q[STAGES-1].beat,
    last:      tag_q[STAGES-1].last,
    rec_valid: tag_q[STAGES-1].rec_valid,
    code:      code
  };

  // output register and queue
  logic out_valid_q;
  lane_out_t out_q;
  lane_out_t entry_q [ENTRIES];
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [2:0] stored_q;
  logic head_free;
  logic unload;
  logic bypass;
  logic store;

  assign head_free = !out_valid_q || out_ready;
  assign unload = head_free && (stored_q != 3'd0);
  assign bypass = head_free && (stored_q == 3'd0) && valid_q[STAGES];
  assign store = valid_q[STAGES] && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      write_q <= 3'd0;
      read_q <= 3'd0;
      stored_q <= 3'd0;
    end else begin
      if (head_free) begin
        out_valid_q <= unload || bypass;
      end
      if (store) begin
        write_q <= (write_q == 3'(ENTRIES - 1)) ? 3'd0 : write_q + 3'd1;
      end
      if (unload) begin
        read_q <= (read_q == 3'(ENTRIES - 1)) ? 3'd0 : read_q + 3'd1;
      end
      stored_q <= stored_q + 3'(store) - 3'(unload);
    end
  end

  lane_out_t head;

  always_comb begin
    head = entry_q[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (read_q == 3'(i)) begin
        head = entry_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry_q[write_q] <= result;
    end
    if (unload) begin
      out_q <= head;
    end else if (bypass) begin
      out_q <= result;
    end
  end

  // credit for new records
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic in_ready_q;

  assign count_next = count_q + 3'(in_valid) - 3'(out_valid_q && out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 3'd0;
      in_ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      in_ready_q <= (count_next < 3'(PLACES));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_valid || in_ready_q)
        else $error("tpk_lane: record taken while in_ready was low");
      assert (!store || (stored_q < 3'(ENTRIES)))
        else $error("tpk_lane: queue overflow");
    end
  end

  assign in_ready = in_ready_q;
  assign busy = (count_q != 3'd0);
  assign out_valid = out_valid_q;
  assign out = out_q;

endmodule
