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
 wire gated_clk;
 wire scan_in_buf0;
 wire \u_chain0/stage[0] ;
 wire \u_chain0/stage[1] ;
 wire \u_chain0/stage[2] ;
 wire \u_chain0/stage[3] ;
 wire scan_in_buf1;
 wire \u_chain1/stage[0] ;
 wire \u_chain1/stage[1] ;
 wire \u_chain1/stage[2] ;
 wire \u_chain1/stage[3] ;
 wire \u_chain1/stage[4] ;
 wire scan_in_buf2;
 wire \u_chain2/stage[0] ;
 wire \u_chain2/stage[1] ;
 wire \u_chain2/stage[2] ;
 wire \u_chain2/stage[3] ;
 wire scan_in_buf3;
 wire \u_chain3/stage[0] ;
 wire \u_chain3/stage[1] ;
 wire \u_chain3/stage[2] ;
 wire \u_chain3/stage[3] ;
 wire \u_chain3/stage[4] ;
 wire scan_in_buf4;
 wire \u_chain4/stage[0] ;
 wire \u_chain4/stage[1] ;
 wire \u_chain4/stage[2] ;
 wire scan_in_buf5;
 wire \u_chain5/stage[0] ;
 wire \u_chain5/stage[1] ;
 wire \u_chain5/stage[2] ;
 wire scan_in_buf6;
 wire \u_chain6/stage[0] ;
 wire \u_chain6/stage[1] ;
 wire \u_chain6/stage[2] ;
 wire scan_in_buf7;
 wire \u_chain7/stage[0] ;
 wire \u_chain7/stage[1] ;
 wire \u_chain7/stage[2] ;
 wire \u_chain7/stage[3] ;

 sky130_fd_sc_hd__conb_1 tie (.HI(tie_hi),
    .LO(tie_lo));
 sky130_fd_sc_hd__sdlclkp_1 \u_gate.u_cell  (.CLK(clk_core),
    .GATE(tie_lo),
    .SCE(scan_en),
    .GCLK(gated_clk));
 sky130_fd_sc_hd__buf_2 scan_in_buf0_cell (.A(scan_in[0]),
    .X(scan_in_buf0));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain0/stage[0]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain0/stage[0] ),
    .RESET_B(rst_core_n),
    .SCD(scan_in_buf0),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain0/stage[1]$_DFF_P_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain0/stage[1] ),
    .SCD(\u_chain0/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain0/stage[2]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain0/stage[2] ),
    .RESET_B(rst_core_n),
    .SCD(\u_chain0/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain0/stage[3]$_DFF_P_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain0/stage[3] ),
    .SCD(\u_chain0/stage[2] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf0 (.A(\u_chain0/stage[3] ),
    .X(scan_out[0]));
 sky130_fd_sc_hd__buf_2 scan_in_buf1_cell (.A(scan_in[1]),
    .X(scan_in_buf1));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain1/stage[0]$_DFF_PN0_  (.CLK(gated_clk),
    .D(tie_lo),
    .Q(\u_chain1/stage[0] ),
    .RESET_B(rst_core_n),
    .SCD(scan_in_buf1),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain1/stage[1]$_DFF_P_  (.CLK(gated_clk),
    .D(tie_lo),
    .Q(\u_chain1/stage[1] ),
    .SCD(\u_chain1/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain1/stage[2]$_DFF_PN0_  (.CLK(gated_clk),
    .D(tie_lo),
    .Q(\u_chain1/stage[2] ),
    .RESET_B(rst_core_n),
    .SCD(\u_chain1/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain1/stage[3]$_DFF_P_  (.CLK(gated_clk),
    .D(tie_lo),
    .Q(\u_chain1/stage[3] ),
    .SCD(\u_chain1/stage[2] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain1/stage[4]$_DFF_PN0_  (.CLK(gated_clk),
    .D(tie_lo),
    .Q(\u_chain1/stage[4] ),
    .RESET_B(rst_core_n),
    .SCD(\u_chain1/stage[3] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf1 (.A(\u_chain1/stage[4] ),
    .X(scan_out[1]));
 sky130_fd_sc_hd__buf_2 scan_in_buf2_cell (.A(scan_in[2]),
    .X(scan_in_buf2));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain2/stage[0]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain2/stage[0] ),
    .RESET_B(rst_core_n),
    .SCD(scan_in_buf2),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain2/stage[1]$_DFF_P_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain2/stage[1] ),
    .SCD(\u_chain2/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain2/stage[2]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain2/stage[2] ),
    .RESET_B(rst_core_n),
    .SCD(\u_chain2/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain2/stage[3]$_DFF_P_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain2/stage[3] ),
    .SCD(\u_chain2/stage[2] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf2 (.A(\u_chain2/stage[3] ),
    .X(scan_out[2]));
 sky130_fd_sc_hd__buf_2 scan_in_buf3_cell (.A(scan_in[3]),
    .X(scan_in_buf3));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain3/stage[0]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain3/stage[0] ),
    .RESET_B(rst_core_n),
    .SCD(scan_in_buf3),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain3/stage[1]$_DFF_P_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain3/stage[1] ),
    .SCD(\u_chain3/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain3/stage[2]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain3/stage[2] ),
    .RESET_B(rst_core_n),
    .SCD(\u_chain3/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain3/stage[3]$_DFF_P_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain3/stage[3] ),
    .SCD(\u_chain3/stage[2] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain3/stage[4]$_DFF_PN0_  (.CLK(clk_core),
    .D(tie_lo),
    .Q(\u_chain3/stage[4] ),
    .RESET_B(rst_core_n),
    .SCD(\u_chain3/stage[3] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf3 (.A(\u_chain3/stage[4] ),
    .X(scan_out[3]));
 sky130_fd_sc_hd__buf_2 scan_in_buf4_cell (.A(scan_in[4]),
    .X(scan_in_buf4));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain4/stage[0]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain4/stage[0] ),
    .RESET_B(rst_axi_n),
    .SCD(scan_in_buf4),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain4/stage[1]$_DFF_P_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain4/stage[1] ),
    .SCD(\u_chain4/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain4/stage[2]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain4/stage[2] ),
    .RESET_B(rst_axi_n),
    .SCD(\u_chain4/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf4 (.A(\u_chain4/stage[2] ),
    .X(scan_out[4]));
 sky130_fd_sc_hd__buf_2 scan_in_buf5_cell (.A(scan_in[5]),
    .X(scan_in_buf5));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain5/stage[0]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain5/stage[0] ),
    .RESET_B(rst_axi_n),
    .SCD(scan_in_buf5),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain5/stage[1]$_DFF_P_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain5/stage[1] ),
    .SCD(\u_chain5/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain5/stage[2]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain5/stage[2] ),
    .RESET_B(rst_axi_n),
    .SCD(\u_chain5/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf5 (.A(\u_chain5/stage[2] ),
    .X(scan_out[5]));
 sky130_fd_sc_hd__buf_2 scan_in_buf6_cell (.A(scan_in[6]),
    .X(scan_in_buf6));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain6/stage[0]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain6/stage[0] ),
    .RESET_B(rst_axi_n),
    .SCD(scan_in_buf6),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain6/stage[1]$_DFF_P_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain6/stage[1] ),
    .SCD(\u_chain6/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain6/stage[2]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain6/stage[2] ),
    .RESET_B(rst_axi_n),
    .SCD(\u_chain6/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf6 (.A(\u_chain6/stage[2] ),
    .X(scan_out[6]));
 sky130_fd_sc_hd__buf_2 scan_in_buf7_cell (.A(scan_in[7]),
    .X(scan_in_buf7));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain7/stage[0]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain7/stage[0] ),
    .RESET_B(rst_axi_n),
    .SCD(scan_in_buf7),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain7/stage[1]$_DFF_P_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain7/stage[1] ),
    .SCD(\u_chain7/stage[0] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 \u_chain7/stage[2]$_DFF_PN0_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain7/stage[2] ),
    .RESET_B(rst_axi_n),
    .SCD(\u_chain7/stage[1] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 \u_chain7/stage[3]$_DFF_P_  (.CLK(clk_axi),
    .D(tie_lo),
    .Q(\u_chain7/stage[3] ),
    .SCD(\u_chain7/stage[2] ),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 scan_out_buf7 (.A(\u_chain7/stage[3] ),
    .X(scan_out[7]));
endmodule
