// Configuration crossing: the ring's shadow is copied into the core clock
// domain only when the synchronized commit toggle says it is stable, and a
// copy is applied with the input streams stopped and the pipeline empty.
// After a core reset we wait for the ring to leave reset, copy the shadow
// and check once more that no commit crossed during the copy.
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
  // ring cycles and our synchronizer later (36 core cycles), while our own
  // reset ends four cycles after our pin rises. The first copy therefore
  // waits 40 cycles, so that any ring reset that overlapped ours still
  // restarts the wait and the core comes back with the reset values. The
  // readies are back about 50 cycles after the core reset pin rises.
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
      count_q <= '0;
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
        WAIT_RING: begin
          if (!ring_rst_sync) begin
            state_q <= SETTLE;
            count_q <= 6'(SETTLE_CYCLES - 1);
          end
        end

        SETTLE: begin
          if (ring_rst_sync) begin
            state_q <= WAIT_RING;
          end else if (count_q == 0) begin
            state_q <= RECHECK;
            count_q <= 6'(RECHECK_CYCLES - 1);
          end else begin
            count_q <= count_q - 6'd1;
          end
        end

        RECHECK: begin
          if (ring_rst_sync) begin
            state_q <= WAIT_RING;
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
