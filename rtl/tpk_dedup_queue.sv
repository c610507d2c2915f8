// Bank request queue of the dedup, shifting toward the head at the macro
module tpk_dedup_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PORTS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][PORTS-1:0] rank,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head,
  output logic [DEPTH-1:0]            level,
  output logic                        drained
);

  logic gated_clk;
  logic [DEPTH-1:0] held_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;

  // queue clock
  tpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (held_q[0] || (|push) || rst),
    .test_enable (test_en),
    .gated_clk   (gated_clk)
  );

  assign head_valid = held_q[0];
  assign head = entry_q[0];

  // The head goes to the macro in every cycle it is valid, so the entries
  // that stay are always held_q shifted down by one.
  logic [DEPTH-1:0] kept;
  assign kept = held_q >> 1;
  assign drained = !kept[0];

  // first free entry, one-hot
  logic [DEPTH-1:0] base;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      base[i] = !kept[i] && (i == 0 || kept[i-1]);
    end
  end

  // Each push lands at the first free entry plus its rank among this
  // cycle's pushes. Both come from flip-flops, so the selects are ready
  // early and only the request data arrives late.
  logic [DEPTH-1:0][PORTS-1:0] land;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        land[i][p] = 1'b0;
        for (int r = 0; r < PORTS; r++) begin
          if (r <= i && rank[p][r] && base[i-r]) begin
            land[i][p] = push[p];
          end
        end
      end
    end
  end

  // The level of the next cycle is summed from the kept entries and the
  // push count, apart from the wide selects, so that the ready path in the
  // dedup does not wait on their load.
  logic [PORTS:0] pushes;

  always_comb begin
    pushes = '0;
    pushes[0] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int m = PORTS; m > 0; m--) begin
        pushes[m] = pushes[m] || (pushes[m-1] && push[p]);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      level[i] = kept[i];
      for (int m = 1; m <= PORTS; m++) begin
        if (m <= i + 1) begin
          level[i] = level[i] || (pushes[m] && (m == i + 1 || kept[i-m]));
        end
      end
    end
  end

  // shift and fill
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = '0;
      if (i < DEPTH - 1) begin
        entry_next[i] = entry_q[i+1] & {WIDTH{kept[i]}};
      end
      for (int p = 0; p < PORTS; p++) begin
        entry_next[i] = entry_next[i] | (push_data[p] & {WIDTH{land[i][p]}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      held_q <= level;
    end
    entry_q <= entry_next;
  end

  // every push finds an entry
  logic [PORTS-1:0] placed;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      placed[p] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        placed[p] = placed[p] | land[i][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((push & ~placed) == '0) else $error("dedup bank queue overflow");
    end
  end

endmodule
