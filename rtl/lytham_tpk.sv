// Lytham-TPK: compressed-leaf triangle packer
module lytham_tpk
  import tpk_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [511:0] vtx_data,
  input  logic [191:0] vtx_box,

  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [255:0] tri_data,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_last,
  output logic [511:0] blk_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_shift,
  input  logic         ring_in_commit,
  output logic [7:0]   ring_out,
  output logic         ring_out_shift,
  output logic         ring_out_commit,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst;
  logic ring_rst;

  tpk_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  tpk_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  // core reset tree, one register per unit
  logic rst_input_q;
  logic [LANES-1:0] rst_lane_q;
  logic rst_dedup_q;
  logic rst_strip_q;
  logic rst_packer_q;
  logic rst_writer_q;
  logic rst_cfg_q;

  always_ff @(posedge core_clk) begin
    rst_input_q <= core_rst;
    rst_lane_q <= {LANES{core_rst}};
    rst_dedup_q <= core_rst;
    rst_strip_q <= core_rst;
    rst_packer_q <= core_rst;
    rst_writer_q <= core_rst;
    rst_cfg_q <= core_rst;
  end

  // configuration ring
  cfg_t ring_shadow;
  logic ring_toggle;
  logic ring_rst_q;

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // The core masks commits with ring_rst_q, which rises one edge after
  // ring_rst. A commit sampled on the edge at which ring_rst_q rises would
  // move the toggle on that same edge, and the core's two synchronizers
  // could then order the two either way. So a commit is ignored, and not
  // passed on, from the edge at which ring_rst_q rises: every toggle
  // change leads ring_rst_q's rise by a ring cycle at least, and trails
  // its fall by one, since the stage is still in reset on that edge.
  logic ring_commit;

  assign ring_commit = ring_in_commit && !ring_rst;

  tpk_ring u_ring (
    .clk         (ring_clk),
    .rst         (ring_rst_q),
    .ring_in     (ring_in),
    .in_shift    (ring_in_shift),
    .in_commit   (ring_commit),
    .ring_out    (ring_out),
    .out_shift   (ring_out_shift),
    .out_commit  (ring_out_commit),
    .shadow      (ring_shadow),
    .toggle      (ring_toggle)
  );

  // configuration crossing into the core
  cfg_t cfg;
  logic cfg_hold;
  logic input_stopped;
  logic pipe_busy;

  tpk_cfg u_cfg (
    .clk          (core_clk),
    .rst          (rst_cfg_q),
    .ring_rst     (ring_rst_q),
    .ring_toggle  (ring_toggle),
    .ring_shadow  (ring_shadow),
    .stopped      (input_stopped),
    .pipe_busy    (pipe_busy),
    .hold         (cfg_hold),
    .cfg          (cfg)
  );

  // leaf input
  logic beat_valid;
  logic beat_ready;
  vtx_beat_t beat;
  logic tri_beat_valid;
  logic tri_beat_ready;
  tri_beat_t tri_beat;
  logic input_busy;

  tpk_leaf_input u_leaf_input (
    .clk            (core_clk),
    .rst            (rst_input_q),
    .hold           (cfg_hold),
    .stopped        (input_stopped),
    .busy           (input_busy),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .vtx_box        (vtx_box),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat           (beat),
    .tri_beat_valid (tri_beat_valid),
    .tri_beat_ready (tri_beat_ready),
    .tri_beat       (tri_beat)
  );

  // quantizer lanes, in lockstep
  logic [LANES-1:0] lane_in_ready;
  logic [LANES-1:0] lane_out_valid;
  logic lane_out_ready;
  lane_out_t [LANES-1:0] lane_out;
  logic [LANES-1:0] lane_busy;

  assign beat_ready = &lane_in_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tpk_lane u_lane (
      .clk       (core_clk),
      .rst       (rst_lane_q[lane]),
      .test_en   (scan_en),
      .busy      (lane_busy[lane]),
      .in_valid  (beat_valid && beat_ready),
      .in_ready  (lane_in_ready[lane]),
      .in_pos    (beat.pos[lane]),
      .in_box    (beat.box),
      .in_seq    (beat.seq),
      .in_beat   (beat.beat),
      .in_last   (beat.last),
      .in_rec    (beat.rec_valid[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_ready (lane_out_ready),
      .out       (lane_out[lane])
    );
  end

  // vertex dedup
  logic code_valid;
  code_beat_t code_beat;
  logic dd_valid;
  logic dd_ready;
  dedup_leaf_t dd_leaf;
  logic dedup_busy;

  tpk_dedup u_dedup (
    .clk        (core_clk),
    .rst        (rst_dedup_q),
    .test_en    (scan_en),
    .seed       (cfg.seed),
    .merge_off  (cfg.format[2]),
    .busy       (dedup_busy),
    .lane_valid (&lane_out_valid),
    .lane_ready (lane_out_ready),
    .lane       (lane_out),
    .code_valid (code_valid),
    .code_beat  (code_beat),
    .leaf_valid (dd_valid),
    .leaf_ready (dd_ready),
    .leaf       (dd_leaf)
  );

  // strip former
  logic strip_valid;
  logic strip_ready;
  strip_leaf_t strip_leaf;
  logic strip_busy;

  tpk_strip u_strip (
    .clk        (core_clk),
    .rst        (rst_strip_q),
    .test_en    (scan_en),
    .busy       (strip_busy),
    .tri_valid  (tri_beat_valid),
    .tri_ready  (tri_beat_ready),
    .tri_beat   (tri_beat),
    .dd_valid   (dd_valid),
    .dd_ready   (dd_ready),
    .dd_leaf    (dd_leaf),
    .leaf_valid (strip_valid),
    .leaf_ready (strip_ready),
    .leaf       (strip_leaf)
  );

  // packer and fit loop
  logic block_valid;
  logic block_ready;
  logic [BLOCK_BITS-1:0] block;
  logic packer_busy;

  tpk_packer u_packer (
    .clk         (core_clk),
    .rst         (rst_packer_q),
    .test_en     (scan_en),
    .format      (cfg.format),
    .depth       (cfg.depth),
    .busy        (packer_busy),
    .code_valid  (code_valid),
    .code_beat   (code_beat),
    .leaf_valid  (strip_valid),
    .leaf_ready  (strip_ready),
    .leaf        (strip_leaf),
    .block_valid (block_valid),
    .block_ready (block_ready),
    .block       (block)
  );

  assign pipe_busy = input_busy || (|lane_busy) || dedup_busy || strip_busy || packer_busy;

  // block writer
  tpk_writer u_writer (
    .clk         (core_clk),
    .rst         (rst_writer_q),
    .test_en     (scan_en),
    .in_valid    (block_valid),
    .in_ready    (block_ready),
    .in_block    (block),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_last    (blk_last),
    .blk_data    (blk_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
