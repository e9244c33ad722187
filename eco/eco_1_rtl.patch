diff --git a/rtl/rse.sv b/rtl/rse.sv
index 954100e..cb8a3ee 100644
--- a/rtl/rse.sv
+++ b/rtl/rse.sv
@@ -211,6 +211,7 @@ module rse #(
   logic [4:0]  bist_fail_macro;
   logic [7:0]  bist_fail_row;
   logic [12:0] bist_run_cycles;
+  logic [17:0] bist_fail_map;
   logic [7:0]  bank_bist_valid;
   logic        bist_write;
   logic [7:0]  bist_row;
@@ -231,6 +232,7 @@ module rse #(
     .fail_macro      (bist_fail_macro),
     .fail_row        (bist_fail_row),
     .fail_valid      (bist_fail_valid),
+    .fail_map        (bist_fail_map),
     .run_cycles      (bist_run_cycles),
     .bank_bist_valid (bank_bist_valid),
     .bist_write      (bist_write),
@@ -501,7 +503,8 @@ module rse #(
     .bist_fail_valid       (bist_fail_valid),
     .bist_fail_macro       (bist_fail_macro),
     .bist_fail_row         (bist_fail_row),
-    .bist_run_cycles       (bist_run_cycles)
+    .bist_run_cycles       (bist_run_cycles),
+    .bist_fail_map         (bist_fail_map)
   );
 
   rse_apb u_apb (
diff --git a/rtl/rse_bist.sv b/rtl/rse_bist.sv
index b6a76eb..b61703e 100644
--- a/rtl/rse_bist.sv
+++ b/rtl/rse_bist.sv
@@ -11,6 +11,7 @@ module rse_bist (
   output logic [4:0]  fail_macro,
   output logic [7:0]  fail_row,
   output logic        fail_valid,
+  output logic [17:0] fail_map,
   output logic [12:0] run_cycles,
   output logic [7:0]  bank_bist_valid,
   output logic        bist_write,
@@ -179,6 +180,14 @@ module rse_bist (
 
   assign fail = fail_valid;
 
+  // Collect every failing macro of the run
+  always_ff @(posedge clk) begin
+    if (!rst_n || starting)
+      fail_map <= '0;
+    else if (busy)
+      fail_map <= fail_map | result;
+  end
+
   // Count the cycles of the run
   always_ff @(posedge clk) begin
     if (!rst_n || starting)
diff --git a/rtl/rse_regs.sv b/rtl/rse_regs.sv
index 49c2182..3eab4d9 100644
--- a/rtl/rse_regs.sv
+++ b/rtl/rse_regs.sv
@@ -48,7 +48,8 @@ module rse_regs (
   input  logic        bist_fail_valid,
   input  logic [4:0]  bist_fail_macro,
   input  logic [7:0]  bist_fail_row,
-  input  logic [12:0] bist_run_cycles
+  input  logic [12:0] bist_run_cycles,
+  input  logic [17:0] bist_fail_map
 );
 
   // Name the word addresses
@@ -63,6 +64,7 @@ module rse_regs (
   localparam logic [9:0] ADDR_BIST_CONTROL = 10'h00C;
   localparam logic [9:0] ADDR_BIST_STATUS  = 10'h00D;
   localparam logic [9:0] ADDR_BIST_FAIL    = 10'h00E;
+  localparam logic [9:0] ADDR_BIST_FAIL_MAP = 10'h00F;
   localparam logic [9:0] ADDR_TOP_FE       = 10'h010;
   localparam logic [9:0] ADDR_TOP          = 10'h011;
   localparam logic [9:0] ADDR_DIRTY        = 10'h012;
@@ -280,6 +282,7 @@ module rse_regs (
       ADDR_BIST_CONTROL: read_value = 32'd0;
       ADDR_BIST_STATUS:  read_value = {3'd0, bist_run_cycles, 13'd0, bist_fail, bist_done, bist_busy};
       ADDR_BIST_FAIL:    read_value = {bist_fail_valid, 15'd0, bist_fail_row, 3'd0, bist_fail_macro};
+      ADDR_BIST_FAIL_MAP: read_value = {14'd0, bist_fail_map};
       ADDR_TOP_FE:       read_value = {16'd0, stat_top_fe};
       ADDR_TOP:          read_value = {16'd0, stat_top};
       ADDR_DIRTY:        read_value = {16'd0, stat_dirty};
