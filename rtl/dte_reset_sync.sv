// Reset synchronizer: active-low pin in, active-high synchronous reset out
module dte_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    output logic rst
);

    // Plain flops, because the scan flops of the library have no asynchronous reset.
    // The reset therefore needs two edges of its clock to take effect.
    dte_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (~rst_n_pin),
        .q   (rst)
    );

endmodule
