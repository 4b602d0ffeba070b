// ---------------------------------------------------------------
// estimator_tap.sv  Accumulator of one tap over a pass
// ---------------------------------------------------------------

module estimator_tap
  import estimator_pkg::*;
#(
  parameter int TAP = 0
) (
  input  logic                              lane_clk,
  input  logic [LANES*PRODUCT_WIDTH-1:0]    products,
  input  logic                              next_valid,
  input  logic [3:0]                        next_read,
  output logic [VALUE_WIDTH-1:0]            tap_value
);

  localparam int         PORTS      = tap_port_count(TAP);
  localparam tap_reads_t HIT_READS  = tap_reads(TAP);
  localparam tap_ports_t LANE_PORTS = tap_ports(TAP);

  logic [LANES-1:0]                        lane_hit;
  logic                                    first;
  logic [LANES-1:0]                        ported;
  logic [PORTS-1:0][LANES-1:0]             port_hits;
  logic [PORTS-1:0][PRODUCT_WIDTH-1:0]     port_value;
  logic [PORTS+1:0][SUM_WIDTH-1:0]         rows;
  logic [SUM_WIDTH-1:0]                    row_sum;
  logic [SUM_WIDTH-1:0]                    row_carry;
  logic [SUM_WIDTH-1:0]                    sum_q;
  logic [SUM_WIDTH-1:0]                    carry_q;
  logic [SUM_WIDTH-1:0]                    total;

  // Lanes feeding this tap, decoded a cycle ahead
  logic [LANES-1:0] lane_hit_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit_next[lane] = next_valid & HIT_READS[lane][next_read];
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_hit <= lane_hit_next;
    first    <= next_valid && next_read == 4'd0;
  end

  // Adder ports
  always_comb begin
    ported     = '0;
    port_hits  = '0;
    port_value = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(LANE_PORTS[lane]) == port) begin
          ported[lane]          = 1'b1;
          port_hits[port][lane] = lane_hit[lane];
          port_value[port]      = port_value[port] | (products[PRODUCT_WIDTH*lane +: PRODUCT_WIDTH] & {PRODUCT_WIDTH{lane_hit[lane]}});
        end
      end
    end
  end

  // Accumulate in carry-save form, so that no carry chain closes the loop
  always_comb begin
    rows[0] = first ? '0 : sum_q;
    rows[1] = first ? '0 : carry_q;
    for (int port = 0; port < PORTS; port++) begin
      rows[port+2] = SUM_WIDTH'($signed(port_value[port]));
    end
  end

  carry_save_tree #(
    .ROWS  (PORTS + 2),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge lane_clk) begin
    sum_q   <= row_sum;
    carry_q <= row_carry;
  end

  // Final add in two registered halves, then clip, registered beside the
  // accumulator so that the wires to the tap registers start from a flop.
  // The first stage adds the low and high halves of sum and carry apart,
  // the second adds the low half's carry into the high half. The sums count
  // units of 2^8, so h = clip16(sum >>> 6).
  localparam int CLIP_MSB  = SUM_SHIFT + VALUE_WIDTH - 1;
  localparam int LOW_WIDTH = SUM_WIDTH / 2;

  logic [LOW_WIDTH:0]             low_q;
  logic [SUM_WIDTH-LOW_WIDTH-1:0] high_q;

  always_ff @(posedge lane_clk) begin
    low_q  <= (LOW_WIDTH+1)'(sum_q[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(carry_q[LOW_WIDTH-1:0]);
    high_q <= sum_q[SUM_WIDTH-1:LOW_WIDTH] + carry_q[SUM_WIDTH-1:LOW_WIDTH];
  end

  assign total = {high_q + (SUM_WIDTH-LOW_WIDTH)'(low_q[LOW_WIDTH]), low_q[LOW_WIDTH-1:0]};

  always_ff @(posedge lane_clk) begin
    if (total[SUM_WIDTH-1:CLIP_MSB] == '0 || total[SUM_WIDTH-1:CLIP_MSB] == '1) begin
      tap_value <= total[CLIP_MSB:SUM_SHIFT];
    end else if (total[SUM_WIDTH-1]) begin
      tap_value <= 16'h8000;
    end else begin
      tap_value <= 16'h7FFF;
    end
  end

  // Every feeding lane has a port, and a port carries one product a read.
  // The hits are checked as they are loaded, since lane_hit has no reset
  // and holds its power-up value until the first lane clock edge.
  always_ff @(posedge lane_clk) begin
    assert ((lane_hit_next & ~ported) == '0);
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_check
    logic [LANES-1:0] port_hits_next;

    always_comb begin
      port_hits_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(LANE_PORTS[lane]) == port) begin
          port_hits_next[lane] = lane_hit_next[lane];
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      assert ((port_hits_next & (port_hits_next - 1'b1)) == '0);
    end
  end

endmodule
