#==============================================================================
# metal_revision_1.patch : SRAM clocks held on by CONTROL[1], metal revision 1
#==============================================================================
--- a/rtl/r2c.sv
+++ b/rtl/r2c.sv
@@ -87,6 +87,7 @@
   logic [6:0]                   cfg_group;
   logic [6:0]                   cfg_columns;
   logic                         cfg_changed;
+  logic                         sram_clock_on;
   logic                         cfg_request;
   logic                         cfg_write;
   logic [5:0]                   cfg_index;
@@ -220,17 +221,18 @@
   );
 
   r2c_rowbuf u_rowbuf (
-    .clk        (core_clk),
-    .rst_n      (rst_n),
-    .scan_en    (scan_en),
-    .write      (write),
-    .write_side (write_side),
-    .write_addr (write_addr),
-    .write_data (write_data),
-    .read       (read),
-    .read_side  (read_side),
-    .read_addr  (read_addr),
-    .read_data  (read_data)
+    .clk           (core_clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .sram_clock_on (sram_clock_on),
+    .write         (write),
+    .write_side    (write_side),
+    .write_addr    (write_addr),
+    .write_data    (write_data),
+    .read          (read),
+    .read_side     (read_side),
+    .read_addr     (read_addr),
+    .read_data     (read_data)
   );
 
   // ==========================================================================
@@ -297,18 +299,19 @@
   );
 
   r2c_schema u_schema (
-    .clk         (core_clk),
-    .rst_n       (rst_n),
-    .scan_en     (scan_en),
-    .desc_read   (desc_read),
-    .desc_index  (desc_index),
-    .desc_data   (desc_data),
-    .cfg_request (cfg_request),
-    .cfg_write   (cfg_write),
-    .cfg_index   (cfg_index),
-    .cfg_wdata   (cfg_wdata),
-    .cfg_ack     (cfg_ack),
-    .cfg_rdata   (cfg_rdata)
+    .clk           (core_clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .sram_clock_on (sram_clock_on),
+    .desc_read     (desc_read),
+    .desc_index    (desc_index),
+    .desc_data     (desc_data),
+    .cfg_request   (cfg_request),
+    .cfg_write     (cfg_write),
+    .cfg_index     (cfg_index),
+    .cfg_wdata     (cfg_wdata),
+    .cfg_ack       (cfg_ack),
+    .cfg_rdata     (cfg_rdata)
   );
 
   // ==========================================================================
@@ -355,6 +358,7 @@
     .clk                  (core_clk),
     .rst_n                (rst_n),
     .scan_en              (scan_en),
+    .sram_clock_on        (sram_clock_on),
     .value_ready          (value_ready),
     .value_ready_block    (value_ready_block),
     .value_take           (value_take),
@@ -443,6 +447,7 @@
     .cfg_group         (cfg_group),
     .cfg_columns       (cfg_columns),
     .cfg_changed       (cfg_changed),
+    .sram_clock_on     (sram_clock_on),
     .cfg_request       (cfg_request),
     .cfg_write         (cfg_write),
     .cfg_index         (cfg_index),
@@ -458,7 +463,8 @@
     .count_discard     (count_discard),
     .count_check_error (count_check_error),
     .count_block       (count_block),
-    .count_read        (count_read)
+    .count_read        (count_read),
+    .test_mode         (test_mode)
   );
 
   // ==========================================================================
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
@@ -35,6 +35,7 @@
   output logic [6:0]             cfg_group,
   output logic [6:0]             cfg_columns,
   output logic                   cfg_changed,
+  output logic                   sram_clock_on,
 
   // schema store configuration port
   output logic                   cfg_request,
@@ -56,7 +57,10 @@
   input  logic                   count_discard,
   input  logic [NUM_WALKERS-1:0] count_check_error,
   input  logic                   count_block,
-  input  logic [NUM_WALKERS-1:0] count_read
+  input  logic [NUM_WALKERS-1:0] count_read,
+
+  // test
+  input  logic                   test_mode
 );
 
   // ==========================================================================
@@ -327,7 +331,7 @@
     register_value = '0;
 
     case (register_number)
-      REG_CONTROL:  register_value = {31'd0, enable_q};
+      REG_CONTROL:  register_value = {30'd0, sram_clock_on, enable_q};
       REG_GROUP:    register_value = {25'd0, group_q};
       REG_COLUMNS:  register_value = {25'd0, columns_q};
       REG_STATUS:   register_value = {31'd0, idle};
@@ -425,6 +429,21 @@
     end
   end
 
+  // SRAM clock gates held open, CONTROL[1]
+  // The flop is a spare without reset or enable, so the reset and the hold
+  // are part of its D. The select keeps rst_n and the decode state, because
+  // the command registers keep the last write through a core reset.
+  logic control_select;
+  logic sram_clock_on_q;
+
+  assign control_select = rst_n && (core_state_q == CORE_DECODE) && accept_control;
+
+  always_ff @(posedge clk) begin
+    sram_clock_on_q <= (control_select && command_wdata_q[1]) || (!control_select && rst_n && sram_clock_on_q);
+  end
+
+  assign sram_clock_on = sram_clock_on_q && !test_mode;
+
   // answer, loaded once per request and held while the acknowledge is up
   always_ff @(posedge clk) begin
     if (rst_n && core_state_q == CORE_DECODE && !(is_descriptor && !command_error)) begin
--- a/rtl/r2c_colbuf.sv
+++ b/rtl/r2c_colbuf.sv
@@ -6,6 +6,7 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 scan_en,
+  input  logic                 sram_clock_on,
 
   // free blocks, one per side
   output logic [1:0]           value_ready,
@@ -255,6 +256,7 @@
     r2c_sram_256x64 u_sram (
       .clk       (clk),
       .scan_en   (scan_en),
+      .clock_on  (sram_clock_on),
       .enable (reading[bank] || writing[bank]),
       .write  (writing[bank]),
       .addr   (reading[bank] ? value_read_address : entry_address[bank][head[bank]]),
@@ -267,6 +269,7 @@
     r2c_sram_128x64 u_sram (
       .clk       (clk),
       .scan_en   (scan_en),
+      .clock_on  (sram_clock_on),
       .enable (reading[VALUE_BANKS + bank] || writing[VALUE_BANKS + bank]),
       .write  (writing[VALUE_BANKS + bank]),
       .addr   (reading[VALUE_BANKS + bank] ? validity_read_address[6:0]
--- a/rtl/r2c_rowbuf.sv
+++ b/rtl/r2c_rowbuf.sv
@@ -11,6 +11,7 @@
   input  logic             rst_n,
   // verilator lint_on UNUSEDSIGNAL
   input  logic             scan_en,
+  input  logic             sram_clock_on,
 
   input  logic [3:0]       write,
   input  logic [3:0]       write_side,
@@ -44,13 +45,14 @@
     assign addr       = read_here ? read_addr[LANE] : write_addr[LANE];
 
     r2c_sram_256x64 u_sram (
-      .clk     (clk),
-      .scan_en (scan_en),
-      .enable  (read_here || write_here),
-      .write   (!read_here && write_here),
-      .addr    (addr),
-      .wdata   (write_data[LANE]),
-      .rdata   (bank_data[b])
+      .clk      (clk),
+      .scan_en  (scan_en),
+      .clock_on (sram_clock_on),
+      .enable   (read_here || write_here),
+      .write    (!read_here && write_here),
+      .addr     (addr),
+      .wdata    (write_data[LANE]),
+      .rdata    (bank_data[b])
     );
 
     read_write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));
--- a/rtl/r2c_schema.sv
+++ b/rtl/r2c_schema.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        sram_clock_on,
 
   // walk control, first in priority
   input  logic        desc_read,
@@ -82,6 +83,7 @@
   r2c_sram_64x28 u_sram (
     .clk       (clk),
     .scan_en   (scan_en),
+    .clock_on  (sram_clock_on),
     .enable (sram_enable),
     .write  (sram_write),
     .addr   (sram_addr),
--- a/rtl/r2c_sram_128x64.sv
+++ b/rtl/r2c_sram_128x64.sv
@@ -5,6 +5,7 @@
 module r2c_sram_128x64 (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        clock_on,
   input  logic        enable,
   input  logic        write,
   input  logic [6:0]  addr,
@@ -13,6 +14,11 @@
 );
 
   logic macro_clk;
+  logic test_enable;
+
+  // CONTROL[1] holds the gate open as scan_en does, through a spare OR cell
+  // ahead of the gate's test enable
+  assign test_enable = scan_en | clock_on;
 
   // The macro's model charges its clock power on every edge, enabled or not,
   // so its clock stops in cycles without an access. The enable is the one
@@ -20,7 +26,7 @@
   r2c_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
-    .scan_en   (scan_en),
+    .scan_en   (test_enable),
     .gated_clk (macro_clk)
   );
 
--- a/rtl/r2c_sram_256x64.sv
+++ b/rtl/r2c_sram_256x64.sv
@@ -5,6 +5,7 @@
 module r2c_sram_256x64 (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        clock_on,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -13,6 +14,11 @@
 );
 
   logic macro_clk;
+  logic test_enable;
+
+  // CONTROL[1] holds the gate open as scan_en does, through a spare OR cell
+  // ahead of the gate's test enable
+  assign test_enable = scan_en | clock_on;
 
   // The macro's model charges its clock power on every edge, enabled or not,
   // so its clock stops in cycles without an access. The enable is the one
@@ -20,7 +26,7 @@
   r2c_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
-    .scan_en   (scan_en),
+    .scan_en   (test_enable),
     .gated_clk (macro_clk)
   );
 
--- a/rtl/r2c_sram_64x28.sv
+++ b/rtl/r2c_sram_64x28.sv
@@ -5,6 +5,7 @@
 module r2c_sram_64x28 (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        clock_on,
   input  logic        enable,
   input  logic        write,
   input  logic [5:0]  addr,
@@ -13,6 +14,11 @@
 );
 
   logic macro_clk;
+  logic test_enable;
+
+  // CONTROL[1] holds the gate open as scan_en does, through a spare OR cell
+  // ahead of the gate's test enable
+  assign test_enable = scan_en | clock_on;
 
   // The macro's model charges its clock power on every edge, enabled or not,
   // so its clock stops in cycles without an access. The enable is the one
@@ -20,7 +26,7 @@
   r2c_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
-    .scan_en   (scan_en),
+    .scan_en   (test_enable),
     .gated_clk (macro_clk)
   );
 
