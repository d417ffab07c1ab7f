// Device write observe port, range and region check, and the hold output
module dte_obs_dev (
    input  logic        clk,
    input  logic        rst,
    input  logic        dev_wr_valid,
    input  logic [28:0] dev_wr_addr,
    output logic        dev_wr_hold,
    input  logic        armed,
    input  logic        logging,
    input  logic [18:0] region_first,
    input  logic [18:0] region_last,
    input  logic        hold_hazard,
    input  logic        queue_backpressure,
    output logic        obs_valid,
    output logic [28:0] obs_addr,
    output logic        out_of_range,
    output logic        dev_seen_valid,
    output logic [28:0] dev_seen_addr
);

    logic        port_valid_q;
    logic [28:0] port_addr_q;
    logic        hold_q;

    // Port register
    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= dev_wr_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_addr_q <= dev_wr_addr;
    end

    assign dev_seen_valid = port_valid_q;
    assign dev_seen_addr = port_addr_q;

    // Range and region check
    dte_obs_check u_check (
        .clk          (clk),
        .rst          (rst),
        .armed        (armed),
        .logging      (logging),
        .region_first (region_first),
        .region_last  (region_last),
        .stall        (1'b0),  // the device path never stalls
        .in_valid     (port_valid_q),
        .in_addr      (port_addr_q),
        /* verilator lint_off PINCONNECTEMPTY */
        .in_ready     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .out_valid    (obs_valid),
        .out_addr     (obs_addr),
        .out_of_range (out_of_range)
    );

    // Hold register at the port
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= armed & (hold_hazard | queue_backpressure);
        end
    end

    assign dev_wr_hold = hold_q;

endmodule
