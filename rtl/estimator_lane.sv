// ---------------------------------------------------------------
// estimator_lane.sv  One coefficient lane of the estimator
// ---------------------------------------------------------------

module estimator_lane
  import estimator_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        lane_clk,
  input  logic [1:0][VALUE_WIDTH-1:0] coefficients,
  input  logic [TAPS*VALUE_WIDTH-1:0] pass_operands,
  input  logic [3:0]                  next_read,
  output logic [PRODUCT_WIDTH-1:0]    product
);

  localparam lane_schedule_t SCHEDULE = lane_schedule(LANE);

  logic [1:0][VALUE_WIDTH-1:0] coefficients_q;
  logic [VALUE_WIDTH-1:0]   operand_q;
  logic [VALUE_WIDTH-1:0]   operand_next;
  logic [TAPS-1:0]          operand_select;
  logic [TAPS-1:0]          operand_select_next;
  logic                     high_half;
  logic                     multiply_high;

  // Operand select, decoded a cycle ahead
  always_comb begin
    operand_select_next = '0;
    for (int position = 0; position < PASS_READS; position++) begin
      if (SCHEDULE[position].valid && next_read == 4'(position)) begin
        operand_select_next[SCHEDULE[position].operand] = 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_select <= operand_select_next;
  end

  // Every lane keeps its own half select. The selects of all lanes are
  // equal, and synthesis would otherwise merge them into one flop whose
  // net reaches the coefficient multiplexers of every lane.
  (* keep *)
  always_ff @(posedge lane_clk) begin
    high_half <= next_read[0];
  end

  always_comb begin
    operand_next = '0;
    for (int index = 0; index < TAPS; index++) begin
      operand_next = operand_next | (pass_operands[VALUE_WIDTH*index +: VALUE_WIDTH] & {VALUE_WIDTH{operand_select[index]}});
    end
  end

  // Both slots of a word are taken with its one read, because the Gram
  // port may read in the cycle that follows
  always_ff @(posedge lane_clk) begin
    if (!high_half) begin
      coefficients_q <= coefficients;
    end
  end

  // Lane registers
  always_ff @(posedge lane_clk) begin
    operand_q <= operand_next;
  end

  (* keep *)
  always_ff @(posedge lane_clk) begin
    multiply_high <= high_half;
  end

  trunc_mult u_mult (
    .clk         (lane_clk),
    .coefficient (coefficients_q[multiply_high]),
    .operand     (operand_q),
    .product     (product)
  );

endmodule
