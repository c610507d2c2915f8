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
  logic [3:0] edge_u [3];
  logic [3:0] edge_w [3];
  logic edge_ok [3];
  logic [1:0] step_cont;
  logic [1:0] step_orient;
  logic [1:0][1:0] step_new;

  assign edge_u[0] = edge_u_q;
  assign edge_w[0] = edge_w_q;
  assign edge_ok[0] = edge_ok_q;

  for (genvar k = 0; k < 2; k++) begin : g_step
    logic [3:0] a;
    logic [3:0] b;
    logic [3:0] c;
    logic member;
    logic proper;
    logic has_u;
    logic has_w;
    logic free_a;
    logic free_b;
    logic [3:0] new_slot;
    logic [3:0] after_new;

    assign a = slots_q[k][3:0];
    assign b = slots_q[k][7:4];
    assign c = slots_q[k][11:8];
    assign member = mask_q[k];
    assign proper = a != b && b != c && a != c;
    assign has_u = a == edge_u[k] || b == edge_u[k] || c == edge_u[k];
    assign has_w = a == edge_w[k] || b == edge_w[k] || c == edge_w[k];
    assign step_cont[k] = strips && member && edge_ok[k] && proper && has_u && has_w;

    // new vertex n and the vertex two places after it
    assign free_a = a != edge_u[k] && a != edge_w[k];
    assign free_b = b != edge_u[k] && b != edge_w[k];
    assign step_new[k] = free_a ? 2'd0 : (free_b ? 2'd1 : 2'd2);
    assign new_slot = free_a ? a : (free_b ? b : c);
    assign after_new = free_a ? c : (free_b ? a : b);
    assign step_orient[k] = after_new != edge_w[k];

    assign edge_u[k+1] = !member ? edge_u[k] : (step_cont[k] ? edge_w[k] : b);
    assign edge_w[k+1] = !member ? edge_w[k] : (step_cont[k] ? new_slot : c);
    assign edge_ok[k+1] = !member ? edge_ok[k] : (step_cont[k] || b != c);
  end

  // a new job starts without a last edge
  always_ff @(posedge clk) begin
    if (rst || start) begin
      edge_ok_q <= 1'b0;
    end else if (running_q) begin
      edge_ok_q <= edge_ok[2];
    end
    if (running_q) begin
      edge_u_q <= edge_u[2];
      edge_w_q <= edge_w[2];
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
