// ---------------------------------------------------------------
// regs.sv  Configuration, status and Gram access registers
// ---------------------------------------------------------------

module regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Handshake from apb_bridge
  input  logic        access_request,
  input  logic [13:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  input  logic        access_write,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,

  // Configuration
  output logic        ctrl_enable,
  output logic        ctrl_peak_suppress,
  output logic [4:0]  ctrl_soft_offset,
  output logic [25:0] train_p0_u1,
  output logic [25:0] train_p0_u2,
  output logic [25:0] train_p1_u1,
  output logic [25:0] train_p1_u2,

  // Counters and status
  input  logic [15:0] count_bursts_in,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_framing,
  input  logic [15:0] count_packets_out,
  input  logic [1:0]  status_half_busy,
  input  logic        status_stage_b_busy,
  input  logic        status_estimator_busy,
  input  logic        status_trellis_busy,
  input  logic        status_traceback_busy,

  // Gram access port of the estimator
  output logic        gram_req,
  output logic        gram_write,
  output logic [1:0]  gram_bank,
  output logic [7:0]  gram_addr,
  output logic [63:0] gram_wdata,
  input  logic        gram_ack,
  input  logic [63:0] gram_rdata
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [13:0] OFFSET_ID            = 14'h000;
  localparam logic [13:0] OFFSET_CTRL          = 14'h004;
  localparam logic [13:0] OFFSET_STATUS        = 14'h008;
  localparam logic [13:0] OFFSET_COUNT         = 14'h00C;
  localparam logic [13:0] OFFSET_ERRORS        = 14'h010;
  localparam logic [13:0] OFFSET_TRAIN_P0_U1   = 14'h020;
  localparam logic [13:0] OFFSET_TRAIN_P0_U2   = 14'h024;
  localparam logic [13:0] OFFSET_TRAIN_P1_U1   = 14'h028;
  localparam logic [13:0] OFFSET_TRAIN_P1_U2   = 14'h02C;
  localparam logic [13:0] OFFSET_GRAM_ADDR     = 14'h040;
  localparam logic [13:0] OFFSET_GRAM_WDATA_LO = 14'h044;
  localparam logic [13:0] OFFSET_GRAM_WDATA_HI = 14'h048;
  localparam logic [13:0] OFFSET_GRAM_RDATA_LO = 14'h04C;
  localparam logic [13:0] OFFSET_GRAM_RDATA_HI = 14'h050;

  localparam logic [31:0] ID_VALUE = 32'h4D55_0100;

  // GSM TS 45.002, section 5.2.3: TSC 0 and TSC 1 of sets 1 and 2
  localparam logic [25:0] TRAIN_P0_U1_RESET = 26'h3A4_43A4;
  localparam logic [25:0] TRAIN_P0_U2_RESET = 26'h3AF_2446;
  localparam logic [25:0] TRAIN_P1_U1_RESET = 26'h3B4_7BB4;
  localparam logic [25:0] TRAIN_P1_U2_RESET = 26'h21D_D97A;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    GRAM_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        accept;
  logic        gram_done;
  logic        request_dropped;
  logic        bank_enable;
  logic        bank_clk;

  logic [13:0] address;
  logic [31:0] write_data;
  logic [3:0]  strobe;
  logic        write;

  logic [31:0] gram_read_high;
  logic [31:0] register_value;
  logic [25:0] train_write_data;

  // ---------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------

  // Not reset, so that the state machine sees the true request as soon as
  // the core leaves reset and never takes a request left over from before.
  sync_bit u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (access_request),
    .data_out (request_sync)
  );

  // ---------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------

  // After a reset the state machine waits for the request to be low, so a
  // transfer that the bridge is abandoning is never accepted.
  assign accept    = (state == IDLE) && request_sync;
  assign gram_done = (state == GRAM_WAIT) && gram_ack;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state              <= WAIT_LOW;
      access_acknowledge <= 1'b0;
      gram_req           <= 1'b0;
      gram_write         <= 1'b0;
      request_dropped    <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          request_dropped <= !request_sync;
          if (address == OFFSET_GRAM_WDATA_HI && write) begin
            state      <= GRAM_WAIT;
            gram_req   <= 1'b1;
            gram_write <= 1'b1;
          end else if (address == OFFSET_GRAM_RDATA_LO && !write) begin
            state      <= GRAM_WAIT;
            gram_req   <= 1'b1;
            gram_write <= 1'b0;
          end else begin
            state              <= ACKNOWLEDGE;
            access_acknowledge <= 1'b1;
          end
        end

        // The Gram access always completes. A request that fell meanwhile
        // belonged to a transfer that an APB reset ended, so it gets no
        // acknowledge.
        GRAM_WAIT: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (gram_ack) begin
            gram_req <= 1'b0;
            if (request_dropped || !request_sync) begin
              state <= IDLE;
            end else begin
              state              <= ACKNOWLEDGE;
              access_acknowledge <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            state              <= IDLE;
            access_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Register bank clock
  // ---------------------------------------------------------------

  // The bank clock also runs in WAIT_LOW, the reset state. A simulator
  // applies the asynchronous reset only at an edge, and a reset that is low
  // from the start gives none, so the bank would keep its initial values.
  assign bank_enable = (state == WAIT_LOW) || accept || (state == ACCESS) || gram_done;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ---------------------------------------------------------------
  // Accepted transfer
  // ---------------------------------------------------------------

  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      address    <= '0;
      write_data <= '0;
      strobe     <= '0;
      write      <= 1'b0;
    end else if (accept) begin
      address    <= access_address;
      write_data <= access_write_data;
      strobe     <= access_strobe;
      write      <= access_write;
    end
  end

  // The held transfer is stable from the edge before the synchronized
  // request rises until it falls, so that the copy taken at accept is whole,
  // across an APB reset too.
  assert property (@(posedge clk) disable iff (!reset_n)
                   request_sync
                   |-> $stable({access_address, access_write_data, access_strobe, access_write}));

  // ---------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------

  // CTRL.PEAK_SUPPRESS has no flop in this revision: it reads 0 and writes
  // to it are ignored.
  assign ctrl_peak_suppress = 1'b0;

  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_enable      <= 1'b0;
      ctrl_soft_offset <= '0;
    end else if (state == ACCESS && write && address == OFFSET_CTRL) begin
      if (strobe[0]) begin
        ctrl_enable <= write_data[0];
      end
      if (strobe[1]) begin
        ctrl_soft_offset <= write_data[12:8];
      end
    end
  end

  // Training sequences
  always_comb begin
    case (address)
      OFFSET_TRAIN_P0_U2: train_write_data = train_p0_u2;
      OFFSET_TRAIN_P1_U1: train_write_data = train_p1_u1;
      OFFSET_TRAIN_P1_U2: train_write_data = train_p1_u2;
      default:            train_write_data = train_p0_u1;
    endcase
    if (strobe[0]) begin
      train_write_data[7:0] = write_data[7:0];
    end
    if (strobe[1]) begin
      train_write_data[15:8] = write_data[15:8];
    end
    if (strobe[2]) begin
      train_write_data[23:16] = write_data[23:16];
    end
    if (strobe[3]) begin
      train_write_data[25:24] = write_data[25:24];
    end
  end

  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      train_p0_u1 <= TRAIN_P0_U1_RESET;
      train_p0_u2 <= TRAIN_P0_U2_RESET;
      train_p1_u1 <= TRAIN_P1_U1_RESET;
      train_p1_u2 <= TRAIN_P1_U2_RESET;
    end else if (state == ACCESS && write) begin
      case (address)
        OFFSET_TRAIN_P0_U1: train_p0_u1 <= train_write_data;
        OFFSET_TRAIN_P0_U2: train_p0_u2 <= train_write_data;
        OFFSET_TRAIN_P1_U1: train_p1_u1 <= train_write_data;
        OFFSET_TRAIN_P1_U2: train_p1_u2 <= train_write_data;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Gram access registers
  // ---------------------------------------------------------------

  // GRAM_ADDR is {bank, word address} and counts over all 1,024 words.
  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      gram_bank <= '0;
      gram_addr <= '0;
    end else if (state == ACCESS && write && address == OFFSET_GRAM_ADDR) begin
      if (strobe[0]) begin
        gram_addr <= write_data[7:0];
      end
      if (strobe[1]) begin
        gram_bank <= write_data[9:8];
      end
    end else if ((state == ACCESS && !write && address == OFFSET_GRAM_RDATA_HI)
                 || (gram_done && gram_write)) begin
      {gram_bank, gram_addr} <= {gram_bank, gram_addr} + 10'd1;
    end
  end

  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      gram_wdata <= '0;
    end else if (state == ACCESS && write) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (strobe[byte_index] && address == OFFSET_GRAM_WDATA_LO) begin
          gram_wdata[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        end
        if (strobe[byte_index] && address == OFFSET_GRAM_WDATA_HI) begin
          gram_wdata[32 + 8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------

  always_comb begin
    case (address)
      OFFSET_ID:            register_value = ID_VALUE;
      OFFSET_CTRL:          register_value = {19'd0, ctrl_soft_offset, 3'd0,
                                              ctrl_peak_suppress, 3'd0, ctrl_enable};
      OFFSET_STATUS:        register_value = {27'd0, status_traceback_busy, status_trellis_busy,
                                              status_stage_b_busy || status_estimator_busy,
                                              status_half_busy};
      OFFSET_COUNT:         register_value = {count_packets_out, count_bursts_in};
      OFFSET_ERRORS:        register_value = {count_framing, count_dropped};
      OFFSET_TRAIN_P0_U1:   register_value = 32'(train_p0_u1);
      OFFSET_TRAIN_P0_U2:   register_value = 32'(train_p0_u2);
      OFFSET_TRAIN_P1_U1:   register_value = 32'(train_p1_u1);
      OFFSET_TRAIN_P1_U2:   register_value = 32'(train_p1_u2);
      OFFSET_GRAM_ADDR:     register_value = {22'd0, gram_bank, gram_addr};
      OFFSET_GRAM_WDATA_LO: register_value = gram_wdata[31:0];
      OFFSET_GRAM_WDATA_HI: register_value = gram_wdata[63:32];
      OFFSET_GRAM_RDATA_HI: register_value = gram_read_high;
      default:              register_value = '0;
    endcase
  end

  // The read data stays fixed while the acknowledge is high.
  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      access_read_data <= '0;
      gram_read_high   <= '0;
    end else if (gram_done) begin
      if (!gram_write) begin
        access_read_data <= gram_rdata[31:0];
        gram_read_high   <= gram_rdata[63:32];
      end
    end else if (state == ACCESS && !write) begin
      access_read_data <= register_value;
    end
  end

endmodule
