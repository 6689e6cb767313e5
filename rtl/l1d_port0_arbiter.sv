module l1d_port0_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  // drain write, always granted
  input  logic             drain_write,
  input  logic             drain_way,
  input  logic [9:0]       drain_row,
  input  logic [31:0]      drain_data,
  input  logic [6:0]       drain_check,
  input  logic             drain_store,
  input  logic             drain_inject_ok,
  input  logic             drain_tag,
  input  logic [28:0]      drain_tag_word,

  // sequencer operation
  input  logic             job_valid,
  input  logic [3:0]       job_data_select,
  input  logic [1:0]       job_check_select,
  input  logic [1:0]       job_tag_select,
  input  logic             job_data_write,
  input  logic             job_tag_write,
  input  logic [9:0]       job_row,
  input  logic [31:0]      job_data,
  input  logic [6:0]       job_check,
  input  logic [28:0]      job_tag_word,
  output logic             job_grant,

  // drain read when port 1 is taken
  input  logic             drain_read,
  input  logic             drain_read_way,
  input  logic [9:0]       drain_read_row,

  // error injection
  input  logic             data_arm,
  input  logic             tag_arm,
  input  logic [6:0]       check_flip,
  input  logic [4:0]       bit_index,
  input  logic             bit_flip,
  output logic             data_injected,
  output logic             tag_injected,

  // register content, seen by the lookup and the drain
  output logic [9:0]       row,
  output logic             data_write,
  output logic             tag_write,
  output logic [1:0]       check_select,
  output logic [1:0]       tag_select,
  output logic [31:0]      wdata,
  output logic [6:0]       wcheck,
  output logic [28:0]      wtag,
  output logic             store_write,

  // macro pins
  output logic [3:0]       data_p0_sel,
  output logic [3:0]       data_p0_write,
  output logic [3:0][8:0]  data_p0_addr,
  output logic [3:0][31:0] data_p0_wdata,
  output logic [1:0]       check_p0_sel,
  output logic [1:0]       check_p0_write,
  output logic [1:0][9:0]  check_p0_addr,
  output logic [1:0][7:0]  check_p0_wdata,
  output logic [1:0]       tag_p0_sel,
  output logic [1:0]       tag_p0_write,
  output logic [1:0][7:0]  tag_p0_addr,
  output logic [1:0][31:0] tag_p0_wdata
);

  logic [3:0]  next_data_select;
  logic [1:0]  next_check_select;
  logic [1:0]  next_tag_select;
  logic        next_data_write;
  logic        next_tag_write;
  logic [9:0]  next_row;
  logic [31:0] next_data;
  logic [6:0]  next_check;
  logic [28:0] next_tag;
  logic        next_store;
  logic        inject_data;
  logic        inject_tag;
  logic [31:0] data_flip;
  logic [21:0] field_flip;
  logic [3:0]  data_select;
  logic [28:0] flipped_tag;
  logic [28:0] wtag_way1;

  assign job_grant = job_valid && !drain_write;

  // one operation per cycle: drain write, then the sequencer, then a drain read
  always_comb begin
    next_data_select  = '0;
    next_check_select = '0;
    next_tag_select   = '0;
    next_data_write   = 1'b0;
    next_tag_write    = 1'b0;
    next_row          = row;
    next_data         = wdata;
    next_check        = wcheck;
    next_tag          = wtag;
    next_store        = 1'b0;
    inject_data       = 1'b0;
    if (drain_write) begin
      next_data_select[{drain_way, drain_row[0]}] = 1'b1;
      next_check_select[drain_way]                = 1'b1;
      next_tag_select[drain_way]                  = drain_tag;
      next_data_write                             = 1'b1;
      next_tag_write                              = drain_tag;
      next_row                                    = drain_row;
      next_data                                   = drain_data;
      next_check                                  = drain_check;
      next_tag                                    = drain_tag_word;
      next_store                                  = drain_store;
      inject_data                                 = drain_inject_ok;
    end else if (job_valid) begin
      next_data_select  = job_data_select;
      next_check_select = job_check_select;
      next_tag_select   = job_tag_select;
      next_data_write   = job_data_write;
      next_tag_write    = job_tag_write;
      next_row          = job_row;
      next_tag          = job_tag_word;
      inject_data       = job_data_write;
      // the word is taken only for a row write. on other steps the miss-buffer word is
      // stale and unreset, and the checker copy can hold a different one after a core reset
      if (job_data_write) begin
        next_data  = job_data;
        next_check = job_check;
      end
    end else if (drain_read) begin
      next_data_select[{drain_read_way, drain_read_row[0]}] = 1'b1;
      next_check_select[drain_read_way]                     = 1'b1;
      next_row                                              = drain_read_row;
    end
  end

  // injection on the first data and tag write after arming
  assign data_injected = data_arm && next_data_write && inject_data;
  assign tag_injected  = tag_arm && next_tag_write;
  assign inject_tag    = tag_injected;

  // A sweep writes both ways at once, and only way 0 takes the injection, so
  // that one arm gives one error.
  assign flipped_tag = next_tag ^ {check_flip, field_flip};

  always_comb begin
    data_flip  = '0;
    field_flip = '0;
    if (bit_flip) begin
      data_flip[bit_index] = 1'b1;
      if (bit_index < 5'd22) begin
        field_flip[bit_index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_select  <= '0;
      check_select <= '0;
      tag_select   <= '0;
      data_write   <= 1'b0;
      tag_write    <= 1'b0;
      row          <= '0;
      wdata        <= '0;
      wcheck       <= '0;
      wtag         <= '0;
      wtag_way1    <= '0;
      store_write  <= 1'b0;
    end else begin
      data_select  <= next_data_select;
      check_select <= next_check_select;
      tag_select   <= next_tag_select;
      data_write   <= next_data_write;
      tag_write    <= next_tag_write;
      row          <= next_row;
      wdata        <= data_injected ? next_data ^ data_flip : next_data;
      wcheck       <= data_injected ? next_check ^ check_flip : next_check;
      wtag         <= inject_tag ? flipped_tag : next_tag;
      wtag_way1    <= inject_tag && next_tag_select != 2'b11 ? flipped_tag : next_tag;
      store_write  <= next_store;
    end
  end

  // pins, one row and one word register shared by all macros
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      data_p0_sel[m]   = data_select[m];
      data_p0_write[m] = data_write;
      data_p0_addr[m]  = row[9:1];
      data_p0_wdata[m] = wdata;
    end
    for (int w = 0; w < 2; w++) begin
      check_p0_sel[w]   = check_select[w];
      check_p0_write[w] = data_write;
      check_p0_addr[w]  = row;
      check_p0_wdata[w] = {1'b0, wcheck};
      tag_p0_sel[w]     = tag_select[w];
      tag_p0_write[w]   = tag_write;
      tag_p0_addr[w]    = row[9:2];
      tag_p0_wdata[w]   = {3'b000, w == 0 ? wtag : wtag_way1};
    end
  end

endmodule
