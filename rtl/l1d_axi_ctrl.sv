module l1d_axi_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // axi write address
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [2:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,

  // axi write data
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,

  // axi write response
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [2:0]  axi_bid,
  input  logic [1:0]  axi_bresp,

  // axi read address
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [2:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,

  // axi read data
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [2:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // crossings
  output logic        req_pop,
  input  logic [40:0] req_word,
  input  logic        req_empty,
  output logic        wdata_pop,
  input  logic [72:0] wdata_word,
  input  logic        wdata_empty,
  output logic        rdata_push,
  output logic [68:0] rdata_word,
  input  logic        rdata_full,
  output logic        bresp_push,
  output logic [3:0]  bresp_word,
  input  logic        bresp_full,
  input  logic        core_down,
  output logic        stale_writes
);

  localparam logic [1:0] KIND_WRITEBACK = 2'd1;
  localparam logic [2:0] UNCACHED_ID    = 3'd7;

  logic [1:0]  req_kind;
  logic [2:0]  req_id;
  logic [31:0] req_addr;
  logic [3:0]  req_strb;
  logic        req_is_read;
  logic        req_uncached;
  logic [2:0]  req_axi_id;
  logic        read_slot_free;
  logic        write_slot_free;
  logic        read_issue;
  logic        write_issue;
  logic        ar_load;
  logic        aw_load;
  logic        w_load;
  logic        ar_clk;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_line;
  logic        aw_line;
  logic [1:0]  beats_left;
  logic        w_uncached;
  logic        burst_cut;
  logic        empty_beat;
  logic [7:0]  w_lane_strb;
  logic        read_accept;
  logic        write_accept;
  logic        read_stale;
  logic        write_stale;
  logic        any_stale;
  logic [7:0]  read_outstanding;
  logic [7:0]  read_stale_ids;
  logic [7:0]  write_outstanding;
  logic [7:0]  write_stale_ids;
  logic [7:0]  read_issued;
  logic [7:0]  read_retired;
  logic [7:0]  write_issued;
  logic [7:0]  write_retired;
  logic [7:0]  read_offered;
  logic [7:0]  write_offered;
  logic [7:0]  read_stale_next;
  logic [7:0]  write_stale_next;
  logic        unused_bits;

  // request fields
  assign req_kind     = req_word[40:39];
  assign req_id       = req_word[38:36];
  assign req_addr     = req_word[35:4];
  assign req_strb     = req_word[3:0];
  assign req_is_read  = !req_kind[0];
  assign req_uncached = req_kind[1];
  assign req_axi_id   = req_uncached ? UNCACHED_ID : req_id;

  // request issue
  // No request is issued while a response from before a core reset is still
  // due. A stale response could otherwise be taken for one with its ID, and
  // AXI does not order a stale write against a newer access under another ID.
  assign any_stale       = read_stale_ids != '0 || write_stale_ids != '0;
  assign read_slot_free  = !axi_arvalid || axi_arready;
  assign write_slot_free = (!axi_awvalid || axi_awready) && beats_left == 2'd0;
  assign read_issue      = req_is_read && read_slot_free && !any_stale;
  assign write_issue     = !req_is_read && write_slot_free && !any_stale;
  assign req_pop         = !req_empty && !core_down && (read_issue || write_issue);
  assign ar_load         = req_pop && req_is_read;
  assign aw_load         = req_pop && !req_is_read;

  // read address channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  l1d_clock_gate u_gate_ar (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arid   <= '0;
      axi_araddr <= '0;
      ar_line    <= 1'b0;
    end else begin
      axi_arid   <= req_axi_id;
      axi_araddr <= req_uncached ? {req_addr[31:2], 2'b00} : {req_addr[31:4], 4'h0};
      ar_line    <= !req_uncached;
    end
  end

  assign axi_arlen   = {7'd0, ar_line};
  assign axi_arsize  = {2'b01, ar_line};
  assign axi_arburst = 2'b01;

  // write address channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  l1d_clock_gate u_gate_aw (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awid    <= '0;
      axi_awaddr  <= '0;
      aw_line     <= 1'b0;
      w_uncached  <= 1'b0;
      w_lane_strb <= '0;
    end else begin
      axi_awid    <= req_axi_id;
      axi_awaddr  <= req_uncached ? {req_addr[31:2], 2'b00} : {req_addr[31:4], 4'h0};
      aw_line     <= !req_uncached;
      w_uncached  <= req_uncached;
      w_lane_strb <= req_addr[2] ? {req_strb, 4'h0} : {4'h0, req_strb};
    end
  end

  assign axi_awlen   = {7'd0, aw_line};
  assign axi_awsize  = {2'b01, aw_line};
  assign axi_awburst = 2'b01;

  // write data channel
  // The beats of a burst that a core reset cut are sent with every strobe
  // low, also after the core side is back, because the AXI burst must still
  // complete and the core reset emptied the data FIFO.
  assign empty_beat = core_down || burst_cut;
  assign w_load     = beats_left != 2'd0 && (!axi_wvalid || axi_wready) && (empty_beat || !wdata_empty);
  assign wdata_pop  = w_load && !empty_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      axi_wvalid <= 1'b0;
      burst_cut  <= 1'b0;
    end else begin
      if (w_load && beats_left == 2'd1) begin
        burst_cut <= 1'b0;
      end else if (core_down && beats_left != 2'd0) begin
        burst_cut <= 1'b1;
      end

      if (aw_load) begin
        beats_left <= req_kind == KIND_WRITEBACK ? 2'd2 : 2'd1;
      end else if (w_load) begin
        beats_left <= beats_left - 2'd1;
      end

      if (w_load) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  l1d_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wdata <= '0;
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
    end else begin
      axi_wdata <= empty_beat ? '0 : wdata_word[72:9];
      axi_wstrb <= empty_beat ? '0 : (w_uncached ? w_lane_strb : wdata_word[8:1]);
      axi_wlast <= beats_left == 2'd1;
    end
  end

  // responses
  assign read_accept  = axi_rvalid && axi_rready;
  assign write_accept = axi_bvalid && axi_bready;
  assign read_stale   = read_stale_ids[axi_rid];
  assign write_stale  = write_stale_ids[axi_bid];

  assign rdata_push = read_accept && !core_down && !read_stale;
  assign rdata_word = {axi_rid, axi_rdata, axi_rresp[1], axi_rlast};
  assign bresp_push = write_accept && !core_down && !write_stale;
  assign bresp_word = {axi_bid, axi_bresp[1]};

  // The crossing FIFOs on this side assert full one entry early, which covers
  // the beat that can arrive while this registered ready is still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_rready <= core_down || !rdata_full;
      axi_bready <= core_down || !bresp_full;
    end
  end

  // transactions in flight per ID
  // Anything in flight while the core side is down is marked stale, and its
  // response is accepted and dropped even after the core side is back. An
  // address still offered counts as in flight, since AXI lets no master take
  // back a valid.
  always_comb begin
    read_issued   = '0;
    read_retired  = '0;
    read_offered  = '0;
    write_issued  = '0;
    write_retired = '0;
    write_offered = '0;
    read_issued[axi_arid]   = axi_arvalid && axi_arready;
    read_retired[axi_rid]   = read_accept && axi_rlast;
    read_offered[axi_arid]  = axi_arvalid;
    write_issued[axi_awid]  = axi_awvalid && axi_awready;
    write_retired[axi_bid]  = write_accept;
    write_offered[axi_awid] = axi_awvalid;
  end

  assign read_stale_next  = (read_stale_ids | ((read_outstanding | read_offered) & {8{core_down}})) & ~read_retired;
  assign write_stale_next = (write_stale_ids | ((write_outstanding | write_offered) & {8{core_down}})) & ~write_retired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding  <= '0;
      read_stale_ids    <= '0;
      write_outstanding <= '0;
      write_stale_ids   <= '0;
      stale_writes      <= 1'b0;
    end else begin
      read_outstanding  <= (read_outstanding & ~read_retired) | read_issued;
      read_stale_ids    <= read_stale_next;
      write_outstanding <= (write_outstanding & ~write_retired) | write_issued;
      write_stale_ids   <= write_stale_next;
      stale_writes      <= write_stale_next != '0;
    end
  end

  // the burst length implies wlast, and response bit 0 does not mark an error
  assign unused_bits = ^{wdata_word[0], axi_rresp[0], axi_bresp[0], req_addr[1:0]};

endmodule
