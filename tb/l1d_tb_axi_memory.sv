module l1d_tb_axi_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        awvalid,
  output logic        awready,
  input  logic [2:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,

  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,

  output logic        bvalid,
  input  logic        bready,
  output logic [2:0]  bid,
  output logic [1:0]  bresp,

  input  logic        arvalid,
  output logic        arready,
  input  logic [2:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,

  output logic        rvalid,
  input  logic        rready,
  output logic [2:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast
);

  import l1d_ref_model_pkg::*;
  import l1d_tb_pkg::*;

  typedef struct packed {
    logic [2:0] id;
    logic [31:0] address;
    logic [7:0] length;
    logic [1:0] sent;
    logic [1:0] error_beats;
    longint ready_cycle;
  } read_burst_t;

  l1d_tb_scoreboard sb;
  real drive_delay = 5.0;

  read_burst_t reads[$];
  int read_current = -1;
  write_burst_t burst;

  // values sampled at the falling edge, for the rising edge that follows
  logic reset_seen = 1'b1;
  logic aw_fire = 1'b0;
  logic w_fire = 1'b0;
  logic b_fire = 1'b0;
  logic ar_fire = 1'b0;
  logic r_fire = 1'b0;
  logic [2:0] aw_id_seen;
  logic [31:0] aw_address_seen;
  logic [7:0] aw_length_seen;
  logic [2:0] aw_size_seen;
  logic [1:0] aw_burst_seen;
  logic [63:0] w_data_seen;
  logic [7:0] w_strobe_seen;
  logic w_last_seen;
  logic [2:0] ar_id_seen;
  logic [31:0] ar_address_seen;
  logic [7:0] ar_length_seen;
  logic [2:0] ar_size_seen;
  logic [1:0] ar_burst_seen;

  // stalled requests must hold
  logic aw_waiting;
  logic w_waiting;
  logic ar_waiting;
  logic [47:0] aw_held;
  logic [72:0] w_held;
  logic [47:0] ar_held;
  longint aw_since;
  longint ar_since;

  realtime last_edge;
  realtime last_reset_edge;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    read_current = -1;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
  end

  // outputs of the design change only at clk_axi edges or with the reset
  always @(posedge clk) last_edge = $realtime;

  always @(negedge rst_n) last_reset_edge = $realtime;

  always @(awvalid or awid or awaddr or awlen or awsize or awburst or wvalid or wdata or wstrb or wlast or bready or arvalid or arid
           or araddr or arlen or arsize or arburst or rready) begin
    if (sb != null && sb.now_axi > 2 && rst_n && $realtime != last_edge && $realtime != last_reset_edge) begin
      fail("an AXI output changed between clk_axi edges");
    end
  end

  // reset drops every transaction
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    reads.delete();
    read_current = -1;
    sb.memory.lose_open_writes();
    sb.on_axi_reset();
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (awvalid || wvalid || arvalid || rready || bready) begin
        fail("AXI valid or ready high during an AXI reset");
      end
    end
    reset_seen = !rst_n;
    if (rst_n && aw_waiting && !(awvalid && {awid, awaddr, awlen, awsize, awburst} == aw_held)) begin
      fail("AXI write address changed or dropped before awready");
    end
    if (rst_n && w_waiting && !(wvalid && {wdata, wstrb, wlast} == w_held)) begin
      fail("AXI write data changed or dropped before wready");
    end
    if (rst_n && ar_waiting && !(arvalid && {arid, araddr, arlen, arsize, arburst} == ar_held)) begin
      fail("AXI read address changed or dropped before arready");
    end
    aw_fire = rst_n && awvalid && awready;
    w_fire = rst_n && wvalid && wready;
    ar_fire = rst_n && arvalid && arready;
    b_fire = rst_n && bvalid && bready;
    r_fire = rst_n && rvalid && rready;
    if (!aw_waiting) begin
      aw_since = sb.now_axi;
    end
    if (!ar_waiting) begin
      ar_since = sb.now_axi;
    end
    aw_waiting = rst_n && awvalid && !awready;
    w_waiting = rst_n && wvalid && !wready;
    ar_waiting = rst_n && arvalid && !arready;
    aw_held = {awid, awaddr, awlen, awsize, awburst};
    w_held = {wdata, wstrb, wlast};
    ar_held = {arid, araddr, arlen, arsize, arburst};
    aw_id_seen = awid;
    aw_address_seen = awaddr;
    aw_length_seen = awlen;
    aw_size_seen = awsize;
    aw_burst_seen = awburst;
    w_data_seen = wdata;
    w_strobe_seen = wstrb;
    w_last_seen = wlast;
    ar_id_seen = arid;
    ar_address_seen = araddr;
    ar_length_seen = arlen;
    ar_size_seen = arsize;
    ar_burst_seen = arburst;
  end

  function automatic void check_shape(string channel, logic [2:0] id, logic [31:0] address, logic [7:0] length, logic [2:0] size,
                                      logic [1:0] burst_type);
    if (burst_type != 2'b01) begin
      fail($sformatf("%s id %0d address %h has burst type %0d, not INCR", channel, id, address, burst_type));
    end
    if (id == 3'(UNCACHED_ID)) begin
      if (length != 8'd0 || size != 3'd2 || address[1:0] != 2'b00) begin
        fail($sformatf("%s uncached address %h length %0d size %0d is not one aligned 4-byte beat", channel, address, length, size));
      end
    end else if (length != 8'd1 || size != 3'd3 || address[3:0] != 4'h0) begin
      fail($sformatf("%s id %0d address %h length %0d size %0d is not two 8-byte beats of a line", channel, id, address, length, size));
    end
  endfunction

  function automatic longint delay(int low, int high);
    return sb.now_axi + longint'(sb.random.range(low, high));
  endfunction

  // handshakes at the rising edge

  function automatic void take_read_address();
    read_burst_t read;
    logic [31:0] line;
    check_shape("read", ar_id_seen, ar_address_seen, ar_length_seen, ar_size_seen, ar_burst_seen);
    sb.on_read_request(ar_id_seen, ar_address_seen, ar_since);
    read.id = ar_id_seen;
    read.address = ar_address_seen;
    read.length = ar_length_seen;
    read.sent = 2'd0;
    read.error_beats = 2'b00;
    line = line_of(ar_address_seen);
    if (sb.read_errors.exists(line) && sb.read_errors[line] > 0) begin
      sb.read_errors[line]--;
      read.error_beats = (ar_length_seen == 8'd0) ? 2'b01 : 2'(sb.random.range(1, 3));
    end
    read.ready_cycle = delay(sb.read_latency_min, sb.read_latency_max);
    reads.push_back(read);
  endfunction

  function automatic void take_read_beat();
    read_burst_t read;
    read = reads[read_current];
    sb.read_beats_sent++;
    if (read.sent == 2'(read.length)) begin
      reads.delete(read_current);
      read_current = -1;
      sb.on_read_done(read.id, read.address, read.error_beats != 2'b00);
    end else begin
      read.sent++;
      reads[read_current] = read;
    end
  endfunction

  function automatic void take_write_address();
    check_shape("write", aw_id_seen, aw_address_seen, aw_length_seen, aw_size_seen, aw_burst_seen);
    sb.on_write_address(aw_id_seen, aw_address_seen, aw_since);
    foreach (sb.memory.open_writes[i]) begin
      if (!sb.memory.open_writes[i].have_address) begin
        burst = sb.memory.open_writes[i];
        fill_address(burst);
        sb.memory.open_writes[i] = burst;
        return;
      end
    end
    burst = '0;
    fill_address(burst);
    sb.memory.open_writes.push_back(burst);
  endfunction

  function automatic void fill_address(ref write_burst_t target);
    target.have_address = 1'b1;
    target.started = aw_since;
    target.id = aw_id_seen;
    target.address = aw_address_seen;
    target.length = aw_length_seen;
    target.size = aw_size_seen;
  endfunction

  function automatic void take_write_beat();
    foreach (sb.memory.open_writes[i]) begin
      if (!sb.memory.open_writes[i].last) begin
        burst = sb.memory.open_writes[i];
        add_beat(burst);
        sb.memory.open_writes[i] = burst;
        return;
      end
    end
    burst = '0;
    add_beat(burst);
    sb.memory.open_writes.push_back(burst);
  endfunction

  function automatic void add_beat(ref write_burst_t target);
    if (target.beats == 2'd2) begin
      fail("more than two AXI write beats in one burst");
    end
    target.data[target.beats] = w_data_seen;
    target.strobe[target.beats] = w_strobe_seen;
    target.beats++;
    target.last = w_last_seen;
  endfunction

  // a burst with its address and last beat goes to the scoreboard and waits for its response
  function automatic void report_writes();
    logic [31:0] line;
    foreach (sb.memory.open_writes[i]) begin
      burst = sb.memory.open_writes[i];
      if (burst.have_address && (burst.last || 32'(burst.beats) > 32'(burst.length)) && !burst.reported) begin
        if (32'(burst.beats) != 32'(burst.length) + 1 || !burst.last) begin
          fail($sformatf("write of %h has %0d beats, last %0d, for length %0d", burst.address, burst.beats, burst.last, burst.length));
        end
        sb.on_write_burst(burst);
        burst.reported = 1'b1;
        line = line_of(burst.address);
        if (sb.write_errors.exists(line) && sb.write_errors[line] > 0) begin
          sb.write_errors[line]--;
          burst.error = 1'b1;
        end
        burst.ready_cycle = delay(sb.write_latency_min, sb.write_latency_max);
        if (!sb.read_first && !burst.error) begin
          sb.memory.apply(burst);
          burst.applied = 1'b1;
        end
        sb.memory.open_writes[i] = burst;
      end
    end
  endfunction

  function automatic void take_response();
    foreach (sb.memory.open_writes[i]) begin
      burst = sb.memory.open_writes[i];
      if (burst.reported && burst.id == bid) begin
        if (!burst.applied && !burst.error) begin
          sb.memory.apply(burst);
        end
        sb.memory.open_writes.delete(i);
        sb.on_write_done(burst.id, burst.address, burst.error);
        return;
      end
    end
  endfunction

  // next outputs

  function automatic void drive_read();
    int candidates[$];
    bit seen_id[8];
    read_burst_t read;
    logic [31:0] beat_address;
    if (rvalid) begin
      return;
    end
    if (read_current < 0 || sb.random.chance(sb.interleave_percent)) begin
      foreach (reads[i]) begin
        if (!seen_id[reads[i].id]) begin
          seen_id[reads[i].id] = 1'b1;
          if (reads[i].ready_cycle <= sb.now_axi && !sb.hold_reads) begin
            candidates.push_back(i);
          end
        end
      end
      if (read_current >= 0) begin
        candidates.push_back(read_current);
      end
      if (candidates.size() == 0) begin
        return;
      end
      read_current = candidates[sb.random.below(candidates.size())];
    end
    if (!sb.random.chance(sb.rvalid_percent)) begin
      return;
    end
    read = reads[read_current];
    if (sb.hold_second_beat && read.sent != 2'd0) begin
      return;
    end
    beat_address = read.address + 32'(8 * int'(read.sent));
    rvalid = 1'b1;
    rid = read.id;
    rdata = sb.memory.read(beat_address);
    rresp = read.error_beats[read.sent] ? (sb.random.chance(50) ? 2'b10 : 2'b11) : 2'b00;
    rlast = read.sent == 2'(read.length);
    if (rresp != 2'b00) begin
      $display("%0t AXI read of %h id %0d beat %0d answered with response %0d", $time, beat_address, read.id, read.sent, rresp);
    end
  endfunction

  function automatic void drive_response();
    int candidates[$];
    bit seen_id[8];
    if (bvalid) begin
      return;
    end
    foreach (sb.memory.open_writes[i]) begin
      burst = sb.memory.open_writes[i];
      if (burst.have_address && !seen_id[burst.id]) begin
        seen_id[burst.id] = 1'b1;
        if (burst.reported && burst.ready_cycle <= sb.now_axi && !sb.hold_writes
            && (!sb.held_response_ids[burst.id] || sb.held_response_passes > 0)) begin
          candidates.push_back(i);
        end
      end
    end
    if (candidates.size() == 0 || !sb.random.chance(sb.bvalid_percent)) begin
      return;
    end
    burst = sb.memory.open_writes[candidates[sb.random.below(candidates.size())]];
    if (sb.held_response_ids[burst.id]) begin
      sb.held_response_passes--;
    end
    bvalid = 1'b1;
    bid = burst.id;
    bresp = burst.error ? (sb.random.chance(50) ? 2'b10 : 2'b11) : 2'b00;
    if (burst.error) begin
      $display("%0t AXI write of %h id %0d answered with response %0d", $time, burst.address, burst.id, bresp);
    end
  endfunction

  logic clear_read = 1'b0;
  logic clear_response = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      sb.now_axi++;
      if (rst_n && !reset_seen) begin
        if (r_fire) begin
          take_read_beat();
          clear_read = 1'b1;
        end
        if (b_fire) begin
          take_response();
          clear_response = 1'b1;
        end
        if (ar_fire) begin
          take_read_address();
        end
        if (aw_fire) begin
          take_write_address();
        end
        if (w_fire) begin
          take_write_beat();
        end
        report_writes();
      end
      sb.reads_pending = reads.size();
      #(drive_delay);

      // valids fall after the edge, never on it, so that every flop samples the same value
      if (clear_read) begin
        rvalid = 1'b0;
      end
      if (clear_response) begin
        bvalid = 1'b0;
      end
      clear_read = 1'b0;
      clear_response = 1'b0;

      if (rst_n) begin
        awready = sb.random.chance(sb.awready_percent);
        wready = sb.random.chance(sb.wready_percent);
        arready = sb.random.chance(sb.arready_percent);
        drive_read();
        drive_response();
      end
    end
  end

endmodule
