// Unsigned 24 x 24 multiplier over two cycles for significands: b has its
// leading one implied and is given as its fraction, one cycle ahead of a. The
// radix-4 Booth digits of b are registered, so that a meets only a select and
// an inversion before the thirteen partial products are reduced column by
// column with full and half adders, following Dadda's heights 9, 6, 4, 3 and
// 2. The bits are registered after CUT steps, a carry-propagate adder sums
// the last two rows, and product bits below DROP are left out (their carries
// are kept).
module tpk_dadda24 #(
  parameter int CUT = 3,
  parameter int DROP = 0
) (
  input  logic           clk,
  input  logic [23:0]    a,
  input  logic [22:0]    b_fraction,
  output logic [47:DROP] product
);

  localparam int WIDTH = 24;
  localparam int COLUMNS = 2 * WIDTH;
  localparam int DIGITS = WIDTH / 2;
  localparam int ROW_BITS = WIDTH + 1;

  // Booth digits of b, one cycle ahead. The leading one makes the last
  // digit -2, -1 or 0 and adds a itself as a thirteenth row.
  logic [WIDTH:0] extended;

  assign extended = {1'b1, b_fraction, 1'b0};

  logic [DIGITS-2:0] negative_q;
  logic [DIGITS-1:0] single_q;
  logic [DIGITS-1:0] double_q;

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (digit < DIGITS - 1) begin
        negative_q[digit] <= extended[2*digit+2];
      end
      single_q[digit] <= extended[2*digit+1] ^ extended[2*digit];
      double_q[digit] <= (extended[2*digit+2] && !extended[2*digit+1] && !extended[2*digit])
                      || (!extended[2*digit+2] && extended[2*digit+1] && extended[2*digit]);
    end
  end

  logic [DIGITS-1:0] negative;

  assign negative = {1'b1, negative_q};

  // Partial products. Row j is digit j times a in 25 bits, inverted for a
  // negative digit, whose +1 goes in at the row's lowest column. The sign
  // extensions are folded into a constant in the usual way, as ones beside
  // each row's inverted sign and as n, n, ~n above row 0. The last digit is
  // always negative, so its +1 is a constant one at column 22 and its
  // inverted sign is zero. At column 46 the constant's one and the last
  // row's top bit t go in as ~t there and t at column 47, which adds up to
  // the same and keeps a constant out of the registered bits.
  logic [DIGITS-1:0][ROW_BITS-1:0] rows;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    assign rows[digit] = (({ROW_BITS{single_q[digit]}} & {1'b0, a})
                        | ({ROW_BITS{double_q[digit]}} & {a, 1'b0}))
                       ^ {ROW_BITS{negative[digit]}};
  end

  // Every bit that enters the reduction. The early ones come first, so that
  // the adders of a column take them before the bits that wait for a.
  localparam int ONES_END = DIGITS - 1;
  localparam int SIGN_END = ONES_END + DIGITS - 2;
  localparam int FIRST_SIGN_END = SIGN_END + 3;
  localparam int NEGATIVE_END = FIRST_SIGN_END + DIGITS - 1;
  localparam int TOP_END = NEGATIVE_END + WIDTH;
  localparam int SOURCES = TOP_END + DIGITS * ROW_BITS;

  logic [SOURCES-1:0] sources;

  assign sources = {
    rows,
    a,
    negative_q,
    ~negative_q[0],
    negative_q[0],
    negative_q[0],
    ~negative_q[DIGITS-2:1],
    ~rows[DIGITS-1][ROW_BITS-1],
    {(DIGITS - 2){1'b1}}
  };

  function automatic int source_column(int index);
    if (index == 0) begin
      return 2 * (DIGITS - 1);
    end else if (index < ONES_END) begin
      return ROW_BITS + 1 + 2 * index;
    end else if (index < SIGN_END) begin
      return ROW_BITS + 2 * (index - ONES_END + 1);
    end else if (index < FIRST_SIGN_END) begin
      return ROW_BITS + index - SIGN_END;
    end else if (index < NEGATIVE_END) begin
      return 2 * (index - FIRST_SIGN_END);
    end else if (index < TOP_END) begin
      return WIDTH + index - NEGATIVE_END;
    end else if (index == SOURCES - 1) begin
      return COLUMNS - 1;
    end
    return 2 * ((index - TOP_END) / ROW_BITS) + (index - TOP_END) % ROW_BITS;
  endfunction

  function automatic int start_height(int column);
    int height;
    height = 0;
    for (int index = 0; index < SOURCES; index++) begin
      if (source_column(index) == column) begin
        height++;
      end
    end
    return height;
  endfunction

  function automatic int tallest();
    int height;
    height = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (start_height(column) > height) begin
        height = start_height(column);
      end
    end
    return height;
  endfunction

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
    while (dadda_height(count) < tallest()) begin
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
      height[c] = start_height(c);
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

  // place of each source in the first step's vector
  typedef logic [SOURCES-1:0][9:0] slots_t;

  function automatic slots_t make_slots();
    slots_t slots;
    int used [COLUMNS];
    int column;

    for (int c = 0; c < COLUMNS; c++) begin
      used[c] = 0;
    end
    for (int index = 0; index < SOURCES; index++) begin
      column = source_column(index);
      slots[index] = 10'(int'(OFFSETS[0][column]) + used[column]);
      used[column]++;
    end
    return slots;
  endfunction

  localparam slots_t SLOTS = make_slots();

  // bits in one step
  function automatic int total(int step);
    return int'(OFFSETS[step][COLUMNS-1]) + int'(HEIGHTS[step][COLUMNS-1]);
  endfunction

  for (genvar step = 0; step <= STEPS; step++) begin : g_step
    logic [total(step)-1:0] bits;

    if (step == 0) begin : g_products
      for (genvar index = 0; index < SOURCES; index++) begin : g_source
        assign bits[int'(SLOTS[index])] = sources[index];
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
