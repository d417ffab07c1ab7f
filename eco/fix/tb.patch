--- a/tb/dte_ref_pkg.sv
+++ b/tb/dte_ref_pkg.sv
@@ -18,4 +18,19 @@
   localparam int HOST_COUNT_LATENCY = 24;
 
+  // Out-of-range writes at the marker and ARM edges, in core cycles from the transfer. A write
+  // observed MARKER_LEAD cycles before a marker transfer or later counts in a later marker. One
+  // observed up to FINAL_LAST after the final marker counts in the first marker after the next ARM,
+  // and after an ARM writes count from ARM_FIRST. A host write at HOST_FINAL_LAST or HOST_ARM_FIRST
+  // counts or not depending on the phase of the CXL clock.
+  localparam int DEVICE_MARKER_LEAD = 2;
+  localparam int HOST_MARKER_LEAD = 3;
+  localparam int DEVICE_FINAL_LAST = 0;
+  localparam int HOST_FINAL_LAST = -2;
+  localparam int DEVICE_ARM_FIRST = 2;
+  localparam int HOST_ARM_FIRST = 6;
+  // Host edge writes after the final marker run this many core cycles past +3, beyond the last
+  // edge of the host's gated clock.
+  localparam int HOST_FINAL_TAIL = 8;
+
   // A page copied again must have a write this close to the previous pass start (core cycles)
   localparam int DEVICE_BOUND = 6;
@@ -155,4 +170,7 @@
     longint late [$];
     bit maybe_reported [$];
+    longint observed [$];
+    bit from_host [$];
+    bit optional [$];
 
     function new(string flag_name);
@@ -160,8 +178,12 @@
     endfunction
 
-    function void add(longint early_cycle, longint late_cycle);
+    function void add(longint early_cycle, longint late_cycle, longint cycle = -1, bit host = 1'b0,
+                      bit may_drop = 1'b0);
       early.push_back(early_cycle);
       late.push_back(late_cycle);
       maybe_reported.push_back(1'b0);
+      observed.push_back(cycle);
+      from_host.push_back(host);
+      optional.push_back(may_drop);
     endfunction
 
@@ -170,4 +192,7 @@
       late.delete();
       maybe_reported.delete();
+      observed.delete();
+      from_host.delete();
+      optional.delete();
     endfunction
 
@@ -176,4 +201,49 @@
       late.delete(index);
       maybe_reported.delete(index);
+      observed.delete(index);
+      from_host.delete(index);
+      optional.delete(index);
+    endfunction
+
+    // Events of one port observed after `cycle`, which the engine never counts
+    function void drop_after(longint cycle, bit host);
+      for (int i = early.size() - 1; i >= 0; i--)
+        if (from_host[i] == host && observed[i] > cycle)
+          remove(i);
+    endfunction
+
+    function void may_drop_after(longint cycle, bit host);
+      foreach (early[i])
+        if (from_host[i] == host && observed[i] > cycle)
+          optional[i] = 1'b1;
+    endfunction
+
+    // Counter of a marker whose pass saw no event near its end: every event that can be counted
+    // by then is counted, an optional one at most once. Returns the miscount.
+    function int check_exact(longint count, longint marker_cycle, int pass_number);
+      int sure = 0;
+      int possible = 0;
+      int miscount = 0;
+      for (int i = early.size() - 1; i >= 0; i--) begin
+        if (early[i] >= marker_cycle)
+          continue;
+        possible++;
+        if (!optional[i])
+          sure++;
+        remove(i);
+      end
+      if (count < sure)
+        miscount = sure - int'(count);
+      else if (count > possible)
+        miscount = int'(count) - possible;
+      if (miscount != 0) begin
+        if (sure == possible)
+          fail($sformatf("out-of-range miscount: marker of pass %0d counts %0d writes, expected %0d",
+                         pass_number, count, sure));
+        else
+          fail($sformatf("out-of-range miscount: marker of pass %0d counts %0d writes, expected %0d to %0d",
+                         pass_number, count, sure, possible));
+      end
+      return miscount;
     endfunction
 
@@ -217,9 +287,12 @@
           fail($sformatf("marker of pass %0d counts a %s event of cycle %0d", pass_number, name, early[i]));
       for (int i = int'(count); i < early.size(); i++)
-        if (late[i] < start_cycle)
+        if (late[i] < start_cycle && !optional[i])
           fail($sformatf("marker of pass %0d misses a %s event of cycle %0d (counted %0d)",
                          pass_number, name, early[i], count));
       for (int i = 0; i < count; i++)
         remove(0);
+      for (int i = early.size() - 1; i >= 0; i--)
+        if (optional[i] && early[i] < marker_cycle)
+          remove(i);
     endfunction
   endclass
@@ -388,4 +461,8 @@
     line_record allocation [$];
 
+    // exact out-of-range counts, for runs that keep their writes away from the marker pushes
+    bit out_of_range_exact = 1'b0;
+    int out_of_range_miscount = 0;
+
     int markers_seen = 0;
     longint lines_seen = 0;
@@ -474,5 +551,4 @@
       command_errors.clear();
       host_lost.clear();
-      out_of_range.clear();
       last_pass_accept = cycle;
       pass = new(0, 1'b0, cycle, cycle);
@@ -506,6 +582,6 @@
       // ARM takes effect in the cycle after its transfer, and device writes count from the one after
       if (!in_range(line)) begin
-        if (armed && arm_cycle >= 0 && (host || cycle > arm_cycle + 1))
-          out_of_range.add(cycle, cycle + (host ? HOST_COUNT_LATENCY : DEVICE_COUNT_LATENCY));
+        if (armed && arm_cycle >= 0)
+          out_of_range_write(cycle, host);
         return;
       end
@@ -534,4 +610,16 @@
     endfunction
 
+    function void out_of_range_write(longint cycle, bit host);
+      longint offset;
+      offset = cycle - arm_cycle;
+      if (host) begin
+        if (offset >= HOST_ARM_FIRST)
+          out_of_range.add(cycle + HOST_MARKER_LEAD, cycle + HOST_COUNT_LATENCY, cycle, 1'b1, offset == HOST_ARM_FIRST);
+      end else begin
+        if (offset >= DEVICE_ARM_FIRST)
+          out_of_range.add(cycle + DEVICE_MARKER_LEAD, cycle + DEVICE_COUNT_LATENCY, cycle, 1'b0);
+      end
+    endfunction
+
     function void cxl_reset(longint early_cycle, longint late_cycle);
       if (armed)
@@ -696,5 +784,15 @@
       command_errors.check_flag(header[50], pass.accept_cycle, cycle, pass.number);
       host_lost.check_flag(header[49], pass.accept_cycle, cycle, pass.number);
-      out_of_range.check_count(data[95:64], pass.accept_cycle, cycle, pass.number);
+      if (out_of_range_exact)
+        out_of_range_miscount += out_of_range.check_exact(data[95:64], cycle, pass.number);
+      else
+        out_of_range.check_count(data[95:64], pass.accept_cycle, cycle, pass.number);
+
+      // The counter keeps what comes after the final marker for the next ARM's pass 0
+      if (pass.final_pass) begin
+        out_of_range.drop_after(cycle + DEVICE_FINAL_LAST, 1'b0);
+        out_of_range.drop_after(cycle + HOST_FINAL_LAST, 1'b1);
+        out_of_range.may_drop_after(cycle + HOST_FINAL_LAST - 1, 1'b1);
+      end
 
       // pass 0 copies the whole region
--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -132,4 +132,9 @@
   line_record host_write_back_record [$];
   bit device_avoid_in_flight = 1'b0;
+  longint host_edge_first = -1;
+  longint host_edge_last = -2;
+  // In the marker edge rounds an idle port's address carries an out-of-range line, so that a write
+  // taken without its valid is counted and caught.
+  bit idle_out_of_range = 1'b0;
   int host_reset_page = -1;
   int hold_run = 0;
@@ -160,4 +165,7 @@
   ready_pattern read_ready = new();
   ready_pattern stream_ready = new();
+  bit hold_final_marker = 1'b0;
+  longint final_marker_shown = -1;
+  longint final_marker_release = -1;
   bit agents_exact = 1'b0;
   int recall_latency_min = 4;
@@ -443,5 +451,5 @@
     end
     dev_wr_valid = want;
-    dev_wr_addr = want ? line : '0;
+    dev_wr_addr = want ? line : idle_out_of_range ? 29'(LINE_LIMIT + 4096 + n % 64) : '0;
     if (!want)
       return;
@@ -702,4 +710,9 @@
     bit ready;
     ready = stream_ready.step(rng);
+    if (hold_final_marker && operational && cs_valid === 1'b1 && cs_data[575] && cs_data[560]) begin
+      if (final_marker_shown < 0)
+        final_marker_shown = n;
+      ready = final_marker_release >= 0 && n >= final_marker_release;
+    end
     cs_ready = ready;
     if (operational && cs_valid === 1'b1) begin
@@ -778,4 +791,7 @@
       line = host_due_line.pop_front();
       void'(host_due_ns.pop_front());
+    end else if (equivalent >= host_edge_first && equivalent <= host_edge_last) begin
+      want = 1'b1;
+      line = 29'(LINE_LIMIT + 2048 + equivalent % 64);
     end else if (host.directed.size() > 0) begin
       want = 1'b1;
@@ -791,5 +807,5 @@
       line = {host_reset_page[18:0], line[9:0]};
     host_wr_valid = want;
-    host_wr_addr = want ? line : '0;
+    host_wr_addr = want ? line : idle_out_of_range ? 29'(LINE_LIMIT + 4096 + equivalent % 64) : '0;
     if (!want)
       return;
@@ -1726,4 +1742,65 @@
     wait_cycles(80);
     first_writes_after_arm(first_page + 30, first_page + 32);
+
+    marker_edge_rounds(first_page + 40, 6);
+  endtask
+
+  // Out-of-range writes on both ports in every cycle from two before to three after a transfer
+  // in cycle `cycle`. Host writes go out at each CXL edge that falls in those core cycles, and
+  // `host_tail` cycles further, so that after the final marker they reach past the last edge of
+  // the host's gated clock.
+  task automatic edge_writes(longint cycle, int host_tail = 0);
+    for (longint offset = -2; offset <= 3; offset++)
+      device_at[cycle + offset] = 29'(LINE_LIMIT + (cycle + offset) % 64);
+    host_edge_first = cycle - 2;
+    host_edge_last = cycle + 3 + host_tail;
+  endtask
+
+  // Rounds of ARM, pass 0 and final pass on one page, with edge writes around each ARM and each
+  // final marker. The final marker is held at the sink until a chosen cycle, so that its count
+  // was taken long before the writes, and every marker's count must match the reference exactly.
+  // A plain round at the end takes what the last final marker left in the counter.
+  task automatic marker_edge_rounds(int page, int rounds);
+    longint arm_cycle;
+    longint release_cycle;
+    random_agents();
+    stop_traffic();
+    do_command(region_command(page, page));
+    reference.out_of_range_exact = 1'b1;
+    hold_final_marker = 1'b1;
+    idle_out_of_range = 1'b1;
+    for (int round = 0; round <= rounds; round++) begin
+      int markers;
+      markers = reference.markers_seen;
+
+      // ARM
+      wait_cycles(rng.range(20, 40));
+      arm_cycle = core_cycle + 12;
+      send(opcode_command(OP_ARM), arm_cycle);
+      if (round < rounds)
+        edge_writes(arm_cycle);
+      wait_markers(markers + 1, 20000);
+      if (last_command_accept != arm_cycle)
+        fail($sformatf("ARM presented at cycle %0d was accepted at %0d", arm_cycle, last_command_accept));
+
+      // final pass, its marker held
+      final_marker_shown = -1;
+      final_marker_release = -1;
+      send(opcode_command(OP_STOP_AND_COPY));
+      while (final_marker_shown < 0 && core_cycle < arm_cycle + 40000)
+        wait_cycles(1);
+      release_cycle = core_cycle + 6 + rng.range(0, 8);
+      if (round < rounds)
+        edge_writes(release_cycle, HOST_FINAL_TAIL);
+      final_marker_release = release_cycle;
+      wait_markers(markers + 2, 20000);
+      if (reference.final_marker_cycle != release_cycle)
+        fail($sformatf("final marker released at cycle %0d was taken at %0d", release_cycle, reference.final_marker_cycle));
+      wait_cycles(20);
+    end
+    hold_final_marker = 1'b0;
+    idle_out_of_range = 1'b0;
+    reference.out_of_range_exact = 1'b0;
+    $display("FIGURE out_of_range_miscount %0d", reference.out_of_range_miscount);
   endtask
 
