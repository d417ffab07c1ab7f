// Copy buffer: 128 lines of 512 bits in eight 128x64 register files
module dte_buffer_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data
);

  // Read data stays on rdata_out until the next read, and the copy stream relies on
  // that to hold a stalled beat without a separate 512-bit skid register.
  for (genvar i = 0; i < 8; i++) begin : g_macro
    fakeregfile_128x64 u_regfile (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*i +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*i +: 64])
    );
  end

endmodule
