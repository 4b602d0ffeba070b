// ---------------------------------------------------------------
// crabeater_mud_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------

`timescale 1ns/1ps

module crabeater_mud_tb;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int BURST_SAMPLES = 168;
  localparam int PACKET_WORDS  = 50;
  localparam int MAX_BURSTS    = 8;
  localparam int GRAM_WORDS    = 1024;
  localparam int PAIR_WORDS    = 124;
  localparam int APB_TIMEOUT   = 4000;
  localparam int PRINT_LIMIT   = 40;

  localparam logic [13:0] REG_ID            = 14'h000;
  localparam logic [13:0] REG_CTRL          = 14'h004;
  localparam logic [13:0] REG_STATUS        = 14'h008;
  localparam logic [13:0] REG_COUNT         = 14'h00C;
  localparam logic [13:0] REG_ERRORS        = 14'h010;
  localparam logic [13:0] REG_TRAIN_P0_U1   = 14'h020;
  localparam logic [13:0] REG_TRAIN_P0_U2   = 14'h024;
  localparam logic [13:0] REG_TRAIN_P1_U1   = 14'h028;
  localparam logic [13:0] REG_TRAIN_P1_U2   = 14'h02C;
  localparam logic [13:0] REG_GRAM_ADDR     = 14'h040;
  localparam logic [13:0] REG_GRAM_WDATA_LO = 14'h044;
  localparam logic [13:0] REG_GRAM_WDATA_HI = 14'h048;
  localparam logic [13:0] REG_GRAM_RDATA_LO = 14'h04C;
  localparam logic [13:0] REG_GRAM_RDATA_HI = 14'h050;

  localparam logic [31:0] ID_VALUE    = 32'h4D55_0100;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK   = 32'h0000_1F01;

  // Unused Gram words (entries end at address 247)
  localparam int SPARE_WORD   = 256 * 2 + 248;
  localparam int SPARE_TOP    = 256 * 3 + 255;

  // Gram words of the transfers held through an APB reset
  localparam int HELD_WRITE_WORD = 'h315;
  localparam int HELD_READ_WORD  = 'h132;

  // Sample port modes
  localparam int SEND_WHOLE      = 0;
  localparam int SEND_OPEN       = 1;
  localparam int SEND_EARLY_LAST = 2;
  localparam int SEND_NO_LAST    = 3;
  localparam int SEND_SINGLE     = 4;
  localparam int SEND_STRAY      = 5;

  // ---------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------

  logic        clk_core     = 1'b0;
  logic        rst_core_n   = 1'b1;
  logic        clk_apb      = 1'b0;
  logic        rst_apb_n    = 1'b1;

  logic        smp_valid    = 1'b0;
  logic        smp_first    = 1'b0;
  logic        smp_last     = 1'b0;
  logic [11:0] smp_ant0_i   = 12'd0;
  logic [11:0] smp_ant0_q   = 12'd0;
  logic [11:0] smp_ant1_i   = 12'd0;
  logic [11:0] smp_ant1_q   = 12'd0;
  logic [4:0]  smp_carrier  = 5'd0;
  logic [2:0]  smp_timeslot = 3'd0;
  logic        smp_pair     = 1'b0;

  logic        out_valid;
  logic        out_ready    = 1'b0;
  logic        out_first;
  logic        out_last;
  logic [31:0] out_data;

  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [13:0] apb_paddr    = 14'd0;
  logic [31:0] apb_pwdata   = 32'd0;
  logic [3:0]  apb_pstrb    = 4'd0;
  logic [2:0]  apb_pprot    = 3'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en      = 1'b0;
  logic        scan_mode    = 1'b0;
  logic [7:0]  scan_in      = 8'd0;
  logic [7:0]  scan_out;

  crabeater_mud dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_apb      (clk_apb),
    .rst_apb_n    (rst_apb_n),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_ant0_i   (smp_ant0_i),
    .smp_ant0_q   (smp_ant0_q),
    .smp_ant1_i   (smp_ant1_i),
    .smp_ant1_q   (smp_ant1_q),
    .smp_carrier  (smp_carrier),
    .smp_timeslot (smp_timeslot),
    .smp_pair     (smp_pair),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_data     (out_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------

  bit checks_on = 1'b0;

  stream_checker u_stream_checker (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .enable  (checks_on),
    .valid   (out_valid),
    .ready   (out_ready),
    .first   (out_first),
    .last    (out_last),
    .data    (out_data)
  );

  apb_checker u_apb_checker (
    .clk     (clk_apb),
    .reset_n (rst_apb_n),
    .enable  (checks_on),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pready  (apb_pready)
  );

  // ---------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------

  string   test_name       = "";
  real     core_period_ns  = 7.299;
  real     apb_period_ns   = 20.0;
  real     watchdog_us     = 3000.0;
  realtime core_edge_time  = 0.0;
  realtime apb_fall_time   = -1.0;
  longint  cycle           = 0;
  int      errors          = 0;
  int      printed         = 0;

  function automatic void report(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("[%0.1f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
      printed++;
      if (printed == PRINT_LIMIT) begin
        $display("further errors are counted but not printed");
      end
    end
  endfunction

  task automatic abandon(input string message);
    report(message);
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Clocks and cycle count
  // ---------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_ns=%f", apb_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      forever begin
        #(core_period_ns / 2.0);
        clk_core = ~clk_core;
        core_edge_time = $realtime;
      end
      begin
        #(apb_period_ns * 0.37);
        forever begin
          #(apb_period_ns / 2.0);
          clk_apb = ~clk_apb;
          if (!clk_apb) begin
            apb_fall_time = $realtime;
          end
        end
      end
    join_none
    run_test();
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog expired after %0.0f us (%0d errors before)", test_name, watchdog_us, errors);
    $finish;
  end

  // ---------------------------------------------------------------
  // Case vectors
  // ---------------------------------------------------------------

  string       case_name   = "";
  int          case_bursts = 0;
  logic [31:0] case_ctrl   = 32'd0;

  // Bit 48, 9, 32 or 64 of an entry stays set where the file had no line.
  logic [48:0] sample_mem [MAX_BURSTS * BURST_SAMPLES];
  logic [9:0]  tag_mem    [MAX_BURSTS];
  logic [32:0] expect_mem [MAX_BURSTS * PACKET_WORDS];
  logic [64:0] gram_file  [GRAM_WORDS];
  logic [64:0] gram_known [GRAM_WORDS];
  logic [32:0] param_mem  [2];

  initial begin
    foreach (gram_known[index]) begin
      gram_known[index] = {1'b1, 64'd0};
    end
  end

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abandon($sformatf("vector file %s is missing", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string directory;
    int    burst_words;
    directory = {"tests/cases/", name, "/"};
    require_file({directory, "params.hex"});
    require_file({directory, "samples.hex"});
    require_file({directory, "tags.hex"});
    require_file({directory, "expect.hex"});
    require_file({directory, "gram.hex"});

    foreach (param_mem[index]) begin
      param_mem[index] = {1'b1, 32'd0};
    end
    $readmemh({directory, "params.hex"}, param_mem);
    if (param_mem[0][32] || param_mem[1][32]) begin
      abandon($sformatf("%sparams.hex has fewer than two lines", directory));
    end
    case_name   = name;
    case_bursts = int'(param_mem[0][31:0]);
    case_ctrl   = param_mem[1][31:0];
    if (case_bursts < 1 || case_bursts > MAX_BURSTS) begin
      abandon($sformatf("%sparams.hex gives %0d bursts, the bench holds 1 to %0d", directory, case_bursts, MAX_BURSTS));
    end

    foreach (sample_mem[index]) begin
      sample_mem[index] = {1'b1, 48'd0};
    end
    foreach (tag_mem[index]) begin
      tag_mem[index] = {1'b1, 9'd0};
    end
    foreach (expect_mem[index]) begin
      expect_mem[index] = {1'b1, 32'd0};
    end
    foreach (gram_file[index]) begin
      gram_file[index] = {1'b1, 64'd0};
    end
    $readmemh({directory, "samples.hex"}, sample_mem, 0, case_bursts * BURST_SAMPLES - 1);
    $readmemh({directory, "tags.hex"}, tag_mem, 0, case_bursts - 1);
    $readmemh({directory, "expect.hex"}, expect_mem, 0, case_bursts * PACKET_WORDS - 1);
    $readmemh({directory, "gram.hex"}, gram_file);

    // Completeness and consistency of the files
    for (int index = 0; index < case_bursts * BURST_SAMPLES; index++) begin
      if (sample_mem[index][48]) begin
        abandon($sformatf("%ssamples.hex ends at line %0d", directory, index));
      end
    end
    foreach (gram_file[index]) begin
      if (gram_file[index][64]) begin
        abandon($sformatf("%sgram.hex ends at line %0d", directory, index));
      end
    end
    for (int burst = 0; burst < case_bursts; burst++) begin
      burst_words = burst * PACKET_WORDS;
      if (tag_mem[burst][9] || expect_mem[burst_words + PACKET_WORDS - 1][32]) begin
        abandon($sformatf("%stags.hex or expect.hex ends before burst %0d", directory, burst));
      end
      if (expect_mem[burst_words][8:0] != tag_mem[burst][8:0] || expect_mem[burst_words][31:16] != 16'(burst)) begin
        abandon($sformatf("%sexpect.hex header %08h of burst %0d disagrees with tags.hex or file order",
                          directory, expect_mem[burst_words][31:0], burst));
      end
    end
    $display("%s: case %s, %0d bursts, CTRL %08h", test_name, name, case_bursts, case_ctrl);
  endtask

  function automatic int burst_pair(input int burst);
    return int'(tag_mem[burst][8]);
  endfunction

  function automatic int delay_spread(input int burst);
    int delay1;
    int delay2;
    delay1 = int'(expect_mem[burst * PACKET_WORDS + 1][3:0]);
    delay2 = int'(expect_mem[burst * PACKET_WORDS + 1][19:16]);
    return delay1 > delay2 ? delay1 - delay2 : delay2 - delay1;
  endfunction

  // ---------------------------------------------------------------
  // APB requester
  // ---------------------------------------------------------------

  bit apb_busy          = 1'b0;
  bit apb_abort         = 1'b0;
  int apb_normal_cycles = 0;
  int apb_completions   = 0;

  // One process drives every transfer, and apb_transfer hands it the
  // request and waits. Its body then exists once in the compiled bench
  // instead of once for every call.
  bit          request_write   = 1'b0;
  logic [13:0] request_address = 14'd0;
  logic [31:0] request_data    = 32'd0;
  logic [3:0]  request_strobe  = 4'd0;
  logic [31:0] result_data     = 32'd0;
  bit          result_error    = 1'b0;
  bit          result_aborted  = 1'b0;
  int          result_cycles   = 0;
  int          apb_requests    = 0;
  int          apb_served      = 0;

  // A transfer starts at the current falling edge of clk_apb when called on
  // it, so that back-to-back transfers and an access in the first cycle
  // after a reset need no idle cycle.
  task automatic apb_transfer(input  bit          write,
                              input  logic [13:0] address,
                              input  logic [31:0] write_data,
                              input  logic [3:0]  strobe,
                              output logic [31:0] read_data,
                              output bit          error,
                              output bit          aborted,
                              output int          access_cycles);
    int ticket;
    while (apb_busy || !rst_apb_n) begin
      @(negedge clk_apb);
    end
    apb_busy        = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_strobe  = strobe;
    apb_requests++;
    ticket = apb_requests;
    while (apb_served != ticket) begin
      @(apb_served);
    end
    read_data     = result_data;
    error         = result_error;
    aborted       = result_aborted;
    access_cycles = result_cycles;
  endtask

  // A write leaves apb_prdata as the last read left it, unless a reset of
  // either domain came between the two transfers.
  int          reset_events   = 0;
  bit          read_held      = 1'b0;
  logic [31:0] read_held_data = 32'd0;

  always @(negedge rst_core_n or negedge rst_apb_n) begin
    reset_events++;
    read_held = 1'b0;
  end

  function automatic void track_read_data(input int start_events);
    if (request_write) begin
      if (read_held && !apb_pslverr && apb_prdata !== read_held_data) begin
        report($sformatf("APB write at %03h completed with apb_prdata %08h, the last read returned %08h",
                         request_address, apb_prdata, read_held_data));
      end
    end else begin
      read_held      = !apb_pslverr && reset_events == start_events;
      read_held_data = apb_prdata;
    end
  endfunction

  task automatic apb_drive();
    int start_events;
    result_data    = 32'd0;
    result_error   = 1'b0;
    result_aborted = 1'b0;
    result_cycles  = 0;
    start_events   = reset_events;
    if (!(clk_apb == 1'b0 && $realtime == apb_fall_time)) begin
      @(negedge clk_apb);
    end

    // Setup phase
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = request_write;
    apb_paddr   = request_address;
    apb_pwdata  = request_write ? request_data : $urandom;
    apb_pstrb   = request_write ? request_strobe : 4'd0;
    apb_pprot   = 3'($urandom);
    @(negedge clk_apb);
    if (apb_abort) begin
      result_aborted = 1'b1;
      apb_busy       = 1'b0;
      return;
    end

    // Access phase
    apb_penable = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_abort) begin
        result_aborted = 1'b1;
        break;
      end
      result_cycles++;
      if (apb_pready) begin
        result_data  = apb_prdata;
        result_error = apb_pslverr;
        apb_completions++;
        track_read_data(start_events);
        break;
      end
      if (result_cycles >= APB_TIMEOUT) begin
        report($sformatf("APB %s at %03h got no apb_pready in %0d cycles",
                         request_write ? "write" : "read", request_address, APB_TIMEOUT));
        break;
      end
    end
    if (result_aborted) begin
      apb_busy = 1'b0;
      return;
    end

    @(negedge clk_apb);
    if (!apb_abort) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_paddr   = 14'($urandom);
      apb_pwdata  = $urandom;
    end
    apb_busy = 1'b0;
  endtask

  initial begin
    forever begin
      while (apb_requests == apb_served) begin
        @(apb_requests);
      end
      apb_drive();
      apb_served++;
    end
  end

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          access_cycles;
    apb_transfer(1'b1, address, data, strobe, unused, error, aborted, access_cycles);
    if (error || aborted) begin
      report($sformatf("write of %08h to %03h ended with apb_pslverr %0d, aborted %0d", data, address, error, aborted));
    end
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int access_cycles;
    apb_transfer(1'b0, address, 32'd0, 4'd0, data, error, aborted, access_cycles);
    if (error || aborted) begin
      report($sformatf("read of %03h ended with apb_pslverr %0d, aborted %0d", address, error, aborted));
    end
  endtask

  task automatic apb_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      report($sformatf("%s: read %08h at %03h, expected %08h", what, value, address, expected));
    end
  endtask

  task automatic apb_reset_pulse(input int cycles_low);
    rst_apb_n   = 1'b0;
    apb_abort   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles_low) begin
      @(posedge clk_apb);
    end
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_abort = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Gram tables
  // ---------------------------------------------------------------

  task automatic gram_write(input int index, input logic [63:0] value);
    apb_write(REG_GRAM_ADDR, 32'(index));
    apb_write(REG_GRAM_WDATA_LO, value[31:0]);
    apb_write(REG_GRAM_WDATA_HI, value[63:32]);
    gram_known[index] = {1'b0, value};
  endtask

  task automatic gram_read(input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_GRAM_ADDR, 32'(index));
    apb_read(REG_GRAM_RDATA_LO, low);
    apb_read(REG_GRAM_RDATA_HI, high);
    value = {high, low};
  endtask

  task automatic gram_check(input int index, input string what);
    logic [63:0] value;
    gram_read(index, value);
    if (gram_known[index][64]) begin
      report($sformatf("%s: Gram word %03h was never written by the bench", what, index));
    end else if (value !== gram_known[index][63:0]) begin
      report($sformatf("%s: Gram word %03h reads %016h, expected %016h", what, index, value, gram_known[index][63:0]));
    end
  endtask

  // Writes the entries of the given pairs that differ from what the bench
  // last wrote, with one GRAM_ADDR write per run of consecutive words.
  task automatic load_gram(input bit [1:0] pairs);
    int next_index;
    int index;
    int writes;
    int first_index;
    next_index  = -1;
    writes      = 0;
    first_index = -1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (!pairs[pair]) begin
          continue;
        end
        for (int address = PAIR_WORDS * pair; address < PAIR_WORDS * (pair + 1); address++) begin
          index = 256 * bank + address;
          if (gram_known[index] == gram_file[index]) begin
            continue;
          end
          if (index != next_index) begin
            apb_write(REG_GRAM_ADDR, 32'(index));
          end
          apb_write(REG_GRAM_WDATA_LO, gram_file[index][31:0]);
          apb_write(REG_GRAM_WDATA_HI, gram_file[index][63:32]);
          gram_known[index] = gram_file[index];
          next_index = (index + 1) % GRAM_WORDS;
          writes++;
          if (first_index < 0) begin
            first_index = index;
          end
        end
      end
    end
    if (writes == 0) begin
      return;
    end

    // Read-back: consecutive words through the auto-increment, then samples
    begin
      logic [31:0] low;
      logic [31:0] high;
      apb_write(REG_GRAM_ADDR, 32'(first_index));
      for (int step = 0; step < 3; step++) begin
        apb_read(REG_GRAM_RDATA_LO, low);
        apb_read(REG_GRAM_RDATA_HI, high);
        if ({high, low} !== gram_known[first_index + step][63:0]) begin
          report($sformatf("Gram read-back of word %03h gave %016h, expected %016h",
                           first_index + step, {high, low}, gram_known[first_index + step][63:0]));
        end
      end
      apb_expect(REG_GRAM_ADDR, 32'(first_index + 3), "GRAM_ADDR after three read-backs");
    end
    for (int step = 0; step < 3; step++) begin
      int pair;
      pair = pairs[0] && pairs[1] ? step % 2 : (pairs[1] ? 1 : 0);
      gram_check(256 * $urandom_range(3) + PAIR_WORDS * pair + $urandom_range(PAIR_WORDS - 1), "Gram read-back");
    end
    $display("%s: %0d Gram words written", test_name, writes);
  endtask

  function automatic bit [1:0] case_pairs();
    bit [1:0] pairs;
    pairs = 2'b00;
    for (int burst = 0; burst < case_bursts; burst++) begin
      pairs[burst_pair(burst)] = 1'b1;
    end
    return pairs;
  endfunction

  // ---------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------

  longint last_sample_cycle = 0;
  realtime first_sample_time = -1.0;

  task automatic drive_sample(input int burst, input int index, input bit first, input bit last, input bit at_once);
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    if (!at_once) begin
      @(negedge clk_core);
    end
    smp_valid = 1'b1;
    smp_first = first;
    smp_last  = last;
    {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} = sample_mem[burst * BURST_SAMPLES + index][47:0];
    if (first) begin
      {smp_pair, smp_timeslot, smp_carrier} = tag_mem[burst][8:0];
    end else begin
      {smp_pair, smp_timeslot, smp_carrier} = noise[56:48];
    end
    if (first_sample_time < 0.0) begin
      first_sample_time = $realtime;
    end
  endtask

  // Samples and tags carry noise while smp_valid is low.
  task automatic drive_gap();
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last  = 1'b0;
    {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i} = noise[47:0];
    {smp_pair, smp_timeslot, smp_carrier} = noise[56:48];
  endtask

  task automatic send_burst(input int burst,
                            input int mode        = SEND_WHOLE,
                            input int count       = BURST_SAMPLES,
                            input int gap_percent = 0,
                            input bit at_once     = 1'b0);
    int length;
    bit first;
    bit last;
    length = (mode == SEND_WHOLE || mode == SEND_NO_LAST) ? BURST_SAMPLES : (mode == SEND_SINGLE ? 1 : count);
    for (int index = 0; index < length; index++) begin
      if (index > 0 && gap_percent > 0) begin
        while ($urandom_range(99) < gap_percent) begin
          drive_gap();
        end
      end
      first = index == 0 && mode != SEND_STRAY;
      last  = (mode == SEND_WHOLE && index == BURST_SAMPLES - 1)
           || (mode == SEND_EARLY_LAST && index == length - 1)
           || mode == SEND_SINGLE;
      drive_sample(burst, index, first, last, at_once && index == 0);
      if (at_once && index == 0) begin
        @(posedge clk_core);
      end
    end
    @(posedge clk_core);
    last_sample_cycle = cycle;
    drive_gap();
  endtask

  // ---------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------

  int     expect_burst_queue[$];
  int     expect_sequence_queue[$];
  longint packet_end_cycle[$];
  int     accepted       = 0;
  int     dropped        = 0;
  int     framing        = 0;
  int     packets        = 0;
  int     packets_total  = 0;
  int     word_index     = 0;
  bit     packet_failed  = 1'b0;
  int     failed_words   = 0;
  int     ready_percent  = 100;
  int     stall_cycles   = 0;
  bit     ready_hold     = 1'b0;

  function automatic void expect_packet(input int burst);
    expect_burst_queue.push_back(burst);
    expect_sequence_queue.push_back(accepted);
    accepted++;
  endfunction

  function automatic void discard_in_flight();
    expect_burst_queue.delete();
    expect_sequence_queue.delete();
    word_index    = 0;
    packet_failed = 1'b0;
    accepted      = 0;
    dropped       = 0;
    framing       = 0;
    packets       = 0;
  endfunction

  function automatic void take_word();
    int          burst;
    int          sequence_number;
    logic [31:0] expected;
    if (expect_burst_queue.size() == 0) begin
      report($sformatf("word %08h (out_first %0b, out_last %0b) with no packet outstanding", out_data, out_first, out_last));
      return;
    end
    burst           = expect_burst_queue[0];
    sequence_number = expect_sequence_queue[0];
    expected        = expect_mem[burst * PACKET_WORDS + word_index][31:0];
    if (word_index == 0) begin
      expected[31:16] = 16'(sequence_number);
    end
    if (out_first !== (word_index == 0) || out_last !== (word_index == PACKET_WORDS - 1)) begin
      report($sformatf("%s burst %0d word %0d: out_first %0b, out_last %0b", case_name, burst, word_index, out_first, out_last));
    end
    if (out_data !== expected) begin
      failed_words++;
      if (!packet_failed || failed_words <= 8) begin
        report($sformatf("%s burst %0d (sequence %0d) word %0d: expected %08h, seen %08h",
                         case_name, burst, sequence_number, word_index, expected, out_data));
      end
      packet_failed = 1'b1;
    end
    word_index++;
    if (word_index == PACKET_WORDS) begin
      void'(expect_burst_queue.pop_front());
      void'(expect_sequence_queue.pop_front());
      packet_end_cycle.push_back(cycle);
      word_index    = 0;
      packet_failed = 1'b0;
      packets++;
      packets_total++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n && out_valid && out_ready) begin
      take_word();
    end
  end

  always @(negedge clk_core) begin
    if (stall_cycles > 0) begin
      out_ready <= 1'b0;
      stall_cycles--;
    end else if (ready_hold) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // ---------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------

  task automatic measure_apb();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          access_cycles;
    apb_normal_cycles = 0;
    repeat (3) begin
      apb_transfer(1'b0, REG_ID, 32'd0, 4'd0, value, error, aborted, access_cycles);
      if (error || value !== ID_VALUE) begin
        report($sformatf("ID reads %08h with apb_pslverr %0d, expected %08h", value, error, ID_VALUE));
      end
      if (access_cycles > apb_normal_cycles) begin
        apb_normal_cycles = access_cycles;
      end
    end
  endtask

  task automatic start_up();
    #1;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    repeat (6) begin
      @(posedge clk_apb);
    end
    checks_on = 1'b1;
    @(negedge clk_apb);
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (6) begin
      @(negedge clk_apb);
    end
    measure_apb();
  endtask

  task automatic wait_free_half();
    logic [31:0] status;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[31:5] != 27'd0) begin
        report($sformatf("STATUS %08h has bits above bit 4 set", status));
      end
      if (status[1:0] != 2'b11) begin
        break;
      end
    end
  endtask

  task automatic offer_all(input int gap_percent = 0);
    for (int burst = 0; burst < case_bursts; burst++) begin
      wait_free_half();
      expect_packet(burst);
      send_burst(burst, SEND_WHOLE, BURST_SAMPLES, gap_percent);
    end
  endtask

  task automatic drain(input int limit_cycles = 60000);
    longint start;
    start = cycle;
    while (expect_burst_queue.size() > 0 && cycle - start < limit_cycles) begin
      @(posedge clk_core);
    end
    if (expect_burst_queue.size() > 0) begin
      report($sformatf("%0d packets missing after %0d cycles (word %0d of the next)",
                       expect_burst_queue.size(), limit_cycles, word_index));
    end
  endtask

  task automatic check_counters(input string what);
    apb_expect(REG_COUNT, {16'(packets), 16'(accepted)}, {what, ": COUNT {PACKETS_OUT, BURSTS_IN}"});
    apb_expect(REG_ERRORS, {16'(framing), 16'(dropped)}, {what, ": ERRORS {FRAMING, DROPPED}"});
  endtask

  task automatic finish_run();
    repeat (100) begin
      @(posedge clk_core);
    end
    check_counters("end of run");
    apb_expect(REG_STATUS, 32'd0, "STATUS when idle");
    repeat (20) begin
      @(posedge clk_core);
    end
    $display("%s: %0d packets checked, %0d words differed", test_name, packets_total, failed_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic configure_case(input string name);
    load_case(name);
    load_gram(case_pairs());
    apb_write(REG_CTRL, case_ctrl);
  endtask

  // ---------------------------------------------------------------
  // Tests of decoding
  // ---------------------------------------------------------------

  task automatic test_workload();
    longint interval;
    longint largest;
    start_up();
    configure_case("workload");
    first_sample_time = -1.0;
    offer_all();
    drain();
    largest = 0;
    for (int index = 1; index < packet_end_cycle.size(); index++) begin
      interval = packet_end_cycle[index] - packet_end_cycle[index - 1];
      $display("%s: out_last %0d to %0d, %0d cycles", test_name, index - 1, index, interval);
      if (interval > largest) begin
        largest = interval;
      end
    end
    if (packet_end_cycle.size() < 3) begin
      report("fewer than three packets, no burst period measured");
    end else begin
      $display("FIGURE burst_cycles %0d", largest);
    end
    $display("FIGURE traffic_start_ns %0d", longint'(first_sample_time));
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    finish_run();
  endtask

  task automatic measure_latency(input int burst, inout longint largest);
    longint latency;
    expect_packet(burst);
    send_burst(burst);
    drain();
    latency = packet_end_cycle[packet_end_cycle.size() - 1] - last_sample_cycle;
    $display("%s: %s burst %0d, delay spread %0d, latency %0d cycles", test_name, case_name, burst, delay_spread(burst), latency);
    if (latency > largest) begin
      largest = latency;
    end
  endtask

  task automatic test_latency();
    longint largest;
    int     widest;
    largest = 0;
    start_up();
    configure_case("isolated");
    for (int burst = 0; burst < case_bursts; burst++) begin
      measure_latency(burst, largest);
    end

    // Longest trellis: the widest delay spread of the extreme pairs
    configure_case("extremes");
    widest = 0;
    for (int burst = 1; burst < case_bursts; burst++) begin
      if (delay_spread(burst) > delay_spread(widest)) begin
        widest = burst;
      end
    end
    measure_latency(widest, largest);
    $display("FIGURE latency_cycles %0d", largest);
    finish_run();
  endtask

  task automatic test_back_to_back(input string name, input int gap_percent);
    configure_case(name);
    offer_all(gap_percent);
    drain();
  endtask

  task automatic test_extremes();
    start_up();
    test_back_to_back("extremes", 0);
    finish_run();
  endtask

  // The case quiet holds the soft-bit shift at its lower limit. The case
  // limits loads a Gram table at full scale and samples above full scale,
  // so taps, branch errors and branch metrics reach their limits.
  task automatic test_levels();
    start_up();
    test_back_to_back("level_high", 0);
    test_back_to_back("level_low", 0);
    test_back_to_back("bench/quiet", 0);
    test_back_to_back("bench/limits", 0);
    finish_run();
  endtask

  // The case fallback has no eligible candidate in any burst, and holds the
  // soft-bit shift at its upper limit.
  task automatic test_review();
    start_up();
    test_back_to_back("review", 10);
    test_back_to_back("bench/fallback", 10);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Tests of flow control and framing
  // ---------------------------------------------------------------

  task automatic test_backpressure();
    logic [31:0] status;
    int          polls;
    start_up();
    configure_case("workload");
    ready_percent = 55;
    fork
      begin
        for (int burst = 0; burst < 4; burst++) begin
          wait_free_half();
          expect_packet(burst);
          send_burst(burst);
        end
      end
      begin
        // Long stalls inside the first and the third packet
        while (packets == 0 && word_index < 7) begin
          @(posedge clk_core);
        end
        stall_cycles = 4000;
        while (packets < 2 || (packets == 2 && word_index < 31)) begin
          @(posedge clk_core);
        end
        stall_cycles = 1500;
      end
    join
    drain(90000);
    ready_percent = 100;

    // out_ready stays low until a third burst is in stage B, with the
    // traceback stalled and the next trellis waiting on its loaded taps.
    ready_hold = 1'b1;
    for (int burst = 4; burst < 6; burst++) begin
      wait_free_half();
      expect_packet(burst);
      send_burst(burst);
    end
    wait_free_half();
    expect_packet(0);
    send_burst(0);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!status[2] && polls < 100);
    if (!status[2]) begin
      report("stage B of the third held-back burst was never seen in STATUS");
    end
    ready_hold = 1'b0;
    drain(30000);

    // STATUS bit 4 while a word waits: word 0, word 48, then word 49 for
    // 400 cycles. Bit 4 clears only once word 49 has moved.
    wait_free_half();
    ready_hold = 1'b1;
    expect_packet(1);
    send_burst(1);
    wait (out_valid);
    expect_traceback_busy("word 0 waits");
    ready_hold = 1'b0;
    wait (word_index == PACKET_WORDS - 2);
    ready_hold = 1'b1;
    expect_traceback_busy("word 48 waits");
    ready_hold = 1'b0;
    wait (word_index == PACKET_WORDS - 1);
    ready_hold = 1'b1;
    repeat (400) begin
      @(posedge clk_core);
    end
    apb_expect(REG_STATUS, 32'h0000_0010, "STATUS while word 49 waits");
    if (!(out_valid && out_last)) begin
      report($sformatf("word 49 is not waiting: out_valid %0b, out_last %0b", out_valid, out_last));
    end
    check_counters("while word 49 waits");
    ready_hold = 1'b0;
    drain(100);
    apb_expect(REG_STATUS, 32'd0, "STATUS after word 49 moved");
    check_counters("after word 49 moved");
    finish_run();
  endtask

  task automatic expect_traceback_busy(input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (!status[4]) begin
      report($sformatf("STATUS %08h while %s, bit 4 (traceback busy) is clear", status, what));
    end
  endtask

  task automatic test_overflow();
    logic [31:0] status;
    start_up();
    configure_case("level_high");
    if (case_bursts < 3) begin
      abandon("case level_high needs three bursts");
    end

    // Two accepted bursts fill both halves
    expect_packet(0);
    send_burst(0);
    expect_packet(1);
    send_burst(1);
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'b11) begin
      report($sformatf("STATUS %08h after two bursts, both halves should be busy", status));
    end

    // Offered with both halves busy
    send_burst(2);
    dropped++;
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'b11) begin
      report($sformatf("STATUS %08h after the dropped burst, both halves should still be busy", status));
    end
    check_counters("burst offered with both halves busy");

    // Offered with ENABLE low: dropped, not counted
    apb_write(REG_CTRL, case_ctrl & ~CTRL_ENABLE);
    wait_free_half();
    send_burst(2);
    check_counters("burst offered with ENABLE low");
    apb_read(REG_STATUS, status);
    if (status[1:0] == 2'b11) begin
      report("a burst offered with ENABLE low took a half");
    end

    // Accepted again once enabled, and a second drop behind it
    apb_write(REG_CTRL, case_ctrl);
    expect_packet(2);
    send_burst(2);
    apb_read(REG_STATUS, status);
    if (status[1:0] == 2'b11) begin
      send_burst(0);
      dropped++;
    end else begin
      expect_packet(0);
      send_burst(0);
    end
    drain();
    finish_run();
  endtask

  task automatic framing_step(input string what);
    framing++;
    apb_expect(REG_ERRORS, {16'(framing), 16'(dropped)}, {what, ": ERRORS {FRAMING, DROPPED}"});
  endtask

  task automatic test_framing();
    start_up();
    configure_case("extremes");
    if (case_bursts < 5) begin
      abandon("case extremes needs five bursts");
    end

    // Valid samples outside a burst
    send_burst(0, SEND_STRAY, 20);
    check_counters("samples without smp_first");

    // smp_first inside a burst
    wait_free_half();
    send_burst(0, SEND_OPEN, 60);
    expect_packet(0);
    send_burst(0, SEND_WHOLE, BURST_SAMPLES, 10);
    framing_step("smp_first inside a burst");

    // smp_last before the 168th sample, then stray samples
    wait_free_half();
    send_burst(1, SEND_EARLY_LAST, 100);
    framing_step("smp_last on sample 100");
    send_burst(1, SEND_STRAY, 30);
    wait_free_half();
    expect_packet(1);
    send_burst(1);

    // No smp_last on the 168th sample
    wait_free_half();
    send_burst(2, SEND_NO_LAST);
    framing_step("no smp_last on sample 168");
    send_burst(2, SEND_STRAY, 12);
    wait_free_half();
    expect_packet(2);
    send_burst(2);

    // smp_first and smp_last on one sample
    wait_free_half();
    send_burst(3, SEND_SINGLE);
    framing_step("smp_first with smp_last");
    wait_free_half();
    expect_packet(3);
    send_burst(3);

    // A burst with many idle cycles
    wait_free_half();
    expect_packet(4);
    send_burst(4, SEND_WHOLE, BURST_SAMPLES, 30);
    drain();
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Tests of resets
  // ---------------------------------------------------------------

  // Waits for a falling clk_apb edge at least 0.5 ns away from any clk_core
  // edge, so that both domains see a change made there in their next cycle.
  task automatic apb_fall_clear_of_core();
    forever begin
      @(negedge clk_apb);
      if ($realtime - core_edge_time >= 0.5 && core_edge_time + core_period_ns / 2.0 - $realtime >= 0.5) begin
        break;
      end
    end
  endtask

  int cut_bursts = 0;

  task automatic test_core_reset();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          access_cycles;
    bit          in_flight_done;
    int          reset_offsets[];
    int          reset_bursts[];
    real         reset_leads[];
    start_up();
    configure_case("isolated");

    // Two bursts in flight, the first packet cut at word 20
    expect_packet(0);
    send_burst(0);
    expect_packet(1);
    send_burst(1);
    while (!(packets == 0 && word_index >= 20)) begin
      @(posedge clk_core);
    end
    ready_hold = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 2000 && !out_valid; wait_cycle++) begin
      @(posedge clk_core);
    end
    if (!out_valid) begin
      report("no word of the packet was waiting when the core reset came");
    end

    // A register read waiting across the reset must still complete
    in_flight_done = 1'b0;
    fork
      begin
        logic [31:0] in_flight_data;
        bit          in_flight_error;
        bit          in_flight_aborted;
        int          in_flight_cycles;
        apb_transfer(1'b0, REG_COUNT, 32'd0, 4'd0, in_flight_data, in_flight_error, in_flight_aborted, in_flight_cycles);
        in_flight_done = 1'b1;
      end
    join_none
    @(posedge apb_penable);
    #(apb_period_ns * 0.6);

    rst_core_n = 1'b0;
    discard_in_flight();
    #0.1;
    if (out_valid) begin
      report("out_valid did not fall at once with rst_core_n");
    end
    ready_hold = 1'b0;

    // Transfers during the reset fail at once and change nothing
    apb_transfer(1'b1, REG_CTRL, CTRL_MASK, 4'hF, value, error, aborted, access_cycles);
    if (!in_flight_done) begin
      report("the transfer waiting at the core reset did not complete");
    end
    if (!error || access_cycles != 1) begin
      report($sformatf("CTRL write during core reset: apb_pslverr %0d after %0d access cycles, expected 1 and 1", error, access_cycles));
    end
    apb_transfer(1'b0, REG_ID, 32'd0, 4'd0, value, error, aborted, access_cycles);
    if (!error || access_cycles != 1) begin
      report($sformatf("ID read during core reset: apb_pslverr %0d after %0d access cycles, expected 1 and 1", error, access_cycles));
    end
    repeat (2) begin
      @(posedge clk_apb);
    end

    // Release, with an APB read and a burst in the first cycle after it
    apb_fall_clear_of_core();
    rst_core_n = 1'b1;
    fork
      begin
        apb_transfer(1'b0, REG_ID, 32'd0, 4'd0, value, error, aborted, access_cycles);
        if (!error) begin
          report("APB read in the first cycle after rst_core_n rose completed without apb_pslverr");
        end
      end
      send_burst(0, SEND_WHOLE, BURST_SAMPLES, 0, 1'b1);
    join
    repeat (4) begin
      @(negedge clk_apb);
    end

    // Registers back at reset values, Gram tables kept
    apb_expect(REG_CTRL, 32'd0, "CTRL after core reset");
    apb_expect(REG_STATUS, 32'd0, "STATUS after core reset and the ignored burst");
    check_counters("after core reset and the ignored burst");
    apb_expect(REG_TRAIN_P0_U1, 32'h03A4_43A4, "TRAIN_P0_U1 after core reset");
    gram_check(PAIR_WORDS - 1, "Gram after core reset");
    gram_check(256 * 3 + PAIR_WORDS, "Gram after core reset");
    gram_check(256 * 1 + 2 * PAIR_WORDS - 1, "Gram after core reset");

    // Decoding resumes with sequence 0 and out_first
    apb_write(REG_CTRL, case_ctrl);
    expect_packet(1);
    send_burst(1);
    wait_free_half();
    expect_packet(0);
    send_burst(0);
    drain();

    // A read set up in the clk_apb cycle in which the core reset falls. The
    // bridge still sees core_up and passes the request on, so the read must
    // end with apb_pslverr once core_up falls, not when the core returns.
    apb_fall_clear_of_core();
    rst_core_n = 1'b0;
    discard_in_flight();
    in_flight_done = 1'b0;
    fork
      begin
        apb_transfer(1'b0, REG_ID, 32'd0, 4'd0, value, error, aborted, access_cycles);
        in_flight_done = 1'b1;
      end
      begin
        repeat (40) begin
          @(posedge clk_apb);
        end
      end
    join_any
    if (!in_flight_done) begin
      report("APB read set up as rst_core_n fell did not complete while the core stayed in reset");
    end
    apb_fall_clear_of_core();
    rst_core_n = 1'b1;
    while (!in_flight_done) begin
      @(negedge clk_apb);
    end
    if (!error || access_cycles > 8) begin
      report($sformatf("APB read set up as rst_core_n fell: apb_pslverr %0d after %0d access cycles, expected 1 within 8",
                       error, access_cycles));
    end
    repeat (4) begin
      @(negedge clk_apb);
    end
    apb_expect(REG_CTRL, 32'd0, "CTRL after the second core reset");

    // Core resets of two clk_apb cycles at each cycle of a register read.
    // The read ends with the ID value or with apb_pslverr, and the next
    // access after the core's release completes normally.
    for (int offset = 0; offset <= apb_normal_cycles; offset++) begin
      in_flight_done = 1'b0;
      fork
        begin
          apb_transfer(1'b0, REG_ID, 32'd0, 4'd0, value, error, aborted, access_cycles);
          in_flight_done = 1'b1;
        end
      join_none
      @(posedge apb_penable);
      repeat (offset) begin
        @(posedge clk_apb);
      end
      #(apb_period_ns * 0.25);
      rst_core_n = 1'b0;
      discard_in_flight();
      repeat (2) begin
        @(posedge clk_apb);
      end
      apb_fall_clear_of_core();
      rst_core_n = 1'b1;
      while (!in_flight_done) begin
        @(negedge clk_apb);
      end
      if (aborted || access_cycles > apb_normal_cycles + 4 || (!error && value !== ID_VALUE)) begin
        report($sformatf("ID read with a core reset after %0d access cycles: %08h, apb_pslverr %0d after %0d cycles",
                         offset, value, error, access_cycles));
      end
      repeat (6) begin
        @(negedge clk_apb);
      end
      apb_expect(REG_ID, ID_VALUE, "ID after a core reset during a read");
    end

    // Core resets across stage B, every 13 cycles over the correlator's
    // first pass and then at four points of the estimator
    reset_offsets = '{0, 13, 26, 39, 52, 65, 78, 91, 104, 117, 130, 143, 156, 169, 182, 195,
                      300, 600, 900, 1200};
    foreach (reset_offsets[position]) begin
      cut_stage_b(position % case_bursts, reset_offsets[position], core_period_ns * 0.7);
    end

    // Core resets in the low phase of clk_core, within 1 ns of the next
    // rising edge, while the estimator works. The estimator reads the Gram
    // banks in every second cycle, so each point is taken in two adjacent
    // cycles of one burst.
    reset_offsets = '{700, 701, 800, 801};
    reset_bursts  = '{1, 1, 0, 0};
    reset_leads   = '{0.9, 0.5, 0.3, 0.1};
    foreach (reset_offsets[position]) begin
      cut_stage_b(reset_bursts[position], reset_offsets[position], reset_leads[position]);
    end
    $display("%s: %0d core resets in stage B, each followed by a checked packet", test_name, cut_bursts);

    cut_gram_writes();
    finish_run();
  endtask

  // A burst cut by a core reset in stage B, followed by a burst that must
  // decode as if the cut one had never come. rst_core_n falls lead_ns
  // before the clk_core edge that ends the given cycle.
  task automatic cut_stage_b(input int burst, input int offset, input real lead_ns);
    apb_write(REG_CTRL, case_ctrl);
    send_burst(burst);
    while (cycle < last_sample_cycle + offset) begin
      @(posedge clk_core);
    end
    #(core_period_ns - lead_ns);
    rst_core_n = 1'b0;
    discard_in_flight();
    repeat (2) begin
      @(posedge clk_apb);
    end
    apb_fall_clear_of_core();
    rst_core_n = 1'b1;
    repeat (6) begin
      @(negedge clk_apb);
    end
    apb_expect(REG_STATUS, 32'd0, $sformatf("STATUS after a core reset %0d cycles after the last sample", offset));
    check_counters($sformatf("after a core reset %0d cycles after the last sample", offset));

    apb_write(REG_CTRL, case_ctrl);
    expect_packet((burst + 1) % case_bursts);
    send_burst((burst + 1) % case_bursts);
    drain();
    cut_bursts++;
  endtask

  // GRAM_WDATA_HI writes cut by a core reset in the low phase of clk_core,
  // shortly before the third to the eighth clk_core edge after the setup
  // edge, which covers the cycles in which the core serves the write. The
  // word must read back as its old or its new value.
  task automatic cut_gram_writes();
    real         lead_ns[];
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] value;
    bit          write_done;
    int          index;
    lead_ns = '{0.9, 0.6, 0.3, 0.9, 0.6, 0.3};
    foreach (lead_ns[attempt]) begin
      index    = SPARE_WORD + attempt;
      old_word = {$urandom, $urandom};
      new_word = {$urandom, $urandom};
      gram_write(index, old_word);
      apb_write(REG_GRAM_ADDR, 32'(index));
      apb_write(REG_GRAM_WDATA_LO, new_word[31:0]);
      repeat (3) begin
        @(negedge clk_apb);
      end
      write_done = 1'b0;
      fork
        begin
          logic [31:0] unused;
          bit          write_error;
          bit          write_aborted;
          int          write_cycles;
          apb_transfer(1'b1, REG_GRAM_WDATA_HI, new_word[63:32], 4'hF, unused, write_error, write_aborted, write_cycles);
          write_done = 1'b1;
        end
      join_none
      wait (apb_psel);
      @(posedge clk_apb);
      repeat (attempt + 2) begin
        @(posedge clk_core);
      end
      #(core_period_ns - lead_ns[attempt]);
      rst_core_n = 1'b0;
      discard_in_flight();
      #(2.0 * apb_period_ns);
      apb_fall_clear_of_core();
      rst_core_n = 1'b1;
      while (!write_done) begin
        @(negedge clk_apb);
      end
      repeat (6) begin
        @(negedge clk_apb);
      end

      gram_read(index, value);
      if (value !== old_word && value !== new_word) begin
        report($sformatf("Gram word %03h reads %016h after a core reset cut its write, expected %016h or %016h",
                         index, value, old_word, new_word));
      end
      gram_known[index] = {1'b0, value};
    end
    gram_check(PAIR_WORDS - 1, "Gram after core resets during Gram writes");
    gram_check(256 * 3 + PAIR_WORDS, "Gram after core resets during Gram writes");
    $display("%s: %0d Gram writes cut by a core reset", test_name, lead_ns.size());
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] kept_low;
    logic [31:0] held_high;
    logic [31:0] probe_ctrl;
    bit          error;
    bit          aborted;
    int          access_cycles;
    int          baseline;
    int          attempts;
    int          exercised;
    int          completions;
    int          burst;
    int          spare;
    start_up();
    configure_case("isolated");
    kept_low = $urandom;
    apb_write(REG_GRAM_WDATA_LO, kept_low);

    // APB reset in mid-burst with a read waiting
    baseline = 0;
    expect_packet(0);
    fork
      send_burst(0);
      begin
        repeat (40) begin
          @(negedge clk_core);
        end
        fork
          begin
            logic [31:0] lost_data;
            bit          lost_error;
            bit          lost_aborted;
            int          lost_cycles;
            apb_transfer(1'b0, REG_STATUS, 32'd0, 4'd0, lost_data, lost_error, lost_aborted, lost_cycles);
          end
        join_none
        @(posedge apb_penable);
        #(apb_period_ns * 0.3);
        apb_reset_pulse(3);
        apb_transfer(1'b0, REG_CTRL, 32'd0, 4'd0, value, error, aborted, baseline);
        if (error || aborted || value !== case_ctrl) begin
          report($sformatf("CTRL read in the first cycle after rst_apb_n rose: %08h, apb_pslverr %0d, expected %08h",
                           value, error, case_ctrl));
        end
        if (baseline < 2) begin
          report("CTRL read in the first cycle after rst_apb_n rose completed while the bridge was in reset");
        end
      end
    join
    check_counters("after an APB reset in mid-burst");
    apb_expect(REG_GRAM_WDATA_LO, kept_low, "GRAM_WDATA_LO across an APB reset");

    // Gram writes cut by an APB reset while the estimator runs, each followed
    // at once by a CTRL write and read-back. An attempt counts as exercised
    // when the CTRL write had to wait for the held Gram write.
    attempts  = 0;
    exercised = 0;
    burst     = 1;
    spare     = SPARE_WORD;
    apb_write(REG_GRAM_ADDR, 32'(spare));
    for (int round = 0; round < 4 && exercised < 2; round++) begin
      wait_free_half();
      expect_packet(burst);
      send_burst(burst);
      while (cycle < last_sample_cycle + 200) begin
        @(posedge clk_core);
      end
      while (exercised < 2 && cycle < last_sample_cycle + 1100) begin
        // The bridge must have returned its last handshake to idle, so that
        // the core has the request well before the reset.
        repeat (5) begin
          @(negedge clk_apb);
        end
        held_high   = $urandom;
        completions = apb_completions;
        fork
          begin
            logic [31:0] held_data;
            bit          held_error;
            bit          held_aborted;
            int          held_cycles;
            apb_transfer(1'b1, REG_GRAM_WDATA_HI, held_high, 4'hF, held_data, held_error, held_aborted, held_cycles);
          end
        join_none
        @(posedge apb_penable);
        repeat (3) begin
          @(posedge clk_apb);
        end
        #(apb_period_ns * 0.2);
        gram_known[spare] = {1'b0, held_high, kept_low};
        if (apb_completions != completions) begin
          while (apb_busy) begin
            @(negedge clk_apb);
          end
        end else begin
          apb_reset_pulse(2);
          probe_ctrl = attempts % 2 == 0 ? case_ctrl & ~CTRL_ENABLE : case_ctrl;
          apb_transfer(1'b1, REG_CTRL, probe_ctrl, 4'hF, value, error, aborted, access_cycles);
          if (error || aborted || access_cycles < 2) begin
            report($sformatf("CTRL write in the first cycle after rst_apb_n rose: apb_pslverr %0d, aborted %0d, %0d access cycles",
                             error, aborted, access_cycles));
          end
          if (access_cycles >= baseline + 2) begin
            exercised++;
          end
          apb_expect(REG_CTRL, probe_ctrl, "CTRL read-back after a Gram write cut by an APB reset");
          apb_read(REG_GRAM_ADDR, value);
          if (value !== 32'(spare + 1)) begin
            report($sformatf("GRAM_ADDR reads %03h after the Gram write at %03h cut by an APB reset, which must complete in the core",
                             value, spare));
            apb_write(REG_GRAM_ADDR, 32'(spare + 1));
          end
          attempts++;
        end
        spare++;
        if (spare == SPARE_WORD + 6) begin
          spare = SPARE_WORD;
          apb_write(REG_GRAM_ADDR, 32'(spare));
        end
      end
      apb_write(REG_CTRL, case_ctrl);
      burst = 1 - burst;
    end
    // Since the estimator leaves every second cycle to the Gram port, a cut
    // Gram write completes in the core before the bridge leaves its reset,
    // so the CTRL write no longer waits behind it. The case is the cut
    // write itself, followed by the CTRL write and read-back.
    $display("%s: %0d Gram writes cut by an APB reset, %0d held the following CTRL write", test_name, attempts, exercised);
    if (attempts == 0) begin
      report("no Gram write was cut by an APB reset, so the case was not exercised");
    end
    for (int index = SPARE_WORD; index < SPARE_WORD + 6; index++) begin
      if (!gram_known[index][64]) begin
        gram_check(index, "Gram word written across an APB reset");
      end
    end

    // TRAIN_P1_U2 writes held through an APB reset, with no packet out
    drain();
    cut_train_writes();

    // Gram transfers held through an APB reset, then the case's tables again
    held_gram_transfers();
    load_gram(case_pairs());

    // Traffic goes on
    wait_free_half();
    expect_packet(burst);
    send_burst(burst);
    drain();
    finish_run();
  endtask

  // APB reset of two clk_apb periods while the master holds its transfer,
  // released at a falling clk_apb edge
  task automatic apb_reset_held();
    rst_apb_n = 1'b0;
    #(2.0 * apb_period_ns);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
  endtask

  // A write to TRAIN_P1_U2 with rst_apb_n falling around the clk_core edge
  // at which the core takes the request. The request rises at the setup
  // edge of clk_apb, passes the core's synchronizer at the second clk_core
  // edge after it and is taken at the third. The reset times are counted
  // in clk_core periods from the first clk_core edge after the setup edge.
  // Every other register must keep its value, and TRAIN_P1_U2 must hold
  // the old or the new value. The bridge passes the write to the core at
  // the setup edge, before every reset time here, so the held write must
  // end with apb_pslverr once the bridge has left reset.
  task automatic cut_train_writes();
    real         reset_after[];
    logic [13:0] kept_address[];
    logic [31:0] kept_value[];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          write_done;
    bit          write_error;
    bit          write_aborted;
    reset_after  = '{0.6, 1.1, 1.3, 1.5, 1.7, 1.9, 1.97, 2.03, 2.3, 2.6};
    kept_address = '{REG_CTRL, REG_COUNT, REG_ERRORS, REG_TRAIN_P0_U1, REG_TRAIN_P0_U2,
                     REG_TRAIN_P1_U1, REG_GRAM_ADDR, REG_GRAM_WDATA_LO, REG_GRAM_WDATA_HI};
    kept_value   = new[kept_address.size()];
    foreach (kept_address[position]) begin
      apb_read(kept_address[position], kept_value[position]);
    end
    apb_read(REG_TRAIN_P1_U2, old_value);

    foreach (reset_after[attempt]) begin
      new_value = attempt % 2 == 0 ? 32'h0155_6A95 : 32'h021D_D97A;
      repeat (3) begin
        @(negedge clk_apb);
      end
      write_done = 1'b0;
      fork
        begin
          logic [31:0] unused;
          int          write_cycles;
          apb_transfer(1'b1, REG_TRAIN_P1_U2, new_value, 4'hF, unused, write_error, write_aborted, write_cycles);
          write_done = 1'b1;
        end
      join_none
      wait (apb_psel);
      @(posedge clk_apb);
      @(posedge clk_core);
      #(reset_after[attempt] * core_period_ns);
      apb_reset_held();
      while (!write_done) begin
        @(negedge clk_apb);
      end
      if (!write_error || write_aborted) begin
        report($sformatf("TRAIN_P1_U2 write held through an APB reset %0.2f clk_core periods in: apb_pslverr %0d, aborted %0d, expected 1 and 0",
                         reset_after[attempt], write_error, write_aborted));
      end

      foreach (kept_address[position]) begin
        apb_expect(kept_address[position], kept_value[position],
                   $sformatf("register not addressed, after an APB reset %0.2f clk_core periods into a TRAIN_P1_U2 write",
                             reset_after[attempt]));
      end
      apb_read(REG_TRAIN_P1_U2, value);
      if (value !== old_value && value !== new_value) begin
        report($sformatf("TRAIN_P1_U2 reads %08h after an APB reset %0.2f clk_core periods into its write, expected %08h or %08h",
                         value, reset_after[attempt], old_value, new_value));
      end
      old_value = value;
    end
    apb_write(REG_TRAIN_P1_U2, 32'h021D_D97A);
    $display("%s: %0d TRAIN_P1_U2 writes held through an APB reset", test_name, reset_after.size());
  endtask

  // A transfer held by the master through an APB reset that falls 53.6 ns
  // after its setup edge. By then the core has performed it, and the bridge
  // is still waiting for the acknowledge to fall. The bridge passed the
  // transfer to the core before the reset, so it must end with apb_pslverr
  // and must not be performed a second time.
  task automatic held_transfer(input bit          write,
                               input logic [13:0] address,
                               input logic [31:0] write_data,
                               input string       what);
    bit done;
    bit error;
    bit aborted;
    int completions;
    done        = 1'b0;
    completions = apb_completions;
    fork
      begin
        logic [31:0] unused;
        int          cycles;
        apb_transfer(write, address, write_data, write ? 4'hF : 4'h0, unused, error, aborted, cycles);
        done = 1'b1;
      end
    join_none
    wait (apb_psel);
    @(posedge clk_apb);
    #53.6;
    if (apb_completions != completions) begin
      report($sformatf("%s completed before the APB reset, so the held case was not exercised", what));
    end
    apb_reset_held();
    while (!done) begin
      @(negedge clk_apb);
    end
    if (!error || aborted) begin
      report($sformatf("%s held through an APB reset: apb_pslverr %0d, aborted %0d, expected 1 and 0", what, error, aborted));
    end
  endtask

  // GRAM_WDATA_HI writes one word and GRAM_RDATA_HI moves GRAM_ADDR by one,
  // however long the master holds either through an APB reset.
  task automatic held_gram_transfers();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] unused;

    // Write below a known word
    old_word = {$urandom, $urandom};
    new_word = {$urandom, $urandom};
    gram_write(HELD_WRITE_WORD + 1, old_word);
    apb_write(REG_GRAM_ADDR, 32'(HELD_WRITE_WORD));
    apb_write(REG_GRAM_WDATA_LO, new_word[31:0]);
    held_transfer(1'b1, REG_GRAM_WDATA_HI, new_word[63:32], "GRAM_WDATA_HI write");
    gram_known[HELD_WRITE_WORD] = {1'b0, new_word};
    apb_expect(REG_GRAM_ADDR, 32'(HELD_WRITE_WORD + 1), "GRAM_ADDR after a GRAM_WDATA_HI write held through an APB reset");
    gram_check(HELD_WRITE_WORD, "word of a GRAM_WDATA_HI write held through an APB reset");
    gram_check(HELD_WRITE_WORD + 1, "word above a GRAM_WDATA_HI write held through an APB reset");

    // Read
    apb_write(REG_GRAM_ADDR, 32'(HELD_READ_WORD));
    apb_read(REG_GRAM_RDATA_LO, unused);
    held_transfer(1'b0, REG_GRAM_RDATA_HI, 32'd0, "GRAM_RDATA_HI read");
    apb_expect(REG_GRAM_ADDR, 32'(HELD_READ_WORD + 1), "GRAM_ADDR after a GRAM_RDATA_HI read held through an APB reset");
    $display("%s: GRAM_WDATA_HI write and GRAM_RDATA_HI read held through an APB reset", test_name);
  endtask

  // ---------------------------------------------------------------
  // Gram access during stage B
  // ---------------------------------------------------------------

  task automatic test_gram_contention();
    int          selected[$];
    bit          sending_done;
    int          overlapped;
    int          accesses;
    int          longest_wait;
    int          wait_cycles;
    int          pair_used;
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    int          index;
    bit          error;
    bit          aborted;
    int          access_cycles;
    start_up();
    load_case("extremes");

    // Bursts of one training pair only
    pair_used = burst_pair(0);
    for (int burst = 0; burst < case_bursts; burst++) begin
      if (burst_pair(burst) == pair_used) begin
        selected.push_back(burst);
      end
    end
    load_gram(pair_used == 0 ? 2'b01 : 2'b10);
    apb_write(REG_CTRL, case_ctrl);

    sending_done = 1'b0;
    overlapped   = 0;
    accesses     = 0;
    longest_wait = 0;
    fork
      begin
        foreach (selected[position]) begin
          wait_free_half();
          expect_packet(selected[position]);
          send_burst(selected[position]);
        end
        sending_done = 1'b1;
      end
      begin
        while (!sending_done || expect_burst_queue.size() > 0) begin
          apb_read(REG_STATUS, status);
          if (!status[2]) begin
            repeat (16) begin
              @(posedge clk_core);
            end
            continue;
          end

          // Write and read back a word of the other pair, read one in use
          index = 256 * $urandom_range(3) + PAIR_WORDS * (1 - pair_used) + $urandom_range(PAIR_WORDS - 1);
          value = {$urandom, $urandom};
          apb_write(REG_GRAM_ADDR, 32'(index));
          apb_write(REG_GRAM_WDATA_LO, value[31:0]);
          apb_transfer(1'b1, REG_GRAM_WDATA_HI, value[63:32], 4'hF, low, error, aborted, access_cycles);
          if (error || aborted) begin
            report("Gram write during stage B failed");
          end
          wait_cycles = access_cycles - apb_normal_cycles;
          gram_known[index] = {1'b0, value};
          apb_write(REG_GRAM_ADDR, 32'(index));
          apb_transfer(1'b0, REG_GRAM_RDATA_LO, 32'd0, 4'd0, low, error, aborted, access_cycles);
          if (access_cycles - apb_normal_cycles > wait_cycles) begin
            wait_cycles = access_cycles - apb_normal_cycles;
          end
          apb_read(REG_GRAM_RDATA_HI, high);
          if ({high, low} !== value) begin
            report($sformatf("Gram word %03h written %016h during stage B reads %016h", index, value, {high, low}));
          end
          gram_check(256 * $urandom_range(3) + PAIR_WORDS * pair_used + $urandom_range(PAIR_WORDS - 1), "Gram word in use read during stage B");
          accesses += 5;
          if (wait_cycles > longest_wait) begin
            longest_wait = wait_cycles;
          end
          apb_read(REG_STATUS, status_after);
          if (status_after[2]) begin
            overlapped++;
          end
        end
      end
    join

    $display("%s: %0d Gram accesses, %0d groups inside stage B, longest extra wait %0d clk_apb cycles",
             test_name, accesses, overlapped, longest_wait);
    if (overlapped < 3) begin
      report($sformatf("only %0d groups of Gram accesses fell inside stage B", overlapped));
    end
    // One candidate, plus two clk_apb cycles of synchronizer uncertainty
    if (real'(longest_wait - 2) * apb_period_ns > 60.0 * core_period_ns) begin
      report($sformatf("a Gram access waited %0d clk_apb cycles longer than a register access, more than one candidate",
                       longest_wait));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  task automatic expect_error_at_once(input bit write, input logic [13:0] address, input string what);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          access_cycles;
    apb_transfer(write, address, 32'hFFFF_FFFF, 4'hF, value, error, aborted, access_cycles);
    if (!error || access_cycles != 1) begin
      report($sformatf("%s: apb_pslverr %0d after %0d access cycles, expected 1 and 1", what, error, access_cycles));
    end
  endtask

  task automatic test_registers();
    logic [13:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] pattern [4];
    bit          error;
    bit          aborted;
    int          access_cycles;

    // APB up while the core stays in reset
    #1;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    repeat (4) begin
      @(posedge clk_apb);
    end
    checks_on = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    repeat (3) begin
      @(negedge clk_apb);
    end
    expect_error_at_once(1'b0, REG_ID, "ID read while the core is in reset");
    expect_error_at_once(1'b1, REG_CTRL, "CTRL write while the core is in reset");
    apb_fall_clear_of_core();
    rst_core_n = 1'b1;
    apb_transfer(1'b0, REG_ID, 32'd0, 4'd0, value, error, aborted, access_cycles);
    if (!error) begin
      report("APB read in the first cycle after rst_core_n rose completed without apb_pslverr");
    end
    repeat (4) begin
      @(negedge clk_apb);
    end
    measure_apb();

    // Reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'd0, "CTRL reset value");
    apb_expect(REG_STATUS, 32'd0, "STATUS reset value");
    apb_expect(REG_COUNT, 32'd0, "COUNT reset value");
    apb_expect(REG_ERRORS, 32'd0, "ERRORS reset value");
    apb_expect(REG_TRAIN_P0_U1, 32'h03A4_43A4, "TRAIN_P0_U1 reset value");
    apb_expect(REG_TRAIN_P0_U2, 32'h03AF_2446, "TRAIN_P0_U2 reset value");
    apb_expect(REG_TRAIN_P1_U1, 32'h03B4_7BB4, "TRAIN_P1_U1 reset value");
    apb_expect(REG_TRAIN_P1_U2, 32'h021D_D97A, "TRAIN_P1_U2 reset value");

    // CTRL fields, PEAK_SUPPRESS and byte strobes
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, CTRL_MASK, "CTRL after writing all ones");
    apb_write(REG_CTRL, 32'h0000_0010);
    apb_expect(REG_CTRL, 32'd0, "CTRL after writing PEAK_SUPPRESS alone");
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0010);
    apb_expect(REG_CTRL, 32'h0000_1F00, "CTRL after an all-ones write to byte 1");
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1101);
    apb_expect(REG_CTRL, CTRL_MASK, "CTRL after an all-ones write to bytes 0, 2 and 3");
    apb_write(REG_CTRL, 32'h0000_0000, 4'b0001);
    apb_expect(REG_CTRL, 32'h0000_1F00, "CTRL after clearing byte 0");
    apb_write(REG_CTRL, 32'h0000_0000, 4'b0000);
    apb_expect(REG_CTRL, 32'h0000_1F00, "CTRL after a write with no strobe");

    // SOFT_OFFSET range
    apb_write(REG_CTRL, 32'h0000_1000);
    apb_expect(REG_CTRL, 32'h0000_1000, "SOFT_OFFSET -16");
    apb_write(REG_CTRL, 32'h0000_0F01);
    apb_expect(REG_CTRL, 32'h0000_0F01, "SOFT_OFFSET +15 with ENABLE");
    apb_write(REG_CTRL, 32'h0000_0000);

    // TRAIN registers keep 26 bits, each at its own offset
    pattern[0] = 32'hF123_4567;
    pattern[1] = 32'h0A98_7654;
    pattern[2] = 32'hFFFF_FFFF;
    pattern[3] = 32'h0155_AAAA;
    for (int register_index = 0; register_index < 4; register_index++) begin
      apb_write(REG_TRAIN_P0_U1 + 14'(4 * register_index), pattern[register_index]);
    end
    for (int register_index = 0; register_index < 4; register_index++) begin
      apb_expect(REG_TRAIN_P0_U1 + 14'(4 * register_index), pattern[register_index] & 32'h03FF_FFFF, "TRAIN pattern");
    end
    apb_write(REG_TRAIN_P1_U1, 32'h0000_0000, 4'b1000);
    apb_expect(REG_TRAIN_P1_U1, 32'h00FF_FFFF, "TRAIN_P1_U1 after clearing byte 3");
    apb_write(REG_TRAIN_P0_U1, 32'h03A4_43A4);
    apb_write(REG_TRAIN_P0_U2, 32'h03AF_2446);
    apb_write(REG_TRAIN_P1_U1, 32'h03B4_7BB4);
    apb_write(REG_TRAIN_P1_U2, 32'h021D_D97A);

    // Gram address bytes, data registers and wrap of the increment
    apb_write(REG_GRAM_ADDR, 32'h0000_0312, 4'b0001);
    apb_expect(REG_GRAM_ADDR, 32'h0000_0012, "GRAM_ADDR after a write of byte 0 alone");
    apb_write(REG_GRAM_ADDR, 32'h0000_02AB, 4'b0010);
    apb_expect(REG_GRAM_ADDR, 32'h0000_0212, "GRAM_ADDR after a write of byte 1 alone");
    apb_write(REG_GRAM_ADDR, 32'hFFFF_FFFF);
    apb_expect(REG_GRAM_ADDR, 32'h0000_03FF, "GRAM_ADDR after writing all ones");
    apb_write(REG_GRAM_WDATA_LO, 32'h1357_9BDF);
    apb_expect(REG_GRAM_WDATA_LO, 32'h1357_9BDF, "GRAM_WDATA_LO");
    apb_write(REG_GRAM_WDATA_HI, 32'h2468_ACE0);
    apb_expect(REG_GRAM_WDATA_HI, 32'h2468_ACE0, "GRAM_WDATA_HI");
    apb_expect(REG_GRAM_ADDR, 32'd0, "GRAM_ADDR wrapped after a write at 3FF");
    gram_known[SPARE_TOP] = {1'b0, 32'h2468_ACE0, 32'h1357_9BDF};
    apb_write(REG_GRAM_ADDR, 32'(SPARE_TOP));
    apb_expect(REG_GRAM_RDATA_LO, 32'h1357_9BDF, "GRAM_RDATA_LO of word 3FF");
    apb_expect(REG_GRAM_ADDR, 32'(SPARE_TOP), "GRAM_ADDR after GRAM_RDATA_LO");
    apb_expect(REG_GRAM_RDATA_HI, 32'h2468_ACE0, "GRAM_RDATA_HI of word 3FF");
    apb_expect(REG_GRAM_ADDR, 32'd0, "GRAM_ADDR wrapped after a read at 3FF");
    gram_write(SPARE_WORD, 64'hFEDC_BA98_7654_3210);
    gram_write(SPARE_WORD + 1, 64'h0F1E_2D3C_4B5A_6978);
    gram_check(SPARE_WORD, "Gram spare word");
    gram_check(SPARE_WORD + 1, "Gram spare word");
    gram_check(SPARE_TOP, "Gram top word");

    // Read-only registers ignore writes
    apb_write(REG_GRAM_ADDR, 32'h0000_0123);
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_COUNT, 32'hFFFF_FFFF);
    apb_write(REG_ERRORS, 32'hFFFF_FFFF);
    apb_write(REG_GRAM_RDATA_LO, 32'hFFFF_FFFF);
    apb_write(REG_GRAM_RDATA_HI, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_STATUS, 32'd0, "STATUS after a write");
    apb_expect(REG_COUNT, 32'd0, "COUNT after a write");
    apb_expect(REG_ERRORS, 32'd0, "ERRORS after a write");
    apb_expect(REG_GRAM_ADDR, 32'h0000_0123, "GRAM_ADDR after writes to the read data registers");

    // Unmapped offsets read 0, take no write and raise no error
    unmapped = '{14'h014, 14'h018, 14'h01C, 14'h030, 14'h03C, 14'h054, 14'h058, 14'h080,
                 14'h104, 14'h144, 14'h800, 14'h1004, 14'h2040, 14'h3FFC};
    foreach (unmapped[position]) begin
      apb_write(unmapped[position], 32'hFFFF_FFFF);
    end
    foreach (unmapped[position]) begin
      apb_expect(unmapped[position], 32'd0, "unmapped offset");
    end
    apb_expect(REG_CTRL, 32'd0, "CTRL after writes to unmapped offsets");
    apb_expect(REG_GRAM_ADDR, 32'h0000_0123, "GRAM_ADDR after writes to unmapped offsets");
    apb_expect(REG_TRAIN_P0_U1, 32'h03A4_43A4, "TRAIN_P0_U1 after writes to unmapped offsets");
    apb_expect(REG_TRAIN_P1_U2, 32'h021D_D97A, "TRAIN_P1_U2 after writes to unmapped offsets");
    apb_expect(REG_GRAM_WDATA_LO, 32'h4B5A_6978, "GRAM_WDATA_LO after writes to unmapped offsets");
    gram_check(SPARE_WORD, "Gram spare word after writes to unmapped offsets");

    // Read data held across writes of every kind
    apb_expect(REG_TRAIN_P0_U2, 32'h03AF_2446, "TRAIN_P0_U2 before a series of writes");
    apb_write(REG_CTRL, 32'h0000_0F01);
    apb_write(REG_TRAIN_P1_U1, 32'h0123_4567);
    gram_write(SPARE_WORD + 2, 64'h5A5A_A5A5_0FF0_F00F);
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_GRAM_RDATA_LO, 32'hFFFF_FFFF);
    apb_write(14'h054, 32'hFFFF_FFFF);
    repeat (3) begin
      @(negedge clk_apb);
    end
    if (apb_prdata !== 32'h03AF_2446) begin
      report($sformatf("apb_prdata reads %08h after a series of writes, the last read returned 03AF2446", apb_prdata));
    end
    apb_write(REG_CTRL, 32'd0);
    apb_write(REG_TRAIN_P1_U1, 32'h03B4_7BB4);
    gram_check(SPARE_WORD + 2, "Gram word written among the writes");
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------

  task automatic run_test();
    $display("%s: clk_core %0.3f ns, clk_apb %0.3f ns", test_name, core_period_ns, apb_period_ns);
    case (test_name)
      "workload":        test_workload();
      "latency":         test_latency();
      "extremes":        test_extremes();
      "levels":          test_levels();
      "review":          test_review();
      "backpressure":    test_backpressure();
      "overflow":        test_overflow();
      "framing":         test_framing();
      "core_reset":      test_core_reset();
      "apb_reset":       test_apb_reset();
      "gram_contention": test_gram_contention();
      "registers":       test_registers();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish;
      end
    endcase
  endtask

endmodule
