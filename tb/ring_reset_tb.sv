// Ring reset against shifts and commits, and commit timing
`timescale 1ns/1ps

module ring_reset_tb;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_DRIVE_NS  = 2.5;
  localparam int  RING_RESET_LEN = 8;
  localparam int  EDGES          = 6;
  localparam int  LAST_TAKEN     = 2;
  localparam int  LEAF_WAIT      = 2000;
  localparam int  MAX_ERRORS     = 8;

  localparam logic [47:0] CFG_A = {32'h0000_0000, 8'h08, 8'h04};
  localparam logic [47:0] CFG_B = {32'h0000_0000, 8'h10, 8'h04};
  localparam logic [47:0] CFG_C = {32'h0000_0000, 8'h18, 8'h04};

  // phases of the pin's fall after edge 0, in ns
  localparam int N_PHASES = 5;
  localparam real PHASES [N_PHASES] = '{0.3, 2.5, 5.0, 7.5, 9.7};

  // ports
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
  logic         blk_ready = 1'b1;
  logic         blk_last;
  logic [511:0] blk_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in = '0;
  logic         ring_in_shift = 1'b0;
  logic         ring_in_commit = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_shift;
  logic         ring_out_commit;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .ring_in         (ring_in),
    .ring_in_shift   (ring_in_shift),
    .ring_in_commit  (ring_in_commit),
    .ring_out        (ring_out),
    .ring_out_shift  (ring_out_shift),
    .ring_out_commit (ring_out_commit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks: the core's starts at a phase that is not a multiple of the
  // ring's, and 12 core periods are not one ring period, so the phase of
  // the two drifts through every pass
  localparam real CORE_START_NS = 0.137;
  initial begin
    #(CORE_START_NS);
    forever begin
      core_clk = 1'b1;
      #0.417;
      core_clk = 1'b0;
      #0.416;
    end
  end

  // rising core_clk edges up to time t
  function automatic int core_edges_to(real t);
    return int'($floor((t - CORE_START_NS) / CORE_PERIOD_NS + 1.0e-6)) + 1;
  endfunction

  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;

  int errors = 0;

  // +late=toggle or +late=reset: the core's synchronizer of the commit
  // toggle, or of the ring's reset, sees its change 0.832 ns late, just
  // under a core period, which is the bound on each crossing's delay, so
  // it can take the change a core edge after the other synchronizer does.
  // +late=toggle2: the toggle 1.9 ns late, that bound, a first stage that
  // resolves a cycle late, and 0.23 ns for the difference between the
  // insertion delays of the two clock trees.
  // The first stage of the synchronizer is forced to a copy that samples
  // the delayed signal, so that nothing else in the block sees the delay.
  string late = "none";
  real late_ns = 0.0;
  logic toggle_late, reset_late, toggle_stage1, reset_stage1;
  always @(dut.u_ring.toggle_q) toggle_late <= #(late_ns) dut.u_ring.toggle_q;
  always @(dut.ring_rst_q) reset_late <= #(late_ns) dut.ring_rst_q;
  always @(posedge core_clk) begin
    toggle_stage1 <= toggle_late;
    reset_stage1 <= reset_late;
  end
  initial begin
    void'($value$plusargs("late=%s", late));
    if (late == "toggle" || late == "reset") late_ns = 0.832;
    else if (late == "toggle2") late_ns = 1.9;
    else if (late != "none") begin
      $display("RING RESET FAIL: +late=%s is not none, toggle, toggle2 or reset", late);
      $finish;
    end
    if (late == "toggle") COMMIT_EDGES = 6;
    if (late == "toggle2") COMMIT_EDGES = 8;
    if (late == "toggle" || late == "toggle2") force dut.u_cfg.u_toggle_sync.stage1_q = toggle_stage1;
    if (late == "reset") force dut.u_cfg.u_ring_rst_sync.stage1_q = reset_stage1;
  end

  task automatic fail(string message);
    errors++;
    $display("RING RESET FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("RING RESET FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // one leaf of the committed cases: four vertex and four triangle beats
  string case_dir = "tests/cases/commits";
  logic [47:0]  leaf_mem [4096];
  logic [703:0] vtx_mem [16384];
  logic [255:0] tri_mem [16384];
  int vtx_first, vtx_beats, tri_first, tri_beats;

  // ring side
  task automatic ring_edge_drive();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_shift_config(logic [47:0] value);
    for (int i = 5; i >= 0; i--) begin
      ring_edge_drive();
      ring_in = value[8*i +: 8];
      ring_in_shift = 1'b1;
    end
    ring_edge_drive();
    ring_in_shift = 1'b0;
    ring_in = '0;
  endtask

  task automatic ring_commit();
    ring_edge_drive();
    ring_in_commit = 1'b1;
    ring_edge_drive();
    ring_in_commit = 1'b0;
  endtask

  // core side: leaves are driven after the falling edge of core_clk
  bit   traffic = 1'b0;
  bit   sending = 1'b0;
  int   leaves_sent = 0;
  int   leaves_out = 0;
  logic [7:0] leaf_format [$];
  real  leaf_start [$];

  task automatic send_leaf();
    int v, t;
    v = 0;
    t = 0;
    sending = 1'b1;
    @(negedge core_clk);
    while (v < vtx_beats || t < tri_beats) begin
      vtx_valid = v < vtx_beats;
      tri_valid = t < tri_beats;
      if (vtx_valid) {vtx_box, vtx_data} = vtx_mem[vtx_first + v];
      if (tri_valid) tri_data = tri_mem[tri_first + t];
      @(posedge core_clk);
      if (vtx_valid && vtx_ready && v == 0) leaf_start.push_back($realtime);
      if (vtx_valid && vtx_ready) v++;
      if (tri_valid && tri_ready) t++;
      @(negedge core_clk);
    end
    vtx_valid = 1'b0;
    tri_valid = 1'b0;
    leaves_sent++;
    sending = 1'b0;
  endtask

  // output: every block is two beats, the header in the first; a leaf ends
  // with the block whose header has its last bit set
  bit out_second = 1'b0;
  logic [7:0] out_format;
  always @(posedge core_clk) begin
    if (core_rst_n && blk_valid === 1'b1 && blk_ready) begin
      if (!out_second) begin
        if (blk_data[0] !== 1'b0)
          fail($sformatf("error block for leaf %0d (header %h)", leaves_out, blk_data[63:0]));
        if (leaves_out == leaf_format.size()) begin
          leaf_format.push_back(blk_data[36:29]);
        end else if (blk_data[36:29] !== leaf_format[leaves_out]) begin
          fail($sformatf("leaf %0d: block with format %02h after one with %02h",
                         leaves_out, blk_data[36:29], leaf_format[leaves_out]));
        end
        if (blk_data[1] === 1'b1) leaves_out++;
      end
      out_second = !out_second;
    end
  end

  task automatic wait_leaves_out();
    int waited = 0;
    while (leaves_out < leaves_sent) begin
      @(posedge core_clk);
      waited++;
      if (waited > LEAF_WAIT) begin
        fail($sformatf("%0d of %0d leaves out after %0d core cycles", leaves_out, leaves_sent, LEAF_WAIT));
        $finish;
      end
    end
  endtask

  // a leaf sent now and packed with the given configuration
  task automatic check_leaf(logic [47:0] value, string what);
    int first;
    first = leaves_out;
    send_leaf();
    wait_leaves_out();
    if (leaf_format[first] !== value[15:8])
      fail($sformatf("%s: leaf %0d packed with format %02h, expected %02h",
                     what, first, leaf_format[first], value[15:8]));
  endtask

  task automatic traffic_loop();
    forever begin
      if (traffic) send_leaf();
      else @(negedge core_clk);
    end
  endtask

  // A commit sampled on edge edge_n after the pin falls phase ns after edge
  // 0 must be either passed on and applied or ignored and not applied.
  // Configuration A is in use and B in the bytes; C is committed after.
  int taken_count = 0;
  int ignored_count = 0;

  task automatic pass(int edge_n, real phase, bit with_traffic);
    bit passed;
    int first_out;
    string what;
    what = $sformatf("edge %0d, pin %0.1f ns after edge 0, %s", edge_n, phase,
                     with_traffic ? "traffic" : "no traffic");

    // configuration A in use, B in the bytes
    ring_shift_config(CFG_A);
    ring_commit();
    repeat (4) @(posedge ring_clk);
    check_leaf(CFG_A, {what, ", before"});
    ring_shift_config(CFG_B);
    repeat (2) @(posedge ring_clk);

    first_out = leaves_out;
    traffic = with_traffic;

    // edge 0, then the pin falls; the commit is driven after edge
    // edge_n - 1 so that edge edge_n samples it
    @(posedge ring_clk);
    fork
      begin
        #(phase);
        ring_rst_n = 1'b0;
        #(RING_RESET_LEN * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
      begin
        if (edge_n > 1) repeat (edge_n - 1) @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_in_commit = 1'b1;
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_in_commit = 1'b0;
        passed = ring_out_commit === 1'b1;
      end
    join
    // the ring leaves reset four of its cycles after the pin rises
    repeat (6) @(posedge ring_clk);
    repeat (40) @(posedge core_clk);
    traffic = 1'b0;
    @(negedge core_clk);
    while (sending) @(negedge core_clk);
    wait_leaves_out();

    if (passed) taken_count++;
    else ignored_count++;

    // the commit is taken on edges 1 to LAST_TAKEN, ignored later
    if (passed && edge_n > LAST_TAKEN)
      fail($sformatf("%s: commit passed on on ring_out_commit", what));
    if (!passed && edge_n <= LAST_TAKEN)
      fail($sformatf("%s: commit not passed on on ring_out_commit", what));

    // every leaf sent since: A, then the commit's B if it was passed on
    for (int i = first_out; i < leaves_out; i++) begin
      if (leaf_format[i] !== CFG_A[15:8] && !(passed && leaf_format[i] === CFG_B[15:8]))
        fail($sformatf("%s: leaf %0d during the reset packed with format %02h", what, i, leaf_format[i]));
      if (i > first_out && leaf_format[i - 1] === CFG_B[15:8] && leaf_format[i] === CFG_A[15:8])
        fail($sformatf("%s: leaf %0d went back from B to A", what, i));
    end
    if (passed) check_leaf(CFG_B, {what, ", after a commit passed on"});
    else check_leaf(CFG_A, {what, ", after a commit not passed on"});

    // the first commit after the ring's release applies
    ring_shift_config(CFG_C);
    ring_commit();
    repeat (4) @(posedge ring_clk);
    check_leaf(CFG_C, {what, ", commit after the release"});
  endtask

  // edges around a ring reset, other than the commit on the fall
  localparam int LAST_SHIFT_TAKEN   = 3;
  localparam int FIRST_TAKEN_AFTER  = 4;
  localparam logic [47:0] CFG_RESET = {32'h0000_0000, 8'h00, 8'h04};

  // a shift sampled on edge edge_n after the pin falls phase ns after edge 0
  task automatic shift_pass(int edge_n, real phase);
    bit passed;
    string what;
    what = $sformatf("shift on edge %0d after the fall, pin %0.1f ns after edge 0", edge_n, phase);
    @(posedge ring_clk);
    fork
      begin
        #(phase);
        ring_rst_n = 1'b0;
        #(RING_RESET_LEN * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
      begin
        if (edge_n > 1) repeat (edge_n - 1) @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_in = 8'h5a;
        ring_in_shift = 1'b1;
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_in_shift = 1'b0;
        passed = ring_out_shift === 1'b1;
      end
    join
    repeat (6) @(posedge ring_clk);
    if (passed && edge_n > LAST_SHIFT_TAKEN) fail($sformatf("%s: passed on on ring_out_shift", what));
    if (!passed && edge_n <= LAST_SHIFT_TAKEN) fail($sformatf("%s: not passed on on ring_out_shift", what));
  endtask

  // a shift or a commit sampled on edge edge_n after the pin rises phase ns
  // after the edge before; configuration A is in use and a taken commit
  // applies the reset values
  task automatic release_pass(int edge_n, real phase, bit commit);
    bit passed;
    string what;
    what = $sformatf("on edge %0d after the rise, pin %0.1f ns after the edge before", edge_n, phase);
    what = commit ? {"commit ", what} : {"shift ", what};
    ring_shift_config(CFG_A);
    ring_commit();
    repeat (4) @(posedge ring_clk);
    check_leaf(CFG_A, {what, ", before"});
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_LEN) @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b1;
    if (edge_n > 1) repeat (edge_n - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    if (commit) ring_in_commit = 1'b1;
    else begin
      ring_in = 8'ha5;
      ring_in_shift = 1'b1;
    end
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_commit = 1'b0;
    ring_in_shift = 1'b0;
    passed = commit ? ring_out_commit === 1'b1 : ring_out_shift === 1'b1;
    repeat (4) @(posedge ring_clk);
    if (passed && edge_n < FIRST_TAKEN_AFTER) fail($sformatf("%s: passed on", what));
    if (!passed && edge_n >= FIRST_TAKEN_AFTER) fail($sformatf("%s: not passed on", what));
    if (commit) begin
      if (passed) check_leaf(CFG_RESET, {what, ", passed on"});
      else check_leaf(CFG_A, {what, ", not passed on"});
    end
  endtask

  // Commit timing under back-to-back leaves: a leaf started on the fifth
  // core edge after the commit's ring edge or later has the commit, the
  // sixth with +late=toggle and the eighth with +late=toggle2
  int COMMIT_EDGES = 5;
  localparam int TIMING_COMMITS = 120;
  int old_edges_max = -1000;

  task automatic timing_pass(int n, logic [47:0] cfg_old, logic [47:0] cfg_new);
    real edge_time;
    int first, k;
    first = leaves_out;
    ring_shift_config(cfg_new);
    // leaves start at a different core edge against the ring's each time
    repeat (n % 11) @(posedge core_clk);
    traffic = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_commit = 1'b1;
    @(posedge ring_clk);
    edge_time = $realtime;
    #(RING_DRIVE_NS);
    ring_in_commit = 1'b0;
    repeat (3) @(posedge ring_clk);
    traffic = 1'b0;
    @(negedge core_clk);
    while (sending) @(negedge core_clk);
    wait_leaves_out();
    for (int i = first; i < leaves_out; i++) begin
      k = core_edges_to(leaf_start[i]) - core_edges_to(edge_time);
      if (leaf_start[i] <= edge_time) begin
        if (leaf_format[i] !== cfg_old[15:8])
          fail($sformatf("commit %0d: leaf %0d started before the commit's ring edge and packed with format %02h",
                         n, i, leaf_format[i]));
      end else if (leaf_format[i] === cfg_old[15:8]) begin
        if (k > old_edges_max) old_edges_max = k;
        if (k >= COMMIT_EDGES)
          fail($sformatf("commit %0d: leaf %0d started %0d core edges after the commit's ring edge and packed with the configuration before",
                         n, i, k));
      end else if (leaf_format[i] !== cfg_new[15:8]) begin
        fail($sformatf("commit %0d: leaf %0d packed with format %02h", n, i, leaf_format[i]));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    $readmemh({case_dir, "/leaves.hex"}, leaf_mem);
    $readmemh({case_dir, "/vtx.hex"}, vtx_mem);
    $readmemh({case_dir, "/tri.hex"}, tri_mem);
    vtx_first = int'(leaf_mem[0][47:32]);
    vtx_beats = int'(leaf_mem[0][31:24]);
    tri_first = int'(leaf_mem[0][23:8]);
    tri_beats = int'(leaf_mem[0][7:0]);
    if (leaf_mem[0] === 'x || vtx_beats == 0 || vtx_beats > 4 || tri_beats == 0 || tri_beats > 4) begin
      fail($sformatf("no leaf read from %s", case_dir));
      $finish;
    end

    // power-up: both resets from the start, the core's 100 cycles
    fork
      begin
        #(RING_RESET_LEN * RING_PERIOD_NS + 1.0);
        ring_rst_n = 1'b1;
      end
      begin
        #(100 * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge ring_clk);
    fork
      traffic_loop();
    join_none

    for (int with_traffic = 0; with_traffic < 2; with_traffic++)
      for (int e = 1; e <= EDGES; e++)
        for (int p = 0; p < N_PHASES; p++)
          pass(e, PHASES[p], with_traffic[0]);

    for (int e = 1; e <= EDGES; e++)
      for (int p = 0; p < N_PHASES; p++)
        shift_pass(e, PHASES[p]);
    for (int c = 0; c < 2; c++)
      for (int e = 1; e <= EDGES; e++)
        for (int p = 0; p < N_PHASES; p++)
          release_pass(e, PHASES[p], c[0]);

    // configuration A is in use after the last release pass or its check
    ring_shift_config(CFG_A);
    ring_commit();
    repeat (4) @(posedge ring_clk);
    check_leaf(CFG_A, "before the commit timing");
    for (int n = 0; n < TIMING_COMMITS; n++)
      timing_pass(n, n % 2 ? CFG_B : CFG_A, n % 2 ? CFG_A : CFG_B);
    $display("ring_reset_tb: late %s, commit timing: a leaf started %0d core edges after the commit's ring edge still had the configuration before, none from %0d",
             late, old_edges_max, COMMIT_EDGES);

    $display("ring_reset_tb: late %s, %0d passes, %0d commits passed on, %0d ignored, %0d leaves",
             late, taken_count + ignored_count, taken_count, ignored_count, leaves_out);
    if (taken_count == 0 || ignored_count == 0)
      fail("the passes did not see both outcomes");
    if (errors == 0) $display("RING RESET PASS");
    else $display("RING RESET FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("time limit of 2 ms reached");
    $finish;
  end

endmodule
