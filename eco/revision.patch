# REVISION reads 8'h21 after the metal change, which swaps bit 0's tie cell for its opposite.
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0] REG_BUSY_COUNT = 8'h03;
   localparam logic [7:0] REG_REVISION = 8'h04;
   localparam logic [31:0] ID_VALUE = 32'h5458_4645;
-  localparam logic [7:0] REVISION_VALUE = 8'h20;   // major 2, minor 0
+  localparam logic [7:0] REVISION_VALUE = 8'h21;   // major 2, minor 1
 
   // DELAY LINE
   // No reset here, so that ring_in_valid is followed through a ring reset and a frame cut by the
--- a/tb/txffe_tb_pkg.sv
+++ b/tb/txffe_tb_pkg.sv
@@ -43,7 +43,7 @@
   localparam bit [15:0] ADDR_BUSY_COUNT = 16'h0003;
   localparam bit [15:0] ADDR_REVISION = 16'h0004;
   localparam bit [31:0] ID_VALUE = 32'h5458_4645;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0020;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0021;
 
   // TX REGISTERS
   localparam bit [15:0] ADDR_LANE_BASE = 16'h1000;
