// Behavioural model of the 256x128 single-port bitmap macro
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] memory [256];

    // A write replaces the word and the read port returns the old one.
    // An edge with the macro disabled leaves the read port unknown, so that
    // logic that uses stale read data shows up in a four-state simulation.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
