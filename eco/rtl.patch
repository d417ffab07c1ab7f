--- a/rtl/dte_claim.sv
+++ b/rtl/dte_claim.sv
@@ -1,7 +1,8 @@
 // Page source of a pass: a region walk for the full pass, or the banks' claims for a scan pass.
 // Pages enter a two-entry claim queue in which each one counts down COMMIT_CYCLES before the
 // sequencer may take it. Claims are taken from the twelve banks round robin through a
-// registered one-hot ready, and the pass ends once every page has left the queue.
+// registered one-hot ready, and the pass ends once every page has left the queue. In the final
+// pass a device write to the page at the head of the queue starts its countdown again.
 module dte_claim #(
   parameter int COMMIT_CYCLES = 24
 ) (
@@ -19,7 +20,10 @@
   output logic [18:0]       page,
   input  logic              page_ready,
   input  logic              marker_push,
-  output logic              pass_end
+  output logic              pass_end,
+  input  logic              pass_final,
+  input  logic              dev_seen_valid,
+  input  logic [28:0]       dev_seen_addr
 );
 
   localparam int WAIT_BITS = $clog2(COMMIT_CYCLES + 1);
@@ -56,8 +60,18 @@
   logic [18:0]          push_page;
   logic [WAIT_BITS-1:0] push_wait;
 
+  // Final pass: a write to the head page restarts its countdown
+  // Only the head is compared. A page behind it is taken at least one whole page copy after
+  // any write to it, which is far longer than the countdown.
+  logic                 head_written;
+  logic [WAIT_BITS-1:0] head_wait;
+
+  assign head_written = pass_final & dev_seen_valid & queue_valid[0]
+                      & (dev_seen_addr[28:10] == queue_page[0]);
+  assign head_wait    = head_written ? WAIT_BITS'(COMMIT_CYCLES) : wait_step(queue_wait[0]);
+
   assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
-  assign page_valid  = queue_valid[0] & (queue_wait[0] == '0);
+  assign page_valid  = queue_valid[0] & (queue_wait[0] == '0) & ~head_written;
   assign page        = queue_page[0];
   assign pop         = page_valid & page_ready;
 
@@ -80,7 +94,7 @@
       queue_page[0] <= push_page;
       queue_wait[0] <= push_wait;
     end else begin
-      queue_wait[0] <= wait_step(queue_wait[0]);
+      queue_wait[0] <= head_wait;
     end
 
     if (push && (pop ? queue_valid[1] : queue_valid[0])) begin
--- a/rtl/dte_issue.sv
+++ b/rtl/dte_issue.sv
@@ -3,7 +3,9 @@
 // and the next copy-buffer slot, and send its recall with the entry as tag. A recall
 // response queues the entry's AXI read, and its read data goes straight to the entry's slot
 // and frees the entry, which the sequencer may reuse in that same cycle. Every observed
-// device write is matched against all live entries to raise dev_wr_hold.
+// device write is matched against all live entries to raise dev_wr_hold. In the final pass a
+// page stays current until its last read data is back, and a device write to it restarts the
+// page from line 0.
 module dte_issue #(
   parameter int IN_FLIGHT     = 36,
   parameter int COMMIT_CYCLES = 24
@@ -199,12 +201,15 @@
   assign hold_live = |seen_match | |(hazard & ~freeing);
 
   // Post-hold wait
+  // A restart loads the same wait, so that line 0 is recalled again only COMMIT_CYCLES after
+  // the write that caused it, and after the hold has fallen.
   logic [HOLD_BITS-1:0] hold_wait;
+  logic                 restart;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_wait <= '0;
-    end else if (dev_wr_hold) begin
+    end else if (dev_wr_hold || restart) begin
       hold_wait <= HOLD_BITS'(COMMIT_CYCLES);
     end else if (hold_wait != '0) begin
       hold_wait <= hold_wait - 1'b1;
@@ -225,6 +230,7 @@
   logic        page_start;
   logic        last_line;
   logic [28:0] line_addr;
+  logic        lines_done;
 
   assign line_addr    = {current_page, current_line};
   assign page_start   = current_line == '0;
@@ -250,10 +256,28 @@
                      & ~queue_backpressure
                      & (hold_wait == '0)
                      & ~seen_previous_match
+                     & ~lines_done
                      & (~page_start | record_ready);
 
   assign alloc      = alloc_ready & ~hold_live;
-  assign page_ready = ~current_valid | (alloc & last_line);
+  assign page_ready = ~current_valid
+                    | (alloc & last_line & ~pass_final)
+                    | (lines_done & ~|busy & ~restart);
+
+  // Final pass: restart and release of the current page
+  // The page is released once the entry table is empty, which covers its last read data. Lines
+  // of the pass before can only delay that. Lines in flight at a restart leave under the old
+  // header.
+  assign restart = pass_final & current_valid & dev_seen_valid
+                 & (dev_seen_addr[28:10] == current_page);
+
+  always_ff @(posedge clk) begin
+    if (rst || restart || page_ready) begin
+      lines_done <= 1'b0;
+    end else if (alloc && last_line) begin
+      lines_done <= 1'b1;
+    end
+  end
 
   // A new line that hits the write of the previous cycle holds like a line in flight. The
   // match is taken from alloc_ready, so that it runs beside the live match and not after it.
@@ -275,7 +299,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || restart) begin
       current_line <= '0;
     end else if (alloc) begin
       current_line <= current_line + 1'b1;
--- a/rtl/dte_top.sv
+++ b/rtl/dte_top.sv
@@ -382,21 +382,24 @@
   logic        pass_end;
 
   dte_claim #(.COMMIT_CYCLES(COMMIT_CYCLES)) u_claim (
-    .clk          (gclk_copy),
-    .rst          (core_rst),
-    .start_full   (start_full),
-    .start_scan   (start_scan),
-    .region_first (region_first),
-    .region_last  (region_last),
-    .found_valid  (found_valid),
-    .found_page   (found_page),
-    .found_ready  (found_ready),
-    .scan_done    (scan_done),
-    .page_valid   (page_valid),
-    .page         (page),
-    .page_ready   (page_ready),
-    .marker_push  (marker_push),
-    .pass_end     (pass_end)
+    .clk            (gclk_copy),
+    .rst            (core_rst),
+    .start_full     (start_full),
+    .start_scan     (start_scan),
+    .region_first   (region_first),
+    .region_last    (region_last),
+    .found_valid    (found_valid),
+    .found_page     (found_page),
+    .found_ready    (found_ready),
+    .scan_done      (scan_done),
+    .page_valid     (page_valid),
+    .page           (page),
+    .page_ready     (page_ready),
+    .marker_push    (marker_push),
+    .pass_end       (pass_end),
+    .pass_final     (pass_final),
+    .dev_seen_valid (dev_seen_valid),
+    .dev_seen_addr  (dev_seen_addr)
   );
 
   logic         buffer_write;
