// ---------------------------------------------------------------
// front_end_tb.sv  Self-checking unit testbench of the front end
// ---------------------------------------------------------------

`timescale 1ns/1ps

module front_end_tb;
  import crabeater_pkg::*;

  localparam int MAX_BURSTS   = 32;
  localparam int SAMPLES      = BURST_SAMPLES;
  localparam int WORDS        = CAND_WORDS * CANDIDATES + 30;
  localparam int STAGE_B_MAX  = 1400;

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  logic [31:0]  params [1];
  logic [47:0]  samples [MAX_BURSTS * SAMPLES];
  logic [8:0]   tags [MAX_BURSTS];
  logic [25:0]  trains [MAX_BURSTS * 4];
  logic [5:0]   entries [MAX_BURSTS * CANDIDATES];
  logic [639:0] operands [MAX_BURSTS * CANDIDATES];
  logic [639:0] taps [MAX_BURSTS * CANDIDATES];
  logic [64:0]  residuals [MAX_BURSTS * CANDIDATES];
  logic [63:0]  windows [MAX_BURSTS * 30];
  logic [134:0] records [MAX_BURSTS];
  int           burst_count;
  int           est_latency;
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/front";
    end
    if (!$value$plusargs("est_latency=%d", est_latency)) begin
      est_latency = 0;
    end
    $readmemh({folder, "/fe_params.hex"}, params);
    $readmemh({folder, "/fe_samples.hex"}, samples);
    $readmemh({folder, "/fe_tags.hex"}, tags);
    $readmemh({folder, "/fe_trains.hex"}, trains);
    $readmemh({folder, "/fe_entries.hex"}, entries);
    $readmemh({folder, "/fe_operands.hex"}, operands);
    $readmemh({folder, "/fe_taps.hex"}, taps);
    $readmemh({folder, "/fe_residuals.hex"}, residuals);
    $readmemh({folder, "/fe_windows.hex"}, windows);
    $readmemh({folder, "/fe_records.hex"}, records);
    burst_count = int'(params[0]);
  end

  // ---------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------

  logic          clk = 1'b0;
  logic          reset_n = 1'b0;
  logic          smp_valid = 1'b0;
  logic          smp_first = 1'b0;
  logic          smp_last = 1'b0;
  logic [11:0]   smp_ant0_i = '0;
  logic [11:0]   smp_ant0_q = '0;
  logic [11:0]   smp_ant1_i = '0;
  logic [11:0]   smp_ant1_q = '0;
  logic [4:0]    smp_carrier = '0;
  logic [2:0]    smp_timeslot = '0;
  logic          smp_pair = 1'b0;
  logic          ctrl_enable = 1'b0;
  logic [25:0]   train_p0_u1 = '0;
  logic [25:0]   train_p0_u2 = '0;
  logic [25:0]   train_p1_u1 = '0;
  logic [25:0]   train_p1_u2 = '0;
  logic [15:0]   count_bursts_in;
  logic [15:0]   count_dropped;
  logic [15:0]   count_framing;
  logic [1:0]    status_half_busy;
  logic          status_stage_b_busy;
  logic          est_start;
  logic [5:0]    est_entry;
  logic [639:0]  est_operands;
  logic          est_done = 1'b0;
  logic [639:0]  est_taps = '0;
  logic          det_valid;
  logic          det_half;
  burst_record_t det_record;
  logic          det_take = 1'b0;
  logic          det_release = 1'b0;
  logic          smp_rd = 1'b0;
  logic [7:0]    smp_addr = '0;
  logic [23:0]   smp_data0;
  logic [23:0]   smp_data1;
  logic          tap_req = 1'b0;
  logic [7:0]    tap_addr = '0;
  logic          tap_grant;
  logic [63:0]   tap_data;

  always #5 clk = ~clk;

  front_end u_dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
    .smp_valid           (smp_valid),
    .smp_first           (smp_first),
    .smp_last            (smp_last),
    .smp_ant0_i          (smp_ant0_i),
    .smp_ant0_q          (smp_ant0_q),
    .smp_ant1_i          (smp_ant1_i),
    .smp_ant1_q          (smp_ant1_q),
    .smp_carrier         (smp_carrier),
    .smp_timeslot        (smp_timeslot),
    .smp_pair            (smp_pair),
    .ctrl_enable         (ctrl_enable),
    .ctrl_peak_suppress  (1'b0),
    .train_p0_u1         (train_p0_u1),
    .train_p0_u2         (train_p0_u2),
    .train_p1_u1         (train_p1_u1),
    .train_p1_u2         (train_p1_u2),
    .count_bursts_in     (count_bursts_in),
    .count_dropped       (count_dropped),
    .count_framing       (count_framing),
    .status_half_busy    (status_half_busy),
    .status_stage_b_busy (status_stage_b_busy),
    .est_start           (est_start),
    .est_entry           (est_entry),
    .est_operands        (est_operands),
    .est_done            (est_done),
    .est_taps            (est_taps),
    .det_valid           (det_valid),
    .det_half            (det_half),
    .det_record          (det_record),
    .det_take            (det_take),
    .det_release         (det_release),
    .smp_rd              (smp_rd),
    .smp_addr            (smp_addr),
    .smp_data0           (smp_data0),
    .smp_data1           (smp_data1),
    .tap_req             (tap_req),
    .tap_addr            (tap_addr),
    .tap_grant           (tap_grant),
    .tap_data            (tap_data)
  );

  // ---------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------

  int errors = 0;
  int cycle = 0;

  // Accepted bursts in arrival order, by vector index
  int stage_b_queue [$];
  int estimate_queue [$];
  int detect_queue [$];
  int expected_bursts_in = 0;
  int expected_dropped = 0;
  int expected_framing = 0;
  int sequence_base = 0;
  int records_checked = 0;
  int stage_b_longest = 0;
  int stage_b_shortest = 1 << 30;
  logic hold_detection = 1'b0;
  logic hog_tap_port = 1'b0;
  logic in_reset_test = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // ---------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------

  task automatic drive_sample(input logic [47:0] word, input logic first, input logic last,
                              input logic [8:0] tag);
    smp_valid    = 1'b1;
    smp_first    = first;
    smp_last     = last;
    smp_ant0_i   = word[11:0];
    smp_ant0_q   = word[23:12];
    smp_ant1_i   = word[35:24];
    smp_ant1_q   = word[47:36];
    smp_carrier  = first ? tag[4:0] : 5'($urandom);
    smp_timeslot = first ? tag[7:5] : 3'($urandom);
    smp_pair     = first ? tag[8] : 1'($urandom);
    tick();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last  = 1'b0;
  endtask

  task automatic idle_cycles(input int count, input bit stray);
    for (int index = 0; index < count; index++) begin
      if (stray && ($urandom % 4) == 0) begin
        drive_sample({$urandom, $urandom}, 1'b0, ($urandom % 8) == 0, 9'($urandom));
      end else begin
        tick();
      end
    end
  endtask

  // One burst of vector index burst; gaps of smp_valid low inside it
  task automatic send_burst(input int burst, input bit gaps);
    for (int n = 0; n < SAMPLES; n++) begin
      if (gaps && n != 0 && ($urandom % 5) == 0) begin
        idle_cycles(1 + $urandom % 3, 1'b0);
      end
      drive_sample(samples[burst * SAMPLES + n], n == 0, n == SAMPLES - 1, tags[burst]);
    end
  endtask

  // Junk burst of length samples, with smp_last on the last one when ended
  task automatic send_junk(input int length, input bit ended);
    for (int n = 0; n < length; n++) begin
      drive_sample({$urandom, $urandom}, n == 0, ended && n == length - 1, 9'($urandom));
    end
  endtask

  task automatic wait_free_half();
    while (status_half_busy == 2'b11) begin
      tick();
    end
  endtask

  task automatic accept(input int burst);
    stage_b_queue.push_back(burst);
    estimate_queue.push_back(burst);
    detect_queue.push_back(burst);
    expected_bursts_in++;
  endtask

  // ---------------------------------------------------------------
  // TRAIN inputs, sampled when stage B starts
  // ---------------------------------------------------------------

  // The inputs carry the next burst's set while stage B is idle and
  // garbage while it runs, so a late sample of them is caught.
  always @(posedge clk) begin
    #2;
    if (status_stage_b_busy || stage_b_queue.size() == 0) begin
      train_p0_u1 = 26'($urandom);
      train_p0_u2 = 26'($urandom);
      train_p1_u1 = 26'($urandom);
      train_p1_u2 = 26'($urandom);
    end else begin
      train_p0_u1 = trains[4 * stage_b_queue[0]];
      train_p0_u2 = trains[4 * stage_b_queue[0] + 1];
      train_p1_u1 = trains[4 * stage_b_queue[0] + 2];
      train_p1_u2 = trains[4 * stage_b_queue[0] + 3];
    end
  end

  // Stage B cycles per burst
  int   stage_b_cycles = 0;
  logic stage_b_seen = 1'b0;

  always @(posedge clk) begin
    #1;
    if (!reset_n) begin
      stage_b_cycles = 0;
      stage_b_seen   = 1'b0;
    end else if (status_stage_b_busy) begin
      if (!stage_b_seen && stage_b_queue.size() != 0) begin
        void'(stage_b_queue.pop_front());
      end
      stage_b_seen = 1'b1;
      stage_b_cycles++;
    end else if (stage_b_seen) begin
      $display("stage B of a burst took %0d cycles", stage_b_cycles);
      if (stage_b_cycles > stage_b_longest) stage_b_longest = stage_b_cycles;
      if (stage_b_cycles < stage_b_shortest) stage_b_shortest = stage_b_cycles;
      stage_b_cycles = 0;
      stage_b_seen   = 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Estimator stand-in
  // ---------------------------------------------------------------

  // Taps come from the reference model. While a candidate runs the taps
  // are garbage, so a copy taken at the wrong time is caught.
  int est_candidate = 0;

  initial begin
    forever begin
      tick();
      if (reset_n && est_start) begin
        int           burst;
        int           latency;
        int           index;
        logic [639:0] held;
        if (estimate_queue.size() == 0) begin
          fail("est_start with no burst in stage B");
          continue;
        end
        burst = estimate_queue[0];
        index = burst * CANDIDATES + est_candidate;
        if (est_entry !== entries[index]) begin
          fail($sformatf("burst %0d candidate %0d: est_entry %0d, expected %0d",
                         burst, est_candidate, est_entry, entries[index]));
        end
        if (est_operands !== operands[index]) begin
          fail($sformatf("burst %0d candidate %0d: est_operands differ", burst, est_candidate));
        end
        held     = est_operands;
        est_taps = {20{$urandom}};
        latency  = est_latency != 0 ? est_latency : 36 + $urandom % 39;
        for (int wait_cycle = 1; wait_cycle < latency && reset_n; wait_cycle++) begin
          tick();
          if (est_operands !== held) begin
            fail("est_operands changed before est_done");
          end
          if (est_start) begin
            fail("est_start before est_done");
          end
        end
        if (!reset_n) begin
          continue;
        end
        tick();
        est_taps = taps[index];
        est_done = 1'b1;
        tick();
        est_done = 1'b0;
        est_candidate++;
        if (est_candidate == CANDIDATES) begin
          est_candidate = 0;
          void'(estimate_queue.pop_front());
        end
      end
    end
  end

  // Residuals and eligibility of every candidate, not only the winner's
  int residual_burst_index = 0;
  int residual_candidate_index = 0;
  int residuals_checked = 0;

  always @(posedge clk) begin
    #1;
    if (!reset_n) begin
      residual_candidate_index = 0;
    end else if (u_dut.residual_done) begin
      int           index;
      logic [64:0]  found;
      if (residual_candidate_index == 0) begin
        residual_burst_index = estimate_queue.size() != 0 ? estimate_queue[0] : -1;
      end
      index = residual_burst_index * CANDIDATES + residual_candidate_index;
      found = {u_dut.eligible, u_dut.residual1, u_dut.residual2};
      if (residual_burst_index < 0 || found !== residuals[index]) begin
        fail($sformatf("burst %0d candidate %0d: eligible, R1, R2 %h, expected %h", residual_burst_index,
                       residual_candidate_index, found, residuals[index]));
      end
      residuals_checked++;
      residual_candidate_index = (residual_candidate_index + 1) % CANDIDATES;
    end
  end

  // ---------------------------------------------------------------
  // Back-end stand-in
  // ---------------------------------------------------------------

  // Reads every u_cand_mem word of the estimated half through the tap
  // port, then takes the burst and reads its samples.
  logic [7:0] grant_address [4];
  logic       grant_pipe [4];
  logic       expect_tap [4];
  int         tap_checked = 0;

  always @(posedge clk) begin
    #1;
    for (int stage = 3; stage > 0; stage--) begin
      grant_pipe[stage]    = grant_pipe[stage-1];
      grant_address[stage] = grant_address[stage-1];
      expect_tap[stage]    = expect_tap[stage-1];
    end
    grant_pipe[0] = 1'b0;
    expect_tap[0] = 1'b0;
    if (grant_pipe[3] && expect_tap[3] && detect_queue.size() != 0) begin
      int         burst;
      int         word;
      logic [63:0] expected;
      burst = detect_queue[0];
      word  = int'(grant_address[3][6:0]);
      if (word < CAND_WORDS * CANDIDATES) begin
        expected = taps[burst * CANDIDATES + word / CAND_WORDS][64 * (word % CAND_WORDS) +: 64];
      end else begin
        expected = windows[burst * 30 + word - CAND_WORDS * CANDIDATES];
      end
      if (tap_data !== expected) begin
        fail($sformatf("burst %0d u_cand_mem word %0d: %h, expected %h", burst, word, tap_data, expected));
      end
      tap_checked++;
    end
  end

  task automatic read_candidate_words(input logic half);
    int word;
    word = 0;
    while (word < WORDS) begin
      tap_req  = ($urandom % 8) != 0;
      tap_addr = {half, 7'(word)};
      #1;
      if (tap_req && tap_grant) begin
        grant_pipe[0]    = 1'b1;
        grant_address[0] = tap_addr;
        expect_tap[0]    = 1'b1;
        word++;
      end
      tick();
      tap_req = 1'b0;
    end
  endtask

  task automatic read_samples(input int burst);
    logic [47:0] expected [$];
    for (int n = 0; n < SAMPLES + 3; n++) begin
      smp_rd   = n < SAMPLES;
      smp_addr = 8'(n);
      if (n >= 3) begin
        if ({smp_data1, smp_data0} !== samples[burst * SAMPLES + n - 3]) begin
          fail($sformatf("burst %0d sample %0d read back as %h", burst, n - 3, {smp_data1, smp_data0}));
        end
      end
      tick();
    end
    smp_rd = 1'b0;
  endtask

  function automatic logic [134:0] expected_record(input int burst, input int sequence_number);
    logic [134:0] word;
    word = records[burst];
    word[125:110] = 16'(sequence_number);
    return word;
  endfunction

  initial begin
    forever begin
      tick();
      if (hog_tap_port) begin
        tap_req  = 1'b1;
        tap_addr = 8'($urandom);
      end else begin
        tap_req = 1'b0;
      end
      if (reset_n && det_valid && !in_reset_test && !hold_detection && detect_queue.size() != 0) begin
        int           burst;
        logic [134:0] expected;
        burst    = detect_queue[0];
        expected = expected_record(burst, sequence_base + records_checked);
        if (det_record !== expected) begin
          fail($sformatf("burst %0d record %h, expected %h", burst, det_record, expected));
        end
        read_candidate_words(det_half);
        repeat (4) tick();
        det_take = 1'b1;
        tick();
        det_take = 1'b0;
        if (det_valid) begin
          fail("det_valid stays high after det_take");
        end
        read_samples(burst);
        repeat ($urandom % 50) tick();
        det_release = 1'b1;
        tick();
        det_release = 1'b0;
        records_checked++;
        void'(detect_queue.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------
  // Port share monitor
  // ---------------------------------------------------------------

  // Whenever the loader has asked in each of 32 cycles it has been granted
  // at least 16 of them.
  logic [31:0] request_history = '0;
  logic [31:0] grant_history = '0;
  int          hog_windows = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      request_history <= '0;
      grant_history   <= '0;
    end else begin
      request_history <= {request_history[30:0], tap_req};
      grant_history   <= {grant_history[30:0], tap_req && tap_grant};
      if (tap_grant && !tap_req) begin
        fail("tap_grant without tap_req");
      end
      if (&request_history && status_stage_b_busy) begin
        hog_windows <= hog_windows + 1;
        if ($countones(grant_history) < 16) begin
          fail($sformatf("loader granted %0d of 32 cycles", $countones(grant_history)));
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  task automatic check_counters(input string when);
    if (count_bursts_in !== 16'(expected_bursts_in) || count_dropped !== 16'(expected_dropped)
        || count_framing !== 16'(expected_framing)) begin
      fail($sformatf("%s: counters %0d %0d %0d, expected %0d %0d %0d", when, count_bursts_in,
                     count_dropped, count_framing, expected_bursts_in, expected_dropped, expected_framing));
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((detect_queue.size() != 0 || status_half_busy != 2'b00) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited == limit) begin
      fail("bursts did not drain");
    end
  endtask

  task automatic reset_pulse();
    reset_n = 1'b0;
    stage_b_queue.delete();
    estimate_queue.delete();
    detect_queue.delete();
    est_candidate = 0;
    est_done      = 1'b0;
    det_take      = 1'b0;
    det_release   = 1'b0;
    smp_rd        = 1'b0;
    repeat (3) tick();
    reset_n = 1'b1;
  endtask

  initial begin
    int next;
    repeat (5) tick();
    ctrl_enable = 1'b1;
    reset_n     = 1'b1;

    // Normal traffic with the framing cases between bursts. The first
    // burst starts in the first cycle after the reset ends. Detection
    // pauses over bursts 6 and 7, so both halves fill and a burst drops,
    // while the loader asks for the port in every cycle.
    for (int burst = 0; burst < burst_count; burst++) begin
      wait_free_half();
      case (burst)
        1: begin
          send_junk(50, 1'b1);
          expected_framing++;
        end
        2: begin
          send_junk(SAMPLES, 1'b0);
          expected_framing++;
        end
        3: begin
          send_junk(1, 1'b1);
          expected_framing++;
        end
        4: begin
          send_junk(30, 1'b0);
          expected_framing++;
        end
        5: begin
          ctrl_enable = 1'b0;
          send_junk(SAMPLES, 1'b1);
          ctrl_enable = 1'b1;
          idle_cycles(3, 1'b0);
        end
        6: begin
          while (detect_queue.size() != 0) begin
            tick();
          end
          hold_detection = 1'b1;
          hog_tap_port   = 1'b1;
        end
        default: begin
        end
      endcase
      accept(burst);
      send_burst(burst, burst % 2 == 1);
      if (burst == 7) begin
        while (status_half_busy != 2'b11) begin
          tick();
        end
        send_junk(SAMPLES, 1'b1);
        expected_dropped++;
        while (status_stage_b_busy) begin
          tick();
        end
        hold_detection = 1'b0;
        hog_tap_port   = 1'b0;
      end
      idle_cycles($urandom % 40, 1'b1);
    end
    wait_drained(40000);
    check_counters("after the traffic");

    // Core reset in mid-traffic: one burst in its candidate loop with an
    // estimate and a residual running, the next burst filling
    in_reset_test = 1'b1;
    accept(0);
    send_burst(0, 1'b0);
    while (!status_stage_b_busy) begin
      tick();
    end
    send_junk(60, 1'b0);
    repeat (300) tick();
    while (status_stage_b_busy && !(u_dut.u_control.residual_active && u_dut.u_control.est_busy)) begin
      tick();
    end
    if (!status_stage_b_busy || status_half_busy != 2'b11) begin
      fail("the core reset meets no running estimate, residual and fill");
    end
    reset_pulse();
    if (count_bursts_in !== 0 || count_dropped !== 0 || count_framing !== 0 || status_half_busy !== 0
        || status_stage_b_busy !== 0 || det_valid !== 0) begin
      fail("state left after the core reset");
    end
    in_reset_test      = 1'b0;
    sequence_base      = -records_checked;
    expected_bursts_in = 0;
    expected_dropped   = 0;
    expected_framing   = 0;

    // Traffic after the reset, the first burst in the first cycle after it
    next = burst_count > 2 ? 2 : 0;
    accept(next);
    send_burst(next, 1'b0);
    accept(next + 1);
    wait_free_half();
    send_burst(next + 1, 1'b1);
    wait_drained(20000);
    check_counters("after the reset");

    $display("stage B cycles per burst: %0d to %0d (limit %0d)", stage_b_shortest, stage_b_longest, STAGE_B_MAX);
    $display("FIGURE stage_b_cycles %0d", stage_b_longest);
    $display("records checked %0d, candidate residuals checked %0d, u_cand_mem words checked %0d, loader windows checked %0d",
             records_checked, residuals_checked, tap_checked, hog_windows);
    if (stage_b_longest > STAGE_B_MAX) begin
      fail("stage B exceeds its cycle budget");
    end
    if (records_checked != burst_count + 2 || residuals_checked < CANDIDATES * (burst_count + 2)
        || hog_windows == 0) begin
      fail("not every burst was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
