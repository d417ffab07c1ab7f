`timescale 1ns/1ps

// Reference model of the checkpoint engine: memory image, copy prediction and stream checks
package dte_ref_pkg;

  localparam int LINES_PER_PAGE = 1024;
  localparam int PAGE_LIMIT = 393216;
  localparam longint LINE_LIMIT = 64'd3 << 27;
  localparam int BANKS = 12;

  localparam bit [3:0] OP_REGION = 4'h1;
  localparam bit [3:0] OP_ARM = 4'h2;
  localparam bit [3:0] OP_EPOCH_CLOSE = 4'h3;
  localparam bit [3:0] OP_STOP_AND_COPY = 4'h4;

  // Latest observation-to-count delays assumed for marker counters (core cycles)
  localparam int DEVICE_COUNT_LATENCY = 6;
  localparam int HOST_COUNT_LATENCY = 24;

  // A page copied again must have a write this close to the previous pass start (core cycles)
  localparam int DEVICE_BOUND = 6;
  localparam int HOST_BOUND = 11;

  // A claim clears its bit in W, and line 0 of the page is requested in W + 29 at the earliest.
  // Writes observed from W - 1 on set the bit again, so a write observed 30 cycles or less before
  // a scan-pass copy starts must be copied by a later pass.
  localparam int CLAIM_LEAD = 30;

  // Failure reporting
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;
  longint now_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH FAIL: cycle %0d: %s", now_cycle, message);
  endfunction

  // Address map
  function automatic int page_of(bit [28:0] line);
    return int'(line[28:10]);
  endfunction

  function automatic int word_of_page(int page);
    return page >> 7;
  endfunction

  function automatic int bank_of_page(int page);
    int word;
    word = page >> 7;
    return (word % 12 + word / 12) % 12;
  endfunction

  function automatic int page_of_bank(int bank, int address, int bit_index);
    int word;
    word = 12 * address + ((bank - address) % 12 + 12) % 12;
    return word * 128 + bit_index;
  endfunction

  function automatic bit in_range(bit [28:0] line);
    return longint'(line) < LINE_LIMIT;
  endfunction

  // Line contents: a 64-bit stamp spread over the eight 64-bit words of a line
  function automatic bit [511:0] expand(bit [63:0] stamp);
    bit [511:0] data;
    for (int i = 0; i < 8; i++)
      data[i*64 +: 64] = stamp ^ (64'h9E37_79B9_7F4A_7C15 * 64'(i + 1));
    return data;
  endfunction

  function automatic bit [63:0] initial_stamp(bit [28:0] line);
    return {35'h5_A5A5_A5A5, line};
  endfunction

  // Simple generator so that runs repeat exactly in every simulator
  class dte_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int per_thousand);
      return range(0, 999) < per_thousand;
    endfunction
  endclass

  // Device memory as the channel controller commits it
  class dte_memory;
    bit [63:0] stamp [bit [28:0]];
    bit [34:0] sequence_number = 1;

    function bit [63:0] read(bit [28:0] line);
      if (stamp.exists(line))
        return stamp[line];
      return initial_stamp(line);
    endfunction

    function void write(bit [28:0] line);
      stamp[line] = {sequence_number, line};
      sequence_number++;
    endfunction
  endclass

  // One line between its recall request and its stream beat
  class line_record;
    bit [28:0] line;
    int tag;
    longint present_cycle = -1;
    longint request_cycle = -1;
    longint response_cycle = -1;
    longint read_cycle = -1;
    longint data_cycle = -1;
    bit [511:0] data;
    bit error;
    bit [63:0] stamp;
    bit write_back;
    bit force_write_back;
    longint write_back_cycle = -1;
    bit stale;

    function new(bit [28:0] line_address, int entry, longint cycle);
      line = line_address;
      tag = entry;
      present_cycle = cycle;
    endfunction
  endclass

  // Sticky marker flags and counters. An event has an earliest cycle at which the engine can
  // count it and a latest cycle by which it must have been counted.
  class marker_event_log;
    string name;
    bit spontaneous = 1'b0;
    longint early [$];
    longint late [$];
    bit maybe_reported [$];

    function new(string flag_name);
      name = flag_name;
    endfunction

    function void add(longint early_cycle, longint late_cycle);
      early.push_back(early_cycle);
      late.push_back(late_cycle);
      maybe_reported.push_back(1'b0);
    endfunction

    function void clear();
      early.delete();
      late.delete();
      maybe_reported.delete();
    endfunction

    function void remove(int index);
      early.delete(index);
      late.delete(index);
      maybe_reported.delete(index);
    endfunction

    // Flag checked at a marker of a pass started at start_cycle and streamed at marker_cycle
    function void check_flag(bit flag, longint start_cycle, longint marker_cycle, int pass_number);
      if (flag) begin
        bit found = spontaneous;
        foreach (early[i])
          if (early[i] < marker_cycle)
            found = 1'b1;
        if (!found)
          fail($sformatf("marker of pass %0d sets the %s flag with no such event", pass_number, name));
        for (int i = early.size() - 1; i >= 0; i--) begin
          if (maybe_reported[i] || late[i] < start_cycle)
            remove(i);
          else if (early[i] < marker_cycle)
            maybe_reported[i] = 1'b1;
        end
      end else begin
        for (int i = early.size() - 1; i >= 0; i--) begin
          if (maybe_reported[i])
            remove(i);
          else if (late[i] < start_cycle) begin
            fail($sformatf("marker of pass %0d misses the %s flag for an event at cycle %0d",
                           pass_number, name, early[i]));
            remove(i);
          end
        end
      end
    endfunction

    // Counter checked at a marker, which must take exactly the oldest events
    function void check_count(longint count, longint start_cycle, longint marker_cycle, int pass_number);
      if (count > early.size()) begin
        fail($sformatf("marker of pass %0d counts %0d %s events, only %0d were made",
                       pass_number, count, name, early.size()));
        count = early.size();
      end
      for (int i = 0; i < count; i++)
        if (early[i] >= marker_cycle)
          fail($sformatf("marker of pass %0d counts a %s event of cycle %0d", pass_number, name, early[i]));
      for (int i = int'(count); i < early.size(); i++)
        if (late[i] < start_cycle)
          fail($sformatf("marker of pass %0d misses a %s event of cycle %0d (counted %0d)",
                         pass_number, name, early[i], count));
      for (int i = 0; i < count; i++)
        remove(0);
    endfunction
  endclass

  // Ready pattern of one input: always high, random, or long stretches low and high
  class ready_pattern;
    int mode = 0;
    int per_thousand = 1000;
    int low_min = 1;
    int low_max = 1;
    int high_min = 1;
    int high_max = 1;
    int remaining = 0;
    bit level = 1'b1;

    function void always_high();
      mode = 0;
    endfunction

    function void random_level(int high_per_thousand);
      mode = 1;
      per_thousand = high_per_thousand;
    endfunction

    function void stretches(int low_shortest, int low_longest, int high_shortest, int high_longest);
      mode = 2;
      low_min = low_shortest;
      low_max = low_longest;
      high_min = high_shortest;
      high_max = high_longest;
      remaining = 0;
    endfunction

    function bit step(dte_random rng);
      case (mode)
        0: return 1'b1;
        1: return rng.chance(per_thousand);
        default: begin
          if (remaining == 0) begin
            level = !level;
            remaining = level ? rng.range(high_min, high_max) : rng.range(low_min, low_max);
          end
          remaining--;
          return level;
        end
      endcase
    endfunction
  endclass

  // Write traffic of one port: a page pool visited at random or in shuffled rotation
  class traffic_source;
    int rate = 0;
    int pool [$];
    bit rotate = 1'b0;
    bit shuffle = 1'b1;
    int order [$];
    int position = 0;
    int line_low = 0;
    int line_high = LINES_PER_PAGE - 1;
    bit [28:0] directed [$];

    function void set_pool(int pages [$], bit rotation);
      pool = pages;
      rotate = rotation;
      order.delete();
      position = 0;
    endfunction

    function int pick_page(dte_random rng);
      if (pool.size() == 0)
        return 0;
      if (!rotate)
        return pool[rng.range(0, pool.size() - 1)];
      if (position >= order.size()) begin
        order.delete();
        foreach (pool[i])
          order.push_back(i);
        for (int i = order.size() - 1; i > 0 && shuffle; i--) begin
          int j;
          int swap;
          j = rng.range(0, i);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        position = 0;
      end
      position++;
      return pool[order[position - 1]];
    endfunction

    function bit [28:0] line_in(int page, dte_random rng);
      int index;
      index = rng.range(line_low, line_high);
      return {page[18:0], index[9:0]};
    endfunction
  endclass

  // A pass as the command port started it
  class pass_info;
    int number;
    bit final_pass;
    longint accept_cycle;
    longint previous_accept;
    longint must_copy [int];
    longint first_line_cycle = -1;
    longint last_line_cycle = -1;
    int lines = 0;
    int pages = 0;
    bit read_error = 1'b0;

    function new(int pass_number, bit is_final, longint cycle, longint previous_cycle);
      number = pass_number;
      final_pass = is_final;
      accept_cycle = cycle;
      previous_accept = previous_cycle;
    endfunction
  endclass

  // Engine state as seen from the ports, copy prediction and stream checks
  class dte_reference;
    dte_memory memory;

    // configuration and command state
    int region_first = 0;
    int region_last = PAGE_LIMIT - 1;
    int armed_first = 0;
    int armed_last = -1;
    bit armed = 1'b0;
    bit final_pending = 1'b0;
    longint arm_cycle = -1;
    longint last_pass_accept = -1;
    int next_pass_number = 0;
    bit host_bound_relaxed = 1'b0;
    longint final_marker_cycle = -1;

    // passes started or queued, oldest first, with the streaming pass in front
    pass_info passes [$];
    pass_info completed [$];

    // stream position
    int stream_page = -1;
    int stream_line = 0;
    int pass0_next_page = 0;
    int copied_in_pass [int];

    // writes and copies per page (core cycles)
    longint last_device_write [int];
    longint last_host_write [int];
    longint settled_write [int];
    longint last_copy [int];
    longint covered_until [int];
    bit exempt_page [int];
    bit exempt_line [bit [28:0]];

    // destination image built from the stream
    bit [63:0] destination [bit [28:0]];
    bit destination_error [bit [28:0]];

    // marker events
    marker_event_log command_errors;
    marker_event_log host_lost;
    marker_event_log out_of_range;

    // records in allocation order
    line_record allocation [$];

    int markers_seen = 0;
    longint lines_seen = 0;
    int final_checks = 0;

    function new(dte_memory shared_memory);
      memory = shared_memory;
      command_errors = new("command-error");
      host_lost = new("host-lost");
      out_of_range = new("out-of-range");
    endfunction

    function bit in_region(int page);
      return armed && page >= armed_first && page <= armed_last;
    endfunction

    // Core reset: the engine disarms and forgets its passes
    function void core_reset();
      armed = 1'b0;
      final_pending = 1'b0;
      region_first = 0;
      region_last = PAGE_LIMIT - 1;
      passes.delete();
      stream_page = -1;
      stream_line = 0;
      copied_in_pass.delete();
      settled_write.delete();
      last_device_write.delete();
      last_host_write.delete();
      command_errors.clear();
      host_lost.clear();
      out_of_range.clear();
      foreach (allocation[i])
        allocation[i].stale = 1'b1;
      allocation.delete();
    endfunction

    // Command accepted at the port in cycle `cycle`
    function void command(longint cycle, bit [63:0] data);
      bit [3:0] opcode;
      opcode = data[63:60];
      if (armed && !final_pending && (opcode == OP_REGION || opcode == OP_ARM ||
          !(opcode inside {OP_REGION, OP_ARM, OP_EPOCH_CLOSE, OP_STOP_AND_COPY}))) begin
        command_errors.add(cycle, cycle + 2);
        return;
      end
      if (armed && final_pending && opcode != OP_EPOCH_CLOSE && opcode != OP_STOP_AND_COPY) begin
        fail("bench issued a command whose outcome the specification leaves open (during the final pass)");
        return;
      end
      case (opcode)
        OP_REGION: begin
          if (!armed) begin
            region_first = int'(data[18:0]);
            region_last = int'(data[50:32]);
            if (region_last > PAGE_LIMIT - 1)
              region_last = PAGE_LIMIT - 1;
          end
        end
        OP_ARM: begin
          if (!armed)
            start_arm(cycle);
        end
        OP_EPOCH_CLOSE, OP_STOP_AND_COPY: begin
          if (armed && !final_pending)
            start_scan(cycle, opcode == OP_STOP_AND_COPY);
        end
        default: ;
      endcase
    endfunction

    function void start_arm(longint cycle);
      pass_info pass;
      armed = 1'b1;
      final_pending = 1'b0;
      arm_cycle = cycle;
      armed_first = region_first;
      armed_last = region_last;
      next_pass_number = 1;
      pass0_next_page = armed_first;
      settled_write.delete();
      last_device_write.delete();
      last_host_write.delete();
      last_copy.delete();
      covered_until.delete();
      command_errors.clear();
      host_lost.clear();
      out_of_range.clear();
      last_pass_accept = cycle;
      pass = new(0, 1'b0, cycle, cycle);
      passes.push_back(pass);
    endfunction

    // The visibility set is taken at acceptance, which is never after the pass start
    function void start_scan(longint cycle, bit final_pass);
      pass_info pass;
      pass = new(next_pass_number & 16'hFFFF, final_pass, cycle, last_pass_accept);
      next_pass_number++;
      last_pass_accept = cycle;
      foreach (settled_write[page]) begin
        if (settled_write[page] <= arm_cycle + 1)
          continue;
        if (exempt_page.exists(page))
          continue;
        if (covered_until.exists(page) && covered_until[page] > settled_write[page])
          continue;
        pass.must_copy[page] = settled_write[page];
      end
      passes.push_back(pass);
      if (final_pass)
        final_pending = 1'b1;
    endfunction

    // Writes, in core cycles of observation
    function void write_observed(longint cycle, bit [28:0] line, bit host);
      int page;
      page = page_of(line);
      // ARM takes effect in the cycle after its transfer, and device writes count from the one after
      if (!in_range(line)) begin
        if (armed && arm_cycle >= 0 && (host || cycle > arm_cycle + 1))
          out_of_range.add(cycle, cycle + (host ? HOST_COUNT_LATENCY : DEVICE_COUNT_LATENCY));
        return;
      end
      if (!in_region(page))
        return;
      if (host)
        last_host_write[page] = cycle;
      else
        last_device_write[page] = cycle;
    endfunction

    function void write_settled(longint cycle, bit [28:0] line, bit host);
      int page;
      page = page_of(line);
      if (!in_range(line) || !in_region(page))
        return;
      if (host && host_bound_relaxed)
        return;
      if (!settled_write.exists(page) || settled_write[page] < cycle)
        settled_write[page] = cycle;
    endfunction

    function void mark_exempt(bit [28:0] line);
      exempt_page[page_of(line)] = 1'b1;
      exempt_line[line] = 1'b1;
    endfunction

    function void cxl_reset(longint early_cycle, longint late_cycle);
      if (armed)
        host_lost.add(early_cycle, late_cycle);
    endfunction

    // Allocation order as the recall port shows it
    function void allocated(line_record record);
      allocation.push_back(record);
    endfunction

    // One beat of the copy stream
    function void beat(longint cycle, bit [575:0] data);
      bit [63:0] header;
      header = data[575:512];
      if (passes.size() == 0) begin
        fail($sformatf("copy stream beat with no pass running (header %016h)", header));
        return;
      end
      if (header[63])
        marker_beat(cycle, header, data[511:0]);
      else
        line_beat(cycle, header, data[511:0]);
    endfunction

    function void line_beat(longint cycle, bit [63:0] header, bit [511:0] data);
      pass_info pass;
      bit [28:0] line;
      int page;
      int line_index;
      line_record record;
      pass = passes[0];
      line = header[28:0];
      page = page_of(line);
      line_index = int'(line[9:0]);
      lines_seen++;

      // header fields
      if (header[31:29] != 0 || header[61:49] != 0)
        fail($sformatf("line header %016h has reserved bits set", header));
      if (header[47:32] != pass.number[15:0])
        fail($sformatf("line %h carries pass %0d, expected %0d", line, header[47:32], pass.number));
      if (header[48] != pass.final_pass)
        fail($sformatf("line %h final bit %0b, expected %0b", line, header[48], pass.final_pass));
      if (!in_region(page))
        fail($sformatf("line %h of page %0d lies outside the region %0d..%0d", line, page, armed_first, armed_last));

      // the read that the recall port announced next
      record = null;
      if (allocation.size() == 0)
        fail($sformatf("line %h streamed with no recall request", line));
      else
        record = allocation.pop_front();

      // whole pages in line order
      if (stream_page >= 0) begin
        if (page != stream_page || line_index != stream_line)
          fail($sformatf("expected line %0d of page %0d, got line %0d of page %0d",
                         stream_line, stream_page, line_index, page));
      end else begin
        if (line_index != 0)
          fail($sformatf("page %0d starts at line %0d", page, line_index));
        if (record != null)
          page_start(cycle, pass, page, record.present_cycle);
        else
          page_start(cycle, pass, page, cycle);
      end
      stream_page = page;
      stream_line = line_index + 1;
      if (stream_line == LINES_PER_PAGE) begin
        stream_page = -1;
        stream_line = 0;
      end

      // data against that read
      if (record != null) begin
        if (record.line != line)
          fail($sformatf("stream order: line %h streamed where line %h was recalled next", line, record.line));
        else if (record.data_cycle < 0 || record.data_cycle >= cycle)
          fail($sformatf("line %h streamed before its read data was accepted", line));
        else begin
          if (data !== record.data)
            fail($sformatf("line %h data differs from the data read for it", line));
          if (header[62] != record.error)
            fail($sformatf("line %h read-error bit %0b, the read returned %0b", line, header[62], record.error));
          if (record.error) begin
            destination_error[line] = 1'b1;
          end else begin
            destination_error.delete(line);
            if (record.stamp == initial_stamp(line))
              destination.delete(line);
            else
              destination[line] = record.stamp;
          end
        end
      end

      pass.lines++;
      pass.read_error |= header[62];
      if (pass.first_line_cycle < 0)
        pass.first_line_cycle = cycle;
      pass.last_line_cycle = cycle;
    endfunction

    // A copy begins with the recall request of line 0
    function void page_start(longint cycle, pass_info pass, int page, longint copy_cycle);
      if (copied_in_pass.exists(page))
        fail($sformatf("page %0d copied twice in pass %0d", page, pass.number));
      copied_in_pass[page] = 1;
      pass.pages++;
      if (pass.number == 0 && !pass.final_pass) begin
        if (page != pass0_next_page)
          fail($sformatf("pass 0 copies page %0d, expected page %0d", page, pass0_next_page));
        pass0_next_page = page + 1;
      end else begin
        bit written;
        written = 1'b0;
        if (pass.previous_accept == arm_cycle) begin
          written = (last_device_write.exists(page) && last_device_write[page] >= arm_cycle) ||
                    (last_host_write.exists(page) && last_host_write[page] >= arm_cycle);
        end else begin
          written = (last_device_write.exists(page) && last_device_write[page] >= pass.previous_accept - DEVICE_BOUND) ||
                    (last_host_write.exists(page) && last_host_write[page] >= pass.previous_accept - HOST_BOUND);
        end
        if (!written)
          fail($sformatf("pass %0d copies page %0d with no write since the previous pass started (cycle %0d)",
                         pass.number, page, pass.previous_accept));
      end
      // A write before a pass 0 copy may have fallen in the ARM clear, so pass 0 covers all of them
      last_copy[page] = copy_cycle;
      covered_until[page] = (pass.number == 0 && !pass.final_pass) ? copy_cycle : copy_cycle - CLAIM_LEAD;
      foreach (passes[i])
        if (passes[i].must_copy.exists(page) && passes[i].must_copy[page] < covered_until[page])
          passes[i].must_copy.delete(page);
    endfunction

    function void marker_beat(longint cycle, bit [63:0] header, bit [511:0] data);
      pass_info pass;
      pass = passes.pop_front();
      markers_seen++;
      if (stream_page >= 0) begin
        fail($sformatf("marker of pass %0d arrives inside page %0d at line %0d", pass.number, stream_page, stream_line));
        stream_page = -1;
        stream_line = 0;
      end

      if (header[47:32] != pass.number[15:0])
        fail($sformatf("marker carries pass %0d, expected %0d", header[47:32], pass.number));
      if (header[48] != pass.final_pass)
        fail($sformatf("marker of pass %0d final bit %0b", pass.number, header[48]));
      if (header[31:0] != 0 || header[61:52] != 0 || header[62] != 0)
        fail($sformatf("marker header %016h has reserved bits set", header));
      if (header[51] != pass.read_error)
        fail($sformatf("marker of pass %0d read-error flag %0b, lines show %0b", pass.number, header[51], pass.read_error));
      if (data[31:0] != pass.lines)
        fail($sformatf("marker of pass %0d counts %0d lines, %0d streamed", pass.number, data[31:0], pass.lines));
      if (data[63:32] != pass.pages)
        fail($sformatf("marker of pass %0d counts %0d pages, %0d streamed", pass.number, data[63:32], pass.pages));
      if (data[511:96] != 0)
        fail($sformatf("marker of pass %0d has reserved data bits set", pass.number));

      command_errors.check_flag(header[50], pass.accept_cycle, cycle, pass.number);
      host_lost.check_flag(header[49], pass.accept_cycle, cycle, pass.number);
      out_of_range.check_count(data[95:64], pass.accept_cycle, cycle, pass.number);

      // pass 0 copies the whole region
      if (pass.number == 0 && !pass.final_pass) begin
        int expected;
        expected = armed_last >= armed_first ? armed_last - armed_first + 1 : 0;
        if (pass.pages != expected)
          fail($sformatf("pass 0 copied %0d pages, the region holds %0d", pass.pages, expected));
      end

      // every settled write of the pass start has its page copied
      foreach (pass.must_copy[page])
        fail($sformatf("pass %0d ends without page %0d, written at cycle %0d", pass.number, page, pass.must_copy[page]));

      copied_in_pass.delete();
      completed.push_back(pass);
      if (pass.final_pass) begin
        final_marker_cycle = cycle;
        armed = 1'b0;
        final_pending = 1'b0;
      end
    endfunction

    // After a final pass with no writes during it the destination equals memory
    function void check_image(int first_page, int last_page);
      int mismatches = 0;
      int skipped = 0;
      final_checks++;
      for (int page = first_page; page <= last_page; page++) begin
        for (int index = 0; index < LINES_PER_PAGE; index++) begin
          bit [28:0] line;
          bit [63:0] copied;
          line = {page[18:0], index[9:0]};
          if (exempt_line.exists(line) || destination_error.exists(line)) begin
            skipped++;
            continue;
          end
          copied = destination.exists(line) ? destination[line] : initial_stamp(line);
          if (copied != memory.read(line)) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("destination line %h holds stamp %h, memory holds %h", line, copied, memory.read(line)));
          end
        end
      end
      if (mismatches > 8)
        fail($sformatf("destination differs from memory in %0d lines", mismatches));
      $display("image check: pages %0d..%0d, %0d lines differ, %0d lines skipped", first_page, last_page, mismatches, skipped);
    endfunction
  endclass

endpackage
