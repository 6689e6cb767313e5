`timescale 1ns / 1ps

module scan_shift_tb;

  reg         clk_core = 1'b0;
  reg         clk_axi = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;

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

  // shift mode: both resets held inactive from their pins
  dhanbad_l1d dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_axi        (clk_axi),
    .rst_axi_n      (1'b1),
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
    .axi_awready    (1'b0),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        (3'd0),
    .axi_bresp      (2'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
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
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  integer     cycles;
  integer     cycle;
  integer     chain;
  integer     dump;
  reg [30:0]  lfsr [0:7];
  reg [7:0]   sent;
  reg [8*256-1:0] dump_name;

  // Both clocks run at the 25 MHz shift rate and in phase. No chain crosses a
  // domain, so the phase between them does not matter.
  always #20 clk_core = ~clk_core;
  always #20 clk_axi = ~clk_axi;

  // one 31-bit LFSR per chain, each from its own seed
  task step_patterns;
    begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        sent[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_name)) begin
      $display("scan_shift_tb: +cycles and +dump are required");
      $finish;
    end
    dump = $fopen(dump_name, "w");
    for (chain = 0; chain < 8; chain = chain + 1)
      lfsr[chain] = 31'h2a5c_3e17 ^ (31'h0135_79bd * (chain + 1));

    // first bit ahead of the first rising edge
    step_patterns;
    scan_in = sent;

    // Each line holds the bits sent before rising edge n and scan_out after it.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      $fwrite(dump, "%0d %b %b\n", cycle, scan_in, scan_out);
      step_patterns;
      scan_in = sent;
    end
    $fwrite(dump, "done %0d\n", cycles);
    $fclose(dump);
    $finish;
  end

endmodule
