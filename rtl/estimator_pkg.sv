// ---------------------------------------------------------------
// estimator_pkg.sv  Estimator lane schedule and tap port tables
// ---------------------------------------------------------------

package estimator_pkg;

  // Sizes. Each multiplier lane serves two coefficient slots of a Gram
  // word, the low half of the word in one cycle and the high half in the
  // next, because the lanes would otherwise idle most of a burst.
  localparam int SLOTS          = 16;
  localparam int LANES          = 8;
  localparam int TAPS           = 10;
  localparam int WORDS          = 4;
  localparam int PASSES         = 4;
  localparam int PASS_VISITS    = 8;
  localparam int PASS_READS     = 2 * PASS_VISITS;
  localparam int READS          = PASSES * PASS_READS;
  localparam int COEFFICIENTS   = 55;
  localparam int VALUE_WIDTH    = 16;
  localparam int PRODUCT_WIDTH  = 24;
  localparam int SUM_WIDTH      = 27;
  localparam int SUM_SHIFT      = 6;

  // Pipeline steps after est_start
  localparam int LANE_DELAY     = 3;
  localparam int SUM_DELAY      = 7;
  localparam int OUTPUT_DELAY   = 10;
  localparam int LAST_STEP      = READS - 1 + OUTPUT_DELAY;

  // Every pass visits each word twice. A slot is multiplied by the column
  // operand into its row tap on one visit (row side), and by the row operand
  // into its column tap on the other (column side). A set bit moves the row
  // side to the second visit. These masks need 27 adder ports in all.
  localparam logic [SLOTS-1:0] ROW_SIDE_SECOND [WORDS] = '{
    16'h723C,
    16'h8AA0,
    16'hB6E3,
    16'h415B
  };

  // Work of one lane in one read
  typedef struct packed {
    logic       valid;
    logic [3:0] operand;
    logic [3:0] tap;
  } lane_work_t;

  typedef lane_work_t [PASS_READS-1:0] lane_schedule_t;

  // Coefficients are stored in row order of the upper triangle
  function automatic int slot_row(input int slot);
    int first;
    first    = 0;
    slot_row = TAPS;
    for (int row = 0; row < TAPS; row++) begin
      if (slot >= first && slot < first + TAPS - row) begin
        slot_row = row;
      end
      first += TAPS - row;
    end
  endfunction

  function automatic int slot_column(input int slot);
    int first;
    first       = 0;
    slot_column = TAPS;
    for (int row = 0; row < TAPS; row++) begin
      if (slot >= first && slot < first + TAPS - row) begin
        slot_column = row + slot - first;
      end
      first += TAPS - row;
    end
  endfunction

  // Read r of a pass holds word r / 4, visit (r / 2) % 2 and half r % 2
  function automatic lane_schedule_t lane_schedule(input int lane);
    int slot;
    int coefficient;
    int row;
    int column;
    int word;
    logic column_side;
    lane_schedule = '0;
    for (int read = 0; read < PASS_READS; read++) begin
      word        = read / 4;
      slot        = LANES * (read % 2) + lane;
      coefficient = SLOTS * word + slot;
      row         = slot_row(coefficient);
      column      = slot_column(coefficient);
      column_side = (((read / 2) % 2) == 1) != ROW_SIDE_SECOND[word][slot];
      if (coefficient < COEFFICIENTS && !(column_side && row == column)) begin
        lane_schedule[read].valid   = 1'b1;
        lane_schedule[read].operand = column_side ? 4'(row) : 4'(column);
        lane_schedule[read].tap     = column_side ? 4'(column) : 4'(row);
      end
    end
  endfunction

  // Reads in which each lane feeds a tap
  typedef logic [LANES-1:0][PASS_READS-1:0] tap_reads_t;

  function automatic tap_reads_t tap_reads(input int tap);
    lane_schedule_t schedule;
    tap_reads = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      schedule = lane_schedule(lane);
      for (int read = 0; read < PASS_READS; read++) begin
        if (schedule[read].valid && int'(schedule[read].tap) == tap) begin
          tap_reads[lane][read] = 1'b1;
        end
      end
    end
  endfunction

  // Adder port of each lane at a tap, F where the lane never feeds it.
  // Lanes that feed the tap in the same read get different ports, given
  // lowest first in lane order.
  typedef logic [LANES-1:0][3:0] tap_ports_t;

  function automatic tap_ports_t tap_ports(input int tap);
    tap_reads_t reads;
    logic [15:0] taken;
    reads     = tap_reads(tap);
    tap_ports = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reads[lane] != '0) begin
        taken = '0;
        for (int other = 0; other < lane; other++) begin
          if ((reads[lane] & reads[other]) != '0) begin
            taken[tap_ports[other]] = 1'b1;
          end
        end
        for (int port = LANES - 1; port >= 0; port--) begin
          if (!taken[port]) begin
            tap_ports[lane] = 4'(port);
          end
        end
      end
    end
  endfunction

  function automatic int tap_port_count(input int tap);
    tap_ports_t ports;
    ports          = tap_ports(tap);
    tap_port_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ports[lane] != 4'hF && int'(ports[lane]) + 1 > tap_port_count) begin
        tap_port_count = int'(ports[lane]) + 1;
      end
    end
  endfunction

endpackage
