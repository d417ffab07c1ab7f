// Copy buffer, record queue and the 576-bit copy stream.
// Read data lands in its slot of the buffer in any order, and we read the slots back in ring
// order, one line a cycle. Each line takes its page and line number from the header record
// that starts at its slot, and a marker record goes out once every slot before it has left.
// The buffer's own read register holds a stalled beat, so one 576-bit output register is
// enough for full rate.
module dte_copy (
  input  logic         clk,
  input  logic         rst,

  // read data from issue
  input  logic         buffer_write,
  input  logic [6:0]   buffer_write_slot,
  input  logic         buffer_write_error,
  input  logic [511:0] buffer_write_data,
  output logic         slot_release,

  // records from issue
  input  logic         record_push,
  input  logic         record_marker,
  input  logic [6:0]   record_slot,
  input  logic [15:0]  record_pass,
  input  logic         record_final,
  input  logic [18:0]  record_page,
  input  logic [9:0]   record_line,
  input  logic [28:0]  record_lines,
  input  logic [18:0]  record_pages,
  input  logic [31:0]  record_out_of_range,
  input  logic         record_host_lost,
  input  logic         record_command_error,
  output logic         record_ready,

  // copy stream
  output logic         cs_valid,
  input  logic         cs_ready,
  output logic [575:0] cs_data,

  output logic         final_marker_sent,
  output logic         work_pending
);

  // Record queue
  // Headers use the low 29 bits of the payload for page and first line, markers all 80
  // bits for the line, page and out-of-range counts.
  localparam int RECORD_DEPTH = 2;

  // The one-bit fields are packed vectors. Synthesis counts the bits of an unpacked array from its
  // right end, so one-bit entries 0 and 1 took each other's names and did not pair with the RTL.
  logic [RECORD_DEPTH-1:0] queue_marker;
  logic [6:0]              queue_slot    [RECORD_DEPTH];
  logic [15:0]             queue_pass    [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] queue_final;
  logic [79:0]             queue_payload [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] queue_lost;
  logic [RECORD_DEPTH-1:0] queue_error;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              queue_count;
  logic                    queue_pop;

  assign record_ready = queue_count < 2'(RECORD_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer ^ record_push;
      read_pointer  <= read_pointer ^ queue_pop;
      queue_count   <= queue_count + 2'(record_push) - 2'(queue_pop);
    end
  end

  // The free entry is written in every cycle with room, so only the pointers wait for the push
  always_ff @(posedge clk) begin
    if (record_ready) begin
      queue_marker[write_pointer]  <= record_marker;
      queue_slot[write_pointer]    <= record_slot;
      queue_pass[write_pointer]    <= record_pass;
      queue_final[write_pointer]   <= record_final;
      queue_lost[write_pointer]    <= record_host_lost;
      queue_error[write_pointer]   <= record_command_error;
      queue_payload[write_pointer] <= record_marker ? {record_out_of_range, record_pages, record_lines}
                                                    : {51'b0, record_page, record_line};
    end
  end

  logic        head_valid;
  logic        head_marker;
  logic [6:0]  head_slot;
  logic [15:0] head_pass;
  logic        head_final;
  logic [79:0] head_payload;

  assign head_valid   = queue_count != '0;
  assign head_marker  = queue_marker[read_pointer];
  assign head_slot    = queue_slot[read_pointer];
  assign head_pass    = queue_pass[read_pointer];
  assign head_final   = queue_final[read_pointer];
  assign head_payload = queue_payload[read_pointer];

  // Slot flags
  logic [127:0] filled;
  logic [127:0] read_error;
  logic [6:0]   read_slot;
  logic         slot_filled;
  logic         slot_error;

  assign slot_filled = filled[read_slot];
  assign slot_error  = read_error[read_slot];

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      read_error[buffer_write_slot] <= buffer_write_error;
    end
  end

  // Output handshake
  logic s1_valid;
  logic s1_marker;
  logic out_take;
  logic s1_move;
  logic s1_take;

  assign out_take = ~cs_valid | cs_ready;
  assign s1_move  = s1_valid & out_take;
  assign s1_take  = ~s1_valid | s1_move;

  // Next beat
  // A marker stays at the head of the queue until it reaches the output register, so we
  // stop here while it waits in the stage behind the buffer.
  logic        head_here;
  logic        emit_marker;
  logic        emit_line;
  logic        stage_free;

  assign stage_free  = s1_take & ~(s1_valid & s1_marker);
  assign head_here   = head_valid & (head_slot == read_slot);
  assign emit_marker = stage_free & head_here & head_marker;
  assign emit_line   = stage_free & slot_filled & ~(head_here & head_marker);

  assign queue_pop = (emit_line & head_here) | (s1_move & s1_marker);

  // Current record
  logic [18:0] current_page;
  logic [9:0]  current_line;
  logic [15:0] current_pass;
  logic        current_final;
  logic [18:0] line_page;
  logic [9:0]  line_number;
  logic [15:0] line_pass;
  logic        line_final;

  assign line_page   = head_here ? head_payload[28:10] : current_page;
  assign line_number = head_here ? head_payload[9:0] : current_line;
  assign line_pass   = head_here ? head_pass : current_pass;
  assign line_final  = head_here ? head_final : current_final;

  always_ff @(posedge clk) begin
    if (emit_line) begin
      current_page  <= line_page;
      current_line  <= line_number + 1'b1;
      current_pass  <= line_pass;
      current_final <= line_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled       <= '0;
      read_slot    <= '0;
      slot_release <= 1'b0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (buffer_write && buffer_write_slot == 7'(s)) begin
          filled[s] <= 1'b1;
        end else if (emit_line && read_slot == 7'(s)) begin
          filled[s] <= 1'b0;
        end
      end
      read_slot    <= read_slot + 7'(emit_line);
      slot_release <= emit_line;
    end
  end

  // Pass read error
  logic pass_error;

  always_ff @(posedge clk) begin
    if (rst || emit_marker) begin
      pass_error <= 1'b0;
    end else if (emit_line) begin
      pass_error <= pass_error | slot_error;
    end
  end

  // Stage behind the buffer
  logic [511:0] buffer_data;
  logic [28:0]  s1_addr;
  logic [15:0]  s1_pass;
  logic         s1_final;
  logic         s1_line_error;
  logic         s1_lost;
  logic         s1_command_error;
  logic         s1_pass_error;

  dte_buffer_ram u_buffer (
    .clk           (clk),
    .write_enable  (buffer_write),
    .write_address (buffer_write_slot),
    .write_data    (buffer_write_data),
    .read_enable   (emit_line),
    .read_address  (read_slot),
    .read_data     (buffer_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_marker <= 1'b0;
    end else if (s1_take) begin
      s1_valid  <= emit_line | emit_marker;
      s1_marker <= emit_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_line) begin
      s1_addr          <= {line_page, line_number};
      s1_pass          <= line_pass;
      s1_final         <= line_final;
      s1_line_error    <= slot_error;
      s1_lost          <= 1'b0;
      s1_command_error <= 1'b0;
      s1_pass_error    <= 1'b0;
    end else if (emit_marker) begin
      s1_addr          <= '0;
      s1_pass          <= head_pass;
      s1_final         <= head_final;
      s1_line_error    <= 1'b0;
      s1_lost          <= queue_lost[read_pointer];
      s1_command_error <= queue_error[read_pointer];
      s1_pass_error    <= pass_error;
    end
  end

  // Output register
  logic [511:0] marker_data;
  logic [511:0] out_data;
  logic [28:0]  out_addr;
  logic [15:0]  out_pass;
  logic         out_final;
  logic         out_lost;
  logic         out_command_error;
  logic         out_pass_error;
  logic         out_line_error;
  logic         out_marker;

  assign marker_data = {416'b0, head_payload[79:48], 13'b0, head_payload[47:29], 3'b0, head_payload[28:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cs_valid <= 1'b0;
    end else if (out_take) begin
      cs_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      out_data          <= s1_marker ? marker_data : buffer_data;
      out_addr          <= s1_addr;
      out_pass          <= s1_pass;
      out_final         <= s1_final;
      out_lost          <= s1_lost;
      out_command_error <= s1_command_error;
      out_pass_error    <= s1_pass_error;
      out_line_error    <= s1_line_error;
      out_marker        <= s1_marker;
    end
  end

  assign cs_data = {out_marker, out_line_error, 10'b0, out_pass_error, out_command_error, out_lost,
                    out_final, out_pass, 3'b0, out_addr, out_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      final_marker_sent <= 1'b0;
    end else begin
      final_marker_sent <= cs_valid & cs_ready & out_marker & out_final;
    end
  end

  assign work_pending = cs_valid | s1_valid | head_valid | |filled;

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(record_push && queue_count == 2'(RECORD_DEPTH)));
      assert (!(queue_pop && queue_count == '0));
      assert (!(buffer_write && filled[buffer_write_slot]));
      assert (!(buffer_write && emit_line && buffer_write_slot == read_slot));
    end
  end

endmodule
