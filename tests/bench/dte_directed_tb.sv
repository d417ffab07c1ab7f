`timescale 1ns/1ps

// Directed cases on the bitmap banks and the claim arbiter, with agents that answer in fixed time
module dte_directed_tb;
  import dte_ref_pkg::LINES_PER_PAGE;
  import dte_ref_pkg::OP_REGION;
  import dte_ref_pkg::OP_ARM;
  import dte_ref_pkg::OP_EPOCH_CLOSE;
  import dte_ref_pkg::page_of_bank;
  import dte_ref_pkg::bank_of_page;

  localparam int RECALL_CYCLES = 4;
  localparam int READ_CYCLES = 4;

  // Clocks and resets
  real core_period_ns = 1.111;
  real cxl_period_ns = 1.25;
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
  logic bi_req_ready = 1'b1;
  wire [28:0] bi_req_addr;
  wire [5:0] bi_req_tag;
  logic bi_rsp_valid = 1'b0;
  wire bi_rsp_ready;
  logic [5:0] bi_rsp_tag = '0;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b1;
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
  logic cs_ready = 1'b1;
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
  string case_name;
  longint cycle = 0;
  longint max_cycles = 400000;
  int errors = 0;
  bit finished = 1'b0;

  bit [63:0] command_queue [$];
  bit command_presenting = 1'b0;
  bit [29:0] device_queue [$];
  int hold_cycles = 0;

  int response_tag [$];
  longint response_due [$];
  int read_tag [$];
  longint read_due [$];

  // what the stream showed
  int markers = 0;
  int region_first = 0;
  int region_last = -1;
  longint write_cycle [int];
  longint copy_cycle [int][$];
  int copy_order [$];
  int recall_page [$];
  longint recall_first [$];
  longint recall_last [$];
  bit [63:0] port_trace = 64'hcbf29ce484222325;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // Agents, once a cycle at the falling edge
  always @(negedge core_clk) begin
    if (!finished)
      agents();
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic agents();
    if (core_rst_n && cxl_rst_n)
      trace_ports();

    // command port
    if (command_presenting && cmd_ready === 1'b1) begin
      $display("cycle %0d: command %016h accepted", cycle, cmd_data);
      command_presenting = 1'b0;
    end
    if (!command_presenting && command_queue.size() > 0) begin
      cmd_data = command_queue.pop_front();
      command_presenting = 1'b1;
    end
    cmd_valid = command_presenting;

    // device port: a write waits from the second cycle of a hold on
    hold_cycles = dev_wr_hold === 1'b1 ? hold_cycles + 1 : 0;
    dev_wr_valid = 1'b0;
    if (device_queue.size() > 0 && hold_cycles < 2) begin
      {dev_wr_valid, dev_wr_addr} = device_queue.pop_front();
      if (dev_wr_valid)
        write_cycle[int'(dev_wr_addr[28:10])] = cycle;
    end

    // recall and read agents
    if (bi_req_valid === 1'b1) begin
      response_tag.push_back(int'(bi_req_tag));
      response_due.push_back(cycle + RECALL_CYCLES);
      recall_line(bi_req_addr);
    end
    if (bi_rsp_valid && bi_rsp_ready === 1'b1)
      bi_rsp_valid = 1'b0;
    if (!bi_rsp_valid && response_due.size() > 0 && response_due[0] <= cycle) begin
      bi_rsp_tag = 6'(response_tag.pop_front());
      void'(response_due.pop_front());
      bi_rsp_valid = 1'b1;
    end
    if (m_axi_arvalid === 1'b1) begin
      read_tag.push_back(int'(m_axi_arid));
      read_due.push_back(cycle + READ_CYCLES);
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1)
      m_axi_rvalid = 1'b0;
    if (!m_axi_rvalid && read_due.size() > 0 && read_due[0] <= cycle) begin
      m_axi_rid = 6'(read_tag.pop_front());
      void'(read_due.pop_front());
      m_axi_rdata = {8{64'(cycle)}};
      m_axi_rvalid = 1'b1;
    end
    m_axi_rlast = m_axi_rvalid;

    // copy stream
    if (cs_valid === 1'b1)
      stream_beat(cs_data[575:512]);

    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: case %s exceeds %0d cycles", case_name, max_cycles));
      finish_run();
    end
  endtask

  function automatic void stream_beat(bit [63:0] header);
    int page;
    if (header[63]) begin
      markers++;
      $display("cycle %0d: marker of pass %0d, %0d pages", cycle, markers - 1, cs_data[63:32]);
      return;
    end
    if (header[9:0] != 0)
      return;
    page = int'(header[28:10]);
    if (page < region_first || page > region_last)
      fail($sformatf("page %0d copied in pass %0d lies outside the region %0d..%0d", page, header[47:32],
                     region_first, region_last));
    copy_cycle[page].push_back(cycle);
    copy_order.push_back(page);
  endfunction

  // Every output in every cycle out of reset, folded into one word, so that two runs can be compared
  // at the ports
  function automatic void trace_ports();
    bit [767:0] outputs;
    outputs = {cs_data, cs_valid, cmd_ready, dev_wr_hold, bi_req_valid, bi_req_addr, bi_req_tag, bi_rsp_ready,
               m_axi_arvalid, m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_rready,
               scan_out};
    for (int chunk = 0; chunk < 12; chunk++)
      port_trace = (port_trace ^ outputs[64 * chunk +: 64]) * 64'h100000001b3;
  endfunction

  // First and last line recall of each page copy
  function automatic void recall_line(bit [28:0] line);
    if (line[9:0] == 0) begin
      recall_page.push_back(int'(line[28:10]));
      recall_first.push_back(cycle);
      recall_last.push_back(-1);
    end else if (line[9:0] == 10'(LINES_PER_PAGE - 1) && recall_page.size() > 0
                 && recall_page[$] == int'(line[28:10])) begin
      recall_last[$] = cycle;
    end
  endfunction

  // Scenario helpers, just after the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
    #(0.05);
  endtask

  task automatic command(bit [3:0] opcode, int first_page = 0, int last_page = 0);
    bit [63:0] data;
    data = '0;
    data[63:60] = opcode;
    if (opcode == OP_REGION) begin
      data[18:0] = first_page[18:0];
      data[50:32] = last_page[18:0];
      region_first = first_page;
      region_last = last_page;
    end
    command_queue.push_back(data);
    while (command_queue.size() > 0 || command_presenting)
      wait_cycles(1);
  endtask

  task automatic wait_markers(int count);
    while (markers < count)
      wait_cycles(1);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("port trace %016h", port_trace);
    $display("summary: case %s, %0d markers, %0d pages written, %0d errors", case_name, markers,
             write_cycle.num(), errors);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Every page written must be copied by a pass that starts it after the write
  task automatic check_copies_after_writes();
    foreach (write_cycle[page]) begin
      bit covered;
      covered = 1'b0;
      if (copy_cycle.exists(page))
        foreach (copy_cycle[page][i])
          if (copy_cycle[page][i] > write_cycle[page])
            covered = 1'b1;
      if (!covered)
        fail($sformatf("page %0d (bank %0d, word %0d) written at cycle %0d is not copied after it",
                       page, bank_of_page(page), page >> 7, write_cycle[page]));
    end
  endtask

  // Cases
  // Bursts of one device write a cycle to distinct pages of one word of bank 4, while a scan pass
  // reads the bank's lower words. Sets to that word queue in the low slots, and the starvation
  // guard grants the scan every fifth read while they wait. A set must be merged only into a read
  // of its own word, so the pass claims no page outside the region and every page written is
  // copied. The bursts start and break at different cycles, so that the guard's scan reads meet
  // the queue in several states.
  task automatic case_queue_merge();
    int word;
    int first_page;
    int page;
    word = page_of_bank(4, 200, 0) >> 7;
    first_page = word * 128;
    command(OP_REGION, first_page, first_page + 79);
    command(OP_ARM);
    wait_markers(1);

    command(OP_EPOCH_CLOSE);
    page = first_page;
    for (int burst = 0; burst < 8; burst++) begin
      wait_cycles(20 + burst);
      for (int i = 0; i < 10; i++) begin
        if (i == burst + 1)
          device_queue.push_back('0);
        device_queue.push_back({1'b1, 19'(page), 10'(37 * i)});
        page++;
      end
      while (device_queue.size() > 0)
        wait_cycles(1);
    end
    wait_markers(2);

    command(OP_EPOCH_CLOSE);
    wait_markers(3);
    check_copies_after_writes();
  endtask

  // Three claims around a take of bank 4. Words w - 1 and w lie at one bank address in banks 3
  // and 4, and word w + 1 at the next address in bank 6, so a quiet scan finds in banks 3 and 4 in
  // one cycle and in bank 6 two cycles later. The claim ready is registered, and a bank taken in
  // a cycle is no request in it. With bank 3 served last, bank 4 goes first and the grant of its
  // take goes to bank 3, the only other claim then; bank 6 comes last. Were bank 4 still counted
  // as a request in its take, the grant would be lost on it and bank 6, above bank 4, would pass
  // bank 3.
  task automatic case_claim_order();
    int word;
    int pages [3];
    string seen;
    string expected;
    word = page_of_bank(4, 5, 0) >> 7;
    pages = '{word * 128 + 64, (word - 1) * 128 + 127, (word + 1) * 128};
    if (bank_of_page(pages[1]) != 3 || bank_of_page(pages[2]) != 6 || (word + 1) % 12 != 0)
      fail("claim order: the pages are not where the case needs them");
    command(OP_REGION, pages[1], pages[2]);
    command(OP_ARM);
    wait_markers(1);

    // a claim of bank 3 alone, so that it is the last bank served
    device_queue.push_back({1'b1, 19'(pages[1]), 10'd5});
    wait_cycles(100);
    command(OP_EPOCH_CLOSE);
    wait_markers(2);

    foreach (pages[i])
      device_queue.push_back({1'b1, 19'(pages[i]), 10'(i)});
    wait_cycles(100);
    copy_order.delete();
    command(OP_EPOCH_CLOSE);
    wait_markers(3);
    seen = "";
    expected = "";
    foreach (copy_order[i])
      seen = {seen, $sformatf(" %0d", copy_order[i])};
    foreach (pages[i])
      expected = {expected, $sformatf(" %0d", pages[i])};
    $display("claim order: pages%s, expected%s", seen, expected);
    if (seen != expected)
      fail($sformatf("claim order: pages copied as%s, expected%s (banks 4, 3, 6)", seen, expected));
  endtask

  // Claims of one word, two or three in each scan pass. Device writes to a bit below the scan bit
  // put a set between the first two claim reads, so the second page is still counting down in queue
  // slot 1 when the idle sequencer takes the first, and it carries the rest of its countdown into
  // slot 0. The writes come one cycle later in each pass, so that the carried count takes several
  // values, with bit 2 both clear and set. Whatever it is, it runs out during the first page's copy
  // of 1,024 lines: each later copy of the pass must start in the cycle after the last line of the
  // page before, in bit order, and every write must be copied after it. No port shows the carried
  // count, and checks/mutant_tests.mk compares the port trace of a run with its bit 2 inverted.
  task automatic case_claim_countdown();
    int word;
    int first_page;
    int passes;
    int pass_start;
    word = page_of_bank(5, 9, 0) >> 7;
    first_page = word * 128;
    command(OP_REGION, first_page, first_page + 3);
    command(OP_ARM);
    wait_markers(1);

    passes = 8;
    for (int pass = 0; pass < passes; pass++) begin
      device_queue.push_back({1'b1, 19'(first_page + 1), 10'(pass)});
      device_queue.push_back({1'b1, 19'(first_page + 2), 10'(pass)});
      wait_cycles(100);
      pass_start = recall_page.size();
      command(OP_EPOCH_CLOSE);
      wait_cycles(14 + pass);
      device_queue.push_back({1'b1, 19'(first_page), 10'(pass)});
      device_queue.push_back('0);
      device_queue.push_back({1'b1, 19'(first_page), 10'(pass + 100)});
      wait_markers(pass + 2);

      // copies of the pass
      for (int i = pass_start; i < recall_page.size(); i++) begin
        $display("claim countdown: pass %0d, page %0d recalled from cycle %0d to %0d", pass + 1,
                 recall_page[i], recall_first[i], recall_last[i]);
        if (recall_last[i] < 0)
          fail($sformatf("claim countdown: the last line of page %0d was not recalled", recall_page[i]));
        if (i == pass_start)
          continue;
        if (recall_page[i] <= recall_page[i - 1])
          fail($sformatf("claim countdown: page %0d copied after page %0d of the same word", recall_page[i],
                         recall_page[i - 1]));
        if (recall_first[i] != recall_last[i - 1] + 1)
          fail($sformatf("claim countdown: page %0d starts %0d cycles after the last line of page %0d",
                         recall_page[i], recall_first[i] - recall_last[i - 1], recall_page[i - 1]));
      end
      if (recall_page.size() - pass_start < 2)
        fail($sformatf("claim countdown: pass %0d copies %0d pages, two or more expected", pass + 1,
                       recall_page.size() - pass_start));
    end

    command(OP_EPOCH_CLOSE);
    wait_markers(passes + 2);
    check_copies_after_writes();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(0.3);
    forever begin
      #(cxl_period_ns / 2.0) cxl_clk = 1'b1;
      #(cxl_period_ns / 2.0) cxl_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "queue_merge";
    $display("case %s", case_name);
    wait_cycles(12);
    core_rst_n = 1'b1;
    cxl_rst_n = 1'b1;
    wait_cycles(24);
    case (case_name)
      "queue_merge": case_queue_merge();
      "claim_order": case_claim_order();
      "claim_countdown": case_claim_countdown();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish_run();
  end

endmodule
