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
  output logic             room
);

  logic [1:0] valid_q;
  logic write_q;
  logic read_q;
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

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      if (push) begin
        valid_q[write_q] <= 1'b1;
        write_q <= !write_q;
      end
      if (pop) begin
        valid_q[read_q] <= 1'b0;
        read_q <= !read_q;
      end
      // The checks fire only on a known 1, so that the unknown state ahead
      // of the first reset in a four-state simulation passes.
      assert ((push && valid_q[write_q]) !== 1'b1)
        else $error("tpk_leaf_skid: push into a full entry");
      assert ((pop && !valid_q[read_q]) !== 1'b1)
        else $error("tpk_leaf_skid: pop from an empty buffer");
    end
  end

  assign head_valid = valid_q[read_q];
  assign head_data = entry_q[read_q];

  // at most one entry in use after this cycle
  assign room = (valid_q == 2'b00) || (^valid_q && !(push && !pop)) || (&valid_q && pop && !push);

endmodule
