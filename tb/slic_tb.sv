// Top-level testbench, checked word by word against the vectors in tests/cases
`timescale 1ns/1ps

module slic_tb;

  localparam int TONE_DEPTH = 8192;
  localparam int CHAN_DEPTH = 4096;
  localparam int APB_DEPTH = 64;
  localparam int STATUS_DEPTH = 8;
  localparam int MAX_SEGMENTS = 6;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int WAIT_CYCLES = 20000;
  localparam int APB_WAIT_EDGES = 40;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] COMMIT_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [31:0] CHIP_ID = 32'h534C4943;
  localparam int INGRESS_DELAY = 3;
  localparam int READ_TO_OUTPUT = 12;
  localparam int POOL_WORDS = 6 * 256;
  localparam int LATENCY_LIMIT = 16;

  localparam int READY_ALWAYS = 0;
  localparam int READY_THIRD = 1;
  localparam int READY_DIPS = 2;
  localparam int READY_RANDOM = 3;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Inputs change a little after the clock edge, because a zero-delay simulator may let a flop on a
  // gated clock sample a value written at the same edge.
  realtime clk_skew;
  localparam realtime APB_SKEW = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_skew = period_ns / 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 10 ns with its own phase, asynchronous to clk
  initial begin
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // Ports
  logic [95:0] tone_in_data = '0;
  logic tone_in_valid = 1'b0;
  logic tone_in_ready;
  logic tone_in_first = 1'b0;
  logic tone_in_last = 1'b0;
  logic [1:0] tone_in_carrier = '0;
  logic [3:0] tone_in_symbol = '0;
  logic [63:0] chan_in_data = '0;
  logic chan_in_valid = 1'b0;
  logic chan_in_ready;
  logic chan_in_first = 1'b0;
  logic chan_in_last = 1'b0;
  logic [1:0] chan_in_carrier = '0;
  logic [3:0] chan_in_symbol = '0;
  logic [95:0] tone_out_data;
  logic tone_out_valid;
  logic tone_out_ready = 1'b0;
  logic tone_out_first;
  logic tone_out_last;
  logic [1:0] tone_out_carrier;
  logic [3:0] tone_out_symbol;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  slic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tone_in_data(tone_in_data),
    .tone_in_valid(tone_in_valid),
    .tone_in_ready(tone_in_ready),
    .tone_in_first(tone_in_first),
    .tone_in_last(tone_in_last),
    .tone_in_carrier(tone_in_carrier),
    .tone_in_symbol(tone_in_symbol),
    .chan_in_data(chan_in_data),
    .chan_in_valid(chan_in_valid),
    .chan_in_ready(chan_in_ready),
    .chan_in_first(chan_in_first),
    .chan_in_last(chan_in_last),
    .chan_in_carrier(chan_in_carrier),
    .chan_in_symbol(chan_in_symbol),
    .tone_out_data(tone_out_data),
    .tone_out_valid(tone_out_valid),
    .tone_out_ready(tone_out_ready),
    .tone_out_first(tone_out_first),
    .tone_out_last(tone_out_last),
    .tone_out_carrier(tone_out_carrier),
    .tone_out_symbol(tone_out_symbol),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors, all segments of the run back to back
  string test;
  int segments;
  logic [103:0] file_words [TONE_DEPTH + 1];
  logic [103:0] tone_mem [TONE_DEPTH];
  logic [71:0] chan_mem [CHAN_DEPTH];
  logic [103:0] out_mem [TONE_DEPTH];
  logic [43:0] apb_mem [APB_DEPTH];
  logic [31:0] status_mem [STATUS_DEPTH];
  int status_count;
  int tone_start [MAX_SEGMENTS + 1];
  int chan_start [MAX_SEGMENTS + 1];
  int out_start [MAX_SEGMENTS + 1];
  int apb_start [MAX_SEGMENTS + 1];
  int in_edge [TONE_DEPTH];
  int out_edge [TONE_DEPTH];

  // Bookkeeping
  int cycle = 0;
  int errors = 0;
  int errors_shown = 8;
  int window_edges = 0;
  int apb_window_edges = 0;
  bit out_check = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s (cycle %0d)", message, cycle);
    $display("BENCH FAIL test=%s", test);
    $finish;
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR: %s (cycle %0d)", message, cycle);
  endtask

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog expired");

  // Vector files
  function automatic string case_file(input string kind, input int segment);
    string suffix;
    suffix = segments > 1 ? $sformatf("_%0d", segment) : "";
    return $sformatf("tests/cases/%s/%s%s.hex", test, kind, suffix);
  endfunction

  task automatic read_file(input string path, output int count);
    foreach (file_words[i])
      file_words[i] = '1;
    $readmemh(path, file_words);
    if (file_words[0] === '1)
      fail($sformatf("cannot read %s", path));
    count = int'(file_words[0]);
  endtask

  task automatic load_vectors();
    int count;
    tone_start[0] = 0;
    chan_start[0] = 0;
    out_start[0] = 0;
    apb_start[0] = 0;
    for (int s = 0; s < segments; s++) begin
      read_file(case_file("tone_in", s), count);
      if (tone_start[s] + count > TONE_DEPTH)
        fail("tone input too long");
      for (int i = 0; i < count; i++)
        tone_mem[tone_start[s] + i] = file_words[i + 1];
      tone_start[s + 1] = tone_start[s] + count;

      read_file(case_file("chan_in", s), count);
      if (chan_start[s] + count > CHAN_DEPTH)
        fail("channel input too long");
      for (int i = 0; i < count; i++)
        chan_mem[chan_start[s] + i] = file_words[i + 1][71:0];
      chan_start[s + 1] = chan_start[s] + count;

      read_file(case_file("tone_out", s), count);
      if (out_start[s] + count > TONE_DEPTH)
        fail("expected output too long");
      for (int i = 0; i < count; i++)
        out_mem[out_start[s] + i] = file_words[i + 1];
      out_start[s + 1] = out_start[s] + count;

      read_file(case_file("apb", s), count);
      if (apb_start[s] + count > APB_DEPTH)
        fail("register list too long");
      for (int i = 0; i < count; i++)
        apb_mem[apb_start[s] + i] = file_words[i + 1][43:0];
      apb_start[s + 1] = apb_start[s] + count;
    end

    read_file($sformatf("tests/cases/%s/status.hex", test), status_count);
    if (status_count < 1 || status_count > STATUS_DEPTH - 1)
      fail("bad status list");
    for (int i = 0; i < status_count; i++)
      status_mem[i] = file_words[i + 1][31:0];
  endtask

  // Positions in the vectors
  function automatic int tone_symbol_start(input int segment, input int ordinal);
    int seen = 0;
    for (int i = tone_start[segment]; i < tone_start[segment + 1]; i++)
      if (tone_mem[i][96]) begin
        if (seen == ordinal)
          return i;
        seen++;
      end
    return tone_start[segment + 1];
  endfunction

  function automatic int tone_symbol_end(input int segment, input int ordinal);
    for (int i = tone_symbol_start(segment, ordinal); i < tone_start[segment + 1]; i++)
      if (tone_mem[i][97])
        return i;
    return tone_start[segment + 1] - 1;
  endfunction

  function automatic int tone_symbols(input int segment);
    int count = 0;
    for (int i = tone_start[segment]; i < tone_start[segment + 1]; i++)
      count += int'(tone_mem[i][96]);
    return count;
  endfunction

  // first symbol that can fall inside a control region (symbol index below four)
  function automatic int control_symbol_start(input int segment);
    for (int i = tone_start[segment]; i < tone_start[segment + 1]; i++)
      if (tone_mem[i][96] && tone_mem[i][103:100] < 4)
        return i;
    return tone_start[segment + 1];
  endfunction

  function automatic int chan_symbol_end(input int segment, input int ordinal);
    int seen = 0;
    for (int i = chan_start[segment]; i < chan_start[segment + 1]; i++)
      if (chan_mem[i][64]) begin
        if (seen == ordinal + 1)
          return i;
        seen++;
      end
    return chan_start[segment + 1];
  endfunction

  function automatic int out_symbol_start(input int segment, input int ordinal);
    int seen = 0;
    for (int i = out_start[segment]; i < out_start[segment + 1]; i++)
      if (out_mem[i][96]) begin
        if (seen == ordinal)
          return i;
        seen++;
      end
    return out_start[segment + 1];
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // Tone input driver
  int tone_pos = 0;
  int tone_limit = 0;
  int tone_jump_to = 0;
  int tone_jump_count = 0;
  int tone_jumps_seen = 0;
  int tone_lasts = 0;
  int tone_gap_percent = 0;
  int tone_pause_at = -1;
  int tone_pause_cycles = 0;
  int tone_idle = 0;
  bit tone_hold = 1'b0;
  logic [31:0] tone_random = 32'h1234_5678;

  always @(posedge clk) begin : tone_driver
    int next;
    int idle;
    bit accepted;
    bit offer;
    accepted = tone_in_valid === 1'b1 && tone_in_ready === 1'b1;
    next = tone_pos;
    idle = tone_idle > 0 ? tone_idle - 1 : 0;
    if (accepted) begin
      in_edge[tone_pos] <= cycle;
      tone_lasts <= tone_lasts + int'(tone_in_last);
      next = tone_pos + 1;
      if (next == tone_pause_at)
        idle = tone_pause_cycles;
    end
    if (tone_jump_count != tone_jumps_seen) begin
      next = tone_jump_to;
      tone_jumps_seen <= tone_jump_count;
    end
    tone_random <= xorshift(tone_random);
    offer = !tone_hold && next < tone_limit && idle == 0;
    if (offer && !(tone_in_valid && !accepted && next == tone_pos))
      offer = tone_gap_percent == 0 || tone_random % 100 >= tone_gap_percent;
    tone_pos <= next;
    tone_idle <= idle;
    tone_in_valid <= #(clk_skew) offer;
    if (offer)
      {tone_in_symbol, tone_in_carrier, tone_in_last, tone_in_first, tone_in_data} <= #(clk_skew) tone_mem[next];
  end

  // Channel input driver
  int chan_pos = 0;
  int chan_limit = 0;
  int chan_jump_to = 0;
  int chan_jump_count = 0;
  int chan_jumps_seen = 0;
  int chan_gap_percent = 0;
  int chan_spacing = 0;
  int chan_wait = 0;
  bit chan_hold = 1'b0;
  logic [31:0] chan_random = 32'h9E37_79B9;

  always @(posedge clk) begin : chan_driver
    int next;
    int wait_left;
    bit accepted;
    bit offer;
    accepted = chan_in_valid === 1'b1 && chan_in_ready === 1'b1;
    next = chan_pos;
    wait_left = chan_wait > 0 ? chan_wait - 1 : 0;
    if (accepted) begin
      next = chan_pos + 1;
      wait_left = chan_spacing > 0 ? chan_spacing - 1 : 0;
    end
    if (chan_jump_count != chan_jumps_seen) begin
      next = chan_jump_to;
      chan_jumps_seen <= chan_jump_count;
    end
    chan_random <= xorshift(chan_random);
    offer = !chan_hold && next < chan_limit && wait_left == 0;
    if (offer && !(chan_in_valid && !accepted && next == chan_pos))
      offer = chan_gap_percent == 0 || chan_random % 100 >= chan_gap_percent;
    chan_pos <= next;
    chan_wait <= wait_left;
    chan_in_valid <= #(clk_skew) offer;
    if (offer)
      {chan_in_symbol, chan_in_carrier, chan_in_last, chan_in_first, chan_in_data} <= #(clk_skew) chan_mem[next];
  end

  // Output ready patterns
  int ready_mode = READY_ALWAYS;
  int dip_run = 1;
  int dip_count = 0;
  int low_left = 0;
  logic [31:0] ready_random = 32'h0BAD_5EED;

  always @(posedge clk) begin : ready_driver
    ready_random <= xorshift(ready_random);
    case (ready_mode)
      READY_THIRD:
        tone_out_ready <= #(clk_skew) cycle % 3 == 2;

      // single-cycle dips after high runs of 1 to 12 cycles, so a dip meets every phase
      READY_DIPS:
        if (dip_count >= dip_run) begin
          tone_out_ready <= #(clk_skew) 1'b0;
          dip_count <= 0;
          dip_run <= dip_run % 12 + 1;
        end else begin
          tone_out_ready <= #(clk_skew) 1'b1;
          dip_count <= dip_count + 1;
        end

      READY_RANDOM:
        if (low_left > 0) begin
          tone_out_ready <= #(clk_skew) 1'b0;
          low_left <= low_left - 1;
        end else if (ready_random[4:0] == 0) begin
          tone_out_ready <= #(clk_skew) 1'b0;
          low_left <= int'(ready_random[10:8]) + 1;
        end else begin
          tone_out_ready <= #(clk_skew) ready_random[15:13] > 2;
        end

      default:
        tone_out_ready <= #(clk_skew) 1'b1;
    endcase
  end

  // Output checker
  int out_pos = 0;
  int out_end = 0;
  int out_jump_to = 0;
  int out_jump_count = 0;
  int out_jumps_seen = 0;
  int mismatches = 0;

  function automatic string word_text(input logic [103:0] word);
    return $sformatf("first=%0b last=%0b carrier=%0d symbol=%0d data=%h", word[96], word[97],
                     word[99:98], word[103:100], word[95:0]);
  endfunction

  always @(posedge clk) begin : out_checker
    logic [103:0] got;
    got = {tone_out_symbol, tone_out_carrier, tone_out_last, tone_out_first, tone_out_data};
    if (out_jump_count != out_jumps_seen) begin
      out_pos <= out_jump_to;
      out_jumps_seen <= out_jump_count;
    end else if (out_check) begin
      if (tone_out_valid !== 1'b0 && tone_out_valid !== 1'b1)
        report("tone_out_valid is unknown");
      else if (tone_out_valid && tone_out_ready) begin
        if (out_pos >= out_end)
          report($sformatf("extra output word %s", word_text(got)));
        else if (got !== out_mem[out_pos]) begin
          mismatches++;
          report($sformatf("output word %0d: got %s, expected %s", out_pos, word_text(got),
                           word_text(out_mem[out_pos])));
        end
        out_edge[out_pos] <= cycle;
        out_pos <= out_pos + 1;
      end
    end
  end

  // Core reset window: from the third clk edge after rst_n falls to the first edge after it rises
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk) begin : core_reset_monitor
    bit in_reset;
    in_reset = (!rst_n && core_low_edges >= 2) || (rst_n && core_high_edges == 0 && core_low_edges >= 3);
    if (rst_n) begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 0)
        core_low_edges <= 0;
    end else begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end
    if (in_reset) begin
      window_edges <= window_edges + 1;
      if (tone_in_ready !== 1'b0)
        report("tone_in_ready is not low while the core is in reset");
      if (chan_in_ready !== 1'b0)
        report("chan_in_ready is not low while the core is in reset");
      if (tone_out_valid !== 1'b0)
        report("tone_out_valid is not low while the core is in reset");
    end else if (out_check && rst_n && core_high_edges >= 2) begin
      if (tone_in_ready !== 1'b0 && tone_in_ready !== 1'b1)
        report("tone_in_ready is unknown");
      if (chan_in_ready !== 1'b0 && chan_in_ready !== 1'b1)
        report("chan_in_ready is unknown");
    end
  end

  // APB reset window, and zero wait states outside it
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  always @(posedge pclk) begin : apb_reset_monitor
    bit in_reset;
    in_reset = (!presetn && apb_low_edges >= 2) || (presetn && apb_high_edges == 0 && apb_low_edges >= 3);
    if (presetn) begin
      apb_high_edges <= apb_high_edges + 1;
      if (apb_high_edges == 0)
        apb_low_edges <= 0;
    end else begin
      apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end
    if (apb_sel && apb_enable) begin
      if (in_reset)
        apb_window_edges <= apb_window_edges + 1;
      if (in_reset && apb_ready !== 1'b0)
        report("apb_ready is not low while the APB logic is in reset");
      if (presetn && apb_high_edges >= 2 && apb_ready !== 1'b1)
        report($sformatf("apb_ready is %b in an access phase", apb_ready));
    end
  end

  // APB master
  realtime apb_done_time = -1.0;

  // Starts at once, so call it just after a pclk edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int edges = 0;
    apb_sel <= #(APB_SKEW) 1'b1;
    apb_enable <= #(APB_SKEW) 1'b0;
    apb_write <= #(APB_SKEW) write;
    apb_addr <= #(APB_SKEW) addr;
    apb_wdata <= #(APB_SKEW) wdata;
    @(posedge pclk);
    apb_enable <= #(APB_SKEW) 1'b1;
    do begin
      @(posedge pclk);
      edges++;
    end while (apb_ready !== 1'b1 && edges < APB_WAIT_EDGES);
    if (apb_ready !== 1'b1)
      fail($sformatf("APB access to %h never completed", addr));
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_sel <= #(APB_SKEW) 1'b0;
    apb_enable <= #(APB_SKEW) 1'b0;
    apb_done_time = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    if ($realtime != apb_done_time)
      @(posedge pclk);
    apb_access(write, addr, wdata, rdata, slverr);
  endtask

  task automatic apb_write_check(input logic [11:0] addr, input logic [31:0] data, input bit error);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b1, addr, data, rdata, slverr);
    if (slverr !== error)
      report($sformatf("write %h to %h: apb_slverr %b, expected %b", data, addr, slverr, error));
  endtask

  task automatic apb_read_check(input logic [11:0] addr, input logic [31:0] expected, input bit error);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
    if (slverr !== error)
      report($sformatf("read of %h: apb_slverr %b, expected %b", addr, slverr, error));
    else if (!error && rdata !== expected)
      report($sformatf("read of %h: %h, expected %h", addr, rdata, expected));
  endtask

  task automatic apb_read_no_error(input logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
    if (slverr !== 1'b0)
      report($sformatf("read of %h: apb_slverr %b", addr, slverr));
  endtask

  task automatic read_pending(output logic pending);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b0, COMMIT_ADDR, '0, rdata, slverr);
    if (slverr !== 1'b0 || rdata[31:1] !== '0)
      report($sformatf("COMMIT reads %h with apb_slverr %b", rdata, slverr));
    pending = rdata[0];
  endtask

  task automatic wait_commit_done(input int reads);
    logic pending = 1'b1;
    for (int i = 0; i < reads && pending !== 1'b0; i++)
      read_pending(pending);
    if (pending !== 1'b0)
      fail($sformatf("PENDING still set after %0d reads", reads));
  endtask

  // An idle core acknowledges a commit at once, but not before the first read after it.
  task automatic commit();
    logic pending;
    apb_write_check(COMMIT_ADDR, 32'h1, 1'b0);
    read_pending(pending);
    if (pending !== 1'b1)
      report("PENDING is not set in the read after a commit");
    wait_commit_done(4);
  endtask

  task automatic apply_register_list(input int from, input int limit);
    for (int i = from; i < limit; i++)
      if (apb_mem[i][43:32] == COMMIT_ADDR && apb_mem[i][0])
        commit();
      else
        apb_write_check(apb_mem[i][43:32], apb_mem[i][31:0], 1'b0);
  endtask

  task automatic apply_registers(input int segment);
    apply_register_list(apb_start[segment], apb_start[segment + 1]);
  endtask

  function automatic int last_commit(input int segment);
    int found = apb_start[segment + 1];
    for (int i = apb_start[segment]; i < apb_start[segment + 1]; i++)
      if (apb_mem[i][43:32] == COMMIT_ADDR && apb_mem[i][0])
        found = i;
    return found;
  endfunction

  // Reads back the last value written to each register of the segment's list.
  task automatic check_registers(input int segment);
    for (int i = apb_start[segment]; i < apb_start[segment + 1]; i++) begin
      bit overwritten = 1'b0;
      for (int j = i + 1; j < apb_start[segment + 1]; j++)
        overwritten |= apb_mem[j][43:32] == apb_mem[i][43:32];
      if (apb_mem[i][43:32] != COMMIT_ADDR && !overwritten)
        apb_read_check(apb_mem[i][43:32], apb_mem[i][31:0], 1'b0);
    end
  endtask

  task automatic check_status(input int index);
    repeat (10) @(posedge pclk);
    apb_read_check(STATUS_ADDR, status_mem[index], 1'b0);
  endtask

  // Stream control, from this process with nonblocking updates
  task automatic wait_tone_sent(input int index);
    int budget = WAIT_CYCLES;
    while (tone_pos < index) begin
      @(posedge clk);
      if (--budget == 0)
        fail($sformatf("tone word %0d was never accepted", index));
    end
  endtask

  task automatic wait_out(input int index);
    int budget = WAIT_CYCLES;
    while (out_pos < index) begin
      @(posedge clk);
      if (--budget == 0)
        fail($sformatf("output stopped at word %0d of %0d", out_pos, index));
    end
  endtask

  task automatic open_segment(input int segment);
    tone_limit <= tone_start[segment + 1];
    chan_limit <= chan_start[segment + 1];
    out_end <= out_start[segment + 1];
  endtask

  // The expected output resumes only once the core is out of reset.
  task automatic pulse_core_reset(input int segment, input realtime low_ns, input bit between_pclk_edges);
    realtime fall;
    @(posedge clk);
    tone_hold <= 1'b1;
    chan_hold <= 1'b1;
    if (between_pclk_edges) begin
      @(posedge pclk);
      #2.0;
    end else begin
      #(0.3 * period_ns);
    end
    rst_n = 1'b0;
    fall = $realtime;

    // offer the next segment from the second edge on, so the core meets it while in reset
    @(posedge clk);
    tone_hold <= 1'b0;
    chan_hold <= 1'b0;
    tone_jump_to <= tone_start[segment];
    tone_jump_count <= tone_jump_count + 1;
    tone_limit <= control_symbol_start(segment);
    chan_jump_to <= chan_start[segment];
    chan_jump_count <= chan_jump_count + 1;
    chan_limit <= chan_start[segment + 1];

    #(fall + low_ns - $realtime);
    rst_n = 1'b1;
    @(posedge clk);
    out_jump_to <= out_start[segment];
    out_jump_count <= out_jump_count + 1;
    out_end <= out_start[segment + 1];
    repeat (2) @(posedge clk);
  endtask

  task automatic pulse_apb_reset(input realtime low_ns, input bit hold_read);
    logic [31:0] rdata;
    logic slverr;
    @(posedge pclk);
    #2.0 presetn = 1'b0;
    fork
      #(low_ns) presetn = 1'b1;
      if (hold_read) begin
        repeat (2) @(posedge pclk);
        apb_access(1'b0, ID_ADDR, '0, rdata, slverr);
        if (slverr !== 1'b0 || rdata !== CHIP_ID)
          report($sformatf("read of ID held through the APB reset gave %h, apb_slverr %b", rdata, slverr));
      end
    join
    repeat (3) @(posedge pclk);
  endtask

  // The symbol's only word is taken two clk edges before the earliest edge at which apb_reset
  // can rise. Its count reaches the snapshot only after an acknowledge has passed the pclk
  // synchroniser, which is after the reset has begun, so the read held through the reset must
  // return the snapshot from before the symbol.
  task automatic apb_reset_over_close(input int index, input logic [31:0] snapshot);
    logic [31:0] rdata;
    logic slverr;
    @(posedge pclk);
    #2.0 presetn = 1'b0;
    fork
      #(80.0) presetn = 1'b1;
      begin
        repeat (2) @(posedge pclk);
        apb_access(1'b0, STATUS_ADDR, '0, rdata, slverr);
        if (slverr !== 1'b0 || rdata !== snapshot)
          report($sformatf("read of STATUS held through the APB reset gave %h, apb_slverr %b, expected %h",
                           rdata, slverr, snapshot));
      end
      begin
        @(posedge pclk);
        repeat (int'(10.0 / period_ns) - 3) @(posedge clk);
        tone_limit <= index + 1;
      end
    join
    repeat (3) @(posedge pclk);
  endtask

  // Controls symbols in a control region until the core holds the committed words again.
  task automatic release_after_reset(input int limit);
    repeat (8) @(posedge pclk);
    wait_commit_done(100);
    tone_limit <= limit;
  endtask

  // Throughput and latency from port events
  int measured_words;
  int measured_cycles;
  int worst_latency;
  int latency_symbols;

  task automatic measure(input int segment, input bit drained);
    int first_out;
    int last_out;
    int symbols;
    first_out = out_start[segment];
    last_out = out_start[segment + 1] - 1;
    measured_words = last_out - first_out + 1;
    measured_cycles = out_edge[last_out] - out_edge[first_out] + 1;
    worst_latency = -1;
    latency_symbols = 0;
    symbols = tone_symbols(segment);
    for (int k = 0; k < symbols; k++) begin
      int accepted;
      int launched;
      accepted = in_edge[tone_symbol_end(segment, k)];
      launched = out_edge[out_symbol_start(segment, k)] - 1;

      // only symbols that find the reader idle count
      if (k == 0 ? drained : out_edge[out_symbol_start(segment, k) - 1] < accepted) begin
        latency_symbols++;
        if (launched - accepted - INGRESS_DELAY > worst_latency)
          worst_latency = launched - accepted - INGRESS_DELAY;
      end
    end
  endtask

  // Common start: both resets, then the segment's registers
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (60) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    @(posedge pclk);
    #2.0 presetn = 1'b1;
    out_check <= 1'b1;
    repeat (4) @(posedge pclk);
    wait_commit_done(40);
  endtask

  task automatic finish_run();
    wait_out(out_start[segments]);
    repeat (200) @(posedge clk);
    check_status(status_count - 1);
    $display("RUN test=%s: %0d of %0d output words, %0d mismatches, %0d core and %0d APB reset edges checked, %0d errors",
             test, out_pos, out_start[segments], mismatches, window_edges, apb_window_edges, errors);
    $display("FIGURE cycles %0d", cycle);
    if (out_pos != out_start[segments])
      report("output word count differs");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s", test);
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    apply_registers(0);
    open_segment(0);
    wait_out(out_start[1]);
    measure(0, 1'b1);
    $display("FIGURE tones_per_cycle %0.4f", 2.0 * measured_words / measured_cycles);
    if (latency_symbols == 0)
      report("no symbol started with the reader idle");
    else
      $display("FIGURE tone_latency_cycles %0d", worst_latency);
    if (measured_words < measured_cycles)
      report($sformatf("%0d words in %0d cycles is below two tones a cycle", measured_words, measured_cycles));
    if (worst_latency > LATENCY_LIMIT)
      report($sformatf("read-to-output latency %0d exceeds %0d", worst_latency, LATENCY_LIMIT));
  endtask

  task automatic run_mixed();
    for (int s = 0; s < segments; s++) begin
      apply_registers(s);
      open_segment(s);
      wait_out(out_start[s + 1]);
      measure(s, 1'b1);
      $display("mixed segment %0d: %0d words in %0d cycles, tones_per_cycle %0.4f", s, measured_words,
               measured_cycles, 2.0 * measured_words / measured_cycles);
      if (measured_words != measured_cycles)
        report($sformatf("segment %0d does not sustain two tones a cycle", s));
      repeat (20) @(posedge clk);
    end
  endtask

  task automatic run_late_channel();
    int symbols;
    apply_registers(0);
    tone_limit <= tone_start[1];
    out_end <= out_start[1];

    // channel symbol n goes out once tone symbol n+1 is complete
    symbols = tone_symbols(0);
    for (int n = 0; n < symbols; n++) begin
      int budget = WAIT_CYCLES;
      while (tone_lasts < n + 2 && tone_pos < tone_start[1]) begin
        @(posedge clk);
        if (--budget == 0)
          fail("tone input stalled ahead of a late channel");
      end
      chan_limit <= chan_symbol_end(0, n);
      @(posedge clk);
    end
    wait_out(out_start[1]);

    chan_spacing <= 8;
    apply_registers(1);
    open_segment(1);
    wait_out(out_start[2]);

    // with no channel the reader reads nothing, so the writer leaves an SRAM only when it is full,
    // and all six tone SRAMs fill before tone_in_ready falls
    chan_spacing <= 0;
    apply_registers(2);
    tone_limit <= tone_start[3];
    out_end <= out_start[3];
    wait_tone_sent(tone_symbol_start(2, 0) + POOL_WORDS);
    chan_limit <= chan_start[3];
    wait_out(out_start[3]);

    // one channel RB every 40 cycles, so the reader waits at the entry of every RB
    chan_spacing <= 40;
    apply_registers(3);
    open_segment(3);
    wait_out(out_start[4]);
  endtask

  task automatic run_backpressure();
    apply_registers(0);
    ready_mode <= READY_DIPS;
    tone_gap_percent <= 15;
    chan_gap_percent <= 30;
    open_segment(0);
    wait_out(out_start[0] + (out_start[1] - out_start[0]) / 2);
    ready_mode <= READY_RANDOM;
    wait_out(out_start[1]);
  endtask

  task automatic run_core_reset();
    logic pending;
    apply_registers(0);

    // tone symbols 5 and 6 buffered without their channel, output held back
    ready_mode <= READY_THIRD;
    open_segment(0);
    wait_tone_sent(tone_start[1]);
    wait_out(out_start[1] - 20);
    pulse_core_reset(1, 80.0, 1'b0);
    ready_mode <= READY_ALWAYS;
    apb_write_check(12'h100, 32'h0, 1'b1);
    release_after_reset(tone_start[2]);
    wait_tone_sent(tone_start[2]);

    // second commit, then words that stay staged
    apply_registers(2);
    open_segment(2);
    wait_out(out_start[2] + 600);
    pulse_core_reset(3, 80.0, 1'b0);
    read_pending(pending);
    if (pending !== 1'b1)
      report("PENDING is not set just after a core reset");
    release_after_reset(tone_start[4]);

    // a 6 ns pulse that no pclk edge sees
    wait_out(out_start[3] + (out_start[4] - out_start[3]) / 2);
    pulse_core_reset(4, 6.0, 1'b1);
    release_after_reset(tone_start[5]);
    wait_out(out_start[5]);
    check_registers(2);
  endtask

  task automatic run_apb_reset();
    logic pending;
    apply_registers(0);
    tone_limit <= tone_symbol_start(0, 12);
    chan_limit <= chan_start[1];
    out_end <= out_start[1];
    wait_tone_sent(tone_symbol_start(0, 6) + 60);
    pulse_apb_reset(80.0, 1'b1);
    release_after_reset(tone_symbol_start(0, 16) + 200);

    // a commit left pending by an open symbol, then presetn
    wait_tone_sent(tone_symbol_start(0, 16) + 200);
    for (int c = 0; c < 4; c++) begin
      apb_write_check(12'h100 + 12'h10 * c, 32'h31, 1'b0);
      apb_write_check(12'h104 + 12'h10 * c, 32'h0FFF_0FFF, 1'b0);
      apb_write_check(12'h108 + 12'h10 * c, 32'h0FFF_0FFF, 1'b0);
    end
    apb_write_check(COMMIT_ADDR, 32'h1, 1'b0);
    read_pending(pending);
    if (pending !== 1'b1)
      report("PENDING is not set while a symbol is open");
    pulse_apb_reset(80.0, 1'b0);
    for (int c = 0; c < 4; c++) begin
      apb_read_check(12'h100 + 12'h10 * c, 32'h0, 1'b0);
      apb_read_check(12'h104 + 12'h10 * c, 32'h0, 1'b0);
      apb_read_check(12'h108 + 12'h10 * c, 32'h0, 1'b0);
    end
    tone_limit <= tone_symbol_start(0, 17);
    release_after_reset(tone_start[1]);

    wait_tone_sent(tone_start[1]);
    apply_registers(1);
    open_segment(1);
    wait_out(out_start[2]);

    // one-word symbols closing as an APB reset begins, at several phases of the STATUS loop
    chan_limit <= chan_start[3];
    out_end <= out_start[3];
    for (int k = 0; k < tone_symbols(2); k++) begin
      repeat (12 + 2 * k) @(posedge pclk);
      apb_read_check(STATUS_ADDR, status_mem[k], 1'b0);
      apb_reset_over_close(tone_symbol_start(2, k), status_mem[k]);
    end
    wait_out(out_start[3]);
  endtask

  task automatic run_errors();
    int stops [3] = '{2, 4, 11};
    apply_registers(0);
    chan_limit <= chan_start[1];
    out_end <= out_start[1];
    foreach (stops[i]) begin
      tone_limit <= tone_symbol_start(0, stops[i]);
      wait_tone_sent(tone_symbol_start(0, stops[i]));
      wait_out(out_symbol_start(0, stops[i]));
      check_status(i);
    end
    tone_limit <= tone_start[1];
    wait_out(out_start[1]);
  endtask

  task automatic run_config();
    int held;
    logic pending;

    // reset values, errors and field widths
    apb_read_check(ID_ADDR, CHIP_ID, 1'b0);
    apb_read_check(COMMIT_ADDR, 32'h0, 1'b0);
    apb_read_check(STATUS_ADDR, 32'h0, 1'b0);
    for (int a = 12'h100; a < 12'h140; a += 4)
      if (a % 16 != 12)
        apb_read_check(a, 32'h0, 1'b0);
    apb_read_check(12'h00C, 32'h0, 1'b1);
    apb_read_check(12'h0FC, 32'h0, 1'b1);
    apb_read_check(12'h10C, 32'h0, 1'b1);
    apb_read_check(12'h13C, 32'h0, 1'b1);
    apb_read_check(12'h140, 32'h0, 1'b1);
    apb_read_check(12'h200, 32'h0, 1'b1);
    apb_read_check(12'hFFC, 32'h0, 1'b1);
    apb_write_check(ID_ADDR, 32'h0, 1'b1);
    apb_read_check(ID_ADDR, CHIP_ID, 1'b0);
    apb_write_check(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1);
    apb_read_check(STATUS_ADDR, 32'h0, 1'b0);
    apb_write_check(12'h10C, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(12'h110, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(12'h110, 32'h0000_0031, 1'b0);
    apb_write_check(12'h124, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(12'h124, 32'h0FFF_0FFF, 1'b0);
    apb_write_check(12'h10B, 32'hABCD_E123, 1'b0);
    apb_read_check(12'h108, 32'h0BCD_0123, 1'b0);
    apb_write_check(COMMIT_ADDR, 32'hFFFF_FFFE, 1'b0);
    apb_read_check(COMMIT_ADDR, 32'h0, 1'b0);
    repeat (10) @(posedge pclk);
    apb_read_check(COMMIT_ADDR, 32'h0, 1'b0);

    // first configuration, committed while idle
    apply_registers(0);
    chan_limit <= chan_start[1];
    out_end <= out_start[1];
    tone_limit <= tone_symbol_start(0, 16);
    wait_tone_sent(tone_symbol_start(0, 16));

    // second configuration staged only
    apply_registers(1);
    check_registers(1);
    held = tone_symbols(0) - 1;
    tone_limit <= tone_symbol_start(0, held) + 100;
    wait_tone_sent(tone_symbol_start(0, held) + 100);

    // commit held by an open symbol
    apb_write_check(COMMIT_ADDR, 32'h1, 1'b0);
    read_pending(pending);
    if (pending !== 1'b1)
      report("PENDING is not set while a symbol is open");
    apb_write_check(12'h120, 32'h0, 1'b1);
    apb_write_check(COMMIT_ADDR, 32'h1, 1'b1);
    apb_read_no_error(STATUS_ADDR);
    check_registers(1);
    repeat (20) @(posedge pclk);
    read_pending(pending);
    if (pending !== 1'b1)
      report("PENDING cleared while the symbol is still open");
    tone_limit <= tone_start[1];
    wait_tone_sent(tone_start[1]);
    wait_commit_done(40);

    open_segment(1);
    wait_out(out_start[2]);
    check_registers(1);
  endtask

  // The core copies a waiting commit at the second edge after a closing word is taken, when the
  // ingress is at a symbol boundary. The probe symbol's first word follows that closing word
  // after 0, 1 or 2 idle cycles, which puts it one edge before the copy, at it, or one after.
  task automatic run_config_edge();
    logic pending;
    for (int s = 0; s < segments; s++) begin
      int held;
      int closing;
      int probe;
      int commit_at;
      commit_at = last_commit(s);
      if (commit_at == apb_start[s + 1])
        fail($sformatf("segment %0d has no commit to hold", s));
      apply_register_list(apb_start[s], commit_at);

      // commit while the first symbol is open
      held = tone_symbol_start(s, 0) + 12;
      closing = tone_symbol_end(s, 0);
      probe = tone_symbol_start(s, 1);
      chan_limit <= chan_start[s + 1];
      out_end <= out_start[s + 1];
      tone_limit <= held;
      wait_tone_sent(held);
      apb_write_check(COMMIT_ADDR, 32'h1, 1'b0);
      read_pending(pending);
      if (pending !== 1'b1)
        report("PENDING is not set while a symbol is open");
      repeat (4) @(posedge pclk);
      read_pending(pending);
      if (pending !== 1'b1)
        report("PENDING cleared while the symbol is still open");

      // close it, then the probe symbol
      tone_pause_at <= probe;
      tone_pause_cycles <= s % 3;
      tone_limit <= tone_start[s + 1];
      wait_out(out_start[s + 1]);
      if (in_edge[probe] - in_edge[closing] != s % 3 + 1)
        report($sformatf("segment %0d: probe first word taken %0d edges after the closing word, expected %0d",
                         s, in_edge[probe] - in_edge[closing], s % 3 + 1));
      wait_commit_done(40);
      tone_pause_at <= -1;
      repeat (20) @(posedge clk);
    end
  endtask

  task automatic run_ingress_delay();
    int symbols;
    apply_registers(0);
    chan_limit <= chan_start[1];
    out_end <= out_start[1];
    repeat (200) @(posedge clk);
    symbols = tone_symbols(0);
    for (int k = 0; k < symbols; k++) begin
      int accepted;
      int launched;
      tone_limit <= tone_symbol_end(0, k) + 1;
      wait_out(out_symbol_start(0, k + 1));
      accepted = in_edge[tone_symbol_end(0, k)];
      launched = out_edge[out_symbol_start(0, k)] - 1;
      $display("ingress_delay symbol %0d: last word accepted at edge %0d, first output word at edge %0d (A+%0d)",
               k, accepted, launched, launched - accepted);
      if (launched != accepted + INGRESS_DELAY + READ_TO_OUTPUT)
        report($sformatf("symbol %0d: first output word at edge A+%0d, expected A+%0d", k, launched - accepted,
                         INGRESS_DELAY + READ_TO_OUTPUT));
      repeat (40) @(posedge clk);
    end
  endtask

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("errors_shown=%d", errors_shown))
      errors_shown = 8;
    case (test)
      "workload", "backpressure", "errors", "ingress_delay": segments = 1;
      "config": segments = 2;
      "config_edge": segments = 6;
      "mixed", "apb_reset": segments = 3;
      "late_channel": segments = 4;
      "core_reset": segments = 5;
      default: begin
        segments = 0;
        fail($sformatf("unknown test %s", test));
      end
    endcase
    load_vectors();
    power_on();
    case (test)
      "workload": run_workload();
      "mixed": run_mixed();
      "late_channel": run_late_channel();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "errors": run_errors();
      "config": run_config();
      "ingress_delay": run_ingress_delay();
      "config_edge": run_config_edge();
      default: fail("no sequence");
    endcase
    finish_run();
  end

endmodule
