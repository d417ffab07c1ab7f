// Bad input of the four-state reset check, with the ports of dte_top and no function behind them.
// cs_valid comes from a register without reset, so it stays unknown from power-up, and
// m_axi_rready is tied high, so it stays high in reset.
module dte_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cxl_clk,
  input  logic         cxl_rst_n,
  input  logic         dev_wr_valid,
  input  logic [28:0]  dev_wr_addr,
  output logic         dev_wr_hold,
  input  logic         host_wr_valid,
  input  logic [28:0]  host_wr_addr,
  output logic         bi_req_valid,
  input  logic         bi_req_ready,
  output logic [28:0]  bi_req_addr,
  output logic [5:0]   bi_req_tag,
  input  logic         bi_rsp_valid,
  output logic         bi_rsp_ready,
  input  logic [5:0]   bi_rsp_tag,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [34:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         cs_valid,
  input  logic         cs_ready,
  output logic [575:0] cs_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [1:0] reset_sync;
  logic       rst;

  always_ff @(posedge core_clk) begin
    reset_sync <= {reset_sync[0], ~core_rst_n};
  end

  assign rst = reset_sync[1];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cmd_ready    <= 1'b0;
      bi_rsp_ready <= 1'b0;
    end else begin
      cmd_ready    <= 1'b1;
      bi_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    cs_valid <= cs_valid | (cmd_valid & cmd_ready);
  end

  assign m_axi_rready  = 1'b1;
  assign dev_wr_hold   = 1'b0;
  assign bi_req_valid  = 1'b0;
  assign m_axi_arvalid = 1'b0;
  assign bi_req_addr   = '0;
  assign bi_req_tag    = '0;
  assign m_axi_araddr  = '0;
  assign m_axi_arid    = '0;
  assign m_axi_arlen   = '0;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'b01;
  assign cs_data       = '0;
  assign scan_out      = '0;

endmodule
