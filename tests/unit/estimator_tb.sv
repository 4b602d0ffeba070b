// ---------------------------------------------------------------
// estimator_tb.sv  Unit testbench of the estimator and Gram banks
// ---------------------------------------------------------------

`timescale 1ns/1ps

module estimator_tb;

  localparam int GRAM_WORDS       = 1024;
  localparam int MAX_CANDIDATES   = 1024;
  localparam int MAX_PRODUCTS     = 131072;
  localparam int DONE_LIMIT       = 74;
  localparam int DONE_EXPECTED    = 74;
  localparam int READ_CYCLES      = 64;
  localparam int ACK_AFTER_ACCEPT = 4;
  localparam int GRAM_WAIT_LIMIT  = 60;

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  string        vector_dir;
  int           candidate_count;
  int           product_count;
  logic [63:0]  gram_model [GRAM_WORDS];
  logic [63:0]  gram_random [GRAM_WORDS];
  logic [1287:0] candidates [MAX_CANDIDATES];
  logic [55:0]  products [MAX_PRODUCTS];

  // ---------------------------------------------------------------
  // Clock and device
  // ---------------------------------------------------------------

  logic clk     = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.6495 clk = ~clk;

  logic          est_start    = 1'b0;
  logic [5:0]    est_entry    = '0;
  logic [639:0]  est_operands = '0;
  logic          est_done;
  logic [639:0]  est_taps;
  logic          gram_req     = 1'b0;
  logic          gram_write   = 1'b0;
  logic [1:0]    gram_bank    = '0;
  logic [7:0]    gram_addr    = '0;
  logic [63:0]   gram_wdata   = '0;
  logic          gram_ack;
  logic [63:0]   gram_rdata;
  logic          status_busy;

  estimator u_dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .est_start    (est_start),
    .est_entry    (est_entry),
    .est_operands (est_operands),
    .est_done     (est_done),
    .est_taps     (est_taps),
    .gram_req     (gram_req),
    .gram_write   (gram_write),
    .gram_bank    (gram_bank),
    .gram_addr    (gram_addr),
    .gram_wdata   (gram_wdata),
    .gram_ack     (gram_ack),
    .gram_rdata   (gram_rdata),
    .status_busy  (status_busy)
  );

  // Multiplier under direct test
  logic [15:0] check_coefficient = '0;
  logic [15:0] check_operand     = '0;
  logic [23:0] check_product;

  trunc_mult u_check (
    .clk         (clk),
    .coefficient (check_coefficient),
    .operand     (check_operand),
    .product     (check_product)
  );

  // ---------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------

  int errors          = 0;
  int cycle           = 0;
  int candidates_run  = 0;
  int gram_accesses   = 0;
  int gram_wait_most  = 0;
  int done_latency_most  = 0;
  int done_latency_least = 1000;

  logic [63:0] gram_image [GRAM_WORDS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change and outputs are read at the falling edge
  task automatic tick();
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // Protocol monitors
  // ---------------------------------------------------------------

  int          last_start      = -1000;
  int          last_done       = -1000;
  logic        taps_valid      = 1'b0;
  logic [639:0] taps_seen;
  logic        ack_before      = 1'b0;
  logic        done_before     = 1'b0;
  logic        running         = 1'b0;

  // Checked just after the falling edge, once the drivers have moved
  always @(negedge clk) begin
    #1;
    if (reset_n) begin
      // est_done and est_taps
      if (est_done && done_before) begin
        fail("est_done longer than one cycle");
      end
      if (est_done && !running) begin
        fail("est_done without a candidate");
      end
      if (est_done) begin
        taps_valid = 1'b1;
        taps_seen  = est_taps;
        last_done  = cycle;
        running    = 1'b0;
      end else if (taps_valid && est_taps !== taps_seen) begin
        fail("est_taps changed before the next est_start");
      end
      if (est_start) begin
        taps_valid = 1'b0;
        running    = 1'b1;
        last_start = cycle;
      end
      if (running && cycle - last_start > DONE_LIMIT) begin
        fail($sformatf("no est_done within %0d cycles", DONE_LIMIT));
        running = 1'b0;
      end
      if (status_busy !== (running && cycle > last_start)) begin
        fail($sformatf("status_busy %b while %s", status_busy, running ? "running" : "idle"));
      end

      // Gram acknowledge: one cycle, with a request, never for an access
      // accepted in a cycle in which the estimator reads (every second
      // cycle of its read window)
      if (gram_ack && ack_before) begin
        fail("gram_ack longer than one cycle");
      end
      if (gram_ack && !gram_req) begin
        fail("gram_ack without a request");
      end
      if (gram_ack && cycle - ACK_AFTER_ACCEPT >= last_start
          && cycle - ACK_AFTER_ACCEPT < last_start + READ_CYCLES
          && (cycle - ACK_AFTER_ACCEPT - last_start) % 2 == 0) begin
        fail("Gram access accepted while the estimator reads");
      end
      ack_before  = gram_ack;
      done_before = est_done;
    end else begin
      if (est_done !== 1'b0 || gram_ack !== 1'b0 || status_busy !== 1'b0) begin
        fail("control output active in reset");
      end
      taps_valid  = 1'b0;
      running     = 1'b0;
      last_start  = -1000;
      ack_before  = 1'b0;
      done_before = 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Gram port driver, behaving like regs
  // ---------------------------------------------------------------

  task automatic gram_access(input logic write, input int index, input logic [63:0] data,
                             output logic [63:0] read_data, output logic acknowledged);
    int waited;
    gram_req     = 1'b1;
    gram_write   = write;
    gram_bank    = 2'(index / 256);
    gram_addr    = 8'(index % 256);
    gram_wdata   = data;
    acknowledged = 1'b0;
    read_data    = '0;
    waited       = 0;
    while (!acknowledged && reset_n && waited < GRAM_WAIT_LIMIT) begin
      tick();
      waited++;
      if (gram_ack) begin
        acknowledged = 1'b1;
        read_data    = gram_rdata;
      end
    end
    // The request falls at the clock edge that ends the acknowledge
    if (acknowledged) begin
      @(posedge clk);
      #0.5;
    end
    gram_req   = 1'b0;
    gram_write = 1'b0;
    gram_wdata = {$urandom, $urandom};
    gram_addr  = 8'($urandom);
    if (reset_n && !acknowledged) begin
      fail($sformatf("Gram access to %0d not acknowledged", index));
    end
    if (waited > gram_wait_most) begin
      gram_wait_most = waited;
    end
    gram_accesses++;
  endtask

  task automatic gram_write_word(input int index, input logic [63:0] data);
    logic [63:0] unused;
    logic        acknowledged;
    gram_access(1'b1, index, data, unused, acknowledged);
    if (acknowledged) begin
      gram_image[index] = data;
    end
  endtask

  task automatic gram_check_word(input int index);
    logic [63:0] data;
    logic        acknowledged;
    gram_access(1'b0, index, '0, data, acknowledged);
    if (acknowledged && data !== gram_image[index]) begin
      fail($sformatf("Gram word %0d reads %016h, expected %016h", index, data, gram_image[index]));
    end
  endtask

  task automatic gram_load(input logic [63:0] table_words [GRAM_WORDS]);
    for (int index = 0; index < GRAM_WORDS; index++) begin
      gram_write_word(index, table_words[index]);
    end
    for (int index = 0; index < GRAM_WORDS; index++) begin
      gram_check_word(index);
    end
  endtask

  // ---------------------------------------------------------------
  // Candidate driver, behaving like the front end
  // ---------------------------------------------------------------

  task automatic run_candidate(input int index, input int gap);
    logic [639:0] expected;
    logic [5:0]   entry;
    int           started;
    for (int wait_cycle = 0; wait_cycle < gap; wait_cycle++) begin
      tick();
    end
    entry        = candidates[index][5:0];
    expected     = candidates[index][1287:648];
    est_start    = 1'b1;
    est_entry    = entry;
    est_operands = candidates[index][647:8];
    started      = cycle;
    @(posedge clk);
    #0.5;
    est_start = 1'b0;
    est_entry = 6'($urandom);
    while (!est_done && reset_n && cycle - started <= DONE_LIMIT) begin
      tick();
    end
    if (!reset_n) begin
      return;
    end
    if (!est_done) begin
      fail($sformatf("candidate %0d: no est_done", index));
      return;
    end
    if (cycle - started > done_latency_most) begin
      done_latency_most = cycle - started;
    end
    if (cycle - started < done_latency_least) begin
      done_latency_least = cycle - started;
    end
    for (int tap = 0; tap < 20; tap++) begin
      if (est_taps[32*tap +: 32] !== expected[32*tap +: 32]) begin
        fail($sformatf("candidate %0d entry %0d tap %0d: %08h, expected %08h",
                       index, entry, tap, est_taps[32*tap +: 32], expected[32*tap +: 32]));
      end
    end
    candidates_run++;

    // The operands are free after est_done
    for (int word = 0; word < 20; word++) begin
      est_operands[32*word +: 32] = $urandom;
    end
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  // One product a cycle, each checked three cycles after its operands
  task automatic test_multiplier();
    for (int index = 0; index < product_count + 3; index++) begin
      tick();
      if (index >= 3 && check_product !== products[index-3][23:0]) begin
        fail($sformatf("T(%04h, %04h) / 256 is %06h, expected %06h", products[index-3][55:40],
                       products[index-3][39:24], check_product, products[index-3][23:0]));
      end
      if (index < product_count) begin
        check_coefficient = products[index][55:40];
        check_operand     = products[index][39:24];
      end
    end
    $display("multiplier: %0d products checked", product_count);
  endtask

  // Candidates of one table, back to back or with gaps, while the Gram
  // port reads and rewrites words in the background
  task automatic test_candidates(input int table_index, input logic with_traffic);
    logic stop;
    stop = 1'b0;
    fork
      begin
        for (int index = 0; index < candidate_count; index++) begin
          if (int'(candidates[index][7:6]) == table_index) begin
            run_candidate(index, $urandom % 4 == 0 ? 0 : 1 + $urandom % 3);
          end
        end
        stop = 1'b1;
      end
      begin
        while (with_traffic && !stop) begin
          int word;
          word = $urandom % GRAM_WORDS;
          if ($urandom % 3 == 0) begin
            gram_write_word(word, gram_image[word]);
          end else begin
            gram_check_word(word);
          end
          for (int idle = $urandom % 6; idle > 0; idle--) begin
            tick();
          end
        end
      end
    join
  endtask

  // Reset in mid-candidate and in mid-access, then a candidate and an
  // access in the first cycle after the release
  task automatic test_reset(input int index);
    logic [63:0] data;
    logic        acknowledged;
    fork
      run_candidate(index, 0);
      begin
        repeat (15) tick();
        #1.2;
        reset_n = 1'b0;
      end
    join
    est_start = 1'b0;
    repeat (3) tick();
    @(posedge clk);
    #0.5;
    reset_n = 1'b1;
    fork
      run_candidate(index, 0);
      gram_check_word(index % GRAM_WORDS);
    join

    // Reset while an access is in flight beside the estimator's reads
    fork
      run_candidate(index, 0);
      begin
        tick();
        fork
          gram_access(1'b0, 5, '0, data, acknowledged);
          begin
            repeat (2) tick();
            #2.0;
            reset_n = 1'b0;
          end
        join
        if (acknowledged) begin
          fail("Gram access acknowledged across a reset");
        end
      end
    join
    est_start = 1'b0;
    repeat (2) tick();
    @(posedge clk);
    #0.5;
    reset_n = 1'b1;
    gram_check_word(5);
    run_candidate(index, 0);
  endtask

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/estimator";
    end
    handle = $fopen({vector_dir, "/counts.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d %d", candidate_count, product_count) != 2
        || candidate_count > MAX_CANDIDATES || product_count > MAX_PRODUCTS) begin
      $display("ERROR: no usable vectors in %s", vector_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh({vector_dir, "/gram_model.hex"}, gram_model);
    $readmemh({vector_dir, "/gram_random.hex"}, gram_random);
    $readmemh({vector_dir, "/candidates.hex"}, candidates, 0, candidate_count - 1);
    $readmemh({vector_dir, "/products.hex"}, products, 0, product_count - 1);

    test_multiplier();

    repeat (3) tick();
    @(posedge clk);
    #0.5;
    reset_n = 1'b1;
    tick();

    gram_load(gram_model);
    $display("model Gram tables loaded and read back");
    test_candidates(0, 1'b1);
    $display("model tables: %0d candidates", candidates_run);

    test_reset(30);
    $display("resets done");

    gram_load(gram_random);
    test_candidates(1, 1'b0);
    $display("random tables: %0d candidates in all", candidates_run);

    $display("est_done after %0d to %0d cycles, Gram port waited at most %0d cycles in %0d accesses",
             done_latency_least, done_latency_most, gram_wait_most, gram_accesses);
    if (done_latency_most != DONE_EXPECTED || done_latency_least != DONE_EXPECTED) begin
      fail($sformatf("est_done latency differs from %0d cycles", DONE_EXPECTED));
    end
    if (candidates_run < candidate_count) begin
      fail("not every candidate ran");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
