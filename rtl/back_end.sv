// ---------------------------------------------------------------
// back_end.sv  Trellis, traceback and survivor memory
// ---------------------------------------------------------------

module back_end
  import crabeater_pkg::*;
#(
  parameter int N_BMU = 4
) (
  input  logic          clk,
  /* verilator lint_off SYNCASYNCNET */
  // reset_n also disables the assertions, a synchronous use to Verilator
  input  logic          reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic          scan_en,
  input  logic [4:0]    ctrl_soft_offset,
  input  logic          det_valid,
  input  logic          det_half,
  /* verilator lint_off UNUSEDSIGNAL */
  // The back end has no use for the record's total residual.
  input  burst_record_t det_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          det_take,
  output logic          det_release,
  output logic          smp_rd,
  output logic [7:0]    smp_addr,
  input  logic [23:0]   smp_data0,
  input  logic [23:0]   smp_data1,
  output logic          tap_req,
  output logic [7:0]    tap_addr,
  input  logic          tap_grant,
  input  logic [63:0]   tap_data,
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  input  logic          out_ready,
  output logic [31:0]   out_data,
  output logic [15:0]   count_packets_out,
  output logic          status_trellis_busy,
  output logic          status_traceback_busy
);

  // ---------------------------------------------------------------
  // Burst sequencing
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    TAPS_EMPTY,
    TAPS_LOADING,
    TAPS_READY,
    TAPS_IN_USE
  } taps_state_t;

  taps_state_t   taps_state;
  logic [15:0]   record_sequence;
  logic [4:0]    record_carrier;
  logic [2:0]    record_timeslot;
  logic          record_pair;
  logic [3:0]    record_winner;
  logic          record_fallback;
  logic [3:0]    record_delay1;
  logic [3:0]    record_delay2;
  logic [31:0]   record_residual1;
  logic [31:0]   record_residual2;
  logic [35:0]   tap_energy;
  logic [4:0]    trellis_offset;
  logic          take;
  logic          handover;
  logic          trellis_start;
  logic          tap_load;
  logic          tap_load_done;
  logic          tap_write;
  logic [639:0]  taps;
  logic          trellis_running;
  logic          trellis_done;
  logic [3:0]    end_state;
  logic          traceback_surv_busy;
  logic          traceback_busy;

  // Taps of the oldest estimated burst load while the trellis is idle,
  // which overlaps the previous burst's traceback. The trellis starts
  // once the traceback no longer reads u_surv_mem.
  assign take     = (taps_state == TAPS_READY) && det_valid && !trellis_running && !trellis_done
                    && !trellis_start && !traceback_surv_busy;
  assign handover = trellis_done && !traceback_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taps_state    <= TAPS_EMPTY;
      tap_load      <= 1'b0;
      det_take      <= 1'b0;
      det_release   <= 1'b0;
      trellis_start <= 1'b0;
    end else begin
      tap_load      <= 1'b0;
      det_take      <= take;
      det_release   <= handover;
      trellis_start <= take;
      case (taps_state)
        TAPS_EMPTY: begin
          if (det_valid && !trellis_running && !trellis_start) begin
            tap_load   <= 1'b1;
            taps_state <= TAPS_LOADING;
          end
        end
        TAPS_LOADING: begin
          if (tap_load_done) begin
            taps_state <= TAPS_READY;
          end
        end
        TAPS_READY: begin
          if (take) begin
            taps_state <= TAPS_IN_USE;
          end
        end
        default: begin
          if (!trellis_running && !trellis_start) begin
            taps_state <= TAPS_EMPTY;
          end
        end
      endcase
    end
  end

  // The front end moves det_record on to the next burst after det_take,
  // so the fields are kept here until the traceback copies them.
  always_ff @(posedge clk) begin
    if (take) begin
      record_sequence  <= det_record.sequence_number;
      record_carrier   <= det_record.carrier;
      record_timeslot  <= det_record.timeslot;
      record_pair      <= det_record.pair;
      record_winner    <= det_record.winner;
      record_fallback  <= det_record.fallback;
      record_delay1    <= det_record.delay1;
      record_delay2    <= det_record.delay2;
      record_residual1 <= det_record.residual1;
      record_residual2 <= det_record.residual2;
      trellis_offset   <= ctrl_soft_offset;
    end
  end

  // ---------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------

  logic        trellis_surv_write;
  logic [7:0]  trellis_surv_address;
  logic [31:0] trellis_surv_data;
  logic        traceback_surv_read;
  logic [7:0]  traceback_surv_address;
  logic [31:0] surv_read_data;

  tap_register u_taps (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .load         (tap_load),
    .base_address ({det_half, 7'(10 * det_record.winner)}),
    .tap_req      (tap_req),
    .tap_addr     (tap_addr),
    .tap_grant    (tap_grant),
    .tap_data     (tap_data),
    .load_done    (tap_load_done),
    .write_strobe (tap_write),
    .taps         (taps),
    .energy       (tap_energy)
  );

  trellis #(
    .N_BMU (N_BMU)
  ) u_trellis (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start          (trellis_start),
    .delay1         (record_delay1),
    .delay2         (record_delay2),
    .tap_energy     (tap_energy),
    .soft_offset    (trellis_offset),
    .handover       (handover),
    .taps           (taps),
    .tap_write      (tap_write),
    .smp_rd         (smp_rd),
    .smp_addr       (smp_addr),
    .smp_data0      (smp_data0),
    .smp_data1      (smp_data1),
    .surv_write     (trellis_surv_write),
    .surv_address   (trellis_surv_address),
    .surv_data      (trellis_surv_data),
    .running        (trellis_running),
    .done           (trellis_done),
    .end_state      (end_state)
  );

  traceback u_traceback (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .start             (handover),
    .sequence_number   (record_sequence),
    .carrier           (record_carrier),
    .timeslot          (record_timeslot),
    .pair              (record_pair),
    .winner            (record_winner),
    .fallback          (record_fallback),
    .delay1            (record_delay1),
    .delay2            (record_delay2),
    .residual1         (record_residual1),
    .residual2         (record_residual2),
    .end_state         (end_state),
    .surv_read         (traceback_surv_read),
    .surv_address      (traceback_surv_address),
    .surv_data         (surv_read_data),
    .surv_busy         (traceback_surv_busy),
    .busy              (traceback_busy),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .count_packets_out (count_packets_out)
  );

  assign status_trellis_busy   = trellis_running || trellis_done;
  // STATUS bit 4 stays set until the packet's last word has moved; the
  // hand-over above keeps the traceback's own busy.
  assign status_traceback_busy = traceback_busy || out_valid;

  // ---------------------------------------------------------------
  // Survivor memory
  // ---------------------------------------------------------------

  logic        surv_enable;
  logic        surv_write;
  logic [7:0]  surv_address;
  logic [31:0] surv_write_data;

  // The trellis writes and the traceback reads in separate phases.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      surv_enable  <= 1'b0;
      surv_write   <= 1'b0;
      surv_address <= 8'd0;
    end else begin
      surv_enable  <= trellis_surv_write || traceback_surv_read;
      surv_write   <= trellis_surv_write;
      surv_address <= trellis_surv_write ? trellis_surv_address : traceback_surv_address;
    end
  end

  always_ff @(posedge clk) begin
    surv_write_data <= trellis_surv_data;
  end

  sram_256x32 u_surv_mem (
    .clk        (clk),
    .enable     (surv_enable),
    .write      (surv_write),
    .address    (surv_address),
    .write_data (surv_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (surv_read_data)
  );

  assert property (@(posedge clk) disable iff (!reset_n) !(trellis_surv_write && traceback_surv_read))
    else $error("back_end: trellis and traceback meet on u_surv_mem");

endmodule
