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
@@ -41,62 +38,226 @@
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
+  // lies between a register and a comparator. The newest lag's energy has
+  // the fourth comparator.
+  logic [ENERGY_WIDTH-1:0] source_energy [2];
+  logic [ENERGY_WIDTH-1:0] newest_energy;
+  logic                    greater [4];
+
+  // Each comparator is a tree of three levels over the 27 bits: groups of
+  // three bits, blocks of three groups and the three blocks. Every node is
+  // kept, because the mapper's area recovery otherwise turns the comparison
+  // into a ripple chain of 15 gates.
+  localparam int GROUPS = ENERGY_WIDTH / 3;
+  localparam int BLOCKS = GROUPS / 3;
+
+  for (genvar index = 0; index < 4; index++) begin : g_compare
+    (* keep *) logic [ENERGY_WIDTH-1:0] bit_greater;
+    (* keep *) logic [ENERGY_WIDTH-1:0] bit_equal;
+    (* keep *) logic [GROUPS-1:0]       group_greater;
+    (* keep *) logic [GROUPS-1:0]       group_equal;
+    (* keep *) logic [BLOCKS-1:0]       block_greater;
+    (* keep *) logic [BLOCKS-1:0]       block_equal;
+    (* keep *) logic                    result;
+
+    if (index < 2) begin : g_source
+      assign bit_greater = energy & ~source_energy[index];
+      assign bit_equal   = ~(energy ^ source_energy[index]);
+    end else if (index == 2) begin : g_kept
+      assign bit_greater = energy & ~kept_energy[2];
+      assign bit_equal   = ~(energy ^ kept_energy[2]);
+    end else begin : g_newest
+      assign bit_greater = energy & ~newest_energy;
+      assign bit_equal   = ~(energy ^ newest_energy);
+    end
+
+    for (genvar group = 0; group < GROUPS; group++) begin : g_group
+      assign group_greater[group] = bit_greater[3*group+2]
+                                 || bit_equal[3*group+2] && bit_greater[3*group+1]
+                                 || bit_equal[3*group+2] && bit_equal[3*group+1] && bit_greater[3*group];
+      assign group_equal[group]   = &bit_equal[3*group +: 3];
+    end
+
+    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
+      assign block_greater[block] = group_greater[3*block+2]
+                                 || group_equal[3*block+2] && group_greater[3*block+1]
+                                 || group_equal[3*block+2] && group_equal[3*block+1] && group_greater[3*block];
+      assign block_equal[block]   = &group_equal[3*block +: 3];
+    end
+
+    assign result = block_greater[2]
+                 || block_equal[2] && block_greater[1]
+                 || block_equal[2] && block_equal[1] && block_greater[0];
+    assign greater[index] = result;
   end
 
+  // End of a run
+  // A lag no stronger than the newest, while that one is kept, ends the run
+  // and is dropped, and the list holds. The newest lag ranks above rank 2,
+  // so rank 2 can compare with the list as the bit clear does.
+  logic newest_kept;
+  logic open_run;
+  logic write;
+
+  assign open_run = !(peak_suppress && newest_kept);
+  assign write    = energy_valid && (open_run || greater[3]);
+
+  assign above[0] = !source_kept[0] || greater[0];
+  assign above[1] = !source_kept[1] || greater[1];
+  assign above[2] = !kept[energy_user][2] || greater[2];
+
+  // Alternate list and newest lag
+  // Every user starts with no newest lag and an empty alternate list, which
+  // has a rank 0 from lag 2 on.
+  assign last_lag = energy_lag == 4'd15;
+
   always_ff @(posedge sorter_clk) begin
-    if (energy_valid) begin
-      if (above[0]) begin
-        kept_energy[0] <= energy;
-        kept_energy[1] <= kept_energy[0];
-        kept_energy[2] <= kept_energy[1];
-      end else if (above[1]) begin
-        kept_energy[1] <= energy;
-        kept_energy[2] <= kept_energy[1];
-      end else if (above[2]) begin
-        kept_energy[2] <= energy;
-      end
+    for (int rank = 0; rank < 2; rank++) begin
+      alternate_lag[rank] <= lags[energy_user][rank];
     end
+    alternate_kept <= kept[energy_user][1] && !last_lag && !clear;
+    newest_energy  <= energy;
+    newest_kept    <= write && !last_lag && !clear && (above[0] || above[1] || above[2]);
   end
 
+  // Register selects
+  // Each select is decoded from the comparator results, write and the user
+  // in one step and kept as a net of its own. Left to itself, the mapper
+  // decodes the selects from one another in series, which puts five
+  // high-fanout nets between a comparator and a register.
+  (* keep *) logic take [3];
+  (* keep *) logic take_upper;
+
+  assign take[0]    = write && above[0];
+  assign take[1]    = write && !above[0] && above[1];
+  assign take[2]    = write && !above[0] && !above[1] && above[2];
+  assign take_upper = write && (above[0] || above[1]);
+
+  // The copies of ranks 0 and 1 follow the bit-clear rule, in which every
+  // valid energy is written.
+  (* keep *) logic copy_take [2];
+
+  assign copy_take[0] = !peak_suppress && energy_valid && above[0];
+  assign copy_take[1] = !peak_suppress && energy_valid && !above[0] && above[1];
+
+  // Ranked energies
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
+    if (take_upper) begin
+      kept_energy[2] <= source_energy[1];
+    end else if (take[2]) begin
+      kept_energy[2] <= energy;
+    end
+  end
+
+  always_ff @(posedge sorter_clk) begin
+    if (peak_suppress) begin
+      source_energy[0] <= kept_energy[0];
+      source_energy[1] <= kept_energy[1];
+    end else if (copy_take[0]) begin
+      source_energy[0] <= energy;
+      source_energy[1] <= source_energy[0];
+    end else if (copy_take[1]) begin
+      source_energy[1] <= energy;
+    end
+  end
+
+  // Ranked lags of each user
   for (genvar user = 0; user < 2; user++) begin : g_user
     logic insert;
 
-    assign insert = energy_valid && energy_user == 1'(user);
+    assign insert = write && energy_user == 1'(user);
+
+    (* keep *) logic user_take [3];
+    (* keep *) logic user_pass [2];
+    (* keep *) logic user_take_upper;
+    (* keep *) logic user_hold;
+    (* keep *) logic user_hold_last;
+
+    assign user_take[0]    = insert && above[0];
+    assign user_take[1]    = insert && !above[0] && above[1];
+    assign user_take[2]    = insert && !above[0] && !above[1] && above[2];
+    assign user_pass[0]    = insert && !above[0];
+    assign user_pass[1]    = insert && !above[0] && !above[1];
+    assign user_take_upper = insert && (above[0] || above[1]);
+    assign user_hold       = !insert;
+    assign user_hold_last  = !(insert && (above[0] || above[1] || above[2]));
 
     always_ff @(posedge sorter_clk or negedge reset_n) begin
       if (!reset_n) begin
         kept[user] <= '{1'b0, 1'b0, 1'b0};
       end else if (clear) begin
         kept[user] <= '{1'b0, 1'b0, 1'b0};
-      end else if (insert) begin
-        if (above[0]) begin
-          kept[user][0] <= 1'b1;
-          kept[user][1] <= kept[user][0];
-          kept[user][2] <= kept[user][1];
-        end else if (above[1]) begin
-          kept[user][1] <= 1'b1;
-          kept[user][2] <= kept[user][1];
-        end else if (above[2]) begin
-          kept[user][2] <= 1'b1;
-        end
+      end else begin
+        kept[user][0] <= user_take[0]
+                      || user_pass[0] && source_kept[0]
+                      || user_hold && kept[user][0];
+        kept[user][1] <= user_take[0] && source_kept[0]
+                      || user_take[1]
+                      || user_pass[1] && source_kept[1]
+                      || user_hold && kept[user][1];
+        kept[user][2] <= user_take_upper && source_kept[1]
+                      || user_take[2]
+                      || user_hold_last && kept[user][2];
       end
     end
 
     always_ff @(posedge sorter_clk) begin
-      if (insert) begin
-        if (above[0]) begin
-          lags[user][0] <= energy_lag;
-          lags[user][1] <= lags[user][0];
-          lags[user][2] <= lags[user][1];
-        end else if (above[1]) begin
-          lags[user][1] <= energy_lag;
-          lags[user][2] <= lags[user][1];
-        end else if (above[2]) begin
-          lags[user][2] <= energy_lag;
-        end
-      end
+      lags[user][0] <= {4{user_take[0]}} & energy_lag
+                     | {4{user_pass[0]}} & source_lag[0]
+                     | {4{user_hold}} & lags[user][0];
+      lags[user][1] <= {4{user_take[0]}} & source_lag[0]
+                     | {4{user_take[1]}} & energy_lag
+                     | {4{user_pass[1]}} & source_lag[1]
+                     | {4{user_hold}} & lags[user][1];
+      lags[user][2] <= {4{user_take_upper}} & source_lag[1]
+                     | {4{user_take[2]}} & energy_lag
+                     | {4{user_hold_last}} & lags[user][2];
     end
   end
 
