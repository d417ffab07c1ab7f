`timescale 1ns/1ps

// Self-checking top-level testbench of dte_top
module dte_tb;
  import dte_ref_pkg::*;

  localparam int C = 24;
  localparam int RECALL_EXACT = 16;
  localparam int READ_EXACT = 16;
  localparam int EMPTY_PASS_CYCLES = 2 * 256 + 128;

  // Clocks and resets
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real cxl_period_ns;
  real cxl_offset_ns;
  logic core_clk = 1'b0;
  logic cxl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cxl_rst_n = 1'b0;

  // Ports
  logic dev_wr_valid = 1'b0;
  logic [28:0] dev_wr_addr = '0;
  wire dev_wr_hold;
  logic host_wr_valid = 1'b0;
  logic [28:0] host_wr_addr = '0;
  wire bi_req_valid;
  logic bi_req_ready = 1'b0;
  wire [28:0] bi_req_addr;
  wire [5:0] bi_req_tag;
  logic bi_rsp_valid = 1'b0;
  wire bi_rsp_ready;
  logic [5:0] bi_rsp_tag = '0;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  wire [34:0] m_axi_araddr;
  wire [5:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [5:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  wire cs_valid;
  logic cs_ready = 1'b0;
  wire [575:0] cs_data;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dte_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cxl_clk(cxl_clk),
    .cxl_rst_n(cxl_rst_n),
    .dev_wr_valid(dev_wr_valid),
    .dev_wr_addr(dev_wr_addr),
    .dev_wr_hold(dev_wr_hold),
    .host_wr_valid(host_wr_valid),
    .host_wr_addr(host_wr_addr),
    .bi_req_valid(bi_req_valid),
    .bi_req_ready(bi_req_ready),
    .bi_req_addr(bi_req_addr),
    .bi_req_tag(bi_req_tag),
    .bi_rsp_valid(bi_rsp_valid),
    .bi_rsp_ready(bi_rsp_ready),
    .bi_rsp_tag(bi_rsp_tag),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready),
    .cs_data(cs_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  string probe_group;
  string rate_group;
  int seed;
  int in_flight_for_rate;
  longint max_cycles;
  dte_random rng;
  dte_memory memory;
  dte_reference reference;

  longint core_cycle = 0;
  realtime last_core_edge = 0;
  bit run_done = 1'b0;

  // reset schedule, in core cycles (pin low in [start, end))
  longint core_reset_start = 0;
  longint core_reset_end = 12;
  longint cxl_reset_start = 0;
  longint cxl_reset_end = 12;
  longint core_low_since = 0;
  longint core_high_since = -1;
  bit reset_seen = 1'b0;
  longint disarm_cycle = 0;

  // write traffic
  traffic_source device = new();
  traffic_source host = new();
  bit [28:0] device_at [longint];
  realtime host_due_ns [$];
  bit [28:0] host_due_line [$];
  bit [28:0] host_write_back [$];
  line_record host_write_back_record [$];
  bit device_avoid_in_flight = 1'b0;
  int host_reset_page = -1;
  int hold_run = 0;
  bit [63:0] hold_history = '0;
  longint hold_rise [2] = '{-1000, -1000};
  longint hold_fall [2] = '{-1000, -1000};
  longint request_ready_low = 0;
  bit [28:0] recent_device_line [4];
  longint recent_device_cycle [4] = '{-100, -100, -100, -100};

  // device commit queue of the channel controller
  bit commit_late = 1'b0;
  bit [28:0] commit_line [$];
  longint commit_observed [$];
  longint commit_due [$];
  bit commit_held [$];
  bit hold_was_high = 1'b0;

  // writes waiting to count for the visibility rule
  bit [28:0] settle_device_line [$];
  longint settle_device_cycle [$];
  bit [28:0] settle_host_line [$];
  realtime settle_host_time [$];
  longint settle_host_cycle [$];

  // agents
  ready_pattern request_ready = new();
  ready_pattern read_ready = new();
  ready_pattern stream_ready = new();
  bit agents_exact = 1'b0;
  int recall_latency_min = 4;
  int recall_latency_max = 40;
  int read_latency_min = 4;
  int read_latency_max = 40;
  int write_back_per_thousand = 0;
  int read_error_per_thousand = 0;
  bit read_error_line [bit [28:0]];
  int hazard_per_thousand = 0;

  line_record tag_record [int];
  int in_flight_line [bit [28:0]];
  int in_flight_page [int];
  line_record response_queue [$];
  longint response_due [$];
  line_record read_queue [$];
  longint read_due [$];
  line_record response_current;
  line_record read_current;
  bit response_presenting = 1'b0;
  bit read_presenting = 1'b0;
  longint requests_since_arm = 0;

  // hazards opened by device writes to lines in flight
  line_record hazard_record [$];
  longint hazard_cycle [$];

  // previous-cycle outputs for the stability checks
  bit previous_valid_cs = 1'b0;
  bit [575:0] previous_cs_data;
  bit previous_valid_request = 1'b0;
  bit [34:0] previous_request;
  bit previous_valid_read = 1'b0;
  bit [53:0] previous_read;
  bit request_new = 1'b1;

  // command port
  bit [63:0] command_queue [$];
  longint command_queue_cycle [$];
  bit command_presenting = 1'b0;
  longint last_command_accept = -1;

  // figures
  bit measure_log = 1'b0;
  longint device_offered = 0;
  longint device_logged = 0;
  longint host_offered = 0;
  longint host_logged = 0;
  int hazard_writes = 0;

  // Helpers
  function automatic bit [63:0] region_command(int first_page, int last_page);
    bit [63:0] data;
    data = '0;
    data[63:60] = OP_REGION;
    data[18:0] = first_page[18:0];
    data[50:32] = last_page[18:0];
    return data;
  endfunction

  function automatic bit [63:0] opcode_command(bit [3:0] opcode);
    bit [63:0] data;
    data = '0;
    data[63:60] = opcode;
    return data;
  endfunction

  // Registers take their reset values at the third rising edge after the pin falls and keep
  // them up to the third after it rises.
  function automatic bit core_in_reset_window(longint n);
    if (!core_rst_n)
      return n >= core_low_since + 3;
    return reset_seen && core_high_since >= 0 && n <= core_high_since + 2;
  endfunction

  function automatic bit core_operational(longint n);
    return reset_seen && core_rst_n && core_high_since >= 0 && n >= core_high_since + 4;
  endfunction

  // Core side, once a cycle at the falling edge: outputs of this cycle are stable and the
  // inputs set here are sampled at the next rising edge.
  always @(negedge core_clk) begin
    if (!run_done)
      core_step();
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    last_core_edge = $realtime;
  end

  task automatic core_step();
    longint n;
    bit operational;
    bit in_reset;
    bit hold_now;
    realtime edge_end;
    n = core_cycle;
    dte_ref_pkg::now_cycle = n;
    edge_end = last_core_edge + core_period_ns;

    // reset pin
    if (n >= core_reset_start && n < core_reset_end) begin
      if (core_rst_n) begin
        core_low_since = n;
        if (reference != null && n > 20) begin
          reference.core_reset();
          flush_agents_on_reset();
        end
      end
      core_rst_n = 1'b0;
    end else begin
      if (!core_rst_n) begin
        core_high_since = n;
        if (n - core_low_since >= 4)
          reset_seen = 1'b1;
        disarm_cycle = n;
      end
      core_rst_n = 1'b1;
    end
    in_reset = core_in_reset_window(n);
    operational = core_operational(n);

    check_unknown(n, in_reset || operational);
    if (in_reset)
      check_reset_outputs(n);
    hold_now = operational ? (dev_wr_hold !== 1'b0) : 1'b0;
    if (hold_now && !hold_history[0]) begin
      hold_rise[1] = hold_rise[0];
      hold_fall[1] = hold_fall[0];
      hold_rise[0] = n;
      hold_fall[0] = longint'(1) << 60;
    end else if (!hold_now && hold_history[0]) begin
      hold_fall[0] = n;
    end
    hold_history = {hold_history[62:0], hold_now};
    if (hold_now)
      hold_run++;
    else
      hold_run = 0;
    if (operational)
      check_port_rules(n, hold_now);

    settle_writes(n, edge_end);
    command_port(n, operational);
    device_port(n, operational, hold_now);
    recall_agent(n, operational, hold_now);
    read_agent(n, operational);
    commit_device_writes(n, hold_now);
    stream_sink(n, operational);
    check_hazards(n, hold_now);
    if (n >= max_cycles) begin
      fail($sformatf("watchdog: run %s exceeds %0d cycles", test_name, max_cycles));
      finish_run();
    end
  endtask

  task automatic check_unknown(longint n, bit judge);
    if (!judge)
      return;
    if ($isunknown({dev_wr_hold, bi_req_valid, bi_rsp_ready, m_axi_arvalid, m_axi_rready, cs_valid, cmd_ready}))
      fail("a control output is unknown after reset");
    if (bi_req_valid === 1'b1 && $isunknown({bi_req_addr, bi_req_tag}))
      fail("bi_req fields unknown while valid");
    if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
      fail("AR fields unknown while valid");
    if (cs_valid === 1'b1 && $isunknown(cs_data))
      fail("cs_data unknown while valid");
  endtask

  task automatic check_reset_outputs(longint n);
    if (cmd_ready !== 1'b0 || bi_rsp_ready !== 1'b0 || m_axi_rready !== 1'b0)
      fail($sformatf("a ready output is high during core reset (cmd %b, bi_rsp %b, r %b)",
                     cmd_ready, bi_rsp_ready, m_axi_rready));
    if (cs_valid !== 1'b0 || bi_req_valid !== 1'b0 || m_axi_arvalid !== 1'b0 || dev_wr_hold !== 1'b0)
      fail($sformatf("an output is high during core reset (cs %b, bi_req %b, ar %b, hold %b)",
                     cs_valid, bi_req_valid, m_axi_arvalid, dev_wr_hold));
    previous_valid_cs = 1'b0;
    previous_valid_request = 1'b0;
    previous_valid_read = 1'b0;
  endtask

  task automatic check_port_rules(longint n, bit hold_now);
    if (bi_rsp_ready !== 1'b1)
      fail("bi_rsp_ready low outside core reset");
    if (m_axi_rready !== 1'b1)
      fail("m_axi_rready low outside core reset");
    if (m_axi_arlen !== 8'd0 || m_axi_arsize !== 3'd6 || m_axi_arburst !== 2'b01)
      fail($sformatf("AR burst fields %h %h %h", m_axi_arlen, m_axi_arsize, m_axi_arburst));

    // valid held with stable data until the transfer
    if (previous_valid_cs && (cs_valid !== 1'b1 || cs_data !== previous_cs_data))
      fail("cs_valid or cs_data changed before cs_ready");
    if (previous_valid_request && (bi_req_valid !== 1'b1 || {bi_req_addr, bi_req_tag} !== previous_request))
      fail("bi_req changed before bi_req_ready");
    if (previous_valid_read && (m_axi_arvalid !== 1'b1 ||
        {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst} !== previous_read))
      fail("AR changed before m_axi_arready");

    // quiet while disarmed
    if (!reference.armed && reference.passes.size() == 0 && n > disarm_cycle + 64 && n > reference.final_marker_cycle + 64) begin
      if (hold_now)
        fail("dev_wr_hold high while disarmed");
      if (m_axi_arvalid === 1'b1)
        fail("AR issued while disarmed");
    end
  endtask

  // Device and host writes count for the visibility rule once they are old enough
  task automatic settle_writes(longint n, realtime edge_end);
    while (settle_device_cycle.size() > 0 && settle_device_cycle[0] <= n - 6) begin
      reference.write_settled(settle_device_cycle[0], settle_device_line[0], 1'b0);
      void'(settle_device_cycle.pop_front());
      void'(settle_device_line.pop_front());
    end
    while (settle_host_time.size() > 0 && settle_host_time[0] <= edge_end - 10.0 * core_period_ns + 0.0005) begin
      reference.write_settled(settle_host_cycle[0], settle_host_line[0], 1'b1);
      void'(settle_host_time.pop_front());
      void'(settle_host_cycle.pop_front());
      void'(settle_host_line.pop_front());
    end
  endtask

  task automatic command_port(longint n, bit operational);
    if (!command_presenting && command_queue.size() > 0 && command_queue_cycle[0] <= n) begin
      command_presenting = 1'b1;
      cmd_data = command_queue[0];
    end
    cmd_valid = command_presenting;
    if (command_presenting && cmd_ready === 1'b1) begin
      if (core_in_reset_window(n))
        fail("command accepted during core reset");
      // A scan command waits in the port until pass 0 has allocated every line. One more command
      // may be transferred in the cycle after it, because cmd_ready is registered.
      if (reference.passes.size() >= 2 && reference.passes[0].number == 0 && !reference.passes[0].final_pass &&
          n != reference.passes[1].accept_cycle + 1) begin
        longint pass0_lines;
        pass0_lines = longint'(reference.armed_last - reference.armed_first + 1) * LINES_PER_PAGE;
        if (pass0_lines > 0 && requests_since_arm < pass0_lines - 2)
          fail($sformatf("command accepted while a scan command waits behind pass 0 (%0d of %0d lines requested)",
                         requests_since_arm, pass0_lines));
      end
      if (command_queue[0][63:60] == OP_ARM && !reference.armed)
        requests_since_arm = 0;
      $display("cycle %0d: command %016h accepted", n, command_queue[0]);
      reference.command(n, command_queue[0]);
      last_command_accept = n;
      void'(command_queue.pop_front());
      void'(command_queue_cycle.pop_front());
      command_presenting = 1'b0;
    end
  endtask

  // Device write port with the observation stall: valid may be high in the first two cycles
  // in which dev_wr_hold is high and must be low from the third.
  task automatic device_port(longint n, bit operational, bit hold_now);
    bit want;
    bit [28:0] line;
    bit allowed;
    want = 1'b0;
    allowed = !(hold_now && hold_run >= 3);
    if (device_at.exists(n)) begin
      want = 1'b1;
      line = device_at[n];
      device_at.delete(n);
      if (!allowed) begin
        device.directed.push_front(line);
        want = 1'b0;
      end
    end else if (device.directed.size() > 0) begin
      if (allowed) begin
        want = 1'b1;
        line = device.directed.pop_front();
      end
    end else if (device.rate > 0 && device.pool.size() > 0 && rng.chance(device.rate)) begin
      if (measure_log)
        device_offered++;
      if (allowed) begin
        want = 1'b1;
        line = pick_device_line();
      end
    end
    dev_wr_valid = want;
    dev_wr_addr = want ? line : '0;
    if (!want)
      return;
    if (measure_log)
      device_logged++;

    // the controller's queue, the visibility rule and the hold rule all start here
    commit_line.push_back(line);
    commit_observed.push_back(n);
    commit_due.push_back(n + (commit_late ? C : rng.range(2, C)));
    commit_held.push_back(1'b0);
    recent_device_line[n % 4] = line;
    recent_device_cycle[n % 4] = n;
    if (operational) begin
      reference.write_observed(n, line, 1'b0);
      settle_device_line.push_back(line);
      settle_device_cycle.push_back(n);
      if (in_flight_line.exists(line)) begin
        foreach (tag_record[tag])
          if (tag_record[tag].line == line && !tag_record[tag].stale) begin
            hazard_record.push_back(tag_record[tag]);
            hazard_cycle.push_back(n);
          end
        hazard_writes++;
      end
    end
  endtask

  function automatic bit [28:0] pick_device_line();
    int page;
    page = device.pick_page(rng);
    if (device_avoid_in_flight)
      for (int attempt = 0; attempt < 8 && in_flight_page.exists(page); attempt++)
        page = device.pick_page(rng);
    return device.line_in(page, rng);
  endfunction

  // In-order commit: a write is held when dev_wr_hold is high two cycles after its observation.
  // A held write, and every write behind it, waits while the hold is high and then commits
  // within C cycles of the cycle in which the hold is first low again.
  task automatic commit_device_writes(longint n, bit hold_now);
    foreach (commit_observed[i])
      if (commit_observed[i] + 2 == n)
        commit_held[i] = hold_now;
    if (!hold_now && hold_was_high)
      foreach (commit_held[i])
        if (commit_held[i])
          commit_due[i] = n + (commit_late ? C : rng.range(0, C));
    hold_was_high = hold_now;
    while (commit_line.size() > 0) begin
      if (n < commit_observed[0] + 2)
        break;
      if (commit_held[0] && hold_now)
        break;
      if (n < commit_due[0])
        break;
      memory.write(commit_line[0]);
      void'(commit_line.pop_front());
      void'(commit_observed.pop_front());
      void'(commit_due.pop_front());
      void'(commit_held.pop_front());
    end
  endtask

  // Coherence agent: accepts recalls, optionally writes the line back through the host port,
  // then answers, in or out of order.
  task automatic recall_agent(longint n, bit operational, bit hold_now);
    bit ready;
    ready = request_ready.step(rng);
    bi_req_ready = ready;
    if (!ready)
      request_ready_low = n;

    if (operational && bi_req_valid === 1'b1) begin
      if (request_new) begin
        line_record record;
        int tag;
        tag = int'(bi_req_tag);
        if (!reference.armed)
          fail($sformatf("recall of line %h while disarmed", bi_req_addr));
        if (tag_record.exists(tag))
          fail($sformatf("recall tag %0d reused while line %h is in flight", tag, tag_record[tag].line));
        // with bi_req_ready high throughout, no new request from the cycle after the hold
        // rises until C cycles after it falls
        for (int episode = 0; episode < 2; episode++)
          if (n > hold_rise[episode] && n <= hold_fall[episode] + C && request_ready_low < hold_rise[episode] - 2)
            fail($sformatf("recall of line %h at cycle %0d, dev_wr_hold rose at %0d and fell at %0d (last cycles %b)",
                           bi_req_addr, n, hold_rise[episode],
                           hold_fall[episode] > n ? -1 : hold_fall[episode], hold_history[31:0]));
        record = new(bi_req_addr, tag, n);
        tag_record[tag] = record;
        check_early_writes(n, bi_req_addr);
        reference.allocated(record);
        requests_since_arm++;
        if (in_flight_line.exists(record.line))
          in_flight_line[record.line]++;
        else
          in_flight_line[record.line] = 1;
        if (in_flight_page.exists(page_of(record.line)))
          in_flight_page[page_of(record.line)]++;
        else
          in_flight_page[page_of(record.line)] = 1;
        if (hazard_per_thousand > 0) begin
          if (rng.chance(hazard_per_thousand)) begin
            device_at[n + rng.range(1, 12)] = record.line;
            record.force_write_back = rng.chance(500);
          end
          if (rng.chance(hazard_per_thousand / 2) && record.line[9:0] < 10'd1020)
            device.directed.push_back(record.line + 29'(rng.range(1, 3)));
        end
      end
      previous_valid_request = !ready;
      previous_request = {bi_req_addr, bi_req_tag};
      request_new = ready;
      if (ready) begin
        line_record record;
        record = tag_record[int'(bi_req_tag)];
        record.request_cycle = n;
        if (record.force_write_back || (write_back_per_thousand > 0 && rng.chance(write_back_per_thousand))) begin
          record.write_back = 1'b1;
          host_write_back.push_back(record.line);
          host_write_back_record.push_back(record);
        end
        response_queue.push_back(record);
        response_due.push_back(n + (agents_exact ? RECALL_EXACT : rng.range(recall_latency_min, recall_latency_max)));
      end
    end else begin
      previous_valid_request = 1'b0;
      request_new = 1'b1;
    end

    // response channel
    if (!response_presenting)
      response_presenting = pick_due(response_queue, response_due, n, response_current);
    // Both handles stay null until the first pick, and a build may evaluate both arms of a ?:
    bi_rsp_valid = response_presenting;
    bi_rsp_tag = '0;
    if (response_presenting)
      bi_rsp_tag = response_current.tag[5:0];
    if (response_presenting && bi_rsp_ready === 1'b1) begin
      if (core_in_reset_window(n))
        fail("bi_rsp accepted during core reset");
      if (!response_current.stale)
        response_current.response_cycle = n;
      response_presenting = 1'b0;
    end
  endtask

  // Take one due entry, in any order unless the agents answer in fixed time
  function automatic bit pick_due(ref line_record queue [$], ref longint due [$], input longint n,
                                  ref line_record chosen);
    int candidates [$];
    int index;
    foreach (queue[i])
      if (due[i] <= n && (!queue[i].write_back || (queue[i].write_back_cycle >= 0 && queue[i].write_back_cycle + 2 <= n)))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return 1'b0;
    index = agents_exact ? candidates[0] : candidates[rng.range(0, candidates.size() - 1)];
    chosen = queue[index];
    queue.delete(index);
    due.delete(index);
    return 1'b1;
  endfunction

  // AXI read slave: the read returns memory as it stands when AR is accepted
  task automatic read_agent(longint n, bit operational);
    bit ready;
    ready = read_ready.step(rng);
    m_axi_arready = ready;

    if (operational && m_axi_arvalid === 1'b1) begin
      previous_valid_read = !ready;
      previous_read = {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst};
      if (ready) begin
        line_record record;
        int tag;
        tag = int'(m_axi_arid);
        if (!tag_record.exists(tag)) begin
          fail($sformatf("AR with id %0d that has no recall in flight", tag));
        end else begin
          record = tag_record[tag];
          if (record.response_cycle < 0)
            fail($sformatf("read of line %h issued before its recall response", record.line));
          else if (record.read_cycle >= 0)
            fail($sformatf("second read of line %h (id %0d)", record.line, tag));
          if (m_axi_araddr !== {record.line, 6'b0})
            fail($sformatf("AR address %h for id %0d, recall was for line %h", m_axi_araddr, tag, record.line));
          record.read_cycle = n;
          record.stamp = memory.read(record.line);
          record.error = read_error_line.exists(record.line) ||
                         (read_error_per_thousand > 0 && rng.chance(read_error_per_thousand));
          record.data = record.error ? ~expand(record.stamp) : expand(record.stamp);
          read_queue.push_back(record);
          read_due.push_back(n + (agents_exact ? READ_EXACT : rng.range(read_latency_min, read_latency_max)));
        end
      end
    end else begin
      previous_valid_read = 1'b0;
    end

    // R channel
    if (!read_presenting)
      read_presenting = pick_due(read_queue, read_due, n, read_current);
    m_axi_rvalid = read_presenting;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = read_presenting;
    if (read_presenting) begin
      m_axi_rid = read_current.tag[5:0];
      m_axi_rdata = read_current.data;
      m_axi_rresp = read_current.error ? 2'b10 : 2'b00;
    end
    if (read_presenting && m_axi_rready === 1'b1) begin
      if (core_in_reset_window(n))
        fail("R accepted during core reset");
      if (!read_current.stale) begin
        read_current.data_cycle = n;
        release_line(read_current);
      end
      read_presenting = 1'b0;
    end
  endtask

  function automatic void release_line(line_record record);
    int page;
    page = page_of(record.line);
    if (tag_record.exists(record.tag) && tag_record[record.tag] == record)
      tag_record.delete(record.tag);
    if (in_flight_line.exists(record.line)) begin
      in_flight_line[record.line]--;
      if (in_flight_line[record.line] <= 0)
        in_flight_line.delete(record.line);
    end
    if (in_flight_page.exists(page)) begin
      in_flight_page[page]--;
      if (in_flight_page[page] <= 0)
        in_flight_page.delete(page);
    end
  endfunction

  // Outstanding transfers of the other side stay with the agents and are answered after the
  // reset as stale responses, which the engine must ignore.
  function automatic void flush_agents_on_reset();
    foreach (tag_record[tag]) begin
      tag_record[tag].stale = 1'b1;
    end
    tag_record.delete();
    in_flight_line.delete();
    in_flight_page.delete();
    hazard_record.delete();
    hazard_cycle.delete();
    request_new = 1'b1;
  endfunction

  task automatic stream_sink(longint n, bit operational);
    bit ready;
    ready = stream_ready.step(rng);
    cs_ready = ready;
    if (operational && cs_valid === 1'b1) begin
      previous_valid_cs = !ready;
      previous_cs_data = cs_data;
      if (ready)
        reference.beat(n, cs_data);
    end else begin
      previous_valid_cs = 1'b0;
    end
  endtask

  // Allocation comes before the request appears in cycle v, so device writes to the line from
  // v - 3 on hold as well. The cycles up to v are checked here from the hold history.
  task automatic check_early_writes(longint v, bit [28:0] line);
    for (int i = 0; i < 4; i++) begin
      longint t;
      t = recent_device_cycle[i];
      if (t < v - 3 || t > v || recent_device_line[i] != line)
        continue;
      for (longint c = t + 2; c <= v; c++)
        if (!hold_history[v - c])
          fail($sformatf("dev_wr_hold low at cycle %0d after a write at cycle %0d to line %h, recalled at %0d",
                         c, t, line, v));
      hazard_record.push_back(tag_record[int'(bi_req_tag)]);
      hazard_cycle.push_back(t);
      hazard_writes++;
    end
  endtask

  // A device write to a line in flight holds from two cycles after it until that read is accepted
  task automatic check_hazards(longint n, bit hold_now);
    for (int i = hazard_record.size() - 1; i >= 0; i--) begin
      if (n < hazard_cycle[i] + 2)
        continue;
      if (hazard_record[i].data_cycle >= 0 && hazard_record[i].data_cycle < n) begin
        hazard_record.delete(i);
        hazard_cycle.delete(i);
      end else if (!hold_now) begin
        fail($sformatf("dev_wr_hold low while line %h, written at cycle %0d, waits for its read",
                       hazard_record[i].line, hazard_cycle[i]));
        hazard_record.delete(i);
        hazard_cycle.delete(i);
      end
    end
  endtask

  // Host side, once a cxl cycle at the falling edge
  always @(negedge cxl_clk) begin
    if (!run_done)
      cxl_step();
  end

  task automatic cxl_step();
    realtime sample_time;
    longint equivalent;
    bit want;
    bit write_back;
    bit random_pick;
    bit [28:0] line;
    line_record record;
    cxl_rst_n = !(core_cycle >= cxl_reset_start && core_cycle < cxl_reset_end);
    sample_time = $realtime + cxl_period_ns / 2.0;
    equivalent = core_cycle + longint'($floor((sample_time - last_core_edge) / core_period_ns));
    want = 1'b0;
    write_back = 1'b0;
    random_pick = 1'b0;

    if (host_write_back.size() > 0) begin
      want = 1'b1;
      write_back = 1'b1;
      line = host_write_back.pop_front();
      record = host_write_back_record.pop_front();
    end else if (host_due_ns.size() > 0 && sample_time + cxl_period_ns > host_due_ns[0]) begin
      want = 1'b1;
      line = host_due_line.pop_front();
      void'(host_due_ns.pop_front());
    end else if (host.directed.size() > 0) begin
      want = 1'b1;
      line = host.directed.pop_front();
    end else if (host.rate > 0 && host.pool.size() > 0 && rng.chance(host.rate)) begin
      want = 1'b1;
      line = host.line_in(host.pick_page(rng), rng);
      random_pick = 1'b1;
      if (measure_log)
        host_offered++;
    end
    if (!cxl_rst_n && !write_back && host_reset_page >= 0 && want)
      line = {host_reset_page[18:0], line[9:0]};
    host_wr_valid = want;
    host_wr_addr = want ? line : '0;
    if (!want)
      return;

    // writes presented while the link is in reset are neither committed nor logged
    if (!cxl_rst_n) begin
      if (write_back)
        record.write_back_cycle = equivalent;
      return;
    end
    if (measure_log && random_pick)
      host_logged++;
    memory.write(line);
    if (write_back)
      record.write_back_cycle = equivalent;
    if (equivalent >= cxl_reset_start - 30 && equivalent <= cxl_reset_end + 12 && cxl_reset_start > 20) begin
      reference.mark_exempt(line);
      return;
    end
    if (core_operational(core_cycle)) begin
      reference.write_observed(equivalent, line, 1'b1);
      settle_host_line.push_back(line);
      settle_host_time.push_back(sample_time);
      settle_host_cycle.push_back(equivalent);
    end
  endtask

  // Scenario helpers run just after the falling edge, once the port agents are done
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
    #(0.05);
  endtask

  task automatic send(bit [63:0] data, longint at_cycle = 0);
    command_queue.push_back(data);
    command_queue_cycle.push_back(at_cycle);
  endtask

  task automatic wait_commands(longint limit = 200000);
    longint start;
    start = core_cycle;
    while (command_queue.size() > 0 || command_presenting) begin
      wait_cycles(1);
      if (core_cycle - start > limit) begin
        fail("command port stalled");
        finish_run();
      end
    end
  endtask

  task automatic wait_markers(int count, longint limit);
    longint start;
    start = core_cycle;
    while (reference.markers_seen < count) begin
      wait_cycles(1);
      if (core_cycle - start > limit) begin
        fail($sformatf("watchdog: marker %0d not seen within %0d cycles", count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(longint limit);
    longint start;
    start = core_cycle;
    while (reference.passes.size() > 0 || command_queue.size() > 0 || command_presenting) begin
      wait_cycles(1);
      if (core_cycle - start > limit) begin
        fail($sformatf("watchdog: engine not idle within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic stop_traffic();
    device.rate = 0;
    host.rate = 0;
    hazard_per_thousand = 0;
  endtask

  // Writes drained and committed, so that a following pass sees memory at rest
  task automatic quiesce();
    longint start;
    stop_traffic();
    start = core_cycle;
    while (device.directed.size() > 0 || device_at.size() > 0 || host.directed.size() > 0 ||
           host_due_ns.size() > 0 || commit_line.size() > 0) begin
      wait_cycles(1);
      if (core_cycle - start > 100000) begin
        fail("device writes never committed");
        finish_run();
      end
    end
    wait_cycles(C + 16);
  endtask

  task automatic do_command(bit [63:0] data, longint limit = 200000);
    send(data);
    wait_commands(limit);
  endtask

  // ARM and wait for pass 0 of the current region
  task automatic arm_and_copy(int pages);
    int markers;
    markers = reference.markers_seen;
    do_command(opcode_command(OP_ARM));
    wait_markers(markers + 1, longint'(pages) * 4096 + 20000);
  endtask

  task automatic epoch(bit final_pass, longint limit);
    int markers;
    markers = reference.markers_seen;
    do_command(opcode_command(final_pass ? OP_STOP_AND_COPY : OP_EPOCH_CLOSE), limit);
    wait_markers(markers + 1, limit);
  endtask

  // Quiet final pass, then the destination must equal memory over the region
  task automatic final_pass_and_image();
    int first_page;
    int last_page;
    first_page = reference.armed_first;
    last_page = reference.armed_last;
    quiesce();
    epoch(1'b1, 400000);
    wait_cycles(80);
    reference.check_image(first_page, last_page);
  endtask

  function automatic void set_region_pools(int first_page, int last_page, int device_rate, int host_rate);
    int pages [$];
    for (int page = first_page; page <= last_page; page++)
      if (page != host_reset_page)
        pages.push_back(page);
    device.set_pool(pages, 1'b0);
    host.set_pool(pages, 1'b0);
    device.rate = device_rate;
    host.rate = host_rate;
  endfunction

  function automatic void random_agents();
    agents_exact = 1'b0;
    request_ready.random_level(800);
    read_ready.random_level(800);
    stream_ready.random_level(850);
  endfunction

  function automatic void exact_agents();
    agents_exact = 1'b1;
    request_ready.always_high();
    read_ready.always_high();
    stream_ready.always_high();
    write_back_per_thousand = 0;
  endfunction

  function automatic real percent(longint part, longint whole);
    if (whole <= 0)
      return 0.0;
    return 100.0 * real'(part) / real'(whole);
  endfunction

  function automatic real copy_rate(pass_info pass);
    real span;
    real divisor;
    span = real'(pass.last_line_cycle - pass.first_line_cycle + 1);
    divisor = in_flight_for_rate >= 32 ? 1.0 : real'(in_flight_for_rate) / 32.0;
    if (pass.lines == 0 || span <= 0.0)
      return 0.0;
    return 100.0 * real'(pass.lines) / span / divisor;
  endfunction

  task automatic finish_run();
    run_done = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    $display("summary: test %s seed %0d, %0d markers, %0d lines, %0d image checks, %0d writes to lines in flight, %0d errors",
             test_name, seed, reference.markers_seen, reference.lines_seen, reference.final_checks,
             hazard_writes, error_count);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Power-up reset of both domains
  task automatic power_up();
    core_reset_start = 0;
    core_reset_end = 12;
    cxl_reset_start = 0;
    cxl_reset_end = 12;
    wait_cycles(24);
  endtask

  // Reset of one domain at a chosen cycle, pin low for `length` cycles
  task automatic pulse_core_reset(int length);
    core_reset_start = core_cycle + 2;
    core_reset_end = core_reset_start + length;
  endtask

  task automatic pulse_cxl_reset(int length);
    cxl_reset_start = core_cycle + 2;
    cxl_reset_end = cxl_reset_start + length;
    reference.cxl_reset(cxl_reset_start, cxl_reset_end + 16);
  endtask

  // Tests
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_cxl": test_reset_cxl();
      "visibility": test_visibility();
      "region": test_region();
      "backpressure": test_backpressure();
      "commands": test_commands();
      "hold": test_hold();
      "hot_page": test_hot_page();
      "read_error": test_read_error();
      "stride": test_stride();
      "rearm": test_rearm();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic int random_value_not_in(int taken [$], int low, int high);
    int value;
    bit clash;
    do begin
      value = rng.range(low, high);
      clash = 1'b0;
      foreach (taken[i])
        if (taken[i] == value)
          clash = 1'b1;
    end while (clash);
    return value;
  endfunction

  // Sustained load in two parts. Both ports write at full rate on pages spread over all
  // twelve banks while pass 0 streams at one line a cycle. Pass 0 of that region would take
  // 1.3 million cycles, so a core reset ends it after the window. A small region follows for
  // the scan pass that gives the copy rate, with the agents answering in exactly 16 + 16 cycles.
  task automatic test_workload();
    int row;
    int first_page;
    int last_page;
    int pool [$];
    int dirty [$];
    pass_info scan;
    row = 3;
    first_page = 12 * row * 128 + 127;
    last_page = (12 * row + 11) * 128;
    exact_agents();
    power_up();
    do_command(region_command(first_page, last_page));

    $display("FIGURE idle_start_ns %.1f", $realtime);
    wait_cycles(1800);
    $display("FIGURE idle_end_ns %.1f", $realtime);

    do_command(opcode_command(OP_ARM));

    // three pages in each inner word, all well ahead of pass 0 during the window
    pool.push_back(first_page);
    for (int word = 12 * row + 1; word <= 12 * row + 10; word++) begin
      int bits [$];
      repeat (3)
        bits.push_back(random_value_not_in(bits, 64, 127));
      foreach (bits[i])
        pool.push_back(word * 128 + bits[i]);
    end
    pool.push_back(last_page);
    device.set_pool(pool, 1'b1);
    host.set_pool(pool, 1'b1);
    device_avoid_in_flight = 1'b1;
    wait_cycles(1600);

    $display("FIGURE load_start_ns %.1f", $realtime);
    measure_log = 1'b1;
    device.rate = 1000;
    host.rate = 1000;
    wait_cycles(20000);
    measure_log = 1'b0;
    stop_traffic();
    $display("FIGURE load_end_ns %.1f", $realtime);
    $display("log window: device %0d of %0d, host %0d of %0d", device_logged, device_offered, host_logged, host_offered);
    $display("FIGURE log_rate_pct %.2f", percent(device_logged + host_logged, device_offered + host_offered));
    if (reference.lines_seen < 18000)
      fail($sformatf("pass 0 streamed only %0d lines during the load window", reference.lines_seen));

    // Copy rate under the logging load
    // Both ports write one line a cycle on 320 pages ahead of pass 0, 32 in each inner word, so
    // that the filters seldom hit and every bank takes its share of about 1.9 sets a cycle.
    begin : load_copy
      int load_pool [$];
      longint lines_before;
      real divisor;
      for (int word = 12 * row + 1; word <= 12 * row + 10; word++)
        for (int bit_index = 64; bit_index < 128; bit_index += 2)
          load_pool.push_back(word * 128 + bit_index);
      device.set_pool(load_pool, 1'b1);
      host.set_pool(load_pool, 1'b1);
      device.rate = 1000;
      host.rate = 1000;
      wait_cycles(200);
      lines_before = reference.lines_seen;
      wait_cycles(20000);
      stop_traffic();
      divisor = in_flight_for_rate >= 32 ? 1.0 : real'(in_flight_for_rate) / 32.0;
      $display("FIGURE load_copy_rate_pct %.2f", percent(reference.lines_seen - lines_before, 20000) / divisor);
    end
    quiesce();

    pulse_core_reset(8);
    wait_cycles(100);
    first_page = 12 * row * 128 + 122;
    last_page = first_page + 11;
    do_command(region_command(first_page, last_page));
    arm_and_copy(12);
    for (int i = 0; i < 10; i++)
      dirty.push_back(first_page + i);
    foreach (dirty[i])
      device.directed.push_back({dirty[i][18:0], 10'(rng.range(0, 1023))});
    quiesce();
    epoch(1'b0, 60000);
    scan = reference.completed[reference.completed.size() - 1];
    if (scan.pages < 8)
      fail($sformatf("workload scan pass copied %0d pages, at least 8 needed", scan.pages));
    $display("FIGURE pass0_copy_rate_pct %.2f", copy_rate(reference.completed[reference.completed.size() - 2]));
    $display("FIGURE copy_rate_pct %.2f", copy_rate(scan));
    final_pass_and_image();
  endtask

  // Core reset in mid-traffic, twice (pass 0 and a scan pass), with an access on every
  // port in the first cycle after it ends.
  task automatic core_reset_in_traffic(int next_first, int next_last);
    longint release_cycle;
    realtime release_time;
    stream_ready.always_high();
    request_ready.always_high();
    read_ready.always_high();
    pulse_core_reset(10);
    release_cycle = core_reset_end;
    send(region_command(next_first, next_last), release_cycle);
    device_at[release_cycle] = {next_first[18:0], 10'd5};
    release_time = last_core_edge + real'(release_cycle - core_cycle) * core_period_ns;
    host_due_ns.push_back(release_time + cxl_period_ns);
    host_due_line.push_back({next_first[18:0], 10'd9});
    wait_cycles(int'(release_cycle - core_cycle) + 300);
    if (reference.armed)
      fail("reference still armed after core reset");
    wait_commands();
    random_agents();
  endtask

  task automatic test_reset_core();
    int first_page;
    int last_page;
    random_agents();
    recall_latency_min = 8;
    recall_latency_max = 60;
    read_latency_min = 8;
    read_latency_max = 60;
    write_back_per_thousand = 3;
    first_page = 21 * 128 + 125;
    last_page = first_page + 5;
    power_up();
    do_command(region_command(first_page, last_page));
    do_command(opcode_command(OP_ARM));
    set_region_pools(first_page, last_page, 300, 300);
    wait_cycles(2500);
    core_reset_in_traffic(first_page + 2, last_page);

    do_command(opcode_command(OP_ARM));
    set_region_pools(first_page + 2, last_page, 300, 300);
    wait_markers(reference.markers_seen + 1, 60000);
    send(opcode_command(OP_EPOCH_CLOSE));
    wait_cycles(1500);
    core_reset_in_traffic(first_page, last_page - 2);

    do_command(opcode_command(OP_ARM));
    set_region_pools(first_page, last_page - 2, 300, 300);
    wait_markers(reference.markers_seen + 1, 60000);
    epoch(1'b0, 60000);
    final_pass_and_image();
  endtask

  // CXL reset alone in mid-traffic, while logging and copying on the core side go on
  task automatic cxl_reset_in_traffic();
    int rate;
    rate = host.rate;
    host.rate = 1000;
    pulse_cxl_reset(9);
    wait_cycles(int'(cxl_reset_end - core_cycle) + 20);
    host.rate = rate;
  endtask

  task automatic test_reset_cxl();
    int first_page;
    int last_page;
    random_agents();
    write_back_per_thousand = 3;
    first_page = 30 * 128 + 125;
    last_page = first_page + 5;
    host_reset_page = last_page;
    power_up();
    do_command(region_command(first_page, last_page));
    do_command(opcode_command(OP_ARM));
    set_region_pools(first_page, last_page, 300, 500);
    wait_cycles(2500);
    cxl_reset_in_traffic();
    wait_markers(1, 60000);
    send(opcode_command(OP_EPOCH_CLOSE));
    wait_cycles(1500);
    cxl_reset_in_traffic();
    wait_markers(2, 60000);
    epoch(1'b0, 60000);
    final_pass_and_image();
  endtask

  // Device writes exactly 6 cycles and host writes exactly 10 core cycles before an
  // EPOCH_CLOSE issued to an idle engine must be copied by that pass. The region sits at
  // bank address 0, where the scan starts, and an early write to the top page of each word
  // makes a late set below it miss the pass.
  task automatic test_visibility();
    int first_page;
    int last_page;
    int candidates [$];
    random_agents();
    stream_ready.always_high();
    first_page = 124;
    last_page = 131;
    for (int page = first_page; page <= last_page; page++)
      if (page != 127 && page != 131)
        candidates.push_back(page);
    power_up();
    do_command(region_command(first_page, last_page));
    arm_and_copy(8);
    for (int round = 0; round < 4; round++) begin
      longint close_cycle;
      realtime close_edge;
      int pages [$];
      wait_idle(100000);
      wait_cycles(rng.range(20, 60));
      close_cycle = core_cycle + 60;
      close_edge = last_core_edge + real'(close_cycle - core_cycle + 1) * core_period_ns;
      while (pages.size() < 4) begin
        int page;
        page = candidates[rng.range(0, candidates.size() - 1)];
        if (!(page inside {pages}))
          pages.push_back(page);
      end
      device_at[close_cycle - 40] = device.line_in(127, rng);
      device_at[close_cycle - 39] = device.line_in(131, rng);
      device_at[close_cycle - 6] = device.line_in(pages[0], rng);
      device_at[close_cycle - 7 - rng.range(0, 3)] = device.line_in(pages[1], rng);
      device_at[close_cycle - 5] = device.line_in(pages[3], rng);
      device_at[close_cycle] = device.line_in(pages[3], rng);
      host_due_ns.push_back(close_edge - 10.0 * core_period_ns);
      host_due_line.push_back(host.line_in(pages[2], rng));
      send(opcode_command(OP_EPOCH_CLOSE), close_cycle);
      wait_commands();
      if (last_command_accept != close_cycle)
        fail($sformatf("EPOCH_CLOSE presented to the idle engine at cycle %0d was accepted at %0d",
                       close_cycle, last_command_accept));
      wait_markers(reference.markers_seen + 1, 30000);
    end
    final_pass_and_image();
  endtask

  // Region bounds, an empty region, the top of the stack and out-of-range writes
  task automatic region_edge_writes(int first_page, int last_page);
    bit [28:0] lines [$];
    lines.push_back(device.line_in(first_page - 1, rng));
    lines.push_back(device.line_in(first_page, rng));
    lines.push_back(device.line_in(last_page, rng));
    lines.push_back(device.line_in(last_page + 1, rng));
    lines.push_back(29'(LINE_LIMIT));
    lines.push_back(29'(LINE_LIMIT + 77));
    lines.push_back(29'h1FFF_FFFF);
    lines.push_back(29'(LINE_LIMIT - 1));
    foreach (lines[i]) begin
      device.directed.push_back(lines[i]);
      host.directed.push_back(lines[i] ^ 29'h3);
    end
    wait_cycles(60);
  endtask

  // Out-of-range writes around an ARM presented to the idle engine in cycle A. Device writes count
  // from A + 2, the cycle after the ARM takes effect, and host writes observed before A never count.
  // The host writes go on until A - 2, so that any of them taken into the FIFO would still reach
  // the range check after the engine has armed.
  task automatic arm_with_edge_writes(int pages);
    longint arm_cycle;
    int markers;
    markers = reference.markers_seen;
    arm_cycle = core_cycle + 48;
    send(opcode_command(OP_ARM), arm_cycle);
    for (longint cycle = arm_cycle - 1; cycle <= arm_cycle + 2; cycle++)
      device_at[cycle] = 29'(LINE_LIMIT + cycle % 64);
    while (core_cycle < arm_cycle - 1) begin
      if (host.directed.size() == 0)
        host.directed.push_back(29'(LINE_LIMIT + 1024 + core_cycle % 64));
      wait_cycles(1);
    end
    wait_markers(markers + 1, longint'(pages) * 4096 + 20000);
    if (last_command_accept != arm_cycle)
      fail($sformatf("ARM presented at cycle %0d was accepted at %0d", arm_cycle, last_command_accept));
  endtask

  task automatic test_region();
    int first_page;
    int last_page;
    random_agents();
    stream_ready.always_high();
    power_up();

    first_page = 37 * 128 - 3;
    last_page = 37 * 128 + 2;
    do_command(region_command(first_page, last_page));
    arm_and_copy(6);
    region_edge_writes(first_page, last_page);
    epoch(1'b0, 40000);
    region_edge_writes(first_page, last_page);
    final_pass_and_image();
    wait_cycles(40);

    do_command(region_command(1000, 999));
    arm_with_edge_writes(0);
    region_edge_writes(1000, 999);
    epoch(1'b0, 20000);
    epoch(1'b1, 20000);
    wait_cycles(40);

    // the last page is given beyond the stack and clamps to its top
    first_page = PAGE_LIMIT - 4;
    last_page = PAGE_LIMIT - 1;
    do_command(region_command(first_page, PAGE_LIMIT + 100));
    arm_and_copy(4);
    device.directed.push_back(29'(LINE_LIMIT - 1));
    host.directed.push_back(29'(LINE_LIMIT - 2));
    device.directed.push_back({first_page[18:0], 10'd0});
    device.directed.push_back(29'(LINE_LIMIT));
    host.directed.push_back(29'(LINE_LIMIT + 1024));
    wait_cycles(60);
    epoch(1'b0, 40000);
    final_pass_and_image();
  endtask

  // Long stretches of backpressure on every port, responses late and out of order
  task automatic test_backpressure();
    int first_page;
    int last_page;
    agents_exact = 1'b0;
    request_ready.stretches(100, 400, 100, 400);
    read_ready.stretches(100, 400, 100, 400);
    stream_ready.stretches(200, 800, 200, 600);
    recall_latency_min = 1;
    recall_latency_max = 100;
    read_latency_min = 1;
    read_latency_max = 100;
    write_back_per_thousand = 5;
    first_page = 50 * 128 + 127;
    last_page = first_page + 1;
    power_up();
    do_command(region_command(first_page, last_page));
    do_command(opcode_command(OP_ARM));
    set_region_pools(first_page, last_page, 150, 150);
    wait_markers(1, 100000);
    epoch(1'b0, 150000);
    final_pass_and_image();
  endtask

  // Commands while disarmed, during the clear, during passes and while armed
  task automatic test_commands();
    int first_page;
    int last_page;
    random_agents();
    recall_latency_max = 20;
    read_latency_max = 20;
    first_page = 60 * 128 + 2;
    last_page = first_page + 3;
    power_up();

    send(opcode_command(OP_EPOCH_CLOSE));
    send(opcode_command(OP_STOP_AND_COPY));
    send(opcode_command(4'hF));
    send(opcode_command(4'h0));
    send(region_command(first_page, last_page));
    wait_commands();
    wait_cycles(200);

    // the scan command waits in the register through the clear and pass 0
    send(opcode_command(OP_ARM));
    send(opcode_command(OP_EPOCH_CLOSE));
    send(region_command(first_page + 1, last_page + 1));
    send(opcode_command(OP_ARM));
    send(opcode_command(4'h7));
    send(opcode_command(OP_EPOCH_CLOSE));
    set_region_pools(first_page, last_page, 200, 200);
    wait_commands(100000);
    wait_markers(3, 60000);

    // STOP_AND_COPY held behind a running pass, and a scan command after it is ignored
    send(opcode_command(OP_EPOCH_CLOSE));
    wait_cycles(300);
    quiesce();
    send(opcode_command(OP_STOP_AND_COPY));
    send(opcode_command(OP_EPOCH_CLOSE));
    wait_commands(100000);
    wait_markers(5, 60000);
    wait_cycles(200);
    if (reference.markers_seen != 5)
      fail("a marker appeared after the final pass");
    reference.check_image(first_page, last_page);

    // a new region applies once disarmed, and ARM restarts at pass 0
    do_command(region_command(first_page + 8, last_page + 8));
    do_command(opcode_command(4'h9));
    arm_and_copy(4);
    set_region_pools(first_page + 8, last_page + 8, 200, 200);
    epoch(1'b0, 40000);
    final_pass_and_image();
  endtask

  // Hold contract with a controller that commits as late as allowed. The region is at bank
  // address 0, so a single dirty page is claimed a few cycles after the pass starts.
  task automatic test_hold();
    int first_page;
    int last_page;
    int offsets [$];
    agents_exact = 1'b0;
    request_ready.always_high();
    read_ready.random_level(900);
    stream_ready.always_high();
    recall_latency_min = 4;
    recall_latency_max = 30;
    read_latency_min = 20;
    read_latency_max = 50;
    commit_late = 1'b1;
    first_page = 124;
    last_page = 127;
    power_up();

    // A write to line 0 of the first page around the end of the ARM clear, when it may be
    // dropped: pass 0 must still copy it, because its first recall waits C cycles.
    do_command(region_command(first_page, first_page));
    for (int offset = 253; offset <= 259; offset += 2) begin
      longint arm_cycle;
      wait_cycles(40);
      arm_cycle = core_cycle + 20;
      device_at[arm_cycle + offset] = {first_page[18:0], 10'd0};
      send(opcode_command(OP_ARM), arm_cycle);
      wait_markers(reference.markers_seen + 1, 20000);
      if (last_command_accept != arm_cycle)
        fail($sformatf("ARM presented at cycle %0d was accepted at %0d", arm_cycle, last_command_accept));
      final_pass_and_image();
    end

    do_command(region_command(first_page, last_page));
    hazard_per_thousand = 20;
    arm_and_copy(4);
    hazard_per_thousand = 0;
    quiesce();
    epoch(1'b0, 30000);

    // One write to the first lines of a dirty page at a sweep of offsets around its claim,
    // committed C cycles late. A quiet pass follows, and the page must then match memory:
    // a write merged into the claim but read before its commit would leave it stale.
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    foreach (offsets[i]) begin
      longint close_cycle;
      int page;
      wait_idle(60000);
      wait_cycles(30);
      page = first_page + i % 4;
      close_cycle = core_cycle + 60;
      device_at[close_cycle - 40] = {page[18:0], 10'd700};
      device_at[close_cycle + offsets[i]] = {page[18:0], 10'd0};
      send(opcode_command(OP_EPOCH_CLOSE), close_cycle);
      wait_markers(reference.markers_seen + 1, 30000);
      $display("claim sweep: write at T + %0d, copy of page %0d began at T + %0d", offsets[i], page,
               reference.last_copy[page] - close_cycle);
      quiesce();
      epoch(1'b0, 30000);
      reference.check_image(page, page);
    end

    // writes to lines in flight, some of them to lines that the host must write back first,
    // and writes observed while the hold is up for another line
    write_back_per_thousand = 40;
    hazard_per_thousand = 20;
    set_region_pools(first_page, first_page + 2, 200, 100);
    wait_cycles(400);
    epoch(1'b0, 100000);
    final_pass_and_image();
  endtask

  // A hot page during a pass, then one bank kept busy by a word of pages
  task automatic test_hot_page();
    int first_page;
    int last_page;
    int hot [$];
    int pages [$];
    int markers;
    random_agents();
    request_ready.always_high();
    read_ready.always_high();
    stream_ready.always_high();
    recall_latency_max = 20;
    read_latency_max = 20;
    first_page = 14 * 128 + 64;
    last_page = first_page + 16;
    power_up();
    do_command(region_command(first_page, last_page));
    arm_and_copy(17);

    for (int page = first_page; page < first_page + 6; page++)
      device.directed.push_back({page[18:0], 10'd1});
    wait_cycles(60);
    hot.push_back(first_page + 3);
    device.set_pool(hot, 1'b0);
    host.set_pool(hot, 1'b0);
    device.rate = 1000;
    host.rate = 1000;
    epoch(1'b0, 60000);
    stop_traffic();

    // The device keeps one word of the bank busy from just after the scan has passed it. It visits
    // the 17 pages in a fixed order, so that every lookup misses in its 16-entry filter and a set
    // reaches the bank in every cycle. Only the starvation guard lets the scan on through the
    // other 254 words, and its reads between set operations let the queue grow to five sets. The
    // host writes at a low rate, because a queue held at the hold threshold stops line allocation
    // for as long as the load lasts. The host bound and the host FIFO are only specified while the
    // host path runs free, so host writes are not bound here. A burst at the full host rate in the
    // middle overflows the host FIFO, and a marker must report the lost observation.
    reference.host_bound_relaxed = 1'b1;
    reference.host_lost.spontaneous = 1'b1;
    for (int page = first_page; page <= last_page; page++)
      pages.push_back(page);
    device.shuffle = 1'b0;
    device.set_pool(pages, 1'b1);
    host.set_pool(pages, 1'b1);
    markers = reference.markers_seen;
    send(opcode_command(OP_EPOCH_CLOSE));
    wait_commands();
    wait_cycles(20);
    device.rate = 1000;
    host.rate = 30;
    wait_cycles(200);
    host_overflow_burst(100);
    wait_markers(markers + 1, 20000);
    stop_traffic();
    final_pass_and_image();
  endtask

  // The host filter stage stalls while the bank's queue is at three sets or more, and a fixed
  // rotation over more pages than the filter holds makes every host write a set
  task automatic host_overflow_burst(int cycles);
    longint start;
    int rate;
    start = core_cycle;
    rate = host.rate;
    host.shuffle = 1'b0;
    host.rate = 1000;
    wait_cycles(cycles);
    host.rate = rate;
    host.shuffle = 1'b1;
    reference.host_lost.add(start, core_cycle + HOST_COUNT_LATENCY);
  endtask

  // Read errors on chosen lines, returned out of order
  task automatic test_read_error();
    int first_page;
    random_agents();
    stream_ready.always_high();
    read_latency_min = 5;
    read_latency_max = 60;
    first_page = 80 * 128 + 10;
    power_up();
    read_error_line[{first_page[18:0], 10'd3}] = 1'b1;
    read_error_line[{first_page[18:0], 10'd700}] = 1'b1;
    read_error_line[{19'(first_page + 1), 10'd0}] = 1'b1;
    read_error_line[{19'(first_page + 2), 10'd511}] = 1'b1;
    read_error_line[{19'(first_page + 2), 10'd512}] = 1'b1;
    read_error_line[{19'(first_page + 3), 10'd1023}] = 1'b1;
    do_command(region_command(first_page, first_page + 3));
    arm_and_copy(4);
    if (!reference.completed[0].read_error)
      fail("pass 0 shows no read error");

    read_error_line.delete();
    for (int page = first_page; page < first_page + 4; page++)
      device.directed.push_back({page[18:0], 10'd20});
    wait_cycles(60);
    epoch(1'b0, 30000);

    read_error_per_thousand = 20;
    set_region_pools(first_page, first_page + 3, 100, 100);
    epoch(1'b0, 30000);
    stop_traffic();
    read_error_per_thousand = 0;
    for (int page = first_page; page < first_page + 4; page++)
      device.directed.push_back({page[18:0], 10'd30});
    final_pass_and_image();
  endtask

  // Log rate at a 32 MB page stride, then device writes to many words of one bank, and bursts into
  // every bank
  task automatic test_stride();
    int pool [$];
    int banks [int];
    longint hold_cycles;
    exact_agents();
    power_up();
    do_command(region_command(0, 93 * 128 - 1));
    do_command(opcode_command(OP_ARM));
    wait_cycles(2000);

    for (int k = 1; k <= 23; k++) begin
      pool.push_back(k * 512);
      banks[bank_of_page(k * 512)] = 1;
    end
    device.set_pool(pool, 1'b1);
    host.set_pool(pool, 1'b1);
    device_offered = 0;
    device_logged = 0;
    host_offered = 0;
    host_logged = 0;
    measure_log = 1'b1;
    device.rate = 1000;
    host.rate = 1000;
    wait_cycles(8000);
    measure_log = 1'b0;
    stop_traffic();
    $display("stride pages reach %0d banks; device %0d of %0d, host %0d of %0d", banks.num(),
             device_logged, device_offered, host_logged, host_offered);
    $display("FIGURE stride_log_rate_pct %.2f", percent(device_logged + host_logged, device_offered + host_offered));
    wait_cycles(200);

    // distinct words of bank 0 fill its set queue: the hold must rise and fall again
    pool.delete();
    for (int address = 1; address <= 7; address++)
      for (int i = 0; i < 3; i++)
        pool.push_back(page_of_bank(0, address, 20 + 37 * i));
    device.set_pool(pool, 1'b1);
    device_offered = 0;
    device_logged = 0;
    host_offered = 0;
    host_logged = 0;
    measure_log = 1'b1;
    device.rate = 1000;
    hold_cycles = 0;
    for (int i = 0; i < 4000; i++) begin
      wait_cycles(1);
      if (dev_wr_hold === 1'b1)
        hold_cycles++;
    end
    measure_log = 1'b0;
    stop_traffic();
    $display("one bank: device %0d of %0d, hold high in %0d of 4000 cycles", device_logged, device_offered, hold_cycles);
    $display("FIGURE one_bank_log_rate_pct %.2f", percent(device_logged, device_offered));
    wait_cycles(400);
    if (dev_wr_hold !== 1'b0)
      fail("dev_wr_hold stays high after the one-bank writes stop");

    for (int bank = 0; bank < BANKS; bank++)
      bank_bursts(bank);
  endtask

  // Bursts of one device write a cycle to distinct words of one bank whose queue is empty. The
  // first set is read in cycle 5 after the first write and the queue reaches the hold threshold
  // in cycle 8, so dev_wr_hold rises in cycle 9 at the earliest and the bank takes 11 writes of the
  // burst. The second burst starts on the other cycle parity, so that a read-modify-write rhythm
  // tied to the parity cannot hide an early hold.
  task automatic bank_bursts(int bank);
    longint first_write;
    device.shuffle = 1'b0;
    first_write = core_cycle + 1;
    bank_burst(bank, 5, 150);
    if ((core_cycle + 1 - first_write) % 2 == 0)
      wait_cycles(1);
    bank_burst(bank, 15, 16);
    device.shuffle = 1'b1;
  endtask

  // Pages of bank addresses 1 to 6, so that each run of six writes goes to six words, and 18 of
  // them in a fixed rotation, so that every lookup misses the 16-entry filter
  task automatic bank_burst(int bank, int first_bit, int cycles);
    int pages [$];
    longint first_write;
    longint rise;
    for (int i = 0; i < 3; i++)
      for (int address = 1; address <= 6; address++)
        pages.push_back(page_of_bank(bank, address, first_bit + 41 * i));
    device.set_pool(pages, 1'b1);
    device.rate = 1000;
    first_write = core_cycle + 1;
    rise = -1;
    for (int i = 0; i < cycles; i++) begin
      wait_cycles(1);
      if (dev_wr_hold === 1'b1 && rise < 0)
        rise = core_cycle - first_write;
    end
    stop_traffic();
    $display("bank %0d burst of %0d cycles: dev_wr_hold rose in cycle %0d", bank, cycles, rise);
    if (rise < 0)
      fail($sformatf("dev_wr_hold never rose during a burst to bank %0d", bank));
    else if (rise < 9)
      fail($sformatf("dev_wr_hold rose %0d cycles after the first write of a burst to bank %0d, 9 at the earliest",
                     rise, bank));
    wait_cycles(60);
    if (dev_wr_hold !== 1'b0)
      fail($sformatf("dev_wr_hold stays high after the writes to bank %0d stop", bank));
  endtask

  // Reset while disarmed, then ARM: the first host writes must be logged and nothing else
  task automatic first_writes_after_arm(int first_page, int last_page);
    do_command(region_command(first_page, last_page));
    arm_and_copy(last_page - first_page + 1);
    for (int page = first_page; page <= last_page; page++)
      host.directed.push_back({page[18:0], 10'(rng.range(0, 1023))});
    wait_cycles(80);
    epoch(1'b0, 40000);
    if (reference.completed[reference.completed.size() - 1].pages != last_page - first_page + 1)
      fail("scan pass after the first writes copies a different number of pages");
    final_pass_and_image();
    wait_cycles(500);
  endtask

  task automatic test_rearm();
    int first_page;
    random_agents();
    recall_latency_max = 20;
    read_latency_max = 20;
    first_page = 90 * 128 + 50;
    power_up();
    do_command(region_command(first_page, first_page + 2));
    do_command(opcode_command(OP_ARM));
    set_region_pools(first_page, first_page + 2, 200, 200);
    wait_markers(1, 40000);
    epoch(1'b0, 40000);
    final_pass_and_image();
    wait_cycles(500);

    pulse_core_reset(10);
    cxl_reset_start = core_reset_start;
    cxl_reset_end = core_reset_end;
    wait_cycles(80);
    first_writes_after_arm(first_page + 10, first_page + 12);

    pulse_core_reset(10);
    wait_cycles(80);
    first_writes_after_arm(first_page + 20, first_page + 22);

    pulse_cxl_reset(10);
    wait_cycles(80);
    first_writes_after_arm(first_page + 30, first_page + 32);
  endtask

  // Bitmap probes. Each one arms a small region inside one word of a chosen bank, so that pass 0
  // stays short, and then writes single lines to chosen pages before quiet scan passes. The scan
  // pass must copy exactly the pages written.
  task automatic probe_region(int word, int first_bit, int last_bit);
    int first_page;
    int last_page;
    first_page = word * 128 + first_bit;
    last_page = word * 128 + last_bit;
    $display("probe: bank %0d address %0d, pages %0d..%0d (bits %0d..%0d)", bank_of_page(first_page),
             word / 12, first_page, last_page, first_bit, last_bit);
    do_command(region_command(first_page, last_page));
    arm_and_copy(last_bit - first_bit + 1);
  endtask

  // Writes go out in consecutive cycles of one port, so that their sets queue together
  task automatic probe_epoch(int word, int bits [$], bit from_host);
    longint start;
    pass_info scan;
    wait_idle(60000);
    wait_cycles(8);
    start = core_cycle + 4;
    foreach (bits[i]) begin
      bit [28:0] line;
      line = {19'(word * 128 + bits[i]), 10'(rng.range(0, LINES_PER_PAGE - 1))};
      if (from_host)
        host.directed.push_back(line);
      else
        device_at[start + i] = line;
    end
    quiesce();
    epoch(1'b0, 60000);
    scan = reference.completed[reference.completed.size() - 1];
    if (scan.pages != bits.size())
      fail($sformatf("probe pass %0d copied %0d pages after writes to %0d", scan.number, scan.pages, bits.size()));
  endtask

  // A page written in every cycle across its claim is written again before the scan reads its word
  // once more, and must wait for the next pass
  task automatic probe_hot_page(int page);
    int hot [$];
    wait_idle(60000);
    hot.push_back(page);
    device.set_pool(hot, 1'b0);
    device.rate = 1000;
    wait_cycles(20);
    epoch(1'b0, 60000);
    stop_traffic();
    quiesce();
    epoch(1'b0, 60000);
    if (reference.completed[reference.completed.size() - 1].pages != 1)
      fail("the hot page was not copied again in the pass after its claim");
  endtask

  // Writes that reach the bank while its scan reads other words, three cycles apart so that one
  // of them meets a scan read. Their sets must wait for a read of their own word, and the next
  // quiet pass copies exactly those pages.
  task automatic probe_scan_meet(int word, int bits [$]);
    longint close_cycle;
    int markers;
    pass_info scan;
    wait_idle(60000);
    wait_cycles(8);
    markers = reference.markers_seen;
    close_cycle = core_cycle + 4;
    send(opcode_command(OP_EPOCH_CLOSE), close_cycle);
    foreach (bits[i])
      device_at[close_cycle + 80 + 3 * i] = {19'(word * 128 + bits[i]), 10'(rng.range(0, LINES_PER_PAGE - 1))};
    wait_markers(markers + 1, 20000);
    quiesce();
    epoch(1'b0, 60000);
    scan = reference.completed[reference.completed.size() - 1];
    if (scan.pages != bits.size())
      fail($sformatf("pass %0d copied %0d pages after writes to %0d during the previous scan",
                     scan.number, scan.pages, bits.size()));
  endtask

  // With no write and no copy, each bank reads its 256 words at two cycles a word
  task automatic probe_empty_pass();
    longint accept;
    longint elapsed;
    wait_idle(60000);
    quiesce();
    epoch(1'b0, 20000);
    accept = reference.completed[reference.completed.size() - 1].accept_cycle;
    elapsed = core_cycle - accept;
    $display("empty scan pass: marker %0d cycles after the command", elapsed);
    if (elapsed > EMPTY_PASS_CYCLES)
      fail($sformatf("empty scan pass took %0d cycles, %0d allowed", elapsed, EMPTY_PASS_CYCLES));
  endtask

  // The device keeps one word of the bank busy through a scan pass, from just after the scan has
  // read it (bank address 1), with 17 pages in a fixed rotation so that a set reaches the bank in
  // every cycle. The starvation guard gives the scan one read in five, so the bank reads its 256
  // words within 2,560 cycles, and the pass must end well inside twice that while the load goes on.
  task automatic probe_busy_word(int word);
    int pages [$];
    int markers;
    longint start;
    probe_region(word, 64, 80);
    for (int bit_index = 64; bit_index <= 80; bit_index++)
      pages.push_back(word * 128 + bit_index);
    device.shuffle = 1'b0;
    device.set_pool(pages, 1'b1);
    wait_idle(60000);
    markers = reference.markers_seen;
    send(opcode_command(OP_EPOCH_CLOSE));
    wait_commands();
    start = core_cycle;
    wait_cycles(20);
    device.rate = 1000;
    wait_markers(markers + 1, 5120);
    stop_traffic();
    device.shuffle = 1'b1;
    $display("busy word %0d: scan pass ended %0d cycles after its command", word, core_cycle - start);
  endtask

  // A core reset ends a probe sooner than a final pass does
  task automatic probe_disarm();
    quiesce();
    pulse_core_reset(10);
    wait_cycles(100);
  endtask

  task automatic run_probes(string group);
    if (reference.armed)
      probe_disarm();
    exact_agents();
    hazard_per_thousand = 0;
    read_error_per_thousand = 0;
    case (group)
      // bank 5 at bank address 6, past the first skew wrap, with bits in two nibbles and groups
      "scan_word": begin
        probe_region(83, 39, 42);
        probe_empty_pass();
        probe_epoch(83, '{42}, 1'b0);
        probe_epoch(83, '{39, 40}, 1'b0);
        final_pass_and_image();
        probe_busy_word(19);
      end
      // lowest dirty bit above the first group, and a bit alone high in the last group
      "find_first": begin
        probe_region(28, 97, 98);
        probe_epoch(28, '{97, 98}, 1'b0);
        probe_disarm();
        probe_region(22, 118, 118);
        probe_epoch(22, '{118}, 1'b0);
        final_pass_and_image();
      end
      // sets in the first device slots and the first host slots
      "set_queue": begin
        probe_region(17, 120, 120);
        probe_epoch(17, '{120}, 1'b0);
        probe_disarm();
        probe_region(15, 8, 10);
        probe_epoch(15, '{9, 8}, 1'b0);
        probe_hot_page(15 * 128 + 9);
        probe_scan_meet(15, '{8, 10});
        probe_disarm();
        probe_region(14, 35, 36);
        probe_epoch(14, '{35, 36}, 1'b1);
        final_pass_and_image();
      end
      default: fail($sformatf("unknown probe group %s", group));
    endcase
  endtask

  // Copy rates of the final pass, with the agents of the workload run and a region of eight pages
  // at the same place. The first final pass is quiet. The second needs a new ARM, and while it runs
  // the device writes one line every `interval` cycles on average, each gap drawn from half to one
  // and a half intervals so that the writes do not lock to the page boundaries. Each write goes to
  // a line that the page being copied has recalled already, and waits while that page is in its
  // last 64 lines, so that it meets the page and not the gap after it.
  function automatic void check_final_copy(pass_info pass, int pages);
    if (pass.pages != pages || pass.lines != pages * LINES_PER_PAGE)
      fail($sformatf("final pass copied %0d lines in %0d pages, %0d pages were dirty",
                     pass.lines, pass.pages, pages));
  endfunction

  task automatic dirty_and_stop(int pages [$]);
    foreach (pages[i])
      device.directed.push_back({pages[i][18:0], 10'(rng.range(0, LINES_PER_PAGE - 1))});
    quiesce();
    do_command(opcode_command(OP_STOP_AND_COPY));
  endtask

  task automatic final_pass_rates();
    int first_page;
    int last_page;
    int interval;
    int markers;
    int pages [$];
    bit [28:0] written [$];
    longint start;
    longint next_write;
    pass_info final_copy;
    if (!$value$plusargs("restart_interval=%d", interval))
      interval = 2048;
    first_page = 12 * 3 * 128 + 122;
    last_page = first_page + 7;
    for (int page = first_page; page <= last_page; page++)
      pages.push_back(page);
    do_command(region_command(first_page, last_page));

    // quiet pass
    arm_and_copy(pages.size());
    markers = reference.markers_seen;
    dirty_and_stop(pages);
    wait_markers(markers + 1, 60000);
    final_copy = reference.completed[reference.completed.size() - 1];
    check_final_copy(final_copy, pages.size());
    $display("FIGURE final_copy_rate_pct %.2f", copy_rate(final_copy));
    wait_cycles(80);
    reference.check_image(first_page, last_page);

    // pass with writes
    arm_and_copy(pages.size());
    markers = reference.markers_seen;
    dirty_and_stop(pages);
    start = core_cycle;
    next_write = -1;
    while (reference.markers_seen == markers) begin
      wait_cycles(1);
      if (core_cycle - start > 60000) begin
        fail("final pass with device writes did not end within 60000 cycles");
        finish_run();
      end
      if (reference.allocation.size() == 0)
        continue;
      if (next_write < 0) begin
        next_write = core_cycle + rng.range(interval / 2, interval * 3 / 2);
      end else if (core_cycle >= next_write && reference.allocation[$].line[9:0] < 10'd960) begin
        bit [28:0] latest;
        latest = reference.allocation[$].line;
        written.push_back({latest[28:10], 10'(rng.range(0, int'(latest[9:0])))});
        device_at[core_cycle + 1] = written[$];
        next_write = core_cycle + rng.range(interval / 2, interval * 3 / 2);
      end
    end
    final_copy = reference.completed[reference.completed.size() - 1];
    $display("final pass with writes: %0d writes, one in %0d cycles, %0d lines streamed for %0d pages",
             written.size(), interval, final_copy.lines, pages.size());
    if (written.size() == 0)
      fail("final pass ended before its first device write");

    // The base revision copies each page once and loses these writes
    check_final_copy(final_copy, pages.size());
    foreach (written[i])
      reference.exempt_line[written[i]] = 1'b1;

    $display("FIGURE final_restart_interval_cycles %0d", interval);
    $display("FIGURE final_restart_copy_rate_pct %.2f", copy_rate(final_copy));
    $display("FIGURE final_restart_net_rate_pct %.2f", final_copy.lines == 0 ? 0.0 :
             copy_rate(final_copy) * real'(pages.size() * LINES_PER_PAGE) / real'(final_copy.lines));
    quiesce();
    wait_cycles(80);
    reference.check_image(first_page, last_page);
  endtask

  task automatic run_rates(string group);
    if (reference.armed)
      probe_disarm();
    exact_agents();
    stop_traffic();
    read_error_per_thousand = 0;
    commit_late = 1'b0;
    case (group)
      "final": final_pass_rates();
      default: fail($sformatf("unknown rate group %s", group));
    endcase
  endtask

  function automatic void read_timing();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("cxl_period_ns=%f", cxl_period_ns))
      cxl_period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    // the cxl clock starts at a seed-dependent phase and drifts against the core clock
    cxl_offset_ns = 0.05 + real'((seed * 173) % 1100) / 1000.0;
  endfunction

  initial begin
    read_timing();
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    read_timing();
    #(cxl_offset_ns);
    forever begin
      #(cxl_period_ns / 2.0) cxl_clk = 1'b1;
      #(cxl_period_ns / 2.0) cxl_clk = 1'b0;
    end
  end

  initial begin
    read_timing();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("in_flight=%d", in_flight_for_rate))
      in_flight_for_rate = 36;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    rng = new(64'(seed));
    memory = new();
    reference = new(memory);
    $display("test %s seed %0d core %.3f ns cxl %.3f ns offset %.3f ns", test_name, seed,
             core_period_ns, cxl_period_ns, cxl_offset_ns);
    run_test();
    if ($value$plusargs("probe=%s", probe_group))
      run_probes(probe_group);
    if ($value$plusargs("rate=%s", rate_group))
      run_rates(rate_group);
    finish_run();
  end

endmodule
