// ---------------------------------------------------------------
// square_bank.sv  Four squarers shared by lag energies and residuals
// ---------------------------------------------------------------

module square_bank (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               energy_valid,
  input  logic [12:0]        energy_value [4],
  input  logic               residual_valid,
  input  logic [17:0]        residual_value [4],
  output logic [34:0]        square [4]
);

  // Operands arrive folded, the sign in the top bit and the value xor the
  // sign below it, so the squarer needs no carry: with m = x xor s,
  // x^2 = m^2 + s (2m + 1). m^2 is formed from its symmetric partial
  // products, row i holding m_i at bit 2i and m_i m_j at bit i + j + 1 for
  // every j above i.
  function automatic logic [17:0][34:0] square_rows(input logic [17:0] folded);
    logic [16:0] magnitude;
    magnitude = folded[16:0];
    for (int i = 0; i < 17; i++) begin
      square_rows[i] = '0;
      if (magnitude[i]) begin
        square_rows[i] = ((35'(magnitude) >> (i + 1)) << (2 * i + 2)) | (35'd1 << (2 * i));
      end
    end
    square_rows[17] = folded[17] ? {17'd0, magnitude, 1'b1} : '0;
  endfunction

  // The rows are reduced to a sum and carry pair in the first stage and
  // added in the second, so a square is ready two cycles after its operand.
  logic pair_valid;
  logic pair_clk;
  logic square_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= energy_valid || residual_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (energy_valid || residual_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  // Each source holds zero in the cycles in which it has no value, so an
  // OR takes the place of a select whose line would fan out to every bit.
  for (genvar index = 0; index < 4; index++) begin : g_square
    logic [17:0]       operand;
    logic [17:0][34:0] rows;
    logic [34:0]       row_sum;
    logic [34:0]       row_carry;
    logic [34:0]       sum_q;
    logic [34:0]       carry_q;

    assign operand = {energy_value[index][12], 5'd0, energy_value[index][11:0]} | residual_value[index];
    assign rows    = square_rows(operand);

    assert property (@(posedge clk) disable iff (!reset_n) energy_valid || energy_value[index] == '0);
    assert property (@(posedge clk) disable iff (!reset_n) residual_valid || residual_value[index] == '0);

    carry_save_tree #(
      .ROWS  (18),
      .WIDTH (35)
    ) u_tree (
      .rows  (rows),
      .sum   (row_sum),
      .carry (row_carry)
    );

    always_ff @(posedge pair_clk) begin
      sum_q   <= row_sum;
      carry_q <= row_carry;
    end

    always_ff @(posedge square_clk) begin
      square[index] <= sum_q + carry_q;
    end
  end

  // Lag energies and residuals never share a cycle
  assert property (@(posedge clk) disable iff (!reset_n) !(energy_valid && residual_valid));

endmodule
