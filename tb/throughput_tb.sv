// Throughput probe: one case folder back to back at full rate
`timescale 1ns/1ps

module throughput_tb;

  localparam int MAX_LEAVES = 4096;
  localparam int MAX_VTX    = 4 * MAX_LEAVES;
  localparam int MAX_TRI    = 4 * MAX_LEAVES;
  localparam int MAX_BLOCKS = 8 * MAX_LEAVES;
  localparam real RING_PERIOD_NS = 10.0;
  // power-up: both resets fall together at time 0; the core's is held 66
  // core cycles, the ring's 8 ring cycles (interface, Resets)
  localparam int POWER_ON_CORE_RESET = 66;
  localparam int RING_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [511:0] vtx_data = '0;
  logic [191:0] vtx_box = '0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [255:0] tri_data = '0;
  logic         blk_valid;
  logic         blk_ready = 1'b0;
  logic         blk_last;
  logic [511:0] blk_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_shift;
  logic         ring_out_commit;
  logic [15:0]  scan_out;

  lytham_tpk dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .vtx_valid       (vtx_valid),
    .vtx_ready       (vtx_ready),
    .vtx_data        (vtx_data),
    .vtx_box         (vtx_box),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_data        (tri_data),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_last        (blk_last),
    .blk_data        (blk_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (8'h00),
    .ring_in_shift   (1'b0),
    .ring_in_commit  (1'b0),
    .ring_out        (ring_out),
    .ring_out_shift  (ring_out_shift),
    .ring_out_commit (ring_out_commit),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // case data
  logic [47:0]   leaf_mem  [MAX_LEAVES];
  logic [703:0]  vtx_mem   [MAX_VTX];
  logic [255:0]  tri_mem   [MAX_TRI];
  logic [23:0]   count_mem [MAX_LEAVES];
  logic [1023:0] blk_mem   [MAX_BLOCKS];
  logic [23:0]   size_mem  [1];
  int n_leaves = 0, n_vtx = 0, n_tri = 0, n_blocks = 0;

  string case_dir = "";
  real core_period_ns = 0.833;
  int warm = 16;
  int show = 0;
  bit dump = 1'b0;
  bit dump_beats = 1'b0;
  int errors = 0;

  // per leaf
  int start_cycle [MAX_LEAVES];
  // first beat of each leaf taken by the dedup from the lanes (behind the
  // lanes' pipelines and FIFOs, so a dedup stall reaches the port later)
  int dedup_cycle [MAX_LEAVES];
  int dedup_leaves = 0;
  int out_cycle [MAX_LEAVES];

  int cycle = 0;
  int vtx_line = 0, tri_line = 0;
  int vtx_beats_taken = 0, tri_beats_taken = 0;
  int leaf_vtx = 0, beat_in_leaf = 0;
  int blocks_out = 0, leaves_out = 0;
  bit half = 1'b0;
  logic [511:0] low_half;
  int stall_cycles = 0;
  int held_cycles = 0;  // a leaf done in the dedup that the strip former did not take
  int first_cycle = -1, last_cycle = -1;
  bit running = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("THROUGHPUT FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 8) finish();
  endtask

  task automatic finish();
    if (errors == 0) $display("THROUGHPUT PASS");
    else $display("THROUGHPUT FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic load();
    int last;
    $readmemh({case_dir, "/size.hex"}, size_mem);
    n_leaves = int'(size_mem[0][23:8]);
    if (n_leaves < 2 || n_leaves > MAX_LEAVES || size_mem[0][7:0] != 8'd1) begin
      $display("THROUGHPUT FAIL: %s/size.hex names %0d leaves and %0d configurations",
               case_dir, n_leaves, size_mem[0][7:0]);
      $finish;
    end
    $readmemh({case_dir, "/leaves.hex"}, leaf_mem, 0, n_leaves - 1);
    $readmemh({case_dir, "/count.hex"}, count_mem, 0, n_leaves - 1);
    for (int i = 0; i < n_leaves; i++) begin
      last = int'(leaf_mem[i][47:32]) + int'(leaf_mem[i][31:24]);
      if (last > n_vtx) n_vtx = last;
      last = int'(leaf_mem[i][23:8]) + int'(leaf_mem[i][7:0]);
      if (last > n_tri) n_tri = last;
      last = int'(count_mem[i][23:8]) + int'(count_mem[i][7:0]);
      if (last > n_blocks) n_blocks = last;
    end
    $readmemh({case_dir, "/vtx.hex"}, vtx_mem, 0, n_vtx - 1);
    $readmemh({case_dir, "/tri.hex"}, tri_mem, 0, n_tri - 1);
    $readmemh({case_dir, "/blk.hex"}, blk_mem, 0, n_blocks - 1);
  endtask

  // which leaf a block index belongs to
  int block_leaf = 0, block_in_leaf = 0;

  task automatic take_block(logic [1023:0] block);
    if (blocks_out >= n_blocks) begin
      fail("more blocks than the model gives");
      return;
    end
    if (block[0]) fail($sformatf("error block for leaf %0d", block_leaf));
    if (block !== blk_mem[blocks_out])
      fail($sformatf("block %0d (leaf %0d) differs from the model's", blocks_out, block_leaf));
    blocks_out++;
    block_in_leaf++;
    if (block_in_leaf >= int'(count_mem[block_leaf][7:0])) begin
      out_cycle[block_leaf] = cycle;
      block_leaf++;
      block_in_leaf = 0;
      leaves_out++;
    end
  endtask

  // sample at the rising edge, drive a quarter period later
  task automatic sample();
    cycle++;
    if (!running) return;
    if (dut.u_dedup.accept && !dut.u_dedup.in_leaf_q) begin
      if (dedup_leaves < MAX_LEAVES) dedup_cycle[dedup_leaves] = cycle;
      dedup_leaves++;
    end
    if (dump_beats && dut.u_dedup.accept)
      $display("BEAT leaf %0d beat %0d dedup %0d", dedup_leaves - 1, dut.u_dedup.lane[0].beat,
               cycle - dedup_cycle[0]);
    if (dut.u_dedup.head_done && !dut.u_dedup.release_leaf) begin
      held_cycles++;
      if (dump_beats) $display("HELD dedup leaf ready but not taken at dedup %0d", cycle - dedup_cycle[0]);
    end
    if (vtx_valid && !vtx_ready) stall_cycles++;
    if (vtx_valid && vtx_ready) begin
      if (first_cycle < 0) first_cycle = cycle;
      last_cycle = cycle;
      if (beat_in_leaf == 0) start_cycle[leaf_vtx] = cycle;
      beat_in_leaf++;
      vtx_line++;
      vtx_beats_taken++;
      if (beat_in_leaf >= int'(leaf_mem[leaf_vtx][31:24])) begin
        beat_in_leaf = 0;
        leaf_vtx++;
      end
    end
    if (tri_valid && tri_ready) begin
      tri_line++;
      tri_beats_taken++;
    end
    if (blk_valid && blk_ready) begin
      if (blk_last !== half) fail("blk_last out of step");
      if (!half) begin
        low_half = blk_data;
        half = 1'b1;
      end else begin
        half = 1'b0;
        take_block({blk_data, low_half});
      end
    end
  endtask

  task automatic drive();
    if (!running) return;
    if (vtx_line < n_vtx) begin
      vtx_valid = 1'b1;
      vtx_box = vtx_mem[vtx_line][703:512];
      vtx_data = vtx_mem[vtx_line][511:0];
    end else begin
      vtx_valid = 1'b0;
    end
    if (tri_line < n_tri) begin
      tri_valid = 1'b1;
      tri_data = tri_mem[tri_line];
    end else begin
      tri_valid = 1'b0;
    end
    blk_ready = 1'b1;
  endtask

  initial begin
    int core_period_ps, core_high_ps, wait_cycles, limit, slow, shown, gap, max_gap;
    real per_leaf, steady, per_out, per_dedup;

    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("warm=%d", warm));
    void'($value$plusargs("show=%d", show));
    dump = $test$plusargs("dump");
    dump_beats = $test$plusargs("beats");
    if (case_dir == "") begin
      $display("THROUGHPUT FAIL: no +case_dir");
      $finish;
    end
    load();
    if (warm > n_leaves - 2) warm = 0;

    core_period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    fork
      forever begin
        #((core_period_ps - core_high_ps) / 1000.0) core_clk = 1'b1;
        #(core_high_ps / 1000.0) core_clk = 1'b0;
      end
      begin
        #(3.0);
        forever begin
          #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
        end
      end
      forever begin
        @(posedge core_clk);
        sample();
        #(core_period_ns * 0.25);
        drive();
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.25) ring_rst_n = 1'b1;
      end
    join_none

    // power-up reset: both fall at time 0
    repeat (POWER_ON_CORE_RESET) @(posedge core_clk);
    #(core_period_ns * 0.25) core_rst_n = 1'b1;
    wait_cycles = 0;
    while (!(ring_rst_n && vtx_ready === 1'b1)) begin
      @(posedge core_clk);
      wait_cycles++;
      if (wait_cycles > READY_LIMIT) begin
        $display("THROUGHPUT FAIL: vtx_ready not high %0d cycles after the core reset", READY_LIMIT);
        $finish;
      end
    end
    @(posedge core_clk);
    #(core_period_ns * 0.25);
    running = 1'b1;
    drive();

    limit = 64 * n_leaves + 2000;
    while (leaves_out < n_leaves && cycle < limit) @(posedge core_clk);
    repeat (40) begin
      @(posedge core_clk);
      if (blk_valid === 1'b1) fail("blk_valid high after the last leaf");
    end
    if (leaves_out < n_leaves)
      fail($sformatf("%0d of %0d leaves out after %0d cycles", leaves_out, n_leaves, cycle));
    if (blocks_out != n_blocks) fail($sformatf("%0d blocks out, the model gives %0d", blocks_out, n_blocks));
    if (vtx_line != n_vtx || tri_line != n_tri) fail("not every beat was taken");

    per_leaf = real'(start_cycle[n_leaves - 1] - start_cycle[0]) / real'(n_leaves - 1);
    steady = real'(start_cycle[n_leaves - 1] - start_cycle[warm]) / real'(n_leaves - 1 - warm);
    per_out = real'(out_cycle[n_leaves - 1] - out_cycle[warm]) / real'(n_leaves - 1 - warm);
    if (dedup_leaves != n_leaves) fail($sformatf("the dedup took %0d leaves, not %0d", dedup_leaves, n_leaves));
    per_dedup = real'(dedup_cycle[n_leaves - 1] - dedup_cycle[0]) / real'(n_leaves - 1);
    slow = 0;
    shown = 0;
    max_gap = 0;
    for (int i = 1; i < n_leaves; i++) begin
      gap = start_cycle[i] - start_cycle[i - 1];
      if (gap > max_gap) max_gap = gap;
      if (gap > 4) begin
        slow++;
        if (shown < show) begin
          $display("SLOW leaf %0d starts %0d cycles after leaf %0d", i, gap, i - 1);
          shown++;
        end
      end
    end
    if (dump)
      for (int i = 0; i < n_leaves; i++)
        $display("LEAF %0d port %0d dedup %0d out %0d", i, start_cycle[i] - start_cycle[0],
                 dedup_cycle[i] - dedup_cycle[0], out_cycle[i] - start_cycle[0]);
    $display("RESULT leaves %0d blocks %0d cycles_per_leaf %0.3f steady %0.3f output %0.3f dedup %0.3f stalls %0d late_starts %0d max_gap %0d vtx_beats %0d dedup_held %0d",
             n_leaves, blocks_out, per_leaf, steady, per_out, per_dedup, stall_cycles, slow, max_gap, vtx_beats_taken, held_cycles);
    finish();
  end

endmodule
