`timescale 1ps/1ps

`ifdef TB_PROBE
`include "tb_probe.sv"
`endif

module tb_top;
  import tb_pkg::*;

  // BOARD PINS
  logic        osc_clk;
  logic        reset_n;
  wire         spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire         irq_n;
  wire         rx_clk_p;
  wire  [11:0] rx_data_p;
  wire         tx_clk_p;
  wire  [11:0] tx_data_p;

  // 25 MHz oscillator, nominal, while the host clock drifts
  int osc_half = 20_000;
  initial begin
    osc_clk = 1'b0;
    void'($value$plusargs("osc_half=%d", osc_half));
    forever #(osc_half) osc_clk = ~osc_clk;
  end

  host_tx u_host (
    .rx_clk_p (rx_clk_p),
    .rx_data_p(rx_data_p)
  );

  board_rx u_board (
    .tx_clk_p (tx_clk_p),
    .tx_data_p(tx_data_p)
  );

`ifdef TB_PROBE
  tb_probe u_probe ();
`endif

  spi_master u_spi (
    .spi_sck (spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

`ifdef TB_STUB
  board_stub u_dut (
`else
  sangay_top u_dut (
`endif
    .osc_clk  (osc_clk),
    .reset_n  (reset_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq_n    (irq_n),
    .rx_clk_p (rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p (tx_clk_p),
    .tx_data_p(tx_data_p)
  );

  // REGISTERS
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_LINK_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_SNAPSHOT = 7'h04;
  localparam logic [6:0] REG_WORST_LATENCY = 7'h06;
  localparam logic [6:0] REG_COUNTERS = 7'h10;
  localparam int COUNTERS = 24;
  localparam int TABLES_HELD = 11;
  localparam int CTL_PERIOD = 20_000;  // ps
  localparam int LANE_PERIOD = 11_111; // ps

  // Case flags from the host item file
  localparam int CASE_LATENCY = 1;
  localparam int CASE_LANE_ABORT = 2;
  localparam int CASE_RATE = 4;
  localparam int CASE_CREDIT_STALL = 8;
  localparam int CASE_COMMIT = 64;

  // Host requests besides the soft resets
  localparam int REQUEST_IRQ_CLEAR = 4;
  localparam int REQUEST_LATENCY = 5;

  // COMMIT PROBE LIMITS
  // WORST_LATENCY may fall short of the time measured at the pins by the
  // transmit pipeline and the lag of the lane_clk time in the packer.
  localparam time COMMIT_TIME = 300_000;        // ps, commit into the TU store
  localparam int  LATENCY_TOLERANCE = 18;       // lane clocks, 0.2 us
  localparam time E_LIMIT = 2_107_000;          // ps, commit, one STATUS period and 0.1 us to the host

  // RECEIVE CLOCK OUTAGE
  localparam time OUTAGE_READ = 700_000;        // ps after the last clock edge
  localparam time OUTAGE_STATUS = 2_907_000;    // ps, 1.1 us detection, one STATUS period and 0.1 us to the host

  // RUN SETTINGS
  string expect_name;
  int    expect_file;
  int    reset_margin = 100_000;      // ps after the nominal end of a soft reset
  int    link_timeout = 600;          // us
  int    case_limit;                  // us, caps every case's own time-out when set
  time   latency_limit = 40_000_000;

  // RESULTS
  string case_names [$];
  string case_lines [$];
  int    passed;
  int    failed;

  // EXPECTATIONS
  function automatic void load_segment();
    string kind, text;
    int count;
    if (expect_file == 0) return;
    forever begin
      count = $fscanf(expect_file, " %s", kind);
      if (count != 1) begin
        $fclose(expect_file);
        expect_file = 0;
        return;
      end
      if (kind.substr(0, 0) == "#") begin
        void'($fgets(text, expect_file));
      end else if (kind == "K") begin
        return;
      end else if (kind == "C") begin
        count = $fscanf(expect_file, " %s", text);
      end else if (kind == "R") begin
        expected_t record;
        logic [15:0] seq;
        int status, lane, words;
        count = $fscanf(expect_file, " %h %d %d %d", seq, status, lane, words);
        record.seq = seq;
        record.status = status;
        record.may_abort_lane = lane != 0;
        record.first = expected_words.size();
        record.count = words;
        for (int w = 0; w < words; w++) begin
          logic [47:0] word;
          count = $fscanf(expect_file, " %s %h", text, word);
          expected_words.push_back(word);
        end
        record.alternative = -1;
        if (lane != 0) begin
          record.alternative = expected_words.size();
          for (int w = 0; w < 4; w++) begin
            logic [47:0] word;
            count = $fscanf(expect_file, " %s %h", text, word);
            expected_words.push_back(word);
          end
        end
        expected_q.push_back(record);
      end else begin
        tb_error($sformatf("expectation file: unknown line kind '%s'", kind));
        return;
      end
    end
  endfunction

  // Case names, read ahead so that cases never reached are counted
  task automatic list_cases(string path);
    int file, count;
    string kind, text;
    file = $fopen(path, "r");
    if (file == 0) return;
    while ($fscanf(file, " %s", kind) == 1) begin
      if (kind == "C") begin
        count = $fscanf(file, " %s", text);
        case_names.push_back(text);
      end
      void'($fgets(text, file));
    end
    $fclose(file);
  endtask

  function automatic void record_case(string name, bit pass, string detail);
    case_lines.push_back($sformatf("%s %s%s", pass ? "PASS" : "FAIL", name, detail));
    $display("[%0t] %s %s%s", $time, pass ? "PASS" : "FAIL", name, detail);
    $fflush();
    if (pass) passed++;
    else failed++;
  endfunction

  // SOFT RESETS AND OTHER HOST REQUESTS
  task automatic serve_reset();
    int domain;
    time release_time, hold;
    domain = u_host.spi_request;
    if (domain == REQUEST_IRQ_CLEAR || domain == REQUEST_LATENCY) begin
      serve_read(domain);
      return;
    end
    if (domain == 3 && u_host.timed_linkctl > 0) begin
      fork
        time_linkctl(u_host.timed_linkctl);
      join_none
    end
    hold = 64 * CTL_PERIOD + reset_margin;
    if (domain == 1) tolerate_until = 64'hFFFF_FFFF_FFFF_FFFF;
    tb_note($sformatf("soft reset of the %s domain through CONTROL",
                      domain == 0 ? "rx" : domain == 1 ? "core" : domain == 2 ? "lane" : "tx"));
    u_spi.write(REG_CONTROL, 32'd1 << domain);
    release_time = u_spi.last_release;
    case (domain)
      0: u_host.resume_time = release_time;
      1: begin
        core_reset_cut();
        load_segment();
        tolerate_until = release_time + hold + 2_000_000;
        u_host.resume_time = release_time + hold;
      end
      2: u_host.resume_time = release_time + hold;
      default: begin
        u_host.resume_time = release_time;
        u_host.spi_request = -1;
      end
    endcase
    u_host.spi_busy = 1'b0;
  endtask

  // linkctl_now is set two words early, because the host takes it up at its
  // next word, and the pins see a word base_delay after it is chosen
  task automatic time_linkctl(int delay);
    wait (spi_cs_n === 1'b0);
    repeat (40) @(posedge spi_sck);
    u_host.spi_edge_time = $time;
    #(delay - u_host.base_delay - 13_333);
    u_host.linkctl_now = 1'b1;
  endtask

  task automatic serve_read(int request);
    logic [31:0] value;
    if (request == REQUEST_IRQ_CLEAR) begin
      u_spi.write(REG_IRQ_STATUS, 32'h7);
      u_spi.read(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b0) tb_error($sformatf("IRQ_STATUS reads %h after clearing, so bit 0 cannot show the outage", value));
    end else begin
      u_spi.read(REG_WORST_LATENCY, value);
      if (value !== 32'd0)
        tb_error($sformatf("WORST_LATENCY reads %0d after the core reset, so the timed TU cannot be told apart", value));
    end
    u_host.resume_time = $time;
    u_host.spi_busy = 1'b0;
  endtask

  // RECEIVE CLOCK OUTAGE
  // LINK_STATUS is read 0.7 us into the outage and IRQ_STATUS after it. Each
  // read returns the register at its eighth rising SCK edge.
  task automatic serve_outage();
    logic [31:0] link_status, irq_status;
    time start, finish, link_sampled, irq_sampled;
    u_host.outage_started = 1'b0;
    start = u_host.outage_start;
    finish = u_host.outage_end;
    outage_status = 0;
    outage_aligned = 0;
    outage_from = start + OUTAGE_STATUS;
    outage_until = finish;
    if ($time > start + OUTAGE_READ) tb_error("the LINK_STATUS read started late in the outage");
    else #(start + OUTAGE_READ - $time);

    link_sampled = $time + 16 * u_spi.half_period;
    u_spi.read(REG_LINK_STATUS, link_status);
    irq_sampled = $time + 16 * u_spi.half_period;
    u_spi.read(REG_IRQ_STATUS, irq_status);
    tb_note($sformatf("LINK_STATUS %h at %0d ns and IRQ_STATUS %h at %0d ns into the receive clock outage of %0d ns",
                      link_status, (link_sampled - start) / 1000, irq_status, (irq_sampled - start) / 1000,
                      (finish - start) / 1000));
    if (irq_sampled >= finish) tb_error("the outage ended before IRQ_STATUS was read");
    if (link_status[1] !== 1'b0) tb_error("LINK_STATUS bit 1 (clock present) still 1 during the outage, so bit 0 cannot be judged");
    else if (link_status[0] !== 1'b0)
      tb_error("LINK_STATUS bit 0 (aligned) reads 1 with the receive clock missing and bit 1 clear");
    if (irq_status[0] !== 1'b1) tb_error("IRQ_STATUS bit 0 (alignment lost) not set while the receive clock is missing");

    if ($time < finish) #(finish - $time);
    if (outage_status < 3)
      tb_error($sformatf("%0d STATUS words between %0d ns into the outage and its end, too few to judge", outage_status,
                         OUTAGE_STATUS / 1000));
    else if (outage_aligned > 0)
      tb_error($sformatf("STATUS S1[43] (receive aligned) is 1 in %0d of %0d STATUS words received from %0d ns into the outage to its end",
                         outage_aligned, outage_status, OUTAGE_STATUS / 1000));
    else
      tb_note($sformatf("%0d STATUS words in the outage, all not aligned", outage_status));
    outage_from = 0;
    outage_until = 0;
  endtask

  // COMMIT PROBE
  // The TU's commit is taken as its last word at the pins plus COMMIT_TIME,
  // and the hand-over as its RESULT's last word received.
  task automatic check_commit();
    logic [31:0] value;
    time span;
    longint need;
    if (!probe_armed || probe_word_time == 0 || probe_result_time == 0) begin
      tb_error("the timed TU or its RESULT was not seen, so WORST_LATENCY and E were not checked");
      probe_armed = 1'b0;
      return;
    end
    u_spi.read(REG_WORST_LATENCY, value);
    span = probe_result_time - probe_word_time - COMMIT_TIME;
    need = longint'(span / LANE_PERIOD) - LATENCY_TOLERANCE;
    tb_note($sformatf("seq %0d: RESULT %0d ns after its last word, WORST_LATENCY %0d lane clocks (%0d ns), at least %0d needed",
                      probe_seq, (probe_result_time - probe_word_time) / 1000, value, longint'(value) * LANE_PERIOD / 1000,
                      need));
    if (longint'(value) < need)
      tb_error($sformatf("WORST_LATENCY reads %0d lane clocks, but seq %0d took %0d from its commit to its RESULT's last word (tolerance %0d)",
                         value, probe_seq, need + LATENCY_TOLERANCE, LATENCY_TOLERANCE));
    if (probe_e_time == 0) begin
      tb_error($sformatf("no STATUS showed E past seq %0d", probe_seq));
    end else begin
      tb_note($sformatf("STATUS E %0d passed seq %0d %0d ns after its last word", probe_e_value, probe_seq,
                        (probe_e_time - probe_word_time) / 1000));
      if (probe_e_time - probe_word_time > E_LIMIT)
        tb_error($sformatf("STATUS E passed seq %0d %0d ns after its last word reached the board, above %0d ns", probe_seq,
                           (probe_e_time - probe_word_time) / 1000, E_LIMIT / 1000));
    end
    probe_armed = 1'b0;
  endtask

  // COUNTERS
  logic [31:0] counters [COUNTERS];

  task automatic read_counters();
    u_spi.write(REG_SNAPSHOT, 32'd1);
    for (int c = 0; c < COUNTERS; c++) u_spi.read(REG_COUNTERS + 7'(c), counters[c]);
  endtask

  // The host keeps the bank rule, so the loader must never hold a TABLE
  logic [31:0] held_before;

  task automatic read_held(output logic [31:0] value);
    u_spi.write(REG_SNAPSHOT, 32'd1);
    u_spi.read(REG_COUNTERS + 7'(TABLES_HELD), value);
  endtask

  // CASE END
  logic [31:0] busy_before [6];
  time         case_start_time;
  longint      coefficients_before;

  task automatic finish_case();
    string detail;
    time waited;
    logic [31:0] held_now;
    waited = 0;
    while (expected_q.size() > 0 && waited < 40_000_000) begin
      #(100_000);
      waited += 100_000;
    end
    if (expected_q.size() > 0)
      tb_error($sformatf("%0d expected records never arrived, first seq %0d", expected_q.size(), expected_q[0].seq));
    if ((u_host.case_flags & CASE_LATENCY) != 0) begin
      if (latency_samples == 0) tb_error("no TU latency was measured");
      else if (worst_latency > latency_limit)
        tb_error($sformatf("worst latency %0d ns (seq %0d) above 40 us", worst_latency / 1000, worst_latency_seq));
    end
    if ((u_host.case_flags & CASE_LANE_ABORT) != 0 && lane_aborts == 0)
      tb_error("the lane reset returned no ABORT_LANE record, so it hit no TU");
    if ((u_host.case_flags & CASE_CREDIT_STALL) != 0 && u_host.credit_stalls == 0)
      tb_error("the host never ran out of credits");
    if ((u_host.case_flags & CASE_COMMIT) != 0) check_commit();
    read_held(held_now);
    if (held_now != held_before)
      tb_error($sformatf("the TABLEs held counter went from %0d to %0d, so the loader waited", held_before, held_now));
    held_before = held_now;

    detail = $sformatf(": %0d records, %0d OK levels checked (%0d coefficients), %0d ABORT_LANE", results_received,
                       results_ok, levels_checked, lane_aborts);
    if (latency_samples > 0)
      detail = {detail, $sformatf(", worst latency %0d.%02d us over %0d TUs", worst_latency / 1_000_000,
                                  (worst_latency / 10_000) % 100, latency_samples)};
    detail = {detail, $sformatf(", %0d credit stalls", u_host.credit_stalls)};
    detail = {detail, $sformatf(", %0d TABLEs checked against the tag rule", u_host.tag_checks)};
    if (u_host.tag_waits > 0) detail = {detail, $sformatf(" (%0d waited for a record)", u_host.tag_waits)};
    if (u_host.bank_waits > 0) detail = {detail, $sformatf(", %0d TABLEs held back by the bank rule", u_host.bank_waits)};
    if (u_host.linkctl_spoiled > 0)
      detail = {detail, $sformatf(", %0d LINKCTL copies sent with a bad CRC", u_host.linkctl_spoiled)};
    if (u_host.worst_resume > 0)
      detail = {detail, $sformatf(", traffic resumed %0d.%01d us after the fault", u_host.worst_resume / 1_000_000,
                                  (u_host.worst_resume / 100_000) % 10)};
    if ((u_host.case_flags & CASE_RATE) != 0 && last_result_time > case_start_time) begin
      real seconds, busy, rate;
      seconds = real'(last_result_time - case_start_time) * 1.0e-12;
      rate = real'(u_host.coefficients_sent - coefficients_before) / seconds / 1.0e6;
      // With a rate window the probes take the rate after the warm-up and
      // check the target there, so the whole-case figure is only reported.
      if (u_host.case_rate_target > 0 && rate * 10.0 < real'(u_host.case_rate_target) &&
          !$test$plusargs("rate_window_us"))
        tb_error($sformatf("%0.1f M coefficients/s sustained, below the target of %0.1f M/s", rate,
                           real'(u_host.case_rate_target) / 10.0));
      detail = {detail, $sformatf(", %0.1f M coefficients/s in (%0d over %0.1f us)", rate,
                                  u_host.coefficients_sent - coefficients_before, seconds * 1.0e6)};
      detail = {detail, $sformatf(", %0.1f M/s in OK results", real'(coefficients_out) / seconds / 1.0e6)};
      read_counters();
      busy = 0.0;
      for (int l = 0; l < 6; l++) busy += real'(counters[12 + l] - busy_before[l]);
      busy = busy / (6.0 * real'($time - case_start_time) / real'(CTL_PERIOD));
      detail = {detail, $sformatf(", lane busy share %0.1f%% from the counters", 100.0 * busy)};
`ifdef TB_PROBE
      u_probe.report(case_name);
`endif
    end
    if (case_warnings > 0) detail = {detail, $sformatf(", %0d warnings", case_warnings)};
    record_case(case_name, case_errors == 0, detail);
  endtask

  // Progress lines for long runs
  initial begin
    int every;
    if ($value$plusargs("progress_us=%d", every))
      forever begin
        #(64'(every) * 1_000_000);
        $display("[%0t] progress: %0d words sent, %0d results received", $time, u_host.words_sent, results_total);
        $fflush();
      end
  end

  // DRIVER
  initial begin
    time deadline;
    logic [31:0] value;
    int max_us;

    max_us = 20_000;
    void'($value$plusargs("max_us=%d", max_us));
    void'($value$plusargs("reset_margin=%d", reset_margin));
    void'($value$plusargs("link_timeout=%d", link_timeout));
    void'($value$plusargs("case_limit=%d", case_limit));
    if ($value$plusargs("expect_file=%s", expect_name)) expect_file = $fopen(expect_name, "r");
    if (expect_file == 0) $display("ERROR: cannot open the expectation file '%s'", expect_name);
    list_cases(u_host.host_file);

    // Board reset
    reset_n = 1'b0;
    #(2_000_000);
    reset_n = 1'b1;
    u_host.start_hold_until = $time + u_host.startup_wait;

    // Link up
    case_name = "link_up";
    deadline = $time + 64'(link_timeout) * 1_000_000;
    while (u_host.state != 2 && $time < deadline) #(100_000);
    if (u_host.state != 2) tb_error($sformatf("link not up after %0d us", link_timeout));
    record_case("link_up", case_errors == 0, $sformatf(": host link up at %0d us", $time / 1_000_000));

    if (case_errors == 0 && expect_file != 0) begin
      // Registers through SPI
      case_name = "registers";
      reset_case_figures();
      u_spi.read(REG_ID, value);
      if (value !== 32'h5A3C0001) tb_error($sformatf("ID reads %h, expected 5a3c0001", value));
      u_spi.read(REG_LINK_STATUS, value);
      if (value[1:0] !== 2'b11 || value[2] !== 1'b0)
        tb_error($sformatf("LINK_STATUS reads %h with the link up, expected bits 2:0 = 011", value));
      if (u_spi.miso_unknown) tb_error("spi_miso was X or Z while sampled");
      read_held(held_before);
      record_case("registers", case_errors == 0, $sformatf(": ID and LINK_STATUS %h", value));

      load_segment();
      u_host.case_go = 1'b1;
      u_host.items_enabled = 1'b1;

      // Cases from the item file
      deadline = $time + 64'(max_us) * 1_000_000;
      forever begin
        #(100_000);
        if (u_host.spi_busy) serve_reset();
        if (u_host.outage_started) serve_outage();
        if (u_host.case_started) begin
          u_host.case_started = 1'b0;
          case_start_time = $time;
          coefficients_before = u_host.coefficients_sent;
          if (case_limit > 0 && case_limit < u_host.case_timeout) u_host.case_timeout = case_limit;
          deadline = $time + 64'(u_host.case_timeout) * 1_000_000;
          if ((u_host.case_flags & CASE_RATE) != 0) begin
            read_counters();
            for (int l = 0; l < 6; l++) busy_before[l] = counters[12 + l];
`ifdef TB_PROBE
            u_probe.start();
`endif
          end
          tb_note("case started");
        end
        if (u_host.case_done) begin
          finish_case();
          if (case_names.size() > 0) void'(case_names.pop_front());
          u_host.case_done = 1'b0;
          u_host.case_go = 1'b1;
        end
        if (u_host.run_done) break;
        if ($time > deadline) begin
          tb_error($sformatf("case timed out after %0d us (host state %0d, %0d frames in flight, %0d expected records left)",
                             u_host.case_timeout, u_host.state, u_host.in_flight.size(), expected_q.size()));
          tb_note($sformatf("last STATUS: retired %0d, E %0d, aligned %0d, clock %0d, retrains %0d, banks %0d/%0d tags %0d/%0d",
                            st_retired, st_expected, st_aligned, st_clock, st_retrain, st_state[0], st_state[1],
                            st_tag[0], st_tag[1]));
          record_case(case_name, 1'b0, ": timed out");
          if (case_names.size() > 0) void'(case_names.pop_front());
          break;
        end
      end
    end
    foreach (case_names[i]) record_case(case_names[i], 1'b0, ": not run");

    // Board counters, for the record
    if (u_host.state == 2 || u_host.state == 6) begin
      string names [COUNTERS];
      names = '{"header CRC errors", "payload CRC errors", "retrains", "TU store overflows", "frames admitted",
                "RESULT frames sent", "aborted results", "tables loaded", "link faults", "invalid headers",
                "budget-exhausted TUs", "TABLEs held", "lane 0 busy", "lane 1 busy", "lane 2 busy", "lane 3 busy",
                "lane 4 busy", "lane 5 busy", "lane 0 bubbles", "lane 1 bubbles", "lane 2 bubbles", "lane 3 bubbles",
                "lane 4 bubbles", "lane 5 bubbles"};
      read_counters();
      u_spi.read(REG_WORST_LATENCY, value);
      $display("");
      $display("board counters: worst latency register %0d lane clocks", value);
      for (int c = 0; c < COUNTERS; c++) $display("  %-22s %0d", names[c], counters[c]);
    end

    // Summary
    $display("");
    foreach (case_lines[i]) $display("%s", case_lines[i]);
    $display("host: %0d words, %0d frames, %0d TUs, %0d coefficients, %0d clock stops, %0d pair shifts, credit stall %0d us",
             u_host.words_sent, u_host.frames_sent, u_host.tus_sent, u_host.coefficients_sent, u_host.clock_stops,
             u_host.pair_shifts, u_host.credit_stall_time / 1_000_000);
    $display("return link: %0d words, %0d STATUS, %0d fill, %0d in RESULT frames, %0d frames cut by training, worst STATUS interval %0d ns",
             u_board.words_seen, u_board.status_words, u_board.fill_words, u_board.result_words, u_board.frames_cut,
             u_board.worst_status_interval / 1000);
    $display("%0d passed, %0d failed", passed, failed);
    // A coverage run keeps its data, which $fatal would lose
    if (failed != 0 && !$test$plusargs("no_fatal")) $fatal(1, "top-level testbench failed");
    $finish;
  end

endmodule
