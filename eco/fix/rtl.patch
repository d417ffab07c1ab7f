--- a/rtl/dte_obs_dev.sv
+++ b/rtl/dte_obs_dev.sv
@@ -23,11 +23,13 @@
     logic        hold_q;
 
     // Port register
+    // A write is taken only while armed. One taken at the last edge before the log gate closes
+    // would otherwise wait here and reach the range check when the gate opens at the next ARM.
     always_ff @(posedge clk) begin
         if (rst) begin
             port_valid_q <= 1'b0;
         end else begin
-            port_valid_q <= dev_wr_valid;
+            port_valid_q <= dev_wr_valid & armed;
         end
     end
 
--- a/rtl/dte_obs_host.sv
+++ b/rtl/dte_obs_host.sv
@@ -2,6 +2,7 @@
 module dte_obs_host (
     input  logic        clk,
     input  logic        rst,
+    input  logic        armed,
     input  logic        host_wr_valid,
     input  logic [28:0] host_wr_addr,
     output logic        fifo_valid,
@@ -11,11 +12,14 @@
     logic        port_valid_q;
     logic [28:0] port_addr_q;
 
+    // A write is taken only while armed in this domain. One taken at the last edge before the
+    // host gate closes would otherwise wait here and enter the FIFO when the gate opens at the
+    // next ARM.
     always_ff @(posedge clk) begin
         if (rst) begin
             port_valid_q <= 1'b0;
         end else begin
-            port_valid_q <= host_wr_valid;
+            port_valid_q <= host_wr_valid & armed;
         end
     end
 
--- a/rtl/dte_top.sv
+++ b/rtl/dte_top.sv
@@ -251,6 +251,7 @@
   dte_obs_host u_obs_host (
     .clk           (gclk_host),
     .rst           (cxl_rst),
+    .armed         (armed_cxl),
     .host_wr_valid (host_wr_valid),
     .host_wr_addr  (host_wr_addr),
     .fifo_valid    (host_fifo_valid),
