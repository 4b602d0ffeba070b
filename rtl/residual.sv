// ---------------------------------------------------------------
// residual.sv  Candidate residuals, tap eligibility and tap store
// ---------------------------------------------------------------

module residual
  import crabeater_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic [639:0]                     taps,
  input  logic [3:0]                       delay1,
  input  logic [3:0]                       delay2,
  input  logic [25:0]                      train1,
  input  logic [25:0]                      train2,
  input  logic                             half,
  input  logic [3:0]                       candidate,
  output logic                             read_valid,
  output logic [7:0]                       read_address,
  input  logic [23:0]                      sample0,
  input  logic [23:0]                      sample1,
  output logic                             write_request,
  output logic [7:0]                       write_address,
  output logic [63:0]                      write_data,
  input  logic                             write_grant,
  output logic                             square_valid,
  output logic [17:0]                      square_value [4],
  input  logic [34:0]                      square [4],
  output logic                             done,
  output logic signed [RESIDUAL_WIDTH-1:0] residual1,
  output logic signed [RESIDUAL_WIDTH-1:0] residual2,
  output logic                             eligible
);

  localparam int SUM       = TAP_WIDTH + 4;
  localparam int ERROR     = 18;
  localparam int SQUARE    = 2 * ERROR;
  localparam int ENERGY    = SQUARE - 10 + 1;
  localparam int STRENGTH  = TAP_WIDTH + 3;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    TAPS,
    FINISH
  } step_t;

  step_t       step;
  logic [3:0]  delay [2];
  logic [25:0] train [2];
  logic [3:0]  store_candidate;
  logic [7:0]  read_n;
  logic [7:0]  last_n;
  logic [1:0]  read_target;
  logic [3:0]  tap_step;
  logic        advance;

  // Tap copy, rotated one tap group per step while the taps are stored
  logic [31:0] tap_reg [2][10];
  logic        tap_clk;

  assign train[0] = train1;
  assign train[1] = train2;

  // 3:2 compressor, carry row above the sum row
  function automatic logic [2*SUM-1:0] compress(input logic [SUM-1:0] first, input logic [SUM-1:0] second,
                                               input logic [SUM-1:0] third);
    logic [SUM-2:0] majority;
    majority = (first[SUM-2:0] & second[SUM-2:0]) | (first[SUM-2:0] & third[SUM-2:0])
             | (second[SUM-2:0] & third[SUM-2:0]);
    return {majority, 1'b0, first ^ second ^ third};
  endfunction

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  // The prediction of a sample does not depend on whose span it lies in,
  // so the union of the two spans is read once and each error energy is
  // added to the residual of every span that holds its sample. The
  // squarers serve the sample errors first and then, once the sample
  // pipeline has drained, the tap energies of the store steps.
  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic x_valid;
  logic pair_valid;
  logic s_valid;
  logic t_valid;
  logic m_valid;
  logic strength_valid;

  assign read_valid     = step == READ;
  assign read_address   = read_n;
  assign read_target[0] = read_n >= 8'd65 + {4'd0, delay[0]} && read_n <= 8'd86 + {4'd0, delay[0]};
  assign read_target[1] = read_n >= 8'd65 + {4'd0, delay[1]} && read_n <= 8'd86 + {4'd0, delay[1]};
  assign write_request  = step == TAPS;
  assign advance        = write_request && write_grant;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step            <= IDLE;
      delay[0]        <= 4'd0;
      delay[1]        <= 4'd0;
      store_candidate <= 4'd0;
      read_n          <= 8'd0;
      last_n          <= 8'd0;
      tap_step        <= 4'd0;
      done            <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        IDLE: begin
          tap_step <= 4'd0;
          if (start) begin
            step            <= READ;
            delay[0]        <= delay1;
            delay[1]        <= delay2;
            store_candidate <= candidate;
            read_n          <= 8'd65 + {4'd0, (delay1 < delay2) ? delay1 : delay2};
            last_n          <= 8'd86 + {4'd0, (delay1 < delay2) ? delay2 : delay1};
          end
        end
        READ: begin
          read_n <= read_n + 8'd1;
          if (read_n == last_n) begin
            step <= DRAIN;
          end
        end
        DRAIN: begin
          if (!(c1_valid || c2_valid || c3_valid || c4_valid || c5_valid)) begin
            step <= TAPS;
          end
        end
        TAPS: begin
          if (advance) begin
            tap_step <= tap_step + 4'd1;
            if (tap_step == 4'd9) begin
              step <= FINISH;
            end
          end
        end
        FINISH: begin
          if (!(x_valid || pair_valid || s_valid || t_valid)) begin
            step <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Tap copy and tap store
  // ---------------------------------------------------------------

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (start || advance),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_tap_antenna
    for (genvar group = 0; group < 10; group++) begin : g_tap_group
      always_ff @(posedge tap_clk) begin
        if (start) begin
          tap_reg[antenna][group] <= taps[32*(10*antenna + group) +: 32];
        end else begin
          tap_reg[antenna][group] <= tap_reg[antenna][(group + 1) % 10];
        end
      end
    end
  end

  // After k rotations slot j holds tap group j + k. An even step stores
  // antenna 0 taps k and k + 1 as word k/2, an odd step antenna 1 taps
  // k - 1 and k as word 5 + k/2.
  assign write_address = {half, 7'(7'd10 * {3'd0, store_candidate}
                                   + (tap_step[0] ? 7'd5 : 7'd0) + {4'd0, tap_step[3:1]})};
  assign write_data    = tap_step[0] ? {tap_reg[1][0], tap_reg[1][9]} : {tap_reg[0][1], tap_reg[0][0]};

  // ---------------------------------------------------------------
  // Error of each sample against its known symbols
  // ---------------------------------------------------------------

  logic [7:0]             c1_n;
  logic [7:0]             c2_n;
  logic [7:0]             c3_offset [2];
  logic [1:0]             c3_phase;
  logic [1:0]             c1_target;
  logic [1:0]             c2_target;
  logic [1:0]             c3_target;
  logic [1:0]             c4_target;
  logic [1:0]             c5_target;
  logic [1:0]             c6_target;
  logic [1:0]             c4_phase;
  logic                   c4_plus [2][TAP_COUNT];
  logic                   c4_minus [2][TAP_COUNT];
  logic [3:0]             c4_count [2];
  logic [SUM-1:0]         c5_sum [2][2];
  logic [SUM-1:0]         c5_carry [2][2];
  logic                   datapath_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
    end else begin
      c1_valid <= read_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start || step != IDLE),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The sample reaches stage 4, so its index runs three stages ahead.
  // Stage 3 holds the offset n - 61 - d_v of each user's tap 0 symbol.
  always_ff @(posedge datapath_clk) begin
    c1_n      <= read_address;
    c2_n      <= c1_n;
    c3_phase  <= c2_n[1:0];
    c1_target <= read_target;
    c2_target <= c1_target;
    c3_target <= c2_target;
    c4_target <= c3_target;
    c5_target <= c4_target;
    c6_target <= c5_target;
    c4_phase  <= c3_phase;
  end

  // Known symbols w(v, n - d_v - l) of both users as one flag per sign.
  // A tap of symbol +1 enters the error as its one's complement, so the
  // count of such taps, and the derotation carry, join as one small row.
  logic [3:0] plus_count;
  logic       plus [2][TAP_COUNT];

  for (genvar user = 0; user < 2; user++) begin : g_known_user
    always_ff @(posedge datapath_clk) begin
      c3_offset[user] <= c2_n - 8'(TRAIN_FIRST) - {4'd0, delay[user]};
    end

    for (genvar tap = 0; tap < TAP_COUNT; tap++) begin : g_known_tap
      logic signed [7:0] symbol;
      logic              known;

      assign symbol          = $signed(c3_offset[user] - 8'(tap));
      assign known           = symbol >= 8'sd0 && symbol <= 8'sd25;
      assign plus[user][tap] = known && !train[user][symbol[4:0]];

      always_ff @(posedge datapath_clk) begin
        c4_plus[user][tap]  <= plus[user][tap];
        c4_minus[user][tap] <= known && train[user][symbol[4:0]];
      end
    end
  end

  always_comb begin
    plus_count = 4'd0;
    for (int user = 0; user < 2; user++) begin
      for (int tap = 0; tap < TAP_COUNT; tap++) begin
        plus_count = plus_count + 4'(plus[user][tap]);
      end
    end
  end

  // Derotation negates I in phases 2 and 3 and Q in phases 1 and 2
  always_ff @(posedge datapath_clk) begin
    c4_count[0] <= plus_count + {1'b0, c3_phase[1], 2'b00};
    c4_count[1] <= plus_count + {1'b0, c3_phase[1] ^ c3_phase[0], 2'b00};
  end

  // Error rows in carry-save form. Every signed row enters with its sign
  // bit inverted, which adds 2^15 to each tap row and 2^13 to the sample
  // row, and one constant row takes the total off again modulo 2^20.
  localparam logic [SUM-1:0] ROW_OFFSET = SUM'(-(10 * 2 ** 15 + 2 ** 13));

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_rows
    logic [SAMPLE_WIDTH-1:0] in_i;
    logic [SAMPLE_WIDTH-1:0] in_q;
    logic [SAMPLE_WIDTH-1:0] select [2];
    logic                    negative [2];

    assign in_i        = antenna == 0 ? sample0[11:0] : sample1[11:0];
    assign in_q        = antenna == 0 ? sample0[23:12] : sample1[23:12];
    assign select[0]   = c4_phase[0] ? in_q : in_i;
    assign select[1]   = c4_phase[0] ? in_i : in_q;
    assign negative[0] = c4_phase[1];
    assign negative[1] = c4_phase[1] ^ c4_phase[0];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [SAMPLE_WIDTH-1:0] folded;
      logic [SUM-1:0]          row [12];
      logic [SUM-1:0]          level1 [8];
      logic [SUM-1:0]          level2 [6];
      logic [SUM-1:0]          level3 [4];
      logic [SUM-1:0]          level4 [3];

      assign folded  = select[part] ^ {SAMPLE_WIDTH{negative[part]}};
      assign row[10] = SUM'({~folded[SAMPLE_WIDTH-1], folded[SAMPLE_WIDTH-2:0], 2'b00});
      assign row[11] = ROW_OFFSET | SUM'(c4_count[part]);

      for (genvar index = 0; index < 10; index++) begin : g_tap_row
        localparam int USER = index / TAP_COUNT;
        localparam int TAP  = index % TAP_COUNT;

        logic [TAP_WIDTH-1:0] value;
        logic [TAP_WIDTH-1:0] term;

        assign value      = tap_reg[antenna][index][16*part +: 16];
        assign term       = (value & {TAP_WIDTH{c4_minus[USER][TAP]}})
                          | (~value & {TAP_WIDTH{c4_plus[USER][TAP]}});
        assign row[index] = SUM'({~term[TAP_WIDTH-1], term[TAP_WIDTH-2:0]});
      end

      // Twelve rows to two in five levels of 3:2 compressors
      for (genvar group = 0; group < 4; group++) begin : g_level1
        assign {level1[2*group+1], level1[2*group]} =
          compress(row[3*group], row[3*group+1], row[3*group+2]);
      end

      assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
      assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
      assign level2[4]              = level1[6];
      assign level2[5]              = level1[7];
      assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
      assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
      assign level4[2]              = level3[3];

      always_ff @(posedge datapath_clk) begin
        {c5_carry[antenna][part], c5_sum[antenna][part]} <= compress(level4[0], level4[1], level4[2]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Squarer stages, shared by sample errors and tap energies
  // ---------------------------------------------------------------

  logic signed [ERROR-1:0]   error [2][2];
  logic [ERROR-1:0]          x_value [4];
  logic [1:0]                x_target;
  logic                      x_subtract;
  logic [3:0]                x_count;
  logic [1:0]                pair_target;
  logic                      pair_subtract;
  logic [3:0]                pair_count;
  logic [1:0]                s_target;
  logic                      s_subtract;
  logic [3:0]                s_count;
  logic [ENERGY-1:0]         t_energy;
  logic [1:0]                t_target;
  logic                      t_subtract;
  logic [3:0]                t_count;
  logic [RESIDUAL_WIDTH-1:0] m_term;
  logic [1:0]                m_target;
  logic [3:0]                store_count;
  logic                      store_span;

  // Error e = clip18(4y - P), which lies within 20 bits before the clip.
  // The add is split in two registered halves, and the low half's carry
  // joins the high half in the cycle after, together with the clip.
  localparam int LOW_WIDTH = SUM / 2;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_error
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [LOW_WIDTH:0]       c6_low;
      logic [SUM-LOW_WIDTH-1:0] c6_high;
      logic [SUM-1:0]           difference;

      always_ff @(posedge datapath_clk) begin
        c6_low  <= (LOW_WIDTH+1)'(c5_sum[antenna][part][LOW_WIDTH-1:0])
                 + (LOW_WIDTH+1)'(c5_carry[antenna][part][LOW_WIDTH-1:0]);
        c6_high <= c5_sum[antenna][part][SUM-1:LOW_WIDTH] + c5_carry[antenna][part][SUM-1:LOW_WIDTH];
      end

      assign difference = {c6_high + (SUM-LOW_WIDTH)'(c6_low[LOW_WIDTH]), c6_low[LOW_WIDTH-1:0]};
      assign error[antenna][part] = difference[SUM-1:ERROR-1] == {(SUM-ERROR+1){difference[SUM-1]}}
                                  ? ERROR'(difference)
                                  : {difference[SUM-1], {(ERROR-1){~difference[SUM-1]}}};
    end
  end

  // Samples of span u in which tap l of the other user v sees unknown
  // data: with s = d_u - d_v - l, s of them for s >= 0, none for
  // -4 <= s < 0 and -s - 4 below.
  logic [2:0]        store_tap;
  logic signed [5:0] store_shift;

  assign store_span  = tap_step < 4'd5;
  assign store_tap   = store_span ? tap_step[2:0] : 3'(tap_step - 4'd5);
  assign store_shift = $signed({2'b00, delay[store_span]}) - $signed({2'b00, delay[!store_span]})
                     - $signed({3'b000, store_tap});
  assign store_count = store_shift >= 6'sd0 ? 4'(store_shift)
                     : store_shift >= -6'sd4 ? 4'd0 : 4'(-store_shift - 6'sd4);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      x_valid    <= 1'b0;
      pair_valid <= 1'b0;
      s_valid    <= 1'b0;
      t_valid    <= 1'b0;
      m_valid    <= 1'b0;
    end else begin
      x_valid    <= c6_valid || advance;
      pair_valid <= x_valid;
      s_valid    <= pair_valid;
      t_valid    <= s_valid;
      m_valid    <= t_valid;
    end
  end

  // Squarer operands, folded as sign above the value xor the sign. The
  // square bank merges its two sources with an OR, so the operands must
  // be zero in every cycle without a valid value.
  function automatic logic [ERROR-1:0] fold(input logic [ERROR-1:0] value);
    return value ^ {1'b0, {(ERROR-1){value[ERROR-1]}}};
  endfunction

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      x_value <= '{default: '0};
    end else if (advance) begin
      x_value[0] <= fold(ERROR'($signed(tap_reg[0][0][15:0])));
      x_value[1] <= fold(ERROR'($signed(tap_reg[0][0][31:16])));
      x_value[2] <= fold(ERROR'($signed(tap_reg[1][0][15:0])));
      x_value[3] <= fold(ERROR'($signed(tap_reg[1][0][31:16])));
    end else if (c6_valid) begin
      x_value[0] <= fold(error[0][0]);
      x_value[1] <= fold(error[0][1]);
      x_value[2] <= fold(error[1][0]);
      x_value[3] <= fold(error[1][1]);
    end else begin
      x_value <= '{default: '0};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (advance) begin
      x_target   <= store_span ? 2'b10 : 2'b01;
      x_subtract <= 1'b1;
      x_count    <= store_count;
    end else begin
      x_target   <= c6_target;
      x_subtract <= 1'b0;
      x_count    <= 4'd1;
    end
  end

  assign square_valid = x_valid;
  assign square_value = x_value;

  // Stage fields beside the square bank
  always_ff @(posedge datapath_clk) begin
    pair_target   <= x_target;
    pair_subtract <= x_subtract;
    pair_count    <= x_count;
    s_target      <= pair_target;
    s_subtract    <= pair_subtract;
    s_count       <= pair_count;
  end

  // Each antenna's energy is scaled by 2^-10 before the antennas are added
  logic [SQUARE-1:0] antenna_energy [2];

  assign antenna_energy[0] = {1'b0, square[0]} + {1'b0, square[1]};
  assign antenna_energy[1] = {1'b0, square[2]} + {1'b0, square[3]};

  always_ff @(posedge datapath_clk) begin
    t_energy   <= (ENERGY'(antenna_energy[0] >> 10) + ENERGY'(antenna_energy[1] >> 10)) ^ {ENERGY{s_subtract}};
    t_target   <= s_target;
    t_subtract <= s_subtract;
    t_count    <= s_count;
  end

  // The unmodeled energy enters as its two's complement, count x ~E plus
  // the count, so the residual sums need no subtract path of their own.
  // t_energy already holds ~E for a subtraction.
  logic [RESIDUAL_WIDTH-1:0] m_row;

  assign m_row = {{(RESIDUAL_WIDTH-ENERGY){t_subtract}}, t_energy};

  always_ff @(posedge datapath_clk) begin
    m_term   <= (t_count[0] ? m_row : '0) + (t_count[1] ? m_row << 1 : '0)
              + (t_count[2] ? m_row << 2 : '0) + (t_count[3] ? m_row << 3 : '0)
              + (t_subtract ? RESIDUAL_WIDTH'(t_count) : '0);
    m_target <= t_target;
  end

  // Residual sums. The spans' sums of squared errors come first and the
  // unmodeled data energy, weighted by its sample count, is subtracted after.
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      residual1 <= '0;
      residual2 <= '0;
    end else if (m_valid) begin
      if (m_target[0]) begin
        residual1 <= residual1 + m_term;
      end
      if (m_target[1]) begin
        residual2 <= residual2 + m_term;
      end
    end
  end

  // ---------------------------------------------------------------
  // Tap eligibility
  // ---------------------------------------------------------------

  logic [STRENGTH-1:0] strength;
  logic                strength_first;
  logic                strength_late;
  logic                strength_user;
  logic [STRENGTH-1:0] strongest_early;
  logic [STRENGTH-1:0] strongest_late;
  logic                first_eligible;

  // Magnitudes as one's complements plus their sign bits
  logic [TAP_WIDTH-1:0] folded_tap [4];
  logic [2:0]           tap_signs;

  always_comb begin
    tap_signs = '0;
    for (int index = 0; index < 4; index++) begin
      logic [TAP_WIDTH-1:0] value;
      value             = tap_reg[index / 2][0][16*(index % 2) +: 16];
      folded_tap[index] = value ^ {TAP_WIDTH{value[TAP_WIDTH-1]}};
      tap_signs         = tap_signs + 3'(value[TAP_WIDTH-1]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strength_valid <= 1'b0;
    end else begin
      strength_valid <= advance;
    end
  end

  always_ff @(posedge datapath_clk) begin
    strength       <= STRENGTH'(folded_tap[0]) + STRENGTH'(folded_tap[1]) + STRENGTH'(folded_tap[2])
                    + STRENGTH'(folded_tap[3]) + STRENGTH'(tap_signs);
    strength_first <= store_tap == 3'd0;
    strength_late  <= store_tap >= 3'd3;
    strength_user  <= !store_span;
  end

  // Strengths come in tap order, user 1 first, so one pair of maxima
  // serves both users. User 1's verdict is kept when user 2's first tap
  // replaces them.
  always_ff @(posedge datapath_clk) begin
    if (strength_valid) begin
      if (strength_first) begin
        strongest_early <= strength;
        strongest_late  <= '0;
      end else if (strength_late) begin
        if (strength > strongest_late) begin
          strongest_late <= strength;
        end
      end else if (strength > strongest_early) begin
        strongest_early <= strength;
      end
      if (strength_first && strength_user) begin
        first_eligible <= strongest_early >= strongest_late;
      end
    end
  end

  assign eligible = first_eligible && strongest_early >= strongest_late;

endmodule
