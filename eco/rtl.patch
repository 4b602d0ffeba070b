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
@@ -39,23 +36,44 @@
   // comparison ranks the smaller lag first on equal energy.
   logic                    kept [2][3];
   logic [ENERGY_WIDTH-1:0] kept_energy [3];
+  logic [3:0]              kept_lags [2][3];
   logic                    above [3];
+  logic                    write [3];
 
   for (genvar rank = 0; rank < 3; rank++) begin : g_compare
     assign above[rank] = !kept[energy_user][rank] || energy > kept_energy[rank];
   end
 
+  // Peak suppression
+  // Only lag - 1 can be a kept neighbour, because lags arrive in rising
+  // order. The stronger of the two stays. The shift towards rank 2 stops at
+  // the neighbour's rank, so a stronger new lag overwrites it and a weaker
+  // one writes nothing. Lag 0 finds its user's list empty, so lag 15 never
+  // matches it.
+  logic [3:0] lower_lag;
+  logic       neighbour [3];
+
+  assign lower_lag = energy_lag - 4'd1;
+
+  for (genvar rank = 0; rank < 3; rank++) begin : g_neighbour
+    assign neighbour[rank] = ctrl_peak_suppress && kept[energy_user][rank]
+                          && kept_lags[energy_user][rank] == lower_lag;
+  end
+
+  assign write[0] = above[0];
+  assign write[1] = above[1] && !neighbour[0];
+  assign write[2] = above[2] && !neighbour[0] && !neighbour[1];
+
   always_ff @(posedge sorter_clk) begin
     if (energy_valid) begin
-      if (above[0]) begin
+      if (write[0]) begin
         kept_energy[0] <= energy;
-        kept_energy[1] <= kept_energy[0];
-        kept_energy[2] <= kept_energy[1];
-      end else if (above[1]) begin
-        kept_energy[1] <= energy;
-        kept_energy[2] <= kept_energy[1];
-      end else if (above[2]) begin
-        kept_energy[2] <= energy;
+      end
+      if (write[1]) begin
+        kept_energy[1] <= above[0] ? kept_energy[0] : energy;
+      end
+      if (write[2]) begin
+        kept_energy[2] <= above[1] ? kept_energy[1] : energy;
       end
     end
   end
@@ -71,33 +89,37 @@
       end else if (clear) begin
         kept[user] <= '{1'b0, 1'b0, 1'b0};
       end else if (insert) begin
-        if (above[0]) begin
+        if (write[0]) begin
           kept[user][0] <= 1'b1;
-          kept[user][1] <= kept[user][0];
-          kept[user][2] <= kept[user][1];
-        end else if (above[1]) begin
-          kept[user][1] <= 1'b1;
-          kept[user][2] <= kept[user][1];
-        end else if (above[2]) begin
-          kept[user][2] <= 1'b1;
+        end
+        if (write[1]) begin
+          kept[user][1] <= above[0] ? kept[user][0] : 1'b1;
+        end
+        if (write[2]) begin
+          kept[user][2] <= above[1] ? kept[user][1] : 1'b1;
         end
       end
     end
 
     always_ff @(posedge sorter_clk) begin
       if (insert) begin
-        if (above[0]) begin
-          lags[user][0] <= energy_lag;
-          lags[user][1] <= lags[user][0];
-          lags[user][2] <= lags[user][1];
-        end else if (above[1]) begin
-          lags[user][1] <= energy_lag;
-          lags[user][2] <= lags[user][1];
-        end else if (above[2]) begin
-          lags[user][2] <= energy_lag;
+        if (write[0]) begin
+          kept_lags[user][0] <= energy_lag;
+        end
+        if (write[1]) begin
+          kept_lags[user][1] <= above[0] ? kept_lags[user][0] : energy_lag;
+        end
+        if (write[2]) begin
+          kept_lags[user][2] <= above[1] ? kept_lags[user][1] : energy_lag;
         end
       end
     end
+
+    // A rank that the rule left empty repeats rank 0. Its candidates then
+    // match those of rank 0 bit for bit and lose the selection to them.
+    for (genvar rank = 0; rank < 3; rank++) begin : g_output
+      assign lags[user][rank] = kept[user][rank] ? kept_lags[user][rank] : kept_lags[user][0];
+    end
   end
 
   // User order of the energies
