--- a/rtl/icache.sv
+++ b/rtl/icache.sv
@@ -1,6 +1,6 @@
 // Instruction cache with BTIC, top level
 module icache #(
-  parameter int BTIC_ENTRIES = 48
+  parameter int BTIC_ENTRIES = 64
 ) (
   input  logic        clk,
   input  logic        rst_n,
--- a/tb/icache_tb_pkg.sv
+++ b/tb/icache_tb_pkg.sv
@@ -15,7 +15,7 @@
 
   // BTIC size of the design under test. It must equal the design's BTIC_ENTRIES, which the
   // bench cannot read through the ports, and run 4 fails when it does not.
-  localparam int          BTIC_ENTRIES = 48;
+  localparam int          BTIC_ENTRIES = 64;
 
   // Register offsets and fields
   localparam logic [11:0] REG_CTRL = 12'h000;
