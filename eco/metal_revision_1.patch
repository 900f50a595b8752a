#==============================================================================
# metal_revision_1.patch : RTL and bench at metal revision 1
#==============================================================================
--- a/rtl/r2c_ahb.sv
+++ b/rtl/r2c_ahb.sv
@@ -4,7 +4,7 @@
 
 module r2c_ahb #(
   parameter int           NUM_WALKERS    = 4,
-  parameter logic [7:0]   METAL_REVISION = 8'd0
+  parameter logic [7:0]   METAL_REVISION = 8'd1
 ) (
   // core domain
   input  logic                   clk,
--- a/tb/r2c_tb.sv
+++ b/tb/r2c_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [15:0] REVISION_IDENTITY = 16'h5232;
   localparam logic [3:0]  REVISION_MAJOR    = 4'd1;
   localparam logic [3:0]  REVISION_MINOR    = 4'd2;
-  localparam logic [7:0]  REVISION_METAL    = 8'd0;
+  localparam logic [7:0]  REVISION_METAL    = 8'd1;
   localparam logic [31:0] REVISION          = {REVISION_IDENTITY, REVISION_MAJOR, REVISION_MINOR, REVISION_METAL};
 
   localparam logic [1:0] TRANS_IDLE   = 2'd0;
