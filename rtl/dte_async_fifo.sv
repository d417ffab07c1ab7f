// Host write FIFO from the CXL clock to the core clock, with Gray-coded pointers.
// Each side holds its pointer at zero while its own reset or the other side's reset is active,
// so that both restart empty after a reset of either domain. A write into a full FIFO is
// dropped and steps a two-bit Gray count, which the read side turns into an overflow pulse.
module dte_async_fifo #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 29
) (
    input  logic             wclk,
    input  logic             wrst,
    input  logic             w_peer_reset,
    input  logic             w_valid,
    input  logic [WIDTH-1:0] w_data,
    output logic             w_full,

    input  logic             rclk,
    input  logic             rrst,
    input  logic             r_peer_reset,
    output logic             r_valid,
    output logic [WIDTH-1:0] r_data,
    input  logic             r_ready,
    output logic             r_overflow
);

    localparam int ADDR_WIDTH = $clog2(DEPTH);
    localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

    logic [WIDTH-1:0]         memory_q [DEPTH];

    // Write side
    logic                     w_hold;
    logic                     w_push;
    logic [POINTER_WIDTH-1:0] w_binary_q;
    logic [POINTER_WIDTH-1:0] w_gray_q;
    logic [POINTER_WIDTH-1:0] w_binary_next;
    logic [POINTER_WIDTH-1:0] w_read_gray;
    logic [1:0]               w_overflow_gray_q;

    // Read side
    logic                     r_hold;
    logic                     r_pop;
    logic [POINTER_WIDTH-1:0] r_binary_q;
    logic [POINTER_WIDTH-1:0] r_gray_q;
    logic [POINTER_WIDTH-1:0] r_binary_next;
    logic [POINTER_WIDTH-1:0] r_write_gray;
    logic [1:0]               r_overflow_gray;
    logic [1:0]               r_overflow_gray_q;
    logic                     r_overflow_q;

    // Write pointer and memory
    assign w_hold = wrst | w_peer_reset;
    assign w_full = (w_gray_q == {~w_read_gray[POINTER_WIDTH-1:POINTER_WIDTH-2], w_read_gray[POINTER_WIDTH-3:0]});
    assign w_push = w_valid & ~w_full & ~w_hold;
    assign w_binary_next = w_binary_q + 1'b1;

    always_ff @(posedge wclk) begin
        if (w_hold) begin
            w_binary_q <= '0;
            w_gray_q <= '0;
        end else if (w_push) begin
            w_binary_q <= w_binary_next;
            w_gray_q <= w_binary_next ^ (w_binary_next >> 1);
        end
    end

    always_ff @(posedge wclk) begin
        if (w_push) begin
            memory_q[w_binary_q[ADDR_WIDTH-1:0]] <= w_data;
        end
    end

    // Overflow count: 00, 01, 11, 10
    always_ff @(posedge wclk) begin
        if (wrst) begin
            w_overflow_gray_q <= '0;
        end else if (w_valid && w_full && !w_peer_reset) begin
            w_overflow_gray_q <= {w_overflow_gray_q[0], ~w_overflow_gray_q[1]};
        end
    end

    // Read pointer and overflow count
    dte_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
        .clk (wclk),
        .d   (r_gray_q),
        .q   (w_read_gray)
    );

    // At a CXL reset the write pointer drops to zero in one step, not in Gray order. The reset
    // reaches the read side no later than that jump, since it changes one cxl_clk edge earlier and
    // both crossings are bounded at 1.0 ns, so the read side takes no stale word.
    assign r_hold = rrst | r_peer_reset;
    assign r_valid = ~r_hold & (r_gray_q != r_write_gray);
    assign r_pop = r_valid & r_ready;
    assign r_binary_next = r_binary_q + 1'b1;
    assign r_data = memory_q[r_binary_q[ADDR_WIDTH-1:0]];

    always_ff @(posedge rclk) begin
        if (r_hold) begin
            r_binary_q <= '0;
            r_gray_q <= '0;
        end else if (r_pop) begin
            r_binary_q <= r_binary_next;
            r_gray_q <= r_binary_next ^ (r_binary_next >> 1);
        end
    end

    dte_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
        .clk (rclk),
        .d   (w_gray_q),
        .q   (r_write_gray)
    );

    dte_sync #(.WIDTH(2)) u_overflow_sync (
        .clk (rclk),
        .d   (w_overflow_gray_q),
        .q   (r_overflow_gray)
    );

    // Every step of the count is one lost write. A CXL reset also sets it back to zero, which can
    // show as one or two pulses just before the reset is seen here. That pulse adds nothing, because the
    // reset itself marks host observations as lost.
    always_ff @(posedge rclk) begin
        r_overflow_gray_q <= r_overflow_gray;
    end

    always_ff @(posedge rclk) begin
        if (r_hold) begin
            r_overflow_q <= 1'b0;
        end else begin
            r_overflow_q <= (r_overflow_gray != r_overflow_gray_q);
        end
    end

    assign r_overflow = r_overflow_q;

endmodule
