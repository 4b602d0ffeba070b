// ---------------------------------------------------------------
// correlator.sv  Lag and window correlations of both users
// ---------------------------------------------------------------

module correlator
  import crabeater_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    pass1_start,
  input  logic                    pass2_start,
  input  logic [1:0]              rank,
  input  logic [3:0]              lag1,
  input  logic [3:0]              lag2,
  input  logic [25:0]             train1,
  input  logic [25:0]             train2,
  input  logic                    half,
  output logic                    read_valid,
  output logic [7:0]              read_address,
  input  logic [23:0]             sample0,
  input  logic [23:0]             sample1,
  output logic                    square_valid,
  output logic [12:0]             square_value [4],
  input  logic [34:0]             square [4],
  output logic                    energy_valid,
  output logic                    energy_user,
  output logic [3:0]              energy_lag,
  output logic [ENERGY_WIDTH-1:0] energy,
  output logic                    window_request,
  output logic [7:0]              window_address,
  output logic [63:0]             window_data,
  input  logic                    window_grant,
  output logic                    done
);

  localparam int ACC_WIDTH   = 17;
  localparam int COMPONENT   = DEROT_WIDTH;
  localparam int ENERGY_BITS = 25;

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    PASS2_READ,
    PASS2_WAIT,
    PASS2_WRITE
  } step_t;

  step_t       step;
  logic        user;
  logic [1:0]  group;
  logic [4:0]  position;
  logic [7:0]  sample_n;
  logic [7:0]  last_n;
  logic [1:0]  window_rank;
  logic [3:0]  window_lag [2];
  logic [2:0]  word;
  logic [25:0] train;

  logic        s0_active;
  logic        s0_pass2;
  logic        s0_last;
  logic [7:0]  s0_n;
  logic [3:0]  s0_base;

  logic        s1_active;
  logic        s1_read;
  logic        s1_pass2;
  logic        s1_last;
  logic        s1_user;
  logic [1:0]  s1_phase;
  logic [1:0]  s1_group;
  logic [4:0]  s1_position;
  logic [7:0]  s1_offset;

  logic        s2_active;
  logic        s2_read;
  logic        s2_pass2;
  logic        s2_last;
  logic        s2_user;
  logic [1:0]  s2_phase;
  logic [1:0]  s2_group;
  logic [4:0]  s2_position;
  logic        s2_valid [TAP_COUNT];
  logic        s2_first [TAP_COUNT];
  logic        s2_negative [TAP_COUNT];

  logic        s3_active;
  logic        s3_read;
  logic        s3_pass2;
  logic        s3_last;
  logic        s3_user;
  logic [1:0]  s3_group;
  logic [4:0]  s3_position;
  logic        s3_valid [TAP_COUNT];
  logic        s3_first [TAP_COUNT];
  logic        s3_negative_i [TAP_COUNT];
  logic        s3_negative_q [TAP_COUNT];
  logic        s3_swap;

  logic        s4_active;
  logic        s4_pass2;
  logic        s4_last;
  logic        s4_user;
  logic [1:0]  s4_group;
  logic [4:0]  s4_position;
  logic        s4_first [TAP_COUNT];
  logic        s4_enable [TAP_COUNT];
  logic        s4_negative_i [TAP_COUNT];
  logic        s4_negative_q [TAP_COUNT];
  logic        s4_swap;

  // ---------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------

  // The accumulators serve one user at a time, user 1 first. Pass 1 runs
  // four groups of four lags per user. Group g reads samples 4g+66 to
  // 4g+84 in positions 0 to 18 and idles in position 19. Pass 2 reads the
  // 30 samples of one user's window and writes its five words before the
  // other user's window is read.
  always_comb begin
    s0_active = step == PASS1 || step == PASS2_READ;
    s0_pass2  = step == PASS2_READ;
    if (s0_pass2) begin
      s0_n       = sample_n;
      s0_base    = window_lag[user];
      s0_last    = sample_n == last_n;
      read_valid = 1'b1;
    end else begin
      s0_n       = 8'd66 + {4'd0, group, 2'd0} + {3'd0, position};
      s0_base    = {group, 2'd0};
      s0_last    = 1'b0;
      read_valid = s0_active && position != 5'd19;
    end
  end

  assign read_address = s0_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step          <= IDLE;
      user          <= 1'b0;
      group         <= 2'd0;
      position      <= 5'd0;
      sample_n      <= 8'd0;
      last_n        <= 8'd0;
      window_rank   <= 2'd0;
      window_lag[0] <= 4'd0;
      window_lag[1] <= 4'd0;
      word          <= 3'd0;
    end else begin
      case (step)
        IDLE: begin
          user     <= 1'b0;
          group    <= 2'd0;
          position <= 5'd0;
          word     <= 3'd0;
          if (pass1_start) begin
            step <= PASS1;
          end else if (pass2_start) begin
            step          <= PASS2_READ;
            window_rank   <= rank;
            window_lag[0] <= lag1;
            window_lag[1] <= lag2;
            sample_n      <= 8'(TRAIN_FIRST) + {4'd0, lag1};
            last_n        <= 8'(TRAIN_FIRST + TRAIN_LENGTH + TAP_COUNT - 2) + {4'd0, lag1};
          end
        end
        PASS1: begin
          if (position == 5'd19) begin
            position <= 5'd0;
            group    <= group + 2'd1;
            if (group == 2'd3) begin
              user <= 1'b1;
              if (user) begin
                step <= IDLE;
              end
            end
          end else begin
            position <= position + 5'd1;
          end
        end
        PASS2_READ: begin
          sample_n <= sample_n + 8'd1;
          if (s0_last) begin
            step <= PASS2_WAIT;
          end
        end
        PASS2_WAIT: begin
          if (s4_last) begin
            step <= PASS2_WRITE;
          end
        end
        PASS2_WRITE: begin
          if (window_grant && word == 3'd4) begin
            word     <= 3'd0;
            user     <= 1'b1;
            sample_n <= 8'(TRAIN_FIRST) + {4'd0, window_lag[1]};
            last_n   <= 8'(TRAIN_FIRST + TRAIN_LENGTH + TAP_COUNT - 2) + {4'd0, window_lag[1]};
            step     <= user ? IDLE : PASS2_READ;
          end else if (window_grant) begin
            word <= word + 3'd1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Symbol selection, four cycles ahead of the sample data
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_active <= 1'b0;
      s1_read   <= 1'b0;
      s1_last   <= 1'b0;
      s2_active <= 1'b0;
      s2_read   <= 1'b0;
      s2_last   <= 1'b0;
      s3_active <= 1'b0;
      s3_read   <= 1'b0;
      s3_last   <= 1'b0;
      s4_active <= 1'b0;
      s4_last   <= 1'b0;
    end else begin
      s1_active <= s0_active;
      s1_read   <= read_valid;
      s1_last   <= s0_active && s0_last;
      s2_active <= s1_active;
      s2_read   <= s1_read;
      s2_last   <= s1_last;
      s3_active <= s2_active;
      s3_read   <= s2_read;
      s3_last   <= s2_last;
      s4_active <= s3_active;
      s4_last   <= s3_last;
    end
  end

  // Offset n - 61 - base of the user's tap 0 symbol
  always_ff @(posedge clk) begin
    s1_pass2    <= s0_pass2;
    s1_user     <= user;
    s1_phase    <= s0_n[1:0];
    s1_group    <= group;
    s1_position <= position;
    s1_offset   <= s0_n - 8'(TRAIN_FIRST) - {4'd0, s0_base};
  end

  assign train = s1_user ? train2 : train1;

  // Training symbol m = offset - l of every tap
  for (genvar tap = 0; tap < TAP_COUNT; tap++) begin : g_symbol
    logic signed [7:0] symbol;
    logic              in_pass1;
    logic              in_pass2;

    assign symbol   = $signed(s1_offset - 8'(tap));
    assign in_pass1 = tap != 4 && symbol >= 8'sd5 && symbol <= 8'sd20;
    assign in_pass2 = symbol >= 8'sd0 && symbol <= 8'sd25;

    always_ff @(posedge clk) begin
      s2_valid[tap]    <= s1_pass2 ? in_pass2 : in_pass1;
      s2_first[tap]    <= symbol == (s1_pass2 ? 8'sd0 : 8'sd5);
      s2_negative[tap] <= train[symbol[4:0]];
    end

    // Derotation takes Q for I on odd phases. Its sign, negative for I in
    // phases 2 and 3 and for Q in phases 1 and 2, joins the training sign.
    always_ff @(posedge clk) begin
      s3_valid[tap]      <= s2_valid[tap];
      s3_first[tap]      <= s2_first[tap];
      s3_negative_i[tap] <= s2_phase[1] ^ s2_negative[tap];
      s3_negative_q[tap] <= s2_phase[1] ^ s2_phase[0] ^ s2_negative[tap];
    end

    // A tap without a symbol in this sample keeps its clock off
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s4_enable[tap] <= 1'b0;
      end else begin
        s4_enable[tap] <= s3_read && s3_valid[tap];
      end
    end

    always_ff @(posedge clk) begin
      s4_first[tap]      <= s3_first[tap];
      s4_negative_i[tap] <= s3_negative_i[tap];
      s4_negative_q[tap] <= s3_negative_q[tap];
    end
  end

  always_ff @(posedge clk) begin
    s2_pass2    <= s1_pass2;
    s2_user     <= s1_user;
    s2_phase    <= s1_phase;
    s2_group    <= s1_group;
    s2_position <= s1_position;
    s3_pass2    <= s2_pass2;
    s3_user     <= s2_user;
    s3_swap     <= s2_phase[0];
    s3_group    <= s2_group;
    s3_position <= s2_position;
    s4_pass2    <= s3_pass2;
    s4_user     <= s3_user;
    s4_swap     <= s3_swap;
    s4_group    <= s3_group;
    s4_position <= s3_position;
  end

  // ---------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------

  logic [COMPONENT-1:0]        select_i [2];
  logic [COMPONENT-1:0]        select_q [2];
  logic signed [ACC_WIDTH-1:0] acc_i [TAP_COUNT][2];
  logic signed [ACC_WIDTH-1:0] acc_q [TAP_COUNT][2];

  // Components of the derotated sample before its sign
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_select
    logic [COMPONENT-1:0] in_i;
    logic [COMPONENT-1:0] in_q;

    assign in_i = COMPONENT'($signed(antenna == 0 ? sample0[11:0] : sample1[11:0]));
    assign in_q = COMPONENT'($signed(antenna == 0 ? sample0[23:12] : sample1[23:12]));
    assign select_i[antenna] = s4_swap ? in_q : in_i;
    assign select_q[antenna] = s4_swap ? in_i : in_q;
  end

  // A negative term is added as its one's complement plus a carry
  for (genvar tap = 0; tap < TAP_COUNT; tap++) begin : g_acc_tap
    logic acc_clk;

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (s4_enable[tap]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    // The registers are local to each tap, because an array of registers
    // on five clocks is taken by synthesis for a memory.
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_acc_antenna
      logic [COMPONENT-1:0]        term_i;
      logic [COMPONENT-1:0]        term_q;
      logic signed [ACC_WIDTH-1:0] total_i;
      logic signed [ACC_WIDTH-1:0] total_q;

      assign term_i = select_i[antenna] ^ {COMPONENT{s4_negative_i[tap]}};
      assign term_q = select_q[antenna] ^ {COMPONENT{s4_negative_q[tap]}};

      always_ff @(posedge acc_clk) begin
        total_i <= (s4_first[tap] ? '0 : total_i) + ACC_WIDTH'($signed(term_i)) + ACC_WIDTH'(s4_negative_i[tap]);
        total_q <= (s4_first[tap] ? '0 : total_q) + ACC_WIDTH'($signed(term_q)) + ACC_WIDTH'(s4_negative_q[tap]);
      end

      assign acc_i[tap][antenna] = total_i;
      assign acc_q[tap][antenna] = total_q;
    end
  end

  // ---------------------------------------------------------------
  // Lag energies of pass 1
  // ---------------------------------------------------------------

  // Slot k of a group holds its final value from position k+16 until the
  // next group loads it at position k+20, and is taken at position k+16.
  logic       capture;
  logic       capture_last;
  logic [1:0] capture_slot;

  assign capture      = s4_active && !s4_pass2 && s4_position >= 5'd16;
  assign capture_slot = s4_position[1:0];
  assign capture_last = capture && s4_user && s4_group == 2'd3 && capture_slot == 2'd3;

  logic                 e1_valid;
  logic                 e1_last;
  logic                 e1_user;
  logic [3:0]           e1_lag;
  logic [COMPONENT-1:0] e1_value [4];
  logic                 e2_valid;
  logic                 e2_last;
  logic                 e2_user;
  logic [3:0]           e2_lag;
  logic                 e3_valid;
  logic                 e3_last;
  logic                 e3_user;
  logic [3:0]           e3_lag;
  logic                 energy_last;
  logic                 pass1_done;
  logic                 energy_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      e1_valid     <= 1'b0;
      e1_last      <= 1'b0;
      e2_valid     <= 1'b0;
      e2_last      <= 1'b0;
      e3_valid     <= 1'b0;
      e3_last      <= 1'b0;
      energy_valid <= 1'b0;
      energy_last  <= 1'b0;
      pass1_done   <= 1'b0;
    end else begin
      e1_valid     <= capture;
      e1_last      <= capture_last;
      e2_valid     <= e1_valid;
      e2_last      <= e1_last;
      e3_valid     <= e2_valid;
      e3_last      <= e2_last;
      energy_valid <= e3_valid;
      energy_last  <= e3_last;
      pass1_done   <= energy_valid && energy_last;
    end
  end

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (capture || e1_valid || e2_valid || e3_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  // Components scaled by 2^-4, squared in the square bank, summed. They
  // go to the square bank folded, sign above the value xor the sign, and
  // are zero between captures because the square bank ORs its sources.
  logic [COMPONENT-1:0] scaled [4];

  assign scaled[0] = COMPONENT'(acc_i[{1'b0, capture_slot}][0] >>> 4);
  assign scaled[1] = COMPONENT'(acc_q[{1'b0, capture_slot}][0] >>> 4);
  assign scaled[2] = COMPONENT'(acc_i[{1'b0, capture_slot}][1] >>> 4);
  assign scaled[3] = COMPONENT'(acc_q[{1'b0, capture_slot}][1] >>> 4);

  always_ff @(posedge energy_clk) begin
    e1_user <= s4_user;
    e1_lag  <= {s4_group, capture_slot};
  end

  always_ff @(posedge energy_clk or negedge reset_n) begin
    if (!reset_n) begin
      e1_value <= '{default: '0};
    end else begin
      for (int index = 0; index < 4; index++) begin
        e1_value[index] <= capture ? scaled[index] ^ {1'b0, {(COMPONENT-1){scaled[index][COMPONENT-1]}}} : '0;
      end
    end
  end

  assign square_valid = e1_valid;
  assign square_value = e1_value;

  always_ff @(posedge energy_clk) begin
    e2_user <= e1_user;
    e2_lag  <= e1_lag;
    e3_user <= e2_user;
    e3_lag  <= e2_lag;
  end

  // Each component is at most 2^11 after the scaling, so four squares fit
  // in ENERGY_BITS and the bits above stay zero.
  logic [ENERGY_BITS-1:0] energy_sum;

  assign energy_sum = ENERGY_BITS'(square[0]) + ENERGY_BITS'(square[1])
                    + ENERGY_BITS'(square[2]) + ENERGY_BITS'(square[3]);

  always_ff @(posedge energy_clk) begin
    energy_user <= e3_user;
    energy_lag  <= e3_lag;
    energy      <= ENERGY_WIDTH'(energy_sum);
  end

  // ---------------------------------------------------------------
  // Window correlations of pass 2
  // ---------------------------------------------------------------

  // Word w of a user and rank holds the values of index 2w (low half) and
  // 2w + 1 (high half), where index = 5a + l.
  logic [63:0] window_word [5];

  for (genvar offset = 0; offset < 5; offset++) begin : g_word
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int INDEX   = 2 * offset + part;
      localparam int ANTENNA = INDEX / 5;
      localparam int TAP     = INDEX % 5;

      assign window_word[offset][32*part +: 32] =
        {16'(acc_q[TAP][ANTENNA] >>> 2), 16'(acc_i[TAP][ANTENNA] >>> 2)};
    end
  end

  assign window_request = step == PASS2_WRITE;
  assign window_data    = window_word[word];
  assign window_address = {half, 7'(WINDOW_BASE) + 7'd5 * ({5'd0, window_rank} + (user ? 7'd3 : 7'd0))
                                 + {4'd0, word}};

  // Pass 1 ends a cycle after the last energy strobe, once the sorter holds it
  assign done = pass1_done || (step == PASS2_WRITE && window_grant && word == 3'd4 && user);

endmodule
