module dhanbad_l1d (axi_arready,
    axi_awready,
    axi_bvalid,
    axi_rlast,
    axi_rvalid,
    axi_wready,
    clk_axi,
    clk_core,
    core_req_valid,
    rst_axi_n,
    rst_core_n,
    scan_en,
    scan_mode,
    axi_bid,
    axi_bresp,
    axi_rdata,
    axi_rid,
    axi_rresp,
    core_req_addr,
    core_req_be,
    core_req_op,
    core_req_tag,
    core_req_wdata,
    scan_in,
    axi_arvalid,
    axi_awvalid,
    axi_bready,
    axi_rready,
    axi_wlast,
    axi_wvalid,
    core_req_ready,
    core_rsp_err,
    core_rsp_valid,
    sm_ecc_corr,
    sm_ecc_uncorr,
    axi_araddr,
    axi_arburst,
    axi_arid,
    axi_arlen,
    axi_arsize,
    axi_awaddr,
    axi_awburst,
    axi_awid,
    axi_awlen,
    axi_awsize,
    axi_wdata,
    axi_wstrb,
    core_rsp_rdata,
    core_rsp_tag,
    scan_out,
    sm_mismatch);
 input axi_arready;
 input axi_awready;
 input axi_bvalid;
 input axi_rlast;
 input axi_rvalid;
 input axi_wready;
 input clk_axi;
 input clk_core;
 input core_req_valid;
 input rst_axi_n;
 input rst_core_n;
 input scan_en;
 input scan_mode;
 input [2:0] axi_bid;
 input [1:0] axi_bresp;
 input [63:0] axi_rdata;
 input [2:0] axi_rid;
 input [1:0] axi_rresp;
 input [31:0] core_req_addr;
 input [3:0] core_req_be;
 input [1:0] core_req_op;
 input [3:0] core_req_tag;
 input [31:0] core_req_wdata;
 input [7:0] scan_in;
 output axi_arvalid;
 output axi_awvalid;
 output axi_bready;
 output axi_rready;
 output axi_wlast;
 output axi_wvalid;
 output core_req_ready;
 output core_rsp_err;
 output core_rsp_valid;
 output sm_ecc_corr;
 output sm_ecc_uncorr;
 output [31:0] axi_araddr;
 output [1:0] axi_arburst;
 output [2:0] axi_arid;
 output [7:0] axi_arlen;
 output [2:0] axi_arsize;
 output [31:0] axi_awaddr;
 output [1:0] axi_awburst;
 output [2:0] axi_awid;
 output [7:0] axi_awlen;
 output [2:0] axi_awsize;
 output [63:0] axi_wdata;
 output [7:0] axi_wstrb;
 output [31:0] core_rsp_rdata;
 output [3:0] core_rsp_tag;
 output [7:0] scan_out;
 output [1:0] sm_mismatch;

 wire tie_hi;
 wire tie_lo;

 sky130_fd_sc_hd__conb_1 tie (.HI(tie_hi),
    .LO(tie_lo));
 sky130_fd_sc_hd__sdfxtp_1 \core_req_ready$_DFFE_PP_  (.CLK(clk_core),
    .D(core_req_ready),
    .Q(core_req_ready),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \core_rsp_valid$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(core_rsp_valid),
    .RESET_B(rst_core_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \sm_ecc_corr$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(sm_ecc_corr),
    .RESET_B(rst_core_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \sm_ecc_uncorr$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(sm_ecc_uncorr),
    .RESET_B(rst_core_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \sm_mismatch1$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(sm_mismatch[1]),
    .RESET_B(rst_core_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfstp_1 \sm_mismatch0$_DFF_PN1_  (.CLK(clk_core),
    .D(tie_hi),
    .Q(sm_mismatch[0]),
    .SCD(tie_lo),
    .SCE(scan_en),
    .SET_B(rst_core_n));
 sky130_fd_sc_hd__sdfrtp_1 \axi_awvalid$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(axi_awvalid),
    .RESET_B(rst_axi_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \axi_wvalid$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(axi_wvalid),
    .RESET_B(rst_axi_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \axi_bready$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(axi_bready),
    .RESET_B(rst_axi_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \axi_arvalid$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(axi_arvalid),
    .RESET_B(rst_axi_n),
    .SCD(tie_lo),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \axi_rready$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(axi_rready),
    .RESET_B(rst_axi_n),
    .SCD(tie_lo),
    .SCE(scan_en));
endmodule
