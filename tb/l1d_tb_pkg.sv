package l1d_tb_pkg;

  import l1d_ref_model_pkg::*;

  // directed case running now, named in every failure
  string case_name = "";

  function automatic void fail(string message);
    if (case_name != "") begin
      $display("%0t BENCH FAIL %s: %s", $time, case_name, message);
    end else begin
      $display("%0t BENCH FAIL %s", $time, message);
    end
    $finish;
  endfunction

  // xorshift generator, so that a seed gives the same run on every simulator
  class l1d_tb_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int count);
      if (count <= 1) begin
        return 0;
      end
      return int'(next() % 32'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one AXI write burst, from its address or first data beat to its response
  typedef struct packed {
    logic [2:0] id;
    logic [31:0] address;
    logic [7:0] length;
    logic [2:0] size;
    logic [1:0][63:0] data;
    logic [1:0][7:0] strobe;
    logic [1:0] beats;
    logic last;
    logic have_address;
    logic error;
    logic reported;
    logic applied;
    longint started;
    longint ready_cycle;
  } write_burst_t;

  // the memory behind the AXI port
  class l1d_tb_memory;
    logic [63:0] committed[logic [28:0]];
    write_burst_t open_writes[$];

    function logic [63:0] read(logic [31:0] address);
      logic [28:0] key;
      key = address[31:3];
      if (committed.exists(key)) begin
        return committed[key];
      end
      return {initial_word({key, 3'b100}), initial_word({key, 3'b000})};
    endfunction

    function void write(logic [31:0] address, logic [63:0] data, logic [7:0] strobe);
      logic [63:0] merged;
      merged = read(address);
      for (int i = 0; i < 8; i++) begin
        if (strobe[i]) begin
          merged[8*i +: 8] = data[8*i +: 8];
        end
      end
      committed[address[31:3]] = merged;
    endfunction

    function void apply(write_burst_t burst);
      for (int beat = 0; beat < int'(burst.beats); beat++) begin
        write(burst.address + 32'(8 * beat), burst.data[beat], burst.strobe[beat]);
      end
    endfunction

    function logic [31:0] word(logic [31:0] address);
      logic [63:0] pair;
      pair = read(address);
      return address[2] ? pair[63:32] : pair[31:0];
    endfunction

    // the word with every received write beat applied, answered or not
    function logic [31:0] received_word(logic [31:0] address);
      logic [63:0] pair;
      logic [31:0] base;
      pair = read(address);
      foreach (open_writes[i]) begin
        if (open_writes[i].have_address && !open_writes[i].error && !open_writes[i].applied) begin
          for (int beat = 0; beat < int'(open_writes[i].beats); beat++) begin
            base = open_writes[i].address + 32'(8 * beat);
            if (base[31:3] == address[31:3]) begin
              for (int b = 0; b < 8; b++) begin
                if (open_writes[i].strobe[beat][b]) begin
                  pair[8*b +: 8] = open_writes[i].data[beat][8*b +: 8];
                end
              end
            end
          end
        end
      end
      return address[2] ? pair[63:32] : pair[31:0];
    endfunction

    function void written_keys(ref logic [29:0] keys[$]);
      foreach (committed[key]) begin
        keys.push_back({key, 1'b0});
        keys.push_back({key, 1'b1});
      end
      foreach (open_writes[i]) begin
        for (int beat = 0; beat < int'(open_writes[i].beats); beat++) begin
          keys.push_back(open_writes[i].address[31:2] + 30'(2 * beat));
          keys.push_back(open_writes[i].address[31:2] + 30'(2 * beat + 1));
        end
      end
    endfunction

    function void lose_open_writes();
      open_writes.delete();
    endfunction
  endclass

  // AXI cycles the AXI side may take to see a core reset through its synchronizer
  localparam int CORE_DOWN_CYCLES = 6;

  // cross-cutting state: the model, the memory, line states and the AXI expectations
  class l1d_tb_scoreboard;
    l1d_ref_model model;
    l1d_tb_memory memory;
    l1d_tb_random random;

    longint now_core = 0;
    longint now_axi = 0;
    bit show_axi = 0;

    // slave behaviour
    int arready_percent = 70;
    int awready_percent = 70;
    int wready_percent = 70;
    int rvalid_percent = 80;
    int bvalid_percent = 80;
    int read_latency_min = 1;
    int read_latency_max = 12;
    int write_latency_min = 1;
    int write_latency_max = 12;
    int interleave_percent = 30;
    bit read_first = 0;
    bit hold_reads = 0;
    bit hold_second_beat = 0;
    int read_beats_sent = 0;
    bit hold_writes = 0;
    logic [7:0] held_response_ids = '0;
    int held_response_passes = 0;
    int read_errors[logic [31:0]];
    int write_errors[logic [31:0]];

    // cached-side state of each line
    bit touched[logic [31:0]];
    bit stored[logic [31:0]];
    longint stored_at[logic [31:0]];
    logic [127:0] written_back[logic [31:0]];
    longint written_back_at[logic [31:0]];
    longint axi_reset_core = 0;
    longint filled_at[logic [31:0]];
    bit confirmed[logic [31:0]];
    logic [31:0] set_lines[int][$];
    bit set_suspect[int];
    bit fill_open[logic [31:0]];
    longint fill_started[logic [31:0]];
    longint fill_finished[logic [31:0]];
    int fills_issued = 0;
    int write_backs_issued = 0;
    int empty_beats = 0;

    // mode seen on AXI
    bit cached_traffic = 0;
    longint core_reset_axi = 0;

    // uncached accesses, in acceptance order
    uncached_access_t uncached_expected[$];
    uncached_access_t uncached_last;
    bit uncached_last_valid = 0;
    bit uncached_reissue = 0;
    bit uncached_empty_allowed = 0;
    bit uncached_open = 0;
    bit uncached_write_open = 0;

    int reads_pending = 0;
    bit lock_used = 0;
    bit fill_id_open[8] = '{default: 1'b0};
    int writes_answered[logic [31:0]];
    bit write_back_id_open[2] = '{default: 1'b0};

    function new(int seed);
      random = new(seed);
      model = new();
      memory = new();
      core_reset_axi = -1000;
    endfunction

    // lines

    function void note_access(logic [31:0] address, bit is_store, bit changes = 1'b0);
      logic [31:0] line;
      int set;
      line = line_of(address);
      set = set_of(address);
      touched[line] = 1'b1;
      if (is_store) begin
        stored[line] = 1'b1;
      end
      if (changes) begin
        stored_at[line] = now_core;
      end
      if (!set_lines.exists(set)) begin
        set_lines[set] = {};
      end
      foreach (set_lines[set][i]) begin
        if (set_lines[set][i] == line) begin
          return;
        end
      end
      set_lines[set].push_back(line);
    endfunction

    // a load that must be answered in four cycles, to a set that has held at most two lines since it was invalidated
    function bit resident(logic [31:0] address);
      logic [31:0] line;
      int set;
      line = line_of(address);
      set = set_of(address);
      if (!model.enable || lock_used || set_suspect.exists(set) || !set_lines.exists(set) || set_lines[set].size() > 2) begin
        return 1'b0;
      end
      return confirmed.exists(line);
    endfunction

    // a line may wait some time after its fill before it is written, so it counts as resident once a load accepted
    // after the fill was answered in four cycles
    function void note_fast_answer(logic [31:0] address, longint accepted);
      logic [31:0] line;
      line = line_of(address);
      if (filled_at.exists(line) && accepted > filled_at[line]) begin
        confirmed[line] = 1'b1;
      end
    endfunction

    function void invalidate_all();
      lock_used = model.way_lock != 2'b00;
      set_lines.delete();
      filled_at.delete();
      confirmed.delete();
      set_suspect.delete();
    endfunction

    function void suspect(logic [31:0] address);
      set_suspect[set_of(address)] = 1'b1;
    endfunction

    // the cache content is gone: the core sees what memory holds
    function void resync();
      logic [29:0] keys[$];
      model.clear_words();
      memory.written_keys(keys);
      foreach (keys[i]) begin
        model.set_word({keys[i], 2'b00}, memory.received_word({keys[i], 2'b00}));
      end
      stored.delete();
      written_back.delete();
    endfunction

    // memory must equal the core's view once every dirty line is written back
    function void check_memory(bit received, string when);
      logic [29:0] keys[$];
      logic [31:0] address;
      logic [31:0] found;
      model.written_keys(keys);
      memory.written_keys(keys);
      foreach (keys[i]) begin
        address = {keys[i], 2'b00};
        if (model.memory_checked(address)) begin
          found = received ? memory.received_word(address) : memory.word(address);
          if (found !== model.word(address)) begin
            fail($sformatf("%s: memory word %h holds %h, expected %h", when, address, found, model.word(address)));
          end
        end
      end
    endfunction

    // AXI requests

    // requests are judged from the cycle in which their valid rose
    function void on_read_request(logic [2:0] id, logic [31:0] address, longint started);
      logic [31:0] line;
      if (show_axi) begin
        $display("%0t axi read id %0d address %h", $time, id, address);
      end
      if (id == 3'(UNCACHED_ID)) begin
        on_uncached({1'b0, address, 8'h00, 64'h0}, started);
        return;
      end
      line = line_of(address);
      if (int'(id) >= model.miss_depth) begin
        fail($sformatf("fill of line %h uses id %0d, beyond the %0d miss-buffer entries", address, id, model.miss_depth));
      end
      if (!cached_traffic && started > core_reset_axi + CORE_DOWN_CYCLES) begin
        fail($sformatf("fill of line %h while the cache is disabled (requested in AXI cycle %0d, core reset in %0d)", address, started, core_reset_axi));
      end
      if (fill_id_open[id]) begin
        fail($sformatf("fill of line %h reuses id %0d, which has a fill open", address, id));
      end
      if (fill_open.exists(line)) begin
        fail($sformatf("second fill of line %h while one is open", address));
      end
      if (!touched.exists(line)) begin
        fail($sformatf("fill of line %h, which no request touched", address));
      end
      foreach (memory.open_writes[i]) begin
        if (memory.open_writes[i].have_address && line_of(memory.open_writes[i].address) == line) begin
          fail($sformatf("fill of line %h issued before the write of that line was answered", address));
        end
      end
      fill_id_open[id] = 1'b1;
      fill_open[line] = 1'b1;
      fill_started[line] = started;
      fills_issued++;
    endfunction

    function void on_read_done(logic [2:0] id, logic [31:0] address, bit error);
      logic [31:0] line;
      if (show_axi) begin
        $display("%0t axi read id %0d address %h done, error %0d", $time, id, address, error);
      end
      if (id == 3'(UNCACHED_ID)) begin
        uncached_open = 1'b0;
        return;
      end
      line = line_of(address);
      fill_id_open[id] = 1'b0;
      fill_open.delete(line);
      // a fill issued before a core reset lands nowhere
      if (fill_started.exists(line) && fill_started[line] < core_reset_axi + 8) begin
        return;
      end
      if (error) begin
        filled_at.delete(line);
        confirmed.delete(line);
      end else begin
        filled_at[line] = now_core;
        fill_finished[line] = now_axi;
      end
    endfunction

    // a burst starts with its address
    function void on_write_address(logic [2:0] id, logic [31:0] address, longint started);
      if (id != 3'(UNCACHED_ID) && !cached_traffic && started > core_reset_axi + CORE_DOWN_CYCLES) begin
        fail($sformatf("write-back of line %h started while the cache is disabled", address));
      end
    endfunction

    // a complete write burst, checked when its address and last beat are in
    function void on_write_burst(write_burst_t burst);
      logic [31:0] line;
      logic [31:0] address;
      logic [31:0] value;
      if (show_axi) begin
        $display("%0t axi write id %0d address %h data %h %h strobes %h %h", $time, burst.id, burst.address, burst.data[0],
                 burst.data[1], burst.strobe[0], burst.strobe[1]);
      end
      if (burst.id == 3'(UNCACHED_ID)) begin
        on_uncached({1'b1, burst.address, burst.strobe[0], burst.data[0]}, burst.started);
        return;
      end
      line = line_of(burst.address);
      if (int'(burst.id) >= WRITE_BACK_IDS) begin
        fail($sformatf("write-back of line %h uses id %0d", burst.address, burst.id));
      end
      if (write_back_id_open[burst.id[0]]) begin
        fail($sformatf("write-back of line %h reuses id %0d, which is still open", burst.address, burst.id));
      end
      if (!stored.exists(line) && now_axi > core_reset_axi + 100) begin
        fail($sformatf("write-back of line %h, which no store has written", burst.address));
      end
      for (int beat = 0; beat < 2; beat++) begin
        if (burst.strobe[beat] == 8'h00 && core_reset_axi > 0 && now_axi < core_reset_axi + 400) begin
          empty_beats++;
          continue;
        end
        if (burst.strobe[beat] != 8'hff) begin
          fail($sformatf("write-back of line %h has strobes %h in beat %0d", burst.address, burst.strobe[beat], beat));
        end
        for (int half = 0; half < 2; half++) begin
          address = line + 32'(8 * beat + 4 * half);
          value = burst.data[beat][32*half +: 32];
          if (!model.held(address, value)) begin
            fail($sformatf("write-back of word %h carries %h, a value the word never held (now %h)", address, value,
                           model.word(address)));
          end
        end
      end
      // a line that left the cache and took no store since goes out once
      if (written_back.exists(line) && written_back[line] == {burst.data[1], burst.data[0]} && axi_reset_core < written_back_at[line]
          && (!stored_at.exists(line) || stored_at[line] <= written_back_at[line])) begin
        fail($sformatf("line %h written back again with the same data and no store since", burst.address));
      end
      written_back[line] = {burst.data[1], burst.data[0]};
      written_back_at[line] = now_core;
      write_back_id_open[burst.id[0]] = 1'b1;
      write_backs_issued++;
    endfunction

    function void on_write_done(logic [2:0] id, logic [31:0] address, bit error);
      if (show_axi) begin
        $display("%0t axi write id %0d address %h answered, error %0d", $time, id, address, error);
      end
      if (!writes_answered.exists(address)) begin
        writes_answered[address] = 0;
      end
      writes_answered[address]++;
      if (id == 3'(UNCACHED_ID)) begin
        uncached_open = 1'b0;
        uncached_write_open = 1'b0;
        return;
      end
      write_back_id_open[id[0]] = 1'b0;
    endfunction

    protected function void on_uncached(uncached_access_t seen, longint started);
      uncached_access_t wanted;
      string kind;
      kind = seen.write ? "write" : "read";
      // offered before the core reset took effect: stale, even when taken after it
      if (started <= core_reset_axi + CORE_DOWN_CYCLES && (!seen.write || seen.strobe == 8'h00 || started < core_reset_axi)) begin
        return;
      end
      if (uncached_open) begin
        fail($sformatf("uncached %s of %h while another uncached access is open", kind, seen.address));
      end
      if (!seen.write && uncached_write_open) begin
        fail($sformatf("uncached read of %h issued before the earlier write was answered", seen.address));
      end
      // a store with no byte enabled may or may not appear on AXI
      if (seen.write && seen.strobe == 8'h00 && uncached_empty_allowed) begin
        uncached_empty_allowed = 1'b0;
        open_uncached(seen);
        return;
      end
      if (uncached_expected.size() == 0) begin
        if (uncached_reissue && uncached_last_valid && same_uncached(uncached_last, seen)) begin
          uncached_reissue = 1'b0;
          open_uncached(seen);
          return;
        end
        fail($sformatf("uncached %s of %h that no request asked for", kind, seen.address));
      end
      wanted = uncached_expected.pop_front();
      uncached_empty_allowed = 1'b0;
      if (!same_uncached(wanted, seen)) begin
        fail($sformatf("uncached %s of %h strobe %h data %h; expected %s of %h strobe %h data %h", kind, seen.address, seen.strobe,
                       seen.data, wanted.write ? "write" : "read", wanted.address, wanted.strobe, wanted.data));
      end
      uncached_last = wanted;
      uncached_last_valid = 1'b1;
      uncached_reissue = 1'b0;
      open_uncached(seen);
    endfunction

    protected function void open_uncached(uncached_access_t seen);
      uncached_open = 1'b1;
      if (seen.write) begin
        uncached_write_open = 1'b1;
      end
    endfunction

    protected function bit same_uncached(uncached_access_t wanted, uncached_access_t seen);
      logic [63:0] lanes;
      if (wanted.write != seen.write || wanted.address != seen.address) begin
        return 1'b0;
      end
      if (!wanted.write) begin
        return 1'b1;
      end
      for (int i = 0; i < 8; i++) begin
        lanes[8*i +: 8] = {8{wanted.strobe[i]}};
      end
      return wanted.strobe == seen.strobe && (wanted.data & lanes) == (seen.data & lanes);
    endfunction

    // resets as seen on AXI

    function void on_axi_reset();
      axi_reset_core = now_core;
      fill_id_open = '{default: 1'b0};
      write_back_id_open = '{default: 1'b0};
      // beats that had not crossed yet are dropped, and the fill is made again
      foreach (fill_finished[line]) begin
        if (fill_finished[line] + 16 > now_axi) begin
        filled_at.delete(line);
        end
      end
      fill_open.delete();
      if (uncached_open) begin
        uncached_reissue = 1'b1;
      end
      uncached_open = 1'b0;
      uncached_write_open = 1'b0;
    endfunction

    function void on_core_reset();
      core_reset_axi = now_axi;
      uncached_expected.delete();
      uncached_reissue = 1'b0;
      cached_traffic = 1'b0;
      model.reset();
      invalidate_all();
    endfunction

  endclass

endpackage
