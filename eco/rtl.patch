--- a/rtl/nse.sv
+++ b/rtl/nse.sv
@@ -66,6 +66,7 @@
   logic [2:0]                                  k_cov;
   logic [15:1][FLOAT_BITS-1:0]                 remove_threshold;
   logic [14:1][FLOAT_BITS-1:0]                 add_threshold;
+  logic [LINES-1:0]                            swap_enable;
   logic                                        order_error_set;
   logic                                        group_drop;
   logic [3:0]                                  swap_drops;
@@ -200,6 +201,7 @@
     .k_cov              (k_cov),
     .remove_threshold   (remove_threshold),
     .add_threshold      (add_threshold),
+    .swap_enable        (swap_enable),
     .order_error_set    (order_error_set),
     .group_drop         (group_drop),
     .swap_drop_count    (swap_drops),
@@ -667,6 +669,7 @@
     .judge_code       (judge_code),
     .remove_threshold (remove_threshold),
     .add_threshold    (add_threshold),
+    .swap_enable      (swap_enable),
     .swap_valid       (swap_valid),
     .swap_ready       (swap_ready),
     .swap_data        (swap_data),
--- a/rtl/nse_monitor.sv
+++ b/rtl/nse_monitor.sv
@@ -2,7 +2,9 @@
 // The power update hands over the two updated codes of one memory a cycle, and
 // we judge those two lines against their sizes' thresholds and keep them in a
 // bank. Proposals then leave the bank one a cycle in ascending line order for a
-// 16-entry FIFO whose head drives the swap port.
+// 16-entry FIFO whose head drives the swap port. A line whose bit of
+// swap_enable is clear at the edge that judges its pair never waits, so its
+// proposal takes no place in the FIFO and is never dropped.
 module nse_monitor
   import nse_pkg::*;
 (
@@ -21,6 +23,7 @@
   // thresholds
   input  logic [15:1][FLOAT_BITS-1:0]      remove_threshold,
   input  logic [14:1][FLOAT_BITS-1:0]      add_threshold,
+  input  logic [LINES-1:0]                 swap_enable,
 
   // proposals
   output logic                             swap_valid,
@@ -47,6 +50,7 @@
   logic [LINES-1:0][POWER_FIELD-1:0]   bank_power;
   logic [LINES-1:0]                    bank_add;
   logic [LINES-1:0]                    pending;
+  logic [LINES-1:0]                    pending_next;
 
   logic                                propose;
   logic [LINE_BITS-1:0]                head_line;
@@ -153,13 +157,22 @@
 
   // A vector's first pair replaces what the last vector left, and each later
   // pair adds its own lines.
+  always_comb begin
+    if (judge_valid && judge_first) begin
+      pending_next = found;
+    end else begin
+      pending_next = (pending & ~head_mask) | found;
+    end
+  end
+
+  // A disabled line's judgement is not kept. Its line can't be waiting from
+  // an earlier pair at that edge (pairs_apart), so what is already pending or
+  // in the FIFO is still sent.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       pending <= '0;
-    end else if (judge_valid && judge_first) begin
-      pending <= found;
     end else begin
-      pending <= (pending & ~head_mask) | found;
+      pending <= pending_next & ~(judged & ~swap_enable);
     end
   end
 
--- a/rtl/nse_regs.sv
+++ b/rtl/nse_regs.sv
@@ -3,7 +3,8 @@
 // error registered, because the read multiplexer spans registers all over the
 // block. A MEM_COMMAND write that names a memory is passed to the memory
 // control, and the access ends the cycle after command_done, when a read also
-// loads MEM_DATA_LOW and MEM_DATA_HIGH.
+// loads MEM_DATA_LOW and MEM_DATA_HIGH. SWAP_ENABLE, added in release 1.2,
+// switches each line's bit-swap proposals on or off.
 module nse_regs
   import nse_pkg::*;
 (
@@ -24,6 +25,7 @@
   output logic [2:0]             k_cov,
   output logic [15:1][15:0]      remove_threshold,
   output logic [14:1][15:0]      add_threshold,
+  output logic [LINES-1:0]       swap_enable,
 
   // events and status
   input  logic                   order_error_set,
@@ -47,6 +49,7 @@
   localparam logic [9:0] STATUS_ADDRESS = 10'h002;
   localparam logic [9:0] GROUP_DROPS_ADDRESS = 10'h003;
   localparam logic [9:0] SWAP_DROPS_ADDRESS = 10'h004;
+  localparam logic [9:0] SWAP_ENABLE_ADDRESS = 10'h005;
   localparam logic [5:0] THRESHOLD_PAGE = 6'h01;
   localparam logic [9:0] MEM_SELECT_ADDRESS = 10'h020;
   localparam logic [9:0] MEM_ADDRESS_ADDRESS = 10'h021;
@@ -54,7 +57,7 @@
   localparam logic [9:0] MEM_DATA_HIGH_ADDRESS = 10'h023;
   localparam logic [9:0] MEM_COMMAND_ADDRESS = 10'h024;
 
-  localparam logic [23:0] ID_VALUE = 24'h4E5301;
+  localparam logic [23:0] ID_VALUE = 24'h4E5302;
   localparam logic [1:0] COMMAND_READ = 2'd1;
   localparam logic [3:0] LAST_SELECT = 4'd8;
   localparam logic [3:0] LARGEST_K_POW = 4'd8;
@@ -89,6 +92,7 @@
       STATUS_ADDRESS,
       GROUP_DROPS_ADDRESS,
       SWAP_DROPS_ADDRESS,
+      SWAP_ENABLE_ADDRESS,
       MEM_SELECT_ADDRESS,
       MEM_ADDRESS_ADDRESS,
       MEM_DATA_LOW_ADDRESS,
@@ -125,6 +129,7 @@
       STATUS_ADDRESS: read_value = {30'd0, clear_active, order_error};
       GROUP_DROPS_ADDRESS: read_value = {16'd0, group_drops};
       SWAP_DROPS_ADDRESS: read_value = {16'd0, swap_drops};
+      SWAP_ENABLE_ADDRESS: read_value = {{(32 - LINES){1'b0}}, swap_enable};
       MEM_SELECT_ADDRESS: read_value = {28'd0, command_select};
       MEM_ADDRESS_ADDRESS: read_value = {23'd0, command_address};
       MEM_DATA_LOW_ADDRESS: read_value = memory_data[31:0];
@@ -204,6 +209,15 @@
     end
   end
 
+  // SWAP_ENABLE, every line enabled from reset as in release 1.1
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      swap_enable <= '1;
+    end else if (write_enable && word == SWAP_ENABLE_ADDRESS) begin
+      swap_enable <= reg_write_data[LINES-1:0];
+    end
+  end
+
   // THRESHOLD_b, no add threshold for b = 15
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
