// Command port, engine state and the root clock enables.
// Commands are decoded from the port register, so one accepted while the engine is idle
// starts in the next cycle. A command that cannot start yet waits in a one-entry register,
// with one skid entry behind it because cmd_ready is registered. The state moves from
// disarmed through the ARM clear and pass 0 to the scan passes, and after the final pass
// back to disarmed once its marker has left on the copy stream.
module dte_ctrl (
  input  logic        clk,
  input  logic        rst,

  // command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic        responses_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the opcode and the two page fields carry meaning
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // engine state
  output logic        armed,
  output logic        logging,
  output logic [18:0] region_first,
  output logic [18:0] region_last,
  output logic        clear_start,
  input  logic [11:0] clear_done,
  output logic        start_full,
  output logic        start_scan,
  output logic [15:0] pass_number,
  output logic        pass_final,
  input  logic        marker_push,
  input  logic        final_marker_sent,

  // marker counters
  input  logic [1:0]  out_of_range,
  input  logic        host_overflow,
  input  logic        cxl_reset_active,
  output logic [31:0] out_of_range_count,
  output logic        host_lost,
  output logic        command_error,

  // clock enables
  input  logic        dev_wr_hold,
  input  logic        issue_pending,
  input  logic        copy_pending,
  output logic        log_enable,
  output logic        copy_enable
);

  localparam logic [3:0] OP_REGION = 4'h1;
  localparam logic [3:0] OP_ARM    = 4'h2;
  localparam logic [3:0] OP_EPOCH  = 4'h3;
  localparam logic [3:0] OP_STOP   = 4'h4;

  localparam logic [18:0] LAST_PAGE = 19'd393215;

  typedef enum logic [2:0] {
    DISARMED,
    CLEARING,
    IDLE,
    RUNNING,
    FINAL,
    DRAINING
  } state_t;

  state_t state;
  state_t state_next;

  // Port register
  logic        port_valid;
  logic        port_ready;
  logic [3:0]  port_opcode;
  logic [18:0] port_first;
  logic [18:0] port_last;
  logic        port_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
      port_ready <= cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_opcode <= cmd_data[63:60];
    port_first  <= cmd_data[18:0];
    port_last   <= cmd_data[50:32];
  end

  assign port_accepted = port_valid & port_ready;

  // Waiting command and skid entry
  logic        head_valid;
  logic [3:0]  head_opcode;
  logic [18:0] head_first;
  logic [18:0] head_last;
  logic        skid_valid;
  logic [3:0]  skid_opcode;
  logic [18:0] skid_first;
  logic [18:0] skid_last;

  // Command in decode
  logic        command_valid;
  logic [3:0]  opcode;
  logic [18:0] first_page;
  logic [18:0] last_page;
  logic        pass_command;
  logic        busy;
  logic        execute;

  assign command_valid = head_valid | port_accepted;
  assign opcode        = head_valid ? head_opcode : port_opcode;
  assign first_page    = head_valid ? head_first : port_first;
  assign last_page     = head_valid ? head_last : port_last;
  assign pass_command  = (opcode == OP_EPOCH) | (opcode == OP_STOP);
  assign busy          = (state != DISARMED) & (state != IDLE);
  assign execute       = command_valid & ~(pass_command & busy);

  logic head_valid_next;
  logic skid_valid_next;

  assign head_valid_next = head_valid ? (~execute | skid_valid | port_accepted) : (port_accepted & ~execute);
  assign skid_valid_next = head_valid & (execute ? (skid_valid & port_accepted) : (skid_valid | port_accepted));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cmd_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      cmd_ready  <= ~head_valid_next & ~skid_valid_next;
    end
  end

  // The head reloads when it executes, or when a new command cannot start at once
  always_ff @(posedge clk) begin
    if (head_valid == execute) begin
      head_opcode <= (head_valid && skid_valid) ? skid_opcode : port_opcode;
      head_first  <= (head_valid && skid_valid) ? skid_first : port_first;
      head_last   <= (head_valid && skid_valid) ? skid_last : port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && (skid_valid ? execute : !execute)) begin
      skid_opcode <= port_opcode;
      skid_first  <= port_first;
      skid_last   <= port_last;
    end
  end

  // Decode
  logic do_region;
  logic do_arm;
  logic do_epoch;
  logic do_stop;
  logic do_error;

  assign do_region = execute & (opcode == OP_REGION) & (state == DISARMED);
  assign do_arm    = execute & (opcode == OP_ARM) & (state == DISARMED);
  assign do_epoch  = execute & (opcode == OP_EPOCH) & (state == IDLE);
  assign do_stop   = execute & (opcode == OP_STOP) & (state == IDLE);
  assign do_error  = execute & (state != DISARMED) & ~pass_command;

  // State
  logic clear_seen;

  assign clear_seen = (state == CLEARING) & ~clear_start & &clear_done;

  always_comb begin
    state_next = state;
    case (state)
      DISARMED: begin
        if (do_arm) begin
          state_next = CLEARING;
        end
      end
      CLEARING: begin
        if (clear_seen) begin
          state_next = RUNNING;
        end
      end
      IDLE: begin
        if (do_epoch) begin
          state_next = RUNNING;
        end
        if (do_stop) begin
          state_next = FINAL;
        end
      end
      RUNNING: begin
        if (marker_push) begin
          state_next = IDLE;
        end
      end
      FINAL: begin
        if (marker_push) begin
          state_next = DRAINING;
        end
      end
      default: begin
        if (final_marker_sent) begin
          state_next = DISARMED;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISARMED;
    end else begin
      state <= state_next;
    end
  end

  assign armed   = state != DISARMED;
  assign logging = (state != DISARMED) & (state != CLEARING);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start <= 1'b0;
      start_full  <= 1'b0;
      start_scan  <= 1'b0;
    end else begin
      clear_start <= do_arm;
      start_full  <= clear_seen;
      start_scan  <= do_epoch | do_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_number <= '0;
      pass_final  <= 1'b0;
    end else if (do_arm) begin
      pass_number <= '0;
      pass_final  <= 1'b0;
    end else if (do_epoch || do_stop) begin
      pass_number <= pass_number + 1'b1;
      pass_final  <= do_stop;
    end
  end

  // Region, clamped to the stack
  always_ff @(posedge clk) begin
    if (rst) begin
      region_first <= '0;
      region_last  <= LAST_PAGE;
    end else if (do_region) begin
      region_first <= first_page;
      region_last  <= (last_page > LAST_PAGE) ? LAST_PAGE : last_page;
    end
  end

  // Marker counters, restarted by each marker
  logic [32:0] out_of_range_sum;
  logic        host_event;

  assign out_of_range_sum = {1'b0, out_of_range_count} + 33'(out_of_range[0]) + 33'(out_of_range[1]);
  assign host_event = armed & (host_overflow | cxl_reset_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_of_range_count <= '0;
      host_lost          <= 1'b0;
      command_error      <= 1'b0;
    end else if (marker_push) begin
      out_of_range_count <= 32'(out_of_range[0]) + 32'(out_of_range[1]);
      host_lost          <= host_event;
      command_error      <= do_error;
    end else begin
      out_of_range_count <= out_of_range_sum[32] ? '1 : out_of_range_sum[31:0];
      host_lost          <= host_lost | host_event;
      command_error      <= command_error | do_error;
    end
  end

  // Recall response and read data ready
  always_ff @(posedge clk) begin
    if (rst) begin
      responses_ready <= 1'b0;
    end else begin
      responses_ready <= 1'b1;
    end
  end

  // Root clock enables
  // Both stay on during reset so that every synchronous reset behind the gates acts, and
  // they close only once the gated logic has nothing left to drive at its ports.
  logic armed_next;

  assign armed_next = state_next != DISARMED;

  always_ff @(posedge clk) begin
    log_enable  <= rst | armed | armed_next | dev_wr_hold;
    copy_enable <= rst | armed | armed_next | issue_pending | copy_pending;
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(port_accepted && head_valid && skid_valid && !execute));
      assert (!(marker_push && state != RUNNING && state != FINAL));
    end
  end

endmodule
