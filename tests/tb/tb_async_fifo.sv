`timescale 1ps/1ps

module tb_async_fifo;

  localparam int WIDTH = 48;
  localparam int DEPTH_LOG2 = 9;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  // A reset reaches the other side through a synchronizer, so that side can
  // still hand out a few words written before the reset. Such a word counts
  // as stale once the read side has had this many clocks since the reset.
  localparam int STALE_EDGES = 5;

  int passed;
  int failed;

  // CLOCKS
  int   wclk_half = 2500;
  int   rclk_half = 3557;
  logic wclk = 1'b0, rclk = 1'b0;
  logic wclk_run = 1'b1, rclk_run = 1'b1;

  always begin
    #(wclk_half);
    if (wclk_run || wclk) wclk = ~wclk;
  end

  always begin
    #(rclk_half);
    if (rclk_run || rclk) rclk = ~rclk;
  end

  // CELL
  logic                wrst = 1'b1, rrst = 1'b1;
  logic                we = 1'b0, re = 1'b0;
  logic [WIDTH-1:0]    wdata = '0;
  logic [WIDTH-1:0]    rdata;
  logic                wfull, rempty;
  logic [DEPTH_LOG2:0] wlevel;
  logic                wreset_out, rreset_out;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wclk(wclk), .wrst(wrst), .we(we), .wdata(wdata), .wfull(wfull), .wlevel(wlevel), .wreset_out(wreset_out),
    .rclk(rclk), .rrst(rrst), .re(re), .rdata(rdata), .rempty(rempty), .rreset_out(rreset_out)
  );

  // WORDS
  // Every word carries its serial number and a check field, so a word that
  // was never written is recognized, including the all-zero word.
  function automatic logic [WIDTH-1:0] make_word(int serial);
    logic [31:0] value;
    logic [31:0] product;
    value = serial;
    product = value * 32'd40503;
    return {product[15:0] ^ value[31:16] ^ 16'hC35A, value};
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SCOREBOARD
  typedef struct {
    int serial;
    int edge_count;
  } mark_t;

  int    next_serial = 1;   // serial of the next word offered
  int    last_read;         // highest serial read
  int    last_cut = 1;      // first serial after the latest write-side reset
  bit    cut[int];          // every serial that follows a write-side reset
  int    words_read;
  int    rclk_count;
  mark_t marks[$];
  int    stale_floor;       // serials below this are stale

  string case_name = "power-up";
  int    invented, stale, reordered, lost, over_depth, not_empty, stalled, unfinished;
  int    error_lines;
  int    full_edges;

  function automatic void report_error(string text);
    if (error_lines < 8) $display("ERROR %s, at %0d ns: %s", case_name, $time / 1000, text);
    error_lines++;
  endfunction

  // WRITER
  logic [31:0] write_seed = 32'h2545F491;
  bit          write_enable;
  int          write_percent;
  logic        wrst_before, wreset_before;

  always @(posedge wclk) begin
    if (wrst && !wrst_before) marks.push_back('{next_serial, rclk_count});
    wrst_before = wrst;

    if (we && !wfull) next_serial++;

    // A word taken while the write side is in reset is dropped with the pointers
    if (wreset_out) begin
      last_cut = next_serial;
      cut[next_serial] = 1'b1;
    end else if (wreset_before) begin
      marks.push_back('{last_cut, rclk_count});
    end
    wreset_before = wreset_out;

    if (wlevel > DEPTH) begin
      if (over_depth == 0) report_error($sformatf("wlevel %0d above the depth of %0d", wlevel, DEPTH));
      over_depth++;
    end
    if (wfull && wlevel == DEPTH) full_edges++;

    write_seed = xorshift(write_seed);
    we <= write_enable && write_seed % 100 < write_percent;
    wdata <= make_word(next_serial);
  end

  // READER
  logic [31:0] read_seed = 32'h9E3779B9;
  bit          read_enable;
  int          read_percent;
  logic        rrst_before;

  function automatic void take_word(logic [WIDTH-1:0] word);
    int serial;
    serial = word[31:0];
    if (serial <= 0 || serial >= next_serial || word != make_word(serial)) begin
      invented++;
      report_error($sformatf("word %h was never written", word));
    end else if (serial < stale_floor) begin
      stale++;
      report_error($sformatf("serial %0d read after a reset that began at serial %0d", serial, stale_floor));
      if (serial > last_read) last_read = serial;
    end else if (serial <= last_read) begin
      reordered++;
      report_error($sformatf("serial %0d read after serial %0d", serial, last_read));
    end else begin
      if (serial != last_read + 1 && !cut.exists(serial)) begin
        lost++;
        report_error($sformatf("serials %0d to %0d lost", last_read + 1, serial - 1));
      end
      last_read = serial;
      words_read++;
    end
  endfunction

  always @(posedge rclk) begin
    rclk_count++;
    if (rrst && !rrst_before) marks.push_back('{next_serial, rclk_count});
    rrst_before = rrst;

    while (marks.size() != 0 && rclk_count > marks[0].edge_count + STALE_EDGES) begin
      if (marks[0].serial > stale_floor) stale_floor = marks[0].serial;
      void'(marks.pop_front());
    end

    if (re && !rempty) take_word(rdata);

    read_seed = xorshift(read_seed);
    re <= read_enable && read_seed % 100 < read_percent;
  end

  // STEPS
  task automatic pulse_write_reset(int length);
    @(posedge wclk);
    wrst <= 1'b1;
    repeat (length) @(posedge wclk);
    wrst <= 1'b0;
  endtask

  task automatic pulse_read_reset(int length);
    @(posedge rclk);
    rrst <= 1'b1;
    repeat (length) @(posedge rclk);
    rrst <= 1'b0;
  endtask

  task automatic expect_empty(string step);
    repeat (40) @(posedge rclk);
    repeat (40) @(posedge wclk);
    if (!rempty || wlevel != 0 || wfull || wreset_out || rreset_out) begin
      not_empty++;
      report_error($sformatf("%s: rempty %b, wlevel %0d, wfull %b, wreset_out %b, rreset_out %b", step, rempty,
                             wlevel, wfull, wreset_out, rreset_out));
    end
  endtask

  task automatic traffic(int words, int write_share, int read_share);
    int start;
    start = words_read;
    write_percent = write_share;
    read_percent = read_share;
    write_enable = 1'b1;
    read_enable = 1'b1;
    for (int cycle = 0; words_read - start < words; cycle++) begin
      if (cycle == 40 * words) begin
        stalled++;
        report_error($sformatf("%0d of %0d words read before the time limit", words_read - start, words));
        break;
      end
      @(posedge rclk);
    end
  endtask

  function automatic bit drained();
    return last_read == next_serial - 1 || last_cut == next_serial;
  endfunction

  task automatic drain();
    write_enable = 1'b0;
    read_enable = 1'b1;
    read_percent = 100;
    repeat (4) @(posedge wclk);
    for (int cycle = 0; cycle < 8 * DEPTH && !drained(); cycle++) @(posedge rclk);
    expect_empty("after draining");
    read_enable = 1'b0;
    repeat (2) @(posedge rclk);
    if (!drained()) begin
      unfinished++;
      report_error($sformatf("last serial read %0d, last written %0d", last_read, next_serial - 1));
    end
  endtask

  // CASES
  int case_start;

  task automatic begin_case(string name, int write_half, int read_half);
    case_name = name;
    wclk_half = write_half;
    rclk_half = read_half;
    invented = 0;
    stale = 0;
    reordered = 0;
    lost = 0;
    over_depth = 0;
    not_empty = 0;
    stalled = 0;
    unfinished = 0;
    error_lines = 0;
    full_edges = 0;
    case_start = words_read;

    // Both sides reset together, idle and for longer than four clocks of the
    // slower side, so a case does not inherit the state an earlier one left.
    write_enable = 1'b0;
    read_enable = 1'b0;
    repeat (2) @(posedge wclk);
    fork
      pulse_write_reset(24);
      pulse_read_reset(24);
    join
    expect_empty("after the reset that opens the case");
  endtask

  function automatic string count_text(string text, int count, string name);
    if (count == 0) return text;
    return {text, text == "" ? "" : ", ", $sformatf("%s %0d", name, count)};
  endfunction

  task automatic end_case(bit needs_full);
    string text;
    drain();
    text = count_text("", invented, "words never written");
    text = count_text(text, stale, "stale words");
    text = count_text(text, reordered, "words out of order");
    text = count_text(text, lost, "gaps");
    text = count_text(text, over_depth, "wclk cycles over depth");
    text = count_text(text, not_empty, "ends not empty");
    text = count_text(text, stalled, "traffic stalls");
    text = count_text(text, unfinished, "words never read");
    if (needs_full && full_edges == 0) text = count_text(text, 1, "runs without wfull");
    if (text == "") begin
      $display("PASS %s: %0d words in order", case_name, words_read - case_start);
      passed++;
    end else begin
      $display("FAIL %s: %s", case_name, text);
      failed++;
    end
  endtask

  // Entries wait in the FIFO while the read clock stops and the write side is reset
  task automatic write_reset_read_stopped(int length, bit reader_busy);
    traffic(300, 60, 60);
    read_enable = 1'b0;
    repeat (150) @(posedge wclk);
    write_enable = 1'b0;
    repeat (10) @(posedge rclk);
    rclk_run = 1'b0;
    repeat (10) @(posedge wclk);
    pulse_write_reset(length);
    repeat (20) @(posedge wclk);
    read_enable = reader_busy;
    read_percent = 100;
    rclk_run = 1'b1;
    expect_empty("after rclk restarts");
    traffic(600, 60, 60);
  endtask

  // Entries wait in the FIFO while the write clock stops and the read side is reset
  task automatic read_reset_write_stopped(int length, bit reader_busy);
    traffic(300, 60, 60);
    read_enable = 1'b0;
    repeat (150) @(posedge wclk);
    write_enable = 1'b0;
    repeat (10) @(posedge wclk);
    wclk_run = 1'b0;
    repeat (10) @(posedge rclk);
    read_enable = reader_busy;
    read_percent = 100;
    pulse_read_reset(length);
    repeat (40) @(posedge rclk);
    if (!rempty) begin
      not_empty++;
      report_error("entries readable after the read-side reset with wclk stopped");
    end
    wclk_run = 1'b1;
    expect_empty("after wclk restarts");
    traffic(600, 60, 60);
  endtask

  task automatic reset_in_traffic(bit write_side, bit read_side, int length, int write_share, int read_share);
    traffic(400, write_share, read_share);
    fork
      if (write_side) pulse_write_reset(length);
      if (read_side) pulse_read_reset(length);
    join
    traffic(600, 60, 60);
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    limit = 64'd5_000_000_000;
    #(limit);
    $display("FAIL %s: simulation still running after %0d us", case_name, limit / 1_000_000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "async_fifo testbench timed out");
  end

  // RUN
  // Clock pairs have no common ratio, and each direction is run
  initial begin
    begin_case("traffic, wclk 1.42 times rclk", 2500, 3557);
    traffic(2000, 60, 60);
    traffic(1500, 100, 25);
    traffic(1500, 25, 100);
    traffic(1000, 90, 90);
    end_case(1'b1);

    begin_case("traffic, rclk 1.54 times wclk", 3719, 2411);
    traffic(2000, 60, 60);
    traffic(1500, 100, 25);
    traffic(1500, 25, 100);
    traffic(1000, 90, 90);
    end_case(1'b1);

    begin_case("traffic, wclk 3.1 times rclk", 1613, 5003);
    traffic(2000, 30, 90);
    traffic(1500, 100, 50);
    traffic(1000, 50, 100);
    end_case(1'b1);

    begin_case("write reset of 8 wclk with rclk stopped", 2500, 3557);
    write_reset_read_stopped(8, 1'b0);
    end_case(1'b0);

    begin_case("write reset of 6 wclk with rclk stopped, reader busy at restart", 3719, 2411);
    write_reset_read_stopped(6, 1'b1);
    end_case(1'b0);

    begin_case("read reset of 8 rclk with wclk stopped", 2500, 3557);
    read_reset_write_stopped(8, 1'b0);
    end_case(1'b0);

    begin_case("read reset of 6 rclk with wclk stopped, reader busy", 3719, 2411);
    read_reset_write_stopped(6, 1'b1);
    end_case(1'b0);

    begin_case("write reset of 1 wclk in traffic, wclk faster", 2500, 3557);
    reset_in_traffic(1'b1, 1'b0, 1, 60, 60);
    end_case(1'b0);

    begin_case("write reset of 40 wclk in traffic, wclk faster", 2500, 3557);
    reset_in_traffic(1'b1, 1'b0, 40, 60, 60);
    end_case(1'b0);

    begin_case("read reset of 1 rclk in traffic, wclk faster", 2500, 3557);
    reset_in_traffic(1'b0, 1'b1, 1, 60, 60);
    end_case(1'b0);

    begin_case("read reset of 40 rclk in traffic, wclk faster", 2500, 3557);
    reset_in_traffic(1'b0, 1'b1, 40, 60, 60);
    end_case(1'b0);

    begin_case("write reset of 1 wclk in traffic, rclk faster", 3719, 2411);
    reset_in_traffic(1'b1, 1'b0, 1, 60, 60);
    end_case(1'b0);

    begin_case("write reset of 40 wclk in traffic, rclk faster", 3719, 2411);
    reset_in_traffic(1'b1, 1'b0, 40, 60, 60);
    end_case(1'b0);

    begin_case("read reset of 1 rclk in traffic, rclk faster", 3719, 2411);
    reset_in_traffic(1'b0, 1'b1, 1, 60, 60);
    end_case(1'b0);

    begin_case("read reset of 40 rclk in traffic, rclk faster", 3719, 2411);
    reset_in_traffic(1'b0, 1'b1, 40, 60, 60);
    end_case(1'b0);

    begin_case("write reset of 1 wclk with the FIFO full", 1613, 5003);
    reset_in_traffic(1'b1, 1'b0, 1, 100, 20);
    end_case(1'b1);

    begin_case("read reset of 1 rclk with the FIFO full", 1613, 5003);
    reset_in_traffic(1'b0, 1'b1, 1, 100, 20);
    end_case(1'b1);

    begin_case("write reset of 2 wclk with the FIFO nearly empty", 5003, 1613);
    reset_in_traffic(1'b1, 1'b0, 2, 40, 100);
    end_case(1'b0);

    begin_case("both resets of 3 clocks in traffic", 2500, 3557);
    reset_in_traffic(1'b1, 1'b1, 3, 60, 60);
    end_case(1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "async_fifo failed");
    $finish;
  end

endmodule
