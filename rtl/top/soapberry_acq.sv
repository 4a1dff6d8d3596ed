// Soapberry-ACQ top level
module soapberry_acq
  import acq_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic        axi_rst_n,
  output logic        axi_aclk,

  // chip input
  input  logic        chip_valid,
  input  logic [3:0]  chip_i,
  input  logic [3:0]  chip_q,

  // candidate stream
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
