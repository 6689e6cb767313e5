module l1d_core_ctrl #(parameter int MISS_DEPTH = 4) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_req_valid,
  output logic              core_req_ready,
  input  logic [1:0]        core_req_op,
  input  logic [31:0]       core_req_addr,
  input  logic [3:0]        core_req_be,
  input  logic [31:0]       core_req_wdata,
  input  logic [3:0]        core_req_tag,
  output logic              core_rsp_valid,
  output logic [3:0]        core_rsp_tag,
  output logic [31:0]       core_rsp_rdata,
  output logic              core_rsp_err,
  output logic              sm_ecc_corr,
  output logic              sm_ecc_uncorr,
  // data macros [way*2 + word[2]]
  output logic [3:0]        data_p0_sel,
  output logic [3:0]        data_p0_write,
  output logic [3:0][8:0]   data_p0_addr,
  output logic [3:0][31:0]  data_p0_wdata,
  input  logic [3:0][31:0]  data_p0_rdata,
  output logic [3:0]        data_p1_sel,
  output logic [3:0][8:0]   data_p1_addr,
  input  logic [3:0][31:0]  data_p1_rdata,
  // check macros [way]
  output logic [1:0]        check_p0_sel,
  output logic [1:0]        check_p0_write,
  output logic [1:0][9:0]   check_p0_addr,
  output logic [1:0][7:0]   check_p0_wdata,
  input  logic [1:0][7:0]   check_p0_rdata,
  output logic [1:0]        check_p1_sel,
  output logic [1:0][9:0]   check_p1_addr,
  input  logic [1:0][7:0]   check_p1_rdata,
  // tag macros [way]
  output logic [1:0]        tag_p0_sel,
  output logic [1:0]        tag_p0_write,
  output logic [1:0][7:0]   tag_p0_addr,
  output logic [1:0][31:0]  tag_p0_wdata,
  input  logic [1:0][31:0]  tag_p0_rdata,
  output logic [1:0]        tag_p1_sel,
  output logic [1:0][7:0]   tag_p1_addr,
  input  logic [1:0][31:0]  tag_p1_rdata,
  // crossings
  output logic              req_push,
  output logic [40:0]       req_word,
  input  logic              req_full,
  output logic              wdata_push,
  output logic [72:0]       wdata_word,
  input  logic              wdata_full,
  output logic              rdata_pop,
  input  logic [68:0]       rdata_word,
  input  logic              rdata_empty,
  output logic              bresp_pop,
  input  logic [3:0]        bresp_word,
  input  logic              bresp_empty,
  input  logic              axi_down,
  input  logic              stale_writes
);

  localparam int SLOTS = 8;

  // configuration
  logic                        enabled;
  logic [1:0]                  way_lock;
  logic                        data_arm;
  logic                        tag_arm;
  logic [6:0]                  check_flip;
  logic [4:0]                  bit_index;
  logic                        bit_flip;
  logic                        data_injected;
  logic                        tag_injected;
  logic                        hold;
  logic                        ctrl_accept;
  logic                        config_write;
  logic [2:0]                  config_index;
  logic [31:0]                 config_wdata;
  logic [31:0]                 config_rdata;
  logic                        quiet;
  logic                        flushed;
  logic                        sweep_request;
  logic                        sweep_write_back;
  logic                        sweep_done;

  // store buffer
  logic                        sb_store_alloc;
  logic [29:0]                 sb_store_waddr;
  logic [3:0]                  sb_store_be;
  logic [31:0]                 sb_store_data;
  logic [2:0]                  sb_store_index;
  logic                        sb_rewrite_alloc;
  logic [29:0]                 sb_rewrite_waddr;
  logic                        sb_rewrite_way;
  logic                        sb_resolve;
  logic [2:0]                  sb_resolve_index;
  logic                        sb_resolve_way;
  logic                        sb_resolve_mark_dirty;
  logic                        sb_resolve_after_fill;
  logic                        sb_cancel;
  logic [2:0]                  sb_cancel_index;
  logic [29:0]                 sb_query_waddr;
  logic                        sb_query_resolved_only;
  logic [31:0]                 sb_forward_select;
  logic [31:0]                 sb_forward_take;
  logic [31:0]                 sb_forward_data;
  logic [3:0]                  sb_forward_mask;
  logic [27:0]                 sb_victim_line;
  logic                        sb_victim_busy;
  logic                        sb_issue_valid;
  logic                        sb_issue_after_fill;
  logic [2:0]                  sb_issue_index;
  logic                        sb_issue_way;
  logic [9:0]                  sb_issue_row;
  logic                        sb_issue_take;
  logic                        sb_done;
  logic [2:0]                  sb_done_index;
  logic [2:0]                  sb_read_index;
  logic [29:0]                 sb_read_waddr;
  logic [3:0]                  sb_read_be;
  logic [31:0]                 sb_read_data;
  logic                        sb_read_mark_dirty;
  logic [3:0]                  sb_count;

  // drain
  logic                        port1_free;
  logic                        drain_port1_read;
  logic                        drain_port0_read;
  logic                        drain_write;
  logic                        drain_write_way;
  logic [9:0]                  drain_write_row;
  logic [31:0]                 drain_write_data;
  logic [6:0]                  drain_write_check;
  logic                        drain_write_store;
  logic                        drain_write_inject_ok;
  logic                        drain_write_tag;
  logic [28:0]                 drain_write_tag_word;
  logic [7:0]                  drain_victim_index;
  logic                        drain_victim_way;
  logic                        drain_victim_invalidated;
  logic                        drain_correctable;
  logic                        drain_uncorrectable;
  logic [6:0]                  drain_syndrome;
  logic [31:0]                 drain_address;
  logic                        drain_idle;
  logic [1:0]                  drain_retiring;
  logic                        drain_reading;
  logic                        drain_hold;
  logic                        drain_blocked;

  // port 0
  logic                        job_valid;
  logic [3:0]                  job_data_select;
  logic [1:0]                  job_check_select;
  logic [1:0]                  job_tag_select;
  logic                        job_data_write;
  logic                        job_tag_write;
  logic [9:0]                  job_row;
  logic [31:0]                 job_data_word;
  logic [6:0]                  job_check;
  logic [28:0]                 job_tag_word;
  logic                        job_grant;
  logic [9:0]                  p0_row;
  logic                        p0_data_write;
  logic                        p0_tag_write;
  logic [1:0]                  p0_check_select;
  logic [1:0]                  p0_tag_select;
  logic [31:0]                 p0_wdata;
  logic [6:0]                  p0_wcheck;
  logic [28:0]                 p0_wtag;
  logic                        p0_store_write;

  // miss buffer
  logic [27:0]                 mb_query_line;
  logic [MISS_DEPTH-1:0]       mb_query_match;
  logic                        mb_query_victim;
  logic [1:0]                  mb_query_reserved;
  logic [MISS_DEPTH-1:0]       mb_read_select;
  logic [1:0]                  mb_read_word;
  logic [31:0]                 mb_read_data;
  logic [3:0]                  mb_read_stored;
  logic                        mb_read_filled;
  logic                        mb_read_complete;
  logic                        mb_read_writing;
  logic                        mb_read_way;
  logic                        mb_read_failed;
  logic [MISS_DEPTH-1:0]       mb_valid;
  logic [MISS_DEPTH-1:0]       mb_releasing;
  logic                        mb_free_any;
  logic [2:0]                  mb_free_entry;
  logic [MISS_DEPTH-1:0][27:0] mb_line;
  logic                        mb_alloc;
  logic [2:0]                  mb_alloc_entry;
  logic [27:0]                 mb_alloc_line;
  logic                        mb_alloc_way;
  logic                        mb_alloc_victim_valid;
  logic [19:0]                 mb_alloc_victim_tag;
  logic                        mb_alloc_victim_dirty;
  logic                        mb_store;
  logic [2:0]                  mb_store_entry;
  logic [1:0]                  mb_store_word;
  logic [3:0]                  mb_store_be;
  logic [31:0]                 mb_store_data;
  logic [MISS_DEPTH-1:0]       mb_request_pending;
  logic [MISS_DEPTH-1:0]       mb_invalidate_ready;
  logic [MISS_DEPTH-1:0]       mb_evict_ready;
  logic [MISS_DEPTH-1:0]       mb_install_ready;
  logic [2:0]                  job_entry;
  logic                        job_way;
  logic [19:0]                 job_victim_tag;
  logic                        job_victim_dirty;
  logic [127:0]                job_data;
  logic                        job_dirty;
  logic                        invalidated;
  logic                        evicted;
  logic                        install_start;
  logic                        install_done;
  logic                        install_busy;

  // write-back buffer
  logic [27:0]                 wb_query_line;
  logic                        wb_query_match;
  logic                        wb_free_any;
  logic                        wb_free_entry;
  logic                        wb_start;
  logic [27:0]                 wb_start_line;
  logic                        wb_word_write;
  logic                        wb_word_entry;
  logic [1:0]                  wb_word_index;
  logic [31:0]                 wb_word_data;
  logic                        wb_complete;
  logic                        wb_complete_entry;
  logic [1:0]                  wb_pending;
  logic [1:0][27:0]            wb_line;
  logic [1:0][127:0]           wb_data;
  logic                        wb_pushed;
  logic                        wb_pushed_entry;
  logic                        wb_response;
  logic                        wb_response_entry;
  logic                        wb_empty;
  logic                        wb_releasing;

  // replay queue
  logic                        rq_push;
  logic                        rq_push_store;
  logic [29:0]                 rq_push_waddr;
  logic [3:0]                  rq_push_be;
  logic [31:0]                 rq_push_wdata;
  logic [3:0]                  rq_push_tag;
  logic [2:0]                  rq_push_index;
  logic                        rq_head_store;
  logic [29:0]                 rq_head_waddr;
  logic [3:0]                  rq_head_be;
  logic [31:0]                 rq_head_wdata;
  logic [3:0]                  rq_head_tag;
  logic [2:0]                  rq_head_index;
  logic                        rq_reissue_ready;
  logic                        rq_reissue;
  logic                        rq_finish;
  logic                        rq_retain;
  logic                        rq_retry;
  logic [27:0]                 rq_query_line;
  logic [7:0]                  rq_query_match;
  logic [3:0]                  rq_count;
  logic                        rq_popping;

  // answers
  logic                        direct;
  logic [3:0]                  direct_tag;
  logic [31:0]                 direct_data;
  logic                        direct_error;
  logic                        wait_alloc;
  logic [3:0]                  wait_tag;
  logic [2:0]                  wait_source;
  logic [1:0]                  wait_word;
  logic [31:0]                 wait_bytes;
  logic [3:0]                  wait_mask;
  logic [3:0]                  slots_used;
  logic                        response_held;

  // crossing side
  logic                        fill_sent;
  logic [2:0]                  fill_entry;
  logic                        uncached_busy;
  logic [27:0]                 uncached_line;
  logic                        uncached_done;
  logic                        uncached_start;
  logic                        uncached_store;
  logic [29:0]                 uncached_waddr;
  logic [3:0]                  uncached_be;
  logic [31:0]                 uncached_wdata;
  logic                        beat;
  logic [2:0]                  beat_id;
  logic                        beat_half;
  logic [63:0]                 beat_data;
  logic                        beat_error;
  logic                        axi_error;
  logic                        bus_idle;

  // tag rewrite and errors
  logic                        rewrite_request;
  logic [7:0]                  rewrite_index;
  logic                        rewrite_done;
  logic [1:0]                  lookup_correctable;
  logic [1:0]                  lookup_uncorrectable;
  logic                        lookup_tag;
  logic                        lookup_way;
  logic [6:0]                  lookup_syndrome;
  logic [31:0]                 lookup_address;
  logic [1:0]                  job_correctable;
  logic [1:0]                  job_uncorrectable;
  logic                        job_tag;
  logic                        job_error_way;
  logic [6:0]                  job_syndrome;
  logic [31:0]                 job_address;
  logic                        lookup_busy;

  l1d_lookup #(
    .MISS_DEPTH (MISS_DEPTH),
    .SLOTS      (SLOTS)
  ) u_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_req_valid        (core_req_valid),
    .core_req_ready        (core_req_ready),
    .core_req_op           (core_req_op),
    .core_req_addr         (core_req_addr),
    .core_req_be           (core_req_be),
    .core_req_wdata        (core_req_wdata),
    .core_req_tag          (core_req_tag),
    .sb_count              (sb_count),
    .sb_retiring           (drain_retiring),
    .sb_reading            (drain_reading),
    .rq_count              (rq_count),
    .slots_used            (slots_used),
    .hold                  (hold),
    .enabled               (enabled),
    .way_lock              (way_lock),
    .drain_blocked         (drain_blocked),
    .response_held         (response_held),
    .ctrl_accept           (ctrl_accept),
    .rq_reissue_ready      (rq_reissue_ready),
    .rq_head_store         (rq_head_store),
    .rq_head_waddr         (rq_head_waddr),
    .rq_head_be            (rq_head_be),
    .rq_head_wdata         (rq_head_wdata),
    .rq_head_tag           (rq_head_tag),
    .rq_head_index         (rq_head_index),
    .rq_popping            (rq_popping),
    .rq_reissue            (rq_reissue),
    .rq_push               (rq_push),
    .rq_push_store         (rq_push_store),
    .rq_push_waddr         (rq_push_waddr),
    .rq_push_be            (rq_push_be),
    .rq_push_wdata         (rq_push_wdata),
    .rq_push_tag           (rq_push_tag),
    .rq_finish             (rq_finish),
    .rq_retain             (rq_retain),
    .rq_push_index         (rq_push_index),
    .rq_query_line         (rq_query_line),
    .rq_query_match        (rq_query_match),
    .port1_free            (port1_free),
    .drain_read            (drain_port1_read),
    .drain_way             (sb_issue_way),
    .drain_row             (sb_issue_row),
    .data_p1_sel           (data_p1_sel),
    .data_p1_addr          (data_p1_addr),
    .data_p1_rdata         (data_p1_rdata),
    .check_p1_sel          (check_p1_sel),
    .check_p1_addr         (check_p1_addr),
    .check_p1_rdata        (check_p1_rdata),
    .tag_p1_sel            (tag_p1_sel),
    .tag_p1_addr           (tag_p1_addr),
    .tag_p1_rdata          (tag_p1_rdata),
    .p0_row                (p0_row),
    .p0_data_write         (p0_data_write),
    .p0_tag_write          (p0_tag_write),
    .p0_check_select       (p0_check_select),
    .p0_tag_select         (p0_tag_select),
    .p0_wdata              (p0_wdata),
    .p0_wcheck             (p0_wcheck),
    .p0_wtag               (p0_wtag),
    .p0_store_write        (p0_store_write),
    .sb_store_alloc        (sb_store_alloc),
    .sb_store_waddr        (sb_store_waddr),
    .sb_store_be           (sb_store_be),
    .sb_store_data         (sb_store_data),
    .sb_store_index        (sb_store_index),
    .sb_query_waddr        (sb_query_waddr),
    .sb_query_resolved_only (sb_query_resolved_only),
    .sb_forward_select     (sb_forward_select),
    .sb_forward_take       (sb_forward_take),
    .sb_forward_data       (sb_forward_data),
    .sb_forward_mask       (sb_forward_mask),
    .sb_rewrite_alloc      (sb_rewrite_alloc),
    .sb_rewrite_waddr      (sb_rewrite_waddr),
    .sb_rewrite_way        (sb_rewrite_way),
    .sb_resolve            (sb_resolve),
    .sb_resolve_index      (sb_resolve_index),
    .sb_resolve_way        (sb_resolve_way),
    .sb_resolve_mark_dirty (sb_resolve_mark_dirty),
    .sb_resolve_after_fill (sb_resolve_after_fill),
    .sb_cancel             (sb_cancel),
    .sb_cancel_index       (sb_cancel_index),
    .mb_query_line         (mb_query_line),
    .mb_query_match        (mb_query_match),
    .mb_query_victim       (mb_query_victim),
    .mb_query_reserved     (mb_query_reserved),
    .mb_releasing          (mb_releasing),
    .mb_free_any           (mb_free_any),
    .mb_free_entry         (mb_free_entry),
    .mb_read_select        (mb_read_select),
    .mb_read_word          (mb_read_word),
    .mb_read_data          (mb_read_data),
    .mb_read_stored        (mb_read_stored),
    .mb_read_filled        (mb_read_filled),
    .mb_read_complete      (mb_read_complete),
    .mb_read_writing       (mb_read_writing),
    .mb_read_way           (mb_read_way),
    .mb_read_failed        (mb_read_failed),
    .mb_alloc              (mb_alloc),
    .mb_alloc_entry        (mb_alloc_entry),
    .mb_alloc_line         (mb_alloc_line),
    .mb_alloc_way          (mb_alloc_way),
    .mb_alloc_victim_valid (mb_alloc_victim_valid),
    .mb_alloc_victim_tag   (mb_alloc_victim_tag),
    .mb_alloc_victim_dirty (mb_alloc_victim_dirty),
    .mb_store              (mb_store),
    .mb_store_entry        (mb_store_entry),
    .mb_store_word         (mb_store_word),
    .mb_store_be           (mb_store_be),
    .mb_store_data         (mb_store_data),
    .wb_query_line         (wb_query_line),
    .wb_query_match        (wb_query_match),
    .uncached_busy         (uncached_busy),
    .uncached_line         (uncached_line),
    .uncached_start        (uncached_start),
    .uncached_store        (uncached_store),
    .uncached_waddr        (uncached_waddr),
    .uncached_be           (uncached_be),
    .uncached_wdata        (uncached_wdata),
    .direct                (direct),
    .direct_tag            (direct_tag),
    .direct_data           (direct_data),
    .direct_error          (direct_error),
    .wait_alloc            (wait_alloc),
    .wait_tag              (wait_tag),
    .wait_source           (wait_source),
    .wait_word             (wait_word),
    .wait_bytes            (wait_bytes),
    .wait_mask             (wait_mask),
    .config_write          (config_write),
    .config_index          (config_index),
    .config_wdata          (config_wdata),
    .config_rdata          (config_rdata),
    .rewrite_request       (rewrite_request),
    .rewrite_index         (rewrite_index),
    .error_correctable     (lookup_correctable),
    .error_uncorrectable   (lookup_uncorrectable),
    .error_tag             (lookup_tag),
    .error_way             (lookup_way),
    .error_syndrome        (lookup_syndrome),
    .error_address         (lookup_address),
    .busy                  (lookup_busy)
  );

  l1d_store_buffer u_store_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .store_alloc        (sb_store_alloc),
    .store_waddr        (sb_store_waddr),
    .store_be           (sb_store_be),
    .store_data         (sb_store_data),
    .store_index        (sb_store_index),
    .rewrite_alloc      (sb_rewrite_alloc),
    .rewrite_waddr      (sb_rewrite_waddr),
    .rewrite_way        (sb_rewrite_way),
    .resolve            (sb_resolve),
    .resolve_index      (sb_resolve_index),
    .resolve_way        (sb_resolve_way),
    .resolve_mark_dirty (sb_resolve_mark_dirty),
    .resolve_after_fill (sb_resolve_after_fill),
    .cancel             (sb_cancel),
    .cancel_index       (sb_cancel_index),
    .query_waddr        (sb_query_waddr),
    .query_resolved_only (sb_query_resolved_only),
    .forward_select     (sb_forward_select),
    .forward_take       (sb_forward_take),
    .forward_data       (sb_forward_data),
    .forward_mask       (sb_forward_mask),
    .victim_line        (sb_victim_line),
    .victim_busy        (sb_victim_busy),
    .issue_valid        (sb_issue_valid),
    .issue_after_fill   (sb_issue_after_fill),
    .issue_index        (sb_issue_index),
    .issue_way          (sb_issue_way),
    .issue_row          (sb_issue_row),
    .issue_take         (sb_issue_take),
    .done               (sb_done),
    .done_index         (sb_done_index),
    .read_index         (sb_read_index),
    .read_waddr         (sb_read_waddr),
    .read_be            (sb_read_be),
    .read_data          (sb_read_data),
    .read_mark_dirty    (sb_read_mark_dirty),
    .count              (sb_count)
  );

  l1d_drain u_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (sb_issue_valid),
    .issue_after_fill    (sb_issue_after_fill),
    .issue_index         (sb_issue_index),
    .issue_way           (sb_issue_way),
    .issue_row           (sb_issue_row),
    .issue_take          (sb_issue_take),
    .read_index          (sb_read_index),
    .read_waddr          (sb_read_waddr),
    .read_be             (sb_read_be),
    .read_data           (sb_read_data),
    .read_mark_dirty     (sb_read_mark_dirty),
    .done                (sb_done),
    .done_index          (sb_done_index),
    .hold                (drain_hold),
    .install_busy        (install_busy),
    .data_arm            (data_arm),
    .port1_free          (port1_free),
    .port0_free          (!job_valid),
    .port1_read          (drain_port1_read),
    .port0_read          (drain_port0_read),
    .data_p1_rdata       (data_p1_rdata),
    .check_p1_rdata      (check_p1_rdata),
    .data_p0_rdata       (data_p0_rdata),
    .check_p0_rdata      (check_p0_rdata),
    .port0_wdata         (p0_wdata),
    .write_valid         (drain_write),
    .write_way           (drain_write_way),
    .write_row           (drain_write_row),
    .write_data          (drain_write_data),
    .write_check         (drain_write_check),
    .write_store         (drain_write_store),
    .write_inject_ok     (drain_write_inject_ok),
    .write_tag           (drain_write_tag),
    .write_tag_word      (drain_write_tag_word),
    .victim_index        (drain_victim_index),
    .victim_way          (drain_victim_way),
    .victim_invalidated  (drain_victim_invalidated),
    .error_correctable   (drain_correctable),
    .error_uncorrectable (drain_uncorrectable),
    .error_syndrome      (drain_syndrome),
    .error_address       (drain_address),
    .idle                (drain_idle),
    .retiring            (drain_retiring),
    .reading             (drain_reading)
  );

  // the drain has an entry but neither port
  assign drain_blocked = sb_issue_valid && !sb_issue_take && !(sb_issue_after_fill && install_busy)
                      && !drain_hold && !data_arm;

  l1d_port0_arbiter u_port0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .drain_write      (drain_write),
    .drain_way        (drain_write_way),
    .drain_row        (drain_write_row),
    .drain_data       (drain_write_data),
    .drain_check      (drain_write_check),
    .drain_store      (drain_write_store),
    .drain_inject_ok  (drain_write_inject_ok),
    .drain_tag        (drain_write_tag),
    .drain_tag_word   (drain_write_tag_word),
    .job_valid        (job_valid),
    .job_data_select  (job_data_select),
    .job_check_select (job_check_select),
    .job_tag_select   (job_tag_select),
    .job_data_write   (job_data_write),
    .job_tag_write    (job_tag_write),
    .job_row          (job_row),
    .job_data         (job_data_word),
    .job_check        (job_check),
    .job_tag_word     (job_tag_word),
    .job_grant        (job_grant),
    .drain_read       (drain_port0_read),
    .drain_read_way   (sb_issue_way),
    .drain_read_row   (sb_issue_row),
    .data_arm         (data_arm),
    .tag_arm          (tag_arm),
    .check_flip       (check_flip),
    .bit_index        (bit_index),
    .bit_flip         (bit_flip),
    .data_injected    (data_injected),
    .tag_injected     (tag_injected),
    .row              (p0_row),
    .data_write       (p0_data_write),
    .tag_write        (p0_tag_write),
    .check_select     (p0_check_select),
    .tag_select       (p0_tag_select),
    .wdata            (p0_wdata),
    .wcheck           (p0_wcheck),
    .wtag             (p0_wtag),
    .store_write      (p0_store_write),
    .data_p0_sel      (data_p0_sel),
    .data_p0_write    (data_p0_write),
    .data_p0_addr     (data_p0_addr),
    .data_p0_wdata    (data_p0_wdata),
    .check_p0_sel     (check_p0_sel),
    .check_p0_write   (check_p0_write),
    .check_p0_addr    (check_p0_addr),
    .check_p0_wdata   (check_p0_wdata),
    .tag_p0_sel       (tag_p0_sel),
    .tag_p0_write     (tag_p0_write),
    .tag_p0_addr      (tag_p0_addr),
    .tag_p0_wdata     (tag_p0_wdata)
  );

  l1d_miss_buffer #(
    .DEPTH (MISS_DEPTH)
  ) u_miss_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc              (mb_alloc),
    .alloc_entry        (mb_alloc_entry),
    .alloc_line         (mb_alloc_line),
    .alloc_way          (mb_alloc_way),
    .alloc_victim_valid (mb_alloc_victim_valid),
    .alloc_victim_tag   (mb_alloc_victim_tag),
    .alloc_victim_dirty (mb_alloc_victim_dirty),
    .store              (mb_store),
    .store_entry        (mb_store_entry),
    .store_word         (mb_store_word),
    .store_be           (mb_store_be),
    .store_data         (mb_store_data),
    .query_line         (mb_query_line),
    .query_match        (mb_query_match),
    .query_victim       (mb_query_victim),
    .query_reserved     (mb_query_reserved),
    .read_select        (mb_read_select),
    .read_word          (mb_read_word),
    .read_data          (mb_read_data),
    .read_stored        (mb_read_stored),
    .read_filled        (mb_read_filled),
    .read_complete      (mb_read_complete),
    .read_writing       (mb_read_writing),
    .read_way           (mb_read_way),
    .read_failed        (mb_read_failed),
    .valid              (mb_valid),
    .releasing          (mb_releasing),
    .free_any           (mb_free_any),
    .free_entry         (mb_free_entry),
    .line               (mb_line),
    .beat               (beat),
    .beat_id            (beat_id),
    .beat_half          (beat_half),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .request_pending    (mb_request_pending),
    .request_sent       (fill_sent),
    .request_entry      (fill_entry),
    .axi_down           (axi_down),
    .invalidate_ready   (mb_invalidate_ready),
    .evict_ready        (mb_evict_ready),
    .install_ready      (mb_install_ready),
    .job_entry          (job_entry),
    .job_way            (job_way),
    .job_victim_tag     (job_victim_tag),
    .job_victim_dirty   (job_victim_dirty),
    .job_data           (job_data),
    .job_dirty          (job_dirty),
    .invalidated        (invalidated),
    .evicted            (evicted),
    .install_start      (install_start),
    .install_done       (install_done),
    .install_busy       (install_busy),
    .monitor_store      (p0_store_write),
    .monitor_index      (p0_row[9:2]),
    .monitor_way        (p0_check_select[1]),
    .victim_index       (drain_victim_index),
    .victim_way         (drain_victim_way),
    .victim_invalidated (drain_victim_invalidated)
  );

  l1d_writeback_buffer u_writeback_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (wb_start),
    .start_line     (wb_start_line),
    .free_any       (wb_free_any),
    .free_entry     (wb_free_entry),
    .word_write     (wb_word_write),
    .word_entry     (wb_word_entry),
    .word_index     (wb_word_index),
    .word_data      (wb_word_data),
    .complete       (wb_complete),
    .complete_entry (wb_complete_entry),
    .query_line     (wb_query_line),
    .query_match    (wb_query_match),
    .push_pending   (wb_pending),
    .line           (wb_line),
    .data           (wb_data),
    .pushed         (wb_pushed),
    .pushed_entry   (wb_pushed_entry),
    .response       (wb_response),
    .response_entry (wb_response_entry),
    .axi_down       (axi_down),
    .empty          (wb_empty),
    .releasing      (wb_releasing)
  );

  assign rq_retry = |mb_releasing || wb_releasing || evicted || rewrite_done || uncached_done;

  l1d_replay_queue u_replay_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (rq_push),
    .push_store    (rq_push_store),
    .push_waddr    (rq_push_waddr),
    .push_be       (rq_push_be),
    .push_wdata    (rq_push_wdata),
    .push_tag      (rq_push_tag),
    .push_index    (rq_push_index),
    .head_store    (rq_head_store),
    .head_waddr    (rq_head_waddr),
    .head_be       (rq_head_be),
    .head_wdata    (rq_head_wdata),
    .head_tag      (rq_head_tag),
    .head_index    (rq_head_index),
    .reissue_ready (rq_reissue_ready),
    .reissue       (rq_reissue),
    .finish        (rq_finish),
    .retain        (rq_retain),
    .retry_event   (rq_retry),
    .query_line    (rq_query_line),
    .query_match   (rq_query_match),
    .count         (rq_count),
    .popping       (rq_popping)
  );

  l1d_core_response #(
    .SLOTS (SLOTS)
  ) u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .direct         (direct),
    .direct_tag     (direct_tag),
    .direct_data    (direct_data),
    .direct_error   (direct_error),
    .wait_alloc     (wait_alloc),
    .wait_tag       (wait_tag),
    .wait_source    (wait_source),
    .wait_word      (wait_word),
    .wait_bytes     (wait_bytes),
    .wait_mask      (wait_mask),
    .beat           (beat),
    .beat_id        (beat_id),
    .beat_half      (beat_half),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err),
    .used           (slots_used),
    .held           (response_held)
  );

  l1d_core_sequencer #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sweep_request       (sweep_request),
    .sweep_write_back    (sweep_write_back),
    .sweep_done          (sweep_done),
    .rewrite_request     (rewrite_request),
    .rewrite_index       (rewrite_index),
    .rewrite_done        (rewrite_done),
    .drain_hold          (drain_hold),
    .drain_idle          (drain_idle),
    .invalidate_ready    (mb_invalidate_ready),
    .evict_ready         (mb_evict_ready),
    .install_ready       (mb_install_ready),
    .entry_line          (mb_line),
    .job_entry           (job_entry),
    .job_way             (job_way),
    .job_victim_tag      (job_victim_tag),
    .job_victim_dirty    (job_victim_dirty),
    .job_data            (job_data),
    .job_dirty           (job_dirty),
    .invalidated         (invalidated),
    .evicted             (evicted),
    .install_start       (install_start),
    .install_done        (install_done),
    .victim_line         (sb_victim_line),
    .victim_busy         (sb_victim_busy),
    .wb_free_any         (wb_free_any),
    .wb_free_entry       (wb_free_entry),
    .wb_start            (wb_start),
    .wb_start_line       (wb_start_line),
    .wb_word_write       (wb_word_write),
    .wb_word_entry       (wb_word_entry),
    .wb_word_index       (wb_word_index),
    .wb_word_data        (wb_word_data),
    .wb_complete         (wb_complete),
    .wb_complete_entry   (wb_complete_entry),
    .op_valid            (job_valid),
    .op_data_select      (job_data_select),
    .op_check_select     (job_check_select),
    .op_tag_select       (job_tag_select),
    .op_data_write       (job_data_write),
    .op_tag_write        (job_tag_write),
    .op_row              (job_row),
    .op_data             (job_data_word),
    .op_check            (job_check),
    .op_tag_word         (job_tag_word),
    .op_grant            (job_grant),
    .data_p0_rdata       (data_p0_rdata),
    .check_p0_rdata      (check_p0_rdata),
    .tag_p0_rdata        (tag_p0_rdata),
    .error_correctable   (job_correctable),
    .error_uncorrectable (job_uncorrectable),
    .error_tag           (job_tag),
    .error_way           (job_error_way),
    .error_syndrome      (job_syndrome),
    .error_address       (job_address)
  );

  l1d_core_bus #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_bus (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_pending      (mb_request_pending),
    .fill_line         (mb_line),
    .fill_sent         (fill_sent),
    .fill_entry        (fill_entry),
    .wb_pending        (wb_pending),
    .wb_line           (wb_line),
    .wb_data           (wb_data),
    .wb_pushed         (wb_pushed),
    .wb_pushed_entry   (wb_pushed_entry),
    .wb_response       (wb_response),
    .wb_response_entry (wb_response_entry),
    .uncached_start    (uncached_start),
    .uncached_store    (uncached_store),
    .uncached_waddr    (uncached_waddr),
    .uncached_be       (uncached_be),
    .uncached_wdata    (uncached_wdata),
    .uncached_busy     (uncached_busy),
    .uncached_line     (uncached_line),
    .uncached_done     (uncached_done),
    .beat              (beat),
    .beat_id           (beat_id),
    .beat_half         (beat_half),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .axi_error         (axi_error),
    .idle              (bus_idle),
    .req_push          (req_push),
    .req_word          (req_word),
    .req_full          (req_full),
    .wdata_push        (wdata_push),
    .wdata_word        (wdata_word),
    .wdata_full        (wdata_full),
    .rdata_pop         (rdata_pop),
    .rdata_word        (rdata_word),
    .rdata_empty       (rdata_empty),
    .bresp_pop         (bresp_pop),
    .bresp_word        (bresp_word),
    .bresp_empty       (bresp_empty),
    .axi_down          (axi_down)
  );

  // enable changes wait for every buffer and every write response
  assign quiet   = !lookup_busy && sb_count == 4'd0 && drain_idle && mb_valid == '0 && wb_empty
                && rq_count == 4'd0 && slots_used == 4'd0 && bus_idle && !core_rsp_valid && !stale_writes;
  assign flushed = wb_empty && bus_idle;

  l1d_control #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .config_write         (config_write),
    .config_index         (config_index),
    .config_wdata         (config_wdata),
    .config_rdata         (config_rdata),
    .ctrl_accept          (ctrl_accept),
    .enabled              (enabled),
    .way_lock             (way_lock),
    .data_arm             (data_arm),
    .tag_arm              (tag_arm),
    .check_flip           (check_flip),
    .bit_index            (bit_index),
    .bit_flip             (bit_flip),
    .data_injected        (data_injected),
    .tag_injected         (tag_injected),
    .lookup_correctable   (lookup_correctable),
    .lookup_uncorrectable (lookup_uncorrectable),
    .lookup_tag           (lookup_tag),
    .lookup_way           (lookup_way),
    .lookup_syndrome      (lookup_syndrome),
    .lookup_address       (lookup_address),
    .drain_correctable    (drain_correctable),
    .drain_uncorrectable  (drain_uncorrectable),
    .drain_way            (drain_victim_way),
    .drain_syndrome       (drain_syndrome),
    .drain_address        (drain_address),
    .job_correctable      (job_correctable),
    .job_uncorrectable    (job_uncorrectable),
    .job_tag              (job_tag),
    .job_way              (job_error_way),
    .job_syndrome         (job_syndrome),
    .job_address          (job_address),
    .axi_error            (axi_error),
    .sm_ecc_corr          (sm_ecc_corr),
    .sm_ecc_uncorr        (sm_ecc_uncorr),
    .quiet                (quiet),
    .flushed              (flushed),
    .sweep_request        (sweep_request),
    .sweep_write_back     (sweep_write_back),
    .sweep_done           (sweep_done),
    .hold                 (hold)
  );

endmodule
