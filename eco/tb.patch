# ---------------------------------------------------------------
# tb.patch  ECO bench: CTRL bit 4 and peak-suppression cases
# ---------------------------------------------------------------

--- a/tb/crabeater_mud_tb.sv
+++ b/tb/crabeater_mud_tb.sv
@@ -35,7 +35,7 @@
 
   localparam logic [31:0] ID_VALUE    = 32'h4D55_0100;
   localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
-  localparam logic [31:0] CTRL_MASK   = 32'h0000_1F01;
+  localparam logic [31:0] CTRL_MASK   = 32'h0000_1F11;
 
   // Unused Gram words (entries end at address 247)
   localparam int SPARE_WORD   = 256 * 2 + 248;
@@ -244,6 +244,7 @@
   logic [64:0] gram_file  [GRAM_WORDS];
   logic [64:0] gram_known [GRAM_WORDS];
   logic [32:0] param_mem  [2];
+  logic [32:0] ctrl_mem   [MAX_BURSTS];
 
   initial begin
     foreach (gram_known[index]) begin
@@ -982,6 +983,99 @@
     start_up();
     test_back_to_back("review", 10);
     test_back_to_back("bench/fallback", 10);
+    run_peak_cases();
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------
+  // Peak suppression
+  // ---------------------------------------------------------------
+
+  // CTRL of each burst, from the case's ctrl.hex
+  task automatic load_burst_ctrl(input string name);
+    string directory;
+    directory = {"tests/cases/", name, "/"};
+    require_file({directory, "ctrl.hex"});
+    foreach (ctrl_mem[index]) begin
+      ctrl_mem[index] = {1'b1, 32'd0};
+    end
+    $readmemh({directory, "ctrl.hex"}, ctrl_mem, 0, case_bursts - 1);
+    for (int burst = 0; burst < case_bursts; burst++) begin
+      if (ctrl_mem[burst][32]) begin
+        abandon($sformatf("%sctrl.hex ends before burst %0d", directory, burst));
+      end
+    end
+    if (ctrl_mem[0][31:0] != case_ctrl) begin
+      abandon($sformatf("%sctrl.hex starts with %08h, params.hex gives %08h", directory, ctrl_mem[0][31:0], case_ctrl));
+    end
+  endtask
+
+  function automatic bit ctrl_changes(input int burst);
+    return burst > 0 && burst < case_bursts && ctrl_mem[burst][31:0] != ctrl_mem[burst - 1][31:0];
+  endfunction
+
+  // The burst before is the only one in flight, so a busy trellis with
+  // stage B idle means that it has left stage B and that the sorter's
+  // clock is off.
+  task automatic wait_trellis_alone(input int burst);
+    logic [31:0] status;
+    int          polls;
+    polls = 0;
+    forever begin
+      apb_read(REG_STATUS, status);
+      if (!status[2] && status[3]) begin
+        break;
+      end
+      polls++;
+      if (polls == 1000) begin
+        report($sformatf("%s: the trellis of burst %0d was never seen running with stage B idle", case_name, burst - 1));
+        break;
+      end
+    end
+  endtask
+
+  // A CTRL change is written while the trellis of the burst before runs,
+  // and is read back before the next burst is sent.
+  task automatic test_peak_case(input string name);
+    int changes;
+    configure_case(name);
+    load_burst_ctrl(name);
+    apb_expect(REG_CTRL, case_ctrl, {name, ": CTRL read back"});
+    changes = 0;
+    for (int burst = 0; burst < case_bursts; burst++) begin
+      if (ctrl_changes(burst)) begin
+        wait_trellis_alone(burst);
+        apb_write(REG_CTRL, ctrl_mem[burst][31:0]);
+        apb_expect(REG_CTRL, ctrl_mem[burst][31:0], $sformatf("%s: CTRL read back before burst %0d", name, burst));
+        changes++;
+      end
+      if (ctrl_changes(burst + 1)) begin
+        drain();
+      end
+      wait_free_half();
+      expect_packet(burst);
+      send_burst(burst);
+    end
+    drain();
+    $display("%s: case %s, %0d CTRL changes between bursts", test_name, name, changes);
+  endtask
+
+  task automatic run_peak_cases();
+    string name;
+    if ($value$plusargs("case=%s", name)) begin
+      test_peak_case(name);
+    end else begin
+      test_peak_case("eco/rising_run");
+      test_peak_case("eco/neighbour");
+      test_peak_case("eco/edges");
+      test_peak_case("eco/crafted");
+      test_peak_case("eco/switch");
+    end
+  endtask
+
+  task automatic test_peak_suppress();
+    start_up();
+    run_peak_cases();
     finish_run();
   endtask
 
@@ -1684,9 +1778,9 @@
     apb_write(REG_CTRL, 32'hFFFF_FFFF);
     apb_expect(REG_CTRL, CTRL_MASK, "CTRL after writing all ones");
     apb_write(REG_CTRL, 32'h0000_0010);
-    apb_expect(REG_CTRL, 32'd0, "CTRL after writing PEAK_SUPPRESS alone");
+    apb_expect(REG_CTRL, 32'h0000_0010, "CTRL after writing PEAK_SUPPRESS alone");
     apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0010);
-    apb_expect(REG_CTRL, 32'h0000_1F00, "CTRL after an all-ones write to byte 1");
+    apb_expect(REG_CTRL, 32'h0000_1F10, "CTRL after an all-ones write to byte 1");
     apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1101);
     apb_expect(REG_CTRL, CTRL_MASK, "CTRL after an all-ones write to bytes 0, 2 and 3");
     apb_write(REG_CTRL, 32'h0000_0000, 4'b0001);
@@ -1812,6 +1906,7 @@
       "apb_reset":       test_apb_reset();
       "gram_contention": test_gram_contention();
       "registers":       test_registers();
+      "peak_suppress":   test_peak_suppress();
       default: begin
         $display("BENCH FAIL unknown test '%s'", test_name);
         $finish;
