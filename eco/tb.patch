--- a/tb/dte_ref_pkg.sv
+++ b/tb/dte_ref_pkg.sv
@@ -26,6 +26,12 @@
   // a scan-pass copy starts must be copied by a later pass.
   localparam int CLAIM_LEAD = 30;
 
+  // Final revision: a device write restarts a page of the final pass while it is copied, and the
+  // repeated line 0 is allocated at least COMMIT_CYCLES after the write. The engine may keep the
+  // page current for RELEASE_SLACK cycles after its last read data.
+  localparam int COMMIT_CYCLES = 24;
+  localparam int RELEASE_SLACK = 2;
+
   // Failure reporting
   int unsigned error_count = 0;
   int unsigned error_print_limit = 40;
@@ -375,6 +381,20 @@
     bit exempt_page [int];
     bit exempt_line [bit [28:0]];
 
+    // final pass: device writes during it, and the copy runs of each page (first request of
+    // line 0, earliest allocation of that line, last read data)
+    longint final_write_cycle [$];
+    bit [28:0] final_write_line [$];
+    longint recent_write_cycle [$];
+    bit [28:0] recent_write_line [$];
+    longint run_request [int];
+    longint run_allocation [int];
+    longint run_data [int];
+    int restarts [int];
+    int finished_page = -1;
+    longint previous_request = -1;
+    bit final_exempt_line [bit [28:0]];
+
     // destination image built from the stream
     bit [63:0] destination [bit [28:0]];
     bit destination_error [bit [28:0]];
@@ -412,6 +432,7 @@
       stream_page = -1;
       stream_line = 0;
       copied_in_pass.delete();
+      clear_final_runs();
       settled_write.delete();
       last_device_write.delete();
       last_host_write.delete();
@@ -471,6 +492,8 @@
       last_host_write.delete();
       last_copy.delete();
       covered_until.delete();
+      clear_final_runs();
+      final_exempt_line.delete();
       command_errors.clear();
       host_lost.clear();
       out_of_range.clear();
@@ -495,8 +518,25 @@
         pass.must_copy[page] = settled_write[page];
       end
       passes.push_back(pass);
-      if (final_pass)
+      if (final_pass) begin
         final_pending = 1'b1;
+        foreach (recent_write_cycle[i])
+          if (recent_write_cycle[i] > cycle - DEVICE_BOUND) begin
+            final_write_cycle.push_back(recent_write_cycle[i]);
+            final_write_line.push_back(recent_write_line[i]);
+          end
+      end
+    endfunction
+
+    function void clear_final_runs();
+      final_write_cycle.delete();
+      final_write_line.delete();
+      run_request.delete();
+      run_allocation.delete();
+      run_data.delete();
+      restarts.delete();
+      finished_page = -1;
+      previous_request = -1;
     endfunction
 
     // Writes, in core cycles of observation
@@ -511,10 +551,24 @@
       end
       if (!in_region(page))
         return;
-      if (host)
+      if (host) begin
         last_host_write[page] = cycle;
-      else
-        last_device_write[page] = cycle;
+        return;
+      end
+      last_device_write[page] = cycle;
+
+      // device writes that the final pass must copy or restart for
+      if (final_pending) begin
+        final_write_cycle.push_back(cycle);
+        final_write_line.push_back(line);
+      end else begin
+        recent_write_cycle.push_back(cycle);
+        recent_write_line.push_back(line);
+        if (recent_write_cycle.size() > DEVICE_BOUND) begin
+          void'(recent_write_cycle.pop_front());
+          void'(recent_write_line.pop_front());
+        end
+      end
     endfunction
 
     function void write_settled(longint cycle, bit [28:0] line, bit host);
@@ -586,8 +640,11 @@
       else
         record = allocation.pop_front();
 
-      // whole pages in line order
-      if (stream_page >= 0) begin
+      // whole pages in line order, or line 0 again where the final pass restarts its page
+      if (pass.final_pass && line_index == 0 && record != null &&
+          page == (stream_page >= 0 ? stream_page : finished_page) && run_request.exists(page)) begin
+        page_restart(pass, page, record.present_cycle);
+      end else if (stream_page >= 0) begin
         if (page != stream_page || line_index != stream_line)
           fail($sformatf("expected line %0d of page %0d, got line %0d of page %0d",
                          stream_line, stream_page, line_index, page));
@@ -598,10 +655,19 @@
           page_start(cycle, pass, page, record.present_cycle);
         else
           page_start(cycle, pass, page, cycle);
+        if (pass.final_pass)
+          run_begin(page, record != null ? record.present_cycle : cycle);
+      end
+      if (pass.final_pass && record != null) begin
+        previous_request = record.present_cycle;
+        if (record.data_cycle > run_data[page])
+          run_data[page] = record.data_cycle;
       end
+      finished_page = -1;
       stream_page = page;
       stream_line = line_index + 1;
       if (stream_line == LINES_PER_PAGE) begin
+        finished_page = stream_page;
         stream_page = -1;
         stream_line = 0;
       end
@@ -636,6 +702,57 @@
       pass.last_line_cycle = cycle;
     endfunction
 
+    // A copy run of a final-pass page starts with its line 0. The engine allocated that line no
+    // earlier than one cycle before the request of the line ahead of it, since at most two
+    // requests wait at the port.
+    function void run_begin(int page, longint request_cycle);
+      run_request[page] = request_cycle;
+      run_allocation[page] = previous_request >= 0 ? previous_request - 1 : request_cycle - 2;
+      run_data[page] = -1;
+    endfunction
+
+    // A restart needs a device write to the page observed after line 0 of the run before was
+    // allocated, no later than the release of the page and at least COMMIT_CYCLES before the
+    // new line 0 was allocated.
+    function void page_restart(pass_info pass, int page, longint request_cycle);
+      bit caused = 1'b0;
+      longint latest;
+      latest = run_data[page] + RELEASE_SLACK;
+      if (request_cycle - COMMIT_CYCLES - 1 < latest)
+        latest = request_cycle - COMMIT_CYCLES - 1;
+      foreach (final_write_cycle[i])
+        if (page_of(final_write_line[i]) == page && final_write_cycle[i] >= run_allocation[page] - 1 &&
+            final_write_cycle[i] <= latest)
+          caused = 1'b1;
+      if (!caused)
+        fail($sformatf("final pass restarts page %0d at cycle %0d with no device write to it from cycle %0d to %0d",
+                       page, request_cycle, run_allocation[page] - 1, latest));
+      if (restarts.exists(page))
+        restarts[page]++;
+      else
+        restarts[page] = 1;
+      pass.pages++;
+      run_begin(page, request_cycle);
+    endfunction
+
+    // At the final marker, every device write of the final pass to a page was observed before
+    // its last run could start, or after its last read data. A page that the pass did not copy,
+    // or had copied already, cannot take the write, so its line is left out of the image check.
+    function void final_writes_settled();
+      foreach (final_write_cycle[i]) begin
+        int page;
+        longint cycle;
+        cycle = final_write_cycle[i];
+        page = page_of(final_write_line[i]);
+        if (!run_request.exists(page) || cycle > run_data[page]) begin
+          final_exempt_line[final_write_line[i]] = 1'b1;
+        end else if (cycle >= run_request[page] - COMMIT_CYCLES) begin
+          fail($sformatf("device write of cycle %0d to line %h restarted nothing, the last copy of page %0d ran from %0d to %0d",
+                         cycle, final_write_line[i], page, run_request[page], run_data[page]));
+        end
+      end
+    endfunction
+
     // A copy begins with the recall request of line 0
     function void page_start(longint cycle, pass_info pass, int page, longint copy_cycle);
       if (copied_in_pass.exists(page))
@@ -712,6 +829,10 @@
       copied_in_pass.delete();
       completed.push_back(pass);
       if (pass.final_pass) begin
+        final_writes_settled();
+        final_write_cycle.delete();
+        final_write_line.delete();
+        finished_page = -1;
         final_marker_cycle = cycle;
         armed = 1'b0;
         final_pending = 1'b0;
@@ -728,7 +849,7 @@
           bit [28:0] line;
           bit [63:0] copied;
           line = {page[18:0], index[9:0]};
-          if (exempt_line.exists(line) || destination_error.exists(line)) begin
+          if (exempt_line.exists(line) || final_exempt_line.exists(line) || destination_error.exists(line)) begin
             skipped++;
             continue;
           end
--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -1921,6 +1921,7 @@
     bit [28:0] written [$];
     longint start;
     longint next_write;
+    int restarts = 0;
     pass_info final_copy;
     if (!$value$plusargs("restart_interval=%d", interval))
       interval = 2048;
@@ -1971,10 +1972,14 @@
     if (written.size() == 0)
       fail("final pass ended before its first device write");
 
-    // The base revision copies each page once and loses these writes
-    check_final_copy(final_copy, pages.size());
-    foreach (written[i])
-      reference.exempt_line[written[i]] = 1'b1;
+    // Every write restarts its page once, and the reference checks each restart and the image
+    foreach (reference.restarts[page])
+      restarts += reference.restarts[page];
+    if (restarts != written.size())
+      fail($sformatf("%0d device writes restarted pages of the final pass %0d times", written.size(), restarts));
+    if (final_copy.pages != pages.size() + restarts || final_copy.lines < pages.size() * LINES_PER_PAGE)
+      fail($sformatf("final pass copied %0d lines in %0d page runs, %0d pages were dirty and %0d restarted",
+                     final_copy.lines, final_copy.pages, pages.size(), restarts));
 
     $display("FIGURE final_restart_interval_cycles %0d", interval);
     $display("FIGURE final_restart_copy_rate_pct %.2f", copy_rate(final_copy));
@@ -1998,6 +2003,158 @@
     endcase
   endtask
 
+  // Final revision. Each run arms a small region in word 0, where the scan starts, lets pass 0
+  // copy it, dirties some pages and starts the final pass. Device writes then meet the pages of
+  // that pass at chosen points, committed as late as the hold contract allows. The reference
+  // checks every restart and every write, and the destination must equal memory at the end.
+  task automatic final_pass_setup(int first_page, int last_page, int dirty [$]);
+    if (reference.armed)
+      probe_disarm();
+    exact_agents();
+    stop_traffic();
+    read_error_per_thousand = 0;
+    commit_late = 1'b1;
+    do_command(region_command(first_page, last_page));
+    arm_and_copy(last_page - first_page + 1);
+    foreach (dirty[i])
+      device.directed.push_back({dirty[i][18:0], 10'd512});
+    quiesce();
+    do_command(opcode_command(OP_STOP_AND_COPY));
+  endtask
+
+  task automatic final_pass_check(int first_page, int last_page, int pages [$], int restarts [$]);
+    wait_markers(reference.markers_seen + 1, 40000);
+    quiesce();
+    reference.check_image(first_page, last_page);
+    foreach (reference.restarts[page])
+      $display("final revision: page %0d restarted %0d times", page, reference.restarts[page]);
+    foreach (pages[i]) begin
+      int seen;
+      seen = reference.restarts.exists(pages[i]) ? reference.restarts[pages[i]] : 0;
+      if (seen != restarts[i])
+        fail($sformatf("page %0d restarted %0d times in the final pass, expected %0d", pages[i], seen, restarts[i]));
+    end
+  endtask
+
+  // The next request of a line after cycle `since`, and optionally its read
+  task automatic wait_request(bit [28:0] line, longint since, bit read, output line_record found);
+    longint start;
+    start = core_cycle;
+    found = null;
+    forever begin
+      foreach (tag_record[tag])
+        if (tag_record[tag].line == line && tag_record[tag].present_cycle > since)
+          found = tag_record[tag];
+      if (found != null && (!read || found.read_cycle >= 0))
+        return;
+      wait_cycles(1);
+      if (core_cycle - start > 20000) begin
+        fail($sformatf("line %h was not requested after cycle %0d", line, since));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Line 0 is back already when the write comes, so it is not held. Without the wait of C cycles
+  // after the write, the repeated line 0 would be read before the write commits.
+  task automatic final_copy_restart();
+    int page;
+    line_record record;
+    page = 120;
+    final_pass_setup(120, 121, '{120, 121});
+    wait_request({page[18:0], 10'd400}, -1, 1'b0, record);
+    device_at[core_cycle + 1] = {page[18:0], 10'd0};
+    final_pass_check(120, 121, '{120, 121}, '{1, 0});
+  endtask
+
+  // A write to line 0 while it is in flight holds, and the restart waits for the hold to fall
+  task automatic final_held_restart();
+    int page;
+    line_record record;
+    page = 120;
+    final_pass_setup(120, 121, '{120, 121});
+    wait_request({page[18:0], 10'd0}, -1, 1'b0, record);
+    device_at[core_cycle + 1] = {page[18:0], 10'd0};
+    final_pass_check(120, 121, '{120, 121}, '{1, 0});
+  endtask
+
+  // Writes to line 0 of the next page around the last read data of the current one, which is
+  // when the next page leaves the claim queue. The first two meet it in the queue, the third
+  // meets its line 0 just allocated.
+  task automatic final_queued_page();
+    int offsets [3] = '{0, 1, 2};
+    line_record record;
+    final_pass_setup(120, 123, '{120, 121, 122, 123});
+    for (int i = 0; i < 3; i++) begin
+      int page;
+      int next;
+      page = 120 + i;
+      next = page + 1;
+      wait_request({page[18:0], 10'd1023}, core_cycle, 1'b1, record);
+      device_at[record.read_cycle + READ_EXACT + offsets[i]] = {next[18:0], 10'd0};
+    end
+    final_pass_check(120, 123, '{120, 121, 122, 123}, '{0, 0, 0, 1});
+  endtask
+
+  // Writes after the last allocation of a page, while its last lines are in flight: one to a line
+  // in flight, one just before the last read data and one just after it, which is too late.
+  task automatic final_tail_restart();
+    int page;
+    line_record record;
+    page = 120;
+    final_pass_setup(120, 121, '{120, 121});
+    wait_request({page[18:0], 10'd1023}, -1, 1'b0, record);
+    device_at[core_cycle + 2] = {page[18:0], 10'd1020};
+    wait_request({page[18:0], 10'd1023}, core_cycle, 1'b1, record);
+    device_at[record.read_cycle + READ_EXACT - 1] = {page[18:0], 10'd10};
+    wait_request({page[18:0], 10'd1023}, core_cycle, 1'b1, record);
+    device_at[record.read_cycle + READ_EXACT + 3] = {page[18:0], 10'd7};
+    final_pass_check(120, 121, '{120, 121}, '{2, 0});
+  endtask
+
+  // Writes at random points of the final pass, some of them to lines in flight, with agents that
+  // answer late and out of order and a recall port that stalls. Every write comes before the
+  // last page can have finished, and the pages around the region take writes that are not logged.
+  task automatic final_random_writes();
+    longint start;
+    final_pass_setup(120, 123, '{120, 121, 122, 123});
+    random_agents();
+    recall_latency_min = 4;
+    recall_latency_max = 40;
+    read_latency_min = 4;
+    read_latency_max = 40;
+    write_back_per_thousand = 5;
+    commit_late = 1'b0;
+    start = core_cycle;
+    for (int i = 0; i < 8; i++) begin
+      int page;
+      page = rng.range(119, 124);
+      device_at[start + 1 + rng.range(0, 4000)] = {page[18:0], 10'(rng.range(0, 1023))};
+    end
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(rng.range(50, 900));
+      foreach (tag_record[tag]) begin
+        device_at[core_cycle + rng.range(1, 3)] = tag_record[tag].line;
+        break;
+      end
+    end
+    final_pass_check(120, 123, '{}, '{});
+  endtask
+
+  task automatic run_final_revision();
+    string name;
+    if (!$value$plusargs("final=%s", name))
+      return;
+    case (name)
+      "copy": final_copy_restart();
+      "held": final_held_restart();
+      "queue": final_queued_page();
+      "tail": final_tail_restart();
+      "random": final_random_writes();
+      default: fail($sformatf("unknown final revision run %s", name));
+    endcase
+  endtask
+
   function automatic void read_timing();
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 1.111;
@@ -2046,6 +2203,7 @@
       run_probes(probe_group);
     if ($value$plusargs("rate=%s", rate_group))
       run_rates(rate_group);
+    run_final_revision();
     finish_run();
   end
 
