module dhanbad_l1d #(
  parameter int MISS_DEPTH = 2
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_axi,
  input  logic        rst_axi_n,

  // core port
  input  logic        core_req_valid,
  output logic        core_req_ready,
  input  logic [1:0]  core_req_op,
  input  logic [31:0] core_req_addr,
  input  logic [3:0]  core_req_be,
  input  logic [31:0] core_req_wdata,
  input  logic [3:0]  core_req_tag,
  output logic        core_rsp_valid,
  output logic [3:0]  core_rsp_tag,
  output logic [31:0] core_rsp_rdata,
  output logic        core_rsp_err,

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

  // safety manager
  output logic        sm_ecc_corr,
  output logic        sm_ecc_uncorr,
  output logic [1:0]  sm_mismatch,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CORE_PORT_WIDTH    = 1 + 2 + 32 + 4 + 32 + 4;
  localparam int CORE_MACRO_WIDTH   = 8 * 32 + 4 * 8 + 4 * 32;
  localparam int CORE_FIFO_WIDTH    = 1 + 1 + 69 + 1 + 4 + 1 + 1 + 1;
  localparam int CORE_COMPARE_WIDTH = 41 + 212 + 62 + 102 + 118 + 3;
  localparam int AXI_PORT_WIDTH     = 1 + 1 + 1 + 3 + 2 + 1 + 1 + 3 + 64 + 2 + 1;
  localparam int AXI_FIFO_WIDTH     = 41 + 1 + 73 + 1 + 1 + 1 + 1;
  localparam int AXI_COMPARE_WIDTH  = 174 + 77 + 4;

  // resets
  logic core_rst_n;
  logic core_check_rst_n;
  logic axi_rst_n;
  logic axi_check_rst_n;
  logic core_up;
  logic axi_up;

  // crossing handshake
  logic core_sees_axi_down;
  logic core_sees_axi_ack;
  logic core_sees_stale_writes;
  logic axi_sees_core_down;
  logic axi_sees_core_ack;
  logic core_down_main;
  logic core_down_check;
  logic core_cross_reset;
  logic core_cross_reset_check;
  logic core_cross_down;
  logic core_cross_down_check;
  logic core_cross_rst_n;
  logic axi_down_main;
  logic axi_down_check;
  logic axi_cross_reset;
  logic axi_cross_reset_check;
  logic axi_cross_down;
  logic axi_cross_down_check;
  logic axi_cross_rst_n;
  logic [1:0] core_handshake_late;
  logic [1:0] axi_handshake_late;

  // core controller, main copy
  logic              core_main_req_ready;
  logic              core_main_rsp_valid;
  logic [3:0]        core_main_rsp_tag;
  logic [31:0]       core_main_rsp_rdata;
  logic              core_main_rsp_err;
  logic              core_main_ecc_corr;
  logic              core_main_ecc_uncorr;
  logic [3:0]        data_p0_sel;
  logic [3:0]        data_p0_write;
  logic [3:0][8:0]   data_p0_addr;
  logic [3:0][31:0]  data_p0_wdata;
  logic [3:0][31:0]  data_p0_rdata;
  logic [3:0]        data_p1_sel;
  logic [3:0][8:0]   data_p1_addr;
  logic [3:0][31:0]  data_p1_rdata;
  logic [1:0]        check_p0_sel;
  logic [1:0]        check_p0_write;
  logic [1:0][9:0]   check_p0_addr;
  logic [1:0][7:0]   check_p0_wdata;
  logic [1:0][7:0]   check_p0_rdata;
  logic [1:0]        check_p1_sel;
  logic [1:0][9:0]   check_p1_addr;
  logic [1:0][7:0]   check_p1_rdata;
  logic [1:0]        tag_p0_sel;
  logic [1:0]        tag_p0_write;
  logic [1:0][7:0]   tag_p0_addr;
  logic [1:0][31:0]  tag_p0_wdata;
  logic [1:0][31:0]  tag_p0_rdata;
  logic [1:0]        tag_p1_sel;
  logic [1:0][7:0]   tag_p1_addr;
  logic [1:0][31:0]  tag_p1_rdata;
  logic              core_main_req_push;
  logic [40:0]       core_main_req_word;
  logic              core_main_wdata_push;
  logic [72:0]       core_main_wdata_word;
  logic              core_main_rdata_pop;
  logic              core_main_bresp_pop;

  // core controller, checker copy
  logic                        core_check_scan_en;
  logic                        core_check_req_valid;
  logic [1:0]                  core_check_req_op;
  logic [31:0]                 core_check_req_addr;
  logic [3:0]                  core_check_req_be;
  logic [31:0]                 core_check_req_wdata;
  logic [3:0]                  core_check_req_tag;
  logic                        core_scan_en_late;
  logic [3:0][31:0]            data_p0_rdata_late;
  logic [3:0][31:0]            data_p1_rdata_late;
  logic [1:0][7:0]             check_p0_rdata_late;
  logic [1:0][7:0]             check_p1_rdata_late;
  logic [1:0][31:0]            tag_p0_rdata_late;
  logic [1:0][31:0]            tag_p1_rdata_late;
  logic                        core_check_req_full;
  logic                        core_check_wdata_full;
  logic [68:0]                 core_check_rdata_word;
  logic                        core_check_rdata_empty;
  logic [3:0]                  core_check_bresp_word;
  logic                        core_check_bresp_empty;
  logic                        core_check_axi_down;
  logic                        core_check_stale_writes;
  logic                        core_check_req_ready;
  logic                        core_check_rsp_valid;
  logic [3:0]                  core_check_rsp_tag;
  logic [31:0]                 core_check_rsp_rdata;
  logic                        core_check_rsp_err;
  logic                        core_check_ecc_corr;
  logic                        core_check_ecc_uncorr;
  logic [3:0]                  check_data_p0_sel;
  logic [3:0]                  check_data_p0_write;
  logic [3:0][8:0]             check_data_p0_addr;
  logic [3:0][31:0]            check_data_p0_wdata;
  logic [3:0]                  check_data_p1_sel;
  logic [3:0][8:0]             check_data_p1_addr;
  logic [1:0]                  check_check_p0_sel;
  logic [1:0]                  check_check_p0_write;
  logic [1:0][9:0]             check_check_p0_addr;
  logic [1:0][7:0]             check_check_p0_wdata;
  logic [1:0]                  check_check_p1_sel;
  logic [1:0][9:0]             check_check_p1_addr;
  logic [1:0]                  check_tag_p0_sel;
  logic [1:0]                  check_tag_p0_write;
  logic [1:0][7:0]             check_tag_p0_addr;
  logic [1:0][31:0]            check_tag_p0_wdata;
  logic [1:0]                  check_tag_p1_sel;
  logic [1:0][7:0]             check_tag_p1_addr;
  logic                        core_check_req_push;
  logic [40:0]                 core_check_req_word;
  logic                        core_check_wdata_push;
  logic [72:0]                 core_check_wdata_word;
  logic                        core_check_rdata_pop;
  logic                        core_check_bresp_pop;
  logic [CORE_COMPARE_WIDTH-1:0] core_main_outputs;
  logic [CORE_COMPARE_WIDTH-1:0] core_check_outputs;

  // axi controller, main copy
  logic        axi_main_req_pop;
  logic        axi_main_wdata_pop;
  logic        axi_main_rdata_push;
  logic [68:0] axi_main_rdata_word;
  logic        axi_main_bresp_push;
  logic [3:0]  axi_main_bresp_word;
  logic        axi_main_stale_writes;

  // axi controller, checker copy
  logic                         axi_check_scan_en;
  logic                         axi_scan_en_late;
  logic                         axi_check_awready;
  logic                         axi_check_wready;
  logic                         axi_check_bvalid;
  logic [2:0]                   axi_check_bid;
  logic [1:0]                   axi_check_bresp;
  logic                         axi_check_arready;
  logic                         axi_check_rvalid;
  logic [2:0]                   axi_check_rid;
  logic [63:0]                  axi_check_rdata;
  logic [1:0]                   axi_check_rresp;
  logic                         axi_check_rlast;
  logic [40:0]                  axi_check_req_word;
  logic                         axi_check_req_empty;
  logic [72:0]                  axi_check_wdata_word;
  logic                         axi_check_wdata_empty;
  logic                         axi_check_rdata_full;
  logic                         axi_check_bresp_full;
  logic                         axi_check_core_down;
  logic                         axi_check_awvalid;
  logic [2:0]                   axi_check_awid;
  logic [31:0]                  axi_check_awaddr;
  logic [7:0]                   axi_check_awlen;
  logic [2:0]                   axi_check_awsize;
  logic [1:0]                   axi_check_awburst;
  logic                         axi_check_wvalid;
  logic [63:0]                  axi_check_wdata;
  logic [7:0]                   axi_check_wstrb;
  logic                         axi_check_wlast;
  logic                         axi_check_bready;
  logic                         axi_check_arvalid;
  logic [2:0]                   axi_check_arid;
  logic [31:0]                  axi_check_araddr;
  logic [7:0]                   axi_check_arlen;
  logic [2:0]                   axi_check_arsize;
  logic [1:0]                   axi_check_arburst;
  logic                         axi_check_rready;
  logic                         axi_check_req_pop;
  logic                         axi_check_wdata_pop;
  logic                         axi_check_rdata_push;
  logic [68:0]                  axi_check_rdata_word;
  logic                         axi_check_bresp_push;
  logic [3:0]                   axi_check_bresp_word;
  logic                         axi_check_stale_writes;
  logic [AXI_COMPARE_WIDTH-1:0] axi_main_outputs;
  logic [AXI_COMPARE_WIDTH-1:0] axi_check_outputs;

  // crossing fifos
  logic        req_push;
  logic        req_full_gated;
  logic        req_empty_gated;
  logic        req_pop;
  logic        req_full;
  logic        req_full_copy;
  logic        req_empty;
  logic        req_empty_copy;
  logic [40:0] req_head;
  logic [40:0] req_head_copy;
  logic [8:0]  req_write_state;
  logic [8:0]  req_write_state_copy;
  logic [8:0]  req_read_state;
  logic [8:0]  req_read_state_copy;
  logic [2:0]  req_read_seen;
  logic [2:0]  req_read_seen_copy;
  logic [2:0]  req_write_seen;
  logic [2:0]  req_write_seen_copy;

  logic        wdata_push;
  logic        wdata_full_gated;
  logic        wdata_empty_gated;
  logic        wdata_pop;
  logic        wdata_full;
  logic        wdata_full_copy;
  logic        wdata_empty;
  logic        wdata_empty_copy;
  logic [72:0] wdata_head;
  logic [72:0] wdata_head_copy;
  logic [8:0]  wdata_write_state;
  logic [8:0]  wdata_write_state_copy;
  logic [8:0]  wdata_read_state;
  logic [8:0]  wdata_read_state_copy;
  logic [2:0]  wdata_read_seen;
  logic [2:0]  wdata_read_seen_copy;
  logic [2:0]  wdata_write_seen;
  logic [2:0]  wdata_write_seen_copy;

  logic        rdata_push;
  logic        rdata_full_gated;
  logic        rdata_empty_gated;
  logic        rdata_pop;
  logic        rdata_full;
  logic        rdata_full_copy;
  logic        rdata_empty;
  logic        rdata_empty_copy;
  logic [68:0] rdata_head;
  logic [68:0] rdata_head_copy;
  logic [8:0]  rdata_write_state;
  logic [8:0]  rdata_write_state_copy;
  logic [8:0]  rdata_read_state;
  logic [8:0]  rdata_read_state_copy;
  logic [2:0]  rdata_read_seen;
  logic [2:0]  rdata_read_seen_copy;
  logic [2:0]  rdata_write_seen;
  logic [2:0]  rdata_write_seen_copy;

  logic        bresp_push;
  logic        bresp_full_gated;
  logic        bresp_empty_gated;
  logic        bresp_pop;
  logic        bresp_full;
  logic        bresp_full_copy;
  logic        bresp_empty;
  logic        bresp_empty_copy;
  logic [3:0]  bresp_head;
  logic [3:0]  bresp_head_copy;
  logic [8:0]  bresp_write_state;
  logic [8:0]  bresp_write_state_copy;
  logic [8:0]  bresp_read_state;
  logic [8:0]  bresp_read_state_copy;
  logic [2:0]  bresp_read_seen;
  logic [2:0]  bresp_read_seen_copy;
  logic [2:0]  bresp_write_seen;
  logic [2:0]  bresp_write_seen_copy;

  // lockstep results
  logic [3:0] core_pointer_faults;
  logic [5:0] core_copy_differs;
  logic [9:0] core_fifo_faults;
  logic [3:0] axi_pointer_faults;
  logic [5:0] axi_copy_differs;
  logic [9:0] axi_fifo_faults;
  logic [1:0] core_result;
  logic [1:0] axi_result;
  logic [1:0] axi_result_seen;
  logic       unused_scan;

  // reset synchronizers
  // Each checker reset is asserted with the main one and released two cycles
  // later, so the checker leaves reset exactly two cycles behind. It also holds
  // the lockstep compare until the checker runs.
  l1d_reset_sync u_reset_core_main (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  l1d_reset_sync u_reset_core_check (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_check_rst_n)
  );

  l1d_reset_sync u_reset_axi_main (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (axi_rst_n)
  );

  l1d_reset_sync u_reset_axi_check (
    .clk        (clk_axi),
    .rst_n      (axi_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (axi_check_rst_n)
  );

  // Sampled copies of the domain resets, shared by both FIFO copies. They gate
  // pointer publication, so both copies see a reset at the same cycle.
  l1d_sync u_sync_core_up (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  l1d_sync u_sync_axi_up (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_up)
  );

  // crossing reset handshake
  // These synchronizers keep running through their own domain's reset, so the
  // other domain's state is known the moment the reset ends.
  l1d_sync u_sync_axi_down (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (axi_down_main),
    .q     (core_sees_axi_down)
  );

  l1d_sync u_sync_axi_ack (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (axi_sees_core_down),
    .q     (core_sees_axi_ack)
  );

  l1d_sync u_sync_core_down (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (core_down_main),
    .q     (axi_sees_core_down)
  );

  l1d_sync u_sync_core_ack (
    .clk   (clk_axi),
    .rst_n (1'b1),
    .d     (core_sees_axi_down),
    .q     (axi_sees_core_ack)
  );

  // writes from before a core reset that still await their response
  l1d_sync u_sync_stale_writes (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (axi_main_stale_writes),
    .q     (core_sees_stale_writes)
  );

  l1d_crossing_reset u_cross_core_main (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .remote_down    (core_sees_axi_down),
    .remote_ack     (core_sees_axi_ack),
    .down           (core_down_main),
    .crossing_reset (core_cross_reset),
    .crossing_down  (core_cross_down)
  );

  l1d_delay #(
    .WIDTH (2)
  ) u_delay_core_handshake (
    .clk (clk_core),
    .d   ({core_sees_axi_down, core_sees_axi_ack}),
    .q   (core_handshake_late)
  );

  l1d_crossing_reset u_cross_core_check (
    .clk            (clk_core),
    .rst_n          (core_check_rst_n),
    .remote_down    (core_handshake_late[1]),
    .remote_ack     (core_handshake_late[0]),
    .down           (core_down_check),
    .crossing_reset (core_cross_reset_check),
    .crossing_down  (core_cross_down_check)
  );

  l1d_crossing_reset u_cross_axi_main (
    .clk            (clk_axi),
    .rst_n          (axi_rst_n),
    .remote_down    (axi_sees_core_down),
    .remote_ack     (axi_sees_core_ack),
    .down           (axi_down_main),
    .crossing_reset (axi_cross_reset),
    .crossing_down  (axi_cross_down)
  );

  l1d_delay #(
    .WIDTH (2)
  ) u_delay_axi_handshake (
    .clk (clk_axi),
    .d   ({axi_sees_core_down, axi_sees_core_ack}),
    .q   (axi_handshake_late)
  );

  l1d_crossing_reset u_cross_axi_check (
    .clk            (clk_axi),
    .rst_n          (axi_check_rst_n),
    .remote_down    (axi_handshake_late[1]),
    .remote_ack     (axi_handshake_late[0]),
    .down           (axi_down_check),
    .crossing_reset (axi_cross_reset_check),
    .crossing_down  (axi_cross_down_check)
  );

  // scan bypass: crossing resets come from the pins while shifting
  assign core_cross_rst_n = scan_mode ? core_rst_n : !core_cross_reset;
  assign axi_cross_rst_n  = scan_mode ? axi_rst_n : !axi_cross_reset;

  // core controller, main copy
  (* keep_hierarchy *)
  l1d_core_ctrl #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_core_main (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_main_req_ready),
    .core_req_op    (core_req_op),
    .core_req_addr  (core_req_addr),
    .core_req_be    (core_req_be),
    .core_req_wdata (core_req_wdata),
    .core_req_tag   (core_req_tag),
    .core_rsp_valid (core_main_rsp_valid),
    .core_rsp_tag   (core_main_rsp_tag),
    .core_rsp_rdata (core_main_rsp_rdata),
    .core_rsp_err   (core_main_rsp_err),
    .sm_ecc_corr    (core_main_ecc_corr),
    .sm_ecc_uncorr  (core_main_ecc_uncorr),
    .data_p0_sel    (data_p0_sel),
    .data_p0_write  (data_p0_write),
    .data_p0_addr   (data_p0_addr),
    .data_p0_wdata  (data_p0_wdata),
    .data_p0_rdata  (data_p0_rdata),
    .data_p1_sel    (data_p1_sel),
    .data_p1_addr   (data_p1_addr),
    .data_p1_rdata  (data_p1_rdata),
    .check_p0_sel   (check_p0_sel),
    .check_p0_write (check_p0_write),
    .check_p0_addr  (check_p0_addr),
    .check_p0_wdata (check_p0_wdata),
    .check_p0_rdata (check_p0_rdata),
    .check_p1_sel   (check_p1_sel),
    .check_p1_addr  (check_p1_addr),
    .check_p1_rdata (check_p1_rdata),
    .tag_p0_sel     (tag_p0_sel),
    .tag_p0_write   (tag_p0_write),
    .tag_p0_addr    (tag_p0_addr),
    .tag_p0_wdata   (tag_p0_wdata),
    .tag_p0_rdata   (tag_p0_rdata),
    .tag_p1_sel     (tag_p1_sel),
    .tag_p1_addr    (tag_p1_addr),
    .tag_p1_rdata   (tag_p1_rdata),
    .req_push       (core_main_req_push),
    .req_word       (core_main_req_word),
    .req_full       (req_full_gated),
    .wdata_push     (core_main_wdata_push),
    .wdata_word     (core_main_wdata_word),
    .wdata_full     (wdata_full_gated),
    .rdata_pop      (core_main_rdata_pop),
    .rdata_word     (rdata_head),
    .rdata_empty    (rdata_empty_gated),
    .bresp_pop      (core_main_bresp_pop),
    .bresp_word     (bresp_head),
    .bresp_empty    (bresp_empty_gated),
    .axi_down       (core_cross_down),
    .stale_writes   (core_sees_stale_writes)
  );

  assign core_req_ready = core_main_req_ready;
  assign core_rsp_valid = core_main_rsp_valid;
  assign core_rsp_tag   = core_main_rsp_tag;
  assign core_rsp_rdata = core_main_rsp_rdata;
  assign core_rsp_err   = core_main_rsp_err;
  assign sm_ecc_corr    = core_main_ecc_corr;
  assign sm_ecc_uncorr  = core_main_ecc_uncorr;

  // core checker inputs, two cycles late
  // Stage one samples the macro outputs at the same rising edge as the main
  // copy, so the checker sees exactly the read data that the main copy took.
  l1d_delay #(
    .WIDTH (CORE_PORT_WIDTH + 1)
  ) u_delay_core_port (
    .clk (clk_core),
    .d   ({scan_en, core_req_valid, core_req_op, core_req_addr, core_req_be, core_req_wdata, core_req_tag}),
    .q   ({core_scan_en_late, core_check_req_valid, core_check_req_op, core_check_req_addr, core_check_req_be,
           core_check_req_wdata, core_check_req_tag})
  );

  l1d_delay #(
    .WIDTH (CORE_MACRO_WIDTH)
  ) u_delay_core_macros (
    .clk (clk_core),
    .d   ({data_p0_rdata, data_p1_rdata, check_p0_rdata, check_p1_rdata, tag_p0_rdata, tag_p1_rdata}),
    .q   ({data_p0_rdata_late, data_p1_rdata_late, check_p0_rdata_late, check_p1_rdata_late, tag_p0_rdata_late,
           tag_p1_rdata_late})
  );

  l1d_delay #(
    .WIDTH (CORE_FIFO_WIDTH)
  ) u_delay_core_fifo (
    .clk (clk_core),
    .d   ({req_full_gated, wdata_full_gated, rdata_head, rdata_empty_gated, bresp_head, bresp_empty_gated,
           core_cross_down, core_sees_stale_writes}),
    .q   ({core_check_req_full, core_check_wdata_full, core_check_rdata_word, core_check_rdata_empty,
           core_check_bresp_word, core_check_bresp_empty, core_check_axi_down, core_check_stale_writes})
  );

  // A delayed scan_en would break the chains through the checker's clock gates.
  assign core_check_scan_en = scan_mode ? scan_en : core_scan_en_late;

  // core controller, checker copy
  (* keep_hierarchy *)
  l1d_core_ctrl #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_core_check (
    .clk            (clk_core),
    .rst_n          (core_check_rst_n),
    .scan_en        (core_check_scan_en),
    .core_req_valid (core_check_req_valid),
    .core_req_ready (core_check_req_ready),
    .core_req_op    (core_check_req_op),
    .core_req_addr  (core_check_req_addr),
    .core_req_be    (core_check_req_be),
    .core_req_wdata (core_check_req_wdata),
    .core_req_tag   (core_check_req_tag),
    .core_rsp_valid (core_check_rsp_valid),
    .core_rsp_tag   (core_check_rsp_tag),
    .core_rsp_rdata (core_check_rsp_rdata),
    .core_rsp_err   (core_check_rsp_err),
    .sm_ecc_corr    (core_check_ecc_corr),
    .sm_ecc_uncorr  (core_check_ecc_uncorr),
    .data_p0_sel    (check_data_p0_sel),
    .data_p0_write  (check_data_p0_write),
    .data_p0_addr   (check_data_p0_addr),
    .data_p0_wdata  (check_data_p0_wdata),
    .data_p0_rdata  (data_p0_rdata_late),
    .data_p1_sel    (check_data_p1_sel),
    .data_p1_addr   (check_data_p1_addr),
    .data_p1_rdata  (data_p1_rdata_late),
    .check_p0_sel   (check_check_p0_sel),
    .check_p0_write (check_check_p0_write),
    .check_p0_addr  (check_check_p0_addr),
    .check_p0_wdata (check_check_p0_wdata),
    .check_p0_rdata (check_p0_rdata_late),
    .check_p1_sel   (check_check_p1_sel),
    .check_p1_addr  (check_check_p1_addr),
    .check_p1_rdata (check_p1_rdata_late),
    .tag_p0_sel     (check_tag_p0_sel),
    .tag_p0_write   (check_tag_p0_write),
    .tag_p0_addr    (check_tag_p0_addr),
    .tag_p0_wdata   (check_tag_p0_wdata),
    .tag_p0_rdata   (tag_p0_rdata_late),
    .tag_p1_sel     (check_tag_p1_sel),
    .tag_p1_addr    (check_tag_p1_addr),
    .tag_p1_rdata   (tag_p1_rdata_late),
    .req_push       (core_check_req_push),
    .req_word       (core_check_req_word),
    .req_full       (core_check_req_full),
    .wdata_push     (core_check_wdata_push),
    .wdata_word     (core_check_wdata_word),
    .wdata_full     (core_check_wdata_full),
    .rdata_pop      (core_check_rdata_pop),
    .rdata_word     (core_check_rdata_word),
    .rdata_empty    (core_check_rdata_empty),
    .bresp_pop      (core_check_bresp_pop),
    .bresp_word     (core_check_bresp_word),
    .bresp_empty    (core_check_bresp_empty),
    .axi_down       (core_check_axi_down),
    .stale_writes   (core_check_stale_writes)
  );

  // macros
  l1d_sram_data u_data_w0_even (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (data_p0_sel[0]),
    .p0_write  (data_p0_write[0]),
    .p0_addr   (data_p0_addr[0]),
    .p0_wdata  (data_p0_wdata[0]),
    .p0_rdata  (data_p0_rdata[0]),
    .p1_sel    (data_p1_sel[0]),
    .p1_addr   (data_p1_addr[0]),
    .p1_rdata  (data_p1_rdata[0])
  );

  l1d_sram_data u_data_w0_odd (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (data_p0_sel[1]),
    .p0_write  (data_p0_write[1]),
    .p0_addr   (data_p0_addr[1]),
    .p0_wdata  (data_p0_wdata[1]),
    .p0_rdata  (data_p0_rdata[1]),
    .p1_sel    (data_p1_sel[1]),
    .p1_addr   (data_p1_addr[1]),
    .p1_rdata  (data_p1_rdata[1])
  );

  l1d_sram_data u_data_w1_even (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (data_p0_sel[2]),
    .p0_write  (data_p0_write[2]),
    .p0_addr   (data_p0_addr[2]),
    .p0_wdata  (data_p0_wdata[2]),
    .p0_rdata  (data_p0_rdata[2]),
    .p1_sel    (data_p1_sel[2]),
    .p1_addr   (data_p1_addr[2]),
    .p1_rdata  (data_p1_rdata[2])
  );

  l1d_sram_data u_data_w1_odd (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (data_p0_sel[3]),
    .p0_write  (data_p0_write[3]),
    .p0_addr   (data_p0_addr[3]),
    .p0_wdata  (data_p0_wdata[3]),
    .p0_rdata  (data_p0_rdata[3]),
    .p1_sel    (data_p1_sel[3]),
    .p1_addr   (data_p1_addr[3]),
    .p1_rdata  (data_p1_rdata[3])
  );

  l1d_sram_check u_check_w0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (check_p0_sel[0]),
    .p0_write  (check_p0_write[0]),
    .p0_addr   (check_p0_addr[0]),
    .p0_wdata  (check_p0_wdata[0]),
    .p0_rdata  (check_p0_rdata[0]),
    .p1_sel    (check_p1_sel[0]),
    .p1_addr   (check_p1_addr[0]),
    .p1_rdata  (check_p1_rdata[0])
  );

  l1d_sram_check u_check_w1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (check_p0_sel[1]),
    .p0_write  (check_p0_write[1]),
    .p0_addr   (check_p0_addr[1]),
    .p0_wdata  (check_p0_wdata[1]),
    .p0_rdata  (check_p0_rdata[1]),
    .p1_sel    (check_p1_sel[1]),
    .p1_addr   (check_p1_addr[1]),
    .p1_rdata  (check_p1_rdata[1])
  );

  l1d_sram_tag u_tag_w0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (tag_p0_sel[0]),
    .p0_write  (tag_p0_write[0]),
    .p0_addr   (tag_p0_addr[0]),
    .p0_wdata  (tag_p0_wdata[0]),
    .p0_rdata  (tag_p0_rdata[0]),
    .p1_sel    (tag_p1_sel[0]),
    .p1_addr   (tag_p1_addr[0]),
    .p1_rdata  (tag_p1_rdata[0])
  );

  l1d_sram_tag u_tag_w1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_sel    (tag_p0_sel[1]),
    .p0_write  (tag_p0_write[1]),
    .p0_addr   (tag_p0_addr[1]),
    .p0_wdata  (tag_p0_wdata[1]),
    .p0_rdata  (tag_p0_rdata[1]),
    .p1_sel    (tag_p1_sel[1]),
    .p1_addr   (tag_p1_addr[1]),
    .p1_rdata  (tag_p1_rdata[1])
  );

  // crossing fifos
  // Both copies are written and read by the main controllers. While a side is
  // down its controllers see the FIFOs full and empty, because entries left from
  // before a reset stay in the FIFO until the handshake clears it. The AXI-side
  // FIFOs report full one entry early for the registered ready.
  assign req_full_gated    = req_full || core_cross_down;
  assign wdata_full_gated  = wdata_full || core_cross_down;
  assign rdata_empty_gated = rdata_empty || core_cross_down;
  assign bresp_empty_gated = bresp_empty || core_cross_down;
  assign req_empty_gated   = req_empty || axi_cross_down;
  assign wdata_empty_gated = wdata_empty || axi_cross_down;
  assign rdata_full_gated  = rdata_full || axi_cross_down;
  assign bresp_full_gated  = bresp_full || axi_cross_down;

  assign req_push   = core_main_req_push && !req_full_gated;
  assign wdata_push = core_main_wdata_push && !wdata_full_gated;
  assign rdata_pop  = core_main_rdata_pop && !rdata_empty_gated;
  assign bresp_pop  = core_main_bresp_pop && !bresp_empty_gated;
  assign req_pop    = axi_main_req_pop && !req_empty_gated;
  assign wdata_pop  = axi_main_wdata_pop && !wdata_empty_gated;
  assign rdata_push = axi_main_rdata_push;
  assign bresp_push = axi_main_bresp_push;

  l1d_async_fifo #(
    .WIDTH (41)
  ) u_fifo_req_main (
    .write_clk      (clk_core),
    .write_rst_n    (core_cross_rst_n),
    .write_up       (core_up),
    .scan_en        (scan_en),
    .push           (req_push),
    .push_word      (core_main_req_word),
    .full           (req_full),
    .write_state    (req_write_state),
    .read_ptr_seen  (req_read_seen),
    .read_clk       (clk_axi),
    .read_rst_n     (axi_cross_rst_n),
    .read_up        (axi_up),
    .pop            (req_pop),
    .head_word      (req_head),
    .empty          (req_empty),
    .read_state     (req_read_state),
    .write_ptr_seen (req_write_seen)
  );

  l1d_async_fifo #(
    .WIDTH (41)
  ) u_fifo_req_copy (
    .write_clk      (clk_core),
    .write_rst_n    (core_cross_rst_n),
    .write_up       (core_up),
    .scan_en        (scan_en),
    .push           (req_push),
    .push_word      (core_main_req_word),
    .full           (req_full_copy),
    .write_state    (req_write_state_copy),
    .read_ptr_seen  (req_read_seen_copy),
    .read_clk       (clk_axi),
    .read_rst_n     (axi_cross_rst_n),
    .read_up        (axi_up),
    .pop            (req_pop),
    .head_word      (req_head_copy),
    .empty          (req_empty_copy),
    .read_state     (req_read_state_copy),
    .write_ptr_seen (req_write_seen_copy)
  );

  l1d_async_fifo #(
    .WIDTH (73)
  ) u_fifo_wdata_main (
    .write_clk      (clk_core),
    .write_rst_n    (core_cross_rst_n),
    .write_up       (core_up),
    .scan_en        (scan_en),
    .push           (wdata_push),
    .push_word      (core_main_wdata_word),
    .full           (wdata_full),
    .write_state    (wdata_write_state),
    .read_ptr_seen  (wdata_read_seen),
    .read_clk       (clk_axi),
    .read_rst_n     (axi_cross_rst_n),
    .read_up        (axi_up),
    .pop            (wdata_pop),
    .head_word      (wdata_head),
    .empty          (wdata_empty),
    .read_state     (wdata_read_state),
    .write_ptr_seen (wdata_write_seen)
  );

  l1d_async_fifo #(
    .WIDTH (73)
  ) u_fifo_wdata_copy (
    .write_clk      (clk_core),
    .write_rst_n    (core_cross_rst_n),
    .write_up       (core_up),
    .scan_en        (scan_en),
    .push           (wdata_push),
    .push_word      (core_main_wdata_word),
    .full           (wdata_full_copy),
    .write_state    (wdata_write_state_copy),
    .read_ptr_seen  (wdata_read_seen_copy),
    .read_clk       (clk_axi),
    .read_rst_n     (axi_cross_rst_n),
    .read_up        (axi_up),
    .pop            (wdata_pop),
    .head_word      (wdata_head_copy),
    .empty          (wdata_empty_copy),
    .read_state     (wdata_read_state_copy),
    .write_ptr_seen (wdata_write_seen_copy)
  );

  l1d_async_fifo #(
    .WIDTH      (69),
    .FULL_LEVEL (3)
  ) u_fifo_rdata_main (
    .write_clk      (clk_axi),
    .write_rst_n    (axi_cross_rst_n),
    .write_up       (axi_up),
    .scan_en        (scan_en),
    .push           (rdata_push),
    .push_word      (axi_main_rdata_word),
    .full           (rdata_full),
    .write_state    (rdata_write_state),
    .read_ptr_seen  (rdata_read_seen),
    .read_clk       (clk_core),
    .read_rst_n     (core_cross_rst_n),
    .read_up        (core_up),
    .pop            (rdata_pop),
    .head_word      (rdata_head),
    .empty          (rdata_empty),
    .read_state     (rdata_read_state),
    .write_ptr_seen (rdata_write_seen)
  );

  l1d_async_fifo #(
    .WIDTH      (69),
    .FULL_LEVEL (3)
  ) u_fifo_rdata_copy (
    .write_clk      (clk_axi),
    .write_rst_n    (axi_cross_rst_n),
    .write_up       (axi_up),
    .scan_en        (scan_en),
    .push           (rdata_push),
    .push_word      (axi_main_rdata_word),
    .full           (rdata_full_copy),
    .write_state    (rdata_write_state_copy),
    .read_ptr_seen  (rdata_read_seen_copy),
    .read_clk       (clk_core),
    .read_rst_n     (core_cross_rst_n),
    .read_up        (core_up),
    .pop            (rdata_pop),
    .head_word      (rdata_head_copy),
    .empty          (rdata_empty_copy),
    .read_state     (rdata_read_state_copy),
    .write_ptr_seen (rdata_write_seen_copy)
  );

  l1d_async_fifo #(
    .WIDTH      (4),
    .FULL_LEVEL (3)
  ) u_fifo_bresp_main (
    .write_clk      (clk_axi),
    .write_rst_n    (axi_cross_rst_n),
    .write_up       (axi_up),
    .scan_en        (scan_en),
    .push           (bresp_push),
    .push_word      (axi_main_bresp_word),
    .full           (bresp_full),
    .write_state    (bresp_write_state),
    .read_ptr_seen  (bresp_read_seen),
    .read_clk       (clk_core),
    .read_rst_n     (core_cross_rst_n),
    .read_up        (core_up),
    .pop            (bresp_pop),
    .head_word      (bresp_head),
    .empty          (bresp_empty),
    .read_state     (bresp_read_state),
    .write_ptr_seen (bresp_write_seen)
  );

  l1d_async_fifo #(
    .WIDTH      (4),
    .FULL_LEVEL (3)
  ) u_fifo_bresp_copy (
    .write_clk      (clk_axi),
    .write_rst_n    (axi_cross_rst_n),
    .write_up       (axi_up),
    .scan_en        (scan_en),
    .push           (bresp_push),
    .push_word      (axi_main_bresp_word),
    .full           (bresp_full_copy),
    .write_state    (bresp_write_state_copy),
    .read_ptr_seen  (bresp_read_seen_copy),
    .read_clk       (clk_core),
    .read_rst_n     (core_cross_rst_n),
    .read_up        (core_up),
    .pop            (bresp_pop),
    .head_word      (bresp_head_copy),
    .empty          (bresp_empty_copy),
    .read_state     (bresp_read_state_copy),
    .write_ptr_seen (bresp_write_seen_copy)
  );

  // axi controller, main copy
  (* keep_hierarchy *)
  l1d_axi_ctrl u_axi_main (
    .clk         (clk_axi),
    .rst_n       (axi_rst_n),
    .scan_en     (scan_en),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .req_pop     (axi_main_req_pop),
    .req_word    (req_head),
    .req_empty   (req_empty_gated),
    .wdata_pop   (axi_main_wdata_pop),
    .wdata_word  (wdata_head),
    .wdata_empty (wdata_empty_gated),
    .rdata_push  (axi_main_rdata_push),
    .rdata_word  (axi_main_rdata_word),
    .rdata_full  (rdata_full_gated),
    .bresp_push  (axi_main_bresp_push),
    .bresp_word  (axi_main_bresp_word),
    .bresp_full  (bresp_full_gated),
    .core_down   (axi_cross_down),
    .stale_writes (axi_main_stale_writes)
  );

  // axi checker inputs, two cycles late
  l1d_delay #(
    .WIDTH (AXI_PORT_WIDTH + 1)
  ) u_delay_axi_port (
    .clk (clk_axi),
    .d   ({scan_en, axi_awready, axi_wready, axi_bvalid, axi_bid, axi_bresp, axi_arready, axi_rvalid, axi_rid,
           axi_rdata, axi_rresp, axi_rlast}),
    .q   ({axi_scan_en_late, axi_check_awready, axi_check_wready, axi_check_bvalid, axi_check_bid,
           axi_check_bresp, axi_check_arready, axi_check_rvalid, axi_check_rid, axi_check_rdata,
           axi_check_rresp, axi_check_rlast})
  );

  l1d_delay #(
    .WIDTH (AXI_FIFO_WIDTH)
  ) u_delay_axi_fifo (
    .clk (clk_axi),
    .d   ({req_head, req_empty_gated, wdata_head, wdata_empty_gated, rdata_full_gated, bresp_full_gated,
           axi_cross_down}),
    .q   ({axi_check_req_word, axi_check_req_empty, axi_check_wdata_word, axi_check_wdata_empty,
           axi_check_rdata_full, axi_check_bresp_full, axi_check_core_down})
  );

  assign axi_check_scan_en = scan_mode ? scan_en : axi_scan_en_late;

  // axi controller, checker copy
  (* keep_hierarchy *)
  l1d_axi_ctrl u_axi_check (
    .clk         (clk_axi),
    .rst_n       (axi_check_rst_n),
    .scan_en     (axi_check_scan_en),
    .axi_awvalid (axi_check_awvalid),
    .axi_awready (axi_check_awready),
    .axi_awid    (axi_check_awid),
    .axi_awaddr  (axi_check_awaddr),
    .axi_awlen   (axi_check_awlen),
    .axi_awsize  (axi_check_awsize),
    .axi_awburst (axi_check_awburst),
    .axi_wvalid  (axi_check_wvalid),
    .axi_wready  (axi_check_wready),
    .axi_wdata   (axi_check_wdata),
    .axi_wstrb   (axi_check_wstrb),
    .axi_wlast   (axi_check_wlast),
    .axi_bvalid  (axi_check_bvalid),
    .axi_bready  (axi_check_bready),
    .axi_bid     (axi_check_bid),
    .axi_bresp   (axi_check_bresp),
    .axi_arvalid (axi_check_arvalid),
    .axi_arready (axi_check_arready),
    .axi_arid    (axi_check_arid),
    .axi_araddr  (axi_check_araddr),
    .axi_arlen   (axi_check_arlen),
    .axi_arsize  (axi_check_arsize),
    .axi_arburst (axi_check_arburst),
    .axi_rvalid  (axi_check_rvalid),
    .axi_rready  (axi_check_rready),
    .axi_rid     (axi_check_rid),
    .axi_rdata   (axi_check_rdata),
    .axi_rresp   (axi_check_rresp),
    .axi_rlast   (axi_check_rlast),
    .req_pop     (axi_check_req_pop),
    .req_word    (axi_check_req_word),
    .req_empty   (axi_check_req_empty),
    .wdata_pop   (axi_check_wdata_pop),
    .wdata_word  (axi_check_wdata_word),
    .wdata_empty (axi_check_wdata_empty),
    .rdata_push  (axi_check_rdata_push),
    .rdata_word  (axi_check_rdata_word),
    .rdata_full  (axi_check_rdata_full),
    .bresp_push  (axi_check_bresp_push),
    .bresp_word  (axi_check_bresp_word),
    .bresp_full  (axi_check_bresp_full),
    .core_down   (axi_check_core_down),
    .stale_writes (axi_check_stale_writes)
  );

  // fifo copy compares, core side
  l1d_pointer_compare u_compare_req_read_seen (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .enable    (!core_cross_down),
    .main_ptr  (req_read_seen),
    .copy_ptr  (req_read_seen_copy),
    .main_flag (req_full),
    .copy_flag (req_full_copy),
    .fault     (core_pointer_faults[0])
  );

  l1d_pointer_compare u_compare_wdata_read_seen (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .enable    (!core_cross_down),
    .main_ptr  (wdata_read_seen),
    .copy_ptr  (wdata_read_seen_copy),
    .main_flag (wdata_full),
    .copy_flag (wdata_full_copy),
    .fault     (core_pointer_faults[1])
  );

  l1d_pointer_compare u_compare_rdata_write_seen (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .enable    (!core_cross_down),
    .main_ptr  (rdata_write_seen),
    .copy_ptr  (rdata_write_seen_copy),
    .main_flag (rdata_empty),
    .copy_flag (rdata_empty_copy),
    .fault     (core_pointer_faults[2])
  );

  l1d_pointer_compare u_compare_bresp_write_seen (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .enable    (!core_cross_down),
    .main_ptr  (bresp_write_seen),
    .copy_ptr  (bresp_write_seen_copy),
    .main_flag (bresp_empty),
    .copy_flag (bresp_empty_copy),
    .fault     (core_pointer_faults[3])
  );

  assign core_copy_differs[0] = req_write_state != req_write_state_copy;
  assign core_copy_differs[1] = wdata_write_state != wdata_write_state_copy;
  assign core_copy_differs[2] = rdata_read_state != rdata_read_state_copy;
  assign core_copy_differs[3] = bresp_read_state != bresp_read_state_copy;
  assign core_copy_differs[4] = rdata_pop && rdata_head != rdata_head_copy;
  assign core_copy_differs[5] = bresp_pop && bresp_head != bresp_head_copy;
  assign core_fifo_faults     = {core_pointer_faults, core_copy_differs & {6{!core_cross_down}}};

  // fifo copy compares, axi side
  l1d_pointer_compare u_compare_req_write_seen (
    .clk       (clk_axi),
    .rst_n     (axi_rst_n),
    .enable    (!axi_cross_down),
    .main_ptr  (req_write_seen),
    .copy_ptr  (req_write_seen_copy),
    .main_flag (req_empty),
    .copy_flag (req_empty_copy),
    .fault     (axi_pointer_faults[0])
  );

  l1d_pointer_compare u_compare_wdata_write_seen (
    .clk       (clk_axi),
    .rst_n     (axi_rst_n),
    .enable    (!axi_cross_down),
    .main_ptr  (wdata_write_seen),
    .copy_ptr  (wdata_write_seen_copy),
    .main_flag (wdata_empty),
    .copy_flag (wdata_empty_copy),
    .fault     (axi_pointer_faults[1])
  );

  l1d_pointer_compare u_compare_rdata_read_seen (
    .clk       (clk_axi),
    .rst_n     (axi_rst_n),
    .enable    (!axi_cross_down),
    .main_ptr  (rdata_read_seen),
    .copy_ptr  (rdata_read_seen_copy),
    .main_flag (rdata_full),
    .copy_flag (rdata_full_copy),
    .fault     (axi_pointer_faults[2])
  );

  l1d_pointer_compare u_compare_bresp_read_seen (
    .clk       (clk_axi),
    .rst_n     (axi_rst_n),
    .enable    (!axi_cross_down),
    .main_ptr  (bresp_read_seen),
    .copy_ptr  (bresp_read_seen_copy),
    .main_flag (bresp_full),
    .copy_flag (bresp_full_copy),
    .fault     (axi_pointer_faults[3])
  );

  assign axi_copy_differs[0] = req_read_state != req_read_state_copy;
  assign axi_copy_differs[1] = wdata_read_state != wdata_read_state_copy;
  assign axi_copy_differs[2] = rdata_write_state != rdata_write_state_copy;
  assign axi_copy_differs[3] = bresp_write_state != bresp_write_state_copy;
  assign axi_copy_differs[4] = req_pop && req_head != req_head_copy;
  assign axi_copy_differs[5] = wdata_pop && wdata_head != wdata_head_copy;
  assign axi_fifo_faults     = {axi_pointer_faults, axi_copy_differs & {6{!axi_cross_down}}};

  // lockstep compare, core domain
  assign core_main_outputs = {
    core_main_req_ready, core_main_rsp_valid, core_main_rsp_tag, core_main_rsp_rdata, core_main_rsp_err,
    core_main_ecc_corr, core_main_ecc_uncorr,
    data_p0_sel, data_p0_write, data_p0_addr, data_p0_wdata, data_p1_sel, data_p1_addr,
    check_p0_sel, check_p0_write, check_p0_addr, check_p0_wdata, check_p1_sel, check_p1_addr,
    tag_p0_sel, tag_p0_write, tag_p0_addr, tag_p0_wdata, tag_p1_sel, tag_p1_addr,
    core_main_req_push, core_main_req_word, core_main_wdata_push, core_main_wdata_word,
    core_main_rdata_pop, core_main_bresp_pop,
    core_down_main, core_cross_reset, core_cross_down
  };

  assign core_check_outputs = {
    core_check_req_ready, core_check_rsp_valid, core_check_rsp_tag, core_check_rsp_rdata, core_check_rsp_err,
    core_check_ecc_corr, core_check_ecc_uncorr,
    check_data_p0_sel, check_data_p0_write, check_data_p0_addr, check_data_p0_wdata, check_data_p1_sel,
    check_data_p1_addr,
    check_check_p0_sel, check_check_p0_write, check_check_p0_addr, check_check_p0_wdata, check_check_p1_sel,
    check_check_p1_addr,
    check_tag_p0_sel, check_tag_p0_write, check_tag_p0_addr, check_tag_p0_wdata, check_tag_p1_sel,
    check_tag_p1_addr,
    core_check_req_push, core_check_req_word, core_check_wdata_push, core_check_wdata_word,
    core_check_rdata_pop, core_check_bresp_pop,
    core_down_check, core_cross_reset_check, core_cross_down_check
  };

  l1d_lockstep_compare #(
    .WIDTH  (CORE_COMPARE_WIDTH),
    .FAULTS (10)
  ) u_compare_core (
    .clk        (clk_core),
    .rst_n      (core_check_rst_n),
    .main_word  (core_main_outputs),
    .check_word (core_check_outputs),
    .fault      (core_fifo_faults),
    .result     (core_result)
  );

  // lockstep compare, axi domain
  assign axi_main_outputs = {
    axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
    axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready,
    axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready,
    axi_main_req_pop, axi_main_wdata_pop, axi_main_rdata_push, axi_main_rdata_word,
    axi_main_bresp_push, axi_main_bresp_word, axi_main_stale_writes,
    axi_down_main, axi_cross_reset, axi_cross_down
  };

  assign axi_check_outputs = {
    axi_check_awvalid, axi_check_awid, axi_check_awaddr, axi_check_awlen, axi_check_awsize, axi_check_awburst,
    axi_check_wvalid, axi_check_wdata, axi_check_wstrb, axi_check_wlast, axi_check_bready,
    axi_check_arvalid, axi_check_arid, axi_check_araddr, axi_check_arlen, axi_check_arsize, axi_check_arburst,
    axi_check_rready,
    axi_check_req_pop, axi_check_wdata_pop, axi_check_rdata_push, axi_check_rdata_word,
    axi_check_bresp_push, axi_check_bresp_word, axi_check_stale_writes,
    axi_down_check, axi_cross_reset_check, axi_cross_down_check
  };

  l1d_lockstep_compare #(
    .WIDTH  (AXI_COMPARE_WIDTH),
    .FAULTS (10)
  ) u_compare_axi (
    .clk        (clk_axi),
    .rst_n      (axi_check_rst_n),
    .main_word  (axi_main_outputs),
    .check_word (axi_check_outputs),
    .fault      (axi_fifo_faults),
    .result     (axi_result)
  );

  // mismatch output
  // The AXI result crosses as {fail, not pass}, so that a core reset clears the
  // synchronizer to the passing code.
  l1d_sync #(
    .WIDTH (2)
  ) u_sync_axi_result (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({axi_result[1], !axi_result[0]}),
    .q     (axi_result_seen)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sm_mismatch <= 2'b01;
    end else begin
      sm_mismatch <= {core_result[1] || axi_result_seen[1], core_result[0] && !axi_result_seen[0]};
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

endmodule
