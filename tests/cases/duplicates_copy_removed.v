// a synthesized netlist cut down to its copies, with u_fifo_rdata_copy removed

module pointer_sync (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  sky130_fd_sc_hd__dfrtp_1 _0_ (.CLK(clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _1_ (.CLK(clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _2_ (.CLK(clk), .D(d[2]), .Q(q[2]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _3_ (.CLK(clk), .D(d[3]), .Q(q[3]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _4_ (.CLK(clk), .D(d[4]), .Q(q[4]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _5_ (.CLK(clk), .D(d[5]), .Q(q[5]), .RESET_B(rst_n));
endmodule

module fifo (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  wire [5:0] write_seen;
  wire [5:0] read_seen;
  sky130_fd_sc_hd__dfrtp_1 _0_ (.CLK(clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _1_ (.CLK(clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
  pointer_sync u_sync_write_ptr (.clk(clk), .rst_n(rst_n), .d(d), .q(write_seen));
  pointer_sync u_sync_read_ptr (.clk(clk), .rst_n(rst_n), .d(d), .q(read_seen));
endmodule

module controller (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  sky130_fd_sc_hd__dfrtp_1 _0_ (.CLK(clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _1_ (.CLK(clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _2_ (.CLK(clk), .D(d[2]), .Q(q[2]), .RESET_B(rst_n));
endmodule

module sync_two (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  sky130_fd_sc_hd__dfrtp_1 _0_ (.CLK(clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _1_ (.CLK(clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
endmodule

module sync_four (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  sky130_fd_sc_hd__dfrtp_1 _0_ (.CLK(clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _1_ (.CLK(clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _2_ (.CLK(clk), .D(d[2]), .Q(q[2]), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 _3_ (.CLK(clk), .D(d[3]), .Q(q[3]), .RESET_B(rst_n));
endmodule

module dhanbad_l1d (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  fifo u_fifo_req_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  fifo u_fifo_req_copy (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  fifo u_fifo_wdata_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  fifo u_fifo_wdata_copy (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  fifo u_fifo_rdata_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  fifo u_fifo_bresp_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  fifo u_fifo_bresp_copy (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  controller u_core_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  controller u_core_check (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  controller u_axi_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  controller u_axi_check (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_reset_core_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_reset_core_check (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_reset_axi_main (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_reset_axi_check (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_core_up (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_axi_up (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_axi_down (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_axi_ack (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_core_down (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_core_ack (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_two u_sync_stale_writes (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  sync_four u_sync_axi_result (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
endmodule
