module l1d_lookup #(
  parameter int MISS_DEPTH = 4,
  parameter int SLOTS      = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // core port
  input  logic                  core_req_valid,
  output logic                  core_req_ready,
  input  logic [1:0]            core_req_op,
  input  logic [31:0]           core_req_addr,
  input  logic [3:0]            core_req_be,
  input  logic [31:0]           core_req_wdata,
  input  logic [3:0]            core_req_tag,

  // admission
  input  logic [3:0]            sb_count,
  input  logic [1:0]            sb_retiring,
  input  logic                  sb_reading,
  input  logic [3:0]            rq_count,
  input  logic [3:0]            slots_used,
  input  logic                  hold,
  input  logic                  enabled,
  input  logic [1:0]            way_lock,
  input  logic                  drain_blocked,
  input  logic                  response_held,
  output logic                  ctrl_accept,

  // replay queue
  input  logic                  rq_reissue_ready,
  input  logic                  rq_head_store,
  input  logic [29:0]           rq_head_waddr,
  input  logic [3:0]            rq_head_be,
  input  logic [31:0]           rq_head_wdata,
  input  logic [3:0]            rq_head_tag,
  input  logic [2:0]            rq_head_index,
  input  logic                  rq_popping,
  output logic                  rq_reissue,
  output logic                  rq_push,
  output logic                  rq_push_store,
  output logic [29:0]           rq_push_waddr,
  output logic [3:0]            rq_push_be,
  output logic [31:0]           rq_push_wdata,
  output logic [3:0]            rq_push_tag,
  output logic                  rq_finish,
  output logic                  rq_retain,
  input  logic [2:0]            rq_push_index,
  output logic [27:0]           rq_query_line,
  input  logic [7:0]            rq_query_match,

  // port 1, shared with drain reads
  output logic                  port1_free,
  input  logic                  drain_read,
  input  logic                  drain_way,
  input  logic [9:0]            drain_row,
  output logic [3:0]            data_p1_sel,
  output logic [3:0][8:0]       data_p1_addr,
  input  logic [3:0][31:0]      data_p1_rdata,
  output logic [1:0]            check_p1_sel,
  output logic [1:0][9:0]       check_p1_addr,
  input  logic [1:0][7:0]       check_p1_rdata,
  output logic [1:0]            tag_p1_sel,
  output logic [1:0][7:0]       tag_p1_addr,
  input  logic [1:0][31:0]      tag_p1_rdata,

  // port 0 register content
  input  logic [9:0]            p0_row,
  input  logic                  p0_data_write,
  input  logic                  p0_tag_write,
  input  logic [1:0]            p0_check_select,
  input  logic [1:0]            p0_tag_select,
  input  logic [31:0]           p0_wdata,
  input  logic [6:0]            p0_wcheck,
  input  logic [28:0]           p0_wtag,
  input  logic                  p0_store_write,

  // store buffer
  output logic                  sb_store_alloc,
  output logic [29:0]           sb_store_waddr,
  output logic [3:0]            sb_store_be,
  output logic [31:0]           sb_store_data,
  input  logic [2:0]            sb_store_index,
  output logic [29:0]           sb_query_waddr,
  output logic                  sb_query_resolved_only,
  input  logic [31:0]           sb_forward_select,
  output logic [31:0]           sb_forward_take,
  input  logic [31:0]           sb_forward_data,
  input  logic [3:0]            sb_forward_mask,
  output logic                  sb_rewrite_alloc,
  output logic [29:0]           sb_rewrite_waddr,
  output logic                  sb_rewrite_way,
  output logic                  sb_resolve,
  output logic [2:0]            sb_resolve_index,
  output logic                  sb_resolve_way,
  output logic                  sb_resolve_mark_dirty,
  output logic                  sb_resolve_after_fill,
  output logic                  sb_cancel,
  output logic [2:0]            sb_cancel_index,

  // miss buffer
  output logic [27:0]           mb_query_line,
  input  logic [MISS_DEPTH-1:0] mb_query_match,
  input  logic                  mb_query_victim,
  input  logic [1:0]            mb_query_reserved,
  input  logic [MISS_DEPTH-1:0] mb_releasing,
  input  logic                  mb_free_any,
  input  logic [2:0]            mb_free_entry,
  output logic [MISS_DEPTH-1:0] mb_read_select,
  output logic [1:0]            mb_read_word,
  input  logic [31:0]           mb_read_data,
  input  logic [3:0]            mb_read_stored,
  input  logic                  mb_read_filled,
  input  logic                  mb_read_complete,
  input  logic                  mb_read_writing,
  input  logic                  mb_read_way,
  input  logic                  mb_read_failed,
  output logic                  mb_alloc,
  output logic [2:0]            mb_alloc_entry,
  output logic [27:0]           mb_alloc_line,
  output logic                  mb_alloc_way,
  output logic                  mb_alloc_victim_valid,
  output logic [19:0]           mb_alloc_victim_tag,
  output logic                  mb_alloc_victim_dirty,
  output logic                  mb_store,
  output logic [2:0]            mb_store_entry,
  output logic [1:0]            mb_store_word,
  output logic [3:0]            mb_store_be,
  output logic [31:0]           mb_store_data,

  // write-back buffer
  output logic [27:0]           wb_query_line,
  input  logic                  wb_query_match,

  // uncached access
  input  logic                  uncached_busy,
  input  logic [27:0]           uncached_line,
  output logic                  uncached_start,
  output logic                  uncached_store,
  output logic [29:0]           uncached_waddr,
  output logic [3:0]            uncached_be,
  output logic [31:0]           uncached_wdata,

  // answers
  output logic                  direct,
  output logic [3:0]            direct_tag,
  output logic [31:0]           direct_data,
  output logic                  direct_error,
  output logic                  wait_alloc,
  output logic [3:0]            wait_tag,
  output logic [2:0]            wait_source,
  output logic [1:0]            wait_word,
  output logic [31:0]           wait_bytes,
  output logic [3:0]            wait_mask,

  // configuration
  output logic                  config_write,
  output logic [2:0]            config_index,
  output logic [31:0]           config_wdata,
  input  logic [31:0]           config_rdata,

  // tag rewrite
  output logic                  rewrite_request,
  output logic [7:0]            rewrite_index,

  // errors
  output logic [1:0]            error_correctable,
  output logic [1:0]            error_uncorrectable,
  output logic                  error_tag,
  output logic                  error_way,
  output logic [6:0]            error_syndrome,
  output logic [31:0]           error_address,

  output logic                  busy
);

  localparam logic [1:0] LOAD         = 2'd0;
  localparam logic [1:0] STORE        = 2'd1;
  localparam logic [1:0] CONFIG_WRITE = 2'd2;
  localparam logic [1:0] CONFIG_READ  = 2'd3;
  localparam logic [2:0] UNCACHED     = 3'd7;
  localparam int         SB_DEPTH     = 8;
  localparam int         RQ_DEPTH     = 8;

  // stage a
  logic                  accept;
  logic                  reissue_now;
  logic                  a_take;
  logic [1:0]            a_op;
  logic [29:0]           a_waddr;
  logic [3:0]            a_be;
  logic [31:0]           a_wdata;
  logic [3:0]            a_tag;
  logic                  a_lookup;
  logic                  a_load;
  logic                  ready_next;
  logic                  reissue_next;
  logic                  admit;
  logic                  readmit;
  logic                  uncached_block;
  logic                  bubble_next;
  logic [1:0]            bubble_cooldown;
  logic                  drain_blocked_before;
  logic                  drain_starved;
  logic                  a_entry;
  logic [4:0]            sb_need;
  logic [4:0]            rq_need;
  logic [4:0]            slot_need;

  // stage b
  logic                  b_valid;
  logic [1:0]            b_op;
  logic [29:0]           b_waddr;
  logic [3:0]            b_be;
  logic [31:0]           b_wdata;
  logic [3:0]            b_tag;
  logic                  b_reissue;
  logic                  b_store;
  logic                  b_load;
  logic                  b_same_line_c;
  logic                  b_same_line_d;
  logic                  b_same_index_c;
  logic                  b_same_index_d;
  logic [1:0]            b_collide_data;
  logic [1:0]            b_collide_tag;

  // stage c
  logic                  c_valid;
  logic [1:0]            c_op;
  logic [29:0]           c_waddr;
  logic [3:0]            c_be;
  logic [31:0]           c_wdata;
  logic [3:0]            c_tag;
  logic                  c_reissue;
  logic [2:0]            c_sb_index;
  logic                  c_same_line_d;
  logic                  c_same_index_d;
  logic [MISS_DEPTH-1:0] c_mb_match;
  logic                  c_mb_lost;
  logic                  c_victim;
  logic                  c_wb;
  logic [1:0]            c_reserved;
  logic [7:0]            c_rq_match;
  logic [31:0]           c_forward_select;
  logic [1:0]            c_collide_data;
  logic [1:0]            c_collide_tag;
  logic [31:0]           c_capture_data;
  logic [6:0]            c_capture_check;
  logic [28:0]           c_capture_tag;
  logic                  c_load;
  logic [28:0]           c_tag_word [2];
  logic [1:0][6:0]       c_tag_code;
  logic [1:0]            c_tag_hit;
  logic [1:0][31:0]      c_data_word;
  logic [1:0][6:0]       c_data_check;
  logic [1:0][6:0]       c_data_code;
  logic [1:0]            c_dirty_seen;

  // stage d
  logic                  d_valid;
  logic [1:0]            d_op;
  logic [29:0]           d_waddr;
  logic [3:0]            d_be;
  logic [31:0]           d_wdata;
  logic [3:0]            d_tag;
  logic                  d_reissue;
  logic [2:0]            d_sb_index;
  logic [MISS_DEPTH-1:0] d_mb_match;
  logic                  d_mb_lost;
  logic                  d_victim;
  logic                  d_wb;
  logic [1:0]            d_reserved;
  logic [7:0]            d_rq_match;
  logic [21:0]           d_tag_fields [2];
  logic [6:0]            d_tag_syndrome [2];
  logic [1:0]            d_tag_hit;
  logic [31:0]           d_data [2];
  logic [6:0]            d_data_syndrome [2];
  logic [31:0]           d_forward_data;
  logic [3:0]            d_forward_mask;
  logic [1:0]            d_dirty_seen;
  logic                  d_load;

  logic [255:0]          lru;

  // stage d outcome
  logic [27:0]           line;
  logic [7:0]            index;
  logic                  cached;
  logic                  is_load;
  logic                  is_store;
  logic                  noop_store;
  logic [1:0]            tag_error;
  logic [1:0]            tag_correctable;
  logic [1:0]            tag_uncorrectable;
  logic                  tag_bad;
  logic                  tag_retry;
  logic [1:0]            hit_way_vector;
  logic                  hit;
  logic                  hit_way;
  logic [31:0]           corrected;
  logic                  data_correctable;
  logic                  data_uncorrectable;
  logic                  ordered_behind;
  logic                  forward_full;
  logic                  mb_present;
  logic [MISS_DEPTH-1:0] mb_hit;
  logic [3:0]            mb_avail;
  logic [31:0]           mb_bytes;
  logic [1:0]            candidates;
  logic                  victim_way;
  logic [1:0]            dirty_now;
  logic [31:0]           hit_bytes;
  logic                  replay;
  logic                  respond;
  logic                  respond_error;
  logic [31:0]           respond_data;
  logic                  alloc;
  logic                  take_uncached;
  logic                  resolve;
  logic                  merge_store;
  logic                  wait_fill;
  logic                  rewrite;
  logic                  update_lru;
  logic                  lru_way;

  // stage a: core request or a replayed one
  assign accept      = core_req_valid && core_req_ready;
  assign a_take      = accept || reissue_now;
  assign a_op        = reissue_now ? (rq_head_store ? STORE : LOAD) : core_req_op;
  assign a_waddr     = reissue_now ? rq_head_waddr : core_req_addr[31:2];
  assign a_be        = reissue_now ? rq_head_be : core_req_be;
  assign a_wdata     = reissue_now ? rq_head_wdata : core_req_wdata;
  assign a_tag       = reissue_now ? rq_head_tag : core_req_tag;
  assign a_lookup    = a_take && enabled && (a_op == LOAD || a_op == STORE);
  assign a_load      = a_take && a_op == LOAD;
  assign ctrl_accept = accept && core_req_op == CONFIG_WRITE && core_req_addr[4:2] == 3'd0;
  assign port1_free  = !(a_lookup && a_op == LOAD);
  assign rq_reissue  = reissue_now;

  // every request in stages a to d may need a store buffer entry, a replay
  // queue entry and, for a load, a response slot. store buffer entries past the
  // drain read free no later than the edge at which the admitted request takes its
  // entry, so they are not counted. a load in stage a takes its rewrite entry a cycle
  // later still, after the entry in the drain read stage has freed, and a load in
  // stage d counts only if it rewrites
  assign b_load    = b_valid && b_op == LOAD;
  assign c_load    = c_valid && c_op == LOAD;
  assign d_load    = d_valid && d_op == LOAD;
  assign a_entry   = a_take && !(a_load && sb_reading);
  assign sb_need   = 5'(sb_count) + 5'(a_entry) + 5'(b_valid) + 5'(c_load) + 5'(rewrite) + 5'd1 - 5'(sb_retiring);
  assign rq_need   = 5'(rq_count) + 5'(a_take) + 5'(b_valid) + 5'(c_valid) + 5'(d_valid) + 5'd1;
  assign slot_need = 5'(slots_used) + 5'(a_load) + 5'(b_load) + 5'(c_load) + 5'(d_load) + 5'd1;
  assign admit     = sb_need <= 5'(SB_DEPTH) && rq_need <= 5'(RQ_DEPTH) && slot_need <= 5'(SLOTS);

  // a replayed request keeps its queue entry, so it needs no new one
  assign readmit   = sb_need <= 5'(SB_DEPTH) && rq_need <= 5'(RQ_DEPTH + 1) && slot_need <= 5'(SLOTS);

  // while disabled, one uncached access at a time
  assign uncached_block = !enabled && (uncached_busy
                                       || (a_take && (a_op == LOAD || a_op == STORE))
                                       || (b_valid && (b_op == LOAD || b_op == STORE))
                                       || (c_valid && (c_op == LOAD || c_op == STORE))
                                       || (d_valid && (d_op == LOAD || d_op == STORE)));

  // a one-cycle gap for a held fill answer, or for a drain starved with the store
  // buffer full. otherwise the drain catches up through port 0
  assign drain_starved = drain_blocked && drain_blocked_before && sb_count == 4'(SB_DEPTH);
  assign bubble_next   = (drain_starved || response_held) && bubble_cooldown == 2'd0;
  assign reissue_next = rq_reissue_ready && !reissue_now && enabled && readmit && !bubble_next && !ctrl_accept;
  assign ready_next   = !hold && !ctrl_accept && !uncached_block && admit && !reissue_next && !bubble_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_ready       <= 1'b0;
      reissue_now          <= 1'b0;
      bubble_cooldown      <= '0;
      drain_blocked_before <= 1'b0;
    end else begin
      core_req_ready       <= ready_next;
      reissue_now          <= reissue_next;
      drain_blocked_before <= drain_blocked;
      if (bubble_next) begin
        bubble_cooldown <= 2'd3;
      end else if (bubble_cooldown != 2'd0) begin
        bubble_cooldown <= bubble_cooldown - 2'd1;
      end
    end
  end

  // port 1 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_p1_sel   <= '0;
      data_p1_addr  <= '0;
      check_p1_sel  <= '0;
      check_p1_addr <= '0;
      tag_p1_sel    <= '0;
      tag_p1_addr   <= '0;
    end else begin
      tag_p1_sel <= {2{a_lookup}};
      if (a_lookup) begin
        tag_p1_addr <= {2{a_waddr[9:2]}};
      end
      data_p1_sel  <= '0;
      check_p1_sel <= '0;
      if (a_lookup && a_op == LOAD) begin
        data_p1_sel[{1'b0, a_waddr[0]}] <= 1'b1;
        data_p1_sel[{1'b1, a_waddr[0]}] <= 1'b1;
        check_p1_sel                    <= 2'b11;
        data_p1_addr                    <= {4{a_waddr[9:1]}};
        check_p1_addr                   <= {2{a_waddr[9:0]}};
      end else if (drain_read) begin
        data_p1_sel[{drain_way, drain_row[0]}] <= 1'b1;
        check_p1_sel[drain_way]                <= 1'b1;
        data_p1_addr                           <= {4{drain_row[9:1]}};
        check_p1_addr                          <= {2{drain_row}};
      end
    end
  end

  // pipeline valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_take;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  // stage b: compares against the buffers and the requests ahead
  always_ff @(posedge clk) begin
    if (a_take) begin
      b_op      <= a_op;
      b_waddr   <= a_waddr;
      b_be      <= a_be;
      b_wdata   <= a_wdata;
      b_tag     <= a_tag;
      b_reissue <= reissue_now;
    end
  end

  assign b_store        = b_valid && b_op == STORE && enabled;
  assign sb_store_alloc = b_store;
  assign sb_store_waddr = b_waddr;
  assign sb_store_be    = b_be;
  assign sb_store_data  = b_wdata;
  assign sb_query_waddr = b_waddr;
  assign sb_query_resolved_only = b_reissue;
  assign mb_query_line  = b_waddr[29:2];
  assign wb_query_line  = b_waddr[29:2];
  assign rq_query_line  = b_waddr[29:2];

  assign b_same_line_c  = c_valid && c_waddr[29:2] == b_waddr[29:2];
  assign b_same_line_d  = d_valid && d_waddr[29:2] == b_waddr[29:2];
  assign b_same_index_c = c_valid && c_waddr[9:2] == b_waddr[9:2];
  assign b_same_index_d = d_valid && d_waddr[9:2] == b_waddr[9:2];

  // a port-0 write at the edge that latches this read makes the macro read undefined
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      b_collide_data[w] = p0_data_write && p0_check_select[w] && p0_row == b_waddr[9:0];
      b_collide_tag[w]  = p0_tag_write && p0_tag_select[w] && p0_row[9:2] == b_waddr[9:2];
    end
  end

  always_ff @(posedge clk) begin
    c_op             <= b_op;
    c_waddr          <= b_waddr;
    c_be             <= b_be;
    c_wdata          <= b_wdata;
    c_tag            <= b_tag;
    c_reissue        <= b_reissue;
    c_sb_index       <= sb_store_index;
    c_same_line_d    <= b_same_line_c;
    c_same_index_d   <= b_same_index_c;
    c_mb_match       <= (mb_query_match & ~mb_releasing)
                      | ((mb_alloc && b_same_line_d) ? MISS_DEPTH'(1) << mb_alloc_entry : '0);
    c_mb_lost        <= |(mb_query_match & mb_releasing);
    c_victim         <= mb_query_victim;
    c_wb             <= wb_query_match;
    c_reserved       <= mb_query_reserved | ((mb_alloc && b_same_index_d) ? 2'(1) << mb_alloc_way : 2'b00);
    c_rq_match       <= (rq_query_match & ~(rq_popping ? 8'(1) << rq_head_index : 8'd0))
                      | ((rq_push && b_same_line_d) ? 8'(1) << rq_push_index : 8'd0);
    c_forward_select <= sb_forward_select;
    c_collide_data   <= b_collide_data;
    c_collide_tag    <= b_collide_tag;
    c_capture_data   <= p0_wdata;
    c_capture_check  <= p0_wcheck;
    c_capture_tag    <= p0_wtag;
  end

  // stage c: tag check, tag compare, data syndromes, forwarding bytes
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign c_tag_word[w]   = c_collide_tag[w] ? c_capture_tag : tag_p1_rdata[w][28:0];
    assign c_data_word[w]  = c_collide_data[w] ? c_capture_data : data_p1_rdata[{1'(w), c_waddr[0]}];
    assign c_data_check[w] = c_collide_data[w] ? c_capture_check : check_p1_rdata[w][6:0];
    assign c_tag_hit[w]    = c_tag_word[w][20] && c_tag_word[w][19:0] == c_waddr[29:10];
    assign c_dirty_seen[w] = p0_store_write && p0_check_select[w] && p0_row[9:2] == c_waddr[9:2];

    l1d_ecc_tag_enc u_tag_code (
      .index  (c_waddr[9:2]),
      .fields (c_tag_word[w][21:0]),
      .check  (c_tag_code[w])
    );

    l1d_ecc_data_enc u_data_code (
      .row   (c_waddr[9:0]),
      .data  (c_data_word[w]),
      .check (c_data_code[w])
    );
  end

  assign sb_forward_take = c_forward_select;

  always_ff @(posedge clk) begin
    d_op           <= c_op;
    d_waddr        <= c_waddr;
    d_be           <= c_be;
    d_wdata        <= c_wdata;
    d_tag          <= c_tag;
    d_reissue      <= c_reissue;
    d_sb_index     <= c_sb_index;
    d_mb_match     <= (c_mb_match & ~mb_releasing)
                    | ((mb_alloc && c_same_line_d) ? MISS_DEPTH'(1) << mb_alloc_entry : '0);
    d_mb_lost      <= c_mb_lost || |(c_mb_match & mb_releasing);
    d_victim       <= c_victim;
    d_wb           <= c_wb;
    d_reserved     <= c_reserved | ((mb_alloc && c_same_index_d) ? 2'(1) << mb_alloc_way : 2'b00);
    d_rq_match     <= (c_rq_match & ~(rq_popping ? 8'(1) << rq_head_index : 8'd0))
                    | ((rq_push && c_same_line_d) ? 8'(1) << rq_push_index : 8'd0);
    d_forward_data <= sb_forward_data;
    d_forward_mask <= sb_forward_mask;
    d_dirty_seen   <= c_dirty_seen;
    for (int w = 0; w < 2; w++) begin
      d_tag_fields[w]    <= c_tag_word[w][21:0];
      d_tag_syndrome[w]  <= c_tag_code[w] ^ c_tag_word[w][28:22];
      d_tag_hit[w]       <= c_tag_hit[w];
      d_data[w]          <= c_data_word[w];
      d_data_syndrome[w] <= c_data_code[w] ^ c_data_check[w];
    end
  end

  // stage d: correction, way select, merge and the outcome
  assign line       = d_waddr[29:2];
  assign index      = d_waddr[9:2];
  assign is_load    = d_valid && d_op == LOAD;
  assign is_store   = d_valid && d_op == STORE;
  assign cached     = enabled && (is_load || is_store);
  assign noop_store = is_store && d_be == 4'b0000;

  for (genvar w = 0; w < 2; w++) begin : g_tag_check
    logic [21:0] unused_fields;

    l1d_ecc_tag_dec u_tag_class (
      .fields        (d_tag_fields[w]),
      .syndrome      (d_tag_syndrome[w]),
      .corrected     (unused_fields),
      .correctable   (tag_correctable[w]),
      .uncorrectable (tag_uncorrectable[w])
    );

    assign tag_error[w] = |d_tag_syndrome[w];
    assign dirty_now[w] = d_dirty_seen[w] || (p0_store_write && p0_check_select[w] && p0_row[9:2] == index);
  end

  assign tag_bad        = |tag_uncorrectable;
  assign tag_retry      = |tag_error && !tag_bad;
  assign hit_way_vector = |tag_error ? 2'b00 : d_tag_hit;
  assign hit            = |hit_way_vector;
  assign hit_way        = hit_way_vector[1];

  l1d_ecc_data_dec u_correct (
    .data          (d_data[hit_way]),
    .syndrome      (d_data_syndrome[hit_way]),
    .corrected     (corrected),
    .correctable   (data_correctable),
    .uncorrectable (data_uncorrectable)
  );

  assign ordered_behind = !d_reissue && |d_rq_match;
  assign forward_full   = d_forward_mask == 4'hf;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      hit_bytes[l*8 +: 8] = d_forward_mask[l] ? d_forward_data[l*8 +: 8] : corrected[l*8 +: 8];
      mb_bytes[l*8 +: 8]  = d_forward_mask[l] ? d_forward_data[l*8 +: 8] : mb_read_data[l*8 +: 8];
    end
  end

  assign mb_read_select = d_mb_match;
  assign mb_read_word   = d_waddr[1:0];
  assign mb_hit         = d_mb_match;
  assign mb_present     = |mb_hit && !mb_read_failed;
  assign mb_avail       = d_forward_mask | mb_read_stored | {4{mb_read_complete}};

  // victim way: never a locked way or one that another miss of this set holds
  assign candidates = ~way_lock & ~d_reserved;

  always_comb begin
    if (candidates == 2'b11) begin
      if (!d_tag_fields[0][20]) begin
        victim_way = 1'b0;
      end else if (!d_tag_fields[1][20]) begin
        victim_way = 1'b1;
      end else begin
        victim_way = lru[index];
      end
    end else begin
      victim_way = candidates[1];
    end
  end

  always_comb begin
    replay        = 1'b0;
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = hit_bytes;
    alloc         = 1'b0;
    take_uncached = 1'b0;
    resolve       = 1'b0;
    merge_store   = 1'b0;
    wait_fill     = 1'b0;
    rewrite       = 1'b0;
    update_lru    = 1'b0;
    lru_way       = 1'b0;
    if (d_valid && d_op == CONFIG_READ) begin
      respond      = 1'b1;
      respond_data = config_rdata;
    end else if ((is_load || is_store) && !enabled) begin
      take_uncached = !noop_store;
      wait_fill     = is_load;
    end else if (cached && !noop_store) begin
      if (tag_bad) begin
        respond       = is_load;
        respond_error = 1'b1;
      end else if (tag_retry || ordered_behind) begin
        replay = 1'b1;
      end else if (hit) begin
        update_lru = 1'b1;
        lru_way    = !hit_way;
        if (is_load) begin
          respond       = 1'b1;
          respond_error = data_uncorrectable;
          rewrite       = data_correctable;
        end else begin
          resolve = 1'b1;
        end
      end else if (is_load && forward_full) begin
        respond = 1'b1;
      end else if (d_mb_lost || d_victim || d_wb || (|mb_hit && mb_read_failed)) begin
        replay = 1'b1;
      end else if (mb_present) begin
        if (is_load) begin
          respond      = mb_avail == 4'hf;
          respond_data = mb_bytes;
          wait_fill    = mb_avail != 4'hf;
        end else if (mb_read_writing) begin
          resolve = 1'b1;
        end else begin
          merge_store = 1'b1;
        end
      end else if (uncached_busy && uncached_line == line) begin
        replay = 1'b1;
      end else if (way_lock == 2'b11) begin
        replay        = uncached_busy;
        take_uncached = !uncached_busy;
        wait_fill     = !uncached_busy && is_load;
      end else if (candidates == 2'b00 || !mb_free_any) begin
        replay = 1'b1;
      end else begin
        alloc       = 1'b1;
        wait_fill   = is_load;
        merge_store = is_store;
        update_lru  = 1'b1;
        lru_way     = !victim_way;
      end
    end
  end

  // stage d commands
  assign direct       = respond;
  assign direct_tag   = d_tag;
  assign direct_data  = respond_data;
  assign direct_error = respond_error;

  assign wait_alloc  = wait_fill;
  assign wait_tag    = d_tag;
  assign wait_source = (take_uncached || alloc) ? (take_uncached ? UNCACHED : mb_free_entry) : mb_select_entry(mb_hit);
  assign wait_word   = d_waddr[1:0];
  assign wait_bytes  = mb_bytes;
  assign wait_mask   = (take_uncached || alloc) ? d_forward_mask : (d_forward_mask | mb_read_stored | {4{mb_read_filled}});

  assign mb_alloc              = alloc;
  assign mb_alloc_entry        = mb_free_entry;
  assign mb_alloc_line         = line;
  assign mb_alloc_way          = victim_way;
  assign mb_alloc_victim_valid = d_tag_fields[victim_way][20];
  assign mb_alloc_victim_tag   = d_tag_fields[victim_way][19:0];
  assign mb_alloc_victim_dirty = d_tag_fields[victim_way][21] || dirty_now[victim_way];
  assign mb_store              = merge_store;
  assign mb_store_entry        = alloc ? mb_free_entry : mb_select_entry(mb_hit);
  assign mb_store_word         = d_waddr[1:0];
  assign mb_store_be           = d_be;
  assign mb_store_data         = d_wdata;

  assign sb_rewrite_alloc      = rewrite;
  assign sb_rewrite_waddr      = d_waddr;
  assign sb_rewrite_way        = hit_way;
  assign sb_resolve            = resolve;
  assign sb_resolve_index      = d_sb_index;
  assign sb_resolve_way        = hit ? hit_way : mb_read_way;
  assign sb_resolve_mark_dirty = hit ? !d_tag_fields[hit_way][21] : 1'b1;
  assign sb_resolve_after_fill = !hit;
  assign sb_cancel             = is_store && cached && !resolve;
  assign sb_cancel_index       = d_sb_index;

  assign uncached_start = take_uncached;
  assign uncached_store = is_store;
  assign uncached_waddr = d_waddr;
  assign uncached_be    = d_be;
  assign uncached_wdata = d_wdata;

  assign rq_push       = replay && !d_reissue;
  assign rq_push_store = d_op == STORE;
  assign rq_push_waddr = d_waddr;
  assign rq_push_be    = d_be;
  assign rq_push_wdata = d_wdata;
  assign rq_push_tag   = d_tag;
  assign rq_retain = replay && d_reissue;
  assign rq_finish = d_valid && d_reissue && !replay;

  assign config_write = d_valid && d_op == CONFIG_WRITE;
  assign config_index = d_waddr[2:0];
  assign config_wdata = d_wdata;

  assign rewrite_request = cached && !noop_store && tag_retry;
  assign rewrite_index   = index;

  // errors: tags of both ways, then the data word of a load hit
  always_comb begin
    error_correctable   = '0;
    error_uncorrectable = '0;
    error_tag           = 1'b0;
    error_way           = hit_way;
    error_syndrome      = d_data_syndrome[hit_way];
    error_address       = {d_waddr, 2'b00};
    if (cached && !noop_store && |tag_error) begin
      error_tag           = 1'b1;
      error_correctable   = {1'b0, tag_correctable[0]} + {1'b0, tag_correctable[1]};
      error_uncorrectable = {1'b0, tag_uncorrectable[0]} + {1'b0, tag_uncorrectable[1]};
      error_way           = tag_error == 2'b10;
      error_syndrome      = (tag_error == 2'b10) ? d_tag_syndrome[1] : d_tag_syndrome[0];
    end else if (is_load && cached && hit && !ordered_behind) begin
      error_correctable   = {1'b0, data_correctable};
      error_uncorrectable = {1'b0, data_uncorrectable};
    end
  end

  // replacement order, one bit per set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (update_lru) begin
      lru[index] <= lru_way;
    end
  end

  assign busy = b_valid || c_valid || d_valid || reissue_now;

  function automatic logic [2:0] mb_select_entry(input logic [MISS_DEPTH-1:0] select);
    mb_select_entry = '0;
    for (int k = 0; k < MISS_DEPTH; k++) begin
      if (select[k]) begin
        mb_select_entry = 3'(k);
      end
    end
  endfunction

endmodule
