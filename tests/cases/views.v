// Ports of the small views cases
module dte_top (core_clk, dev_wr_valid, dev_wr_addr, dev_wr_hold, cs_data);
  input core_clk;
  input dev_wr_valid;
  input [1:0] dev_wr_addr;
  output dev_wr_hold;
  output [1:0] cs_data;
  wire hold_q;
  BUFx2_ASAP7_75t_R hold_buffer (.A(hold_q), .Y(dev_wr_hold));
endmodule
