// Dirty-page tracking and checkpoint engine for one HBM3E stack
module dte_top #(
  parameter int IN_FLIGHT     = 36,
  parameter int COMMIT_CYCLES = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cxl_clk,
  input  logic         cxl_rst_n,

  // device write observe
  input  logic         dev_wr_valid,
  input  logic [28:0]  dev_wr_addr,
  output logic         dev_wr_hold,

  // host write observe
  input  logic         host_wr_valid,
  input  logic [28:0]  host_wr_addr,

  // back-invalidate recall
  output logic         bi_req_valid,
  input  logic         bi_req_ready,
  output logic [28:0]  bi_req_addr,
  output logic [5:0]   bi_req_tag,
  input  logic         bi_rsp_valid,
  output logic         bi_rsp_ready,
  input  logic [5:0]   bi_rsp_tag,

  // AXI4 read
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [34:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  // Single-beat reads, so rlast carries nothing the engine needs
  input  logic         m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // copy stream
  output logic         cs_valid,
  input  logic         cs_ready,
  output logic [575:0] cs_data,

  // command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in the layout flow
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // Resets and crossings
  logic core_rst;
  logic cxl_rst;
  logic armed;
  logic armed_cxl;
  logic core_reset_cxl;
  logic cxl_reset_core;

  dte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  dte_reset_sync u_cxl_reset (
    .clk       (cxl_clk),
    .rst_n_pin (cxl_rst_n),
    .rst       (cxl_rst)
  );

  // A synchronizer must see exactly one flop as its source, and armed is a state decode
  logic armed_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= armed;
    end
  end

  dte_sync #(.WIDTH(2)) u_to_cxl (
    .clk (cxl_clk),
    .d   ({core_rst, armed_q}),
    .q   ({core_reset_cxl, armed_cxl})
  );

  dte_sync #(.WIDTH(1)) u_to_core (
    .clk (core_clk),
    .d   (cxl_rst),
    .q   (cxl_reset_core)
  );

  // Root clock gates
  // The host side also runs during a core reset, so that the FIFO's write pointer meets
  // the read pointer at zero.
  logic log_enable;
  logic copy_enable;
  logic host_enable;
  logic gclk_log;
  logic gclk_copy;
  logic gclk_host;

  always_ff @(posedge cxl_clk) begin
    host_enable <= armed_cxl | cxl_rst | core_reset_cxl;
  end

  // The synchronized reset also opens each gate directly. Through the enable flop alone the
  // registers behind a gate would take their reset one edge after the free-running ones.
  logic log_gate_enable;
  logic copy_gate_enable;
  logic host_gate_enable;

  assign log_gate_enable  = log_enable | core_rst;
  assign copy_gate_enable = copy_enable | core_rst;
  assign host_gate_enable = host_enable | cxl_rst;

  dte_clock_gate u_log_gate (
    .clk         (core_clk),
    .enable      (log_gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk_log)
  );

  dte_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (copy_gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk_copy)
  );

  dte_clock_gate u_host_gate (
    .clk         (cxl_clk),
    .enable      (host_gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk_host)
  );

  // Control
  logic              logging;
  logic [18:0]       region_first;
  logic [18:0]       region_last;
  logic              clear_start;
  logic              start_full;
  logic              start_scan;
  logic [15:0]       pass_number;
  logic              pass_final;
  logic              marker_push;
  logic              final_marker_sent;
  logic              dev_out_of_range;
  logic              host_out_of_range;
  logic              host_overflow;
  logic [31:0]       out_of_range_count;
  logic              host_lost;
  logic              command_error;
  logic              issue_pending;
  logic              copy_pending;
  logic [11:0]       clear_done;
  logic              responses_ready;

  dte_ctrl u_ctrl (
    .clk                (core_clk),
    .rst                (core_rst),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .responses_ready    (responses_ready),
    .cmd_data           (cmd_data),
    .armed              (armed),
    .logging            (logging),
    .region_first       (region_first),
    .region_last        (region_last),
    .clear_start        (clear_start),
    .clear_done         (clear_done),
    .start_full         (start_full),
    .start_scan         (start_scan),
    .pass_number        (pass_number),
    .pass_final         (pass_final),
    .marker_push        (marker_push),
    .final_marker_sent  (final_marker_sent),
    .out_of_range       ({host_out_of_range, dev_out_of_range}),
    .host_overflow      (host_overflow),
    .cxl_reset_active   (cxl_reset_core),
    .out_of_range_count (out_of_range_count),
    .host_lost          (host_lost),
    .command_error      (command_error),
    .dev_wr_hold        (dev_wr_hold),
    .issue_pending      (issue_pending),
    .copy_pending       (copy_pending),
    .log_enable         (log_enable),
    .copy_enable        (copy_enable)
  );

  // Device observe
  logic        hold_hazard;
  logic        queue_backpressure;
  logic        dev_obs_valid;
  logic [28:0] dev_obs_addr;
  logic        dev_seen_valid;
  logic [28:0] dev_seen_addr;

  dte_obs_dev u_obs_dev (
    .clk                (gclk_log),
    .rst                (core_rst),
    .dev_wr_valid       (dev_wr_valid),
    .dev_wr_addr        (dev_wr_addr),
    .dev_wr_hold        (dev_wr_hold),
    .armed              (armed),
    .logging            (logging),
    .region_first       (region_first),
    .region_last        (region_last),
    .hold_hazard        (hold_hazard),
    .queue_backpressure (queue_backpressure),
    .obs_valid          (dev_obs_valid),
    .obs_addr           (dev_obs_addr),
    .out_of_range       (dev_out_of_range),
    .dev_seen_valid     (dev_seen_valid),
    .dev_seen_addr      (dev_seen_addr)
  );

  // Host observe and crossing
  logic        host_fifo_valid;
  logic [28:0] host_fifo_data;
  logic        host_read_valid;
  logic [28:0] host_read_data;
  logic        host_read_ready;
  logic        host_obs_valid;
  logic [28:0] host_obs_addr;
  logic        host_stall;
  /* verilator lint_off UNUSEDSIGNAL */
  // Lost host writes reach the core as the FIFO's overflow pulse
  logic        host_fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */

  dte_obs_host u_obs_host (
    .clk           (gclk_host),
    .rst           (cxl_rst),
    .host_wr_valid (host_wr_valid),
    .host_wr_addr  (host_wr_addr),
    .fifo_valid    (host_fifo_valid),
    .fifo_data     (host_fifo_data)
  );

  dte_async_fifo #(.DEPTH(16), .WIDTH(29)) u_host_fifo (
    .wclk         (gclk_host),
    .wrst         (cxl_rst),
    .w_peer_reset (core_reset_cxl),
    .w_valid      (host_fifo_valid),
    .w_data       (host_fifo_data),
    .w_full       (host_fifo_full),
    .rclk         (core_clk),
    .rrst         (core_rst),
    .r_peer_reset (cxl_reset_core),
    .r_valid      (host_read_valid),
    .r_data       (host_read_data),
    .r_ready      (host_read_ready),
    .r_overflow   (host_overflow)
  );

  dte_obs_check u_host_check (
    .clk          (gclk_log),
    .rst          (core_rst),
    .armed        (armed),
    .logging      (logging),
    .region_first (region_first),
    .region_last  (region_last),
    .stall        (host_stall),
    .in_valid     (host_read_valid),
    .in_addr      (host_read_data),
    .in_ready     (host_read_ready),
    .out_valid    (host_obs_valid),
    .out_addr     (host_obs_addr),
    .out_of_range (host_out_of_range)
  );

  // Filters
  logic        claim_flush_any;
  logic        dev_set_valid;
  logic [3:0]  dev_set_bank;
  logic [7:0]  dev_set_address;
  logic [6:0]  dev_set_bit;
  logic        host_set_valid;
  logic [3:0]  host_set_bank;
  logic [7:0]  host_set_address;
  logic [6:0]  host_set_bit;

  dte_filter u_dev_filter (
    .clk         (gclk_log),
    .rst         (core_rst),
    .logging     (logging),
    .flush       (claim_flush_any),
    .stall_in    (1'b0),
    .valid       (dev_obs_valid),
    .addr        (dev_obs_addr),
    .set_valid   (dev_set_valid),
    .set_bank    (dev_set_bank),
    .set_address (dev_set_address),
    .set_bit     (dev_set_bit)
  );

  dte_filter u_host_filter (
    .clk         (gclk_log),
    .rst         (core_rst),
    .logging     (logging),
    .flush       (claim_flush_any),
    .stall_in    (host_stall),
    .valid       (host_obs_valid),
    .addr        (host_obs_addr),
    .set_valid   (host_set_valid),
    .set_bank    (host_set_bank),
    .set_address (host_set_address),
    .set_bit     (host_set_bit)
  );

  // Bitmap banks
  logic [11:0]       queue_high;
  logic [11:0]       host_accept;
  logic [11:0]       scan_done;
  logic [11:0]       found_valid;
  logic [11:0][18:0] found_page;
  logic [11:0]       found_ready;
  logic [11:0]       claim_flush;

  for (genvar b = 0; b < 12; b++) begin : g_bank
    dte_bank #(.BANK(b)) u_bank (
      .clk         (gclk_log),
      .rst         (core_rst),
      .set_valid   ({host_set_valid, dev_set_valid}),
      .set_bank    ({host_set_bank, dev_set_bank}),
      .set_address ({host_set_address, dev_set_address}),
      .set_bit     ({host_set_bit, dev_set_bit}),
      .clear_start (clear_start),
      .scan_start  (start_scan),
      .queue_high  (queue_high[b]),
      .host_accept (host_accept[b]),
      .clear_done  (clear_done[b]),
      .scan_done   (scan_done[b]),
      .found_valid (found_valid[b]),
      .found_page  (found_page[b]),
      .found_ready (found_ready[b]),
      .claim_flush (claim_flush[b])
    );
  end

  assign queue_backpressure = |queue_high;
  assign claim_flush_any    = |claim_flush;

  // Host sets wait while their bank's queue is above the host level
  logic host_bank_accept;

  always_comb begin
    host_bank_accept = 1'b0;
    for (int b = 0; b < 12; b++) begin
      if (host_set_bank == 4'(b)) begin
        host_bank_accept = host_accept[b];
      end
    end
  end

  assign host_stall = host_set_valid & ~host_bank_accept;

  // Claim, issue and copy
  logic        page_valid;
  logic [18:0] page;
  logic        page_ready;
  logic        pass_end;

  dte_claim #(.COMMIT_CYCLES(COMMIT_CYCLES)) u_claim (
    .clk          (gclk_copy),
    .rst          (core_rst),
    .start_full   (start_full),
    .start_scan   (start_scan),
    .region_first (region_first),
    .region_last  (region_last),
    .found_valid  (found_valid),
    .found_page   (found_page),
    .found_ready  (found_ready),
    .scan_done    (scan_done),
    .page_valid   (page_valid),
    .page         (page),
    .page_ready   (page_ready),
    .marker_push  (marker_push),
    .pass_end     (pass_end)
  );

  logic         buffer_write;
  logic [6:0]   buffer_write_slot;
  logic         buffer_write_error;
  logic [511:0] buffer_write_data;
  logic         slot_release;
  logic         record_push;
  logic         record_marker;
  logic [6:0]   record_slot;
  logic [15:0]  record_pass;
  logic         record_final;
  logic [18:0]  record_page;
  logic [9:0]   record_line;
  logic [28:0]  record_lines;
  logic [18:0]  record_pages;
  logic [31:0]  record_out_of_range;
  logic         record_host_lost;
  logic         record_command_error;
  logic         record_ready;

  dte_issue #(.IN_FLIGHT(IN_FLIGHT), .COMMIT_CYCLES(COMMIT_CYCLES)) u_issue (
    .clk                  (gclk_copy),
    .rst                  (core_rst),
    .page_valid           (page_valid),
    .page                 (page),
    .page_ready           (page_ready),
    .pass_end             (pass_end),
    .marker_push          (marker_push),
    .pass_number          (pass_number),
    .pass_final           (pass_final),
    .out_of_range_count   (out_of_range_count),
    .host_lost            (host_lost),
    .command_error        (command_error),
    .dev_seen_valid       (dev_seen_valid),
    .dev_seen_addr        (dev_seen_addr),
    .dev_wr_hold          (dev_wr_hold),
    .queue_backpressure   (queue_backpressure),
    .hold_hazard          (hold_hazard),
    .responses_ready      (responses_ready),
    .bi_req_valid         (bi_req_valid),
    .bi_req_ready         (bi_req_ready),
    .bi_req_addr          (bi_req_addr),
    .bi_req_tag           (bi_req_tag),
    .bi_rsp_valid         (bi_rsp_valid),
    .bi_rsp_ready         (bi_rsp_ready),
    .bi_rsp_tag           (bi_rsp_tag),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arid           (m_axi_arid),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rresp          (m_axi_rresp),
    .buffer_write         (buffer_write),
    .buffer_write_slot    (buffer_write_slot),
    .buffer_write_error   (buffer_write_error),
    .buffer_write_data    (buffer_write_data),
    .slot_release         (slot_release),
    .record_push          (record_push),
    .record_marker        (record_marker),
    .record_slot          (record_slot),
    .record_pass          (record_pass),
    .record_final         (record_final),
    .record_page          (record_page),
    .record_line          (record_line),
    .record_lines         (record_lines),
    .record_pages         (record_pages),
    .record_out_of_range  (record_out_of_range),
    .record_host_lost     (record_host_lost),
    .record_command_error (record_command_error),
    .record_ready         (record_ready),
    .work_pending         (issue_pending)
  );

  dte_copy u_copy (
    .clk                  (gclk_copy),
    .rst                  (core_rst),
    .buffer_write         (buffer_write),
    .buffer_write_slot    (buffer_write_slot),
    .buffer_write_error   (buffer_write_error),
    .buffer_write_data    (buffer_write_data),
    .slot_release         (slot_release),
    .record_push          (record_push),
    .record_marker        (record_marker),
    .record_slot          (record_slot),
    .record_pass          (record_pass),
    .record_final         (record_final),
    .record_page          (record_page),
    .record_line          (record_line),
    .record_lines         (record_lines),
    .record_pages         (record_pages),
    .record_out_of_range  (record_out_of_range),
    .record_host_lost     (record_host_lost),
    .record_command_error (record_command_error),
    .record_ready         (record_ready),
    .cs_valid             (cs_valid),
    .cs_ready             (cs_ready),
    .cs_data              (cs_data),
    .final_marker_sent    (final_marker_sent),
    .work_pending         (copy_pending)
  );

endmodule
