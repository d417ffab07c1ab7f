--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -1031,12 +1031,15 @@
   // twelve banks while pass 0 streams at one line a cycle. Pass 0 of that region would take
   // 1.3 million cycles, so a core reset ends it after the window. A small region follows for
   // the scan pass that gives the copy rate, with the agents answering in exactly 16 + 16 cycles.
+  // After its final pass the engine stays disarmed while both ports go on writing at full rate.
   task automatic test_workload();
     int row;
     int first_page;
     int last_page;
     int pool [$];
     int dirty [$];
+    int spread [$];
+    longint window_start;
     pass_info scan;
     row = 3;
     first_page = 12 * row * 128 + 127;
@@ -1098,6 +1101,40 @@
     $display("FIGURE pass0_copy_rate_pct %.2f", copy_rate(reference.completed[reference.completed.size() - 2]));
     $display("FIGURE copy_rate_pct %.2f", copy_rate(scan));
     final_pass_and_image();
+
+    // Disarmed traffic
+    // Both ports write on the load window's pages and on the last region, so that some writes
+    // are in the region and most are not, and the command port stays quiet. The window opens
+    // 300 cycles after the traffic starts, by when the root gates have closed.
+    if (reference.armed)
+      fail("engine still armed after the final pass");
+    spread = pool;
+    for (int page = first_page; page <= last_page; page++)
+      spread.push_back(page);
+    device.set_pool(spread, 1'b1);
+    host.set_pool(spread, 1'b1);
+    device_offered = 0;
+    device_logged = 0;
+    host_offered = 0;
+    host_logged = 0;
+    device.rate = 1000;
+    host.rate = 1000;
+    wait_cycles(300);
+    $display("FIGURE disarmed_start_ns %.1f", $realtime);
+    window_start = core_cycle;
+    measure_log = 1'b1;
+    wait_cycles(1800);
+    measure_log = 1'b0;
+    $display("FIGURE disarmed_end_ns %.1f", $realtime);
+    stop_traffic();
+    $display("disarmed window: %0d cycles, device %0d writes, host %0d writes, on %0d pages",
+             core_cycle - window_start, device_logged, host_logged, spread.size());
+    if (device_logged < core_cycle - window_start)
+      fail($sformatf("device port wrote %0d times in %0d cycles of the disarmed window", device_logged,
+                     core_cycle - window_start));
+    if (last_command_accept >= window_start)
+      fail("a command was accepted in the disarmed window");
+    quiesce();
   endtask
 
   // Core reset in mid-traffic, twice (pass 0 and a scan pass), with an access on every
