// Block writer. Blocks queue in four memories, two words of each block per
// memory, and leave as two beats. The memories are single-port, so each
// cycle they all write half a block or all read one beat. Reads are
// issued only against free output places, so back-pressure never drops a
// beat that is already on its way out of the memories.
module tpk_writer
  import tpk_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1023:0] in_block,
  output logic          blk_valid,
  input  logic          blk_ready,
  output logic          blk_last,
  output logic [511:0]  blk_data
);

  localparam int BANKS = 4;
  localparam int SLOTS = 128;
  localparam int OUT_PLACES = 2;

  // memory operation of this cycle
  logic in_ready_q;
  logic upper_due_q;
  logic [7:0] write_block_q;
  logic [8:0] read_beat_q;
  logic [1:0] reserved_q;
  logic accept;
  logic departing;
  logic read_go;
  logic [8:0] unread;

  assign in_ready = in_ready_q;
  assign accept = in_valid && in_ready_q;
  assign departing = blk_valid && blk_ready;
  assign unread = {write_block_q, 1'b0} - read_beat_q;
  assign read_go = !upper_due_q
                && !accept
                && unread != 9'd0
                && (reserved_q < 2'(OUT_PLACES) || departing);

  // queue state after this cycle
  logic [7:0] write_block_next;
  logic [8:0] read_beat_next;
  logic [1:0] reserved_next;

  assign write_block_next = write_block_q + 8'(upper_due_q);
  assign read_beat_next = read_beat_q + 9'(read_go);
  assign reserved_next = reserved_q + 2'(read_go) - 2'(departing);

  // Reads get the memories when there is a beat to read and the output is
  // draining, so that a steady input leaves room for its own blocks to
  // leave. While blk_ready is low the input keeps the memories.

  // blk_ready arrives late in the cycle, so the next ready is worked out
  // for both of its values and blk_ready only selects between them.
  logic in_ready_if_ready;
  logic in_ready_if_stalled;

  function automatic logic next_in_ready(input logic ready);
    logic leaving;
    logic go;
    logic [8:0] beat_next;
    logic [1:0] places_next;
    logic wanted;
    leaving = blk_valid && ready;
    go = !upper_due_q && !accept && unread != 9'd0 && (reserved_q < 2'(OUT_PLACES) || leaving);
    beat_next = read_beat_q + 9'(go);
    places_next = reserved_q + 2'(go) - 2'(leaving);
    wanted = ({write_block_next, 1'b0} - beat_next) != 9'd0 && (places_next < 2'(OUT_PLACES) || ready);
    return !accept && (write_block_next - beat_next[8:1]) < 8'(SLOTS) && !wanted;
  endfunction

  // always_comb, unlike assign, also wakes on what the function reads
  always_comb begin
    in_ready_if_ready = next_in_ready(1'b1);
    in_ready_if_stalled = next_in_ready(1'b0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
      upper_due_q <= 1'b0;
      write_block_q <= '0;
      read_beat_q <= '0;
      reserved_q <= '0;
    end else begin
      in_ready_q <= blk_ready ? in_ready_if_ready : in_ready_if_stalled;
      upper_due_q <= accept;
      write_block_q <= write_block_next;
      read_beat_q <= read_beat_next;
      reserved_q <= reserved_next;
    end
  end

  // read data tracking
  logic issued_q;
  logic issued_last_q;
  logic landing_q;
  logic landing_last_q;
  logic captured_q;
  logic captured_last_q;
  logic out_valid_q;
  logic out_last_q;
  logic move;

  assign move = captured_q && (!out_valid_q || departing);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
      landing_q <= 1'b0;
      captured_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      issued_q <= read_go;
      landing_q <= issued_q;
      captured_q <= landing_q || (captured_q && !move);
      out_valid_q <= move || (out_valid_q && !departing);
    end
  end

  always_ff @(posedge clk) begin
    issued_last_q <= read_beat_q[0];
    landing_last_q <= issued_last_q;
    if (landing_q) begin
      captured_last_q <= landing_last_q;
    end
    if (rst) begin
      out_last_q <= 1'b0;
    end else if (move) begin
      out_last_q <= captured_last_q;
    end
    if (rst === 1'b0) begin
      assert (!(landing_q && captured_q && !move))
        else $error("block writer read data landed on an occupied capture register");
    end
  end

  // data registers, clocked only while a block moves
  logic data_clk;
  logic [511:0] upper_q;
  logic [511:0] out_data_q;
  logic [BANKS-1:0][127:0] captured_data;

  tpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept || upper_due_q || read_go || move || rst),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  // the upper half is needed for exactly one cycle after the block is taken
  always_ff @(posedge data_clk) begin
    upper_q <= in_block[1023:512];
    if (move) begin
      out_data_q <= captured_data;
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_stage
    logic ce_q;
    logic we_q;
    logic [7:0] addr_q;
    logic [127:0] wdata_q;
    logic [127:0] rdata;
    logic [127:0] capture_q;
    logic capture_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= accept || upper_due_q || read_go;
        we_q <= accept || upper_due_q;
      end
    end

    always_ff @(posedge data_clk) begin
      addr_q <= read_go ? read_beat_q[7:0] : {write_block_q[6:0], upper_due_q};
      wdata_q <= upper_due_q ? upper_q[128*i +: 128] : in_block[128*i +: 128];
    end

    tpk_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata)
    );

    // read data goes straight into its own gated register
    tpk_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (landing_q || rst),
      .test_enable (test_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= rdata;
    end

    assign captured_data[i] = capture_q;
  end

  assign blk_valid = out_valid_q;
  assign blk_last = out_last_q;
  assign blk_data = out_data_q;

endmodule
