// ---------------------------------------------------------------
// front_end.sv  Sample buffers, lag search and channel estimation
// ---------------------------------------------------------------

module front_end
  import crabeater_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          smp_valid,
  input  logic          smp_first,
  input  logic          smp_last,
  input  logic [11:0]   smp_ant0_i,
  input  logic [11:0]   smp_ant0_q,
  input  logic [11:0]   smp_ant1_i,
  input  logic [11:0]   smp_ant1_q,
  input  logic [4:0]    smp_carrier,
  input  logic [2:0]    smp_timeslot,
  input  logic          smp_pair,
  input  logic          ctrl_enable,
  input  logic          ctrl_peak_suppress,
  input  logic [25:0]   train_p0_u1,
  input  logic [25:0]   train_p0_u2,
  input  logic [25:0]   train_p1_u1,
  input  logic [25:0]   train_p1_u2,
  output logic [15:0]   count_bursts_in,
  output logic [15:0]   count_dropped,
  output logic [15:0]   count_framing,
  output logic [1:0]    status_half_busy,
  output logic          status_stage_b_busy,
  output logic          est_start,
  output logic [5:0]    est_entry,
  output logic [639:0]  est_operands,
  input  logic          est_done,
  input  logic [639:0]  est_taps,
  output logic          det_valid,
  output logic          det_half,
  output burst_record_t det_record,
  input  logic          det_take,
  input  logic          det_release,
  input  logic          smp_rd,
  input  logic [7:0]    smp_addr,
  output logic [23:0]   smp_data0,
  output logic [23:0]   smp_data1,
  input  logic          tap_req,
  input  logic [7:0]    tap_addr,
  output logic          tap_grant,
  output logic [63:0]   tap_data
);

  // Stage A
  logic        write_valid;
  logic [7:0]  write_address;
  logic [23:0] write_data0;
  logic [23:0] write_data1;
  logic        fill_start;
  logic        fill_done;
  logic        fill_abort;
  logic [4:0]  fill_carrier;
  logic [2:0]  fill_timeslot;
  logic        fill_pair;
  logic        fill_half;
  logic        fill_free;
  logic        stage_b_sample_half;
  logic        det_sample_half;

  // Sample halves
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address [2];
  logic [31:0] buffer_data0;
  logic [31:0] buffer_data1;
  logic [31:0] read_data0 [2];
  logic [31:0] read_data1 [2];
  logic [23:0] stage_b_sample0;
  logic [23:0] stage_b_sample1;
  logic        stage_b_read;
  logic [7:0]  stage_b_address;

  // Stage B control
  logic        stage_b_ready;
  logic        stage_b_half;
  logic        stage_b_pair;
  logic        stage_b_begin;
  logic        stage_b_end;
  logic [25:0] train1;
  logic [25:0] train2;
  logic        pass1_start;
  logic        pass2_start;
  logic [1:0]  pass_rank;
  logic [3:0]  pass_lag1;
  logic [3:0]  pass_lag2;
  logic        correlator_done;
  logic        sorter_clear;
  logic [3:0]  lags [2][3];
  logic        fetch_start;
  logic [1:0]  fetch_rank1;
  logic [1:0]  fetch_rank2;
  logic        fetch_ready;
  logic        residual_start;
  logic [3:0]  residual_candidate;
  logic [3:0]  residual_delay1;
  logic [3:0]  residual_delay2;
  logic        residual_done;
  logic        selector_clear;
  logic        selector_settled;

  // Correlator and sorter
  logic                    correlator_read;
  logic [7:0]              correlator_address;
  logic                    energy_valid;
  logic                    energy_user;
  logic [3:0]              energy_lag;
  logic [ENERGY_WIDTH-1:0] energy;
  logic                    window_request;
  logic [7:0]              window_address;
  logic [63:0]             window_data;
  logic                    window_grant;
  logic                    correlator_square_valid;
  logic [12:0]             correlator_square_value [4];
  logic                    residual_square_valid;
  logic [17:0]             residual_square_value [4];
  logic [34:0]             square [4];

  // Operands, residual and selection
  logic                             operand_request;
  logic [7:0]                       operand_address;
  logic                             operand_grant;
  logic                             residual_read;
  logic [7:0]                       residual_address;
  logic                             taps_request;
  logic [7:0]                       taps_address;
  logic [63:0]                      taps_data;
  logic                             taps_grant;
  logic signed [RESIDUAL_WIDTH-1:0] residual1;
  logic signed [RESIDUAL_WIDTH-1:0] residual2;
  logic                             eligible;
  logic [3:0]                       winner;
  logic                             fallback;
  logic [3:0]                       winner_delay1;
  logic [3:0]                       winner_delay2;
  logic signed [RESIDUAL_WIDTH-1:0] winner_residual1;
  logic signed [RESIDUAL_WIDTH-1:0] winner_residual2;
  logic signed [RESIDUAL_WIDTH:0]   winner_total;

  // Candidate memory
  logic        cand_enable;
  logic        cand_write;
  logic [7:0]  cand_address;
  logic [63:0] cand_write_data;
  logic [63:0] cand_read_data;

  // ---------------------------------------------------------------
  // Stage A and sample halves
  // ---------------------------------------------------------------

  smp_writer u_writer (
    .clk             (clk),
    .reset_n         (reset_n),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_last        (smp_last),
    .smp_ant0_i      (smp_ant0_i),
    .smp_ant0_q      (smp_ant0_q),
    .smp_ant1_i      (smp_ant1_i),
    .smp_ant1_q      (smp_ant1_q),
    .smp_carrier     (smp_carrier),
    .smp_timeslot    (smp_timeslot),
    .smp_pair        (smp_pair),
    .ctrl_enable     (ctrl_enable),
    .fill_free       (fill_free),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data0     (write_data0),
    .write_data1     (write_data1),
    .fill_start      (fill_start),
    .fill_done       (fill_done),
    .fill_abort      (fill_abort),
    .fill_carrier    (fill_carrier),
    .fill_timeslot   (fill_timeslot),
    .fill_pair       (fill_pair),
    .count_bursts_in (count_bursts_in),
    .count_dropped   (count_dropped),
    .count_framing   (count_framing)
  );

  half_manager u_halves (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .fill_start          (fill_start),
    .fill_done           (fill_done),
    .fill_abort          (fill_abort),
    .fill_carrier        (fill_carrier),
    .fill_timeslot       (fill_timeslot),
    .fill_pair           (fill_pair),
    .count_bursts_in     (count_bursts_in),
    .fill_half           (fill_half),
    .fill_free           (fill_free),
    .stage_b_begin       (stage_b_begin),
    .stage_b_end         (stage_b_end),
    .result_delay1       (winner_delay1),
    .result_delay2       (winner_delay2),
    .result_residual1    (winner_residual1),
    .result_residual2    (winner_residual2),
    .result_total        (winner_total),
    .result_winner       (winner),
    .result_fallback     (fallback),
    .stage_b_ready       (stage_b_ready),
    .stage_b_half        (stage_b_half),
    .stage_b_sample_half (stage_b_sample_half),
    .stage_b_pair        (stage_b_pair),
    .det_valid           (det_valid),
    .det_half            (det_half),
    .det_sample_half     (det_sample_half),
    .det_record          (det_record),
    .det_take            (det_take),
    .det_release         (det_release),
    .status_half_busy    (status_half_busy)
  );

  assign stage_b_read    = correlator_read || residual_read;
  assign stage_b_address = correlator_read ? correlator_address : residual_address;

  sample_port u_sample_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .fill_half       (fill_half),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data0     (write_data0),
    .write_data1     (write_data1),
    .stage_b_half    (stage_b_sample_half),
    .stage_b_read    (stage_b_read),
    .stage_b_address (stage_b_address),
    .detect_half     (det_sample_half),
    .smp_rd          (smp_rd),
    .smp_addr        (smp_addr),
    .buffer_enable   (buffer_enable),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_address),
    .buffer_data0    (buffer_data0),
    .buffer_data1    (buffer_data1),
    .read_data0      (read_data0),
    .read_data1      (read_data1),
    .stage_b_sample0 (stage_b_sample0),
    .stage_b_sample1 (stage_b_sample1),
    .smp_data0       (smp_data0),
    .smp_data1       (smp_data1)
  );

  // Antenna 0 of halves 0 and 1
  sram_256x32 u_smp_buf0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_data0),
    .write_mask (32'h00FF_FFFF),
    .read_data  (read_data0[0])
  );

  sram_256x32 u_smp_buf1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_data0),
    .write_mask (32'h00FF_FFFF),
    .read_data  (read_data0[1])
  );

  // Antenna 1 of halves 0 and 1
  sram_256x32 u_smp_buf2 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_data1),
    .write_mask (32'h00FF_FFFF),
    .read_data  (read_data1[0])
  );

  sram_256x32 u_smp_buf3 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_data1),
    .write_mask (32'h00FF_FFFF),
    .read_data  (read_data1[1])
  );

  // ---------------------------------------------------------------
  // Stage B
  // ---------------------------------------------------------------

  burst_control u_control (
    .clk                 (clk),
    .reset_n             (reset_n),
    .stage_b_ready       (stage_b_ready),
    .stage_b_pair        (stage_b_pair),
    .stage_b_begin       (stage_b_begin),
    .stage_b_end         (stage_b_end),
    .status_stage_b_busy (status_stage_b_busy),
    .train_p0_u1         (train_p0_u1),
    .train_p0_u2         (train_p0_u2),
    .train_p1_u1         (train_p1_u1),
    .train_p1_u2         (train_p1_u2),
    .train1              (train1),
    .train2              (train2),
    .pass1_start         (pass1_start),
    .pass2_start         (pass2_start),
    .pass_rank           (pass_rank),
    .pass_lag1           (pass_lag1),
    .pass_lag2           (pass_lag2),
    .correlator_done     (correlator_done),
    .sorter_clear        (sorter_clear),
    .lags                (lags),
    .fetch_start         (fetch_start),
    .fetch_rank1         (fetch_rank1),
    .fetch_rank2         (fetch_rank2),
    .fetch_ready         (fetch_ready),
    .est_start           (est_start),
    .est_entry           (est_entry),
    .est_done            (est_done),
    .residual_start      (residual_start),
    .residual_candidate  (residual_candidate),
    .residual_delay1     (residual_delay1),
    .residual_delay2     (residual_delay2),
    .residual_done       (residual_done),
    .selector_clear      (selector_clear),
    .selector_settled    (selector_settled)
  );

  correlator u_correlator (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .pass1_start    (pass1_start),
    .pass2_start    (pass2_start),
    .rank           (pass_rank),
    .lag1           (pass_lag1),
    .lag2           (pass_lag2),
    .train1         (train1),
    .train2         (train2),
    .half           (stage_b_half),
    .read_valid     (correlator_read),
    .read_address   (correlator_address),
    .sample0        (stage_b_sample0),
    .sample1        (stage_b_sample1),
    .square_valid   (correlator_square_valid),
    .square_value   (correlator_square_value),
    .square         (square),
    .energy_valid   (energy_valid),
    .energy_user    (energy_user),
    .energy_lag     (energy_lag),
    .energy         (energy),
    .window_request (window_request),
    .window_address (window_address),
    .window_data    (window_data),
    .window_grant   (window_grant),
    .done           (correlator_done)
  );

  sorter u_sorter (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .ctrl_peak_suppress (ctrl_peak_suppress),
    .clear              (sorter_clear),
    .energy_valid       (energy_valid),
    .energy_user        (energy_user),
    .energy_lag         (energy_lag),
    .energy             (energy),
    .lags               (lags)
  );

  operand_fetch u_operands (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (fetch_start),
    .rank1        (fetch_rank1),
    .rank2        (fetch_rank2),
    .half         (stage_b_half),
    .read_request (operand_request),
    .read_address (operand_address),
    .read_grant   (operand_grant),
    .read_data    (cand_read_data),
    .ready        (fetch_ready),
    .est_operands (est_operands)
  );

  residual u_residual (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (residual_start),
    .taps          (est_taps),
    .delay1        (residual_delay1),
    .delay2        (residual_delay2),
    .train1        (train1),
    .train2        (train2),
    .half          (stage_b_half),
    .candidate     (residual_candidate),
    .read_valid    (residual_read),
    .read_address  (residual_address),
    .sample0       (stage_b_sample0),
    .sample1       (stage_b_sample1),
    .write_request (taps_request),
    .write_address (taps_address),
    .write_data    (taps_data),
    .write_grant   (taps_grant),
    .square_valid  (residual_square_valid),
    .square_value  (residual_square_value),
    .square        (square),
    .done          (residual_done),
    .residual1     (residual1),
    .residual2     (residual2),
    .eligible      (eligible)
  );

  square_bank u_squares (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .energy_valid   (correlator_square_valid),
    .energy_value   (correlator_square_value),
    .residual_valid (residual_square_valid),
    .residual_value (residual_square_value),
    .square         (square)
  );

  selector u_selector (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .clear            (selector_clear),
    .update           (residual_done),
    .candidate        (residual_candidate),
    .delay1           (residual_delay1),
    .delay2           (residual_delay2),
    .residual1        (residual1),
    .residual2        (residual2),
    .eligible         (eligible),
    .settled          (selector_settled),
    .winner           (winner),
    .fallback         (fallback),
    .winner_delay1    (winner_delay1),
    .winner_delay2    (winner_delay2),
    .winner_residual1 (winner_residual1),
    .winner_residual2 (winner_residual2),
    .winner_total     (winner_total)
  );

  // ---------------------------------------------------------------
  // Candidate memory, shared with the tap loader
  // ---------------------------------------------------------------

  cand_port u_cand_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .window_request  (window_request),
    .window_address  (window_address),
    .window_data     (window_data),
    .window_grant    (window_grant),
    .taps_request    (taps_request),
    .taps_address    (taps_address),
    .taps_data       (taps_data),
    .taps_grant      (taps_grant),
    .operand_request (operand_request),
    .operand_address (operand_address),
    .operand_grant   (operand_grant),
    .tap_req         (tap_req),
    .tap_addr        (tap_addr),
    .tap_grant       (tap_grant),
    .memory_enable   (cand_enable),
    .memory_write    (cand_write),
    .memory_address  (cand_address),
    .memory_data     (cand_write_data)
  );

  sram_256x64 u_cand_mem (
    .clk        (clk),
    .enable     (cand_enable),
    .write      (cand_write),
    .address    (cand_address),
    .write_data (cand_write_data),
    .read_data  (cand_read_data)
  );

  assign tap_data = cand_read_data;

endmodule
