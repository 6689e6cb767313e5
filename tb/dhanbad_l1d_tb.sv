module dhanbad_l1d_tb;

  import l1d_ref_model_pkg::*;
  import l1d_tb_pkg::*;

  localparam int FAST_AUTO = 0;
  localparam int FAST_YES = 1;
  localparam int FAST_NO = 2;

  localparam int ERROR_MODEL = 0;
  localparam int ERROR_CLEAR = 1;
  localparam int ERROR_SET = 2;
  localparam int ERROR_ANY = 3;

  localparam int ANSWER_TIMEOUT = 8000;
  localparam int PROGRESS_TIMEOUT = 20000;
  localparam real RESET_MIN_NS = 100.0;

  // ERR_ADDR bits known where the failing word of a line is not, and for a tag error
  localparam logic [31:0] LINE_ADDRESS = 32'hffff_fff0;
  localparam logic [31:0] SET_ADDRESS = 32'h0000_0ff0;

  typedef struct packed {
    logic idle;
    logic [1:0] op;
    logic [31:0] address;
    logic [3:0] byte_enable;
    logic [31:0] data;
    logic [1:0] fast;
    logic [1:0] error;
    logic lost;
    logic bypass;
  } request_t;

  // run settings
  real period_ns = 13.333;
  real axi_half_ns = 10.0;
  real axi_phase_ns = 0.0;
  string test_name = "workload";
  int seed = 1;
  bit show_port = 1'b0;

  // design ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_axi = 1'b0;
  logic        rst_axi_n = 1'b1;
  logic        core_req_valid = 1'b0;
  logic        core_req_ready;
  logic [1:0]  core_req_op = '0;
  logic [31:0] core_req_addr = '0;
  logic [3:0]  core_req_be = '0;
  logic [31:0] core_req_wdata = '0;
  logic [3:0]  core_req_tag = '0;
  logic        core_rsp_valid;
  logic [3:0]  core_rsp_tag;
  logic [31:0] core_rsp_rdata;
  logic        core_rsp_err;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [2:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [2:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [2:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [2:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        sm_ecc_corr;
  logic        sm_ecc_uncorr;
  logic [1:0]  sm_mismatch;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dhanbad_l1d dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_op    (core_req_op),
    .core_req_addr  (core_req_addr),
    .core_req_be    (core_req_be),
    .core_req_wdata (core_req_wdata),
    .core_req_tag   (core_req_tag),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_err   (core_rsp_err),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .sm_ecc_corr    (sm_ecc_corr),
    .sm_ecc_uncorr  (sm_ecc_uncorr),
    .sm_mismatch    (sm_mismatch),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  l1d_tb_axi_memory u_memory (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  l1d_tb_scoreboard sb;
  l1d_ref_model model;
  l1d_tb_random random;

  // settings and clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    show_port = $test$plusargs("show_port");
    sb = new(seed);
    sb.show_axi = $test$plusargs("show_axi");
    model = sb.model;
    random = sb.random;
    u_memory.sb = sb;
    u_memory.drive_delay = 5.0;
    axi_phase_ns = real'(random.range(0, 19999)) / 1000.0;
    axi_half_ns = 10.0 * (1.0 + real'(random.range(-30, 30)) / 10000.0);
    $display("test %s seed %0d clk_core %.3f ns clk_axi %.4f ns phase %.3f ns", test_name, seed, period_ns, 2.0 * axi_half_ns,
             axi_phase_ns);
  end

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(axi_phase_ns + 0.001);
    forever begin
      clk_axi = 1'b1;
      #(axi_half_ns);
      clk_axi = 1'b0;
      #(axi_half_ns);
    end
  end

  // core-port state

  longint cycle = 0;
  request_t requests[$];
  request_t presented;
  logic [3:0] presented_tag = 0;
  bit presented_valid = 0;
  bit sampled_accept = 0;
  bit core_reset_seen = 1'b1;

  bit wait_busy[16] = '{default: 0};
  logic [1:0] wait_op[16] = '{default: 0};
  logic [31:0] wait_address[16] = '{default: 0};
  logic [31:0] wait_data[16] = '{default: 0};
  logic [31:0] wait_compare[16] = '{default: 0};
  int wait_error[16] = '{default: 0};
  bit wait_any_error[16] = '{default: 0};
  bit wait_fast[16] = '{default: 0};
  bit wait_uncached[16] = '{default: 0};
  longint wait_cycle[16] = '{default: 0};
  int outstanding = 0;

  longint accepted_count = 0;
  longint answered_count = 0;
  longint last_accept_cycle = 0;
  longint last_progress_cycle = 0;
  int fast_answers = 0;
  int max_fast_latency = 0;
  int uncached_loads_waiting = 0;
  int error_answers = 0;
  bit learn_depth = 1'b1;

  // reset bookkeeping
  bit checks_armed = 0;
  bit resync_due = 0;
  longint core_release_cycle = -100000;
  bit ready_since_release = 1'b1;
  bit ctrl_check_due = 0;
  bit ctrl_check_disable = 0;

  // lockstep fault held
  bit mismatch_allowed = 0;
  bit mismatch_required = 0;

  // ECC reports
  bit ecc_allowed = 0;
  int corr_seen = 0;
  int uncorr_seen = 0;

  // throughput window
  bit window_open = 0;
  longint window_first = 0;
  longint window_last = 0;
  int window_count = 0;

  // acceptance in program order, with latency counted from the cycle in which the request stood on the pins

  function automatic void accept(request_t request, logic [3:0] tag);
    logic [31:0] expected;
    logic [31:0] compare;
    bit error;
    bit check;
    bit fast;
    bit was_enabled;
    bit uncached;
    accepted_count++;
    if (show_port) begin
      $display("%0t cycle %0d accept op %0d address %h enables %b data %h tag %0d", $time, cycle, request.op, request.address,
               request.byte_enable, request.data, tag);
    end
    last_accept_cycle = cycle;
    last_progress_cycle = cycle;
    if (window_open) begin
      if (window_count == 0) begin
        window_first = cycle;
      end
      window_last = cycle;
      window_count++;
    end

    if (resync_due) begin
      resync_due = 1'b0;
      sb.resync();
    end
    if (ctrl_check_due) begin
      ctrl_check_due = 1'b0;
      if (ctrl_check_disable) begin
        if (sb.reads_pending != 0) begin
          fail("core_req_ready rose after a disable while a fill was still open");
        end
        sb.check_memory(1'b1, "when core_req_ready rose after the disable");
        sb.cached_traffic = 1'b0;
        sb.invalidate_all();
        sb.stored.delete();
      end else if (sb.memory.open_writes.size() != 0 || sb.uncached_open) begin
        fail("core_req_ready rose after an enable before every AXI write was answered");
      end
    end

    was_enabled = model.enable;
    uncached = !was_enabled || request.bypass;
    if (!was_enabled && (sb.uncached_expected.size() != 0 || sb.uncached_open || uncached_loads_waiting != 0)) begin
      fail($sformatf("request accepted while an uncached access is outstanding (%0d queued, open %0d, loads %0d)",
                     sb.uncached_expected.size(), sb.uncached_open, uncached_loads_waiting));
    end

    case (request.op)
      OP_LOAD: begin
        if (!uncached) begin
          sb.note_access(request.address, 1'b0);
        end
        model.load(request.address, expected, error, check);
        fast = request.fast == FAST_YES || (request.fast == FAST_AUTO && sb.resident(request.address));
        if (uncached) begin
          sb.uncached_expected.push_back(model.uncached(OP_LOAD, request.address, 4'b0000, 32'h0));
          uncached_loads_waiting++;
          fast = 1'b0;
        end
        if (request.error == ERROR_SET) begin
          error = 1'b1;
          check = 1'b0;
        end else if (request.error == ERROR_CLEAR) begin
          error = 1'b0;
        end else if (request.error == ERROR_ANY) begin
          error = 1'b0;
          check = 1'b1;
        end
        wait_any_error[tag] = request.error == ERROR_ANY;
        wait_busy[tag] = 1'b1;
        wait_op[tag] = OP_LOAD;
        wait_address[tag] = request.address;
        wait_data[tag] = expected;
        wait_compare[tag] = check ? 32'hffff_ffff : 32'h0;
        wait_error[tag] = error;
        wait_fast[tag] = fast;
        wait_uncached[tag] = uncached;
        wait_cycle[tag] = cycle - 1;
        outstanding++;
      end
      OP_STORE: begin
        if (!uncached) begin
          sb.note_access(request.address, 1'b1, request.byte_enable != 4'b0000 && !request.lost);
        end else if (request.byte_enable != 4'b0000) begin
          sb.uncached_expected.push_back(model.uncached(OP_STORE, request.address, request.byte_enable, request.data));
        end else if (!was_enabled) begin
          sb.uncached_empty_allowed = 1'b1;
        end
        if (!request.lost) begin
          model.store(request.address, request.byte_enable, request.data);
        end
      end
      OP_CONFIG_WRITE: begin
        if (int'(request.address[4:2]) == REG_LOCK && request.data[1:0] != 2'b00) begin
          sb.lock_used = 1'b1;
        end
        if (model.config_write(request.address, request.data)) begin
          ctrl_check_due = 1'b1;
          ctrl_check_disable = !model.enable;
          if (model.enable) begin
            sb.cached_traffic = 1'b1;
          end
        end
      end
      default: begin
        model.config_read(request.address, expected, compare);
        wait_busy[tag] = 1'b1;
        wait_op[tag] = OP_CONFIG_READ;
        wait_address[tag] = request.address;
        wait_data[tag] = expected;
        wait_compare[tag] = compare;
        wait_error[tag] = 0;
        wait_any_error[tag] = 1'b0;
        wait_fast[tag] = 1'b1;
        wait_uncached[tag] = 1'b0;
        wait_cycle[tag] = cycle - 1;
        outstanding++;
      end
    endcase
  endfunction

  function automatic int free_tag();
    int choices[$];
    for (int i = 0; i < 16; i++) begin
      if (!wait_busy[i]) begin
        choices.push_back(i);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[random.below(choices.size())];
  endfunction

  // driver: requests change a quarter period after the rising edge

  initial begin
    forever begin
      @(posedge clk_core);
      cycle++;
      sb.now_core = cycle;
      if (sampled_accept && !core_reset_seen && rst_core_n && presented_valid) begin
        accept(presented, presented_tag);
        presented_valid = 1'b0;
      end
      #(period_ns / 4.0);
      if (!presented_valid && requests.size() != 0 && requests[0].idle) begin
        void'(requests.pop_front());
      end else if (!presented_valid && requests.size() != 0) begin
        if (requests[0].op == OP_LOAD || requests[0].op == OP_CONFIG_READ) begin
          int tag;
          tag = free_tag();
          if (tag >= 0) begin
            presented = requests.pop_front();
            presented_tag = 4'(tag);
            presented_valid = 1'b1;
          end
        end else begin
          presented = requests.pop_front();
          presented_tag = 4'(random.below(16));
          presented_valid = 1'b1;
        end
      end
      core_req_valid = presented_valid;
      if (presented_valid) begin
        core_req_op = presented.op;
        core_req_addr = presented.address;
        core_req_be = presented.byte_enable;
        core_req_wdata = presented.data;
        core_req_tag = presented_tag;
      end else begin
        core_req_op = 2'(random.below(4));
        core_req_addr = random.next();
        core_req_be = 4'(random.below(16));
        core_req_wdata = random.next();
        core_req_tag = 4'(random.below(16));
      end
      scan_in = 8'(random.below(256));
    end
  end

  // monitor: outputs are sampled at the falling edge

  always @(negedge clk_core) begin
    core_reset_seen = !rst_core_n;
    sampled_accept = rst_core_n && core_req_valid && core_req_ready;

    if (!rst_core_n && core_req_ready) begin
      fail("core_req_ready high during a core reset");
    end
    if (rst_core_n && core_req_ready && cycle < core_release_cycle + 256) begin
      fail($sformatf("core_req_ready high %0d cycles after a core reset, before the 256-cycle sweep", cycle - core_release_cycle));
    end
    if (core_req_ready) begin
      ready_since_release = 1'b1;
    end
    if (rst_core_n && !ready_since_release && cycle > core_release_cycle + 400) begin
      fail("core_req_ready still low 400 cycles after a core reset");
    end

    if (checks_armed && sm_mismatch !== 2'b01 && !(mismatch_allowed && sm_mismatch === 2'b10)) begin
      fail($sformatf("sm_mismatch is %b", sm_mismatch));
    end
    if (checks_armed && mismatch_required && rst_core_n && sm_mismatch !== 2'b10 && cycle > core_release_cycle + 10) begin
      fail($sformatf("sm_mismatch is %b %0d cycles after a core reset, with an AXI lockstep fault held", sm_mismatch,
                     cycle - core_release_cycle));
    end
    if (checks_armed && sm_ecc_corr) begin
      corr_seen++;
      if (!ecc_allowed) begin
        fail("sm_ecc_corr pulsed with no error injected");
      end
    end
    if (checks_armed && sm_ecc_uncorr) begin
      uncorr_seen++;
      if (!ecc_allowed) begin
        fail("sm_ecc_uncorr pulsed with no error injected");
      end
    end

    if (show_port && core_rsp_valid) begin
      $display("%0t cycle %0d answer tag %0d data %h error %b", $time, cycle, core_rsp_tag, core_rsp_rdata, core_rsp_err);
    end
    if (rst_core_n && checks_armed && core_rsp_valid) begin
      answer(core_rsp_tag, core_rsp_rdata, core_rsp_err);
    end

    for (int i = 0; i < 16; i++) begin
      if (wait_busy[i] && cycle - wait_cycle[i] > ANSWER_TIMEOUT && !sb.hold_reads) begin
        fail($sformatf("no answer to the load of %h (tag %0d) after %0d cycles", wait_address[i], i, ANSWER_TIMEOUT));
      end
    end
    if ((requests.size() != 0 || presented_valid || outstanding != 0) && cycle - last_progress_cycle > PROGRESS_TIMEOUT
        && !sb.hold_reads && !sb.hold_writes) begin
      fail($sformatf("no request accepted or answered for %0d cycles", PROGRESS_TIMEOUT));
    end
  end

  function automatic void answer(logic [3:0] tag, logic [31:0] data, logic error);
    longint latency;
    string what;
    if (!wait_busy[tag]) begin
      fail($sformatf("response with tag %0d, for which no request is waiting", tag));
      return;
    end
    latency = cycle - wait_cycle[tag];
    what = wait_op[tag] == OP_LOAD ? "load" : "configuration read";
    if (latency < 4) begin
      fail($sformatf("%s of %h answered after %0d cycles", what, wait_address[tag], latency));
    end
    if (latency == 4 && wait_op[tag] == OP_LOAD && !wait_uncached[tag] && error !== 1'b1) begin
      sb.note_fast_answer(wait_address[tag], wait_cycle[tag]);
    end
    if (wait_fast[tag]) begin
      if (latency != 4) begin
        fail($sformatf("%s of %h answered after %0d cycles, not 4", what, wait_address[tag], latency));
      end
      fast_answers++;
      if (int'(latency) > max_fast_latency) begin
        max_fast_latency = int'(latency);
      end
    end
    if (error === 1'b1) begin
      error_answers++;
    end
    // the first INFO read gives the miss-buffer depth, which the specification allows from 2 to 6
    if (learn_depth && wait_op[tag] == OP_CONFIG_READ && int'(wait_address[tag][4:2]) == REG_INFO) begin
      learn_depth = 1'b0;
      if (data > 32'd6 || data < 32'd2) begin
        fail($sformatf("INFO reads %h, not a miss-buffer depth from 2 to 6", data));
      end
      model.miss_depth = int'(data);
      wait_data[tag] = data;
      $display("miss-buffer depth %0d", data);
    end
    if (wait_any_error[tag] && error === 1'b1) begin
      // either outcome is allowed here, and an error answer carries no data
    end else if (error !== 1'(wait_error[tag])) begin
      fail($sformatf("%s of %h answered with core_rsp_err %b, expected %0d", what, wait_address[tag], error, wait_error[tag]));
    end else if ((data & wait_compare[tag]) !== (wait_data[tag] & wait_compare[tag])) begin
      fail($sformatf("%s of %h returned %h, expected %h (compared bits %h)", what, wait_address[tag], data, wait_data[tag],
                     wait_compare[tag]));
    end
    wait_busy[tag] = 1'b0;
    outstanding--;
    answered_count++;
    last_progress_cycle = cycle;
    if (wait_uncached[tag]) begin
      uncached_loads_waiting--;
    end
  endfunction

  // registered outputs change only at clock edges or with an asynchronous reset

  realtime core_edge_time;
  realtime core_reset_time;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(negedge rst_core_n) core_reset_time = $realtime;

  always @(core_req_ready or core_rsp_valid or core_rsp_tag or core_rsp_rdata or core_rsp_err or sm_ecc_corr or sm_ecc_uncorr
           or sm_mismatch) begin
    if (checks_armed && rst_core_n && $realtime != core_edge_time && $realtime != core_reset_time) begin
      fail("a core-side output changed between clk_core edges");
    end
  end

  // resets

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    for (int i = 0; i < 16; i++) begin
      wait_busy[i] = 1'b0;
    end
    outstanding = 0;
    uncached_loads_waiting = 0;
    ctrl_check_due = 1'b0;
    requests.delete();
    presented_valid = 1'b0;
    core_req_valid = 1'b0;
    if (sb != null) begin
      sb.on_core_reset();
    end
  end

  always @(posedge rst_core_n) begin
    core_release_cycle = cycle;
    ready_since_release = 1'b0;
    resync_due = 1'b1;
    last_progress_cycle = cycle;
  end

  task automatic reset_core(real length_ns = RESET_MIN_NS);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_axi(real length_ns = RESET_MIN_NS);
    rst_axi_n = 1'b0;
    #(length_ns);
    rst_axi_n = 1'b1;
  endtask

  task automatic reset_both(real length_ns = RESET_MIN_NS, real skew_ns = 0.0);
    if (skew_ns >= 0.0) begin
      rst_core_n = 1'b0;
      #(skew_ns);
      rst_axi_n = 1'b0;
      #(length_ns);
      rst_core_n = 1'b1;
      #(skew_ns);
      rst_axi_n = 1'b1;
    end else begin
      rst_axi_n = 1'b0;
      #(-skew_ns);
      rst_core_n = 1'b0;
      #(length_ns);
      rst_axi_n = 1'b1;
      #(-skew_ns);
      rst_core_n = 1'b1;
    end
  endtask

  // request builders

  function automatic request_t make_request(logic [1:0] op, logic [31:0] address, logic [3:0] byte_enable, logic [31:0] data,
                                            int fast, int error, bit lost);
    request_t request;
    request.idle = 1'b0;
    request.op = op;
    request.address = address;
    request.byte_enable = byte_enable;
    request.data = data;
    request.fast = 2'(fast);
    request.error = 2'(error);
    request.lost = lost;
    request.bypass = 1'b0;
    return request;
  endfunction

  function automatic void load(logic [31:0] address, int fast = FAST_AUTO, int error = ERROR_MODEL);
    requests.push_back(make_request(OP_LOAD, address | 32'(random.below(4)), 4'(random.below(16)), random.next(), fast, error, 1'b0));
  endfunction

  function automatic void store(logic [31:0] address, logic [3:0] byte_enable, logic [31:0] data, bit lost = 1'b0);
    requests.push_back(make_request(OP_STORE, address | 32'(random.below(4)), byte_enable, data, FAST_AUTO, ERROR_MODEL, lost));
  endfunction

  // a miss with both ways locked, which the cache turns into an uncached access
  function automatic void load_uncached(logic [31:0] address);
    request_t request;
    request = make_request(OP_LOAD, address | 32'(random.below(4)), 4'(random.below(16)), random.next(), FAST_NO, ERROR_MODEL, 1'b0);
    request.bypass = 1'b1;
    requests.push_back(request);
  endfunction

  function automatic void store_uncached(logic [31:0] address, logic [3:0] byte_enable, logic [31:0] data);
    request_t request;
    request = make_request(OP_STORE, address | 32'(random.below(4)), byte_enable, data, FAST_AUTO, ERROR_MODEL, 1'b0);
    request.bypass = 1'b1;
    requests.push_back(request);
  endfunction

  function automatic void write_register(int index, logic [31:0] data);
    logic [31:0] address;
    address = random.next();
    address[4:0] = {3'(index), 2'(random.below(4))};
    requests.push_back(make_request(OP_CONFIG_WRITE, address, 4'(random.below(16)), data, FAST_AUTO, ERROR_MODEL, 1'b0));
  endfunction

  function automatic void read_register(int index);
    logic [31:0] address;
    address = random.next();
    address[4:0] = {3'(index), 2'(random.below(4))};
    requests.push_back(make_request(OP_CONFIG_READ, address, 4'(random.below(16)), random.next(), FAST_YES, ERROR_MODEL, 1'b0));
  endfunction

  function automatic void gap(int cycles = 1);
    request_t request;
    request = '0;
    request.idle = 1'b1;
    repeat (cycles) begin
      requests.push_back(request);
    end
  endfunction

  function automatic logic [3:0] random_enables();
    int pick;
    pick = random.below(20);
    if (pick < 5) begin
      return 4'b1111;
    end
    if (pick == 5) begin
      return 4'b0000;
    end
    return 4'(random.range(1, 15));
  endfunction

  function automatic logic [31:0] address_of(int tag_number, int set, int word = 0);
    return (32'(tag_number) << 12) | (32'(set) << 4) | (32'(word) << 2);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_accepted();
    while (requests.size() != 0 || presented_valid) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_answers();
    while (outstanding != 0) begin
      @(posedge clk_core);
    end
  endtask

  // every request accepted and answered, AXI quiet, then some idle cycles
  task automatic settle(int count = 30);
    wait_accepted();
    wait_answers();
    while (sb.reads_pending != 0 || sb.memory.open_writes.size() != 0) begin
      @(posedge clk_core);
    end
    cycles(count);
  endtask

  task automatic wait_ready();
    while (!(rst_core_n && core_req_ready)) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_fill(logic [31:0] address);
    while (!sb.filled_at.exists(line_of(address))) begin
      @(posedge clk_core);
    end
  endtask

  // scan_mode raised and dropped inside the first reset, where both resets come from the pins
  task automatic start_up(bit scan_pulse = 1'b0);
    if (scan_pulse) begin
      rst_core_n = 1'b0;
      rst_axi_n = 1'b0;
      #(RESET_MIN_NS / 2.0);
      scan_mode = 1'b1;
      #(RESET_MIN_NS);
      scan_mode = 1'b0;
      #(RESET_MIN_NS / 2.0);
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
    end else begin
      reset_both(120.0);
    end
    checks_armed = 1'b1;
    cycles(2);
    wait_ready();
    read_register(REG_INFO);
    settle(2);
  endtask

  task automatic enable_cache();
    write_register(REG_CTRL, 32'h1 | (random.next() & 32'hffff_fffe));
    settle(4);
  endtask

  task automatic disable_cache();
    write_register(REG_CTRL, random.next() & 32'hffff_fffe);
    read_register(REG_CTRL);
    settle(10);
  endtask

  task automatic disable_and_check(string when);
    disable_cache();
    sb.check_memory(1'b0, when);
  endtask

  task automatic expect_ecc(int corrected, int uncorrectable, string when);
    if (corr_seen != corrected || uncorr_seen != uncorrectable) begin
      fail($sformatf("%s: sm_ecc_corr pulsed %0d times and sm_ecc_uncorr %0d times, expected %0d and %0d", when, corr_seen, uncorr_seen,
                     corrected, uncorrectable));
    end
    corr_seen = 0;
    uncorr_seen = 0;
  endtask

  // address pools

  logic [31:0] hot_lines[$];
  logic [31:0] conflict_lines[$];
  logic [31:0] recent[$];

  function automatic void build_hot(int sets);
    hot_lines.delete();
    for (int set = 0; set < sets; set++) begin
      hot_lines.push_back(address_of('h0040, set));
      hot_lines.push_back(address_of('h0051, set));
    end
  endfunction

  function automatic void build_conflict(int first_set, int sets, int ways);
    conflict_lines.delete();
    for (int set = first_set; set < first_set + sets; set++) begin
      for (int way = 0; way < ways; way++) begin
        conflict_lines.push_back(address_of('h0100 + way, set));
      end
    end
  endfunction

  function automatic logic [31:0] pick_address(int hot_percent, int conflict_percent, int reuse_percent);
    logic [31:0] address;
    int pick;
    if (recent.size() != 0 && random.chance(reuse_percent)) begin
      return recent[random.below(recent.size())];
    end
    pick = random.below(100);
    if (pick < hot_percent && hot_lines.size() != 0) begin
      address = hot_lines[random.below(hot_lines.size())];
    end else if (pick < hot_percent + conflict_percent && conflict_lines.size() != 0) begin
      address = conflict_lines[random.below(conflict_lines.size())];
    end else begin
      address = address_of('h0200 + random.below(6), random.range(96, 191));
    end
    address = address | 32'(4 * random.below(4));
    recent.push_back(address);
    if (recent.size() > 8) begin
      void'(recent.pop_front());
    end
    return address;
  endfunction

  function automatic void traffic(int count, int load_percent, int hot_percent, int conflict_percent, int idle_percent,
                                  int reuse_percent);
    logic [31:0] address;
    for (int i = 0; i < count; i++) begin
      if (random.chance(idle_percent)) begin
        gap(random.range(1, 3));
        continue;
      end
      address = pick_address(hot_percent, conflict_percent, reuse_percent);
      if (random.chance(load_percent)) begin
        load(address);
      end else begin
        store(address, random_enables(), random.next());
      end
    end
  endfunction

  task automatic warm(logic [31:0] lines[$]);
    foreach (lines[i]) begin
      load(lines[i] | 32'(4 * random.below(4)));
    end
    settle(60);
  endtask

  // slave behaviour profiles

  function automatic void axi_profile(int ready_percent, int valid_percent, int latency_max, int interleave_percent);
    sb.arready_percent = ready_percent;
    sb.awready_percent = ready_percent;
    sb.wready_percent = ready_percent;
    sb.rvalid_percent = valid_percent;
    sb.bvalid_percent = valid_percent;
    sb.read_latency_min = 1;
    sb.read_latency_max = latency_max;
    sb.write_latency_min = 1;
    sb.write_latency_max = latency_max;
    sb.interleave_percent = interleave_percent;
  endfunction

  // reads are answered at once, while writes reach memory only with their late response
  function automatic void axi_read_first();
    sb.read_first = 1'b1;
    sb.read_latency_min = 1;
    sb.read_latency_max = 3;
    sb.write_latency_min = 40;
    sb.write_latency_max = 80;
    sb.arready_percent = 100;
    sb.rvalid_percent = 100;
  endfunction

  function automatic void axi_normal();
    sb.read_first = 1'b0;
    axi_profile(70, 80, 12, 30);
  endfunction

  // placement: lock the other way so that the fill takes the wanted one
  task automatic place(logic [31:0] line, int way);
    write_register(REG_LOCK, way == 0 ? 32'h2 : 32'h1);
    load(line);
    write_register(REG_LOCK, 32'h0);
    settle(10);
  endtask

  task automatic clear_status();
    write_register(REG_ERR_STATUS, random.next());
    read_register(REG_ERR_STATUS);
    settle(4);
  endtask

  task automatic check_capture();
    read_register(REG_ERR_STATUS);
    read_register(REG_ERR_ADDR);
    settle(4);
  endtask

  function automatic logic [31:0] inject_word(bit data_arm, bit tag_arm, logic [6:0] check_flip, int bit_index, bit bit_flip);
    return {10'b0, bit_flip, 5'(bit_index), 1'b0, check_flip, 6'b0, tag_arm, data_arm};
  endfunction

  // cases found by the protocol models: lines A and B share a set and both go to way 0

  int case_cycle;
  int case_tag = 'h0c00;
  logic [31:0] line_a;
  logic [31:0] line_b;

  // pads the queue so that the next request is accepted at the end of the given cycle
  function automatic void at(int when);
    if (when > case_cycle) begin
      gap(when - case_cycle);
    end
    case_cycle = when + 1;
  endfunction

  function automatic void zero_line(logic [31:0] line);
    sb.memory.write(line, 64'h0, 8'hff);
    sb.memory.write(line | 32'h8, 64'h0, 8'hff);
    for (int word = 0; word < 4; word++) begin
      model.set_word(line | 32'(4 * word), 32'h0);
    end
  endfunction

  function automatic void new_case_lines(int set);
    line_a = address_of(case_tag, set);
    line_b = address_of(case_tag + 1, set);
    case_tag += 2;
    zero_line(line_a);
    zero_line(line_b);
    case_cycle = 0;
  endfunction

  function automatic void axi_fixed(int latency);
    axi_profile(100, 100, latency, 0);
    sb.read_latency_min = latency;
  endfunction

  // cycle-timed cases, with the fill moved across them by the read latency
  task automatic pipeline_cases();
    write_register(REG_LOCK, 32'h2);
    settle(4);
    ecc_allowed = 1'b1;
    for (int latency = 1; latency <= 8; latency++) begin
      axi_fixed(latency);
      for (int which = 0; which < 10; which++) begin
        new_case_lines(240 + which);
        if (which == 4 || which == 5) begin
          write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'(1 << (latency % 7)), 0, 1'b0));
          settle(4);
          case_cycle = 0;
        end
        corr_seen = 0;
        uncorr_seen = 0;
        case (which)
          0: begin
            // drain bypass two stages apart
            at(0);
            store(line_a, 4'b0001, 32'h0000_0011);
            at(2);
            load(line_a);
            at(3);
            store(line_a, 4'b1111, 32'h4444_4422);
            at(5);
            store(line_a, 4'b0010, 32'h0000_3300);
            settle(10);
            load(line_a);
          end
          1: begin
            // store held for the tag write of its own cycle
            at(0);
            store(line_a, 4'b0010, 32'h0000_1100);
            at(4);
            store(line_a, 4'b0001, 32'h0000_0022);
            settle(10);
            load(line_a);
          end
          2: begin
            // store meeting the row writes of its line's fill
            at(0);
            load(line_a | 32'h8);
            at(3);
            store(line_a, 4'b0001, 32'h0000_0022);
            at(6);
            load(line_a);
          end
          3: begin
            // victim read waiting for a store that hit just after the tag write
            at(0);
            store(line_a, 4'b0001, 32'h0000_0022);
            at(3);
            load(line_b);
            at(6);
            store(line_a, 4'b0001, 32'h0000_0033);
            settle(10);
            load(line_a);
            load(line_b);
          end
          4: begin
            // correction queued for a line invalidated behind the load
            at(0);
            store(line_a, 4'b0001, 32'h0000_0022);
            at(3);
            load(line_b);
            at(6);
            load(line_a);
            settle(10);
            load(line_a);
            load(line_b);
          end
          5: begin
            // correction rewrite behind a drain write to the same word
            at(0);
            store(line_a, 4'b0001, 32'h0000_0022);
            at(3);
            store(line_a, 4'b0001, 32'h0000_0033);
            at(9);
            load(line_a);
            settle(10);
            load(line_a);
          end
          6: begin
            // reissued load with a follower for its line queued behind it
            at(0);
            load(line_b);
            at(1);
            load(line_a);
            at(7);
            load(line_b);
            at(8);
            load(line_b);
          end
          7: begin
            // reissued load with a younger store to its line in the pipeline
            at(0);
            load(line_a | 32'h8);
            at(3);
            load(line_b);
            at(7);
            load(line_a);
            at(10);
            store(line_a, 4'b1111, 32'h5555_5522);
            settle(10);
            load(line_a);
          end
          8: begin
            // younger load behind a store that waits in the replay queue
            at(0);
            load(line_b);
            at(1);
            store(line_a, 4'b0001, 32'h0000_0022);
            at(11);
            store(line_a, 4'b0001, 32'h0000_0033);
            at(14);
            load(line_a);
          end
          default: begin
            // waiting load and a younger store to its word
            at(0);
            load(line_b);
            at(1);
            load(line_a);
            at(2);
            store(line_a, 4'b0001, 32'h0000_0022);
            settle(10);
            load(line_a);
          end
        endcase
        settle(10);
        if (which == 4 || which == 5) begin
          model.inject_done(1'b0);
        end
        if (corr_seen > 2 || uncorr_seen != 0) begin
          fail($sformatf("case %0d at read latency %0d gave %0d corrected and %0d uncorrectable reports", which, latency, corr_seen,
                         uncorr_seen));
        end
      end
    end
    ecc_allowed = 1'b0;
    write_register(REG_ERR_STATUS, 32'h0);
    write_register(REG_LOCK, 32'h0);
    axi_normal();
    settle(4);
  endtask

  // cases ordered by messages, each from an uncached store before the enable where the case asks for it
  task automatic message_cases();
    int fills;
    int beats;
    for (int trial = 0; trial < 4; trial++) begin
      axi_fixed(1 + 3 * trial);

      // miss to a line that is being evicted
      disable_cache();
      new_case_lines(250);
      store(line_a | 32'h8, 4'b0001, 32'h0000_005a);
      write_register(REG_CTRL, 32'h1);
      write_register(REG_LOCK, 32'h2);
      load(line_a);
      load(line_b);
      gap(4 * trial);
      load(line_a);
      settle(10);
      load(line_a | 32'h8);
      settle(4);

      // stores behind a victim's store-buffer entry
      new_case_lines(251);
      load(line_a);
      load(line_b);
      gap(2 * trial);
      store(line_a | 32'h8, 4'b0001, 32'h0000_0011);
      gap(trial);
      store(line_a | 32'h8, 4'b0001, 32'h0000_0022);
      settle(10);
      load(line_a | 32'h8);
      load(line_b);
      settle(4);

      // a victim's store-buffer entry drains before the replacement
      new_case_lines(252);
      load(line_a);
      load(line_b);
      gap(3 * trial);
      store(line_a, 4'b1111, 32'h6666_6666);
      settle(10);
      load(line_a);
      load(line_b);
      settle(4);

      // uncached load after a disable that wrote back a dirty line
      write_register(REG_LOCK, 32'h0);
      disable_cache();
      new_case_lines(253);
      axi_read_first();
      store(line_a | 32'h8, 4'b0001, 32'h0000_005a);
      write_register(REG_CTRL, 32'h1);
      store(line_a | 32'h8, 4'b0001, 32'h0000_0011);
      write_register(REG_CTRL, 32'h0);
      load(line_a | 32'h8);
      settle(10);
      axi_fixed(1 + 3 * trial);
      enable_cache();

      // AXI reset between the two beats of a fill
      new_case_lines(254);
      sb.hold_second_beat = 1'b1;
      fills = sb.fills_issued;
      load(line_a);
      wait_accepted();
      while (sb.fills_issued == fills || sb.reads_pending == 0) begin
        @(posedge clk_core);
      end
      beats = sb.read_beats_sent;
      while (sb.read_beats_sent == beats) begin
        @(posedge clk_core);
      end
      cycles(4 + trial);
      fills = sb.fills_issued;
      rst_axi_n = 1'b0;
      sb.hold_second_beat = 1'b0;
      #(RESET_MIN_NS);
      rst_axi_n = 1'b1;
      load(line_a | 32'h8);
      settle(10);
      if (sb.fills_issued != fills + 1) begin
        fail($sformatf("%0d fill reads after an AXI reset between the beats of one fill", sb.fills_issued - fills));
      end
    end
    axi_normal();
  endtask

  // sustained hits, then mixed traffic for power

  task automatic test_workload();
    logic [31:0] address;
    int throughput;
    start_up();
    enable_cache();
    build_hot(64);
    warm(hot_lines);

    recent.delete();
    window_count = 0;
    window_open = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      address = pick_address(100, 0, 25);
      if (random.chance(60)) begin
        load(address, FAST_YES);
      end else begin
        store(address, 4'(random.range(1, 15)), random.next());
      end
    end
    wait_accepted();
    window_open = 1'b0;
    throughput = int'(100 * longint'(window_count) / (window_last - window_first + 1));
    $display("all-hit window: %0d requests accepted in %0d cycles", window_count, window_last - window_first + 1);
    $display("FIGURE hit_throughput_pct %0d", throughput);
    settle(20);

    build_conflict(200, 4, 5);
    traffic(1500, 55, 50, 25, 10, 20);
    settle(20);
    disable_and_check("after the workload");
    $display("FIGURE load_latency_max_cycles %0d", max_fast_latency);
  endtask

  // misses, dirty victims, conflicts, way lock and forwarding

  task automatic test_misses();
    logic [31:0] address;
    logic [31:0] data;
    start_up();
    enable_cache();
    build_hot(32);
    build_conflict(200, 6, 5);
    warm(hot_lines);
    axi_profile(60, 70, 20, 40);
    traffic(1200, 50, 30, 45, 10, 25);
    settle(20);

    // store-buffer and pipeline forwarding on resident lines
    for (int i = 0; i < 24; i++) begin
      address = hot_lines[random.below(hot_lines.size())] | 32'(4 * random.below(4));
      store(address, random.chance(50) ? 4'hf : 4'(random.range(1, 14)), random.next());
      gap(random.below(3));
      load(address, FAST_YES);
    end
    settle(20);

    // miss-buffer forwarding: every byte of the word is held by the miss buffer
    for (int i = 0; i < 8; i++) begin
      address = address_of('h0300 + i, 230 + i, random.below(4));
      data = random.next();
      store(address, 4'hf, data);
      gap(random.below(4));
      load(address, FAST_YES);
      if (random.chance(50)) begin
        store(address, 4'(random.range(1, 14)), random.next());
        load(address, FAST_YES);
      end
      load(address ^ 32'h4);
      settle(10);
    end

    // partial bytes in the miss buffer, the rest from the fill
    for (int i = 0; i < 4; i++) begin
      address = address_of('h0310 + i, 240 + i, random.below(4));
      store(address, 4'b0101, random.next());
      load(address);
      settle(10);
    end

    // six to eight loads waiting for one fill, their slots ready together
    for (int trial = 0; trial < 3; trial++) begin
      address = address_of('h0320 + trial, 244 + trial);
      sb.hold_reads = 1'b1;
      for (int i = 0; i < 8 - trial; i++) begin
        load(address | 32'(4 * random.below(4)));
      end
      wait_accepted();
      cycles(20);
      sb.hold_reads = 1'b0;
      settle(10);
    end

    // way lock with conflict traffic
    write_register(REG_LOCK, random.chance(50) ? 32'h1 : 32'h2);
    traffic(300, 50, 20, 70, 10, 20);
    write_register(REG_LOCK, 32'h0);
    traffic(300, 50, 20, 70, 10, 20);
    settle(20);
    disable_and_check("after the miss traffic");
  endtask

  // drain bypass, port sharing, replacement and same-row hazards

  task automatic test_hazards();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] victim;
    logic [31:0] other;
    logic [31:0] newcomer;
    start_up();
    enable_cache();
    build_hot(16);
    warm(hot_lines);

    // interleaved byte stores to two words at full drain rate
    for (int trial = 0; trial < 6; trial++) begin
      x = hot_lines[random.below(hot_lines.size())] | 32'(4 * random.below(4));
      case (trial % 3)
        0: y = x ^ 32'h4;
        1: y = x ^ 32'h0001_1000;
        default: y = x ^ 32'h10;
      endcase
      for (int i = 0; i < 16; i++) begin
        store((i % 2 == 0) ? x : y, trial < 3 ? 4'(1 << ((i / 2) % 4)) : 4'(random.range(1, 14)), random.next());
      end
      load(x, FAST_YES);
      load(y, FAST_YES);
      store(x, 4'b0001, random.next());
      store(y, 4'b0010, random.next());
      store(x, 4'b0100, random.next());
      load(x, FAST_YES);
      store(y, 4'b1000, random.next());
      load(y, FAST_YES);
      load(x, FAST_YES);
      settle(10);
      load(x, FAST_YES);
      load(y, FAST_YES);
      settle(4);
    end

    // store buffer filled while fills hold port 0, loads in every cycle after
    for (int set = 40; set < 48; set++) begin
      store(address_of('h0060, set), 4'hf, random.next());
      store(address_of('h0061, set, 1), 4'hf, random.next());
    end
    settle(20);
    for (int trial = 0; trial < 4; trial++) begin
      axi_profile(80, 80, 30, 30);
      for (int m = 0; m < 4; m++) begin
        load(address_of('h0062 + trial, 40 + m + 4 * (trial % 2)));
      end
      for (int i = 0; i < 12; i++) begin
        store(hot_lines[random.below(hot_lines.size())] | 32'(4 * random.below(4)), 4'(random.range(1, 15)), random.next());
      end
      for (int i = 0; i < 40; i++) begin
        if (trial >= 2 && i % 2 == 1) begin
          store(hot_lines[random.below(hot_lines.size())] | 32'(4 * random.below(4)), 4'(random.range(1, 15)), random.next());
        end else begin
          load(hot_lines[random.below(hot_lines.size())] | 32'(4 * random.below(4)), FAST_YES);
        end
      end
      settle(10);
    end
    axi_normal();

    // loads and stores to the victim line in every cycle of its replacement
    for (int trial = 0; trial < 4; trial++) begin
      victim = address_of('h0070, 60 + trial);
      other = address_of('h0071, 60 + trial);
      newcomer = address_of('h0072, 60 + trial);
      load(victim);
      if (trial % 2 == 0) begin
        store(victim | 32'h8, 4'hf, random.next());
      end
      settle(10);
      load(other);
      settle(10);
      load(newcomer);
      for (int i = 0; i < 120; i++) begin
        case ((i + trial) % 3)
          0: load(victim | 32'(4 * random.below(4)));
          1: store(victim | 32'(4 * random.below(4)), 4'(random.range(1, 15)), random.next());
          default: begin
            if (trial == 3) begin
              load(other | 32'(4 * random.below(4)));
            end else begin
              load(victim | 32'(4 * random.below(4)));
            end
          end
        endcase
      end
      settle(10);
      for (int word = 0; word < 4; word++) begin
        load(victim | 32'(4 * word));
        load(newcomer | 32'(4 * word));
      end
      settle(10);
    end

    // a load of the word being drained, at each cycle offset
    x = hot_lines[0] | 32'h4;
    for (int offset = 0; offset < 12; offset++) begin
      store(x, 4'(random.range(1, 15)), random.next());
      if (offset % 3 == 2) begin
        store(x, 4'(random.range(1, 15)), random.next());
      end
      gap(offset);
      load(x, FAST_YES);
      settle(12);
    end

    // a load of a set with a tag write (dirty bit) at each cycle offset
    for (int offset = 0; offset < 12; offset++) begin
      load(address_of('h0080, 80 + offset));
      load(address_of('h0081, 80 + offset));
    end
    settle(40);
    for (int offset = 0; offset < 12; offset++) begin
      x = address_of('h0080, 80 + offset, random.below(4));
      y = address_of('h0081, 80 + offset, random.below(4));
      store(x, 4'(random.range(1, 15)), random.next());
      gap(offset);
      load(y, FAST_YES);
      load(x, FAST_YES);
      load(y ^ 32'h4, FAST_YES);
      settle(12);
    end

    // a fill writing the tag of a set whose other line is loaded in every cycle
    for (int trial = 0; trial < 6; trial++) begin
      x = address_of('h0090, 100 + trial);
      y = address_of('h0091, 100 + trial);
      load(x);
      settle(50);
      axi_profile(100, 100, 1 + 4 * trial, 0);
      load(y);
      gap(trial);
      for (int i = 0; i < 60; i++) begin
        load(x | 32'(4 * random.below(4)), FAST_YES);
      end
      settle(10);
      load(y | 32'hc, FAST_YES);
      load(x, FAST_YES);
      settle(4);
    end
    axi_normal();
    pipeline_cases();
    disable_and_check("after the hazard cases");
  endtask

  // write-back taken before a core reset and answered 8 us later
  task automatic write_back_through_reset(bit enable_after);
    logic [31:0] line;
    logic [31:0] word;
    int write_backs;
    int answered;
    longint accepted;
    case_name = enable_after ? "enable after a core reset with a write-back unanswered"
                             : "store after a core reset to the word of an unanswered write-back";
    line = 32'h0077_7210;
    word = line | 32'h4;
    axi_profile(100, 100, 2, 0);
    sb.read_first = 1'b1;
    if (!model.enable) begin
      enable_cache();
    end
    place(line, 0);
    store(word, 4'hf, 32'h1111_1111);
    settle(10);
    write_backs = sb.write_backs_issued;
    answered = answered_writes(line);
    sb.held_response_ids = 8'h03;
    write_register(REG_LOCK, 32'h2);
    load(address_of('h0778, set_of(line)));
    wait_accepted();
    while (sb.write_backs_issued == write_backs) begin
      @(posedge clk_core);
    end
    fork
      begin
        #(8000.0);
        sb.held_response_ids = '0;
      end
    join_none
    cycles(20);
    reset_core(RESET_MIN_NS);
    wait_ready();

    if (enable_after) begin
      accepted = accepted_count;
      write_register(REG_CTRL, 32'h1);
      load(line);
      load(word);
      while (accepted_count == accepted) begin
        @(posedge clk_core);
      end
      do begin
        @(negedge clk_core);
        if (core_req_ready && answered_writes(line) == answered) begin
          fail("core_req_ready rose after the enable before the write-back's response");
        end
      end while (answered_writes(line) == answered);
      settle(10);
    end else begin
      store(word, 4'hf, 32'h2222_2222);
      load(word);
      settle(10);
      if (sb.memory.word(word) !== 32'h2222_2222) begin
        fail($sformatf("memory word %h holds %h once the held write-back is answered, not the younger store's 22222222", word,
                       sb.memory.word(word)));
      end
      load(word);
      settle(10);
    end
    case_name = "";
    axi_normal();
  endtask

  // ordering where requests meet, with reads answered ahead of writes

  task automatic test_ordering();
    logic [31:0] x;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int depth;
    start_up();
    axi_read_first();

    // uncached store then load of the same word
    for (int i = 0; i < 4; i++) begin
      x = address_of('h0400, 10 + i, i);
      store(x, 4'(random.range(1, 15)), random.next());
      load(x);
    end
    settle(10);

    // uncached store, enable, cached load
    x = address_of('h0401, 20, 1);
    store(x, 4'hf, 32'h5);
    write_register(REG_CTRL, 32'h1);
    load(x);
    settle(10);

    // dirty line, disable, uncached load
    x = address_of('h0402, 21, 2);
    store(x, 4'hf, 32'h7);
    settle(10);
    write_register(REG_CTRL, 32'h0);
    load(x);
    settle(10);
    sb.check_memory(1'b0, "after a disable with reads answered first");

    axi_normal();
    enable_cache();

    // a load that misses and waits, then a store to its word
    for (int offset = 0; offset < 6; offset++) begin
      x = address_of('h0410 + offset, 30 + offset, offset % 4);
      sb.memory.write(x, 64'h0, x[2] ? 8'hf0 : 8'h0f);
      model.set_word(x, 32'h0);
      load(x, FAST_NO);
      gap(offset);
      store(x, 4'hf, 32'h1);
      settle(10);
      load(x);
      settle(4);
    end

    // every miss-buffer entry busy: queued stores and loads keep their order
    depth = model.miss_depth;
    for (int trial = 0; trial < 2; trial++) begin
      sb.hold_reads = 1'b1;
      for (int m = 0; m < depth; m++) begin
        load(address_of('h0420 + 16 * trial + m, 40 + m));
      end
      x = address_of('h0430 + trial, 50 + trial, 1);
      first = random.next();
      second = random.next();
      if (trial == 0) begin
        store(x, 4'hf, first);
        store(x, 4'hf, second);
        load(x);
      end else begin
        load(x);
        store(x, 4'hf, second);
      end
      cycles(80);
      sb.hold_reads = 1'b0;
      settle(10);
      load(x);
      settle(4);
    end

    // a store to word 0 while its line's fill writes the rows
    for (int offset = 0; offset < 24; offset++) begin
      x = address_of('h0460 + offset, 60 + offset);
      load(x | 32'hc);
      wait_accepted();
      wait_fill(x);
      cycles(offset);
      store(x, 4'(random.range(1, 15)), random.next());
      settle(10);
      load(x);
      settle(4);
    end

    // a correctable error on a word with a newer store behind its load
    ecc_allowed = 1'b1;
    x = address_of('h0470, 90, 2);
    load(x);
    settle(10);
    for (int offset = -2; offset < 5; offset++) begin
      write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'(1 << ((offset + 2) % 7)), 0, 1'b0));
      settle(10);
      store(x, 4'hf, random.next());
      settle(10);
      model.inject_done(1'b0);
      corr_seen = 0;
      value = random.next();
      if (offset < 0) begin
        store(x, 4'(random.range(1, 14)), value);
        gap(-offset - 1);
        load(x, FAST_YES);
      end else begin
        load(x, FAST_YES);
        gap(offset);
        store(x, 4'(random.range(1, 14)), value);
      end
      settle(20);
      load(x, FAST_YES);
      settle(10);
      if (corr_seen < 1 || corr_seen > 2) begin
        fail($sformatf("corrected error with a store at offset %0d gave %0d sm_ecc_corr pulses", offset, corr_seen));
      end
      corr_seen = 0;
    end
    write_register(REG_ERR_STATUS, 32'h0);
    settle(4);
    ecc_allowed = 1'b0;
    message_cases();
    for (int trial = 0; trial < 2; trial++) begin
      write_back_through_reset(trial == 1);
    end
    disable_and_check("after the ordering cases");
  endtask

  // registers, enable and disable

  task automatic test_config();
    logic [31:0] x;
    logic [31:0] y;
    int index;
    int write_backs;
    int fills;
    start_up();
    for (int i = 0; i < 8; i++) begin
      read_register(i);
    end
    settle(4);

    for (int i = 0; i < 48; i++) begin
      index = random.below(8);
      if (index == REG_CTRL) begin
        write_register(index, random.next() & 32'hffff_fffe);
      end else begin
        write_register(index, random.next());
      end
      if (random.chance(70)) begin
        read_register(index);
      end
      if (random.chance(30)) begin
        read_register(random.below(8));
      end
      gap(random.below(2));
    end
    write_register(REG_INJECT, 32'h0);
    write_register(REG_LOCK, 32'h0);
    read_register(REG_INJECT);
    read_register(REG_LOCK);
    settle(4);

    // a write that leaves enable set changes nothing
    enable_cache();
    read_register(REG_CTRL);
    x = address_of('h0500, 5, 1);
    store(x, 4'hf, random.next());
    settle(20);
    write_backs = sb.write_backs_issued;
    write_register(REG_CTRL, 32'h1);
    read_register(REG_CTRL);
    load(x, FAST_YES);
    settle(20);
    if (sb.write_backs_issued != write_backs) begin
      fail("a CTRL write that kept the cache enabled wrote lines back");
    end

    // a locked way keeps its line through conflicts
    disable_cache();
    enable_cache();
    x = address_of('h0510, 7, 2);
    place(x, 0);
    write_register(REG_LOCK, 32'h1);
    read_register(REG_LOCK);
    for (int i = 0; i < 6; i += 2) begin
      load(address_of('h0511 + i, 7));
      settle(10);
      store(address_of('h0512 + i, 7, 3), 4'hf, random.next());
      settle(10);
      load(x, FAST_YES);
      settle(4);
    end
    store(x, 4'b0110, random.next());
    load(x, FAST_YES);
    load(address_of('h0516, 7, 3), FAST_YES);
    settle(10);
    write_register(REG_LOCK, 32'h0);
    settle(4);

    // both ways locked: hits are served, misses go uncached
    x = address_of('h0520, 9, 1);
    y = address_of('h0521, 9, 2);
    place(x, 0);
    store(x, 4'hf, random.next());
    settle(10);
    fills = sb.fills_issued;
    write_backs = sb.write_backs_issued;
    write_register(REG_LOCK, 32'h3);
    read_register(REG_LOCK);
    load_uncached(y);
    load_uncached(y ^ 32'h4);
    load(x);
    store_uncached(y, 4'b0110, random.next());
    store_uncached(y ^ 32'h8, 4'b0000, random.next());
    load(x ^ 32'h4);
    load_uncached(y);
    store(x, 4'b1001, random.next());
    load_uncached(address_of('h0522, 10, 3));
    load(x);
    settle(10);
    if (sb.fills_issued != fills || sb.write_backs_issued != write_backs) begin
      fail("a miss with both ways locked made a fill or a write-back");
    end
    write_register(REG_LOCK, 32'h0);
    load(y);
    load(x, FAST_YES);
    settle(10);
    if (sb.fills_issued != fills + 1) begin
      fail("a miss after the lock was lifted made no fill");
    end

    // enable and disable with misses outstanding
    build_hot(8);
    build_conflict(200, 4, 4);
    for (int trial = 0; trial < 3; trial++) begin
      axi_profile(50, 60, 30, 30);
      traffic(60, 50, 10, 60, 5, 10);
      write_register(REG_CTRL, 32'h0);
      traffic(12, 50, 10, 60, 5, 10);
      write_register(REG_CTRL, 32'h1);
      read_register(REG_CTRL);
      traffic(40, 50, 10, 60, 5, 10);
    end
    settle(20);
    axi_normal();

    // armed tag injection taken by a disable sweep
    for (int trial = 0; trial < 2; trial++) begin
      case_name = trial == 0 ? "tag bit flip armed before a disable sweep" : "tag check-bit flip armed before a disable sweep";
      ecc_allowed = 1'b1;
      clear_status();
      if (trial == 0) begin
        write_register(REG_INJECT, inject_word(1'b0, 1'b1, 7'h00, 5, 1'b1));
      end else begin
        write_register(REG_INJECT, inject_word(1'b0, 1'b1, 7'h04, 0, 1'b0));
      end
      write_register(REG_CTRL, 32'h1);
      write_register(REG_CTRL, 32'h0);
      write_register(REG_CTRL, 32'h1);
      settle(10);
      model.inject_done(1'b1);
      read_register(REG_INJECT);
      settle(4);
      expect_ecc(0, 0, "sweep and enable with an armed tag write");
      x = address_of('h0530 + trial, 0, 1);
      load(x);
      settle(10);
      expect_ecc(1, 0, "load of set 0 after the sweep took the armed tag write");
      model.capture_ecc(1'b0, 1'b1, 0, trial == 1, trial == 1 ? 7'h04 : 7'h00, x, SET_ADDRESS);
      check_capture();
      clear_status();
      ecc_allowed = 1'b0;
    end
    case_name = "";
    disable_and_check("after the enable changes");
    for (int i = 0; i < 8; i++) begin
      read_register(i);
    end
    settle(4);
  endtask

  // injected ECC errors on loads, drains, evictions and fills

  task automatic test_errors();
    logic [31:0] x;
    int write_backs;
    int sweep_way[5] = '{0, 0, 1, 0, 1};
    logic [6:0] sweep_flip[5] = '{7'h10, 7'h30, 7'h02, 7'h02, 7'h06};
    bit sweep_uncorrectable;
    start_up();
    enable_cache();
    ecc_allowed = 1'b1;
    clear_status();

    // the disable sweep reads a dirty line's tag with one, then two check bits flipped, in either way
    for (int trial = 0; trial < 5; trial++) begin
      x = address_of('h05f0 + trial, 20 + trial);
      sweep_uncorrectable = $countones(sweep_flip[trial]) == 2;
      place(x, sweep_way[trial]);
      write_register(REG_INJECT, inject_word(1'b0, 1'b1, sweep_flip[trial], 0, 1'b0));
      settle(10);
      store(x | 32'h4, 4'hf, random.next());
      settle(10);
      model.inject_done(1'b1);
      expect_ecc(0, 0, "store with an armed tag flip before a disable");
      // an uncorrectable tag drops the line, and the store with it
      if (sweep_uncorrectable) begin
        for (int word = 0; word < 4; word++) begin
          model.revert(x | 32'(4 * word), sb.memory.word(x | 32'(4 * word)));
        end
      end
      write_backs = sb.write_backs_issued;
      disable_cache();
      if (sb.write_backs_issued != write_backs + 1 - int'(sweep_uncorrectable)) begin
        fail($sformatf("disable sweep over a way %0d tag with check bits %h flipped made %0d write-backs", sweep_way[trial],
                       sweep_flip[trial], sb.write_backs_issued - write_backs));
      end
      expect_ecc(1 - int'(sweep_uncorrectable), int'(sweep_uncorrectable), "disable sweep over a dirty line with a flipped tag");
      model.capture_ecc(sweep_uncorrectable, 1'b1, sweep_way[trial], 1'b1, sweep_flip[trial], x, LINE_ADDRESS);
      check_capture();
      clear_status();
      sb.check_memory(1'b0, "after a disable sweep over a flipped tag");
      enable_cache();
    end

    // a data bit flipped by a drain, corrected by a load
    x = address_of('h0600, 10, 1);
    place(x, 0);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h00, 5, 1'b1));
    read_register(REG_INJECT);
    settle(10);
    store(x, 4'(random.range(1, 15)), random.next());
    settle(10);
    model.inject_done(1'b0);
    read_register(REG_INJECT);
    settle(4);
    expect_ecc(0, 0, "drain with an armed data flip");
    load(x, FAST_YES);
    settle(10);
    expect_ecc(1, 0, "load of a word with a flipped data bit");
    model.capture_ecc(1'b0, 1'b0, 0, 1'b0, 7'h00, x);
    check_capture();
    load(x, FAST_YES);
    settle(10);
    expect_ecc(0, 0, "second load after the rewrite");
    clear_status();

    // the tag rewrite after a load of a flipped tag holds the drain while ten stores fill the store
    // buffer. a trial takes eleven entries, so the eight trials start the buffer at every entry
    for (int line = 0; line < 3; line++) begin
      place(address_of('h0610 + line, 24 + line), line % 2);
    end
    for (int trial = 0; trial < 8; trial++) begin
      x = address_of('h0620 + trial, 28 + trial);
      place(x, trial % 2);
      write_register(REG_INJECT, inject_word(1'b0, 1'b1, 7'(1 << random.below(7)), 0, 1'b0));
      store(x | 32'h4, 4'hf, random.next());
      settle(10);
      model.inject_done(1'b1);
      expect_ecc(0, 0, "store with an armed tag flip");
      load(x | 32'h4, FAST_NO);
      for (int word = 0; word < 10; word++) begin
        store(address_of('h0610 + word / 4, 24 + word / 4, word % 4), 4'hf, random.next());
      end
      settle(10);
      expect_ecc(1, 0, "a flipped tag with ten stores behind its load");
      load(x | 32'h4, FAST_YES);
      for (int word = 0; word < 10; word++) begin
        load(address_of('h0610 + word / 4, 24 + word / 4, word % 4), FAST_YES);
      end
      settle(10);
      expect_ecc(0, 0, "loads after the tag rewrite and ten stores");
    end
    clear_status();

    // a check bit flipped, in way 1
    x = address_of('h0601, 11, 2);
    place(x, 1);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h08, 0, 1'b0));
    settle(10);
    store(x, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b0);
    load(x, FAST_YES);
    settle(10);
    expect_ecc(1, 0, "load of a word with a flipped check bit");
    model.capture_ecc(1'b0, 1'b0, 1, 1'b1, 7'h08, x);
    check_capture();
    clear_status();

    // a drain that reads a correctable word
    x = address_of('h0602, 12, 0);
    place(x, 0);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h02, 0, 1'b0));
    settle(10);
    store(x, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b0);
    store(x, 4'b1001, random.next());
    settle(10);
    expect_ecc(1, 0, "drain over a word with a flipped check bit");
    model.capture_ecc(1'b0, 1'b0, 0, 1'b1, 7'h02, x);
    check_capture();
    load(x, FAST_YES);
    settle(10);
    expect_ecc(0, 0, "load after the drain corrected the word");
    clear_status();

    // an eviction that reads a correctable word
    x = address_of('h0603, 13, 3);
    place(x, 0);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h20, 0, 1'b0));
    settle(10);
    store(x, 4'hf, random.next());
    store(x ^ 32'h8, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b0);
    write_register(REG_LOCK, 32'h2);
    load(address_of('h0604, 13));
    settle(20);
    write_register(REG_LOCK, 32'h0);
    expect_ecc(1, 0, "eviction of a dirty line with a flipped check bit");
    model.capture_ecc(1'b0, 1'b0, 0, 1'b1, 7'h20, x);
    check_capture();
    load(x);
    load(x ^ 32'h8);
    settle(10);
    expect_ecc(0, 0, "reload after the write-back");
    clear_status();

    // a fill with a flipped check bit in one of its words
    x = address_of('h0605, 14);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h40, 0, 1'b0));
    write_register(REG_LOCK, 32'h2);
    load(x);
    settle(10);
    model.inject_done(1'b0);
    write_register(REG_LOCK, 32'h0);
    for (int word = 0; word < 4; word++) begin
      load(x | 32'(4 * word));
      settle(6);
    end
    expect_ecc(1, 0, "loads of a line filled with one flipped check bit");
    model.capture_ecc(1'b0, 1'b0, 0, 1'b1, 7'h40, x, LINE_ADDRESS);
    check_capture();
    clear_status();

    // a tag flipped by the dirty-bit write, corrected by a load
    x = address_of('h0606, 15);
    place(x, 1);
    write_register(REG_INJECT, inject_word(1'b0, 1'b1, 7'h04, 0, 1'b0));
    read_register(REG_INJECT);
    settle(10);
    store(x | 32'h4, 4'(random.range(1, 15)), random.next());
    settle(10);
    model.inject_done(1'b1);
    read_register(REG_INJECT);
    settle(4);
    expect_ecc(0, 0, "store with an armed tag flip");
    load(x | 32'h4, FAST_NO);
    settle(10);
    expect_ecc(1, 0, "load of a line with a flipped tag check bit");
    model.capture_ecc(1'b0, 1'b1, 1, 1'b1, 7'h04, x, SET_ADDRESS);
    check_capture();
    load(x | 32'h4, FAST_YES);
    load(x, FAST_YES);
    settle(10);
    expect_ecc(0, 0, "loads after the tag rewrite");
    clear_status();

    // a flipped tag bit on a dirty line that is then evicted
    x = address_of('h0607, 16, 2);
    place(x, 0);
    write_register(REG_INJECT, inject_word(1'b0, 1'b1, 7'h00, 3, 1'b1));
    settle(10);
    store(x, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b1);
    write_register(REG_LOCK, 32'h2);
    load(address_of('h0608, 16));
    settle(20);
    write_register(REG_LOCK, 32'h0);
    expect_ecc(1, 0, "eviction of a dirty line with a flipped tag bit");
    model.capture_ecc(1'b0, 1'b1, 0, 1'b0, 7'h00, x, SET_ADDRESS);
    check_capture();
    load(x);
    settle(10);
    expect_ecc(0, 0, "reload of the written-back line");
    clear_status();

    // two check bits flipped by a drain: loads and a later drain see the error
    x = address_of('h0609, 17, 1);
    place(x, 1);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h03, 0, 1'b0));
    settle(10);
    store(x, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b0);
    model.poison(x);
    load(x, FAST_YES);
    settle(10);
    expect_ecc(0, 1, "load of a word with two flipped check bits");
    model.capture_ecc(1'b1, 1'b0, 1, 1'b1, 7'h03, x);
    check_capture();
    store(x, 4'b0010, random.next());
    settle(10);
    expect_ecc(0, 1, "drain over an uncorrectable word");
    model.capture_ecc(1'b1, 1'b0, 1, 1'b1, 7'h03, x);
    check_capture();
    load(x, FAST_YES);
    settle(10);
    expect_ecc(0, 1, "load after a drain over an uncorrectable word");
    model.capture_ecc(1'b1, 1'b0, 1, 1'b0, 7'h00, x);
    check_capture();
    clear_status();

    // a fill with two flipped check bits in one word
    x = address_of('h060a, 18);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h05, 0, 1'b0));
    write_register(REG_LOCK, 32'h2);
    load(x, FAST_NO, ERROR_ANY);
    settle(10);
    model.inject_done(1'b0);
    write_register(REG_LOCK, 32'h0);
    settle(4);
    corr_seen = 0;
    uncorr_seen = 0;
    error_answers = 0;
    for (int word = 0; word < 4; word++) begin
      load(x | 32'(4 * word), FAST_YES, ERROR_ANY);
      settle(6);
    end
    if (error_answers != 1) begin
      fail($sformatf("a fill with one uncorrectable word gave %0d error answers over its four words", error_answers));
    end
    expect_ecc(0, 1, "loads of a line filled with one uncorrectable word");
    model.capture_ecc(1'b1, 1'b0, 0, 1'b1, 7'h05, x, LINE_ADDRESS);
    check_capture();
    write_backs = sb.write_backs_issued;
    write_register(REG_LOCK, 32'h2);
    load(address_of('h060b, 18));
    settle(20);
    write_register(REG_LOCK, 32'h0);
    if (sb.write_backs_issued != write_backs) begin
      fail("eviction of a clean line wrote it back");
    end
    corr_seen = 0;
    uncorr_seen = 0;
    for (int word = 0; word < 4; word++) begin
      load(x | 32'(4 * word));
    end
    settle(10);
    expect_ecc(0, 0, "reload of a line dropped with an uncorrectable word");
    clear_status();

    // two tag bits flipped: the access reports an uncorrectable error
    x = address_of('h060c, 19);
    place(x, 0);
    write_register(REG_INJECT, inject_word(1'b0, 1'b1, 7'h11, 0, 1'b0));
    settle(10);
    store(x | 32'h8, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b1);
    sb.suspect(x);
    load(x | 32'h8, FAST_NO, ERROR_SET);
    settle(10);
    expect_ecc(0, 1, "load of a line with an uncorrectable tag");
    model.capture_ecc(1'b1, 1'b1, 0, 1'b1, 7'h11, x, SET_ADDRESS);
    check_capture();

    // load over an uncorrectable word behind a whole-word store
    x = address_of('h0630, 40, 1);
    place(x, 0);
    write_register(REG_INJECT, inject_word(1'b1, 1'b0, 7'h03, 0, 1'b0));
    settle(10);
    store(x, 4'hf, random.next());
    settle(10);
    model.inject_done(1'b0);
    model.poison(x);
    corr_seen = 0;
    uncorr_seen = 0;
    for (int spacing = 0; spacing < 8; spacing++) begin
      case_name = $sformatf("load %0d cycles behind a whole-word store over an uncorrectable word", spacing);
      store(x, 4'hf, 32'h1234_5678);
      gap(spacing);
      load(x);
      settle(10);
      if (uncorr_seen == 0) begin
        fail("sm_ecc_uncorr did not pulse");
      end
      uncorr_seen = 0;
    end
    case_name = "";
    corr_seen = 0;
    clear_status();

    // a core reset drops the damaged lines
    ecc_allowed = 1'b0;
    reset_core(RESET_MIN_NS);
    wait_ready();
    for (int i = 0; i < 8; i++) begin
      read_register(i);
    end
    settle(4);
    enable_cache();
    build_hot(8);
    build_conflict(200, 2, 4);
    traffic(300, 50, 40, 40, 10, 20);
    settle(20);
    disable_and_check("after the ECC cases");
  endtask

  // AXI error responses on fills, write-backs and uncached accesses

  task automatic test_axi_errors();
    logic [31:0] x;
    logic [31:0] victim;
    start_up();
    enable_cache();
    clear_status();
    sb.read_latency_min = 6;

    // a fill answered with an error: waiting loads see it, merged stores are dropped
    for (int trial = 0; trial < 3; trial++) begin
      x = address_of('h0700 + trial, 30 + trial);
      sb.read_errors[x] = 1;
      load(x, FAST_NO, ERROR_SET);
      store(x | 32'h4, 4'b0011, random.next(), 1'b1);
      load(x | 32'h4, FAST_NO, ERROR_SET);
      if (trial == 2) begin
        load(x | 32'hc, FAST_NO, ERROR_SET);
      end
      settle(10);
      model.capture_axi_error();
      read_register(REG_ERR_STATUS);
      load(x | 32'h4);
      load(x);
      settle(10);
      clear_status();
    end

    // a write-back answered with an error loses the line
    victim = address_of('h0710, 34);
    place(victim, 0);
    store(victim, 4'hf, random.next());
    store(victim | 32'hc, 4'hf, random.next());
    settle(10);
    sb.write_errors[victim] = 1;
    write_register(REG_LOCK, 32'h2);
    load(address_of('h0711, 34));
    settle(20);
    write_register(REG_LOCK, 32'h0);
    for (int word = 0; word < 4; word++) begin
      model.revert(victim | 32'(4 * word), sb.memory.word(victim | 32'(4 * word)));
    end
    model.capture_axi_error();
    read_register(REG_ERR_STATUS);
    load(victim);
    load(victim | 32'hc);
    settle(10);
    clear_status();

    // uncached load and store answered with errors
    disable_cache();
    for (int trial = 0; trial < 2; trial++) begin
      x = address_of('h0720 + trial, 36, trial);
      sb.read_errors[line_of(x)] = 1;
      load(x, FAST_NO, ERROR_SET);
      settle(4);
      model.capture_axi_error();
      read_register(REG_ERR_STATUS);
      load(x);
      settle(4);
      clear_status();
      x = address_of('h0722 + trial, 37, 2 + trial);
      sb.write_errors[line_of(x)] = 1;
      store(x, 4'hf, random.next(), 1'b1);
      settle(4);
      model.capture_axi_error();
      read_register(REG_ERR_STATUS);
      load(x);
      settle(4);
      clear_status();
    end

    enable_cache();
    build_hot(8);
    build_conflict(200, 2, 4);
    traffic(300, 50, 40, 40, 10, 20);
    settle(20);
    disable_and_check("after the AXI error cases");
  endtask

  // resets

  // an access is presented during the reset, so it is there in the first cycle after it
  task automatic core_reset_with_access(real length_ns);
    $display("%0t core reset for %.1f ns", $time, length_ns);
    rst_core_n = 1'b0;
    #1;
    if (random.chance(50)) begin
      load(address_of('h0900, random.below(256), random.below(4)));
    end else begin
      store(address_of('h0900, random.below(256), random.below(4)), random_enables(), random.next());
    end
    #(length_ns - 1.0);
    rst_core_n = 1'b1;
  endtask

  task automatic axi_reset_with_access(real length_ns, bit cached);
    $display("%0t AXI reset for %.1f ns", $time, length_ns);
    rst_axi_n = 1'b0;
    #(length_ns);
    rst_axi_n = 1'b1;
    if (cached) begin
      requests.push_front(make_request(OP_LOAD, address_of('h0910 + random.below(16), random.range(96, 191), random.below(4)),
                                       4'h0, 32'h0, FAST_AUTO, ERROR_MODEL, 1'b0));
    end
  endtask

  task automatic sub_cycle_delay();
    #(real'(random.below(1000)) * period_ns / 1000.0);
  endtask

  task automatic recover_after_core_reset();
    wait_ready();
    settle(10);
    enable_cache();
  endtask

  // write-back cut by a core reset, wready held low past the release
  task automatic burst_cut_past_release();
    logic [31:0] victim;
    logic [31:0] other;
    logic [31:0] kept[4];
    int waited;
    case_name = "write burst cut by a core reset, wready raised after the release";
    axi_profile(100, 100, 2, 0);
    victim = 32'h0010_7600;
    other = address_of('h0109, set_of(victim), 1);
    place(victim, 0);
    store(victim, 4'hf, random.next());
    store(victim | 32'hc, 4'hf, random.next());
    settle(10);
    for (int word = 2; word < 4; word++) begin
      kept[word] = sb.memory.word(victim | 32'(4 * word));
    end
    sb.wready_percent = 0;
    write_register(REG_LOCK, 32'h2);
    load(address_of('h0108, set_of(victim)));
    wait_accepted();
    while (!axi_wvalid) begin
      @(posedge clk_axi);
    end
    repeat (2) @(posedge clk_axi);
    if (!axi_wvalid) begin
      fail("the write-back's first beat is not waiting before the reset");
    end
    reset_core(RESET_MIN_NS);
    cycles(20);
    sb.wready_percent = 100;

    // beats sampled at the falling edge
    do begin
      @(negedge clk_axi);
    end while (!(axi_wvalid && axi_wready));
    if (axi_wstrb !== 8'hff || axi_wlast !== 1'b0) begin
      fail($sformatf("first beat has strobes %h and last %b, not ff and 0", axi_wstrb, axi_wlast));
    end
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
      if (waited > 4) begin
        fail("no second beat within 4 AXI cycles of the first");
      end
    end while (!(axi_wvalid && axi_wready));
    if (axi_wstrb !== 8'h00 || axi_wlast !== 1'b1) begin
      fail($sformatf("second beat has strobes %h and last %b, not 00 and 1", axi_wstrb, axi_wlast));
    end

    wait_ready();
    store(other, 4'b1010, random.next());
    load(other);
    waited = 0;
    while (requests.size() != 0 || presented_valid || outstanding != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        fail("the uncached store and load after the cut burst were not completed in 400 cycles");
      end
    end
    settle(10);
    for (int word = 2; word < 4; word++) begin
      if (sb.memory.word(victim | 32'(4 * word)) !== kept[word]) begin
        fail($sformatf("memory word %h holds %h, not %h as before the cut burst", victim | 32'(4 * word),
                       sb.memory.word(victim | 32'(4 * word)), kept[word]));
      end
    end
    case_name = "";
    enable_cache();
  endtask

  task automatic test_reset_core();
    logic [31:0] victim;
    int empty_beats;
    start_up(1'b1);
    enable_cache();
    build_hot(16);
    build_conflict(200, 4, 4);
    warm(hot_lines);
    for (int trial = 0; trial < 4; trial++) begin
      axi_profile(random.range(40, 100), random.range(40, 100), random.range(2, 20), 30);
      traffic(400, 50, 40, 40, 10, 20);
      cycles(random.range(60, 300));
      sub_cycle_delay();
      core_reset_with_access(trial == 0 ? RESET_MIN_NS : RESET_MIN_NS + real'(random.below(60)));
      wait_ready();
      settle(10);
      load(hot_lines[random.below(hot_lines.size())]);
      store(hot_lines[random.below(hot_lines.size())], random_enables(), random.next());
      load(hot_lines[random.below(hot_lines.size())]);
      settle(10);
      enable_cache();
      warm(hot_lines);
    end

    // a core reset while a write-back waits for wready: its last beat goes out with no strobes
    for (int trial = 0; trial < 2; trial++) begin
      axi_profile(100, 100, 2, 0);
      victim = address_of('h0930 + trial, 20 + trial);
      place(victim, 0);
      store(victim, 4'hf, random.next());
      store(victim | 32'hc, 4'hf, random.next());
      settle(10);
      empty_beats = sb.empty_beats;
      sb.wready_percent = 0;
      write_register(REG_LOCK, 32'h2);
      load(address_of('h0938 + trial, 20 + trial));
      wait_accepted();
      while (!axi_wvalid) begin
        @(posedge clk_axi);
      end
      repeat (2 + trial) @(posedge clk_axi);
      sub_cycle_delay();
      reset_core(RESET_MIN_NS);
      sb.wready_percent = 100;
      wait_ready();
      settle(10);
      if (sb.empty_beats != empty_beats + 1) begin
        fail($sformatf("a write-back cut by a core reset sent %0d beats with no strobes, not 1", sb.empty_beats - empty_beats));
      end
      enable_cache();
    end
    burst_cut_past_release();
    axi_normal();
    traffic(200, 50, 40, 40, 10, 20);
    settle(20);
    disable_and_check("after the core resets");
  endtask

  // an AXI reset while both write-backs, both fills and an uncached access wait for their answers,
  // so that all five are sent again back to back
  task automatic axi_reset_all_waiting(int trial);
    logic [31:0] victim;
    int set;
    int fills;
    int write_backs;
    axi_profile(100, 100, 2, 0);
    set = 210 + 4 * trial;
    for (int i = 0; i < 2; i++) begin
      victim = address_of('h0940 + trial, set + i);
      place(victim, 0);
      store(victim, 4'hf, random.next());
      store(victim | 32'hc, 4'hf, random.next());
    end
    settle(10);

    write_register(REG_LOCK, 32'h2);
    sb.hold_writes = 1'b1;
    write_backs = sb.write_backs_issued;
    for (int i = 0; i < 2; i++) begin
      load(address_of('h0948 + trial, set + i));
    end
    wait_accepted();
    while (sb.write_backs_issued != write_backs + 2) begin
      @(posedge clk_core);
    end

    sb.hold_reads = 1'b1;
    fills = sb.fills_issued;
    for (int i = 0; i < 2; i++) begin
      load(address_of('h0950 + trial, set + 2 + i));
    end
    wait_accepted();
    while (sb.fills_issued != fills + 2) begin
      @(posedge clk_core);
    end
    write_register(REG_LOCK, 32'h3);
    if (trial % 2 == 0) begin
      store_uncached(address_of('h0958 + trial, set + 2, 1), 4'hf, random.next());
    end else begin
      load_uncached(address_of('h0958 + trial, set + 2, 1));
    end
    write_register(REG_LOCK, 32'h0);
    wait_accepted();
    while (!sb.uncached_open) begin
      @(posedge clk_core);
    end

    cycles(2 + trial);
    sub_cycle_delay();
    rst_axi_n = 1'b0;
    sb.hold_reads = 1'b0;
    sb.hold_writes = 1'b0;
    #(RESET_MIN_NS);
    rst_axi_n = 1'b1;
    settle(10);
    if (sb.write_backs_issued != write_backs + 4 || sb.fills_issued != fills + 4) begin
      fail($sformatf("after an AXI reset with every buffer waiting: %0d write-backs and %0d fills sent again, not 2 and 2",
                     sb.write_backs_issued - write_backs - 2, sb.fills_issued - fills - 2));
    end
    for (int i = 0; i < 2; i++) begin
      load(address_of('h0940 + trial, set + i, random.below(4)));
      load(address_of('h0948 + trial, set + i, random.below(4)));
    end
    settle(10);
  endtask

  // released in scan_mode, the AXI checker leaves reset with the main copy and not two cycles later.
  // sm_mismatch must then read 2'b10 through a core reset, until an AXI reset clears it
  task automatic axi_checker_out_of_step();
    settle(10);
    mismatch_allowed = 1'b1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    mismatch_required = 1'b1;
    #(RESET_MIN_NS / 2.0);
    scan_mode = 1'b1;
    #(RESET_MIN_NS);
    rst_axi_n = 1'b1;
    repeat (20) @(posedge clk_axi);
    scan_mode = 1'b0;
    #(RESET_MIN_NS / 2.0);
    rst_core_n = 1'b1;
    wait_ready();
    settle(4);
    enable_cache();
    traffic(100, 50, 40, 40, 10, 20);
    settle(10);

    sub_cycle_delay();
    reset_core(RESET_MIN_NS);
    wait_ready();
    settle(20);
    enable_cache();
    traffic(50, 50, 40, 40, 10, 20);
    settle(10);

    mismatch_required = 1'b0;
    sub_cycle_delay();
    reset_axi(RESET_MIN_NS);
    cycles(10);
    if (sm_mismatch !== 2'b01) begin
      fail($sformatf("sm_mismatch is %b after an AXI reset, which clears the AXI lockstep result", sm_mismatch));
    end
    mismatch_allowed = 1'b0;
    settle(10);
  endtask

  task automatic test_reset_axi();
    start_up();
    enable_cache();
    build_hot(16);
    build_conflict(200, 4, 4);
    warm(hot_lines);
    for (int trial = 0; trial < 6; trial++) begin
      axi_profile(random.range(40, 100), random.range(40, 100), random.range(2, 20), 30);
      traffic(300, 50, 40, 40, 5, 20);
      cycles(random.range(40, 200));
      @(posedge clk_axi);
      #(real'(random.below(20000)) / 1000.0);
      axi_reset_with_access(trial == 0 ? RESET_MIN_NS : RESET_MIN_NS + real'(random.below(80)), 1'b1);
      settle(10);
    end

    // uncached accesses cut by an AXI reset
    disable_cache();
    for (int trial = 0; trial < 6; trial++) begin
      if (trial % 2 == 0) begin
        store(address_of('h0920, 50 + trial, trial % 4), random_enables(), random.next());
      end
      load(address_of('h0920, 50 + trial, trial % 4));
      cycles(random.range(1, 12));
      sub_cycle_delay();
      axi_reset_with_access(RESET_MIN_NS, 1'b0);
      settle(10);
    end
    enable_cache();
    for (int trial = 0; trial < 4; trial++) begin
      axi_reset_all_waiting(trial);
    end
    axi_normal();
    axi_checker_out_of_step();
    traffic(200, 50, 40, 40, 10, 20);
    settle(20);
    disable_and_check("after the AXI resets");
  endtask

  task automatic test_reset_random();
    int kind;
    real length;
    start_up();
    build_hot(16);
    build_conflict(200, 4, 4);
    for (int trial = 0; trial < 6; trial++) begin
      if (random.chance(75) && !model.enable) begin
        enable_cache();
      end
      axi_profile(random.range(30, 100), random.range(30, 100), random.range(1, 30), random.range(0, 60));
      sb.read_first = random.chance(30);
      traffic(model.enable ? random.range(100, 400) : 30, 50, 40, 40, 10, 20);
      cycles(random.range(20, 400));
      sub_cycle_delay();
      kind = random.below(3);
      length = random.chance(50) ? RESET_MIN_NS : RESET_MIN_NS + real'(random.below(50));
      $display("reset trial %0d: %s for %.1f ns", trial, kind == 0 ? "core" : kind == 1 ? "axi" : "both", length);
      case (kind)
        0: core_reset_with_access(length);
        1: axi_reset_with_access(length, model.enable);
        default: begin
          fork
            core_reset_with_access(length);
            begin
              #(real'(random.below(30)));
              axi_reset_with_access(length, 1'b0);
            end
          join
        end
      endcase
      wait_ready();
      settle(10);
    end
    if (!model.enable) begin
      enable_cache();
    end
    axi_normal();
    traffic(200, 50, 40, 40, 10, 20);
    settle(20);
    disable_and_check("after the random resets");
  endtask

  function automatic int answered_writes(logic [31:0] address);
    return sb.writes_answered.exists(address) ? sb.writes_answered[address] : 0;
  endfunction

  // stale address offered through a core reset
  task automatic stale_address_through_reset();
    logic [31:0] old_address;
    logic [31:0] new_address;
    logic [31:0] old_word;
    logic [31:0] found;
    int answered;

    // read channel
    case_name = "stale read address offered through a core reset";
    axi_profile(100, 100, 2, 0);
    sb.read_latency_min = 2;
    store(32'h0012_3104, 4'hf, 32'haaaa_aaaa);
    store(32'h0045_6208, 4'hf, 32'hcccc_cccc);
    settle(10);
    sb.arready_percent = 0;
    load(32'h0012_3104);
    wait_accepted();
    cycles(20);
    if (!axi_arvalid) begin
      fail("the read address is not offered before the reset");
    end
    reset_core(RESET_MIN_NS);
    wait_ready();
    load(32'h0045_6208);
    wait_accepted();
    cycles(40);
    sb.arready_percent = 100;
    settle(10);

    // write channel. the old write is answered after 2 us and the next one 1 us later, so that a store
    // completed by the old response shows before its own arrives
    case_name = "stale write address offered through a core reset";
    old_address = 32'h0032_1114;
    new_address = 32'h0065_4218;
    old_word = sb.memory.word(old_address);
    sb.read_first = 1'b1;
    sb.awready_percent = 0;
    sb.held_response_ids = 8'h80;
    store(old_address, 4'hf, 32'h1111_1111);
    wait_accepted();
    cycles(20);
    if (!axi_awvalid) begin
      fail("the write address is not offered before the reset");
    end
    reset_core(RESET_MIN_NS);
    wait_ready();
    answered = answered_writes(new_address);
    store(new_address, 4'hf, 32'h2222_2222);
    wait_accepted();
    fork
      begin
        cycles(40);
        sb.awready_percent = 100;
        repeat (100) @(posedge clk_axi);
        sb.held_response_passes = 1;
        repeat (50) @(posedge clk_axi);
        sb.held_response_ids = '0;
        sb.held_response_passes = 0;
      end
      begin
        do begin
          @(negedge clk_core);
        end while (!core_req_ready);
        if (answered_writes(new_address) == answered) begin
          fail($sformatf("the store to %h was completed before its own write response", new_address));
        end
        if (sb.memory.word(new_address) !== 32'h2222_2222) begin
          fail($sformatf("memory word %h holds %h when the store completes", new_address, sb.memory.word(new_address)));
        end
      end
    join
    load(new_address);
    settle(10);

    // the old write may land with its data or with none
    found = sb.memory.word(old_address);
    if (found !== old_word && found !== 32'h1111_1111) begin
      fail($sformatf("memory word %h holds %h after the old write", old_address, found));
    end
    model.set_word(old_address, found);
    case_name = "";
    axi_normal();
  endtask

  // the reset assertion swept over the cycles of transfers between the clocks
  task automatic test_reset_sweep();
    logic [31:0] x;
    longint start;
    start_up();
    stale_address_through_reset();
    enable_cache();
    axi_profile(100, 100, 1, 0);

    // a fill on its way out and back
    for (int offset = 0; offset < 20; offset++) begin
      x = address_of('h0a00 + offset, 100 + offset, offset % 4);
      load(x);
      wait_accepted();
      start = last_accept_cycle;
      while (cycle < start + offset) begin
        @(posedge clk_core);
      end
      sub_cycle_delay();
      core_reset_with_access(RESET_MIN_NS);
      recover_after_core_reset();
      load(x);
      store(x, random_enables(), random.next());
      load(x);
      settle(4);
    end

    // a write-back on its way out
    for (int offset = 0; offset < 10; offset++) begin
      x = address_of('h0a20, 130 + offset);
      store(x, 4'hf, random.next());
      store(x | 32'hc, 4'hf, random.next());
      load(address_of('h0a21, 130 + offset));
      settle(10);
      load(address_of('h0a22, 130 + offset));
      wait_accepted();
      start = last_accept_cycle;
      while (cycle < start + 2 * offset) begin
        @(posedge clk_core);
      end
      sub_cycle_delay();
      core_reset_with_access(RESET_MIN_NS);
      recover_after_core_reset();
      load(x);
      load(x | 32'hc);
      settle(4);
    end

    // AXI reset over a fill, a write-back and an uncached access
    for (int offset = 0; offset < 12; offset++) begin
      x = address_of('h0a40 + offset, 150 + offset, offset % 4);
      if (offset % 2 == 1) begin
        store(address_of('h0a60, 150 + offset), 4'hf, random.next());
        load(address_of('h0a61, 150 + offset));
        settle(10);
      end
      load(x);
      wait_accepted();
      repeat (offset) @(posedge clk_axi);
      #(real'(random.below(20000)) / 1000.0);
      axi_reset_with_access(RESET_MIN_NS, 1'b1);
      settle(10);
      load(x);
      settle(4);
    end
    disable_cache();
    for (int offset = 0; offset < 8; offset++) begin
      x = address_of('h0a80, 170 + offset, offset % 4);
      store(x, random_enables(), random.next());
      load(x);
      wait_accepted();
      repeat (offset) @(posedge clk_axi);
      #(real'(random.below(20000)) / 1000.0);
      axi_reset_with_access(RESET_MIN_NS, 1'b0);
      settle(10);
    end

    // both resets together
    for (int offset = 0; offset < 6; offset++) begin
      if (!model.enable) begin
        enable_cache();
      end
      x = address_of('h0aa0 + offset, 180 + offset, offset % 4);
      store(x, 4'hf, random.next());
      load(address_of('h0ab0 + offset, 180 + offset));
      wait_accepted();
      cycles(offset * 2);
      sub_cycle_delay();
      fork
        core_reset_with_access(RESET_MIN_NS);
        axi_reset_with_access(RESET_MIN_NS, 1'b0);
      join
      recover_after_core_reset();
      load(x);
      settle(4);
    end
    disable_and_check("after the reset sweep");
  endtask

  // random traffic with random slave behaviour

  task automatic test_random();
    start_up();
    enable_cache();
    build_hot(24);
    build_conflict(200, 8, 4);
    warm(hot_lines);
    for (int phase = 0; phase < 6; phase++) begin
      axi_profile(random.range(30, 100), random.range(30, 100), random.range(1, 40), random.range(0, 80));
      sb.read_first = random.chance(40);
      case (random.below(4))
        0: write_register(REG_LOCK, 32'(random.range(1, 2)));
        1: write_register(REG_LOCK, 32'h0);
        default: ;
      endcase
      traffic(400, random.range(30, 80), 40, 40, random.range(0, 30), random.range(0, 40));
      read_register(random.below(8));
      if (random.chance(30)) begin
        write_register(REG_CTRL, 32'h0);
        traffic(20, 50, 40, 40, 0, 20);
        write_register(REG_CTRL, 32'h1);
      end
    end
    write_register(REG_LOCK, 32'h0);
    settle(20);
    axi_normal();
    disable_and_check("after random traffic");
  endtask

  // watchdog and dispatch

  initial begin
    #1;
    fork
      begin
        #(3.0e6);
        fail($sformatf("watchdog: test %s still running at %0t (%0d requests queued, %0d answers outstanding)", test_name, $time,
                       requests.size(), outstanding));
      end
    join_none
    axi_normal();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "hazards": test_hazards();
      "ordering": test_ordering();
      "config": test_config();
      "errors": test_errors();
      "axi_errors": test_axi_errors();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_random": test_reset_random();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d requests accepted, %0d answered, %0d fills, %0d write-backs, %0d loads answered in four cycles", accepted_count,
             answered_count, sb.fills_issued, sb.write_backs_issued, fast_answers);
    $display("BENCH PASS");
    $finish;
  end

endmodule
