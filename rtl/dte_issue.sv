// Line sequencer, in-flight table, hazard match and the recall and read ports.
// We walk the lines of each page from the claim queue, giving every line an in-flight entry
// and the next copy-buffer slot, and send its recall with the entry as tag. A recall
// response queues the entry's AXI read, and its read data goes straight to the entry's slot
// and frees the entry, which the sequencer may reuse in that same cycle. Every observed
// device write is matched against all live entries to raise dev_wr_hold.
module dte_issue #(
  parameter int IN_FLIGHT     = 36,
  parameter int COMMIT_CYCLES = 24
) (
  input  logic         clk,
  input  logic         rst,

  // page queue and pass
  input  logic         page_valid,
  input  logic [18:0]  page,
  output logic         page_ready,
  input  logic         pass_end,
  output logic         marker_push,
  input  logic [15:0]  pass_number,
  input  logic         pass_final,
  input  logic [31:0]  out_of_range_count,
  input  logic         host_lost,
  input  logic         command_error,

  // hold
  input  logic         dev_seen_valid,
  input  logic [28:0]  dev_seen_addr,
  input  logic         dev_wr_hold,
  input  logic         queue_backpressure,
  output logic         hold_hazard,

  // recall port
  input  logic         responses_ready,
  output logic         bi_req_valid,
  input  logic         bi_req_ready,
  output logic [28:0]  bi_req_addr,
  output logic [5:0]   bi_req_tag,
  input  logic         bi_rsp_valid,
  output logic         bi_rsp_ready,
  input  logic [5:0]   bi_rsp_tag,

  // read port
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

  // copy buffer
  output logic         buffer_write,
  output logic [6:0]   buffer_write_slot,
  output logic         buffer_write_error,
  output logic [511:0] buffer_write_data,
  input  logic         slot_release,
  output logic         record_push,
  output logic         record_marker,
  output logic [6:0]   record_slot,
  output logic [15:0]  record_pass,
  output logic         record_final,
  output logic [18:0]  record_page,
  output logic [9:0]   record_line,
  output logic [28:0]  record_lines,
  output logic [18:0]  record_pages,
  output logic [31:0]  record_out_of_range,
  output logic         record_host_lost,
  output logic         record_command_error,
  input  logic         record_ready,

  output logic         work_pending
);

  localparam int HOLD_BITS = $clog2(COMMIT_CYCLES + 1);

  // Port registers
  // Both response ports are ready whenever the engine is out of reset. Their flop sits on the
  // free clock, so that they fall with a core reset even while this branch is gated.
  logic         ready_port;
  logic         rsp_valid_port;
  logic [5:0]   rsp_tag_port;
  logic         r_valid_port;
  logic [5:0]   r_id_port;
  logic [1:0]   r_resp_port;
  logic [511:0] r_data_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_port     <= 1'b0;
      rsp_valid_port <= 1'b0;
      r_valid_port   <= 1'b0;
    end else begin
      ready_port     <= responses_ready;
      rsp_valid_port <= bi_rsp_valid;
      r_valid_port   <= m_axi_rvalid;
    end
  end

  assign bi_rsp_ready = responses_ready;
  assign m_axi_rready = responses_ready;

  always_ff @(posedge clk) begin
    rsp_tag_port <= bi_rsp_tag;
    r_id_port    <= m_axi_rid;
    r_resp_port  <= m_axi_rresp;
    r_data_port  <= m_axi_rdata;
  end

  logic rsp_accept;
  logic r_accept;

  assign rsp_accept = rsp_valid_port & ready_port;
  assign r_accept   = r_valid_port & ready_port;

  // Entry table
  logic [IN_FLIGHT-1:0] busy;
  logic [IN_FLIGHT-1:0] wait_response;
  logic [IN_FLIGHT-1:0] read_pending;
  logic [IN_FLIGHT-1:0] wait_data;
  logic [IN_FLIGHT-1:0] hazard;
  logic [28:0]          entry_line [IN_FLIGHT];
  logic [6:0]           entry_slot [IN_FLIGHT];

  // Response and read data decode
  logic [IN_FLIGHT-1:0] response_hit;
  logic [IN_FLIGHT-1:0] freeing;
  logic                 entry_freed;
  logic [6:0]           freed_slot;

  always_comb begin
    freed_slot = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      response_hit[e] = rsp_accept & wait_response[e] & (rsp_tag_port == 6'(e));
      freeing[e]      = r_accept & wait_data[e] & (r_id_port == 6'(e));
      freed_slot      = freed_slot | ({7{freeing[e]}} & entry_slot[e]);
    end
  end

  assign entry_freed = |freeing;

  assign buffer_write       = entry_freed;
  assign buffer_write_slot  = freed_slot;
  assign buffer_write_error = |r_resp_port;
  assign buffer_write_data  = r_data_port;

  // Free entry choice
  // An entry whose read data arrives in this cycle is handed straight to the sequencer,
  // which saves a cycle on every entry's loop.
  logic [5:0] first_free;
  logic [5:0] freed_entry;
  logic [5:0] alloc_entry;
  logic       entry_available;

  always_comb begin
    first_free = '0;
    for (int e = IN_FLIGHT - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        first_free = 6'(e);
      end
    end
  end

  assign freed_entry     = r_id_port;
  assign alloc_entry     = entry_freed ? freed_entry : first_free;
  assign entry_available = entry_freed | ~&busy;

  // Recent device writes
  logic        seen_previous_valid;
  logic [28:0] seen_previous_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_previous_valid <= 1'b0;
    end else begin
      seen_previous_valid <= dev_seen_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_previous_addr <= dev_seen_addr;
  end

  // Hazard match against live entries
  logic [IN_FLIGHT-1:0] seen_match;
  logic                 hold_live;

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      seen_match[e] = dev_seen_valid & busy[e] & ~freeing[e] & (entry_line[e] == dev_seen_addr);
    end
  end

  assign hold_live = |seen_match | |(hazard & ~freeing);

  // Post-hold wait
  logic [HOLD_BITS-1:0] hold_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_wait <= '0;
    end else if (dev_wr_hold) begin
      hold_wait <= HOLD_BITS'(COMMIT_CYCLES);
    end else if (hold_wait != '0) begin
      hold_wait <= hold_wait - 1'b1;
    end
  end

  // Sequencer
  logic        current_valid;
  logic [18:0] current_page;
  logic [9:0]  current_line;
  logic [6:0]  alloc_slot;
  logic [7:0]  free_slots;
  logic        request_valid;
  logic        skid_valid;
  logic [28:0] skid_addr;
  logic [5:0]  skid_tag;
  logic        alloc;
  logic        page_start;
  logic        last_line;
  logic [28:0] line_addr;

  assign line_addr    = {current_page, current_line};
  assign page_start   = current_line == '0;
  assign last_line    = &current_line;

  // A line waits while the hold is high, while it is about to rise and for COMMIT_CYCLES
  // after it falls, because a held write may still be in the controller's queue.
  // A line that was written two cycles ago also waits one cycle. Its hold would have to be
  // up in this cycle, before the line was known, and one cycle later the write is outside
  // the window of the two cycles before allocation.
  logic seen_current_match;
  logic seen_previous_match;
  logic alloc_ready;

  assign seen_current_match  = dev_seen_valid & (line_addr == dev_seen_addr);
  assign seen_previous_match = seen_previous_valid & (line_addr == seen_previous_addr);

  assign alloc_ready = current_valid
                     & entry_available
                     & (free_slots != '0)
                     & ~(request_valid & skid_valid)
                     & ~dev_wr_hold
                     & ~queue_backpressure
                     & (hold_wait == '0)
                     & ~seen_previous_match
                     & (~page_start | record_ready);

  assign alloc      = alloc_ready & ~hold_live;
  assign page_ready = ~current_valid | (alloc & last_line);

  // A new line that hits the write of the previous cycle holds like a line in flight. The
  // match is taken from alloc_ready, so that it runs beside the live match and not after it.
  // Where the live match is set, the hold rises anyway.
  assign hold_hazard = hold_live | (alloc_ready & seen_current_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (page_ready) begin
      current_valid <= page_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (page_ready & page_valid) begin
      current_page <= page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_line <= '0;
    end else if (alloc) begin
      current_line <= current_line + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot <= '0;
    end else if (alloc) begin
      alloc_slot <= alloc_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= 8'd128;
    end else begin
      free_slots <= free_slots + 8'(slot_release) - 8'(alloc);
    end
  end

  // Entry state
  logic [IN_FLIGHT-1:0] read_candidate;
  logic [IN_FLIGHT-1:0] read_pick;
  logic                 read_take;
  logic                 read_load;

  assign read_candidate = read_pending | response_hit;
  assign read_take      = ~m_axi_arvalid | m_axi_arready;
  assign read_load      = read_take & |read_candidate;

  always_comb begin
    read_pick = '0;
    for (int e = IN_FLIGHT - 1; e >= 0; e--) begin
      if (read_candidate[e]) begin
        read_pick = '0;
        read_pick[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      if (rst) begin
        busy[e]          <= 1'b0;
        wait_response[e] <= 1'b0;
        read_pending[e]  <= 1'b0;
        wait_data[e]     <= 1'b0;
        hazard[e]        <= 1'b0;
      end else if (alloc && alloc_entry == 6'(e)) begin
        busy[e]          <= 1'b1;
        wait_response[e] <= 1'b1;
        read_pending[e]  <= 1'b0;
        wait_data[e]     <= 1'b0;
        hazard[e]        <= seen_current_match;
      end else begin
        busy[e]          <= busy[e] & ~freeing[e];
        wait_response[e] <= wait_response[e] & ~response_hit[e];
        read_pending[e]  <= read_candidate[e] & ~(read_load & read_pick[e]);
        wait_data[e]     <= (wait_data[e] & ~freeing[e]) | (read_load & read_pick[e]);
        hazard[e]        <= (hazard[e] | seen_match[e]) & ~freeing[e];
      end
    end
  end

  // The chosen entry is free or being freed, so its fields are written whether or not a
  // line is allocated, which keeps the hold path off this wide enable.
  always_ff @(posedge clk) begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      if (entry_available && alloc_entry == 6'(e)) begin
        entry_line[e] <= line_addr;
        entry_slot[e] <= alloc_slot;
      end
    end
  end

  // Recall request with skid
  logic request_take;

  assign request_take = ~request_valid | bi_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (request_take) begin
      request_valid <= skid_valid | alloc;
      skid_valid    <= skid_valid & alloc;
    end else begin
      skid_valid    <= skid_valid | alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      bi_req_addr <= skid_valid ? skid_addr : line_addr;
      bi_req_tag  <= skid_valid ? skid_tag : alloc_entry;
    end
  end

  // The skid is loaded whenever it is free or emptying, whether or not a line is allocated
  always_ff @(posedge clk) begin
    if (skid_valid ? request_take : !request_take) begin
      skid_addr <= line_addr;
      skid_tag  <= alloc_entry;
    end
  end

  assign bi_req_valid = request_valid;

  // Read address
  logic [28:0] read_line;
  logic [5:0]  read_id;

  always_comb begin
    read_line = '0;
    read_id   = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      read_line = read_line | ({29{read_pick[e]}} & entry_line[e]);
      read_id   = read_id | ({6{read_pick[e]}} & 6'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (read_take) begin
      m_axi_arvalid <= |read_candidate;
    end
  end

  logic [28:0] ar_line;

  always_ff @(posedge clk) begin
    if (read_load) begin
      ar_line    <= read_line;
      m_axi_arid <= read_id;
    end
  end

  assign m_axi_araddr  = {ar_line, 6'b0};
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'b01;

  // Records for the copy stream
  logic [28:0] lines_count;
  logic [18:0] pages_count;

  assign marker_push = pass_end & ~current_valid & record_ready & (free_slots != '0);

  assign record_push          = (alloc & page_start) | marker_push;
  assign record_marker        = marker_push;
  assign record_slot          = alloc_slot;
  assign record_pass          = pass_number;
  assign record_final         = pass_final;
  assign record_page          = current_page;
  assign record_line          = current_line;
  assign record_lines         = lines_count;
  assign record_pages         = pages_count;
  assign record_out_of_range  = out_of_range_count;
  assign record_host_lost     = host_lost;
  assign record_command_error = command_error;

  always_ff @(posedge clk) begin
    if (rst || marker_push) begin
      lines_count <= '0;
      pages_count <= '0;
    end else if (alloc) begin
      lines_count <= lines_count + 1'b1;
      pages_count <= pages_count + 19'(page_start);
    end
  end

  assign work_pending = |busy | request_valid | m_axi_arvalid | current_valid;

  // Invariants
  logic [IN_FLIGHT-1:0] alloc_select;

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      alloc_select[e] = alloc_entry == 6'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc && |(alloc_select & busy & ~freeing)));
      assert (((wait_response | read_pending | wait_data | hazard) & ~busy) == '0);
      assert ((wait_response & read_pending) == '0);
      assert ((read_pending & wait_data) == '0);
      assert ((wait_response & wait_data) == '0);
      assert (free_slots <= 8'd128);
      assert (!(alloc && free_slots == '0));
      assert (!(slot_release && free_slots == 8'd128));
      assert (!(alloc && !request_take && skid_valid));
    end
  end

endmodule
