// Stand-in top whose interrupt comes from a flip-flop without reset, which the X check must reject.
module dg_top
  import dg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [47:0]           vid_data,
  input  logic                  vid_valid,
  input  logic                  vid_sof,
  input  logic                  vid_eol,
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [AXI_STRB_W-1:0] axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [PASS_W-1:0]     pass_in,
  output logic [PASS_W-1:0]     pass_out,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  assign axi_awid = '0;
  assign axi_awaddr = '0;
  assign axi_awlen = '0;
  assign axi_awsize = '0;
  assign axi_awburst = '0;
  assign axi_awvalid = 1'b0;
  assign axi_wdata = '0;
  assign axi_wstrb = '0;
  assign axi_wlast = 1'b0;
  assign axi_wvalid = 1'b0;
  assign axi_bready = 1'b1;
  assign axi_arid = '0;
  assign axi_araddr = '0;
  assign axi_arlen = '0;
  assign axi_arsize = '0;
  assign axi_arburst = '0;
  assign axi_arvalid = 1'b0;
  assign axi_rready = 1'b1;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    pass_out <= pass_in;
  end

  // FAULT
  logic irq_hold;

  always_ff @(posedge hclk) begin
    irq_hold <= irq_hold | (ahb_hsel & ahb_hwrite);
  end

  assign irq = irq_hold;

endmodule
