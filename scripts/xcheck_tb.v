`timescale 1ns / 1ps

module xcheck_tb;

  reg         clk_core = 1'b0;
  reg         clk_axi = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_axi_n = 1'b0;

  wire        core_req_ready;
  wire        core_rsp_valid;
  wire [3:0]  core_rsp_tag;
  wire [31:0] core_rsp_rdata;
  wire        core_rsp_err;
  wire        axi_awvalid;
  wire [2:0]  axi_awid;
  wire [31:0] axi_awaddr;
  wire [7:0]  axi_awlen;
  wire [2:0]  axi_awsize;
  wire [1:0]  axi_awburst;
  wire        axi_wvalid;
  wire [63:0] axi_wdata;
  wire [7:0]  axi_wstrb;
  wire        axi_wlast;
  wire        axi_bready;
  wire        axi_arvalid;
  wire [2:0]  axi_arid;
  wire [31:0] axi_araddr;
  wire [7:0]  axi_arlen;
  wire [2:0]  axi_arsize;
  wire [1:0]  axi_arburst;
  wire        axi_rready;
  wire        sm_ecc_corr;
  wire        sm_ecc_uncorr;
  wire [1:0]  sm_mismatch;
  wire [7:0]  scan_out;

  // idle core, idle AXI slave that would accept at once, functional mode
  dhanbad_l1d dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .core_req_valid (1'b0),
    .core_req_ready (core_req_ready),
    .core_req_op    (2'd0),
    .core_req_addr  (32'd0),
    .core_req_be    (4'd0),
    .core_req_wdata (32'd0),
    .core_req_tag   (4'd0),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        (3'd0),
    .axi_bresp      (2'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        (3'd0),
    .axi_rdata      (64'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .sm_ecc_corr    (sm_ecc_corr),
    .sm_ecc_uncorr  (sm_ecc_uncorr),
    .sm_mismatch    (sm_mismatch),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  task report(input [8*16-1:0] clock, input integer cycle, input [8*16-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1)
      $display("unknown %0s %0d %0s %b %0t", clock, cycle, name, value, $realtime);
  endtask

  realtime    reset_ns;
  integer     core_cycles;
  integer     core_checked = 0;
  integer     axi_checked = 0;
  reg         released = 1'b0;

  always #6.6665 clk_core = ~clk_core;

  initial begin
    #3;
    forever #10 clk_axi = ~clk_axi;
  end

  // Control outputs by clock, sampled at the falling edge. The data buses, IDs,
  // burst fields, axi_wlast, core_rsp_tag, core_rsp_rdata and core_rsp_err are
  // unspecified while their valid is low. scan_out is left out because outside
  // shift it shows the last flop of each chain, which may be a data register
  // without reset.
  always @(negedge clk_core) if (released) begin
    core_checked = core_checked + 1;
    report("clk_core", core_checked, "core_req_ready", core_req_ready);
    report("clk_core", core_checked, "core_rsp_valid", core_rsp_valid);
    report("clk_core", core_checked, "sm_ecc_corr", sm_ecc_corr);
    report("clk_core", core_checked, "sm_ecc_uncorr", sm_ecc_uncorr);
    report("clk_core", core_checked, "sm_mismatch[1]", sm_mismatch[1]);
    report("clk_core", core_checked, "sm_mismatch[0]", sm_mismatch[0]);
  end

  always @(negedge clk_axi) if (released) begin
    axi_checked = axi_checked + 1;
    report("clk_axi", axi_checked, "axi_awvalid", axi_awvalid);
    report("clk_axi", axi_checked, "axi_wvalid", axi_wvalid);
    report("clk_axi", axi_checked, "axi_bready", axi_bready);
    report("clk_axi", axi_checked, "axi_arvalid", axi_arvalid);
    report("clk_axi", axi_checked, "axi_rready", axi_rready);
  end

  // both resets from time 0 for their minimum length, released together
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns) || !$value$plusargs("core_cycles=%d", core_cycles)) begin
      $display("xcheck_tb: +reset_ns and +core_cycles are required");
      $finish;
    end
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    released = 1'b1;
    $display("released %0t", $time);
    wait (core_checked == core_cycles);
    #1;
    $display("checked clk_core %0d clk_axi %0d sm_mismatch %b", core_checked, axi_checked, sm_mismatch);
    $display("done");
    $finish;
  end

endmodule
