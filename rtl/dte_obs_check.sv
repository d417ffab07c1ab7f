// Range and region check stage of an observe path
module dte_obs_check (
    input  logic        clk,
    input  logic        rst,
    input  logic        armed,
    input  logic        logging,
    input  logic [18:0] region_first,
    input  logic [18:0] region_last,
    input  logic        stall,
    input  logic        in_valid,
    input  logic [28:0] in_addr,
    output logic        in_ready,
    output logic        out_valid,
    output logic [28:0] out_addr,
    output logic        out_of_range
);

    logic [18:0] page;
    logic        in_range;
    logic        in_region;
    logic        advance;
    logic        valid_q;
    logic [28:0] addr_q;
    logic        out_of_range_q;

    // Lines at or above 3 * 2^27 lie beyond the stack
    assign page = in_addr[28:10];
    assign in_range = (in_addr[28:27] != 2'b11);
    assign in_region = (page >= region_first) && (page <= region_last);

    // While not logging the stage drops its input, so that an upstream FIFO drains
    assign advance = ~stall | ~logging;
    assign in_ready = advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            out_of_range_q <= 1'b0;
        end else if (advance) begin
            valid_q <= in_valid & logging & in_range & in_region;
            out_of_range_q <= in_valid & armed & ~in_range;
        end else begin
            out_of_range_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            addr_q <= in_addr;
        end
    end

    assign out_valid = valid_q;
    assign out_addr = addr_q;
    assign out_of_range = out_of_range_q;

endmodule
