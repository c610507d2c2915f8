// Configuration ring stage: six byte registers, shadow and commit toggle
module tpk_ring
  import tpk_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] ring_in,
  input  logic       in_shift,
  input  logic       in_commit,
  output logic [7:0] ring_out,
  output logic       out_shift,
  output logic       out_commit,
  output cfg_t       shadow,
  output logic       toggle
);

  // The first byte sent ends in the top byte, so after six shifts the
  // registers hold seed, format and depth in the order of cfg_t.
  cfg_t bytes_q;
  cfg_t shadow_q;
  logic toggle_q;
  logic [7:0] out_q;
  logic out_shift_q;
  logic out_commit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bytes_q <= CFG_RESET;
      shadow_q <= CFG_RESET;
      toggle_q <= 1'b0;
      out_q <= '0;
      out_shift_q <= 1'b0;
      out_commit_q <= 1'b0;
    end else begin
      if (in_shift) begin
        bytes_q <= {bytes_q[$bits(cfg_t)-9:0], ring_in};
        out_q <= bytes_q[$bits(cfg_t)-1 -: 8];
      end
      if (in_commit) begin
        shadow_q <= bytes_q;
        toggle_q <= !toggle_q;
      end
      out_shift_q <= in_shift;
      out_commit_q <= in_commit;
    end
  end

  assign ring_out = out_q;
  assign out_shift = out_shift_q;
  assign out_commit = out_commit_q;
  assign shadow = shadow_q;
  assign toggle = toggle_q;

endmodule
