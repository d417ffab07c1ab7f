// Host write observe port in the CXL clock domain
module dte_obs_host (
    input  logic        clk,
    input  logic        rst,
    input  logic        host_wr_valid,
    input  logic [28:0] host_wr_addr,
    output logic        fifo_valid,
    output logic [28:0] fifo_data
);

    logic        port_valid_q;
    logic [28:0] port_addr_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= host_wr_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_addr_q <= host_wr_addr;
    end

    assign fifo_valid = port_valid_q;
    assign fifo_data = port_addr_q;

endmodule
