// Scan shift through every chain of the layout's netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS         = 16;
  localparam int  MARGIN         = 16;
  localparam real CORE_PERIOD_NS = 2.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real DRIVE_NS       = 0.4;
  localparam int  MAX_REPORTS    = 5;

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
  logic         scan_en = 1'b1;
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

  // clocks
  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // chain list
  string chain_file;
  bit    listed [CHAINS];
  string clock_name [CHAINS];
  int    length [CHAINS];
  int    members [CHAINS];
  int    list_errors = 0;

  task automatic list_error(string message);
    list_errors++;
    $error("%s", message);
  endtask

  task automatic read_chains();
    int    file, chain, count, current, listed_length;
    string line, clock, first, last;
    current = -1;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      list_error($sformatf("cannot open the chain list %s", chain_file));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if (line[0] != " ") begin
        count = $sscanf(line, "chain %d %s %d %s %s", chain, clock, listed_length, first, last);
        if (count != 5 || chain < 0 || chain >= CHAINS) begin
          list_error($sformatf("chain list line not understood: %s", line));
          current = -1;
          continue;
        end
        if (listed[chain]) list_error($sformatf("chain %0d listed twice", chain));
        clock_name[chain] = clock;
        length[chain] = listed_length;
        listed[chain] = 1'b1;
        current = chain;
      end else if (current >= 0) begin
        members[current]++;
      end else begin
        list_error($sformatf("flop listed before any chain: %s", line));
      end
    end
    $fclose(file);
    for (int n = 0; n < CHAINS; n++) begin
      if (!listed[n]) begin
        list_error($sformatf("chain %0d missing from the chain list", n));
        continue;
      end
      if (clock_name[n] != "core_clk" && clock_name[n] != "ring_clk")
        list_error($sformatf("chain %0d on unknown clock %s", n, clock_name[n]));
      if (length[n] < 1)
        list_error($sformatf("chain %0d has length %0d", n, length[n]));
      if (members[n] != length[n])
        list_error($sformatf("chain %0d has length %0d but %0d flops listed", n, length[n], members[n]));
    end
  endtask

  // A 0011 run, then a random run, each as long as the longest chain on the
  // clock plus a margin. Each chain has its own phase and seed, so that two
  // crossed chains disagree.
  bit stream [CHAINS][$];
  int phase_length [CHAINS];

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_streams();
    int core_longest, ring_longest;
    int unsigned state;
    core_longest = 0;
    ring_longest = 0;
    for (int n = 0; n < CHAINS; n++)
      if (clock_name[n] == "ring_clk") ring_longest = (length[n] > ring_longest) ? length[n] : ring_longest;
      else core_longest = (length[n] > core_longest) ? length[n] : core_longest;
    for (int n = 0; n < CHAINS; n++) begin
      phase_length[n] = ((clock_name[n] == "ring_clk") ? ring_longest : core_longest) + MARGIN;
      for (int cycle = 0; cycle < phase_length[n]; cycle++)
        stream[n].push_back(((cycle + n) % 4) >= 2);
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (n + 1));
      for (int cycle = 0; cycle < phase_length[n]; cycle++) begin
        state = next_random(state);
        stream[n].push_back(state[7]);
      end
    end
  endtask

  // shift and check, one process a chain
  int measured [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown_bits [CHAINS];
  int early_bits [CHAINS];

  task automatic next_edge(int chain);
    if (clock_name[chain] == "ring_clk") @(posedge ring_clk);
    else @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  // Every scan flop has only QN, so a bit comes out of a chain of odd length
  // inverted. The flops start unknown, and scan_out must stay unknown for
  // exactly the listed number of shifts.
  task automatic shift_chain(int chain);
    int   reports;
    bit   invert, expected;
    logic seen;
    invert = length[chain] % 2;
    measured[chain] = -1;
    reports = 0;
    scan_in[chain] = stream[chain][0];
    for (int shifts = 1; shifts <= stream[chain].size(); shifts++) begin
      next_edge(chain);
      seen = scan_out[chain];
      if (!$isunknown(seen) && measured[chain] < 0) measured[chain] = shifts;
      if (shifts < length[chain]) begin
        if (!$isunknown(seen)) begin
          early_bits[chain]++;
          if (reports++ < MAX_REPORTS)
            $error("chain %0d: scan_out is %b after %0d shifts, before the listed length %0d",
                   chain, seen, shifts, length[chain]);
        end
      end else begin
        expected = stream[chain][shifts - length[chain]] ^ invert;
        checked[chain]++;
        if ($isunknown(seen)) begin
          unknown_bits[chain]++;
          if (reports++ < MAX_REPORTS)
            $error("chain %0d: scan_out is %b after %0d shifts, %b expected", chain, seen, shifts, expected);
        end else if (seen !== expected) begin
          mismatches[chain]++;
          if (reports++ < MAX_REPORTS)
            $error("chain %0d: scan_out is %b after %0d shifts, %b expected", chain, seen, shifts, expected);
        end
      end
      if (shifts < stream[chain].size()) scan_in[chain] = stream[chain][shifts];
    end
  endtask

  // verdict
  initial begin
    int failed;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("no chain list given (+chains=FILE)");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    read_chains();
    if (list_errors > 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    make_streams();

    for (int n = 0; n < CHAINS; n++) begin
      fork
        automatic int chain = n;
        shift_chain(chain);
      join_none
    end
    wait fork;

    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      bit bad;
      bad = mismatches[n] || unknown_bits[n] || early_bits[n] || measured[n] != length[n]
            || checked[n] != 2 * phase_length[n] - length[n] + 1;
      failed += bad;
      $display("scan_shift_tb: chain %2d %s length %5d, measured %5d, %s, %5d bits checked, %0d wrong, %0d unknown, %0d early  %s",
               n, clock_name[n], length[n], measured[n], invert_word(length[n]), checked[n],
               mismatches[n], unknown_bits[n], early_bits[n], bad ? "FAIL" : "ok");
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  function automatic string invert_word(int chain_length);
    return (chain_length % 2) ? "inverted" : "true";
  endfunction

endmodule
