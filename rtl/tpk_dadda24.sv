// Unsigned 24 x 24 multiplier over two cycles. The partial products are
// reduced column by column with full and half adders, following Dadda's
// heights 19, 13, 9, 6, 4, 3 and 2, and a carry-propagate adder sums the last
// two rows. The bits are registered after CUT steps, and product bits below
// DROP are left out of the result (their carries are kept).
module tpk_dadda24 #(
  parameter int CUT = 5,
  parameter int DROP = 0
) (
  input  logic             clk,
  input  logic [23:0]      a,
  input  logic [23:0]      b,
  output logic [47:DROP]   product
);

  localparam int WIDTH = 24;
  localparam int COLUMNS = 2 * WIDTH;

  // Dadda height sequence
  function automatic int dadda_height(int index);
    int height;
    height = 2;
    for (int i = 0; i < index; i++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int step_count();
    int count;
    count = 0;
    while (dadda_height(count) < WIDTH) begin
      count++;
    end
    return count;
  endfunction

  localparam int STEPS = step_count();

  // Reduction plan, one entry per step and column. Step 0 holds the partial
  // products and step STEPS the last two rows. Each entry gives the column's
  // height, its full and half adders, and its first bit in the step's vector.
  typedef logic [STEPS:0][COLUMNS-1:0][9:0] plan_t;

  localparam int HEIGHT_ITEM = 0;
  localparam int FULL_ITEM = 1;
  localparam int HALF_ITEM = 2;
  localparam int OFFSET_ITEM = 3;

  function automatic plan_t make_plan(int item);
    plan_t table_out;
    int height [COLUMNS];
    int next [COLUMNS];
    int full;
    int half;
    int carries;
    int excess;
    int first;

    for (int c = 0; c < COLUMNS; c++) begin
      height[c] = (c < WIDTH) ? c + 1 : COLUMNS - 1 - c;
    end

    table_out = '0;
    for (int s = 0; s <= STEPS; s++) begin
      carries = 0;
      first = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        excess = (s < STEPS) ? height[c] + carries - dadda_height(STEPS - 1 - s) : 0;
        full = (excess > 0) ? excess / 2 : 0;
        half = (excess > 0) ? excess % 2 : 0;
        next[c] = height[c] - 2 * full - half + carries;
        carries = full + half;
        case (item)
          HEIGHT_ITEM: table_out[s][c] = 10'(height[c]);
          FULL_ITEM: table_out[s][c] = 10'(full);
          HALF_ITEM: table_out[s][c] = 10'(half);
          default: table_out[s][c] = 10'(first);
        endcase
        first += height[c];
      end
      height = next;
    end
    return table_out;
  endfunction

  localparam plan_t HEIGHTS = make_plan(HEIGHT_ITEM);
  localparam plan_t FULLS = make_plan(FULL_ITEM);
  localparam plan_t HALVES = make_plan(HALF_ITEM);
  localparam plan_t OFFSETS = make_plan(OFFSET_ITEM);

  // bits in one step
  function automatic int total(int step);
    return int'(OFFSETS[step][COLUMNS-1]) + int'(HEIGHTS[step][COLUMNS-1]);
  endfunction

  for (genvar step = 0; step <= STEPS; step++) begin : g_step
    logic [total(step)-1:0] bits;

    if (step == 0) begin : g_products
      for (genvar column = 0; column < COLUMNS - 1; column++) begin : g_column
        localparam int FIRST = (column < WIDTH) ? 0 : column - WIDTH + 1;
        localparam int BASE = int'(OFFSETS[0][column]);

        for (genvar i = FIRST; i < WIDTH && i <= column; i++) begin : g_bit
          assign bits[BASE + i - FIRST] = a[i] & b[column - i];
        end
      end
    end else begin : g_reduce
      logic [total(step)-1:0] reduced;

      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int HEIGHT = int'(HEIGHTS[step - 1][column]);
        localparam int FULL = int'(FULLS[step - 1][column]);
        localparam int HALF = int'(HALVES[step - 1][column]);
        localparam int BASE = int'(OFFSETS[step - 1][column]);
        localparam int OUT = int'(OFFSETS[step][column]);
        localparam int CARRY_AT = OUT + HEIGHT - 2 * FULL - HALF;

        // sums stay in the column
        for (genvar k = 0; k < FULL; k++) begin : g_full_sum
          assign reduced[OUT + k] = ^g_step[step - 1].bits[BASE + 3 * k +: 3];
        end

        if (HALF != 0) begin : g_half_sum
          assign reduced[OUT + FULL] = ^g_step[step - 1].bits[BASE + 3 * FULL +: 2];
        end

        // untouched bits move down
        for (genvar k = 3 * FULL + 2 * HALF; k < HEIGHT; k++) begin : g_pass
          assign reduced[OUT + k - 2 * FULL - HALF] = g_step[step - 1].bits[BASE + k];
        end

        // carries from the column below
        if (column > 0) begin : g_carry
          localparam int LOWER_FULL = int'(FULLS[step - 1][column - 1]);
          localparam int LOWER_HALF = int'(HALVES[step - 1][column - 1]);
          localparam int LOWER_BASE = int'(OFFSETS[step - 1][column - 1]);

          for (genvar k = 0; k < LOWER_FULL; k++) begin : g_full_carry
            logic [2:0] inputs;
            assign inputs = g_step[step - 1].bits[LOWER_BASE + 3 * k +: 3];
            assign reduced[CARRY_AT + k] = (inputs[0] && inputs[1]) || (inputs[0] && inputs[2]) || (inputs[1] && inputs[2]);
          end

          if (LOWER_HALF != 0) begin : g_half_carry
            assign reduced[CARRY_AT + LOWER_FULL] = &g_step[step - 1].bits[LOWER_BASE + 3 * LOWER_FULL +: 2];
          end
        end
      end

      if (step == CUT) begin : g_register
        logic [total(step)-1:0] bits_q;

        always_ff @(posedge clk) begin
          bits_q <= reduced;
        end

        assign bits = bits_q;
      end else begin : g_wire
        assign bits = reduced;
      end
    end
  end

  // carry-propagate adder on the last two rows
  logic [COLUMNS-1:0] row0;
  logic [COLUMNS-1:0] row1;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    localparam int HEIGHT = int'(HEIGHTS[STEPS][column]);
    localparam int BASE = int'(OFFSETS[STEPS][column]);

    if (HEIGHT > 0) begin : g_row0
      assign row0[column] = g_step[STEPS].bits[BASE];
    end else begin : g_row0_empty
      assign row0[column] = 1'b0;
    end

    if (HEIGHT > 1) begin : g_row1
      assign row1[column] = g_step[STEPS].bits[BASE + 1];
    end else begin : g_row1_empty
      assign row1[column] = 1'b0;
    end
  end

  assign product = (48 - DROP)'((row0 + row1) >> DROP);

endmodule
