`timescale 1ns/1ps

// Four-state reset test of dte_top, for the RTL and for a netlist that starts from X
module dte_reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 150;
  localparam int TRAFFIC_REQUESTS = 300;
  localparam int WAIT_LIMIT = 4000;
  localparam int CONTROLS = 7;

  // Clocks
  // The core period is 1.112 ns rather than 1.111 ns. In whole picoseconds a falling core edge,
  // where the bench moves the reset pins, then never meets a rising cxl edge, and no reset
  // case depends on how the simulator orders two events of one time step.
  logic core_clk;
  logic cxl_clk;

  initial begin
    core_clk = 1'b0;
    forever #0.556 core_clk = ~core_clk;
  end

  initial begin
    cxl_clk = 1'b0;
    forever #0.625 cxl_clk = ~cxl_clk;
  end

  // Ports
  // The core pin is low from time zero, as at power-up.
  logic core_rst_n = 1'b0;
  logic cxl_rst_n = 1'b1;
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
  wire [5:0] m_axi_arid;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [5:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b1;
  wire cs_valid;
  logic cs_ready = 1'b0;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  // Outputs that the check leaves out
  wire [34:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [575:0] cs_data;
  wire [15:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dte_top dut (.*);

  // Control outputs under check
  // Every one of them is low in a core reset, from edge e4 to edge e3' of the core clock.
  // Output ports left out:
  //   bi_req_addr, bi_req_tag      qualified by bi_req_valid
  //   m_axi_araddr, m_axi_arid     qualified by m_axi_arvalid
  //   m_axi_arlen, m_axi_arsize    constant burst fields, qualified by m_axi_arvalid
  //   m_axi_arburst                constant burst field, qualified by m_axi_arvalid
  //   cs_data                      qualified by cs_valid
  //   scan_out                     scan shift data, read only while scan_en is high
  wire [CONTROLS-1:0] control = {cs_valid, m_axi_arvalid, bi_req_valid, dev_wr_hold,
                                 m_axi_rready, bi_rsp_ready, cmd_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "cmd_ready";
      1: return "bi_rsp_ready";
      2: return "m_axi_rready";
      3: return "dev_wr_hold";
      4: return "bi_req_valid";
      5: return "m_axi_arvalid";
      default: return "cs_valid";
    endcase
  endfunction

  // Core edges counted since the core pin last changed
  longint core_cycle = 0;
  int low_edges = 0;
  int high_edges = 1000;
  int last_low_run = 0;

  task automatic count_edges();
    core_cycle++;
    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (high_edges == 0) begin
        last_low_run = low_edges;
      end
      low_edges = 0;
      high_edges++;
    end
  endtask

  always @(posedge core_clk) begin
    count_edges();
  end

  // Reset cases
  string case_name = "";
  int case_errors = 0;
  int case_cycles = 0;
  int total_errors = 0;
  bit [CONTROLS-1:0] reported = '0;
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  bit pins_low = 1'b1;
  string pin_names = "core_rst_n";
  bit checking = 1'b0;
  bit traffic_seen = 1'b0;

  function automatic void close_case();
    if (case_name == "") begin
      return;
    end
    if (case_cycles == 0) begin
      $error("RESET_X %s: no cycle was checked", case_name);
      case_errors++;
    end
    if (case_errors == 0) begin
      $display("RESET_X %s PASS: %0d core cycles checked", case_name, case_cycles);
    end else begin
      $error("RESET_X %s FAIL: %0d errors", case_name, case_errors);
    end
    total_errors += case_errors;
  endfunction

  function automatic void open_case(string name, bit needs_traffic);
    close_case();
    case_name = name;
    case_errors = 0;
    case_cycles = 0;
    reported = '0;
    if (needs_traffic && !traffic_seen) begin
      $error("RESET_X %s: no copy traffic before the reset", name);
      case_errors++;
    end
    traffic_seen = 1'b0;
  endfunction

  // The edge at which the values seen now are sampled, named after the pins' last change
  function automatic string edge_name();
    if (pins_low) begin
      return $sformatf("edge e%0d after %s fell", core_cycle + 1 - fall_cycle, pin_names);
    end
    return $sformatf("edge e%0d' after %s rose", core_cycle + 1 - rise_cycle, pin_names);
  endfunction

  function automatic void control_error(int index, string what);
    case_errors++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $error("RESET_X %s: %s %s at core cycle %0d, %s", case_name, control_name(index), what,
             core_cycle + 1, edge_name());
    end
  endfunction

  // Checks, at the falling edge on the values that the next rising edge samples
  task automatic check_controls();
    bit in_reset;
    in_reset = low_edges >= 3 || (low_edges == 0 && high_edges <= 2 && last_low_run >= 3);
    if (low_edges >= 3) begin
      checking = 1'b1;
    end
    if (!checking) begin
      return;
    end
    case_cycles++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        control_error(index, "is unknown");
      end else if (in_reset && control[index]) begin
        control_error(index, "is high in core reset");
      end
    end
  endtask

  // Traffic
  bit traffic = 1'b0;
  logic [18:0] page_base = '0;
  logic [28:0] recent_line = '0;
  int hold_run = 0;
  int requests = 0;
  int completions = 0;

  function automatic logic [28:0] random_line();
    if ($urandom_range(15) == 0) begin
      return 29'h1800_0000 + 29'($urandom_range(1 << 20));
    end
    if ($urandom_range(31) == 0) begin
      return recent_line;
    end
    return {page_base + 19'($urandom_range(3)), 10'($urandom_range(1023))};
  endfunction

  // Command port
  logic [63:0] commands [$];
  bit command_fire = 1'b0;

  task automatic command_port();
    if (command_fire) begin
      void'(commands.pop_front());
    end
    cmd_valid = commands.size() != 0;
    cmd_data = cmd_valid ? commands[0] : '0;
    command_fire = cmd_valid && cmd_ready === 1'b1;
  endtask

  // Device observe port, with the stall from the third cycle of a hold
  task automatic device_port();
    hold_run = (dev_wr_hold !== 1'b0) ? hold_run + 1 : 0;
    dev_wr_valid = traffic && hold_run < 3 && $urandom_range(1) == 1;
    dev_wr_addr = random_line();
  endtask

  // Recall agent
  logic [5:0] recall_tag [$];
  longint recall_due [$];
  bit request_fire = 1'b0;
  logic [5:0] request_tag = '0;
  bit response_fire = 1'b0;

  task automatic recall_agent();
    if (request_fire) begin
      recall_tag.push_back(request_tag);
      recall_due.push_back(core_cycle + longint'($urandom_range(4, 24)));
      requests++;
    end
    if (response_fire) begin
      bi_rsp_valid = 1'b0;
    end
    if (!bi_rsp_valid && recall_due.size() != 0 && recall_due[0] <= core_cycle) begin
      bi_rsp_valid = 1'b1;
      bi_rsp_tag = recall_tag.pop_front();
      void'(recall_due.pop_front());
    end
    bi_req_ready = $urandom_range(7) != 0;
    request_fire = bi_req_valid === 1'b1 && bi_req_ready;
    request_tag = bi_req_tag;
    if (request_fire) begin
      recent_line = bi_req_addr;
    end
    response_fire = bi_rsp_valid && bi_rsp_ready === 1'b1;
  endtask

  // Memory
  logic [5:0] read_id [$];
  longint read_due [$];
  bit address_fire = 1'b0;
  logic [5:0] address_id = '0;
  bit data_fire = 1'b0;

  task automatic read_agent();
    if (address_fire) begin
      read_id.push_back(address_id);
      read_due.push_back(core_cycle + longint'($urandom_range(4, 24)));
    end
    if (data_fire) begin
      m_axi_rvalid = 1'b0;
      completions++;
    end
    if (!m_axi_rvalid && read_due.size() != 0 && read_due[0] <= core_cycle) begin
      m_axi_rvalid = 1'b1;
      m_axi_rid = read_id.pop_front();
      m_axi_rdata = {16{$urandom()}};
      m_axi_rresp = ($urandom_range(63) == 0) ? 2'b10 : 2'b00;
      void'(read_due.pop_front());
    end
    m_axi_arready = $urandom_range(7) != 0;
    address_fire = m_axi_arvalid === 1'b1 && m_axi_arready;
    address_id = m_axi_arid;
    data_fire = m_axi_rvalid && m_axi_rready === 1'b1;
  endtask

  task automatic stream_sink();
    cs_ready = $urandom_range(3) != 0;
  endtask

  task automatic host_port();
    host_wr_valid = traffic && $urandom_range(1) == 1;
    host_wr_addr = random_line();
  endtask

  always @(negedge core_clk) begin
    check_controls();
    command_port();
    device_port();
    recall_agent();
    read_agent();
    stream_sink();
  end

  always @(negedge cxl_clk) begin
    host_port();
  end

  // Sequence
  task automatic pulse_reset(bit core, bit cxl);
    if (!pins_low) begin
      @(negedge core_clk);
      core_rst_n = !core;
      cxl_rst_n = !cxl;
      pin_names = core ? (cxl ? "core_rst_n and cxl_rst_n" : "core_rst_n") : "cxl_rst_n";
      pins_low = 1'b1;
      fall_cycle = core_cycle;
    end
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    cxl_rst_n = 1'b1;
    pins_low = 1'b0;
    rise_cycle = core_cycle;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  // Region of two pages from first, then ARM, and wait until the copy is well under way
  task automatic start_copy(logic [18:0] first);
    page_base = first;
    commands.push_back({4'h1, 9'd0, first + 19'd1, 13'd0, first});
    commands.push_back({4'h2, 60'd0});
    for (int cycle = 0; cycle < WAIT_LIMIT && !traffic_seen; cycle++) begin
      @(negedge core_clk);
      traffic_seen = requests - completions > 8 && requests > TRAFFIC_REQUESTS;
    end
  endtask

  // Up to a limit, until every output in want is high
  task automatic wait_for(logic [CONTROLS-1:0] want);
    for (int cycle = 0; cycle < WAIT_LIMIT && (control & want) !== want; cycle++) begin
      @(negedge core_clk);
    end
  endtask

  function automatic void show_reset(string pin);
    $display("RESET_X %s: %s asserted at core cycle %0d with %0d lines at the agents, outputs %b (%s)",
             case_name, pin, core_cycle, requests - completions, control,
             "cs_valid m_axi_arvalid bi_req_valid dev_wr_hold m_axi_rready bi_rsp_ready cmd_ready");
    requests = 0;
    completions = 0;
  endfunction

  // Outputs before the first reset has acted
  initial begin
    @(negedge core_clk);
    $display("RESET_X power-up: outputs %b at core cycle %0d", control, core_cycle);
  end

  initial begin
    // Power-up with the core pin alone, so the cxl domain is never reset before the next case
    open_case("core", 1'b0);
    pulse_reset(1'b1, 1'b0);
    settle(SETTLE_CYCLES);

    open_case("cxl", 1'b0);
    pulse_reset(1'b0, 1'b1);
    settle(SETTLE_CYCLES);

    open_case("both", 1'b0);
    pulse_reset(1'b1, 1'b1);
    settle(SETTLE_CYCLES);

    // Copy traffic from here to the end
    traffic = 1'b1;
    start_copy(19'd0);
    wait_for(7'b1011000);
    open_case("core_mid", 1'b1);
    show_reset("core_rst_n");
    pulse_reset(1'b1, 1'b0);
    settle(SETTLE_CYCLES);

    start_copy(19'd16);
    commands.push_back({4'h3, 60'd0});
    open_case("cxl_mid", 1'b1);
    show_reset("cxl_rst_n");
    pulse_reset(1'b0, 1'b1);
    settle(4 * SETTLE_CYCLES);

    close_case();
    $display("RESET_X end: %0d errors in %0d core cycles", total_errors, core_cycle);
    $finish;
  end

endmodule
