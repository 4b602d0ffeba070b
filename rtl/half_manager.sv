// ---------------------------------------------------------------
// half_manager.sv  Sample half states and per-half burst records
// ---------------------------------------------------------------

module half_manager
  import crabeater_pkg::*;
(
  input  logic                             clk,
  /* verilator lint_off SYNCASYNCNET */
  // reset_n also disables the assertions, a synchronous use to Verilator
  input  logic                             reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                             scan_en,
  input  logic                             fill_start,
  input  logic                             fill_done,
  input  logic                             fill_abort,
  input  logic [4:0]                       fill_carrier,
  input  logic [2:0]                       fill_timeslot,
  input  logic                             fill_pair,
  input  logic [15:0]                      count_bursts_in,
  output logic                             fill_half,
  output logic                             fill_free,
  input  logic                             stage_b_begin,
  input  logic                             stage_b_end,
  input  logic [3:0]                       result_delay1,
  input  logic [3:0]                       result_delay2,
  input  logic signed [RESIDUAL_WIDTH-1:0] result_residual1,
  input  logic signed [RESIDUAL_WIDTH-1:0] result_residual2,
  input  logic signed [RESIDUAL_WIDTH:0]   result_total,
  input  logic [3:0]                       result_winner,
  input  logic                             result_fallback,
  output logic                             stage_b_ready,
  output logic                             stage_b_half,
  output logic                             stage_b_sample_half,
  output logic                             stage_b_pair,
  output logic                             det_valid,
  output logic                             det_half,
  output logic                             det_sample_half,
  output burst_record_t                    det_record,
  input  logic                             det_take,
  input  logic                             det_release,
  output logic [1:0]                       status_half_busy
);

  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_READY,
    HALF_ESTIMATING,
    HALF_ESTIMATED,
    HALF_DETECTING
  } half_state_t;

  half_state_t   half_state [2];
  logic          stage_b_half_samples;
  logic          detect_advance;
  logic          detect_half;
  logic          detect_half_record;
  logic          detect_half_samples;
  logic          detect_half_taps;
  burst_record_t record [2];

  // Half states
  // Bursts enter, leave stage B and leave detection in arrival order, so
  // each of the three pointers simply alternates between the halves.
  for (genvar half = 0; half < 2; half++) begin : g_state
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        half_state[half] <= HALF_FREE;
      end else if (fill_start && fill_half == 1'(half)) begin
        half_state[half] <= HALF_FILLING;
      end else if (fill_abort && fill_half == 1'(half)) begin
        half_state[half] <= HALF_FREE;
      end else if (fill_done && fill_half == 1'(half)) begin
        half_state[half] <= HALF_READY;
      end else if (stage_b_begin && stage_b_half == 1'(half)) begin
        half_state[half] <= HALF_ESTIMATING;
      end else if (stage_b_end && stage_b_half == 1'(half)) begin
        half_state[half] <= HALF_ESTIMATED;
      end else if (det_take && det_valid && detect_half == 1'(half)) begin
        half_state[half] <= HALF_DETECTING;
      end else if (det_release && half_state[half] == HALF_DETECTING && detect_half == 1'(half)) begin
        half_state[half] <= HALF_FREE;
      end
    end

    assign status_half_busy[half] = half_state[half] != HALF_FREE;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_half <= 1'b0;
    end else if (fill_done) begin
      fill_half <= ~fill_half;
    end
  end

  // Stage B half and its copy for the sample column
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_b_half <= 1'b0;
    end else if (stage_b_end) begin
      stage_b_half <= ~stage_b_half;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_b_half_samples <= 1'b0;
    end else if (stage_b_end) begin
      stage_b_half_samples <= ~stage_b_half_samples;
    end
  end

  assign stage_b_sample_half = stage_b_half_samples;

  // Detection half and its copies
  // The half select reaches the sample column, the record multiplexer and
  // the tap register, which lie far apart. Each reader has its own copy,
  // placed beside it. The keep attribute on every one of these blocks stops
  // synthesis from merging the copies back into a single flop.
  assign detect_advance = det_release && half_state[detect_half] == HALF_DETECTING;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detect_half <= 1'b0;
    end else if (detect_advance) begin
      detect_half <= ~detect_half;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detect_half_record <= 1'b0;
    end else if (detect_advance) begin
      detect_half_record <= ~detect_half_record;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detect_half_samples <= 1'b0;
    end else if (detect_advance) begin
      detect_half_samples <= ~detect_half_samples;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detect_half_taps <= 1'b0;
    end else if (detect_advance) begin
      detect_half_taps <= ~detect_half_taps;
    end
  end

  assign fill_free       = half_state[fill_half] == HALF_FREE;
  assign stage_b_ready   = half_state[stage_b_half] == HALF_READY;
  assign stage_b_pair    = record[stage_b_half].pair;
  assign det_valid       = half_state[detect_half] == HALF_ESTIMATED;
  assign det_half        = detect_half_taps;
  assign det_sample_half = detect_half_samples;
  assign det_record      = record[detect_half_record];

  // Burst records
  // The sequence number is taken with the tags, because no other burst can
  // complete while this one fills.
  for (genvar half = 0; half < 2; half++) begin : g_record
    logic                             tag_clk;
    logic                             result_clk;
    logic [4:0]                       carrier;
    logic [2:0]                       timeslot;
    logic                             pair;
    logic [15:0]                      sequence_number;
    logic [3:0]                       delay1;
    logic [3:0]                       delay2;
    logic signed [RESIDUAL_WIDTH-1:0] residual1;
    logic signed [RESIDUAL_WIDTH-1:0] residual2;
    logic signed [RESIDUAL_WIDTH:0]   residual_total;
    logic [3:0]                       winner;
    logic                             fallback;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (fill_start && fill_half == 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (stage_b_end && stage_b_half == 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge tag_clk) begin
      carrier         <= fill_carrier;
      timeslot        <= fill_timeslot;
      pair            <= fill_pair;
      sequence_number <= count_bursts_in;
    end

    always_ff @(posedge result_clk) begin
      delay1         <= result_delay1;
      delay2         <= result_delay2;
      residual1      <= result_residual1;
      residual2      <= result_residual2;
      residual_total <= result_total;
      winner         <= result_winner;
      fallback       <= result_fallback;
    end

    assign record[half] = '{
      carrier:         carrier,
      timeslot:        timeslot,
      pair:            pair,
      sequence_number: sequence_number,
      delay1:          delay1,
      delay2:          delay2,
      residual1:       residual1,
      residual2:       residual2,
      residual_total:  residual_total,
      winner:          winner,
      fallback:        fallback
    };
  end

  // Handshake checks
  assert property (@(posedge clk) disable iff (!reset_n) !det_take || det_valid);
  assert property (@(posedge clk) disable iff (!reset_n)
                   !det_release || half_state[detect_half] == HALF_DETECTING);
  assert property (@(posedge clk) disable iff (!reset_n) !stage_b_begin || stage_b_ready);

  // Copy checks
  assert property (@(posedge clk) disable iff (!reset_n) stage_b_half_samples == stage_b_half);
  assert property (@(posedge clk) disable iff (!reset_n)
                   detect_half_record == detect_half && detect_half_samples == detect_half
                   && detect_half_taps == detect_half);

endmodule
