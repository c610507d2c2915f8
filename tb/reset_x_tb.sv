// Four-state check that no control output of lytham_tpk is unknown after reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int  CORE_PERIOD_PS = 909;
  localparam int  CORE_HIGH_PS   = 454;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real DRIVE_NS       = 0.2;
  localparam int  CORE_AFTER     = 120;
  localparam int  RING_AFTER     = 12;
  localparam int  MAX_REPORTS    = 10;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [511:0] vtx_data;
  logic [191:0] vtx_box;
  logic         tri_valid;
  logic         tri_ready;
  logic [255:0] tri_data;
  logic         blk_valid;
  logic         blk_ready;
  logic         blk_last;
  logic [511:0] blk_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic         ring_in_shift;
  logic         ring_in_commit;
  logic [7:0]   ring_out;
  logic         ring_out_shift;
  logic         ring_out_commit;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // power-up: both resets from the first edge, the core's for its power-up
  // minimum (interface, Resets)
  int core_reset_cycles = 66;
  int ring_reset_cycles = 8;
  int unsigned seed = 1;
  int unsigned rng_state;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  int core_checks = 0, ring_checks = 0, unknowns = 0;
  string names [6] = '{"vtx_ready", "tri_ready", "blk_valid", "blk_last", "ring_out_shift", "ring_out_commit"};
  int unknown_edges [6] = '{0, 0, 0, 0, 0, 0};

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  task automatic check(int index, logic value);
    if (!$isunknown(value)) return;
    unknowns++;
    unknown_edges[index]++;
    if (unknowns <= MAX_REPORTS)
      $error("%s is %b after reset, at %0.3f ns", names[index], value, $realtime);
  endtask

  // clocks
  initial
    forever begin
      #((CORE_PERIOD_PS - CORE_HIGH_PS) / 1000.0) core_clk = 1'b1;
      #(CORE_HIGH_PS / 1000.0) core_clk = 1'b0;
    end

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Data inputs stay unknown. Controls are random while their reset is
  // low and idle after it.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 1;
    vtx_data = 'x;
    vtx_box = 'x;
    tri_data = 'x;
    ring_in = 'x;
    scan_en = 1'b0;

    // scan inputs low on the netlist
    scan_in = $test$plusargs("netlist") ? '0 : 'x;

    // an edge from unknown to low, so every asynchronous clear sees it
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #0.1;
    repeat (core_reset_cycles) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      vtx_valid = rnd() % 2;
      tri_valid = rnd() % 2;
      blk_ready = rnd() % 2;
    end
    core_rst_n = 1'b1;
    core_released = 1'b1;
    vtx_valid = 1'b0;
    tri_valid = 1'b0;
    blk_ready = 1'b1;
  end

  initial begin
    int op;
    #0.1;
    ring_in_shift = 1'b0;
    ring_in_commit = 1'b0;
    repeat (ring_reset_cycles) begin
      @(posedge ring_clk);
      #(DRIVE_NS);
      op = rnd() % 3;
      ring_in_shift = (op == 1);
      ring_in_commit = (op == 2);
    end
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    ring_in_shift = 1'b0;
    ring_in_commit = 1'b0;
  end

  // checks, from the first edge after each reset's release
  bit core_done = 1'b0, ring_done = 1'b0;

  initial begin
    int after;
    after = 0;
    wait (core_released);
    while (!ring_released || after < CORE_AFTER) begin
      @(posedge core_clk);
      if (ring_released) after++;
      core_checks++;
      check(0, vtx_ready);
      check(1, tri_ready);
      check(2, blk_valid);
      check(3, blk_last);
    end
    core_done = 1'b1;
  end

  initial begin
    wait (ring_released);
    repeat (RING_AFTER) begin
      @(posedge ring_clk);
      ring_checks++;
      check(4, ring_out_shift);
      check(5, ring_out_commit);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $display("reset_x_tb: core reset %0d core cycles, ring reset %0d ring cycles, seed %0d",
             core_reset_cycles, ring_reset_cycles, seed);
    $display("reset_x_tb: vtx_ready, tri_ready, blk_valid and blk_last checked on %0d core edges after the core reset",
             core_checks);
    $display("reset_x_tb: ring_out_shift and ring_out_commit checked on %0d ring edges after the ring reset",
             ring_checks);
    for (int i = 0; i < 6; i++)
      if (unknown_edges[i] > 0)
        $display("reset_x_tb: %s unknown on %0d of %0d edges", names[i], unknown_edges[i],
                 (i < 4) ? core_checks : ring_checks);
    if (unknowns == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknowns);
      $display("RESET X FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $error("reset_x_tb did not finish");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
