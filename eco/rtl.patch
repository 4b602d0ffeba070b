# ---------------------------------------------------------------
# rtl.patch  Peak suppression in the sorter, CTRL bit 4 flop
# ---------------------------------------------------------------

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -230,17 +230,15 @@
   // Configuration registers
   // ---------------------------------------------------------------
 
-  // CTRL.PEAK_SUPPRESS has no flop in this revision: it reads 0 and writes
-  // to it are ignored.
-  assign ctrl_peak_suppress = 1'b0;
-
   always_ff @(posedge bank_clk or negedge reset_n) begin
     if (!reset_n) begin
-      ctrl_enable      <= 1'b0;
-      ctrl_soft_offset <= '0;
+      ctrl_enable        <= 1'b0;
+      ctrl_peak_suppress <= 1'b0;
+      ctrl_soft_offset   <= '0;
     end else if (state == ACCESS && write && address == OFFSET_CTRL) begin
       if (strobe[0]) begin
-        ctrl_enable <= write_data[0];
+        ctrl_enable        <= write_data[0];
+        ctrl_peak_suppress <= write_data[4];
       end
       if (strobe[1]) begin
         ctrl_soft_offset <= write_data[12:8];
--- a/rtl/sorter.sv
+++ b/rtl/sorter.sv
@@ -11,10 +11,7 @@
   input  logic                    reset_n,
   /* verilator lint_on SYNCASYNCNET */
   input  logic                    scan_en,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // Peak suppression belongs to the later revision of the sorter
   input  logic                    ctrl_peak_suppress,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                    clear,
   input  logic                    energy_valid,
   input  logic                    energy_user,
@@ -41,21 +38,109 @@
   logic [ENERGY_WIDTH-1:0] kept_energy [3];
   logic                    above [3];
 
-  for (genvar rank = 0; rank < 3; rank++) begin : g_compare
-    assign above[rank] = !kept[energy_user][rank] || energy > kept_energy[rank];
+  // Peak suppression
+  // CTRL sits far from the sorter and the bit selects the sources of every
+  // rank, so a copy beside the sorter takes it a cycle later. It is on the
+  // free-running clock, because the sorter's own clock is gated off between
+  // bursts.
+  logic peak_suppress;
+
+  always_ff @(posedge clk) begin
+    peak_suppress <= ctrl_peak_suppress;
+  end
+
+  // In a run of rising energy only every second lag down from the peak can
+  // be kept. The list holds the ranks for a run that peaks at the newest
+  // lag, and the alternate list holds ranks 0 and 1 from one lag earlier,
+  // for a run that peaks at the next lag.
+  logic [3:0] alternate_lag [2];
+  logic       alternate_kept;
+  logic [3:0] source_lag [2];
+  logic       source_kept [2];
+  logic       last_lag;
+
+  // A lag that does not end a run goes into the alternate list, with rank 2
+  // taken from the list. That holds the same lag wherever the new lag ranks
+  // below it.
+  assign source_lag[0]  = peak_suppress ? alternate_lag[0]  : lags[energy_user][0];
+  assign source_lag[1]  = peak_suppress ? alternate_lag[1]  : lags[energy_user][1];
+  assign source_kept[0] = peak_suppress ? energy_lag > 4'd1 : kept[energy_user][0];
+  assign source_kept[1] = peak_suppress ? alternate_kept    : kept[energy_user][1];
+
+  // Comparisons
+  // The comparators of ranks 0 and 1 take the alternate list while the bit
+  // is set and a copy of the list while it is clear, so that no select
+  // lies between a register and a comparator.
+  logic [ENERGY_WIDTH-1:0] source_energy [2];
+
+  assign above[0] = !source_kept[0] || energy > source_energy[0];
+  assign above[1] = !source_kept[1] || energy > source_energy[1];
+  assign above[2] = !kept[energy_user][2] || energy > kept_energy[2];
+
+  // End of a run
+  // A lag no stronger than the newest, while that one is kept, ends the run
+  // and is dropped, and the list holds. The newest lag has its own register
+  // and comparator. It ranks above rank 2, so rank 2 can compare with the
+  // list as the bit clear does.
+  logic [ENERGY_WIDTH-1:0] newest_energy;
+  logic                    newest_kept;
+  logic                    write;
+
+  assign write = energy_valid && !(peak_suppress && newest_kept && !(energy > newest_energy));
+
+  // Alternate list and newest lag
+  // Every user starts with no newest lag and an empty alternate list, which
+  // has a rank 0 from lag 2 on.
+  assign last_lag = energy_lag == 4'd15;
+
+  always_ff @(posedge sorter_clk) begin
+    for (int rank = 0; rank < 2; rank++) begin
+      alternate_lag[rank] <= lags[energy_user][rank];
+    end
+    alternate_kept <= kept[energy_user][1] && !last_lag && !clear;
+    newest_energy  <= energy;
+    newest_kept    <= write && !last_lag && !clear && (above[0] || above[1] || above[2]);
+  end
+
+  // Ranked lists
+  logic take [3];
+
+  assign take[0] = write && above[0];
+  assign take[1] = write && !above[0] && above[1];
+  assign take[2] = write && !above[0] && !above[1] && above[2];
+
+  always_ff @(posedge sorter_clk) begin
+    if (take[0]) begin
+      kept_energy[0] <= energy;
+    end else if (write) begin
+      kept_energy[0] <= source_energy[0];
+    end
+
+    if (take[0]) begin
+      kept_energy[1] <= source_energy[0];
+    end else if (take[1]) begin
+      kept_energy[1] <= energy;
+    end else if (write) begin
+      kept_energy[1] <= source_energy[1];
+    end
+
+    if (take[0] || take[1]) begin
+      kept_energy[2] <= source_energy[1];
+    end else if (take[2]) begin
+      kept_energy[2] <= energy;
+    end
   end
 
   always_ff @(posedge sorter_clk) begin
-    if (energy_valid) begin
+    if (peak_suppress) begin
+      source_energy[0] <= kept_energy[0];
+      source_energy[1] <= kept_energy[1];
+    end else if (energy_valid) begin
       if (above[0]) begin
-        kept_energy[0] <= energy;
-        kept_energy[1] <= kept_energy[0];
-        kept_energy[2] <= kept_energy[1];
+        source_energy[0] <= energy;
+        source_energy[1] <= source_energy[0];
       end else if (above[1]) begin
-        kept_energy[1] <= energy;
-        kept_energy[2] <= kept_energy[1];
-      end else if (above[2]) begin
-        kept_energy[2] <= energy;
+        source_energy[1] <= energy;
       end
     end
   end
@@ -63,7 +148,7 @@
   for (genvar user = 0; user < 2; user++) begin : g_user
     logic insert;
 
-    assign insert = energy_valid && energy_user == 1'(user);
+    assign insert = write && energy_user == 1'(user);
 
     always_ff @(posedge sorter_clk or negedge reset_n) begin
       if (!reset_n) begin
@@ -71,13 +156,15 @@
       end else if (clear) begin
         kept[user] <= '{1'b0, 1'b0, 1'b0};
       end else if (insert) begin
+        kept[user][0] <= source_kept[0];
+        kept[user][1] <= source_kept[1];
         if (above[0]) begin
           kept[user][0] <= 1'b1;
-          kept[user][1] <= kept[user][0];
-          kept[user][2] <= kept[user][1];
+          kept[user][1] <= source_kept[0];
+          kept[user][2] <= source_kept[1];
         end else if (above[1]) begin
           kept[user][1] <= 1'b1;
-          kept[user][2] <= kept[user][1];
+          kept[user][2] <= source_kept[1];
         end else if (above[2]) begin
           kept[user][2] <= 1'b1;
         end
@@ -86,13 +173,15 @@
 
     always_ff @(posedge sorter_clk) begin
       if (insert) begin
+        lags[user][0] <= source_lag[0];
+        lags[user][1] <= source_lag[1];
         if (above[0]) begin
           lags[user][0] <= energy_lag;
-          lags[user][1] <= lags[user][0];
-          lags[user][2] <= lags[user][1];
+          lags[user][1] <= source_lag[0];
+          lags[user][2] <= source_lag[1];
         end else if (above[1]) begin
           lags[user][1] <= energy_lag;
-          lags[user][2] <= lags[user][1];
+          lags[user][2] <= source_lag[1];
         end else if (above[2]) begin
           lags[user][2] <= energy_lag;
         end
