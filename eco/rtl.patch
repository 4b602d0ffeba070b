# ---------------------------------------------------------------
# rtl.patch  Peak suppression in the sorter, CTRL bit 4 flop
# ---------------------------------------------------------------

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -223,17 +223,15 @@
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
@@ -45,26 +42,63 @@
     assign above[rank] = !kept[energy_user][rank] || energy > kept_energy[rank];
   end
 
+  // Peak suppression
+  // Lag - 1 is the only kept lag that can neighbour a new one, since lags
+  // arrive in rising order. The ranks below the neighbour hold, so a
+  // stronger new lag takes its place and a weaker one writes nothing. A
+  // neighbour in rank 2 is left to the base shift, which already drops it
+  // or leaves it alone.
+  logic [3:0] lower_lag;
+  logic       neighbour [2];
+  logic       hold [1:2];
+
+  assign lower_lag = energy_lag - 4'd1;
+
+  for (genvar rank = 0; rank < 2; rank++) begin : g_neighbour
+    assign neighbour[rank] = ctrl_peak_suppress && kept[energy_user][rank]
+                          && lags[energy_user][rank] == lower_lag;
+  end
+
+  assign hold[1] = neighbour[0];
+  assign hold[2] = neighbour[0] || neighbour[1];
+
   always_ff @(posedge sorter_clk) begin
     if (energy_valid) begin
       if (above[0]) begin
         kept_energy[0] <= energy;
-        kept_energy[1] <= kept_energy[0];
-        kept_energy[2] <= kept_energy[1];
+        if (!hold[1]) begin
+          kept_energy[1] <= kept_energy[0];
+        end
+        if (!hold[2]) begin
+          kept_energy[2] <= kept_energy[1];
+        end
       end else if (above[1]) begin
-        kept_energy[1] <= energy;
-        kept_energy[2] <= kept_energy[1];
+        if (!hold[1]) begin
+          kept_energy[1] <= energy;
+        end
+        if (!hold[2]) begin
+          kept_energy[2] <= kept_energy[1];
+        end
       end else if (above[2]) begin
-        kept_energy[2] <= energy;
+        if (!hold[2]) begin
+          kept_energy[2] <= energy;
+        end
       end
     end
   end
 
   for (genvar user = 0; user < 2; user++) begin : g_user
     logic insert;
+    logic empty [1:2];
 
     assign insert = energy_valid && energy_user == 1'(user);
 
+    // Empty ranks repeat rank 0
+    // A rank that the rule leaves empty takes every new rank-0 lag, so
+    // that its candidates equal those of rank 0 and lose the selection.
+    assign empty[1] = !kept[user][1] && (hold[1] || ctrl_peak_suppress && !kept[user][0]);
+    assign empty[2] = !kept[user][2] && (hold[2] || ctrl_peak_suppress && !kept[user][1]);
+
     always_ff @(posedge sorter_clk or negedge reset_n) begin
       if (!reset_n) begin
         kept[user] <= '{1'b0, 1'b0, 1'b0};
@@ -73,13 +107,23 @@
       end else if (insert) begin
         if (above[0]) begin
           kept[user][0] <= 1'b1;
-          kept[user][1] <= kept[user][0];
-          kept[user][2] <= kept[user][1];
+          if (!hold[1]) begin
+            kept[user][1] <= kept[user][0];
+          end
+          if (!hold[2]) begin
+            kept[user][2] <= kept[user][1];
+          end
         end else if (above[1]) begin
-          kept[user][1] <= 1'b1;
-          kept[user][2] <= kept[user][1];
+          if (!hold[1]) begin
+            kept[user][1] <= 1'b1;
+          end
+          if (!hold[2]) begin
+            kept[user][2] <= kept[user][1];
+          end
         end else if (above[2]) begin
-          kept[user][2] <= 1'b1;
+          if (!hold[2]) begin
+            kept[user][2] <= 1'b1;
+          end
         end
       end
     end
@@ -88,13 +132,27 @@
       if (insert) begin
         if (above[0]) begin
           lags[user][0] <= energy_lag;
-          lags[user][1] <= lags[user][0];
-          lags[user][2] <= lags[user][1];
+          if (empty[1]) begin
+            lags[user][1] <= energy_lag;
+          end else if (!hold[1]) begin
+            lags[user][1] <= lags[user][0];
+          end
+          if (empty[2]) begin
+            lags[user][2] <= energy_lag;
+          end else if (!hold[2]) begin
+            lags[user][2] <= lags[user][1];
+          end
         end else if (above[1]) begin
-          lags[user][1] <= energy_lag;
-          lags[user][2] <= lags[user][1];
+          if (!hold[1]) begin
+            lags[user][1] <= energy_lag;
+          end
+          if (!hold[2]) begin
+            lags[user][2] <= lags[user][1];
+          end
         end else if (above[2]) begin
-          lags[user][2] <= energy_lag;
+          if (!hold[2]) begin
+            lags[user][2] <= energy_lag;
+          end
         end
       end
     end
