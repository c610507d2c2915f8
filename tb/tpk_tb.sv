// Self-checking testbench of lytham_tpk, one run per +test.
`timescale 1ns/1ps

module tpk_tb;

  // Case storage
  localparam int MAX_LEAVES  = 4096;
  localparam int MAX_VTX     = 16384;
  localparam int MAX_TRI     = 16384;
  localparam int MAX_CONFIGS = 16;
  localparam int MAX_COUNTS  = 16384;
  localparam int MAX_BLOCKS  = 32768;
  localparam int MAX_SENDS   = 4096;
  localparam int MAX_EVENTS  = 512;

  // Interface numbers
  localparam logic [47:0] RESET_CONFIG = {32'h0000_0000, 8'h00, 8'h04};
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_DRIVE_NS  = 2.5;
  localparam int  CORE_RESET_MIN = 16;
  localparam int  RING_RESET_MIN = 8;
  // At power-up no flip-flop holds a known value, so the core's reset must
  // last until the ring's reset has come through the ring's synchronizer
  // and the core's copy of it: 6 ring cycles (60 ns) after ring_rst_n
  // falls, 66 core cycles (interface, Resets).
  localparam int  POWER_ON_CORE_RESET = 66;
  localparam int  READY_WITHIN   = 80;

  // Both resets reach the flip-flops through a two-flop synchronizer, one
  // register per unit and, behind a clock gate, one more cycle, so the
  // outputs are checked from the fifth edge of a reset on (the seventh at
  // power-on, where the first edge does the asynchronous clear). For the
  // same reason the ring is left alone for four cycles after its reset.
  localparam int  CORE_GRACE     = 4;
  localparam int  RING_GRACE     = 4;
  localparam int  POWER_ON_GRACE = 6;
  localparam int  RING_QUIET     = 4;

  // A leaf whose first vertex beat is taken this many core cycles after a
  // commit was sampled must use it. The crossing and the take need at most
  // about seven, so the rest is margin.
  localparam int  COMMIT_SETTLE  = 16;

  localparam int  STALL_LIMIT    = 4000;
  localparam int  MAX_ERRORS     = 8;
  localparam real CYCLES_PER_LEAF_MAX = 4.0;
  localparam int  FLIPS          = 24;

  // The block writer queues 128 blocks (four 256x128 memories, eight words
  // a block), so while blk_ready is held low the inputs must go on taking
  // leaves until at least that many blocks are inside. The inputs count as
  // stopped after FILL_QUIET cycles without a beat, far more than the
  // pipeline's latency.
  localparam int  WRITER_BLOCKS  = 128;
  localparam int  FILL_QUIET     = 300;

  localparam int OP_IDLE   = 0;
  localparam int OP_SHIFT  = 'h100;
  localparam int OP_COMMIT = 'h200;

  // DUT ports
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

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real core_period_ns = 0.909;
  real ring_phase_ns = 3.0;
  int core_period_ps, core_high_ps;
  int ring_ready_within = 80;
  int errors = 0;

  // Random numbers
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_below(int n);
    return (n <= 0) ? 0 : int'(rnd() % n);
  endfunction

  function automatic bit chance(int percent);
    return rnd_below(100) < percent;
  endfunction

  function automatic logic [511:0] rnd_512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  // Case data. A second case can be loaded behind the first, for the
  // leaves that a run sends under a configuration the first one lacks.
  logic [47:0]   leaf_mem  [MAX_LEAVES];
  logic [703:0]  vtx_mem   [MAX_VTX];
  logic [255:0]  tri_mem   [MAX_TRI];
  logic [47:0]   cfg_mem   [MAX_CONFIGS];
  logic [23:0]   count_mem [MAX_COUNTS];
  logic [1023:0] blk_mem   [MAX_BLOCKS];
  logic [23:0]   size_mem  [1];
  int n_leaves = 0;
  int n_configs = 0;
  int vtx_lines = 0, tri_lines = 0, blk_lines = 0, count_lines = 0;
  int leaf_case [MAX_LEAVES];
  int cfg_case  [MAX_CONFIGS];

  int n_cases = 0;
  string case_names  [2];
  int case_leaf_base [2], case_leaves [2], case_cursor [2];
  int case_cfg_base  [2], case_cfgs [2];
  int case_vtx_base  [2], case_tri_base [2], case_blk_base [2], case_count_base [2];

  function automatic int leaf_vtx_first(int leaf);
    return case_vtx_base[leaf_case[leaf]] + int'(leaf_mem[leaf][47:32]);
  endfunction
  function automatic int leaf_vtx_beats(int leaf); return int'(leaf_mem[leaf][31:24]); endfunction
  function automatic int leaf_tri_first(int leaf);
    return case_tri_base[leaf_case[leaf]] + int'(leaf_mem[leaf][23:8]);
  endfunction
  function automatic int leaf_tri_beats(int leaf); return int'(leaf_mem[leaf][7:0]); endfunction

  // line of count.hex for a leaf under a configuration, -1 across cases
  function automatic int count_line(int cfg, int leaf);
    int k;
    k = leaf_case[leaf];
    if (cfg_case[cfg] != k) return -1;
    return case_count_base[k] + (cfg - case_cfg_base[k]) * case_leaves[k] + (leaf - case_leaf_base[k]);
  endfunction

  function automatic int config_index(logic [47:0] value);
    for (int i = 0; i < n_configs; i++)
      if (cfg_mem[i] == value) return i;
    return -1;
  endfunction

  // Leaf schedule, filled as the streams reach each sequence number
  int seq_leaf [MAX_SENDS];
  int send_total = 0;
  int send_limit = 0;

  // Per sequence number
  int seq_min_event  [MAX_SENDS];
  bit seq_vtx_done   [MAX_SENDS];
  int seq_vtx_cycle  [MAX_SENDS];
  int seq_start      [MAX_SENDS];
  int seq_out        [MAX_SENDS];

  // Configurations the core may use, in the order they became possible
  int          event_cfg   [MAX_EVENTS];
  logic [47:0] event_value [MAX_EVENTS];
  bit          event_reset [MAX_EVENTS];
  int n_events = 0;
  int event_floor = 0;
  int min_event_now = 0;
  int settle_event [$];
  int settle_cycle [$];
  int commits = 0;

  // Core side state
  int core_cycle = 0;
  int progress_cycle = 0;
  bit checks_on = 1'b1;
  bit scan_active = 1'b0;

  int vtx_seq = 0, vtx_beat = 0, vtx_gap = 0;
  int tri_seq = 0, tri_beat = 0, tri_gap = 0;
  bit vtx_fired = 1'b0, tri_fired = 1'b0;
  int gap_percent = 0, gap_max = 1;
  int ready_percent = 100;
  int stall_percent = 0, stall_max = 1, blk_stall = 0;
  bit blk_hold = 1'b0;

  int out_seq = 0, out_blk = 0, out_cfg = -1, out_first = 0, out_count = 0;
  bit out_half = 1'b0;
  logic [511:0] out_low;
  int blocks_checked = 0;
  int last_out_cfg = -1;
  int merge_turned_off = 0, merge_turned_on = 0;
  bit blk_held = 1'b0;
  logic [511:0] blk_held_data;
  logic blk_held_last;

  int core_reset_req = 0;
  bit core_release_req = 1'b0;
  bit core_in_reset = 1'b1;
  int core_reset_len = POWER_ON_CORE_RESET;
  int core_reset_edges = 0;
  int core_reset_grace = POWER_ON_GRACE;
  int next_core_grace = CORE_GRACE;
  bit core_wait_ring = 1'b0;
  int core_resets = 0;
  int ready_deadline = 0;
  bit ready_armed = 1'b0;
  bit ready_after_ring = 1'b0;

  // Ring side state
  int ring_ops [$];
  int ring_busy = 0;
  int ring_reset_req = 0;
  bit ring_now = 1'b0;
  bit ring_in_reset = 1'b1;
  int ring_reset_len = RING_RESET_MIN;
  int ring_reset_edges = 0;
  int ring_reset_grace = POWER_ON_GRACE;
  int ring_quiet = 0;
  int ring_resets = 0;
  logic [7:0] ring_bytes [6];
  bit ring_known [6];
  logic [47:0] shadow = RESET_CONFIG;
  bit exp_shift = 1'b0, exp_commit = 1'b0, exp_known = 1'b0;
  logic [7:0] exp_byte = '0;
  int commit_cycle = 0;
  string commit_place = "";

  // Reporting
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("tpk_tb: test %s, case %s, %0d leaves sent, %0d blocks checked, %0d commits, %0d core resets, %0d ring resets",
             test_name, case_name, send_total, blocks_checked, commits, core_resets, ring_resets);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Case loading
  task automatic load_case(string name);
    string path;
    int k, leaves, cfgs, need, last;

    k = n_cases;
    path = {case_dir, "/", name, "/"};
    size_mem[0] = '0;
    $readmemh({path, "size.hex"}, size_mem);
    leaves = int'(size_mem[0][23:8]);
    cfgs = int'(size_mem[0][7:0]);
    if (leaves == 0 || cfgs == 0) begin
      fail($sformatf("case %s is missing or empty (%ssize.hex)", name, path));
      finish_run();
    end
    if (n_leaves + leaves > MAX_LEAVES || n_configs + cfgs > MAX_CONFIGS
        || count_lines + leaves * cfgs > MAX_COUNTS) begin
      fail($sformatf("case %s has %0d leaves and %0d configurations, more than the bench holds",
                     name, leaves, cfgs));
      finish_run();
    end

    case_names[k] = name;
    case_leaf_base[k] = n_leaves;
    case_leaves[k] = leaves;
    case_cursor[k] = 0;
    case_cfg_base[k] = n_configs;
    case_cfgs[k] = cfgs;
    case_vtx_base[k] = vtx_lines;
    case_tri_base[k] = tri_lines;
    case_blk_base[k] = blk_lines;
    case_count_base[k] = count_lines;
    $readmemh({path, "leaves.hex"}, leaf_mem, n_leaves, n_leaves + leaves - 1);
    $readmemh({path, "cfg.hex"}, cfg_mem, n_configs, n_configs + cfgs - 1);
    $readmemh({path, "count.hex"}, count_mem, count_lines, count_lines + leaves * cfgs - 1);
    for (int leaf = n_leaves; leaf < n_leaves + leaves; leaf++) leaf_case[leaf] = k;
    for (int c = n_configs; c < n_configs + cfgs; c++) cfg_case[c] = k;
    n_leaves += leaves;
    n_configs += cfgs;
    n_cases++;

    // sizes of the other files follow from the references to them
    need = 0;
    for (int leaf = case_leaf_base[k]; leaf < n_leaves; leaf++) begin
      if (leaf_vtx_beats(leaf) == 0 || leaf_tri_beats(leaf) == 0)
        fail($sformatf("case %s leaf %0d has no vertex or no triangle beat", name, leaf - case_leaf_base[k]));
      last = int'(leaf_mem[leaf][47:32]) + leaf_vtx_beats(leaf);
      if (last > need) need = last;
    end
    vtx_lines += need;
    need = 0;
    for (int leaf = case_leaf_base[k]; leaf < n_leaves; leaf++) begin
      last = int'(leaf_mem[leaf][23:8]) + leaf_tri_beats(leaf);
      if (last > need) need = last;
    end
    tri_lines += need;
    need = 0;
    for (int i = count_lines; i < count_lines + leaves * cfgs; i++) begin
      if (count_mem[i][7:0] == 0)
        fail($sformatf("case %s has no block on line %0d of count.hex", name, i - count_lines));
      last = int'(count_mem[i][23:8]) + int'(count_mem[i][7:0]);
      if (last > need) need = last;
    end
    blk_lines += need;
    count_lines += leaves * cfgs;
    if (vtx_lines > MAX_VTX || tri_lines > MAX_TRI || blk_lines > MAX_BLOCKS) begin
      fail($sformatf("case %s has more beats or blocks than the bench holds", name));
      finish_run();
    end
    $readmemh({path, "vtx.hex"}, vtx_mem, case_vtx_base[k], vtx_lines - 1);
    $readmemh({path, "tri.hex"}, tri_mem, case_tri_base[k], tri_lines - 1);
    $readmemh({path, "blk.hex"}, blk_mem, case_blk_base[k], blk_lines - 1);

    // the format byte must name the configuration
    for (int i = case_cfg_base[k]; i < n_configs; i++)
      for (int j = 0; j < i; j++)
        if (cfg_mem[i][15:8] == cfg_mem[j][15:8])
          fail($sformatf("configurations %012h and %012h share a format byte", cfg_mem[j], cfg_mem[i]));
    if (errors > 0) finish_run();
    $display("tpk_tb: case %s, %0d leaves, %0d configurations", name, leaves, cfgs);
  endtask

  // The case whose leaves go in next, from the configuration they will get
  function automatic int feed_case();
    logic [47:0] value;
    int index;
    if (core_in_reset || core_wait_ring)
      value = (ring_in_reset || ring_reset_req > 0) ? RESET_CONFIG : shadow;
    else if (n_events > 0)
      value = event_value[n_events - 1];
    else
      value = RESET_CONFIG;
    index = config_index(value);
    return (index < 0) ? 0 : cfg_case[index];
  endfunction

  function automatic int leaf_of(int seq);
    int k;
    if (seq_leaf[seq] < 0) begin
      k = feed_case();
      seq_leaf[seq] = case_leaf_base[k] + case_cursor[k] % case_leaves[k];
      case_cursor[k]++;
    end
    return seq_leaf[seq];
  endfunction

  // Configuration events
  task automatic add_event(logic [47:0] value, bit from_reset);
    if (n_events >= MAX_EVENTS) begin
      fail("too many configuration events for the bench");
      return;
    end
    event_value[n_events] = value;
    event_cfg[n_events] = config_index(value);
    event_reset[n_events] = from_reset;
    n_events++;
  endtask

  task automatic add_reset_event();
    add_event(shadow, 1'b1);
    event_floor = n_events - 1;
    min_event_now = n_events - 1;
  endtask

  task automatic add_commit_event();
    add_event(shadow, 1'b0);
    commits++;
    commit_cycle = core_cycle;
    if (vtx_beat > 0)
      commit_place = $sformatf("cycle %0d of sequence %0d, vertex beat %0d next",
                               core_cycle - seq_start[vtx_seq], vtx_seq, vtx_beat);
    else
      commit_place = $sformatf("between leaves, before sequence %0d", vtx_seq);
    settle_event.push_back(n_events - 1);
    settle_cycle.push_back(core_cycle + COMMIT_SETTLE);
    if (ready_armed) ready_deadline = core_cycle + READY_WITHIN + COMMIT_SETTLE;
  endtask

  function automatic string leaf_text(int leaf, int seq);
    return $sformatf("leaf %0d of case %s (sequence %0d)",
                     leaf - case_leaf_base[leaf_case[leaf]], case_names[leaf_case[leaf]], seq);
  endfunction

  function automatic string describe_events(int from);
    string text = "";
    for (int i = from; i < n_events; i++)
      text = {text, $sformatf(" %s%012h", event_reset[i] ? "reset:" : "commit:", event_value[i])};
    return text;
  endfunction

  // Block checking
  function automatic string header_text(logic [1023:0] block);
    return $sformatf("err %0d last %0d leaf %07h format %02h nv %0d nt %0d",
                     block[0], block[1], block[28:2], block[36:29], block[41:37], block[45:42]);
  endfunction

  task automatic check_block(logic [1023:0] block);
    int leaf, pos, start, found, bits, first_bit;
    logic [1023:0] expected;
    logic [1023:0] diff;
    logic [7:0] format;

    if (out_seq >= send_total || seq_leaf[out_seq] < 0) begin
      fail($sformatf("block with no leaf sent for it: %s", header_text(block)));
      return;
    end
    leaf = seq_leaf[out_seq];

    if (out_blk == 0) begin
      format = block[36:29];
      start = (seq_min_event[out_seq] > event_floor) ? seq_min_event[out_seq] : event_floor;
      found = -1;
      for (pos = start; pos < n_events && found < 0; pos++)
        if (event_cfg[pos] >= 0 && cfg_mem[event_cfg[pos]][15:8] == format) found = pos;
      if (found < 0) begin
        out_cfg = -1;
        for (pos = start; pos < n_events; pos++)
          if (event_cfg[pos] < 0 && event_value[pos][15:8] == format)
            fail($sformatf("%s uses configuration %012h, which no loaded case lists",
                           leaf_text(leaf, out_seq), event_value[pos]));
        fail($sformatf("%s came with format %02h, allowed from here:%s",
                       leaf_text(leaf, out_seq), format, describe_events(start)));
      end else if (count_line(event_cfg[found], leaf) < 0) begin
        out_cfg = -1;
        fail($sformatf("%s came under configuration %012h of case %s",
                       leaf_text(leaf, out_seq), event_value[found], case_names[cfg_case[event_cfg[found]]]));
      end else begin
        event_floor = found;
        out_cfg = event_cfg[found];

        // format bit 2 changing between one output leaf and the next
        if (last_out_cfg >= 0 && cfg_mem[last_out_cfg][10] != cfg_mem[out_cfg][10]) begin
          if (cfg_mem[out_cfg][10]) merge_turned_off++;
          else merge_turned_on++;
        end
        last_out_cfg = out_cfg;
        out_first = case_blk_base[leaf_case[leaf]] + int'(count_mem[count_line(out_cfg, leaf)][23:8]);
        out_count = int'(count_mem[count_line(out_cfg, leaf)][7:0]);
      end
    end

    if (out_cfg >= 0) begin
      if (out_blk >= out_count) begin
        fail($sformatf("%s has more than %0d blocks", leaf_text(leaf, out_seq), out_count));
      end else begin
        expected = blk_mem[out_first + out_blk];
        if (block !== expected) begin
          diff = block ^ expected;
          bits = 0;
          first_bit = -1;
          for (int i = 0; i < 1024; i++)
            if (diff[i]) begin
              bits++;
              if (first_bit < 0) first_bit = i;
            end
          fail($sformatf("%s, block %0d of %0d under configuration %012h: %0d bits differ, first at bit %0d\n  got      %s\n  expected %s",
                         leaf_text(leaf, out_seq), out_blk, out_count, cfg_mem[out_cfg], bits, first_bit,
                         header_text(block), header_text(expected)));
        end
      end
    end
    blocks_checked++;

    out_blk++;
    if ((out_cfg >= 0 && out_blk >= out_count) || (out_cfg < 0 && block[1])) begin
      seq_out[out_seq] = core_cycle;
      out_seq++;
      out_blk = 0;
    end
  endtask

  // Core clock domain: sample at the edge, drive a quarter period later
  task automatic core_sample();
    bit vtx_fire, tri_fire, blk_fire;
    int leaf;

    vtx_fired = 1'b0;
    tri_fired = 1'b0;

    if (core_in_reset) begin
      core_reset_edges++;
      progress_cycle = core_cycle;
      if (checks_on && !scan_active && core_reset_edges > core_reset_grace) begin
        if (vtx_ready !== 1'b0) fail("vtx_ready is not low in core reset");
        if (tri_ready !== 1'b0) fail("tri_ready is not low in core reset");
        if (blk_valid !== 1'b0) fail("blk_valid is not low in core reset");
      end
      return;
    end

    if (scan_active || !checks_on) begin
      progress_cycle = core_cycle;
      return;
    end

    while (settle_cycle.size() > 0 && core_cycle >= settle_cycle[0]) begin
      if (settle_event[0] > min_event_now) min_event_now = settle_event[0];
      void'(settle_cycle.pop_front());
      void'(settle_event.pop_front());
    end

    vtx_fire = vtx_valid && vtx_ready;
    tri_fire = tri_valid && tri_ready;
    blk_fire = blk_valid && blk_ready;

    // vertex beat
    if (vtx_fire) begin
      progress_cycle = core_cycle;
      vtx_fired = 1'b1;
      ready_armed = 1'b0;
      leaf = leaf_of(vtx_seq);
      if (vtx_beat == 0) begin
        seq_start[vtx_seq] = core_cycle;
        seq_min_event[vtx_seq] = min_event_now;
      end
      vtx_beat++;
      if (vtx_beat >= leaf_vtx_beats(leaf)) begin
        seq_vtx_done[vtx_seq] = 1'b1;
        seq_vtx_cycle[vtx_seq] = core_cycle;
        vtx_seq++;
        vtx_beat = 0;
      end
    end

    // triangle beat
    if (tri_fire) begin
      progress_cycle = core_cycle;
      tri_fired = 1'b1;
      leaf = leaf_of(tri_seq);
      if (!seq_vtx_done[tri_seq] || seq_vtx_cycle[tri_seq] >= core_cycle)
        fail($sformatf("triangle beat %0d of %s taken before its last vertex beat",
                       tri_beat, leaf_text(leaf, tri_seq)));
      tri_beat++;
      if (tri_beat >= leaf_tri_beats(leaf)) begin
        tri_seq++;
        tri_beat = 0;
      end
    end

    // held block beat
    if (checks_on && blk_held) begin
      if (blk_valid !== 1'b1) fail("blk_valid fell before its beat was taken");
      else if (blk_data !== blk_held_data || blk_last !== blk_held_last)
        fail("blk_data or blk_last changed before the beat was taken");
    end
    blk_held = blk_valid && !blk_ready;
    blk_held_data = blk_data;
    blk_held_last = blk_last;

    // block beat
    if (blk_fire) begin
      progress_cycle = core_cycle;
      if (blk_last !== out_half)
        fail($sformatf("blk_last is %b on beat %0d of a block", blk_last, out_half));
      if (!out_half) begin
        out_low = blk_data;
        out_half = 1'b1;
      end else begin
        out_half = 1'b0;
        check_block({blk_data, out_low});
      end
    end

    // first beat after a reset
    if (ready_armed) begin
      if (!vtx_valid) ready_deadline++;
      else if (core_cycle > ready_deadline) begin
        fail("no vertex beat was taken in time after a reset");
        ready_armed = 1'b0;
      end
    end
  endtask

  task automatic rewind_streams();
    vtx_seq = out_seq;
    vtx_beat = 0;
    vtx_gap = 0;
    tri_seq = out_seq;
    tri_beat = 0;
    tri_gap = 0;
    out_blk = 0;
    out_half = 1'b0;
    blk_held = 1'b0;
    for (int s = out_seq; s < MAX_SENDS; s++) seq_vtx_done[s] = 1'b0;
  endtask

  task automatic drive_vertex();
    int leaf, line;
    logic [511:0] noise;
    if (vtx_valid && !vtx_fired) return;
    if (vtx_fired && gap_percent > 0 && chance(gap_percent)) vtx_gap = 1 + rnd_below(gap_max);
    if (vtx_gap > 0) begin
      vtx_gap--;
      vtx_valid = 1'b0;
    end else if (vtx_seq < send_limit && vtx_seq < send_total) begin
      leaf = leaf_of(vtx_seq);
      line = leaf_vtx_first(leaf) + vtx_beat;
      vtx_valid = 1'b1;
      vtx_box = vtx_mem[line][703:512];
      vtx_data = vtx_mem[line][511:0];
    end else begin
      vtx_valid = 1'b0;
    end
    if (!vtx_valid) begin
      noise = rnd_512();
      vtx_data = rnd_512();
      vtx_box = noise[191:0];
    end
  endtask

  task automatic drive_triangle();
    int leaf;
    logic [511:0] noise;
    if (tri_valid && !tri_fired) return;
    if (tri_fired && gap_percent > 0 && chance(gap_percent)) tri_gap = 1 + rnd_below(gap_max);
    if (tri_gap > 0) begin
      tri_gap--;
      tri_valid = 1'b0;
    end else if (tri_seq < send_limit && tri_seq < send_total) begin
      leaf = leaf_of(tri_seq);
      tri_valid = 1'b1;
      tri_data = tri_mem[leaf_tri_first(leaf) + tri_beat];
    end else begin
      tri_valid = 1'b0;
    end
    if (!tri_valid) begin
      noise = rnd_512();
      tri_data = noise[255:0];
    end
  endtask

  task automatic drive_block_ready();
    if (blk_hold) begin
      blk_ready = 1'b0;
    end else if (blk_stall > 0) begin
      blk_stall--;
      blk_ready = 1'b0;
    end else if (stall_percent > 0 && chance(stall_percent)) begin
      blk_stall = rnd_below(stall_max);
      blk_ready = 1'b0;
    end else begin
      blk_ready = chance(ready_percent);
    end
  endtask

  task automatic drive_scan_noise();
    logic [511:0] noise;
    noise = rnd_512();
    scan_in = noise[15:0];
    vtx_valid = noise[16];
    tri_valid = noise[17];
    blk_ready = noise[18];
    vtx_data = rnd_512();
    noise = rnd_512();
    vtx_box = noise[191:0];
    tri_data = noise[511:256];
  endtask

  task automatic core_drive();
    // resets; a ring reset asked for here starts on this core clock
    if (ring_now && !ring_in_reset) begin
      start_ring_reset();
      ring_now = 1'b0;
    end
    if (core_reset_req > 0 && !core_in_reset) begin
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_len = core_reset_req;
      core_reset_req = 0;
      core_reset_edges = 0;
      core_reset_grace = next_core_grace;
      next_core_grace = CORE_GRACE;
      core_resets++;
      ready_armed = 1'b0;
      rewind_streams();
    end
    if (core_in_reset && (core_release_req || (core_reset_len > 0 && core_reset_edges >= core_reset_len))) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_req = 1'b0;
      if (ring_rst_n) begin
        add_reset_event();
        core_wait_ring = 1'b0;
        ready_deadline = core_cycle + READY_WITHIN;
        ready_armed = vtx_seq < send_limit && vtx_seq < send_total;
      end else begin
        core_wait_ring = 1'b1;
      end

      // leaves offered in reset may now belong to the other case; nothing
      // has been sampled yet, so the offer can still change
      for (int seq = vtx_seq; seq < MAX_SENDS && seq_leaf[seq] >= 0; seq++)
        if (leaf_case[seq_leaf[seq]] != feed_case()) seq_leaf[seq] = -1;
      vtx_valid = 1'b0;
      tri_valid = 1'b0;
    end

    if (scan_active) begin
      drive_scan_noise();
      return;
    end

    // no beat may move while the reset is still reaching the flip-flops
    if (core_in_reset && core_reset_edges < core_reset_grace) begin
      vtx_valid = 1'b0;
      tri_valid = 1'b0;
      blk_ready = 1'b0;
      return;
    end

    drive_vertex();
    drive_triangle();
    drive_block_ready();
  endtask

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      core_cycle++;
      core_sample();
      #(core_period_ns * 0.25);
      core_drive();
    end
  endtask

  // Ring clock domain
  task automatic ring_sample();
    if (ring_in_reset) begin
      ring_reset_edges++;
      if (checks_on && !scan_active && ring_reset_edges > ring_reset_grace) begin
        if (ring_out_shift !== 1'b0) fail("ring_out_shift is not low in ring reset");
        if (ring_out_commit !== 1'b0) fail("ring_out_commit is not low in ring reset");
      end
      for (int i = 0; i < 6; i++) ring_known[i] = 1'b0;
      ring_bytes[0] = 8'h04;
      for (int i = 1; i < 6; i++) ring_bytes[i] = 8'h00;
      shadow = RESET_CONFIG;
      exp_shift = 1'b0;
      exp_commit = 1'b0;
      return;
    end

    if (checks_on && !scan_active) begin
      if (ring_out_shift !== exp_shift)
        fail($sformatf("ring_out_shift is %b, expected %b", ring_out_shift, exp_shift));
      if (ring_out_commit !== exp_commit)
        fail($sformatf("ring_out_commit is %b, expected %b", ring_out_commit, exp_commit));
      if (exp_shift && exp_known && ring_out !== exp_byte)
        fail($sformatf("ring_out is %02h, expected %02h", ring_out, exp_byte));
    end

    exp_shift = ring_in_shift;
    exp_commit = ring_in_commit;
    exp_byte = ring_bytes[5];
    exp_known = ring_known[5];
    if (ring_in_shift) begin
      for (int i = 5; i > 0; i--) begin
        ring_bytes[i] = ring_bytes[i-1];
        ring_known[i] = ring_known[i-1];
      end
      ring_bytes[0] = ring_in;
      ring_known[0] = 1'b1;
    end
    if (ring_in_commit) begin
      shadow = {ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]};
      if (!scan_active) add_commit_event();
    end
  endtask

  // A core still waiting for its readies after a reset starts its wait
  // again when the ring goes into reset.
  task automatic start_ring_reset();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_reset_len = ring_reset_req;
    ring_reset_req = 0;
    ring_reset_edges = 0;
    ring_reset_grace = RING_GRACE;
    ring_resets++;
    if (ready_armed) begin
      ready_armed = 1'b0;
      ready_after_ring = 1'b1;
    end
  endtask

  task automatic ring_drive();
    int op;
    if (ring_reset_req > 0 && !ring_in_reset && !ring_now) begin
      start_ring_reset();
    end else if (ring_in_reset && ring_reset_edges >= ring_reset_len) begin
      ring_rst_n = 1'b1;
      ring_in_reset = 1'b0;
      ring_quiet = RING_QUIET;
      if (core_wait_ring && !core_in_reset) begin
        add_reset_event();
        core_wait_ring = 1'b0;
        ready_deadline = core_cycle + ring_ready_within;
        ready_armed = vtx_seq < send_limit && vtx_seq < send_total;
      end else if (ready_after_ring) begin
        ready_deadline = core_cycle + ring_ready_within;
        ready_armed = 1'b1;
      end
      ready_after_ring = 1'b0;
    end

    ring_in = 8'(rnd_below(256));
    ring_in_shift = 1'b0;
    ring_in_commit = 1'b0;
    if (scan_active || (ring_in_reset && ring_reset_edges >= ring_reset_grace)) begin
      // shifts and commits in reset must be ignored
      op = rnd_below(4);
      ring_in_shift = (op == 1);
      ring_in_commit = (op == 2);
    end else if (ring_in_reset) begin
    end else if (ring_quiet > 0) begin
      ring_quiet--;
    end else if (ring_ops.size() > 0) begin
      op = ring_ops.pop_front();
      if ((op & OP_SHIFT) != 0) begin
        ring_in = op[7:0];
        ring_in_shift = 1'b1;
      end else if ((op & OP_COMMIT) != 0) begin
        ring_in_commit = 1'b1;
      end
    end
    ring_busy = ring_ops.size() + ((ring_in_shift || ring_in_commit) ? 1 : 0);
  endtask

  task automatic ring_loop();
    forever begin
      @(posedge ring_clk);
      ring_sample();
      #(RING_DRIVE_NS);
      ring_drive();
    end
  endtask

  // Watchdog
  real time_limit_ns = 200000.0;

  task automatic watchdog_loop();
    forever begin
      @(posedge core_clk);
      if (core_cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d core cycles (%0d of %0d leaves out, vertex %0d, triangle %0d)",
                       STALL_LIMIT, out_seq, send_total, vtx_seq, tri_seq));
        finish_run();
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns (%0d of %0d leaves out)",
                       time_limit_ns, out_seq, send_total));
        finish_run();
      end
    end
  endtask

  // Sequencing helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_push_config(logic [47:0] value);
    for (int i = 5; i >= 0; i--) ring_ops.push_back(OP_SHIFT | int'(value[8*i +: 8]));
  endtask

  task automatic ring_idle();
    while (ring_ops.size() > 0 || ring_busy > 0 || ring_quiet > 0 || ring_in_reset) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic commit_config(logic [47:0] value);
    ring_push_config(value);
    ring_ops.push_back(OP_COMMIT);
    ring_idle();
  endtask

  task automatic core_reset(int cycles);
    core_reset_req = cycles;
    while (!core_in_reset) @(posedge core_clk);
    while (core_in_reset) @(posedge core_clk);
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_req = cycles;
    while (!ring_in_reset) @(posedge ring_clk);
    while (ring_in_reset) @(posedge ring_clk);
  endtask

  task automatic wait_started(int count);
    int target;
    target = vtx_seq + count;
    if (target > send_total) target = send_total;
    while (vtx_seq < target) @(posedge core_clk);
  endtask

  task automatic wait_all_out();
    while (out_seq < send_total) @(posedge core_clk);
  endtask

  task automatic idle_tail();
    int saved;
    saved = ready_percent;
    ready_percent = 100;
    stall_percent = 0;
    repeat (40) begin
      @(posedge core_clk);
      if (blk_valid === 1'b1 && !core_in_reset) begin
        fail("blk_valid high after the last leaf");
        break;
      end
    end
    ready_percent = saved;
  endtask

  task automatic schedule(int total);
    if (total > MAX_SENDS) total = MAX_SENDS;
    send_total = total;
    for (int s = 0; s < MAX_SENDS; s++) seq_leaf[s] = -1;
    time_limit_ns = $realtime + (total * 60.0 + 30000.0) * core_period_ns;
  endtask

  task automatic bring_up(bit commit_first);
    while (core_in_reset || ring_in_reset || ring_quiet > 0) @(posedge core_clk);
    if (commit_first) begin
      commit_config(cfg_mem[0]);
      wait_core(COMMIT_SETTLE + 2);
    end
  endtask

  task automatic print_cycles();
    if (send_total > 0)
      $display("FIGURE cycles %0d", seq_out[send_total - 1] - seq_start[0]);
  endtask

  // Output held from the first leaf of a pass until the inputs stop, then
  // the blocks of the leaves that are wholly inside are counted.
  task automatic fill_buffers(int cfg);
    int blocks, line, start;
    string note = "";
    blk_hold = 1'b1;
    start = core_cycle;
    while (core_cycle - ((progress_cycle > start) ? progress_cycle : start) < FILL_QUIET)
      @(posedge core_clk);
    blocks = 0;
    for (int s = out_seq; s < tri_seq; s++) begin
      line = count_line(cfg, seq_leaf[s]);
      if (line < 0) fail($sformatf("%s has no blocks under configuration %012h",
                                   leaf_text(seq_leaf[s], s), cfg_mem[cfg]));
      else blocks += int'(count_mem[line][7:0]);
    end
    $display("tpk_tb: with blk_ready low the inputs stopped after %0d whole leaves, %0d blocks",
             tri_seq - out_seq, blocks);
    if (blocks < WRITER_BLOCKS) begin
      if (vtx_seq >= send_limit) note = " (the pass ran out of leaves)";
      fail($sformatf("with blk_ready low the inputs stopped at %0d blocks inside, fewer than the %0d that the writer holds%s",
                     blocks, WRITER_BLOCKS, note));
    end
    blk_hold = 1'b0;
  endtask

  // Runs
  // Every leaf under every configuration of the case, one pass each. The
  // next configuration is committed once the vertex stream has taken the
  // last leaf of a pass, while the rest of the pass is still inside. With
  // fill set, the first pass starts against a stalled output.
  task automatic run_plain(int gaps, int ready, int stalls, int passes, bit fill);
    int pass_leaves;
    gap_percent = gaps;
    gap_max = 4;
    ready_percent = ready;
    stall_percent = stalls;
    stall_max = 60;
    pass_leaves = n_leaves * passes;
    if (pass_leaves * n_configs > MAX_SENDS) begin
      fail($sformatf("case %s is too large for %0d passes under %0d configurations", case_name, passes, n_configs));
      finish_run();
    end
    schedule(pass_leaves * n_configs);
    bring_up(1'b0);
    for (int c = 0; c < n_configs; c++) begin
      while (vtx_seq < send_limit) @(posedge core_clk);
      commit_config(cfg_mem[c]);
      wait_core(COMMIT_SETTLE + 2);
      send_limit += pass_leaves;
      if (fill && c == 0) fill_buffers(c);
    end
    wait_all_out();
    idle_tail();
  endtask

  task automatic run_steady(output real per_leaf);
    int warm, last;
    real per_start;
    gap_percent = 0;
    ready_percent = 100;
    stall_percent = 0;
    schedule(n_leaves);
    if (n_leaves < 12) begin
      fail($sformatf("case %s has %0d leaves, too few for a steady-state figure", case_name, n_leaves));
      finish_run();
    end
    bring_up(1'b1);
    send_limit = send_total;
    wait_all_out();
    idle_tail();
    warm = (n_leaves / 4 < 16) ? n_leaves / 4 : 16;
    last = send_total - 1;
    per_leaf = real'(seq_out[last] - seq_out[warm]) / real'(last - warm);
    per_start = real'(seq_start[last] - seq_start[warm]) / real'(last - warm);
    $display("tpk_tb: %0.2f cycles per leaf between output leaves %0d and %0d, %0.2f between first vertex beats",
             per_leaf, warm, last, per_start);
  endtask

  task automatic run_workload();
    real per_leaf;
    run_steady(per_leaf);
    $display("FIGURE cycles_per_leaf %0.2f", per_leaf);
    print_cycles();
    if (per_leaf > CYCLES_PER_LEAF_MAX)
      fail($sformatf("%0.2f cycles per leaf, above %0.1f", per_leaf, CYCLES_PER_LEAF_MAX));
  endtask

  // The same leaves with merging off. The rate is reported and has no
  // target, and the run prints no FIGURE cycles so that the bench's cycle
  // figures still come from the workload run alone.
  task automatic run_nomerge_sustained();
    real per_leaf;
    run_steady(per_leaf);
    $display("FIGURE nomerge_cycles_per_leaf %0.2f", per_leaf);
  endtask

  task automatic run_commits();
    int step, next, kind, cfg_a, cfg_b, last_event, after_last;
    if (n_configs < 2) begin
      fail($sformatf("case %s needs at least two configurations", case_name));
      finish_run();
    end
    gap_percent = 10;
    gap_max = 3;
    ready_percent = 85;
    stall_percent = 1;
    stall_max = 30;
    schedule((n_leaves > 300) ? n_leaves : 300);
    step = send_total / 16;
    bring_up(1'b1);
    send_limit = send_total;

    for (int i = 0; i < 12; i++) begin
      kind = i % 4;
      cfg_a = (i + 1) % n_configs;
      cfg_b = (i + 2) % n_configs;
      next = (i + 1) * step;
      if (kind == 3) ring_push_config(cfg_mem[cfg_a]);
      while (vtx_seq < next) @(posedge core_clk);
      // land the commit at a different cycle within the leaf each time
      wait_core(i % 5);
      case (kind)
        0: commit_config(cfg_mem[cfg_a]);
        1: begin
          ring_push_config(cfg_mem[cfg_a]);
          ring_ops.push_back(OP_COMMIT);
          ring_push_config(cfg_mem[cfg_b]);
          ring_ops.push_back(OP_COMMIT);
          ring_idle();
        end
        2: begin
          ring_push_config(cfg_mem[cfg_a]);
          ring_ops.push_back(OP_COMMIT);
          ring_ops.push_back(OP_IDLE);
          ring_ops.push_back(OP_COMMIT);
          ring_idle();
        end
        default: begin
          ring_ops.push_back(OP_COMMIT);
          ring_idle();
        end
      endcase
      $display("tpk_tb: commit group %0d (kind %0d) sampled at core cycle %0d, %s",
               i, kind, commit_cycle, commit_place);
    end

    last_event = n_events - 1;
    wait_all_out();
    idle_tail();
    after_last = 0;
    for (int s = 0; s < send_total; s++)
      if (seq_min_event[s] >= last_event) after_last++;
    if (after_last == 0) fail("no leaf started after the last commit had settled");
    else $display("tpk_tb: %0d leaves started after the last commit settled", after_last);
  endtask

  // Commits that flip format bit 2 while leaves stream in, landing at a
  // different cycle within a leaf each time. The case has two
  // configurations that differ only in that bit, and every leaf of it packs
  // differently under the two, so a leaf that took the wrong setting shows
  // in its blocks.
  task automatic run_flip();
    int last_event, after_last;
    if (n_configs != 2 || (cfg_mem[0] ^ cfg_mem[1]) != 48'h400) begin
      fail($sformatf("case %s needs two configurations that differ only in format bit 2", case_name));
      finish_run();
    end
    gap_percent = 10;
    gap_max = 3;
    ready_percent = 85;
    stall_percent = 1;
    stall_max = 30;
    schedule(300);
    bring_up(1'b1);
    send_limit = send_total;

    // The bytes go in ahead, so that the commit alone sets where it lands.
    // A few leaves start between two flips, so every flip is seen at the
    // output.
    for (int i = 0; i < FLIPS; i++) begin
      ring_push_config(cfg_mem[(i + 1) % 2]);
      ring_idle();
      wait_started(2 + i % 3);
      wait_core(i % 11);
      ring_ops.push_back(OP_COMMIT);
      ring_idle();
      $display("tpk_tb: flip %0d to format %02h sampled at core cycle %0d, %s",
               i, cfg_mem[(i + 1) % 2][15:8], commit_cycle, commit_place);
    end
    wait_started(4);

    last_event = n_events - 1;
    wait_all_out();
    idle_tail();
    after_last = 0;
    for (int s = 0; s < send_total; s++)
      if (seq_min_event[s] >= last_event) after_last++;
    if (after_last == 0) fail("no leaf started after the last flip had settled");
    $display("tpk_tb: merging turned off %0d times and on %0d times between output leaves",
             merge_turned_off, merge_turned_on);
    if (merge_turned_off != FLIPS / 2 || merge_turned_on != FLIPS / 2)
      fail($sformatf("%0d flips of format bit 2 changed it %0d times between output leaves",
                     FLIPS, merge_turned_off + merge_turned_on));
  endtask

  // Switch between configurations of different cases with no leaf offered
  // across the commit, so that every leaf is drawn from the case that has
  // its blocks.
  task automatic commit_paused(logic [47:0] value);
    int saved;
    saved = send_limit;
    send_limit = vtx_seq + ((vtx_beat > 0 || vtx_valid) ? 1 : 0);
    while (vtx_seq < send_limit) @(posedge core_clk);
    commit_config(value);
    wait_core(COMMIT_SETTLE + 1);
    send_limit = saved;
  endtask

  task automatic run_resets();
    int cfg_a, cfg_b, base;
    cfg_a = -1;
    cfg_b = -1;
    for (int i = 0; i < case_cfgs[0]; i++)
      if (cfg_mem[i] != RESET_CONFIG) begin
        if (cfg_a < 0) cfg_a = i;
        else if (cfg_b < 0) cfg_b = i;
      end
    if (cfg_a < 0) begin
      fail($sformatf("case %s has no configuration other than the reset values", case_name));
      finish_run();
    end
    if (cfg_b < 0) cfg_b = cfg_a;

    // leaves packed with the reset values come from the workload case when
    // this one lacks them
    if (config_index(RESET_CONFIG) < 0) load_case("workload");
    if (config_index(RESET_CONFIG) < 0) begin
      fail($sformatf("no loaded case lists the reset configuration %012h", RESET_CONFIG));
      finish_run();
    end

    gap_percent = 10;
    gap_max = 3;
    ready_percent = 80;
    stall_percent = 1;
    stall_max = 20;
    schedule(MAX_SENDS);

    // valid from the first cycle after the power-on resets
    send_limit = send_total;
    bring_up(1'b0);
    wait_started(8);

    // core reset alone keeps the committed configuration
    commit_paused(cfg_mem[cfg_a]);
    wait_started(10);
    core_reset(CORE_RESET_MIN);
    wait_started(10);

    // ring reset alone leaves the core's configuration alone; the next
    // configuration goes in as soon as the ring is back
    ring_reset_req = RING_RESET_MIN;
    while (!ring_in_reset) @(posedge ring_clk);
    ring_push_config(cfg_mem[cfg_b]);
    ring_ops.push_back(OP_COMMIT);
    ring_idle();
    wait_started(10);

    // a ring reset cleared the shadow, so a core reset alone now comes back
    // with the reset values
    ring_reset(RING_RESET_MIN);
    wait_started(6);
    core_reset(CORE_RESET_MIN);
    wait_started(10);

    // both at once, each at its minimum length: the core's ends first
    commit_paused(cfg_mem[cfg_a]);
    wait_started(10);
    ring_reset_req = RING_RESET_MIN;
    ring_now = 1'b1;
    core_reset(CORE_RESET_MIN);
    while (ring_in_reset) @(posedge core_clk);
    wait_started(10);

    // both, the ring's ending first
    commit_paused(cfg_mem[cfg_b]);
    wait_started(10);
    ring_reset_req = RING_RESET_MIN;
    ring_now = 1'b1;
    core_reset(120);
    wait_started(10);

    // the ring's reset starting within the core's, so that the core's ends
    // first although it started first
    for (int k = 0; k < 2; k++) begin
      commit_paused(cfg_mem[cfg_a]);
      wait_started(10);
      core_reset_req = CORE_RESET_MIN;
      while (!core_in_reset) @(posedge core_clk);
      wait_core(2 + 10 * k);
      ring_reset_req = RING_RESET_MIN;
      ring_now = 1'b1;
      while (core_in_reset || ring_in_reset) @(posedge core_clk);
      wait_started(10);
    end

    // the ring's reset coming back while the core copies the shadow after
    // its own; the shadow holds the reset values throughout, so the outcome
    // is the same whether the copy starts again or not
    ring_reset(RING_RESET_MIN);
    for (int k = 0; k < 5; k++) begin
      core_reset(CORE_RESET_MIN);
      wait_core(1 + 6 * k);
      ring_reset_req = RING_RESET_MIN;
      ring_now = 1'b1;
      while (ring_now || ring_in_reset) @(posedge core_clk);
      wait_started(6);
    end

    // core reset asserted at each cycle of a commit's crossing
    commit_paused(cfg_mem[cfg_a]);
    for (int k = 0; k < 12; k++) begin
      ring_push_config(cfg_mem[(k % 2 == 1) ? cfg_a : cfg_b]);
      ring_ops.push_back(OP_COMMIT);
      base = commits;
      while (commits == base) @(posedge core_clk);
      wait_core(k);
      core_reset(CORE_RESET_MIN);
      wait_started(6);
    end

    // core reset released at each cycle around a commit's crossing
    for (int k = 0; k < 12; k++) begin
      ring_push_config(cfg_mem[(k % 2 == 1) ? cfg_b : cfg_a]);
      ring_idle();
      core_reset_req = 1 << 30;
      while (!core_in_reset) @(posedge core_clk);
      wait_core(CORE_RESET_MIN);
      ring_ops.push_back(OP_COMMIT);
      while (ring_ops.size() > 0) @(posedge core_clk);
      // the commit is sampled about eight core cycles after it is driven
      wait_core(2 * k);
      core_release_req = 1'b1;
      while (core_in_reset) @(posedge core_clk);
      wait_started(6);
    end

    send_total = vtx_seq + 8;
    send_limit = send_total;
    wait_all_out();
    idle_tail();
  endtask

  task automatic run_scan();
    gap_percent = 10;
    gap_max = 3;
    ready_percent = 80;
    stall_percent = 0;
    schedule((n_leaves < 40) ? n_leaves : 40);
    bring_up(1'b1);
    send_limit = 16;
    wait_started(12);

    // scan shift with random inputs everywhere
    checks_on = 1'b0;
    scan_active = 1'b1;
    scan_en = 1'b1;
    wait_core(300);
    scan_en = 1'b0;
    @(posedge core_clk);
    scan_active = 1'b0;

    // reset both, then start the leaves again from a clean slate
    out_seq = 0;
    case_cursor[0] = 0;
    schedule(send_total);
    n_events = 0;
    event_floor = 0;
    min_event_now = 0;
    settle_event.delete();
    settle_cycle.delete();
    send_limit = 0;
    vtx_valid = 1'b0;
    tri_valid = 1'b0;
    ring_reset_req = RING_RESET_MIN;
    ring_now = 1'b1;
    core_reset_req = CORE_RESET_MIN;
    next_core_grace = POWER_ON_GRACE;
    while (!core_in_reset || !ring_in_reset) @(posedge core_clk);
    scan_in = '0;
    checks_on = 1'b1;
    while (core_in_reset || ring_in_reset) @(posedge core_clk);
    bring_up(1'b1);
    send_limit = send_total;
    wait_all_out();
    idle_tail();
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state * 31 + int'(test_name[i]);
    if (rng_state == 0) rng_state = 1;
    ring_phase_ns = 1.0 + rnd_below(8000) / 1000.0;

    case (test_name)
      "workload":     case_name = "workload";
      "splits":       case_name = "splits";
      "dedup":        case_name = "dedup";
      "malformed":    case_name = "malformed";
      "edges":        case_name = "edges";
      "backpressure": case_name = "mixed";
      "commits":      case_name = "commits";
      "resets":       case_name = "commits";
      "scan":         case_name = "mixed";
      "nomerge":      case_name = "nomerge";
      "nomerge_sustained": case_name = "nomerge_workload";
      "flip":         case_name = "flip";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("tpk_tb: test %s, seed %0d, core period %0.3f ns, ring phase %0.3f ns",
             test_name, seed, core_period_ns, ring_phase_ns);
    load_case(case_name);

    for (int i = 0; i < 6; i++) begin
      ring_bytes[i] = 8'h00;
      ring_known[i] = 1'b0;
    end
    ring_bytes[0] = 8'h04;

    // after a ring reset the core also waits for the ring's synchronizer
    ring_ready_within = READY_WITHIN;

    // whole picoseconds, so the period is exact
    core_period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;

    fork
      forever begin
        #((core_period_ps - core_high_ps) / 1000.0) core_clk = 1'b1;
        #(core_high_ps / 1000.0) core_clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
        end
      end
      core_loop();
      ring_loop();
      watchdog_loop();
    join_none

    case (test_name)
      "workload":     run_workload();
      "splits":       run_plain(15, 75, 1, 1, 1'b0);
      "dedup":        run_plain(15, 75, 1, 1, 1'b0);
      "malformed":    run_plain(15, 75, 1, 1, 1'b0);
      "edges":        run_plain(15, 75, 1, 1, 1'b0);
      "backpressure": run_plain(40, 50, 2, (n_leaves < 100) ? 2 : 1, 1'b1);
      "commits":      run_commits();
      "resets":       run_resets();
      "scan":         run_scan();
      "nomerge":      run_plain(15, 75, 1, 1, 1'b0);
      "nomerge_sustained": run_nomerge_sustained();
      "flip":         run_flip();
      default: ;
    endcase
    finish_run();
  end

endmodule
