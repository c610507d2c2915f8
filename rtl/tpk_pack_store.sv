// Packer vertex store: codes of a leaf in four single-port macros. Word w
// holds slots 2w and 2w+1 and lives in macro w mod 4, so a code beat fills
// one pair of macros (beat bit 0 picks the pair) and a read of a group of
// four slots uses the same pair. Writes always win the port; the caller
// only asks for a read on a pair that is not written in that cycle.
module tpk_pack_store
  import tpk_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,
  input  logic            code_valid,
  input  code_beat_t      code_beat,
  input  logic            read_valid,
  input  logic [1:0]      read_group,
  input  logic [6:0]      read_leaf,
  output logic [3:0][95:0] capture
);

  logic [1:0] pair_write;

  assign pair_write[0] = code_valid && !code_beat.beat[0];
  assign pair_write[1] = code_valid && code_beat.beat[0];

  // write data per pair
  logic [3:0][95:0] wdata;

  for (genvar pair = 0; pair < 2; pair++) begin : g_wdata
    logic wdata_clk;
    logic [1:0][95:0] wdata_q;

    tpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_write[pair] || rst),
      .test_enable (test_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q[0] <= {code_beat.code[1], code_beat.code[0]};
      wdata_q[1] <= {code_beat.code[3], code_beat.code[2]};
    end

    assign wdata[2*pair] = wdata_q[0];
    assign wdata[2*pair+1] = wdata_q[1];
  end

  // macro pins and read returns
  logic [3:0] ce_q;
  logic [3:0] we_q;
  logic [3:0][7:0] addr_q;
  logic [3:0] access_q;
  logic [3:0] returned_q;
  logic [3:0][127:0] rdata;

  for (genvar m = 0; m < 4; m++) begin : g_store
    logic write_hit;
    logic read_hit;
    logic capture_clk;
    logic [95:0] capture_q;

    assign write_hit = pair_write[m/2];
    assign read_hit = read_valid && (read_group[0] == 1'(m/2)) && !write_hit;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q[m] <= 1'b0;
        access_q[m] <= 1'b0;
        returned_q[m] <= 1'b0;
      end else begin
        ce_q[m] <= write_hit || read_hit;
        access_q[m] <= read_hit;
        returned_q[m] <= access_q[m];
      end
      we_q[m] <= write_hit;
      addr_q[m] <= write_hit ? {code_beat.seq[6:0], code_beat.beat[1]} : {read_leaf, read_group[1]};
    end

    tpk_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ce_q[m]),
      .we    (we_q[m]),
      .addr  (addr_q[m]),
      .wdata ({32'h0, wdata[m]}),
      .rdata (rdata[m])
    );

    // read data goes straight into a flip-flop
    tpk_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (returned_q[m] || rst),
      .test_enable (test_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= rdata[m][95:0];
    end

    assign capture[m] = capture_q;
  end

  always_ff @(posedge clk) begin
    if (!rst && read_valid) begin
      assert (!pair_write[read_group[0]])
        else $error("packer store: read on a pair that is being written");
    end
  end

endmodule
