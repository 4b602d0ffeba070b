// ---------------------------------------------------------------
// trellis.sv  Joint 16-state trellis with per-survivor feedback
// ---------------------------------------------------------------

module trellis #(
  parameter int N_BMU = 4
) (
  input  logic                clk,
  /* verilator lint_off SYNCASYNCNET */
  // reset_n also disables the assertions, a synchronous use to Verilator
  input  logic                reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_en,
  input  logic                start,
  input  logic [3:0]          delay1,
  input  logic [3:0]          delay2,
  input  logic [35:0]         tap_energy,
  input  logic [4:0]          soft_offset,
  input  logic                handover,
  input  logic [639:0]        taps,
  input  logic                tap_write,
  output logic                smp_rd,
  output logic [7:0]          smp_addr,
  input  logic [23:0]         smp_data0,
  input  logic [23:0]         smp_data1,
  output logic                surv_write,
  output logic [7:0]          surv_address,
  output logic [31:0]         surv_data,
  output logic                running,
  output logic                done,
  output logic [3:0]          end_state
);

  import crabeater_pkg::*;

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------

  // A lane is one state a cycle with its four branch units.
  localparam int LANES      = N_BMU / 4;
  localparam int SLOTS      = 16 / LANES;
  localparam int SLOT_WIDTH = (SLOTS == 16) ? 4 : 3;

  if (N_BMU != 4 && N_BMU != 8) begin : g_unsupported
    $fatal(1, "trellis: N_BMU must be 4 or 8");
  end

  // Position 4*P + N holds the state with older bit pair P and newer
  // pair N. With two lanes the pairs of positions are reordered so that
  // no predecessor is finished less than four cycles before it is read.
  function automatic logic [3:0] slot_position(input logic [SLOT_WIDTH-1:0] slot, input logic lane);
    logic [2:0] pair;
    if (LANES == 1) begin
      return 4'(slot);
    end
    case (3'(slot))
      3'd0:    pair = 3'd0;
      3'd1:    pair = 3'd1;
      3'd2:    pair = 3'd2;
      3'd3:    pair = 3'd4;
      3'd4:    pair = 3'd6;
      3'd5:    pair = 3'd3;
      3'd6:    pair = 3'd5;
      default: pair = 3'd7;
    endcase
    return {pair, lane};
  endfunction

  // State number b1_0 + 2*b1_1 + 4*b2_0 + 8*b2_1 of a position
  function automatic logic [3:0] position_state(input logic [3:0] position);
    return {position[3], position[1], position[2], position[0]};
  endfunction

  function automatic int position_slot(input int position);
    int pair_slot [8] = '{0, 1, 2, 5, 3, 6, 4, 7};
    return (LANES == 1) ? position : pair_slot[position / 2];
  endfunction

  // A metric is written at its select, five cycles after its slot, and
  // read by the states whose older pair is its newer pair, three cycles
  // after their slots (the history one cycle after). Where one of those
  // reads comes later in the same step, the position keeps a second copy
  // and alternates by step.
  function automatic logic [15:0] second_copy_positions();
    logic [15:0] positions;
    positions = '0;
    for (int q = 0; q < 16; q++) begin
      int last_reader;
      last_reader = 0;
      for (int older = 0; older < 4; older++) begin
        if (position_slot(4 * (q % 4) + older) > last_reader) begin
          last_reader = position_slot(4 * (q % 4) + older);
        end
      end
      positions[q] = (last_reader + 3 > position_slot(q) + 5);
    end
    return positions;
  endfunction

  localparam logic [15:0] SECOND_COPY = second_copy_positions();

  function automatic logic symbol_inside(input logic signed [8:0] symbol);
    return (symbol >= 9'sd0) && (symbol <= 9'sd147);
  endfunction

  function automatic logic signed [19:0] tap_term(
      input logic [639:0] tap_bits,
      input int           component,
      input int           tap_index,
      input logic         symbol_bit,
      input logic         present);
    logic signed [19:0] value;
    value = 20'($signed(tap_bits[32*(10*(component/2) + tap_index) + 16*(component%2) +: 16]));
    if (!present) begin
      return 20'sd0;
    end
    return symbol_bit ? -value : value;
  endfunction

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  state_t                   state;
  logic [7:0]               last_step;
  logic [4:0]               shift;
  logic [7:0]               sample_address;
  logic [2:0]               sample_delay;
  logic [1:0]               phase_delay [3];
  logic                     sample_loaded;
  logic                     issue_valid;
  logic [SLOT_WIDTH-1:0]    issue_slot;
  logic [7:0]               issue_step;
  logic signed [8:0]        symbol1;
  logic signed [8:0]        symbol2;
  logic [1:0][4:0]          symbol_present;
  logic                     symbol_load;
  logic                     symbol_advance;
  logic                     issue_next;
  logic                     issue_next_first;
  logic                     last_issue;
  logic                     datapath_clk;
  logic                     reliability_last_written;

  // Soft-bit shift from the leading one of the tap energy
  function automatic logic [4:0] soft_shift(input logic [35:0] energy, input logic [4:0] offset);
    logic [5:0]        leading_one;
    logic signed [7:0] sum;
    leading_one = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (energy[b]) begin
        leading_one = 6'(b);
      end
    end
    sum = $signed({2'b00, leading_one}) + 8'($signed(offset));
    if (sum < 8'sd0) begin
      return 5'd0;
    end else if (sum > 8'sd31) begin
      return 5'd31;
    end
    return 5'(sum);
  endfunction

  assign last_issue       = issue_valid && (issue_slot == SLOT_WIDTH'(SLOTS - 1)) && (issue_step == last_step);
  assign issue_next       = ((state == PREPARE) && sample_loaded) || ((state == RUN) && !last_issue);
  assign issue_next_first = issue_next && (!issue_valid || (issue_slot == SLOT_WIDTH'(SLOTS - 1)));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      last_step      <= 8'd0;
      shift          <= 5'd0;
      sample_address <= 8'd0;
      smp_rd         <= 1'b0;
      smp_addr       <= 8'd0;
      issue_valid    <= 1'b0;
      issue_slot     <= '0;
      issue_step     <= 8'd0;
      symbol1        <= 9'sd0;
      symbol2        <= 9'sd0;
    end else begin
      smp_rd <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            // Steps run from n0 = min(d1, d2) for |d1 - d2| + 152 steps.
            last_step      <= (delay1 < delay2) ? 8'(delay2 - delay1) + 8'd151 : 8'(delay1 - delay2) + 8'd151;
            shift          <= soft_shift(tap_energy, soft_offset);
            smp_rd         <= 1'b1;
            smp_addr       <= 8'((delay1 < delay2) ? delay1 : delay2);
            sample_address <= 8'((delay1 < delay2) ? delay1 : delay2) + 8'd1;
            symbol1        <= 9'(((delay1 < delay2) ? delay1 : delay2)) - 9'(delay1);
            symbol2        <= 9'(((delay1 < delay2) ? delay1 : delay2)) - 9'(delay2);
            state          <= PREPARE;
          end
        end
        PREPARE: begin
          if (sample_loaded) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (last_issue) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (reliability_last_written) begin
            state <= FINISHED;
          end
        end
        default: begin
          if (handover) begin
            state <= IDLE;
          end
        end
      endcase

      // Issue counters
      issue_valid <= issue_next;
      if (issue_next) begin
        if (issue_next_first) begin
          issue_slot <= '0;
          if (issue_valid) begin
            issue_step <= issue_step + 8'd1;
            symbol1    <= symbol1 + 9'sd1;
            symbol2    <= symbol2 + 9'sd1;
          end else begin
            issue_step <= 8'd0;
          end
          // The next step's sample is fetched while this step runs.
          if (!issue_valid || (issue_step + 8'd1 != last_step)) begin
            smp_rd         <= 1'b1;
            smp_addr       <= sample_address;
            sample_address <= sample_address + 8'd1;
          end
        end else begin
          issue_slot <= issue_slot + 1'b1;
        end
      end
    end
  end

  // Symbol flags
  // The flags of symbols k to k-4 shift by one a step, which keeps the
  // range compares off the shared prediction term. The lanes keep copies
  // of the newest two flags, so keep is set on this block and on theirs.
  assign symbol_load    = (state == IDLE) && start;
  assign symbol_advance = issue_next && issue_next_first && issue_valid;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_present <= '0;
    end else if (symbol_load) begin
      symbol_present <= {{4'd0, delay2 <= delay1}, {4'd0, delay1 <= delay2}};
    end else if (symbol_advance) begin
      symbol_present[0] <= {symbol_present[0][3:0], symbol_inside(symbol1 + 9'sd1)};
      symbol_present[1] <= {symbol_present[1][3:0], symbol_inside(symbol2 + 9'sd1)};
    end
  end

  assign running = (state == PREPARE) || (state == RUN) || (state == DRAIN);
  assign done    = (state == FINISHED);

  // Sample read returns three cycles after smp_rd
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_delay  <= 3'b000;
      sample_loaded <= 1'b0;
    end else begin
      sample_delay  <= {sample_delay[1:0], smp_rd};
      sample_loaded <= sample_delay[2] && (state == PREPARE);
    end
  end

  // ---------------------------------------------------------------
  // Datapath clock
  // ---------------------------------------------------------------

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------

  logic [3:0][14:0] sample_next;
  logic [3:0][14:0] sample_current;

  // Derotated, times four, per component {a1 Q, a1 I, a0 Q, a0 I}
  always_ff @(posedge datapath_clk) begin
    phase_delay[0] <= smp_addr[1:0];
    phase_delay[1] <= phase_delay[0];
    phase_delay[2] <= phase_delay[1];
    if (sample_delay[2]) begin
      logic [25:0] rotated0;
      logic [25:0] rotated1;
      rotated0 = derotate(smp_data0, phase_delay[2]);
      rotated1 = derotate(smp_data1, phase_delay[2]);
      sample_next[0] <= {rotated0[12:0], 2'b00};
      sample_next[1] <= {rotated0[25:13], 2'b00};
      sample_next[2] <= {rotated1[12:0], 2'b00};
      sample_next[3] <= {rotated1[25:13], 2'b00};
    end
    if (issue_next_first) begin
      sample_current <= sample_next;
    end
  end

  // ---------------------------------------------------------------
  // Pipeline control, one set per stage
  // ---------------------------------------------------------------

  // Stage 0 is the issue stage, stage 5 the add-compare-select.
  logic [LANES-1:0][3:0]      issue_position;
  logic [5:1]                 stage_valid;
  logic [5:1][LANES-1:0][3:0] stage_position;
  logic [5:1]                 stage_parity;
  logic [5:1]                 stage_first_step;
  logic [5:1]                 stage_first_slot;
  logic [5:1]                 stage_last_slot;
  logic [5:1]                 stage_last_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    assign issue_position[lane] = slot_position(issue_slot, 1'(lane));
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue_valid};
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage_position[1]   <= issue_position;
    stage_parity[1]     <= issue_step[0];
    stage_first_step[1] <= (issue_step == 8'd0);
    stage_first_slot[1] <= (issue_slot == '0);
    stage_last_slot[1]  <= (issue_slot == SLOT_WIDTH'(SLOTS - 1));
    stage_last_step[1]  <= (issue_step == last_step);
    for (int s = 2; s < 6; s++) begin
      stage_position[s]   <= stage_position[s-1];
      stage_parity[s]     <= stage_parity[s-1];
      stage_first_step[s] <= stage_first_step[s-1];
      stage_first_slot[s] <= stage_first_slot[s-1];
      stage_last_slot[s]  <= stage_last_slot[s-1];
      stage_last_step[s]  <= stage_last_step[s-1];
    end
  end

  // ---------------------------------------------------------------
  // Metric and history banks
  // ---------------------------------------------------------------

  // Indexed by copy and position. A position with a second copy is
  // written in copy t mod 2 in step t and read from the other copy. Every
  // other position uses copy 0 only. Step 0 reads zeros.
  logic [29:0] metric_bank  [2][16];
  logic [3:0]  history_bank [2][16];

  logic [LANES-1:0][1:0]  acs_decision;
  logic [LANES-1:0][29:0] acs_metric;
  logic [LANES-1:0][3:0]  acs_history;

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[5]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] position;
        logic       copy;
        position = stage_position[5][lane];
        copy     = SECOND_COPY[position] && stage_parity[5];
        metric_bank[copy][position]  <= acs_metric[lane];
        history_bank[copy][position] <= acs_history[lane];
      end
    end
  end

  // ---------------------------------------------------------------
  // Survivor feedback values
  // ---------------------------------------------------------------

  // For each user and component the term of the older symbols,
  // -(h2*v(k-2) + h3*v(k-3) + h4*v(k-4)), takes one of four values for a
  // dropped bit 0, indexed by the history bit pair {hu_1, hu_0} (bit 1 is
  // the symbol -1). They are formed once a slot for every branch unit, so
  // the branch units only select.
  //
  // The masked tap sums are registered a cycle ahead of the values, so that
  // the gated tap clock, which arrives late, launches one add and not two.
  // The taps hold still from the cycle before an issue (see the tap
  // assertion below), so the sums equal those of the current taps.
  logic [1:0][3:0][17:0]      older_minus;
  logic [1:0][3:0][17:0]      older_plus;
  logic [1:0][3:0][17:0]      oldest;
  logic [1:0][3:0][3:0][17:0] feedback;

  always_ff @(posedge datapath_clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 4; c++) begin
        logic signed [17:0] tap2;
        logic signed [17:0] tap3;
        logic signed [17:0] tap4;
        tap2 = 18'($signed(taps[32*(10*(c/2) + 5*u + 2) + 16*(c%2) +: 16]));
        tap3 = 18'($signed(taps[32*(10*(c/2) + 5*u + 3) + 16*(c%2) +: 16]));
        tap4 = 18'($signed(taps[32*(10*(c/2) + 5*u + 4) + 16*(c%2) +: 16]));
        if (!symbol_present[u][2]) begin
          tap2 = 18'sd0;
        end
        if (!symbol_present[u][3]) begin
          tap3 = 18'sd0;
        end
        if (!symbol_present[u][4]) begin
          tap4 = 18'sd0;
        end
        older_minus[u][c] <= -tap2 - tap3;
        older_plus[u][c]  <= -tap2 + tap3;
        oldest[u][c]      <= tap4;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 4; c++) begin
        feedback[u][c][0] <= older_minus[u][c] - oldest[u][c];
        feedback[u][c][1] <= older_plus[u][c] - oldest[u][c];
        feedback[u][c][2] <= older_minus[u][c] + oldest[u][c];
        feedback[u][c][3] <= older_plus[u][c] + oldest[u][c];
      end
    end
  end

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][19:0]       common;
    logic [3:0][19:0]       common_stage2;
    logic [3:0][29:0]       candidate;
    logic [3:0][1:0]        predecessor_newest;
    logic [SLOT_WIDTH-1:0]  lane_slot;
    logic [1:0][1:0]        lane_present;
    logic [1:0]             lane_present_stage1;
    logic [3:0]             lane_position_stage1;

    // Lane copies of the issue slot and the newest symbol flags
    // The lane's first stages are placed beside the sample registers, far
    // from the issue control, so they read their own copies.
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        lane_slot <= '0;
      end else if (issue_next) begin
        lane_slot <= issue_next_first ? '0 : lane_slot + 1'b1;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        lane_present <= '0;
      end else if (symbol_load) begin
        lane_present <= {{1'b0, delay2 <= delay1}, {1'b0, delay1 <= delay2}};
      end else if (symbol_advance) begin
        lane_present[0] <= {lane_present[0][0], symbol_inside(symbol1 + 9'sd1)};
        lane_present[1] <= {lane_present[1][0], symbol_inside(symbol2 + 9'sd1)};
      end
    end

    // Stage 1 copies, which also give the branches their history position
    always_ff @(posedge datapath_clk) begin
      lane_present_stage1  <= lane_present[1];
      lane_position_stage1 <= slot_position(lane_slot, 1'(lane));
    end

    // Known symbols k and k-1 of the state, shared by its four branches,
    // user 1 in stage 0 and user 2 in stage 1
    always_ff @(posedge datapath_clk) begin
      logic [3:0] position;
      logic [3:0] position_stage1;
      position        = slot_position(lane_slot, 1'(lane));
      position_stage1 = lane_position_stage1;
      for (int c = 0; c < 4; c++) begin
        common[c]        <= 20'($signed(sample_current[c]))
                          - tap_term(taps, c, 0, position[0], lane_present[0][0])
                          - tap_term(taps, c, 1, position[2], lane_present[0][1]);
        common_stage2[c] <= common[c]
                          - tap_term(taps, c, 5, position_stage1[1], lane_present_stage1[0])
                          - tap_term(taps, c, 6, position_stage1[3], lane_present_stage1[1]);
      end
    end

    assert property (@(posedge clk) disable iff (!reset_n)
                     lane_slot == issue_slot
                     && lane_present[0] == symbol_present[0][1:0]
                     && lane_present[1] == symbol_present[1][1:0]);
    assert property (@(posedge clk) disable iff (!reset_n)
                     !stage_valid[1] || lane_position_stage1 == stage_position[1][lane]);

    for (genvar branch = 0; branch < 4; branch++) begin : g_branch
      logic [3:0]  history_position;
      logic [3:0]  metric_position;
      logic        history_copy;
      logic        metric_copy;
      logic [3:0]  history;
      logic [29:0] predecessor_metric;

      // The predecessor sits at position 4*decision + P.
      assign history_position   = {2'(branch), lane_position_stage1[3:2]};
      assign metric_position    = {2'(branch), stage_position[3][lane][3:2]};
      assign history_copy       = SECOND_COPY[history_position] && !stage_parity[1];
      assign metric_copy        = SECOND_COPY[metric_position] && !stage_parity[3];
      assign predecessor_metric = stage_first_step[3] ? 30'd0 : metric_bank[metric_copy][metric_position];

      // A history is read one cycle after its slot. The select of the
      // previous step may write the predecessor in that same cycle, so
      // that write is passed on directly.
      always_comb begin
        history = history_bank[history_copy][history_position];
        for (int writer = 0; writer < LANES; writer++) begin
          if (stage_valid[5]
              && stage_position[5][writer] == history_position
              && stage_parity[5] != stage_parity[1]) begin
            history = acs_history[writer];
          end
        end
        if (stage_first_step[1]) begin
          history = 4'd0;
        end
      end

      branch_unit #(
        .DECISION (branch)
      ) u_branch (
        .clk                (datapath_clk),
        .common             (common_stage2),
        .history            (history),
        .feedback           (feedback),
        .predecessor_metric (predecessor_metric),
        .candidate          (candidate[branch]),
        .predecessor_newest (predecessor_newest[branch])
      );
    end

    acs_unit u_acs (
      .candidate          (candidate),
      .predecessor_newest (predecessor_newest),
      .decision           (acs_decision[lane]),
      .metric             (acs_metric[lane]),
      .history            (acs_history[lane])
    );

  end

  // ---------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------

  logic [31:0]            decision_word;
  logic                   result_valid;
  logic                   result_first_slot;
  logic                   result_last_slot;
  logic                   result_last_step;
  logic [LANES-1:0][29:0] result_metric;
  logic [LANES-1:0][3:0]  result_state;
  logic [7:0]             decision_step;

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[5]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // Each write has a constant slot index. A variable start position here is
        // written back by Yosys as a negative part-select, which Verilator misreads.
        for (int state = 0; state < 16; state++) begin
          if (position_state(stage_position[5][lane]) == 4'(state)) begin
            decision_word[2*state +: 2] <= acs_decision[lane];
          end
        end
      end
    end
    result_first_slot <= stage_first_slot[5];
    result_last_slot  <= stage_last_slot[5];
    result_last_step  <= stage_last_step[5];
    for (int lane = 0; lane < LANES; lane++) begin
      result_metric[lane] <= acs_metric[lane];
      result_state[lane]  <= position_state(stage_position[5][lane]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid  <= 1'b0;
      decision_step <= 8'd0;
    end else begin
      result_valid <= stage_valid[5];
      if (start) begin
        decision_step <= 8'd0;
      end else if (result_valid && result_last_slot) begin
        decision_step <= decision_step + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Reliabilities and best end state
  // ---------------------------------------------------------------

  function automatic logic less(input logic [29:0] a, input logic [29:0] b);
    return 30'(a - b) >= 30'h2000_0000;
  endfunction

  // smallest[u][b] is the smallest metric of user u+1 with newest bit b.
  logic [1:0][1:0][29:0] smallest;
  logic [1:0][1:0]       smallest_seen;
  logic [29:0]           best_metric;
  logic [3:0]            best_state;
  logic                  step_end;
  logic                  step_end_last;
  logic [1:0][29:0]      difference;
  logic                  difference_valid;
  logic                  difference_last;
  logic [1:0][4:0]       magnitude;
  logic                  magnitude_valid;
  logic                  magnitude_last;
  logic [1:0]            reliability_field;
  logic [29:0]           reliability_word;
  logic [5:0]            reliability_index;
  logic                  reliability_write;

  always_ff @(posedge datapath_clk) begin
    if (result_valid) begin
      for (int u = 0; u < 2; u++) begin
        for (int b = 0; b < 2; b++) begin
          logic [29:0] value;
          logic        seen;
          value = smallest[u][b];
          seen  = !result_first_slot && smallest_seen[u][b];
          for (int lane = 0; lane < LANES; lane++) begin
            if (result_state[lane][2*u] == 1'(b)) begin
              if (!seen || less(result_metric[lane], value)) begin
                value = result_metric[lane];
              end
              seen = 1'b1;
            end
          end
          smallest[u][b]      <= value;
          smallest_seen[u][b] <= seen;
        end
      end
      begin
        logic [29:0] value;
        logic [3:0]  number;
        value  = best_metric;
        number = best_state;
        for (int lane = 0; lane < LANES; lane++) begin
          if ((result_first_slot && lane == 0)
              || less(result_metric[lane], value)
              || (result_metric[lane] == value && result_state[lane] < number)) begin
            value  = result_metric[lane];
            number = result_state[lane];
          end
        end
        best_metric <= value;
        best_state  <= number;
      end
    end
  end

  assign end_state = best_state;

  // Metric difference, both ways at once to keep the negation off the
  // path, then the shifted and limited magnitude and the packing
  always_ff @(posedge datapath_clk) begin
    for (int u = 0; u < 2; u++) begin
      logic [29:0] forward;
      logic [29:0] backward;
      logic [29:0] shifted;
      forward       = smallest[u][0] - smallest[u][1];
      backward      = smallest[u][1] - smallest[u][0];
      difference[u] <= forward[29] ? backward : forward;
      shifted       = difference[u] >> shift;
      magnitude[u]  <= (shifted[29:5] != 25'd0) ? 5'd31 : shifted[4:0];
    end
    if (magnitude_valid) begin
      case (reliability_field)
        2'd0:    reliability_word <= {20'd0, magnitude[1], magnitude[0]};
        2'd1:    reliability_word[19:10] <= {magnitude[1], magnitude[0]};
        default: reliability_word[29:20] <= {magnitude[1], magnitude[0]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_end           <= 1'b0;
      step_end_last      <= 1'b0;
      difference_valid   <= 1'b0;
      difference_last    <= 1'b0;
      magnitude_valid    <= 1'b0;
      magnitude_last     <= 1'b0;
      reliability_field        <= 2'd0;
      reliability_index        <= 6'd0;
      reliability_write        <= 1'b0;
      reliability_last_written <= 1'b0;
    end else begin
      step_end           <= result_valid && result_last_slot;
      step_end_last      <= result_valid && result_last_slot && result_last_step;
      difference_valid   <= step_end;
      difference_last    <= step_end_last;
      magnitude_valid    <= difference_valid;
      magnitude_last     <= difference_last;
      reliability_write        <= magnitude_valid && (magnitude_last || reliability_field == 2'd2);
      reliability_last_written <= magnitude_valid && magnitude_last;
      if (start) begin
        reliability_field <= 2'd0;
        reliability_index <= 6'd0;
      end else begin
        if (reliability_write) begin
          reliability_index <= reliability_index + 6'd1;
        end
        if (magnitude_valid) begin
          reliability_field <= (reliability_field == 2'd2) ? 2'd0 : reliability_field + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Survivor memory writes
  // ---------------------------------------------------------------

  // A decision word leaves one cycle after its step's last select and
  // a reliability word five cycles later, so the two never meet.
  always_comb begin
    surv_write   = 1'b0;
    surv_address = 8'd0;
    surv_data    = 32'd0;
    if (result_valid && result_last_slot) begin
      surv_write   = 1'b1;
      surv_address = decision_step;
      surv_data    = decision_word;
    end else if (reliability_write) begin
      surv_write   = 1'b1;
      surv_address = 8'(RELIABILITY_BASE) + 8'(reliability_index);
      surv_data    = {2'b00, reliability_word};
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // The tap broadcast may take two cycles. The first capture comes at
  // least two cycles after the last tap write, and no write comes while
  // a stage that reads the taps is busy. The tap register is clocked
  // only by its write strobe, so this also holds it still.
  logic tap_capture;
  assign tap_capture = issue_valid || stage_valid[1] || stage_valid[2];

  assert property (@(posedge clk) disable iff (!reset_n) !tap_capture || (!tap_write && !$past(tap_write)))
    else $error("trellis: tap register written within two cycles of a branch-unit capture");

  assert property (@(posedge clk) disable iff (!reset_n) !(result_valid && result_last_slot && reliability_write))
    else $error("trellis: decision and reliability writes collide");

endmodule
