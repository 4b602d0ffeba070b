// ---------------------------------------------------------------
// apb_bridge.sv  APB4 slave with four-phase handshake to the core
// ---------------------------------------------------------------

module apb_bridge (
  input  logic        clk,
  input  logic        reset_n,

  // APB4 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core reset, released by the core's own synchronizer
  input  logic        core_reset_n,

  // Handshake to regs
  output logic        access_request,
  output logic [13:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  output logic        access_write,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    COMPLETE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_up;
  logic   bridge_up;
  logic   passed;
  logic   issue;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_sync)
  );

  // Not reset, so that core_up is valid as soon as the bridge leaves an APB
  // reset. A reset value of 0 would fail the first transfers after it.
  sync_bit u_core_up_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_up)
  );

  // ---------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------

  // bridge_up is 0 in reset and at the first clock edge after it, so that
  // the transfer control and the passed flag below act at the same edges.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bridge_up <= 1'b0;
    end else begin
      bridge_up <= 1'b1;
    end
  end

  // A transfer is passed to the core in its setup phase, or in its access
  // phase when the bridge leaves reset during it. A transfer that the bridge
  // has already passed to the core is not passed again: the core may have
  // performed it, so when the master holds it through an APB reset it ends
  // with an error and no further effect.
  assign issue = bridge_up && state == IDLE && apb_psel && core_up && !(apb_penable && passed);

  // Set when the bridge passes the transfer on the bus to the core, cleared
  // in the setup phase of a transfer that it does not pass. No reset, so
  // that it outlives an APB reset.
  always_ff @(posedge clk) begin
    if (issue) begin
      passed <= 1'b1;
    end else if (apb_psel && !apb_penable) begin
      passed <= 1'b0;
    end
  end

  // A transfer completes only after the acknowledge has fallen again, so the
  // request of the next one can rise at once. After an APB reset the
  // acknowledge is low too, because the core drops it within a few core
  // cycles of the request and every reset lasts at least two clk_apb cycles.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      access_request <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state          <= REQUEST;
            access_request <= 1'b1;
          end else if (bridge_up && apb_psel) begin
            state       <= COMPLETE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        REQUEST: begin
          if (!core_up) begin
            state          <= COMPLETE;
            access_request <= 1'b0;
            apb_pready     <= 1'b1;
            apb_pslverr    <= 1'b1;
          end else if (acknowledge_sync) begin
            state          <= RELEASE;
            access_request <= 1'b0;
          end
        end

        RELEASE: begin
          if (!core_up) begin
            state       <= COMPLETE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!acknowledge_sync) begin
            state       <= COMPLETE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
          end
        end

        default: begin
          state      <= IDLE;
          apb_pready <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Held transfer
  // ---------------------------------------------------------------

  // Address, data, strobes and direction stay fixed from capture until the
  // transfer completes, so they are stable while the core can capture them.
  // They take no reset: an APB reset leaves them as they are while the
  // core's synchronized request may still be high, and in reset the state
  // is IDLE, so they only take again the transfer that the master holds.
  always_ff @(posedge clk) begin
    if (state == IDLE && apb_psel) begin
      access_address    <= apb_paddr;
      access_write_data <= apb_pwdata;
      access_strobe     <= apb_pstrb;
      access_write      <= apb_pwrite;
    end
  end

  // Read data
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      apb_prdata <= '0;
    end else if (state == REQUEST && core_up && acknowledge_sync) begin
      apb_prdata <= access_read_data;
    end
  end

endmodule
