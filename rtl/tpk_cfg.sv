// Configuration crossing: the ring's shadow is copied into the core clock
// domain only when the synchronized commit toggle says it is stable, and a
// copy is applied with the input streams stopped and the pipeline empty.
// After a core reset we wait for the ring to leave reset and for the settle
// window to pass, copy the shadow and check once more that no commit
// crossed during the copy.
module tpk_cfg
  import tpk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ring_rst,
  input  logic ring_toggle,
  input  cfg_t ring_shadow,
  input  logic stopped,
  input  logic pipe_busy,
  output logic hold,
  output cfg_t cfg
);

  // A ring reset pin that falls before ours rises reaches us up to three
  // ring cycles and our synchronizer later (39 core cycles at 0.833 ns, 36
  // at 0.909 ns), while our own reset ends four cycles after our pin
  // rises. The settle window therefore runs 40 cycles from the end of our
  // reset, and with RECHECK we watch the ring's reset until 46 cycles
  // after our pin rises, so that any ring reset that overlapped ours is
  // seen before the copy is applied and the core comes back with the reset
  // values. The window is in core cycles: this holds for core periods from
  // 0.909 ns down to 0.70 ns (30 ns and 3 cycles in 46 cycles). The window
  // runs on while we wait for the ring in WAIT_RING, and a ring reset seen
  // in SETTLE or RECHECK sends us back there without starting it again:
  // by its end every ring reset that overlapped ours has been seen, so a
  // ring reset ending later costs only its synchronizers. The readies are
  // back about 50 cycles after the core reset pin rises, or at most three
  // ring cycles and 10 core cycles (46 at 0.833 ns) after the ring reset
  // pin rises if that is later.
  localparam int SETTLE_CYCLES = 40;
  localparam int RECHECK_CYCLES = 3;

  typedef enum logic [2:0] {
    WAIT_RING,
    SETTLE,
    RECHECK,
    APPLY,
    RUN
  } state_t;

  // synchronizers
  logic toggle_sync;
  logic ring_rst_sync;

  tpk_sync u_toggle_sync (
    .clk      (clk),
    .async_in (ring_toggle),
    .sync_out (toggle_sync)
  );

  tpk_sync u_ring_rst_sync (
    .clk      (clk),
    .async_in (ring_rst),
    .sync_out (ring_rst_sync)
  );

  state_t state_q;
  logic [5:0] count_q;
  logic seen_q;
  logic quiet_q;
  logic hold_q;
  cfg_t copy_q;
  cfg_t cfg_q;

  logic moved;
  logic commit_seen;
  logic copy_now;
  logic apply_now;

  // commit detection, masked while the ring is in reset
  assign moved = toggle_sync != seen_q;
  assign commit_seen = (state_q == APPLY || state_q == RUN) && !ring_rst_sync && moved;

  assign copy_now = commit_seen
                    || (state_q == SETTLE && !ring_rst_sync && count_q == 0)
                    || (state_q == RECHECK && !ring_rst_sync && count_q == 0 && moved);

  // two quiet cycles in a row cover the registers between units
  assign apply_now = state_q == APPLY && !commit_seen && quiet_q && stopped && !pipe_busy;

  always_ff @(posedge clk) begin
    if (copy_now) begin
      copy_q <= ring_shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WAIT_RING;
      count_q <= 6'(SETTLE_CYCLES);
      seen_q <= 1'b0;
      quiet_q <= 1'b0;
      hold_q <= 1'b1;
      cfg_q <= CFG_RESET;
    end else begin
      quiet_q <= stopped && !pipe_busy;

      if (copy_now || ((state_q == APPLY || state_q == RUN) && ring_rst_sync)) begin
        seen_q <= toggle_sync;
      end

      if (apply_now) begin
        cfg_q <= copy_q;
      end

      case (state_q)
        // the settle window counts from the end of our reset, on while
        // the ring is in reset
        WAIT_RING: begin
          if (!ring_rst_sync) begin
            state_q <= SETTLE;
          end
          if (count_q != 0) begin
            count_q <= count_q - 6'd1;
          end
        end

        SETTLE: begin
          if (ring_rst_sync) begin
            state_q <= WAIT_RING;
          end else if (count_q == 0) begin
            state_q <= RECHECK;
            count_q <= 6'(RECHECK_CYCLES - 1);
          end
          if (count_q != 0) begin
            count_q <= count_q - 6'd1;
          end
        end

        // the window has passed: after the ring's reset, copy at once
        RECHECK: begin
          if (ring_rst_sync) begin
            state_q <= WAIT_RING;
            count_q <= '0;
          end else if (count_q == 0) begin
            state_q <= APPLY;
          end else begin
            count_q <= count_q - 6'd1;
          end
        end

        APPLY: begin
          if (apply_now) begin
            state_q <= RUN;
            hold_q <= 1'b0;
          end
        end

        RUN: begin
          if (commit_seen) begin
            state_q <= APPLY;
            hold_q <= 1'b1;
          end
        end

        default: begin
          state_q <= WAIT_RING;
        end
      endcase
    end
  end

  assign hold = hold_q;
  assign cfg = cfg_q;

endmodule
