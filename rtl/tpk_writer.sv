// Block writer. Blocks queue in four memories, two words of each block per
// memory, and leave as two beats through a two-entry output queue. The
// memories are single-port, so each cycle they all write half a block or
// all read one beat. Reads are issued only against free output places,
// which are counted from registered state, so blk_ready reaches only the
// queue's read side and back-pressure never drops a beat.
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
  localparam int OUT_PLACES = 3;
  localparam int SELECT_COPIES = 32;

  // memory operation of this cycle
  logic in_ready_q;
  logic upper_due_q;
  logic [7:0] write_block_q;
  logic [8:0] read_beat_q;
  logic [1:0] reserved_q;
  logic departed_q;
  logic ready_q;
  logic accept;
  logic read_go;
  logic [8:0] unread;
  logic [7:0] held;

  assign in_ready = in_ready_q;
  assign accept = in_valid && in_ready_q;
  assign unread = {write_block_q, 1'b0} - read_beat_q;
  assign held = write_block_q - read_beat_q[8:1];

  // The places are the capture register and the two output entries. A
  // place comes back in the cycle after its beat leaves, when departed_q is
  // high, so that no read waits on this cycle's blk_ready.
  assign read_go = !upper_due_q
                && !accept
                && unread != 9'd0
                && (reserved_q < 2'(OUT_PLACES) || departed_q);

  // queue state after this cycle
  logic [7:0] write_block_next;
  logic [8:0] read_beat_next;
  logic [1:0] reserved_next;

  assign write_block_next = write_block_q + 8'(upper_due_q);
  assign read_beat_next = read_beat_q + 9'(read_go);
  assign reserved_next = reserved_q + 2'(read_go) - 2'(departed_q);

  // read_go settles late, so the next ready is worked out for both of its
  // values and read_go only selects between them. A read never falls in
  // the cycle of an upper half.
  logic unread_left;
  logic room_left;

  assign unread_left = read_go ? unread > 9'd1 : (upper_due_q || unread != 9'd0);
  assign room_left = read_go ? (held - 8'(read_beat_q[0])) < 8'(SLOTS) : (held + 8'(upper_due_q)) < 8'(SLOTS);

  // Reads get the memories when there is a beat to read and the output has
  // a place or is draining, so that a steady input leaves room for its own
  // blocks to leave. The ready of the last cycle stands in for the next
  // one. While the output is full and stalled, the input keeps the
  // memories.
  logic reads_wanted;

  assign reads_wanted = unread_left && (reserved_next < 2'(OUT_PLACES) || ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
      upper_due_q <= 1'b0;
      write_block_q <= '0;
      read_beat_q <= '0;
      reserved_q <= '0;
    end else begin
      in_ready_q <= !accept && room_left && !reads_wanted;
      upper_due_q <= accept;
      write_block_q <= write_block_next;
      read_beat_q <= read_beat_next;
      reserved_q <= reserved_next;
    end
  end

  // read data tracking
  logic issued_q;
  logic landing_q;
  logic captured_q;
  logic [1:0] out_valid_q;
  logic move;

  // an entry takes a beat only if it was free at the start of the cycle
  assign move = captured_q && !(&out_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
      landing_q <= 1'b0;
      captured_q <= 1'b0;
    end else begin
      issued_q <= read_go;
      landing_q <= issued_q;
      captured_q <= landing_q || (captured_q && !move);
    end
  end

  always_ff @(posedge clk) begin
    if (rst === 1'b0) begin
      assert (!(landing_q && captured_q && !move))
        else $error("block writer read data landed on an occupied capture register");
    end
  end

  // data registers, clocked only while a block is written or read
  logic data_clk;
  logic [511:0] upper_q;
  logic [BANKS-1:0][127:0] captured_data;

  tpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept || upper_due_q || read_go || rst),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  // the upper half is needed for exactly one cycle after the block is taken
  always_ff @(posedge data_clk) begin
    upper_q <= in_block[1023:512];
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

  // output queue
  logic out_read_q;
  logic head_valid_q;
  logic head_last_q;
  logic [SELECT_COPIES-1:0] select_q;
  logic out_write;
  logic departing;
  logic [1:0][511:0] out_data;

  // the write side follows from the read pointer and the fill
  assign out_write = out_read_q ^ (out_valid_q[0] ^ out_valid_q[1]);
  assign departing = blk_valid && blk_ready;

  // blk_ready drives only these registers, through a few gates
  always_ff @(posedge clk) begin
    if (rst) begin
      departed_q <= 1'b0;
      ready_q <= 1'b0;
      out_valid_q <= '0;
      out_read_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
      select_q <= '0;
    end else begin
      departed_q <= departing;
      ready_q <= blk_ready;
      for (int i = 0; i < 2; i++) begin
        out_valid_q[i] <= (move && out_write == 1'(i)) || (out_valid_q[i] && !(departing && out_read_q == 1'(i)));
      end
      head_valid_q <= move || (departing ? out_valid_q[!out_read_q] : head_valid_q);
      // every block leaves as two beats, so blk_last flips with each one
      if (departing) begin
        out_read_q <= !out_read_q;
        head_last_q <= !head_last_q;
        select_q <= ~select_q;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic entry_clk;
    logic [511:0] entry_q;

    tpk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((move && out_write == 1'(i)) || rst),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= captured_data;
    end

    assign out_data[i] = entry_q;
  end

  // Each group of 16 data bits takes its own copy of the read pointer, so
  // that every select net stays small and next to its pins.
  for (genvar i = 0; i < 512; i++) begin : g_head
    assign blk_data[i] = select_q[i / (512 / SELECT_COPIES)] ? out_data[1][i] : out_data[0][i];
  end

  assign blk_valid = head_valid_q;
  assign blk_last = head_last_q;

endmodule
