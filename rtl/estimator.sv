// ---------------------------------------------------------------
// estimator.sv  Joint least-squares tap estimator and Gram banks
// ---------------------------------------------------------------

module estimator
  import estimator_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          est_start,
  input  logic [5:0]    est_entry,
  input  logic [639:0]  est_operands,
  output logic          est_done,
  output logic [639:0]  est_taps,
  input  logic          gram_req,
  input  logic          gram_write,
  input  logic [1:0]    gram_bank,
  input  logic [7:0]    gram_addr,
  input  logic [63:0]   gram_wdata,
  output logic          gram_ack,
  output logic [63:0]   gram_rdata,
  output logic          status_busy
);

  localparam int GRAM_LAST_ENTRY = 61;

  // ---------------------------------------------------------------
  // Candidate control
  // ---------------------------------------------------------------

  logic       busy;
  logic [6:0] step;
  logic       estimator_read;
  logic [1:0] read_word;
  logic [5:0] read_entry;
  logic [5:0] lane_next;
  logic [3:0] sum_next;
  logic       sum_next_valid;
  logic [3:0] taps_load;
  logic [5:0] entry_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy     <= 1'b0;
      step     <= '0;
      est_done <= 1'b0;
    end else begin
      est_done <= busy && step == 7'(LAST_STEP);
      if (est_start) begin
        busy <= 1'b1;
        step <= 7'd1;
      end else if (busy) begin
        step <= step + 7'd1;
        if (step == 7'(LAST_STEP)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign status_busy = busy;

  // Gram reads, the first in the est_start cycle. A word serves two reads
  // of the schedule, so it is read in every second cycle only.
  assign estimator_read = est_start || (busy && step < 7'(READS) && !step[0]);
  assign read_word      = est_start ? 2'd0 : step[3:2];

  // Reads reaching the lane and sum stages in the next cycle. Their
  // selects are decoded into flops, to keep the decode and its fan-out off
  // the operand and accumulate paths.
  assign lane_next      = 6'(step - 7'(LANE_DELAY - 1));
  assign sum_next       = 4'(step - 7'(SUM_DELAY - 1));
  assign sum_next_valid = busy && step >= 7'(SUM_DELAY - 1) && step < 7'(SUM_DELAY - 1 + READS);

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_taps_load
    assign taps_load[pass] = busy && step == 7'(pass * PASS_READS + PASS_READS - 1 + OUTPUT_DELAY);
  end

  // Entry of the candidate. The operands are not copied, because the
  // front end holds est_operands from est_start until est_done.
  always_ff @(posedge clk) begin
    if (est_start) begin
      entry_q <= est_entry;
    end
  end

  assign read_entry = est_start ? est_entry : entry_q;

  // ---------------------------------------------------------------
  // Gram access port
  // ---------------------------------------------------------------

  logic [2:0]  gram_stage;
  logic        gram_accept;
  logic [1:0]  gram_bank_q;

  // The port waits while the estimator issues reads. Stage 4 is the
  // acknowledge cycle, in which the request is still high, so it blocks a
  // new accept.
  assign gram_accept = gram_req && gram_stage == 3'd0 && !estimator_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gram_stage  <= 3'd0;
      gram_ack    <= 1'b0;
      gram_bank_q <= 2'd0;
    end else begin
      gram_ack <= gram_stage == 3'd3;
      if (gram_accept) begin
        gram_stage  <= 3'd1;
        gram_bank_q <= gram_bank;
      end else if (gram_stage == 3'd4) begin
        gram_stage <= 3'd0;
      end else if (gram_stage != 3'd0) begin
        gram_stage <= gram_stage + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Gram bank requests
  // ---------------------------------------------------------------

  logic [3:0]  bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [1:0][63:0] bank_write_data;

  // The enables are cleared by the synchronized core reset at a clock edge,
  // never asynchronously, so that the macros' control pins change only at
  // clk edges and a core reset keeps the Gram tables.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= 4'd0;
      bank_write  <= 1'b0;
    end else if (estimator_read) begin
      bank_enable <= 4'b1111;
      bank_write  <= 1'b0;
    end else if (gram_accept) begin
      bank_enable <= 4'b0001 << gram_bank;
      bank_write  <= gram_write;
    end else begin
      bank_enable <= 4'd0;
      bank_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= estimator_read ? {read_entry, read_word} : gram_addr;
  end

  // In zero-delay simulation the enables change at a rising clk edge, when
  // clk is high. A change while clk is low came from no clock edge. The
  // block also runs once at time 0, before any edge.
  always @(bank_enable or bank_write) begin
    assert ($time == 0 || clk);
  end

  // Write data, one register for each channel of the Gram column. Banks 0
  // and 2 face each other across one channel, banks 1 and 3 across the
  // other, and each register sits in its channel, so that no write-data
  // net crosses a bank.
  for (genvar channel = 0; channel < 2; channel++) begin : g_write_data
    logic write_data_clk;

    clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (gram_accept && gram_write && gram_bank[0] == 1'(channel)),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      bank_write_data[channel] <= gram_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Gram banks
  // ---------------------------------------------------------------

  logic [63:0] bank_read_data [4];

  sram_256x64 u_gram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_gram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_gram2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 u_gram3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[3])
  );

  // Read data of the port, selected in two steps. Each channel has one
  // register, beside its pair of banks, that takes the addressed bank's
  // read register at stage 3. The port's output selects between the two
  // channel registers; it is steady from stage 4, the acknowledge, until
  // the next access, and the register file takes it with the acknowledge.
  // Only register outputs cross between the channels.
  logic [1:0][63:0] channel_read_data;

  for (genvar channel = 0; channel < 2; channel++) begin : g_read_data
    logic read_data_clk;

    clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      (gram_stage == 3'd3 && gram_bank_q[0] == 1'(channel)),
      .test_enable (scan_en),
      .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
      channel_read_data[channel] <= gram_bank_q[1] ? bank_read_data[channel + 2]
                                                   : bank_read_data[channel];
    end
  end

  assign gram_rdata = channel_read_data[gram_bank_q[0]];

  // ---------------------------------------------------------------
  // Coefficient lanes
  // ---------------------------------------------------------------

  logic                           lane_clk;
  logic [PASSES-1:0]              pass_select;
  logic [TAPS*VALUE_WIDTH-1:0]    pass_operands;
  logic [LANES*PRODUCT_WIDTH-1:0] products;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Operands of the pass, passes in the order antenna 0 I, antenna 0 Q,
  // antenna 1 I, antenna 1 Q
  always_ff @(posedge lane_clk) begin
    pass_select <= PASSES'(1) << lane_next[5:4];
  end

  always_comb begin
    pass_operands = '0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int index = 0; index < TAPS; index++) begin
        pass_operands[VALUE_WIDTH*index +: VALUE_WIDTH] = pass_operands[VALUE_WIDTH*index +: VALUE_WIDTH]
            | (est_operands[32*(TAPS*(pass / 2) + index) + VALUE_WIDTH*(pass % 2) +: VALUE_WIDTH]
               & {VALUE_WIDTH{pass_select[pass]}});
      end
    end
  end

  // Lane l multiplies slot l of a word, then slot l + 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    estimator_lane #(
      .LANE (lane)
    ) u_lane (
      .lane_clk      (lane_clk),
      .coefficients  ({bank_read_data[lane / 4 + 2][VALUE_WIDTH*(lane % 4) +: VALUE_WIDTH],
                       bank_read_data[lane / 4][VALUE_WIDTH*(lane % 4) +: VALUE_WIDTH]}),
      .pass_operands (pass_operands),
      .next_read     (lane_next[3:0]),
      .product       (products[PRODUCT_WIDTH*lane +: PRODUCT_WIDTH])
    );
  end

  // ---------------------------------------------------------------
  // Tap accumulators
  // ---------------------------------------------------------------

  logic [TAPS*VALUE_WIDTH-1:0] clipped;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    estimator_tap #(
      .TAP (tap)
    ) u_tap (
      .lane_clk   (lane_clk),
      .products   (products),
      .next_valid (sum_next_valid),
      .next_read  (sum_next),
      .tap_value  (clipped[VALUE_WIDTH*tap +: VALUE_WIDTH])
    );
  end

  // ---------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    logic                        taps_clk;
    logic [TAPS*VALUE_WIDTH-1:0] taps_q;

    clock_gate u_taps_gate (
      .clk         (clk),
      .enable      (taps_load[pass]),
      .test_enable (scan_en),
      .gated_clk   (taps_clk)
    );

    always_ff @(posedge taps_clk) begin
      taps_q <= clipped;
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_out
      assign est_taps[32*(TAPS*(pass / 2) + tap) + VALUE_WIDTH*(pass % 2) +: VALUE_WIDTH] = taps_q[VALUE_WIDTH*tap +: VALUE_WIDTH];
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // Gram entry in range
  always_ff @(posedge clk) begin
    if (est_start) begin
      assert (est_entry <= 6'(GRAM_LAST_ENTRY));
    end
  end

  // A new candidate waits for est_done
  always_ff @(posedge clk) begin
    if (est_start) begin
      assert (!busy);
    end
  end

  // Lane copies of the half select. They take no reset and are clocked
  // only while busy: high_half is loaded at the first lane clock edge of a
  // candidate and multiply_high one edge later, so each is compared from
  // the cycle after its first load, while the estimator works.
  for (genvar lane = 1; lane < LANES; lane++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (!reset_n)
                     busy && $past(busy)
                     |-> g_lane[lane].u_lane.high_half == g_lane[0].u_lane.high_half);
    assert property (@(posedge clk) disable iff (!reset_n)
                     busy && $past(busy) && $past(busy, 2)
                     |-> g_lane[lane].u_lane.multiply_high == g_lane[0].u_lane.multiply_high);
  end

endmodule
