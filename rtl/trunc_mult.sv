// ---------------------------------------------------------------
// trunc_mult.sv  Truncated 16x16 coefficient multiplier, three stages
// ---------------------------------------------------------------

module trunc_mult (
  input  logic        clk,
  input  logic [15:0] coefficient,
  input  logic [15:0] operand,
  output logic [23:0] product
);

  // Every kept bit product weighs at least 2^8, so the low byte of the
  // truncated product is always zero and is not formed. The constant holds
  // the Baugh-Wooley sign corrections (2^16 + 2^31) and the 2048 that stands
  // for the dropped digit products, all divided by 2^8.
  localparam logic [23:0] CORRECTION = 24'h80_0108;

  // The top column holds no bit product, so the 2^31 correction would pass
  // the Dadda stages alone and its register would hold a constant 1, which
  // synthesis removes. It is added in the final high-half sum instead.
  localparam logic [23:0] FINAL_CORRECTION = 24'h80_0000;
  localparam logic [23:0] TREE_CORRECTION  = CORRECTION - FINAL_CORRECTION;

  localparam int WIDTH  = 24;
  localparam int HEIGHT = 16;
  localparam int STAGES = 6;

  // Dadda column heights after each stage
  localparam int TARGETS [STAGES] = '{13, 9, 6, 4, 3, 2};

  // ---------------------------------------------------------------
  // Column bookkeeping
  // ---------------------------------------------------------------

  // Bit product of coefficient bit i and operand bit j, digit pairs p + q >= 2
  function automatic bit kept(input int i, input int j);
    return i / 4 + j / 4 >= 2;
  endfunction

  function automatic int initial_height(input int column);
    int count;
    count = int'(TREE_CORRECTION[column]);
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        if (kept(i, j) && i + j - 8 == column) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Position of a bit product in its column, after the constant bit
  function automatic int initial_position(input int i, input int j);
    int count;
    count = int'(TREE_CORRECTION[i + j - 8]);
    for (int jj = 0; jj < 16; jj++) begin
      for (int ii = 0; ii < 16; ii++) begin
        if (kept(ii, jj) && ii + jj == i + j && (jj < j || (jj == j && ii < i))) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Height (0), full adders (1) and half adders (2) of a column in a stage.
  // Carries of column c land in column c + 1 of the next stage.
  function automatic int reduction(input int stage, input int column, input int kind);
    int heights [WIDTH];
    int next [WIDTH];
    int carry_in;
    int excess;
    int fulls;
    int halves;
    for (int c = 0; c < WIDTH; c++) begin
      heights[c] = initial_height(c);
    end
    for (int s = 0; s <= stage; s++) begin
      carry_in = 0;
      for (int c = 0; c < WIDTH; c++) begin
        excess = s < STAGES ? heights[c] + carry_in - TARGETS[s] : 0;
        fulls  = excess > 0 ? excess / 2 : 0;
        halves = excess > 0 ? excess % 2 : 0;
        if (s == stage && c == column) begin
          return kind == 0 ? heights[c] : (kind == 1 ? fulls : halves);
        end
        next[c]  = heights[c] - 2 * fulls - halves + carry_in;
        carry_in = fulls + halves;
      end
      heights = next;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // Stages 1 and 2: bit products and Dadda reduction
  // ---------------------------------------------------------------

  logic [HEIGHT-1:0] product_bits [WIDTH];
  logic [WIDTH-1:0]  row_sum;
  logic [WIDTH-1:0]  row_carry;

  for (genvar column = 0; column < WIDTH; column++) begin : g_constant
    if (TREE_CORRECTION[column]) begin : g_one
      assign product_bits[column][0] = 1'b1;
    end
    for (genvar unused = initial_height(column); unused < HEIGHT; unused++) begin : g_unused
      assign product_bits[column][unused] = 1'b0;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_operand_bit
    for (genvar i = 0; i < 16; i++) begin : g_coefficient_bit
      if (kept(i, j)) begin : g_kept
        assign product_bits[i+j-8][initial_position(i, j)] = (coefficient[i] & operand[j]) ^ ((i == 15) != (j == 15));
      end
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [HEIGHT-1:0] column_bits [WIDTH];
    logic [HEIGHT-1:0] next_bits [WIDTH];

    // The last Dadda stage starts from registers, at most three bits a
    // column, so that stage 1 ends one full-adder level earlier
    if (stage == 0) begin : g_first
      assign column_bits = product_bits;
    end else if (stage == STAGES - 1) begin : g_registered
      localparam int HELD = TARGETS[STAGES-2];

      logic [HELD-1:0] column_q [WIDTH];

      for (genvar column = 0; column < WIDTH; column++) begin : g_held
        always_ff @(posedge clk) begin
          column_q[column] <= g_stage[stage-1].next_bits[column][HELD-1:0];
        end

        assign column_bits[column] = HEIGHT'(column_q[column]);
      end
    end else begin : g_later
      assign column_bits = g_stage[stage-1].next_bits;
    end

    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int COUNT  = reduction(stage, column, 0);
      localparam int FULLS  = reduction(stage, column, 1);
      localparam int HALVES = reduction(stage, column, 2);
      localparam int NEXT   = reduction(stage + 1, column, 0);

      // Sums and passed bits come first in the next stage, then the carries
      // of the column below

      for (genvar adder = 0; adder < FULLS; adder++) begin : g_full
        logic [2:0] inputs;
        assign inputs = column_bits[column][3*adder +: 3];
        assign next_bits[column][adder] = ^inputs;
        if (column < WIDTH - 1) begin : g_carry
          localparam int SLOT = reduction(stage, column + 1, 0) - 2 * reduction(stage, column + 1, 1)
                                - reduction(stage, column + 1, 2) + adder;
          assign next_bits[column+1][SLOT] = (inputs[0] & inputs[1]) | (inputs[0] & inputs[2]) | (inputs[1] & inputs[2]);
        end
      end

      for (genvar adder = 0; adder < HALVES; adder++) begin : g_half
        logic [1:0] inputs;
        assign inputs = column_bits[column][3*FULLS+2*adder +: 2];
        assign next_bits[column][FULLS+adder] = ^inputs;
        if (column < WIDTH - 1) begin : g_carry
          localparam int SLOT = reduction(stage, column + 1, 0) - 2 * reduction(stage, column + 1, 1)
                                - reduction(stage, column + 1, 2) + FULLS + adder;
          assign next_bits[column+1][SLOT] = &inputs;
        end
      end

      for (genvar rest = 0; rest < COUNT - 3 * FULLS - 2 * HALVES; rest++) begin : g_pass
        assign next_bits[column][FULLS+HALVES+rest] = column_bits[column][3*FULLS+2*HALVES+rest];
      end

      for (genvar unused = NEXT; unused < HEIGHT; unused++) begin : g_unused
        assign next_bits[column][unused] = 1'b0;
      end
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_rows
    assign row_sum[column]   = g_stage[STAGES-1].next_bits[column][0];
    assign row_carry[column] = g_stage[STAGES-1].next_bits[column][1];
  end

  // ---------------------------------------------------------------
  // Stages 2 and 3: carry-propagate add
  // ---------------------------------------------------------------

  // The low and high halves of sum and carry are added apart in stage 2,
  // and the low half's carry goes into the high half in stage 3.
  localparam int LOW_WIDTH = WIDTH / 2;

  logic [LOW_WIDTH:0]         low_q;
  logic [WIDTH-LOW_WIDTH-1:0] high_q;

  always_ff @(posedge clk) begin
    low_q  <= (LOW_WIDTH+1)'(row_sum[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(row_carry[LOW_WIDTH-1:0]);
    high_q <= row_sum[WIDTH-1:LOW_WIDTH] + row_carry[WIDTH-1:LOW_WIDTH] + FINAL_CORRECTION[WIDTH-1:LOW_WIDTH];
  end

  always_ff @(posedge clk) begin
    product <= {high_q + (WIDTH-LOW_WIDTH)'(low_q[LOW_WIDTH]), low_q[LOW_WIDTH-1:0]};
  end

endmodule
