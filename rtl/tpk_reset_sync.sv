// Reset synchronizer: both edges of the pin are taken through two flops,
// because the kit's scan flops have no asynchronous reset
module tpk_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_pin;
    stage2_q <= stage1_q;
  end

  assign rst = !stage2_q;

endmodule
