// Continuation chain of one block: two strip positions per cycle, so a
// job takes six cycles and two of these units take jobs in turn. Each
// member either continues the last edge of the member before it or starts
// a new strip; the result is the continue, orientation and new-vertex
// choice per strip position. The unit keeps its own copy of the job's
// slots and mask and rotates it by two positions a cycle. The copy's
// clock gate opens on start_soon, a cheap superset of start, because the
// start decision itself arrives too late for the gate.
module tpk_pack_chain (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              start_soon,
  input  logic              start,
  input  logic [1:0]        start_set,
  input  logic [11:0]       start_mask,
  input  logic [11:0][11:0] start_slots,
  input  logic              strips,
  output logic              busy,
  output logic              done,
  output logic [1:0]        done_set,
  output logic [11:0]       cont,
  output logic [11:0]       orient,
  output logic [11:0][1:0]  new_vertex,
  output logic [3:0]        cont_count
);

  logic running_q;
  logic [2:0] step_q;
  logic done_q;
  logic [1:0] set_q;
  logic last_step;

  assign last_step = running_q && step_q == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      step_q <= 3'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= last_step;
      if (start) begin
        running_q <= 1'b1;
        step_q <= 3'd0;
      end else if (running_q) begin
        running_q <= !last_step;
        step_q <= step_q + 3'd1;
      end
    end
  end

  // job copy, rotated so that positions 0 and 1 are the next two
  logic [11:0] mask_q;
  logic [11:0][11:0] slots_q;
  logic copy_clk;

  tpk_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_soon || running_q || rst),
    .test_enable (test_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (start) begin
      set_q <= start_set;
      mask_q <= start_mask;
      slots_q <= start_slots;
    end else if (running_q) begin
      mask_q <= {mask_q[1:0], mask_q[11:2]};
      slots_q <= {slots_q[1:0], slots_q[11:2]};
    end
  end

  // last edge carried between steps
  logic [3:0] edge_u_q;
  logic [3:0] edge_w_q;
  logic edge_ok_q;
  logic [1:0] step_cont;
  logic [1:0] step_orient;
  logic [1:0][1:0] step_new;
  logic [3:0] edge_u_next;
  logic [3:0] edge_w_next;
  logic edge_ok_next;

  // The second position of a step compares its slots with every value
  // the edge can take after the first position (the old edge ends and the
  // first position's slots), so that all compares run side by side and
  // only the choice among them waits for the first position.
  always_comb begin
    logic [2:0][3:0] first;
    logic [2:0][3:0] second;
    logic [2:0] first_on_u;
    logic [2:0] first_on_w;
    logic [2:0][4:0] second_on;
    logic [2:0] second_on_u;
    logic [2:0] second_on_w;
    logic [2:0] second_on_new;
    logic first_member;
    logic second_member;
    logic first_free_a;
    logic first_free_b;
    logic second_free_a;
    logic second_free_b;
    logic [3:0] first_new;
    logic [3:0] second_new;
    logic [3:0] middle_u;
    logic [3:0] middle_w;
    logic middle_ok;

    for (int corner = 0; corner < 3; corner++) begin
      first[corner] = slots_q[0][4*corner+:4];
      second[corner] = slots_q[1][4*corner+:4];
    end
    first_member = mask_q[0];
    second_member = mask_q[1];

    // first position
    for (int corner = 0; corner < 3; corner++) begin
      first_on_u[corner] = first[corner] == edge_u_q;
      first_on_w[corner] = first[corner] == edge_w_q;
    end
    step_cont[0] = strips && first_member && edge_ok_q
                && first[0] != first[1] && first[1] != first[2] && first[0] != first[2]
                && |first_on_u && |first_on_w;
    first_free_a = !first_on_u[0] && !first_on_w[0];
    first_free_b = !first_on_u[1] && !first_on_w[1];
    step_new[0] = first_free_a ? 2'd0 : (first_free_b ? 2'd1 : 2'd2);
    first_new = first_free_a ? first[0] : (first_free_b ? first[1] : first[2]);
    step_orient[0] = !(first_free_a ? first_on_w[2] : (first_free_b ? first_on_w[0] : first_on_w[1]));

    middle_u = !first_member ? edge_u_q : (step_cont[0] ? edge_w_q : first[1]);
    middle_w = !first_member ? edge_w_q : (step_cont[0] ? first_new : first[2]);
    middle_ok = !first_member ? edge_ok_q : (step_cont[0] || first[1] != first[2]);

    // second position, against each value the middle edge can take
    for (int corner = 0; corner < 3; corner++) begin
      second_on[corner][0] = second[corner] == edge_u_q;
      second_on[corner][1] = second[corner] == edge_w_q;
      second_on[corner][2] = second[corner] == first[0];
      second_on[corner][3] = second[corner] == first[1];
      second_on[corner][4] = second[corner] == first[2];
      second_on_new[corner] = first_free_a ? second_on[corner][2]
                            : (first_free_b ? second_on[corner][3] : second_on[corner][4]);
      second_on_u[corner] = !first_member ? second_on[corner][0]
                          : (step_cont[0] ? second_on[corner][1] : second_on[corner][3]);
      second_on_w[corner] = !first_member ? second_on[corner][1]
                          : (step_cont[0] ? second_on_new[corner] : second_on[corner][4]);
    end
    step_cont[1] = strips && second_member && middle_ok
                && second[0] != second[1] && second[1] != second[2] && second[0] != second[2]
                && |second_on_u && |second_on_w;
    second_free_a = !second_on_u[0] && !second_on_w[0];
    second_free_b = !second_on_u[1] && !second_on_w[1];
    step_new[1] = second_free_a ? 2'd0 : (second_free_b ? 2'd1 : 2'd2);
    second_new = second_free_a ? second[0] : (second_free_b ? second[1] : second[2]);
    step_orient[1] = !(second_free_a ? second_on_w[2] : (second_free_b ? second_on_w[0] : second_on_w[1]));

    edge_u_next = !second_member ? middle_u : (step_cont[1] ? middle_w : second[1]);
    edge_w_next = !second_member ? middle_w : (step_cont[1] ? second_new : second[2]);
    edge_ok_next = !second_member ? middle_ok : (step_cont[1] || second[1] != second[2]);
  end

  // a new job starts without a last edge
  always_ff @(posedge clk) begin
    if (rst || start) begin
      edge_ok_q <= 1'b0;
    end else if (running_q) begin
      edge_ok_q <= edge_ok_next;
    end
    if (running_q) begin
      edge_u_q <= edge_u_next;
      edge_w_q <= edge_w_next;
    end
  end

  // results shift in from the top, two positions per step
  logic [11:0] cont_q;
  logic [11:0] orient_q;
  logic [11:0][1:0] new_q;
  logic result_clk;

  tpk_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (running_q || rst),
    .test_enable (test_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    cont_q <= {step_cont, cont_q[11:2]};
    orient_q <= {step_orient, orient_q[11:2]};
    new_q <= {step_new, new_q[11:2]};
  end

  always_comb begin
    cont_count = '0;
    for (int i = 0; i < 12; i++) begin
      cont_count = cont_count + {3'd0, cont_q[i]};
    end
  end

  assign busy = running_q;
  assign done = done_q;
  assign done_set = set_q;
  assign cont = cont_q;
  assign orient = orient_q;
  assign new_vertex = new_q;

endmodule
