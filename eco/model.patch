--- a/model/esc_model.sv
+++ b/model/esc_model.sv
@@ -20,7 +20,7 @@
   localparam bit [15:0] ADDR_IRQ_ENABLE    = 16'h0084;
   localparam bit [15:0] ADDR_PROBE         = 16'h1000;
 
-  localparam bit [31:0] ID_VALUE = 32'h4553_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4553_4302;
 
   // Counter indices
   localparam int CNT_MASKED    = 0;
@@ -326,6 +326,9 @@
     // Release blocked while the engine holds ready low
     bit        hold;
 
+    // sf_strobe as sampled in the last core cycle
+    bit        strobe_level;
+
     esc_vector expected[$];
     int        offered_slots;
     int        offered_vectors;
@@ -366,6 +369,7 @@
       for (int s = 0; s < 2; s++)
         free_slot(s);
       aligned = 0;
+      strobe_level = 0;
       expected.delete();
     endfunction
 
@@ -680,6 +684,14 @@
       deliver();
     endfunction
 
+    // One core cycle of sf_strobe. Only a rise is a strobe, so a high level of any length counts once. The sampled
+    // level is 0 in reset, so a level held across the end of a core reset counts in the first cycle after it.
+    function void sample_strobe(bit level);
+      if (level && !strobe_level)
+        strobe();
+      strobe_level = level;
+    endfunction
+
     // Strobe whose timeout falls due in the cycle that a report's end is judged. The end goes first, so a good
     // report completes its line and may complete the slot, and the timeout is counted all the same.
     function void report_at_timeout(esc_report r);
