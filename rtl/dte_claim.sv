// Page source of a pass: a region walk for the full pass, or the banks' claims for a scan pass.
// Pages enter a two-entry claim queue in which each one counts down COMMIT_CYCLES before the
// sequencer may take it. Claims are taken from the twelve banks round robin through a
// registered one-hot ready, and the pass ends once every page has left the queue.
module dte_claim #(
  parameter int COMMIT_CYCLES = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start_full,
  input  logic              start_scan,
  input  logic [18:0]       region_first,
  input  logic [18:0]       region_last,
  input  logic [11:0]       found_valid,
  input  logic [11:0][18:0] found_page,
  output logic [11:0]       found_ready,
  input  logic [11:0]       scan_done,
  output logic              page_valid,
  output logic [18:0]       page,
  input  logic              page_ready,
  input  logic              marker_push,
  output logic              pass_end
);

  localparam int WAIT_BITS = $clog2(COMMIT_CYCLES + 1);

  function automatic logic [WAIT_BITS-1:0] wait_step(input logic [WAIT_BITS-1:0] count);
    return (count == '0) ? count : count - 1'b1;
  endfunction

  // Pass state
  logic pass_active;
  logic pass_full;

  always_ff @(posedge clk) begin
    if (rst || marker_push) begin
      pass_active <= 1'b0;
    end else if (start_full || start_scan) begin
      pass_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_full || start_scan) begin
      pass_full <= start_full;
    end
  end

  // Claim queue
  logic [1:0]           queue_valid;
  logic [18:0]          queue_page [2];
  logic [WAIT_BITS-1:0] queue_wait [2];
  logic [1:0]           queue_count;
  logic                 pop;
  logic                 push;
  logic [18:0]          push_page;
  logic [WAIT_BITS-1:0] push_wait;

  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign page_valid  = queue_valid[0] & (queue_wait[0] == '0);
  assign page        = queue_page[0];
  assign pop         = page_valid & page_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid <= {push & queue_valid[1], queue_valid[1] | push};
    end else if (push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  // Entries move forward on a pop and count down in place
  always_ff @(posedge clk) begin
    if (pop) begin
      queue_page[0] <= queue_valid[1] ? queue_page[1] : push_page;
      queue_wait[0] <= queue_valid[1] ? wait_step(queue_wait[1]) : push_wait;
    end else if (push && !queue_valid[0]) begin
      queue_page[0] <= push_page;
      queue_wait[0] <= push_wait;
    end else begin
      queue_wait[0] <= wait_step(queue_wait[0]);
    end

    if (push && (pop ? queue_valid[1] : queue_valid[0])) begin
      queue_page[1] <= push_page;
      queue_wait[1] <= push_wait;
    end else begin
      queue_wait[1] <= wait_step(queue_wait[1]);
    end
  end

  // Full pass: region walk, held off COMMIT_CYCLES after the clear
  logic [18:0]          walk_page;
  logic                 walk_done;
  logic [WAIT_BITS-1:0] clear_wait;
  logic                 walk_push;

  assign walk_push = pass_active & pass_full & ~walk_done & (queue_count != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_done <= 1'b1;
    end else if (start_full) begin
      walk_done <= region_first > region_last;
    end else if (walk_push && walk_page == region_last) begin
      walk_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_full) begin
      walk_page <= region_first;
    end else if (walk_push) begin
      walk_page <= walk_page + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_wait <= '0;
    end else if (start_full) begin
      clear_wait <= WAIT_BITS'(COMMIT_CYCLES);
    end else begin
      clear_wait <= wait_step(clear_wait);
    end
  end

  // Scan pass: round robin over the banks
  logic [11:0] found_take;
  logic [18:0] found_take_page;
  logic [3:0]  last_bank;
  logic [11:0] grant;
  logic [1:0]  count_after;

  always_comb begin
    found_take_page = '0;
    for (int b = 0; b < 12; b++) begin
      found_take[b]   = found_valid[b] & found_ready[b];
      found_take_page = found_take_page | ({19{found_take[b]}} & found_page[b]);
    end
  end

  // Banks above the last one served go first
  logic [11:0] open_request;
  logic [11:0] upper_request;
  logic [11:0] upper_grant;
  logic [11:0] lower_grant;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      open_request[b]  = found_valid[b] & ~found_take[b];
      upper_request[b] = open_request[b] & (4'(b) > last_bank);
    end
  end

  always_comb begin
    upper_grant = '0;
    lower_grant = '0;
    for (int b = 11; b >= 0; b--) begin
      if (upper_request[b]) begin
        upper_grant    = '0;
        upper_grant[b] = 1'b1;
      end
      if (open_request[b]) begin
        lower_grant    = '0;
        lower_grant[b] = 1'b1;
      end
    end
  end

  assign grant = |upper_request ? upper_grant : lower_grant;

  assign push        = walk_push | |found_take;
  assign push_page   = walk_push ? walk_page : found_take_page;
  assign push_wait   = walk_push ? clear_wait : WAIT_BITS'(COMMIT_CYCLES);
  assign count_after = queue_count + 2'(push) - 2'(pop);

  // A ready is given only when the queue is sure to have room in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      found_ready <= '0;
    end else if (pass_active && !pass_full && count_after != 2'd2) begin
      found_ready <= grant;
    end else begin
      found_ready <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank <= '0;
    end else begin
      for (int b = 0; b < 12; b++) begin
        if (found_take[b]) begin
          last_bank <= 4'(b);
        end
      end
    end
  end

  // Pass end
  logic pages_done;

  assign pages_done = pass_full ? walk_done : (&scan_done & ~|found_valid);
  assign pass_end   = pass_active & pages_done & (queue_valid == '0);

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && queue_count == 2'd2 && !pop));
      assert ($onehot0(found_ready));
      assert (!(walk_push && |found_take));
    end
  end

endmodule
