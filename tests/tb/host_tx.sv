`timescale 1ps/1ps

module host_tx (
  output logic        rx_clk_p,
  output logic [11:0] rx_data_p
);
  import tb_pkg::*;

  // HOST STATES
  localparam int H_START = 0;        // training after the host's own start
  localparam int H_LINKCTL = 1;      // offering return_aligned until STATUS appears
  localparam int H_RUN = 2;
  localparam int H_TRAIN = 3;        // STATUS reported the board receiver not aligned
  localparam int H_WAIT_RETRAIN = 4; // a fault was caused, waiting for STATUS to drop alignment
  localparam int H_WAIT_SPI = 5;     // soft reset in progress
  localparam int H_CASE_END = 6;     // case drained, waiting for the next one
  localparam int H_RETURN_FAULT = 7; // a fault was caused while the return link trained

  // Case flags from the host item file
  localparam int CASE_FRAME_CUT = 32;  // a RESULT frame must be cut by return training

  // Soft reset requests to the driver
  localparam int RESET_RX = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_LANE = 2;
  localparam int RESET_TX = 3;
  localparam int REQUEST_IRQ_CLEAR = 4;
  localparam int REQUEST_LATENCY = 5;

  // Frame flags from the host item file
  localparam int FRAME_LOST = 2;
  localparam int FRAME_PROBE = 8;    // sent until the board reports the loss, skipped after it

  // PHY SETTINGS
  real    ui_nominal = 1666.6667;    // ps, 600 Mb/s
  real    drift_ppm = 100.0;
  real    wander_period = 40.0e6;    // ps
  real    wander_phase = 0.7;
  int     skew_limit = 300;          // ps, per-pair skew drawn in +-skew_limit
  int     skew [12];
  int     base_delay;
  int     stop_length = 5_000_000;   // ps of stopped clock for a receive fault
  int     shift_pair = 2;

  // PROTOCOL SETTINGS
  int     startup_wait = 45_000_000; // ps after reset release before offering return_aligned
  int     keepalive_words = 256;
  int     retrain_timeout = 80_000_000;
  int     return_block = TRAINING_MIN;    // training words before each return_aligned copy
  int     return_settle = LINKCTL_SETTLE; // zero words after each copy

  // DRIVER INTERFACE
  int     state = H_START;
  int     spi_request = -1;
  bit     spi_busy;
  time    resume_time;
  time    start_hold_until = 64'hFFFF_FFFF_FFFF_FFFF;  // no return_aligned before this time
  time    blind_since;                // STATUS needed but the return link is not up
  bit     case_started;
  bit     case_done;
  bit     case_go = 1'b1;
  bit     items_enabled;              // set by the driver once the link is up
  bit     run_done;
  int     case_flags;
  string  host_file;
  int     file;
  bit     file_tried;
  int     case_timeout;
  int     case_rate_target;           // 0.1 M coefficients/s, 0 for none
  bit     log_words;
  logic [47:0] sent_log [$];

  // CREDITS
  typedef struct {
    logic [15:0] seq;
    int cost;
  } flight_t;
  flight_t in_flight [$];
  int     units_used;
  time    stalled_since;
  bit     stalled;
  time    credit_stall_time;
  longint credit_stalls;
  bit     await_fresh_status;

  // SEQUENCE AND TABLE STATE
  logic [15:0] host_next;
  bit          bank_valid [2];
  logic [7:0]  bank_tag [2];
  bit          tag_used [256];
  logic [15:0] tag_last_seq [256];
  bit          hunting;            // the last frame header sent was bad

  // TABLE TAG RULE
  typedef struct {
    logic [15:0] seq;
    logic [7:0] tag;
    int bank;
  } table_sent_t;
  table_sent_t tables_open [$];   // TABLEs whose record has not come back
  bit          held_valid [2];    // tag of the bank's last TABLE_OK
  logic [7:0]  held_tag [2];
  longint      tag_checks;
  longint      tag_waits;
  longint      bank_waits;
  bit          bank_waiting;
  time         tag_wait_since;

  // OUTPUT QUEUE
  logic [47:0] pending [$];
  longint      pending_mark [$];     // latency key of the last coefficient word, or -1

  // ITEM READER
  bit          have_item;
  string       item_kind;
  int          item_type, item_cost, item_count, item_flags, item_last_coef;
  logic [15:0] item_seq;
  string       item_event;
  int          item_arg;
  logic [47:0] item_words [$];

  // COUNTERS
  longint words_sent;
  longint train_words;
  int     train_index;
  longint frames_sent;
  longint tus_sent;
  longint coefficients_sent;
  longint last_keepalive;
  longint last_linkctl;
  longint linkctl_tries;
  longint status_seen;
  longint status_at_linkctl;
  int     gap_left;                   // zero words of a stream GAP
  int     pause_left;                 // idle words of a host pause
  bit     episode_evidence;
  int     episode_retrain;
  time    episode_start;
  time    wait_start;
  bit     shift_idles;
  int     stop_request;
  longint train_requests;
  time    fault_time;                 // a fault was caused, resume time not yet measured
  time    worst_resume;
  time    training_asked;             // return training requested or a tx reset issued
  longint trainings_at_ask;
  longint clock_stops;
  longint pair_shifts;

  // FAULTS WITH TRAFFIC RUNNING
  bit     serial;                     // one frame at a time, IDLE frames until its record is back
  int     serial_spacing = 4;         // words from one IDLE frame to the next meanwhile
  bit     loss_awaited;               // the traffic goes on until STATUS reports the loss
  int     probes_sent;
  longint results_at_fault;
  int     delayed_pair;
  int     delayed_bits;
  int     outage_length;              // ps of the next clock stop when it is probed, else 0
  bit     outage_started;             // the probed stop has begun, for tb_top
  time    outage_start;               // last clock edge at the board's pins
  time    outage_end;

  // TRAINING REQUEST INSIDE A TRANSMIT RESET
  int     timed_linkctl;              // ps from the write's 40th rising SCK edge to the header at the pins
  time    spi_edge_time;              // set by tb_top
  bit     linkctl_now;                // set by tb_top
  bit     full_training_due;
  time    full_training_asked;
  int     relock_words;

  // COMMIT PROBE
  bit     probe_next;                 // the next TU is the probe

  // RETURN TRAINING
  int     last_ret_state = RET_SWEEP;
  int     return_words;               // training words since the last return_aligned copy
  int     settle_left;
  time    return_seen_at;             // the host saw the return training begin
  bit     intact_offered;             // an intact return_aligned copy since the training began
  int     linkctl_spoil;              // return_aligned copies still to send with a bad CRC
  longint linkctl_spoiled;
  int     return_fault_mode = -1;     // fault waiting for the return link to train
  int     return_fault_at;
  int     retrain_at_fault;
  bit     return_was_long;

  // RESULTS LOST ON THE RETURN LINK
  // Every charged frame answers with one record. A number whose record has
  // not arrived intact when a later one does, or when STATUS retired reaches
  // it, is lost, and the TU is sent again under a new number.
  logic [15:0] awaiting [$];
  logic [15:0] lost_seqs [$];          // losses not yet answered by a resend
  longint      results_lost;
  longint      resends;
  time         resend_wait_since;
  longint      cuts_at_start;
  int          armed_domain = -1;       // reset waiting for a full credit window
  bit          armed_frame;             // and for a RESULT frame on the wire
  bit          armed_fired;
  time         armed_since;

  // PHY
  localparam int DEPTH = 256;
  time          launch_time [DEPTH];
  logic [11:0]  launch_bits [DEPTH];
  longint       launched;
  event         launch_event;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("host_skew=%d", skew_limit));
    void'($value$plusargs("host_ppm=%f", drift_ppm));
    void'($value$plusargs("host_seed=%d", seed));
    void'($value$plusargs("host_stop=%d", stop_length));
    void'($value$plusargs("startup_wait=%d", startup_wait));
    for (int i = 0; i < 12; i++) begin
      skew[i] = int'($urandom(seed + 17 * i) % (2 * skew_limit + 1)) - skew_limit;
    end
    base_delay = 4 * int'(ui_nominal) + skew_limit;
    $display("host: skew limit %0d ps, drift %0.1f ppm, pair skews %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d ps",
             skew_limit, drift_ppm, skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7], skew[8],
             skew[9], skew[10], skew[11]);
  end

  // Word launch loop. Every bit is launched here, and the pair and clock
  // processes below play it out after their own delays.
  initial begin
    real next_edge, ui;
    logic [47:0] word;
    rx_clk_p = 1'b0;
    rx_data_p = '0;
    next_edge = 0.0;
    #1;
    forever begin
      if (stop_request != 0 && pending.size() == 0) begin
        int length;
        length = outage_length > 0 ? outage_length : stop_length;
        clock_stops++;
        tb_note($sformatf("host clock stopped for %0d ns", length / 1000));
        if (outage_length > 0) begin
          outage_start = $time + time'(base_delay) + time'(ui_nominal / 2.0);
          outage_end = outage_start + time'(length);
          outage_started = 1'b1;
          outage_length = 0;
        end
        #(length);
        stop_request = 0;
        next_edge = $realtime;
      end
      word = next_word();
      for (int b = 0; b < 4; b++) begin
        if (time'(next_edge) > $time) #(time'(next_edge) - $time);
        for (int i = 0; i < 12; i++) launch_bits[launched % DEPTH][i] = word[4 * i + b];
        launch_time[launched % DEPTH] = $time;
        launched++;
        ->launch_event;
        ui = ui_nominal * (1.0 + 1.0e-6 * drift_ppm * $sin(6.2831853 * $realtime / wander_period + wander_phase));
        next_edge = next_edge + ui;
      end
    end
  end

  for (genvar i = 0; i < 12; i++) begin : pair
    initial begin
      longint index;
      time target;
      index = 0;
      forever begin
        while (index >= launched) @(launch_event);
        target = launch_time[index % DEPTH] + time'(base_delay + skew[i]);
        if (target > $time) #(target - $time);
        rx_data_p[i] = launch_bits[index % DEPTH][i];
        index++;
      end
    end
  end

  // Centre-aligned forwarded clock, a quarter period after the data
  initial begin
    longint index;
    time target;
    index = 0;
    forever begin
      while (index >= launched) @(launch_event);
      target = launch_time[index % DEPTH] + base_delay + int'(ui_nominal / 2.0);
      if (target > $time) #(target - $time);
      rx_clk_p = ~rx_clk_p;
      index++;
    end
  end

  // Shift one pair by a whole UI to break alignment
  function automatic void shift_one_pair();
    skew[shift_pair] = skew[shift_pair] + int'(ui_nominal);
    pair_shifts++;
    tb_note($sformatf("host pair %0d shifted by one UI", shift_pair));
  endfunction

  // Delay one pair by a number of bit times and leave the others
  function automatic void delay_pair(int i, int bits);
    skew[i] = skew[i] + bits * int'(ui_nominal);
    pair_shifts++;
    delayed_pair = i;
    delayed_bits = bits;
    tb_note($sformatf("host pair %0d delayed by %0d bit times, traffic goes on", i, bits));
  endfunction

  // FRAMES BUILT BY THE HOST
  function automatic void push_word(logic [47:0] word, longint mark = -1);
    pending.push_back(word);
    pending_mark.push_back(mark);
  endfunction

  function automatic void push_header(logic [47:0] h0, logic [47:0] h1, logic [47:0] h2_high);
    logic [47:0] h2;
    h2 = {h2_high[47:16], 16'd0};
    h2[15:0] = header_crc(h0, h1, h2);
    push_word(h0);
    push_word(h1);
    push_word(h2);
  endfunction

  function automatic void push_idle();
    push_header(idle_h0(host_next), 48'd0, 48'd0);
    last_keepalive = words_sent;
  endfunction

  function automatic void push_linkctl(bit train_request, bit return_aligned);
    push_header({SYNC, 4'(FT_LINKCTL), 12'd0, 16'd0}, linkctl_h1(train_request, return_aligned), 48'd0);
    last_linkctl = words_sent;
    if (!return_aligned) return;
    if (linkctl_spoil > 0) begin
      // A copy before the board's 2,048th training word would be ignored anyway
      if ($time - return_seen_at < 64'(TRAINING_MIN) * 6_667)
        tb_error("the spoiled LINKCTL copy went out before the board's 2,048th return training word");
      pending[pending.size() - 1][0] = ~pending[pending.size() - 1][0];
      linkctl_spoil--;
      linkctl_spoiled++;
      tb_note("LINKCTL with return_aligned sent with a bad header CRC");
    end else begin
      intact_offered = 1'b1;
    end
  endfunction

  function automatic logic [47:0] training();
    train_words++;
    train_index++;
    return training_word(train_index - 1);
  endfunction

  // An idle word, with an IDLE frame now and then so that the board sees the
  // host's next number and keeps its hunting counter clear. While the last
  // header sent was bad only zeros go out, as the stream's own hunting
  // accounting assumes.
  function automatic logic [47:0] idle_word();
    if (!hunting && words_sent - last_keepalive >= (serial ? serial_spacing : keepalive_words)) begin
      push_idle();
      return pop_pending();
    end
    return 48'd0;
  endfunction

  // Mark -2 is the header of the timed LINKCTL frame
  function automatic logic [47:0] pop_pending();
    longint mark;
    mark = pending_mark.pop_front();
    if (mark >= 0) coef_sent[mark] = $time;
    if (probe_armed && probe_word_time == 0 && mark == ((longint'(probe_epoch) << 16) | longint'(probe_seq)))
      probe_word_time = $time + time'(4.0 * ui_nominal) + time'(base_delay);
    if (mark == -2) timed_header();
    return pending.pop_front();
  endfunction

  // The LINKCTL header must reach the board 0.3 to 1.24 us after the 40th
  // rising SCK edge of the CONTROL write, inside the transmit reset
  function automatic void timed_header();
    time first, last;
    if (spi_edge_time == 0) begin
      tb_error("the timed LINKCTL went out before the CONTROL write's 40th rising SCK edge was seen");
      return;
    end
    first = $time + time'(base_delay - skew_limit);
    last = $time + time'(12.0 * ui_nominal) + time'(base_delay + skew_limit);
    tb_note($sformatf("LINKCTL with the training request reaches the board %0d to %0d ns after the 40th rising SCK edge",
                      (first - spi_edge_time) / 1000, (last - spi_edge_time) / 1000));
    if (first < spi_edge_time + 300_000 || last > spi_edge_time + 1_240_000)
      tb_error("the LINKCTL header missed the window of 0.3 to 1.24 us after the 40th rising SCK edge");
  endfunction

  // STATUS HANDLING
  function automatic void on_status();
    status_seen = st_count;
    if (await_fresh_status) begin
      if (st_retired != 16'hFFFF) return;
      await_fresh_status = 1'b0;
    end

    // Records that retired has passed without arriving intact are lost
    take_intact();
    while (awaiting.size() > 0 && 16'(st_retired - awaiting[0]) < 16'h8000)
      result_lost(awaiting.pop_front(), "STATUS retired passed it");

    // Credits return by retired sequence number
    while (in_flight.size() > 0 && 16'(st_retired - in_flight[0].seq) < 16'h8000) begin
      units_used -= in_flight[0].cost;
      void'(in_flight.pop_front());
    end

    if (!st_aligned) episode_evidence = 1'b1;
    if (st_retrain != episode_retrain) episode_evidence = 1'b1;

    // The first STATUS after a fault in return training tells the host what the board did
    if (state == H_RETURN_FAULT) begin
      tb_note($sformatf("STATUS after the fault in return training: aligned %0d, %0d retrains since the fault",
                        st_aligned, st_retrain - retrain_at_fault));
      if (st_aligned) begin
        resume_after_fault();
        state = H_RUN;
        last_keepalive = words_sent - keepalive_words;
      end else begin
        start_training(1'b1);
      end
      return;
    end
    if (!st_aligned && state == H_RUN && loss_awaited) begin
      tb_note($sformatf("STATUS reports the receiver not aligned %0d ns after the pair delay, %0d TU headers sent into it",
                        ($time - fault_time) / 1000, probes_sent));
      loss_awaited = 1'b0;
      start_training(1'b1);
    end else if (!st_aligned && state == H_RUN) begin
      tb_error("STATUS reports the board receiver not aligned without a fault being caused");
      start_training(1'b1);
    end else if (!st_aligned && state == H_WAIT_RETRAIN) begin
      tb_note($sformatf("STATUS reports the receiver not aligned after %0d ns", ($time - wait_start) / 1000));
      start_training(1'b1);
    end
  endfunction

  // Without STATUS the host can only train for long enough and then offer
  // return_aligned, as it does after its own start
  function automatic void blind_training(time hold);
    pending.delete();
    pending_mark.delete();
    state = H_START;
    train_words = 0;
    start_hold_until = $time + hold;
    hunting = 1'b0;
  endfunction

  // STATUS is needed to leave this state, so a return link that stays in
  // training (a fault on each link at once) sends the host back to start-up
  function automatic bit status_blind();
    if (ret_state == RET_DATA) begin
      blind_since = 0;
      return 1'b0;
    end
    if (blind_since == 0) blind_since = $time;
    if ($time - blind_since < 10_000_000) return 1'b0;
    tb_warning("no STATUS for 10 us while STATUS is awaited, host falls back to start-up training");
    blind_since = 0;
    blind_training(30_000_000);
    return 1'b1;
  endfunction

  function automatic void resume_after_fault();
    if (fault_time == 0) return;
    if ($time - fault_time > worst_resume) worst_resume = $time - fault_time;
    if ($time - fault_time > 100_000_000)
      tb_error($sformatf("traffic resumed %0d us after the fault, above 100 us", ($time - fault_time) / 1_000_000));
    fault_time = 0;
  endfunction

  function automatic void start_training(bit evidence);
    pending.delete();
    pending_mark.delete();
    state = H_TRAIN;
    train_words = 0;
    episode_evidence = evidence;
    episode_retrain = st_retrain;
    episode_start = $time;
    hunting = 1'b0;
  endfunction

  // A TABLE never carries a tag that a bank may still hold: the tag of the
  // bank's last TABLE_OK and of every later TABLE into it not yet answered.
  function automatic void take_answers();
    while (result_answers.size() > 0) begin
      answer_t answer;
      answer = result_answers.pop_front();
      while (tables_open.size() > 0 && 16'(answer.seq - tables_open[0].seq) < 16'h8000) begin
        table_sent_t done;
        done = tables_open.pop_front();
        if (done.seq == answer.seq && answer.status == ST_TABLE_OK) begin
          held_valid[done.bank] = 1'b1;
          held_tag[done.bank] = done.tag;
        end
      end
    end
  endfunction

  function automatic bit tag_may_change(logic [7:0] tag);
    foreach (tables_open[i]) begin
      if (tables_open[i].tag == tag) return 1'b1;
      if (held_valid[tables_open[i].bank] && held_tag[tables_open[i].bank] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Returns 0 while the host must wait for a TABLE record before this TABLE
  function automatic bit table_tag_rule(logic [7:0] tag, logic [15:0] seq);
    take_answers();
    if (tag_may_change(tag)) begin
      if (tag_wait_since == 0) begin
        tag_wait_since = $time;
        tag_waits++;
      end
      if ($time - tag_wait_since < 20_000_000) return 1'b0;
      tb_warning($sformatf("TABLE seq %0d waited 20 us for the record that frees tag %0d", seq, tag));
    end
    tag_wait_since = 0;
    tag_checks++;
    foreach (tables_open[i])
      if (tables_open[i].tag == tag)
        tb_error($sformatf("TABLE seq %0d carries tag %0d while TABLE seq %0d with that tag is not answered", seq, tag,
                           tables_open[i].seq));
    for (int b = 0; b < 2; b++)
      if (held_valid[b] && held_tag[b] == tag)
        tb_error($sformatf("TABLE seq %0d carries tag %0d, which bank %0d still holds", seq, tag, b));
    return 1'b1;
  endfunction

  function automatic bit tag_in_flight(logic [7:0] tag);
    if (!tag_used[tag]) return 1'b0;
    foreach (in_flight[i]) if (in_flight[i].seq == tag_last_seq[tag]) return 1'b1;
    return 1'b0;
  endfunction

  // ITEM FILE
  function automatic void read_item();
    int count;
    string kind;
    have_item = 1'b0;
    if (!file_tried) begin
      file_tried = 1'b1;
      if (host_file != "") file = $fopen(host_file, "r");
      if (file == 0) tb_error($sformatf("cannot open the host item file '%s'", host_file));
    end
    if (file == 0) return;
    count = $fscanf(file, " %s", kind);
    while (count == 1 && kind.substr(0, 0) == "#") begin
      string text;
      void'($fgets(text, file));
      count = $fscanf(file, " %s", kind);
    end
    if (count != 1) begin
      tb_error("host item file ends without an end-of-run line");
      run_done = 1'b1;
      $fclose(file);
      file = 0;
      return;
    end
    item_kind = kind;
    have_item = 1'b1;
    if (kind == "F") begin
      logic [15:0] seq;
      count = $fscanf(file, " %d %h %d %d %d %d", item_type, seq, item_cost, item_count, item_flags, item_last_coef);
      item_seq = seq;
      item_words.delete();
      for (int w = 0; w < item_count; w++) begin
        logic [47:0] word;
        string tag;
        count = $fscanf(file, " %s %h", tag, word);
        item_words.push_back(word);
      end
    end else if (kind == "W") begin
      logic [47:0] word;
      count = $fscanf(file, " %h", word);
      item_words.delete();
      item_words.push_back(word);
    end else if (kind == "E") begin
      string name;
      count = $fscanf(file, " %s %d", name, item_arg);
      item_event = name;
    end else if (kind == "C") begin
      string name;
      count = $fscanf(file, " %s %d %d %d", name, item_arg, case_timeout, case_rate_target);
      item_event = name;
    end else if (kind == "Q") begin
      have_item = 1'b1;
    end else if (kind == "X") begin
      have_item = 1'b1;
    end else begin
      tb_error($sformatf("host item file: unknown line kind '%s'", kind));
      have_item = 1'b0;
    end
  endfunction

  // Start the frame in the current item, or return 0 when it must wait
  function automatic bit start_frame();
    bit charge, skip;
    int gap;
    gap = int'(16'(item_seq - host_next));
    charge = item_cost > 0;
    skip = (item_flags & FRAME_LOST) || ((item_flags & FRAME_PROBE) && !loss_awaited);
    if (serial && charge && !skip && awaiting.size() > 0) return 1'b0;
    if (charge && (units_used + item_cost > CREDIT_UNITS || in_flight.size() >= CREDIT_FRAMES)) begin
      if (!stalled) begin
        stalled = 1'b1;
        stalled_since = $time;
        credit_stalls++;
      end
      return 1'b0;
    end
    if (item_type == FT_TABLE && (item_flags & 1)) begin
      int bank;
      bank = int'(item_words[1][39]);
      if (bank_valid[bank] && bank_tag[bank] != item_words[1][47:40] && tag_in_flight(bank_tag[bank])) begin
        if (!bank_waiting) bank_waits++;
        bank_waiting = 1'b1;
        return 1'b0;
      end
      bank_waiting = 1'b0;
      if (charge && !table_tag_rule(item_words[1][47:40], item_seq)) return 1'b0;
    end
    // A resend goes out once the loss rule has found the record it replaces
    if (item_flags & 4) begin
      if (lost_seqs.size() == 0) begin
        if (resend_wait_since == 0) resend_wait_since = $time;
        if ($time - resend_wait_since < 60_000_000) return 1'b0;
        tb_error("a resend is due, but no RESULT was taken as lost within 60 us");
      end else begin
        tb_note($sformatf("TU of lost seq %0d sent again as seq %0d", lost_seqs[0], item_seq));
        void'(lost_seqs.pop_front());
      end
      resend_wait_since = 0;
      resends++;
    end
    if (stalled) begin
      stalled = 1'b0;
      credit_stall_time += $time - stalled_since;
    end

    if (charge) begin
      in_flight.push_back('{item_seq, item_cost});
      units_used += item_cost;
      awaiting.push_back(item_seq);
    end
    if ((item_type == FT_TU || item_type == FT_TABLE) && gap <= 512) host_next = item_seq + 16'd1;
    if (item_type == FT_IDLE && gap <= 512) host_next = item_seq;
    if (item_type == FT_LINKCTL && (item_flags & 1) && item_words[1][47]) begin
      ask_return_training();
      train_requests++;
    end
    if (item_type == FT_TU) begin
      tus_sent++;
      if (item_flags & 1) begin
        tag_used[item_words[1][47:40]] = 1'b1;
        tag_last_seq[item_words[1][47:40]] = item_seq;
        coefficients_sent += 1 << (int'(item_words[1][33:31]) + int'(item_words[1][30:28]));
      end
    end
    if (item_type == FT_TABLE && (item_flags & 1)) begin
      bank_valid[item_words[1][39]] = 1'b1;
      bank_tag[item_words[1][39]] = item_words[1][47:40];
      if (charge) tables_open.push_back('{item_seq, item_words[1][47:40], int'(item_words[1][39])});
    end
    if (probe_next && item_type == FT_TU) begin
      probe_next = 1'b0;
      probe_armed = 1'b1;
      probe_seq = item_seq;
      probe_epoch = epoch;
      probe_word_time = 0;
      probe_e_time = 0;
      probe_result_time = 0;
    end
    frames_sent++;
    if (skip) return 1'b1;  // lost whole in an outage, or a probe after the loss: never on the wire
    if (item_flags & FRAME_PROBE) probes_sent++;
    hunting = !(item_flags & 1);
    foreach (item_words[w])
      push_word(item_words[w], (w == item_last_coef) ? ((longint'(epoch) << 16) | longint'(item_seq)) : -1);
    if (item_flags & 1) last_keepalive = words_sent;
    return 1'b1;
  endfunction

  function automatic void restart_epoch();
    in_flight.delete();
    units_used = 0;
    host_next = 16'd0;
    bank_valid[0] = 1'b0;
    bank_valid[1] = 1'b0;
    foreach (tag_used[t]) tag_used[t] = 1'b0;
    tables_open.delete();
    awaiting.delete();
    lost_seqs.delete();
    held_valid[0] = 1'b0;
    held_valid[1] = 1'b0;
    result_answers.delete();
    tag_wait_since = 0;
    await_fresh_status = 1'b1;
    hunting = 1'b0;
  endfunction

  function automatic void request_reset(int domain);
    spi_request = domain;
    spi_busy = 1'b1;
    state = H_WAIT_SPI;
    wait_start = $time;
  endfunction

  // One item step in the running state. Returns 1 with a word in pending,
  // or 0 to send an idle word.
  function automatic bit run_item();
    if (!items_enabled) return 1'b0;
    if (!have_item) read_item();
    if (!have_item) return 1'b0;
    if (item_kind == "F") begin
      if (!start_frame()) return 1'b0;
      have_item = 1'b0;
      return pending.size() > 0;
    end
    if (item_kind == "W") begin
      push_word(item_words[0]);
      have_item = 1'b0;
      return 1'b1;
    end
    if (item_kind == "C") begin
      case_name = item_event;
      reset_case_figures();
      credit_stalls = 0;
      worst_resume = 0;
      linkctl_spoiled = 0;
      tag_checks = 0;
      tag_waits = 0;
      bank_waits = 0;
      case_flags = item_arg;
      cuts_at_start = ret_frames_cut;
      case_started = 1'b1;
      have_item = 1'b0;
      return 1'b0;
    end
    if (item_kind == "X") begin
      if (in_flight.size() == 0) begin
        if ((case_flags & CASE_FRAME_CUT) != 0 && ret_frames_cut == cuts_at_start)
          tb_error("no RESULT frame was on the wire when the return link trained");
        have_item = 1'b0;
        case_done = 1'b1;
        case_go = 1'b0;
        state = H_CASE_END;
      end
      return 1'b0;
    end
    if (item_kind == "Q") begin
      have_item = 1'b0;
      run_done = 1'b1;
      state = H_CASE_END;
      case_go = 1'b0;
      return 1'b0;
    end

    // A fault or reset is caused only with STATUS visible, one at a time
    if ((item_event == "RX_FAULT" || item_event == "RESET" || item_event == "LANE_RESET" || item_event == "PAIR_DELAY" ||
         item_event == "TRAIN_IN_RESET") &&
        (ret_state != RET_DATA || ret_training_expected))
      return 1'b0;

    // In serial traffic a fault waits for the last record, so that no frame is on the wire
    if (serial && awaiting.size() > 0 && (item_event == "PAIR_DELAY" || item_event == "RX_FAULT")) return 1'b0;

    // Events
    have_item = 1'b0;
    case (item_event)
      "GAP": gap_left = item_arg;
      "PAUSE": pause_left = item_arg;
      "DRAIN": begin
        if (in_flight.size() > 0) have_item = 1'b1;
      end
      "RX_FAULT": begin
        fault_time = $time;
        if (item_arg == 1) begin
          shift_one_pair();
          shift_idles = 1'b1;
          state = H_WAIT_RETRAIN;
          wait_start = $time;
        end else begin
          // Let the receive pipeline take the words already sent, then stop
          for (int w = 0; w < 16; w++) push_word(48'd0);
          stop_request = 1;
          state = H_WAIT_RETRAIN;
          shift_idles = 1'b0;
          wait_start = $time;
        end
        hunting = 1'b0;
      end
      "RETRAIN": begin
        fault_time = $time;
        state = H_WAIT_RETRAIN;
        shift_idles = 1'b0;
        wait_start = $time;
        hunting = 1'b0;
      end
      "LANE_RESET": request_reset(RESET_LANE);
      "RESET": begin
        if (item_arg == RESET_TX) begin
          spi_request = RESET_TX;
          spi_busy = 1'b1;
          ask_return_training();
        end else begin
          request_reset(item_arg);
        end
      end
      "LINKCTL_LOSS": linkctl_spoil = item_arg;

      // Pair arg / 10 delayed by arg % 10 bit times with the traffic going on
      "PAIR_DELAY": begin
        fault_time = $time;
        delay_pair(item_arg / 10, item_arg % 10);
        loss_awaited = 1'b1;
        probes_sent = 0;
        results_at_fault = results_total;
      end
      "SERIAL": serial = item_arg != 0;
      "AWAIT_LOSS": begin
        if (loss_awaited) have_item = 1'b1;
      end

      // CONTROL = tx and a LINKCTL with the training request arg ns after the
      // write's 40th rising SCK edge. tb_top times the frame.
      "TRAIN_IN_RESET": begin
        spi_request = RESET_TX;
        spi_busy = 1'b1;
        ask_return_training();
        timed_linkctl = item_arg * 1000;
        spi_edge_time = 0;
        full_training_due = 1'b1;
        full_training_asked = $time;
        relock_words = 0;
      end

      // The next clock stop lasts arg ns, with IRQ_STATUS cleared before it
      "STOP_PROBE": begin
        outage_length = item_arg * 1000;
        request_reset(REQUEST_IRQ_CLEAR);
      end

      // WORST_LATENCY read before the next TU, which is timed
      "COMMIT_PROBE": begin
        probe_next = 1'b1;
        request_reset(REQUEST_LATENCY);
      end
      "CORRUPT_RESULT": corrupt_key = (longint'(epoch) << 16) | longint'(item_arg);

      // A reset of domain arg / 10 that fires once the host is out of
      // credits, and with arg % 10 = 1 only with a RESULT frame on the wire.
      // RESET_FIRED holds the stream until it has.
      "ARM_RESET": begin
        armed_domain = item_arg / 10;
        armed_frame = (item_arg % 10) == 1;
        armed_fired = 1'b0;
        armed_since = $time;
      end
      "RESET_FIRED": begin
        if (armed_domain >= 0 && !armed_fired) begin
          if ($time - armed_since < 400_000_000) begin
            have_item = 1'b1;
          end else begin
            tb_error("the armed reset never found the credit window full");
            armed_domain = -1;
          end
        end else begin
          armed_domain = -1;
        end
      end
      "TRAINING_STOP", "TRAINING_SHIFT": begin
        return_fault_mode = item_event == "TRAINING_SHIFT";
        return_fault_at = item_arg;
      end
      "TRAIN_REQUEST": begin
        ret_training_expected = 1'b1;
        train_requests++;
        push_linkctl(1'b1, 1'b0);
        return 1'b1;
      end
      default: tb_error($sformatf("host item file: unknown event '%s'", item_event));
    endcase
    return 1'b0;
  endfunction

  // NEXT WORD
  function automatic logic [47:0] next_word();
    logic [47:0] word;
    word = choose_word();
    words_sent++;
    if (log_words) sent_log.push_back(word);
    return word;
  endfunction

  function automatic void ask_return_training();
    ret_training_expected = 1'b1;
    training_asked = $time;
    trainings_at_ask = ret_trainings;
  endfunction

  // Training of the return link longer than a transmit relock. The host's
  // own receiver is lost in a sweep, or follows the training.
  function automatic bit return_long();
    return ret_state == RET_SWEEP || (ret_state == RET_TRAINING && ret_training_words >= RETURN_LONG);
  endfunction

  // The loss rule, applied to records in the order they arrive and to STATUS retired
  function automatic void take_intact();
    while (intact_seqs.size() > 0) begin
      longint key;
      key = intact_seqs.pop_front();
      if (key >> 16 != longint'(epoch)) continue;
      while (awaiting.size() > 0 && awaiting[0] != key[15:0] && 16'(key[15:0] - awaiting[0]) < 16'h8000)
        result_lost(awaiting.pop_front(), "a later record arrived");
      if (awaiting.size() > 0 && awaiting[0] == key[15:0]) void'(awaiting.pop_front());

      // Credits return by intact RESULT as well
      while (in_flight.size() > 0 && 16'(key[15:0] - in_flight[0].seq) < 16'h8000) begin
        units_used -= in_flight[0].cost;
        void'(in_flight.pop_front());
      end
    end
  endfunction

  function automatic void result_lost(logic [15:0] seq, string why);
    bit planted;
    results_lost++;
    lost_seqs.push_back(seq);
    planted = 1'b0;
    foreach (planted_seqs[i]) if (planted_seqs[i] == ((longint'(epoch) << 16) | longint'(seq))) planted = 1'b1;
    if (!planted) tb_error($sformatf("RESULT seq %0d lost on the return link (%s)", seq, why));
    else tb_note($sformatf("RESULT seq %0d taken as lost (%s), the TU goes again under a new number", seq, why));
  endfunction

  // While the return link trains the host sees no STATUS, so it sends a
  // block of training before every return_aligned copy. The zeros after a copy
  // give the board time to leave training before more training words arrive,
  // which its receiver would count against alignment.
  function automatic logic [47:0] return_training_word();
    if (settle_left > 0) begin
      settle_left--;
      return 48'd0;
    end
    if (return_fault_mode >= 0 && ret_state == RET_TRAINING && return_words >= return_fault_at) begin
      fault_time = $time;
      wait_start = $time;
      retrain_at_fault = st_retrain;
      if (return_fault_mode == 1) shift_one_pair();
      else stop_request = 1;
      tb_note($sformatf("receive fault caused while the return link trains, %0d training words into the block",
                        return_words));
      return_fault_mode = -1;
      state = H_RETURN_FAULT;
    end
    if (ret_state == RET_TRAINING && return_words >= return_block) begin
      push_linkctl(1'b0, 1'b1);
      linkctl_tries++;
      return_words = 0;
      settle_left = return_settle;
      return pop_pending();
    end
    return_words++;
    return training();
  endfunction

  function automatic logic [47:0] choose_word();
    take_intact();
    if (st_count != status_seen) on_status();

    // Return training begun or ended. A short one after a transmit reset
    // alone needs no return_aligned.
    if (ret_state != RET_DATA && last_ret_state == RET_DATA) begin
      return_words = 0;
      settle_left = 0;
      intact_offered = 1'b0;
      return_seen_at = $time;
      return_was_long = 1'b0;
      linkctl_tries = 0;
    end
    if (return_long()) return_was_long = 1'b1;
    if (full_training_due && return_long() && $time > full_training_asked) begin
      tb_note("full training of the return link after the request inside the transmit reset");
      full_training_due = 1'b0;
    end
    if (ret_state == RET_DATA && last_ret_state != RET_DATA && state != H_START && state != H_LINKCTL) begin
      if (return_was_long && !intact_offered)
        tb_error("the return link left training with no intact LINKCTL return_aligned sent");
      if (!return_was_long) begin
        tb_note($sformatf("return link back after a relock of %0d training words", ret_training_words));
        relock_words = ret_training_words;
      end
      if (linkctl_spoil > 0) tb_error("the return link left training before the spoiled LINKCTL copy was sent");
      if (return_fault_mode >= 0) tb_error("the return link left training before the receive fault was caused");
      linkctl_spoil = 0;
      return_fault_mode = -1;
    end
    last_ret_state = ret_state;
    if (full_training_due && $time - full_training_asked > 30_000_000) begin
      tb_error($sformatf("no full training of the return link within 30 us of the training request inside the transmit reset, %s",
                         relock_words > 0 ? $sformatf("only a relock of %0d training words", relock_words) : "no relock either"));
      full_training_due = 1'b0;
    end
    if (ret_training_expected && training_asked != 0 && ret_state == RET_DATA && ret_trainings == trainings_at_ask &&
        $time - training_asked > 30_000_000) begin
      tb_error("the return link did not train within 30 us of the request or transmit reset");
      ret_training_expected = 1'b0;
      training_asked = 0;
    end

    // The timed LINKCTL goes out behind the frame in progress
    if (linkctl_now) begin
      linkctl_now = 1'b0;
      timed_linkctl = 0;
      train_requests++;
      push_linkctl(1'b1, 1'b0);
      pending_mark[pending.size() - 3] = -2;
    end

    // Frames already begun go out whole
    if (pending.size() > 0 && state != H_TRAIN && state != H_START) return pop_pending();

    // While the return link trains the host starts no frame and follows the
    // specification's return training rule
    if (return_long() && state != H_START && state != H_LINKCTL) return return_training_word();

    case (state)
      // Own start: 2,048 training words and the start-up wait, then a copy
      // once the host's receiver has aligned, 64 zero words, and another
      // block while the return link still trains
      H_START: begin
        if (train_words >= TRAINING_MIN && $time >= start_hold_until && ret_state == RET_TRAINING) begin
          state = H_LINKCTL;
          linkctl_tries++;
          status_at_linkctl = st_count;
          settle_left = return_settle;
          push_linkctl(1'b0, 1'b1);
          return pop_pending();
        end
        return training();
      end

      H_LINKCTL: begin
        if (ret_state == RET_DATA && st_count != status_at_linkctl) begin
          linkctl_tries = 0;
          if (st_aligned) begin
            tb_note("link up, STATUS reports the board receiver aligned");
            state = H_RUN;
          end else begin
            start_training(1'b1);
            return training();
          end
          return 48'd0;
        end
        if (settle_left > 0) begin
          settle_left--;
          return 48'd0;
        end
        if (ret_state != RET_DATA) begin
          if (linkctl_tries >= 8) begin
            tb_warning("no STATUS after eight LINKCTL frames, training again");
            linkctl_tries = 0;
            blind_training(20_000_000);
            return training();
          end
          state = H_START;
          train_words = 0;
          return training();
        end
        return 48'd0;
      end

      H_TRAIN: begin
        if (status_blind()) return training();
        if (train_words >= TRAINING_MIN && st_aligned && episode_evidence && ret_state == RET_DATA) begin
          tb_note($sformatf("training done after %0d words (%0d ns), resuming", train_words, ($time - episode_start) / 1000));
          if (fault_time != 0) begin
            if ($time - fault_time > worst_resume) worst_resume = $time - fault_time;
            if ($time - fault_time > 100_000_000)
              tb_error($sformatf("traffic resumed %0d us after the fault, above 100 us", ($time - fault_time) / 1_000_000));
            fault_time = 0;
          end
          state = H_RUN;
          last_keepalive = words_sent - keepalive_words;
          return idle_word();
        end
        return training();
      end

      H_WAIT_RETRAIN: begin
        if (status_blind()) return training();
        if ($time - wait_start > retrain_timeout) begin
          tb_error("the board receiver did not report a loss of alignment after the fault");
          start_training(1'b1);
          return training();
        end
        if (shift_idles && (words_sent % 8) == 0) begin
          push_idle();
          return pop_pending();
        end
        return 48'd0;
      end

      H_WAIT_SPI: begin
        if (!spi_busy && $time >= resume_time) begin
          case (spi_request)
            RESET_RX: begin
              spi_request = -1;
              fault_time = $time;
              start_training(1'b0);
              return training();
            end
            RESET_CORE: restart_epoch();
            default: ;
          endcase
          spi_request = -1;
          state = H_RUN;
          last_keepalive = words_sent - keepalive_words;
        end

        // An IDLE frame would carry a number from before the core reset
        if (spi_request == RESET_CORE) return 48'd0;
        return idle_word();
      end

      H_RETURN_FAULT: begin
        if ($time - wait_start > retrain_timeout) begin
          tb_error("no STATUS after the receive fault in return training");
          start_training(1'b1);
          return training();
        end
        return 48'd0;
      end

      H_CASE_END: begin
        if (case_go && !run_done) state = H_RUN;
        return idle_word();
      end

      default: ;
    endcase

    // Running
    if (loss_awaited && $time - fault_time > 100_000_000) begin
      tb_error($sformatf("the board receiver kept its alignment for 100 us after pair %0d was delayed by %0d bit times, %0d TU headers sent into the fault and %0d records back",
                         delayed_pair, delayed_bits, probes_sent, results_total - results_at_fault));
      loss_awaited = 1'b0;
      fault_time = 0;
      start_training(1'b0);
      return training();
    end
    if (armed_domain >= 0 && !armed_fired && stalled && ret_state == RET_DATA && !ret_training_expected &&
        (!armed_frame || ret_frame_words >= 4)) begin
      armed_fired = 1'b1;
      tb_note($sformatf("credit window full (%0d units), %0d words of a RESULT frame received, reset fires",
                        units_used, ret_frame_words));
      if (armed_domain == RESET_TX) begin
        spi_request = RESET_TX;
        spi_busy = 1'b1;
        ask_return_training();
      end else begin
        request_reset(armed_domain);
        return idle_word();
      end
    end
    if (gap_left > 0) begin
      gap_left--;
      return 48'd0;
    end

    // No frame may delay the timed LINKCTL
    if (timed_linkctl > 0) return idle_word();
    if (pause_left > 0) begin
      pause_left--;
      return idle_word();
    end
    for (int step = 0; step < 4; step++) begin
      if (run_item()) return pop_pending();
      if (state != H_RUN || gap_left > 0 || pause_left > 0 || stop_request != 0 || have_item) break;
    end
    if (pending.size() > 0) return pop_pending();
    return idle_word();
  endfunction

  initial void'($value$plusargs("host_file=%s", host_file));

endmodule
