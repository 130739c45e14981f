--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -43,7 +43,7 @@
     input  wire [63:0] probe_cfg_rdata
 );
 
-    localparam [31:0] IDENTIFICATION = 32'h4553_4301;
+    localparam [31:0] IDENTIFICATION = 32'h4553_4302;
     localparam integer COUNTERS = 14;
     localparam integer SKIPPED = 12;
 
