// Two-entry input buffer behind a registered ready
module tpk_leaf_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room_if_push,
  output logic             room_if_idle
);

  logic [1:0] valid_q;
  logic read_q;
  logic write_at;
  logic [WIDTH-1:0] entry_q [2];

  // A free entry samples the port in every cycle, so that the late input
  // valid drives only the valid bits and never the wide data enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!valid_q[i]) begin
        entry_q[i] <= in_data;
      end
    end
  end

  // The write side follows from the read pointer and the fill, so that a
  // push sets one valid bit through a single gate and moves no pointer.
  assign write_at = read_q ^ (valid_q[0] ^ valid_q[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      read_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        valid_q[i] <= (push && write_at == 1'(i)) || (valid_q[i] && !(pop && read_q == 1'(i)));
      end
      if (pop) begin
        read_q <= !read_q;
      end
      // The checks fire only on a known 1, so that the unknown state ahead
      // of the first reset in a four-state simulation passes.
      assert ((push && valid_q[write_at]) !== 1'b1)
        else $error("tpk_leaf_skid: push into a full entry");
      assert ((pop && !valid_q[read_q]) !== 1'b1)
        else $error("tpk_leaf_skid: pop from an empty buffer");
    end
  end

  // The data select drives every bit of the head, so each group of 32
  // bits takes its own copy of the read pointer.
  localparam int SELECT_COPIES = (WIDTH + 31) / 32;

  logic [SELECT_COPIES-1:0] select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
    end else if (pop) begin
      select_q <= ~select_q;
    end
  end

  assign head_valid = valid_q[read_q];

  for (genvar i = 0; i < WIDTH; i++) begin : g_head
    assign head_data[i] = select_q[i / 32] ? entry_q[1][i] : entry_q[0][i];
  end

  // at most one entry in use after this cycle, with and without a push
  assign room_if_idle = !(&valid_q) || pop;
  assign room_if_push = (valid_q == 2'b00) || (^valid_q && pop);

endmodule
