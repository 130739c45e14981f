--- a/rtl/slot_tracker.v
+++ b/rtl/slot_tracker.v
@@ -68,6 +68,8 @@
 
     // Window and open report
     reg         strobe;
+    reg         strobe_last;
+    wire        strobe_rise;
     reg         base_set;
     reg  [15:0] base;
     reg  [7:0]  position_timer;
@@ -314,7 +316,7 @@
                         | (apply_resync & slot_occupied[1] & (~slot_complete[1] | tentative_here[1]));
     assign slot_make_orphan = apply_resync ? slot_occupied & slot_complete & ~tentative_here : 2'b00;
     assign slot_commit = commit ? open_here : 2'b00;
-    assign slot_age = strobe ? slot_occupied & ~slot_complete & ~tentative_here : 2'b00;
+    assign slot_age = strobe_rise ? slot_occupied & ~slot_complete & ~tentative_here : 2'b00;
 
     // Window
     always @(posedge clk) begin
@@ -346,7 +348,7 @@
             position_timer <= 8'd0;
         end else if ((take & ~base_set) | commit_skip | (apply_release & ~release_orphan) | advance) begin
             position_timer <= 8'd0;
-        end else if (strobe & base_set & (position_timer != 8'hff)) begin
+        end else if (strobe_rise & base_set & (position_timer != 8'hff)) begin
             position_timer <= position_timer + 8'd1;
         end
     end
@@ -357,7 +359,7 @@
         if (rst) begin
             position_check <= 1'b0;
         end else begin
-            position_check <= strobe | (position_check & ~apply_position);
+            position_check <= strobe_rise | (position_check & ~apply_position);
         end
     end
 
@@ -367,8 +369,8 @@
         if (rst) begin
             timeout_check <= 2'b00;
         end else begin
-            timeout_check[0] <= strobe | (timeout_check[0] & ~unblocked);
-            timeout_check[1] <= strobe | (timeout_check[1] & ~(unblocked & ~slot_close[0]));
+            timeout_check[0] <= strobe_rise | (timeout_check[0] & ~unblocked);
+            timeout_check[1] <= strobe_rise | (timeout_check[1] & ~(unblocked & ~slot_close[0]));
         end
     end
 
@@ -426,6 +428,14 @@
         end
     end
 
+    // A strobe counts on its rising edge, so a level held for several cycles counts once. The last
+    // sample needs no reset, because the sampled strobe is held low through every core reset.
+    always @(posedge clk) begin
+        strobe_last <= strobe;
+    end
+
+    assign strobe_rise = strobe & ~strobe_last;
+
     // Orphans drain oldest first: an existing orphan is older than one made now, and of two made
     // together the one at the base is older.
     always @(posedge clk) begin
