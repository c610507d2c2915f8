// Bank request queue of the dedup, shifting toward the head at the macro
module tpk_dedup_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PORTS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,
  input  logic                        arriving,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head,
  output logic [$clog2(DEPTH+1)-1:0]  count,
  output logic                        drained
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic gated_clk;
  logic [DEPTH-1:0] held_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;

  // queue clock
  tpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (held_q[0] || arriving || rst),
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

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_BITS'(held_q[i]);
    end
  end

  // landing place of each push
  logic [COUNT_BITS-1:0] base;
  logic [PORTS-1:0][COUNT_BITS-1:0] place;
  logic [COUNT_BITS-1:0] total;

  always_comb begin
    base = '0;
    for (int i = 0; i < DEPTH; i++) begin
      base = base + COUNT_BITS'(kept[i]);
    end
    total = base;
    for (int p = 0; p < PORTS; p++) begin
      place[p] = total;
      total = total + COUNT_BITS'(push[p]);
    end
  end

  // shift and fill
  logic [DEPTH-1:0] held_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      held_next[i] = kept[i];
      entry_next[i] = '0;
      if (i < DEPTH - 1) begin
        entry_next[i] = entry_q[i+1] & {WIDTH{kept[i]}};
      end
      for (int p = 0; p < PORTS; p++) begin
        if (push[p] && place[p] == COUNT_BITS'(i)) begin
          held_next[i] = 1'b1;
        end
        entry_next[i] = entry_next[i] | (push_data[p] & {WIDTH{push[p] && place[p] == COUNT_BITS'(i)}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
    entry_q <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (total <= COUNT_BITS'(DEPTH)) else $error("dedup bank queue overflow");
      assert (arriving || push == '0) else $error("dedup bank queue push behind a closed gate");
    end
  end

endmodule
