// Rate probes that only observe the board: lane, dispatch, store, copy bus, packer and return link shares.
module tb_probe;

  bit on;                              // a rate case is running
  bit stopped;                         // the host has sent its last TU of the case

  // DISPATCH STATES
  localparam int F_HEAD = 0, F_GAP = 1, F_STREAM = 2;

  // LANE CLOCK COUNTS: CORE SIDE
  longint core_clocks;
  longint front_empty, front_decode, front_room, front_stream, front_stream_gap, front_other;
  longint store_words, store_frames, store_two;
  longint copy_bus, copy_waiting;
  longint used_words, used_records, host_units, host_stalled;
  longint dispatched, dispatched_coefficients;
  longint feed_empty, feed_lane_wait, feed_words, feed_data_wait, feed_gap, stage_fill, queue_fill;
  longint lane_wait_credit [6], lane_wait_block [6], lane_wait_down [6];

  // LANE CLOCK COUNTS: LANES
  longint lane_clocks;
  longint lane_scan [6], lane_idle [6], lane_idle_empty [6], lane_idle_feeding [6], lane_idle_other [6];
  longint lane_wait_starved;           // dispatch waits for a lane while some lane has nothing to scan

  // TRANSMIT CLOCK COUNTS
  longint tx_clocks, packer_emit, packer_write;
  longint tx_slots, tx_result, tx_underrun;

  // WHOLE CASE AND HOST
  time    window_start, window_end;
  longint case_dispatched, case_dispatched_coefficients;
  longint case_live;                   // ps summed over the lanes
  time    last_lane_edge;
  longint host_tus_before, host_coefficients_before;
  longint charged_frames, charged_units, frames_held;
  logic [15:0] last_tail;              // newest seq in the host's in-flight list

  // MEASUREMENT WINDOW
  // With +rate_warmup_us and +rate_window_us the rates are taken at both
  // ends over a fixed window after the warm-up, and the lower one is held
  // against the case's target. The output side counts the TUs of every
  // RESULT frame that leaves the transmitter, OK_EMPTY included.
  int     warmup_us;
  int     length_us;
  bit     measure;                     // a window is set for this run
  bit     measure_open, measure_done;
  time    measure_start, measure_end;
  longint in_before, words_before, stalls_before;
  longint in_during, out_during, words_during, stalls_during;
  longint measure_clocks, measure_held, measure_stalled, measure_frames_held;
  longint measure_units, measure_frames, measure_tu_words;
  longint last_tus, last_coefficients;

  initial begin
    bit has_warmup, has_length;
    has_warmup = $value$plusargs("rate_warmup_us=%d", warmup_us);
    has_length = $value$plusargs("rate_window_us=%d", length_us);
    measure = has_warmup && has_length;
    if (has_warmup != has_length || (measure && (warmup_us < 0 || length_us <= 0)))
      $fatal(1, "rate probes: +rate_warmup_us and +rate_window_us must be given together, with a window above 0");
  end

  // FRAME STEPS
  // Every frame of the case is stamped at each step from its charge to the
  // STATUS that frees it. Events after the admission carry the record slot.
  localparam int T_CHARGE = 0, T_CLOSE = 1, T_VISIBLE = 2, T_ADMIT = 3, T_LANE = 4, T_TAKEN = 5, T_START = 6,
                 T_POST = 7, T_GRANT = 8, T_COPIED = 9, T_PACKED = 10, T_SENT = 11, T_RETIRED = 12, STEPS = 13;

  time         stamp [65536][STEPS];
  int          frame_cost [65536];
  int          frame_size [65536];     // coded coefficients, 0 for a TABLE
  int          slot_seq [512];
  int          desc_seq [1024];
  logic [9:0]  desc_seen;
  logic [15:0] charged_seqs [$];       // charged in the case, in order
  int          charge_index [65536];   // position of the newest charge of a number in charged_seqs
  logic [15:0] unretired [$];          // charged and not yet freed

  function automatic void clear();
    core_clocks = 0;
    front_empty = 0; front_decode = 0; front_room = 0; front_stream = 0; front_stream_gap = 0; front_other = 0;
    store_words = 0; store_frames = 0; store_two = 0;
    copy_bus = 0; copy_waiting = 0;
    used_words = 0; used_records = 0; host_units = 0; host_stalled = 0;
    dispatched = 0; dispatched_coefficients = 0;
    feed_empty = 0; feed_lane_wait = 0; feed_words = 0; feed_data_wait = 0; feed_gap = 0; stage_fill = 0; queue_fill = 0;
    lane_clocks = 0;
    lane_wait_starved = 0;
    tx_clocks = 0; packer_emit = 0; packer_write = 0;
    tx_slots = 0; tx_result = 0; tx_underrun = 0;
    for (int l = 0; l < 6; l++) begin
      lane_wait_credit[l] = 0; lane_wait_block[l] = 0; lane_wait_down[l] = 0;
      lane_scan[l] = 0; lane_idle[l] = 0; lane_idle_empty[l] = 0; lane_idle_feeding[l] = 0; lane_idle_other[l] = 0;
    end
  endfunction

  // WINDOW
  // The window opens when the host reads the case line. The driver's own
  // start call comes only after its SPI counter reads (about 100 us), by
  // which time a short case has already been sent.
  localparam int CASE_RATE = 4;

  always @(posedge tb_top.u_host.case_started) begin
    if ((tb_top.u_host.case_flags & CASE_RATE) != 0) begin
      clear();
      case_dispatched = 0;
      case_dispatched_coefficients = 0;
      case_live = 0;
      host_tus_before = tb_top.u_host.tus_sent;
      host_coefficients_before = tb_top.u_host.coefficients_sent;
      charged_frames = 0;
      charged_units = 0;
      frames_held = 0;
      last_tail = tb_top.u_host.in_flight.size() == 0 ? 16'(tb_top.u_host.host_next - 16'd1) : flight_tail();
      window_start = $time;
      window_end = $time;
      on = 1'b1;
      stopped = 1'b0;

      foreach (slot_seq[k]) slot_seq[k] = -1;
      foreach (desc_seq[k]) desc_seq[k] = -1;
      desc_seen = binary10(tb_top.u_dut.u_store.desc_wgray_at_r);
      charged_seqs.delete();
      unretired.delete();
      last_tus = tb_top.u_host.tus_sent;
      last_coefficients = tb_top.u_host.coefficients_sent;
      measure_open = 1'b0;
      measure_done = 1'b0;
      measure_start = $time + 64'(warmup_us) * 1_000_000;
      measure_end = measure_start + 64'(length_us) * 1_000_000;
      measure_clocks = 0; measure_held = 0; measure_stalled = 0; measure_frames_held = 0;
      measure_units = 0; measure_frames = 0; measure_tu_words = 0;
    end
  end

  function automatic void start();
    if (!on) tb_pkg::tb_error("rate probes: the window did not open at the host's case line");
  endfunction

  // The window closes when the host reaches the end of the case, so the
  // final drain is left out.
  always @(posedge tb_top.u_host.rx_clk_p) begin
    if (on && !stopped && tb_top.u_host.have_item && tb_top.u_host.item_kind == "X") begin
      stopped = 1'b1;
      window_end = $time;
    end
  end

  // HOST CREDITS
  // A frame is charged when it joins the tail of the host's in-flight list,
  // and the hold time follows from the mean held over the window.
  function automatic logic [15:0] flight_tail();
    int size = tb_top.u_host.in_flight.size();
    return size == 0 ? last_tail : tb_top.u_host.in_flight[size - 1].seq;
  endfunction

  always @(posedge tb_top.u_host.rx_clk_p) begin
    if (on && !stopped && flight_tail() != last_tail) begin
      logic [15:0] seq;
      seq = flight_tail();
      last_tail = seq;

      // The cost field of the host's list reads as 0 through the hierarchical
      // reference, so the cost is rebuilt from the frame's coefficient count.
      frame_size[seq] = 0;
      if (tb_top.u_host.tus_sent != last_tus) frame_size[seq] = int'(tb_top.u_host.coefficients_sent - last_coefficients);
      frame_cost[seq] = frame_size[seq] > 0 ? frame_size[seq] + 16 : 348;
      charged_frames++;
      charged_units += frame_cost[seq];
      for (int t = 0; t < STEPS; t++) stamp[seq][t] = 0;
      stamp[seq][T_CHARGE] = $time;
      charge_index[seq] = charged_seqs.size();
      charged_seqs.push_back(seq);
      unretired.push_back(seq);
      if (measure_open) begin
        measure_units += frame_cost[seq];
        measure_frames++;
        if (frame_size[seq] > 0) measure_tu_words += 3 + (frame_size[seq] + 4) / 3;
      end
    end
    last_tus = tb_top.u_host.tus_sent;
    last_coefficients = tb_top.u_host.coefficients_sent;

    // freed once the host's oldest frame in flight is newer
    while (on && unretired.size() > 0 && (tb_top.u_host.in_flight.size() == 0
           || 16'(tb_top.u_host.in_flight[0].seq - unretired[0]) inside {[16'd1 : 16'h7FFF]})) begin
      stamp[unretired[0]][T_RETIRED] = $time;
      void'(unretired.pop_front());
    end
  end

  wire active = on && !stopped;

  // CORE SIDE
  wire [2:0] front_state = 3'(tb_top.u_dut.u_core.u_front.state);
  wire       front_fr_valid = tb_top.u_dut.u_core.u_front.fr_valid;
  wire       front_dw_valid = tb_top.u_dut.u_core.u_front.dw_valid;
  wire [2:0] front_lane_id = tb_top.u_dut.u_core.u_front.feed_lane;
  wire       feed_active = tb_top.u_dut.u_core.u_front.feed_active;
  wire       feed_read = tb_top.u_dut.u_core.u_front.feed_read;
  wire       queue_empty = tb_top.u_dut.u_core.u_front.queue_empty && !tb_top.u_dut.u_core.u_front.next_valid;
  wire [5:0] lane_free = tb_top.u_dut.u_core.u_front.lane_free;
  wire [5:0] lane_feeding = tb_top.u_dut.u_core.u_front.lane_feeding;
  wire [5:0] lane_up = tb_top.u_dut.u_core.u_front.lane_up_q;
  wire [5:0][1:0] credit = tb_top.u_dut.u_core.u_front.credit;
  wire       front_hd_ready = tb_top.u_dut.u_core.u_front.hd_ready;
  wire       front_new_write = tb_top.u_dut.u_core.u_front.new_write;
  wire       front_hd_plain = tb_top.u_dut.u_core.u_front.hd_gap_zero && !tb_top.u_dut.u_core.u_front.hd_other
                              && !tb_top.u_dut.u_core.u_front.hd_idle;
  wire [5:0] lane_block = tb_top.u_dut.u_core.u_reorder.lane_block;
  wire [5:0][2:0] lane_count = tb_top.u_dut.u_core.u_reorder.count;
  wire [5:0] res_valid = tb_top.u_dut.res_valid;
  wire [5:0] res_ready = tb_top.u_dut.res_ready;

  // per lane unit
  wire [5:0] scanning, job_pending;

`define PROBE_LANE(l) \
  assign job_pending[l] = tb_top.u_dut.g_lane[l].u_lane.job_pend != 4'd0 \
                          || tb_top.u_dut.g_lane[l].u_lane.u_lane.to_start != 4'd0; \
  assign scanning[l]    = tb_top.u_dut.g_lane[l].u_lane.u_lane.u_source.active;

  `PROBE_LANE(0)
  `PROBE_LANE(1)
  `PROBE_LANE(2)
  `PROBE_LANE(3)
  `PROBE_LANE(4)
  `PROBE_LANE(5)
`undef PROBE_LANE

  always @(posedge tb_top.u_dut.lane_clk) begin
    if (active) begin
      int data_fill, frame_fill;
      core_clocks++;
      lane_clocks++;
      case (front_state)
        3'(F_HEAD): begin
          if (!front_fr_valid) front_empty++;
          else if (front_hd_ready && front_hd_plain && !front_new_write) front_room++;
          else front_decode++;
        end
        3'(F_STREAM): if (front_dw_valid) front_stream++; else front_stream_gap++;
        default: front_other++;
      endcase

      // feeder
      if (feed_active) begin
        if (feed_read) feed_words++;
        else feed_data_wait++;
      end else if (queue_empty) feed_empty++;
      else if (lane_free == '0) begin
        feed_lane_wait++;
        if ((~scanning & ~job_pending) != '0) lane_wait_starved++;
        for (int l = 0; l < 6; l++) begin
          if (credit[l] == 2'd0) lane_wait_credit[l]++;
          if (lane_block[l]) lane_wait_block[l]++;
          if (!lane_up[l]) lane_wait_down[l]++;
        end
      end else feed_gap++;
      stage_fill += 10'(tb_top.u_dut.u_core.u_front.stage_wr - tb_top.u_dut.u_core.u_front.stage_rd);
      queue_fill += tb_top.u_dut.u_core.u_front.staged_jobs[0] + tb_top.u_dut.u_core.u_front.staged_jobs[1];

      data_fill = int'(12'(tb_top.u_dut.u_store.begun - tb_top.u_dut.u_store.data_rbin));
      frame_fill = int'(10'(tb_top.u_dut.u_store.desc_wbin - tb_top.u_dut.u_store.desc_done));
      store_words += data_fill;
      store_frames += frame_fill;
      if (frame_fill >= 2) store_two++;

      if (res_valid != '0) copy_bus++;
      for (int l = 0; l < 6; l++) if (res_ready[l]) copy_waiting++;

      used_words += 3072 - tb_top.u_dut.u_core.u_front.level_room;
      used_records += tb_top.u_dut.u_core.u_front.used_records;
      host_units += tb_top.u_host.units_used;
      frames_held += tb_top.u_host.in_flight.size();
      if (tb_top.u_host.stalled) host_stalled++;

      if (tb_top.u_dut.u_core.u_front.assign_valid) begin
        dispatched++;
        dispatched_coefficients += longint'(1) << tb_top.u_dut.u_core.u_front.assign_size;
      end

      for (int l = 0; l < 6; l++) begin
        if (scanning[l]) lane_scan[l]++;
        else begin
          lane_idle[l]++;
          if (front_state == 3'(F_HEAD) && !front_fr_valid) lane_idle_empty[l]++;
          else if (feed_active && front_lane_id != 3'(l)) lane_idle_feeding[l]++;
          else lane_idle_other[l]++;
        end
      end
    end
  end

  // Every TU of the case, drain included, for the check against the host,
  // and the lanes' live time for comparison with the busy counters
  always @(posedge tb_top.u_dut.lane_clk) begin
    if (on) begin
      if (tb_top.u_dut.u_core.u_front.assign_valid) begin
        case_dispatched++;
        case_dispatched_coefficients += longint'(1) << tb_top.u_dut.u_core.u_front.assign_size;
      end
      case_live += longint'($countones(tb_top.u_dut.u_core.lane_busy)) * longint'($time - last_lane_edge);
    end
    last_lane_edge = $time;
  end

  // STEPS ON THE BOARD
  function automatic logic [9:0] binary10(logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic void step(int seq, int t);
    if (seq >= 0) stamp[seq][t] = $time;
  endfunction

  always @(posedge tb_top.u_dut.u_store.rx_clk) begin
    if (on) begin
      if (tb_top.u_dut.u_store.close_write) begin
        step(int'(tb_top.u_dut.u_store.in_h0[15:0]), T_CLOSE);
        desc_seq[tb_top.u_dut.u_store.desc_wbin] = int'(tb_top.u_dut.u_store.in_h0[15:0]);
      end else if (tb_top.u_dut.u_store.idle_write) begin
        desc_seq[tb_top.u_dut.u_store.desc_wbin] = -1;
      end
    end
  end

  // per lane unit: job taken, scan started, result posted, each with its record slot
  wire [5:0]      lane_take, lane_start, lane_post;
  wire [5:0][8:0] take_slot, start_slot, post_slot;

`define PROBE_STEPS(l) \
  assign lane_take[l]  = tb_top.u_dut.g_lane[l].u_lane.job_in; \
  assign take_slot[l]  = tb_top.u_dut.g_lane[l].u_lane.job_q.slot; \
  assign lane_start[l] = tb_top.u_dut.g_lane[l].u_lane.u_lane.to_start[tb_top.u_dut.g_lane[l].u_lane.u_lane.next_start] \
                         && tb_top.u_dut.g_lane[l].u_lane.u_lane.start_ready; \
  assign start_slot[l] = tb_top.u_dut.g_lane[l].u_lane.job_tag[tb_top.u_dut.g_lane[l].u_lane.u_lane.next_start]; \
  assign lane_post[l]  = tb_top.u_dut.g_lane[l].u_lane.lr_post; \
  assign post_slot[l]  = tb_top.u_dut.g_lane[l].u_lane.job_tag[tb_top.u_dut.g_lane[l].u_lane.lr_tu];

  `PROBE_STEPS(0)
  `PROBE_STEPS(1)
  `PROBE_STEPS(2)
  `PROBE_STEPS(3)
  `PROBE_STEPS(4)
  `PROBE_STEPS(5)
`undef PROBE_STEPS

  always @(posedge tb_top.u_dut.lane_clk) begin
    if (on) begin
      logic [9:0] visible;
      visible = binary10(tb_top.u_dut.u_store.desc_wgray_at_r);
      while (desc_seen != visible) begin
        step(desc_seq[desc_seen], T_VISIBLE);
        desc_seen++;
      end
      if (tb_top.u_dut.u_core.u_front.alloc_now && front_state == 3'(F_HEAD)) begin
        slot_seq[tb_top.u_dut.u_core.u_front.alloc_ptr[8:0]] = int'(tb_top.u_dut.u_core.u_front.hd_seq);
        step(int'(tb_top.u_dut.u_core.u_front.hd_seq), T_ADMIT);
      end
      if (tb_top.u_dut.u_core.u_front.assign_valid) step(slot_seq[tb_top.u_dut.u_core.u_front.assign_slot], T_LANE);
      for (int l = 0; l < 6; l++) begin
        if (lane_take[l]) step(slot_seq[take_slot[l]], T_TAKEN);
        if (lane_start[l]) step(slot_seq[start_slot[l]], T_START);
        if (lane_post[l]) step(slot_seq[post_slot[l]], T_POST);
        if (tb_top.u_dut.u_core.u_reorder.res_grant[l])
          step(slot_seq[tb_top.u_dut.u_core.u_reorder.head_slot[l]], T_GRANT);
      end
      if (tb_top.u_dut.u_core.u_reorder.copy_req) step(slot_seq[tb_top.u_dut.u_core.u_reorder.copy_slot], T_COPIED);
    end
  end

  always @(posedge tb_top.u_dut.tx_clk) begin
    if (on) begin
      if (tb_top.u_dut.u_core.u_packer.take_next)
        step(int'(tb_top.u_dut.u_core.u_packer.ready_header[0][15:0]), T_PACKED);
      if (tb_top.u_dut.u_core.u_packer.sent_ok) begin
        step(int'(tb_top.u_dut.u_core.u_packer.free_seq), T_SENT);
        if (measure_open) out_during += frame_size[tb_top.u_dut.u_core.u_packer.free_seq];
      end
    end
  end

  // WINDOW FIGURES
  always @(posedge tb_top.u_dut.lane_clk) begin
    if (on && measure) begin
      if (!measure_open && !measure_done && $time >= measure_start) begin
        measure_open = 1'b1;
        measure_start = $time;
        measure_end = $time + 64'(length_us) * 1_000_000;
        in_before = tb_top.u_host.coefficients_sent;
        out_during = 0;
        words_before = tb_top.u_host.words_sent;
        stalls_before = tb_top.u_host.credit_stalls;
      end else if (measure_open && $time >= measure_end) begin
        measure_open = 1'b0;
        measure_done = !stopped;
        measure_end = $time;
        in_during = tb_top.u_host.coefficients_sent - in_before;
        words_during = tb_top.u_host.words_sent - words_before;
        stalls_during = tb_top.u_host.credit_stalls - stalls_before;
      end
      if (measure_open) begin
        measure_clocks++;
        measure_held += tb_top.u_host.units_used;
        measure_frames_held += tb_top.u_host.in_flight.size();
        if (tb_top.u_host.stalled) measure_stalled++;
      end
    end
  end

  // RETURN LINK
  always @(posedge tb_top.u_dut.tx_clk) begin
    if (active) begin
      tx_clocks++;
      if (tb_top.u_dut.u_core.u_packer.em_valid) packer_emit++;
      if (tb_top.u_dut.u_core.u_packer.u_txq.we) packer_write++;
      if (tb_top.u_dut.u_tx.data_slot) begin
        tx_slots++;
        if (tb_top.u_dut.u_tx.txq_re) tx_result++;
        if (tb_top.u_dut.u_tx.underrun) tx_underrun++;
      end
    end
  end

  // RETURN LINK IDLE
  // Over the window, a data slot that finds the transmit queue empty is
  // charged to the packer while it holds a frame, and otherwise to the first
  // step that the next frame in order has not reached.
  localparam int I_BEFORE = 0, I_SCAN = 1, I_GRANT = 2, I_COPY = 3, I_PACKER = 4, I_OTHER = 5, IDLE_KINDS = 6;
  longint idle_slots [IDLE_KINDS];
  longint window_slots;
  int     next_take = -1;              // seq of the next frame the packer takes

  always @(posedge tb_top.u_dut.tx_clk) begin
    if (tb_top.u_dut.u_core.u_packer.take_next)
      next_take = int'(16'(tb_top.u_dut.u_core.u_packer.ready_header[0][15:0] + 16'd1));
    if (measure_open && tb_top.u_dut.u_tx.data_slot) begin
      window_slots++;
      if (!tb_top.u_dut.u_tx.txq_re) begin
        int kind;
        if (tb_top.u_dut.u_core.u_packer.ready_valid || tb_top.u_dut.u_core.u_packer.em_valid || next_take < 0)
          kind = I_PACKER;
        else if (frame_size[next_take] == 0 || stamp[next_take][T_START] == 0) kind = I_BEFORE;
        else if (stamp[next_take][T_POST] == 0) kind = I_SCAN;
        else if (stamp[next_take][T_GRANT] == 0) kind = I_GRANT;
        else if (stamp[next_take][T_COPIED] == 0) kind = I_COPY;
        else if (stamp[next_take][T_PACKED] == 0) kind = I_PACKER;
        else kind = I_OTHER;
        idle_slots[kind]++;
      end
    end
  end

  function automatic string share(longint part, longint whole);
    return $sformatf("%5.1f%%", whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole));
  endfunction

  function automatic void report(string name);
    longint sum_scan, sum_idle, sum_empty, sum_feeding, sum_other, lane_total;
    longint host_tus, host_coefficients;
    real window_us;
    longint counter_live;
    on = 1'b0;

    // checks on the window and the case
    host_tus = tb_top.u_host.tus_sent - host_tus_before;
    host_coefficients = tb_top.u_host.coefficients_sent - host_coefficients_before;
    if (!stopped) tb_pkg::tb_error("rate probes: the window never closed at the host's end of case");
    if (case_dispatched != host_tus || case_dispatched_coefficients != host_coefficients)
      tb_pkg::tb_error($sformatf("rate probes: %0d TUs (%0d coefficients) dispatched, the host sent %0d (%0d)",
                                 case_dispatched, case_dispatched_coefficients, host_tus, host_coefficients));
    $display("probe %s: case %0d TUs dispatched (%0d coefficients), host sent %0d TUs (%0d coefficients)", name,
             case_dispatched, case_dispatched_coefficients, host_tus, host_coefficients);
    counter_live = 0;
    for (int l = 0; l < 6; l++) counter_live += longint'(tb_top.counters[12 + l] - tb_top.busy_before[l]);
    $display("probe %s: lanes live %0.1f us by the probe, %0.1f us by the busy counters (case line to report)", name,
             real'(case_live) * 1.0e-6, real'(counter_live) * 0.02);
    $display("probe %s: window %0d lane clocks, %0d tx clocks, %0d TUs dispatched (%0d coefficients)", name,
             lane_clocks, tx_clocks, dispatched, dispatched_coefficients);
    $display("probe %s: admission  head empty %s  decode %s  room wait %s  streaming %s  stream gap %s  other %s",
             name, share(front_empty, core_clocks), share(front_decode, core_clocks), share(front_room, core_clocks),
             share(front_stream, core_clocks), share(front_stream_gap, core_clocks), share(front_other, core_clocks));
    $display("probe %s: feeder  busy %s  queue empty %s  lane wait %s  waiting for staged words %s  between jobs %s",
             name, share(feed_words, core_clocks), share(feed_empty, core_clocks), share(feed_lane_wait, core_clocks),
             share(feed_data_wait, core_clocks), share(feed_gap, core_clocks));
    $display("probe %s: staging mean %0.1f words, %0.1f jobs", name, real'(stage_fill) / real'(core_clocks),
             real'(queue_fill) / real'(core_clocks));
    for (int l = 0; l < 6; l++)
      $display("probe %s: lane wait, lane %0d  no half credit %s  list full %s  down %s", name, l,
               share(lane_wait_credit[l], feed_lane_wait), share(lane_wait_block[l], feed_lane_wait),
               share(lane_wait_down[l], feed_lane_wait));
    sum_scan = 0; sum_idle = 0; sum_empty = 0; sum_feeding = 0; sum_other = 0;
    for (int l = 0; l < 6; l++) begin
      $display("probe %s: lane %0d  scan %s  idle %s (head empty %s, feeder busy with another lane %s, other %s)",
               name, l, share(lane_scan[l], lane_clocks), share(lane_idle[l], lane_clocks),
               share(lane_idle_empty[l], lane_clocks), share(lane_idle_feeding[l], lane_clocks),
               share(lane_idle_other[l], lane_clocks));
      sum_scan += lane_scan[l]; sum_idle += lane_idle[l]; sum_empty += lane_idle_empty[l];
      sum_feeding += lane_idle_feeding[l]; sum_other += lane_idle_other[l];
    end
    lane_total = 6 * lane_clocks;
    $display("probe %s: dispatch lane waits with a lane that has nothing to scan %s", name,
             share(lane_wait_starved, feed_lane_wait));
    $display("probe %s: lanes  scan %s  idle %s (head empty %s, feeder busy with another lane %s, other %s)",
             name, share(sum_scan, lane_total), share(sum_idle, lane_total), share(sum_empty, lane_total),
             share(sum_feeding, lane_total), share(sum_other, lane_total));
    $display("probe %s: lanes scan %0.3f lane clocks per dispatched coefficient", name,
             dispatched_coefficients == 0 ? 0.0 : real'(sum_scan) / real'(dispatched_coefficients));
    $display("probe %s: TU store  mean %0.1f word pairs, %0.2f frames, two or more frames %s", name,
             real'(store_words) / real'(core_clocks), real'(store_frames) / real'(core_clocks),
             share(store_two, core_clocks));
    $display("probe %s: copy bus busy %s, results waiting for a grant %s per lane", name,
             share(copy_bus, core_clocks), share(copy_waiting, 6 * core_clocks));
    $display("probe %s: packer emitting %s, queue writes %s of tx clocks", name,
             share(packer_emit, tx_clocks), share(packer_write, tx_clocks));
    $display("probe %s: return link data slots with a RESULT word %s, underruns %0d", name,
             share(tx_result, tx_slots), tx_underrun);
    window_us = real'(window_end - window_start) * 1.0e-6;
    $display("probe %s: window %0.1f us from the case line to the last frame, %0.1f M coefficients/s sent in it", name,
             window_us, window_us == 0.0 ? 0.0 : real'(host_coefficients) / window_us);
    $display("probe %s: host credit  mean %0.0f of %0d units and %0.1f of %0d frames held, hold %0.2f us per unit, %0.2f us per frame",
             name, real'(host_units) / real'(core_clocks), tb_pkg::CREDIT_UNITS, real'(frames_held) / real'(core_clocks),
             tb_pkg::CREDIT_FRAMES,
             charged_units == 0 ? 0.0 : real'(host_units) / real'(core_clocks) * window_us / real'(charged_units),
             charged_frames == 0 ? 0.0 : real'(frames_held) / real'(core_clocks) * window_us / real'(charged_frames));
    $display("probe %s: reorder mean %0.0f level words, %0.1f records; host mean %0.0f credit units, credit-stalled %s",
             name, real'(used_words) / real'(core_clocks), real'(used_records) / real'(core_clocks),
             real'(host_units) / real'(core_clocks), share(host_stalled, core_clocks));
    if (measure) report_window(name);
    report_steps(name);
  endfunction

  function automatic void report_window(string name);
    real seconds, rate_in, rate_out, lower, held, charged;
    if (!measure_done) begin
      tb_pkg::tb_error($sformatf("rate probes: the host sent its last TU before the end of the %0d us window after %0d us",
                                 length_us, warmup_us));
      return;
    end
    seconds = real'(measure_end - measure_start) * 1.0e-12;
    rate_in = real'(in_during) / seconds * 1.0e-6;
    rate_out = real'(out_during) / seconds * 1.0e-6;
    lower = rate_in < rate_out ? rate_in : rate_out;
    held = real'(measure_held) / real'(measure_clocks);
    charged = real'(measure_units) / seconds;
    $display("probe %s: window %0.1f to %0.1f us after the case line, %0.1f M coefficients/s in, %0.1f M/s out, lower %0.1f",
             name, real'(measure_start - window_start) * 1.0e-6, real'(measure_end - window_start) * 1.0e-6, rate_in,
             rate_out, lower);
    $display("probe %s: window credit waits %0d, stalled %s, mean %0.0f units and %0.1f frames held, %0.1f M units/s charged, hold %0.2f us per unit",
             name, stalls_during, share(measure_stalled, measure_clocks), held,
             real'(measure_frames_held) / real'(measure_clocks), charged * 1.0e-6, held / charged * 1.0e6);
    $display("probe %s: window input link TU frames in %s of %0d word slots", name,
             share(measure_tu_words, words_during), words_during);
    $display("probe %s: window return idle %s of %0d data slots, next frame before its scan or a TABLE %s, scanning %s, waiting for a grant %s, being copied %s, in the packer %s, other %s",
             name,
             share(idle_slots[I_BEFORE] + idle_slots[I_SCAN] + idle_slots[I_GRANT] + idle_slots[I_COPY]
                   + idle_slots[I_PACKER] + idle_slots[I_OTHER], window_slots), window_slots,
             share(idle_slots[I_BEFORE], window_slots), share(idle_slots[I_SCAN], window_slots),
             share(idle_slots[I_GRANT], window_slots), share(idle_slots[I_COPY], window_slots),
             share(idle_slots[I_PACKER], window_slots), share(idle_slots[I_OTHER], window_slots));
    if (tb_top.u_host.case_rate_target > 0 && lower * 10.0 < real'(tb_top.u_host.case_rate_target))
      tb_pkg::tb_error($sformatf("%0.1f M coefficients/s over the window, below the target of %0.1f M/s", lower,
                                 real'(tb_top.u_host.case_rate_target) / 10.0));
  endfunction

  // STEP BREAKDOWN
  // Means over the TUs charged in the window (the whole case without one),
  // weighted by credit units so that the steps add up to the hold per unit,
  // and plain means for 4x4 and coded 32x32 TUs.
  function automatic void report_steps(string name);
    string labels [STEPS - 1] = '{"arrival", "commit", "store wait", "lane wait", "feed", "lane queue", "scan",
                                  "copy wait", "copy", "return wait", "transmit", "STATUS wait"};
    real   weighted [STEPS - 1], at_4x4 [STEPS - 1], at_32x32 [STEPS - 1];
    real   units, hold, worst, older, link;
    real   start_worst;
    logic [15:0] start_worst_seq;
    time   all_copied;                 // every older TU of the window copied
    int    tus, small_count, large_count, aborted;
    time   from, to;
    from = measure ? measure_start : window_start;
    to = measure ? measure_end : window_end;
    foreach (weighted[k]) begin
      weighted[k] = 0.0; at_4x4[k] = 0.0; at_32x32[k] = 0.0;
    end
    start_worst = 0.0; start_worst_seq = 0;
    units = 0.0; worst = 0.0; tus = 0; small_count = 0; large_count = 0; aborted = 0;
    older = 0.0; link = 0.0; all_copied = 0;
    foreach (charged_seqs[i]) begin
      logic [15:0] seq;
      bit whole;
      seq = charged_seqs[i];
      // After 65,536 frames a number is charged again and its stamps are the
      // newer frame's, so the older frame is left out.
      if (charge_index[seq] != i) continue;
      if (frame_size[seq] > 0 && stamp[seq][T_COPIED] > all_copied) all_copied = stamp[seq][T_COPIED];
      if (frame_size[seq] == 0 || stamp[seq][T_CHARGE] < from || stamp[seq][T_CHARGE] > to) continue;
      // a TU aborted at its admission never reaches a lane
      if (stamp[seq][T_ADMIT] != 0 && stamp[seq][T_LANE] == 0 && stamp[seq][T_COPIED] == 0) begin
        aborted++;
        continue;
      end
      whole = 1'b1;
      for (int t = 1; t < STEPS; t++) if (stamp[seq][t] == 0 || stamp[seq][t] < stamp[seq][t - 1]) whole = 1'b0;
      if (!whole) begin
        string line;
        line = "";
        for (int t = 0; t < STEPS; t++) line = {line, $sformatf(" %0d", stamp[seq][t])};
        tb_pkg::tb_error($sformatf("rate probes: seq %0d has a missing or out-of-order step, stamps%s ps", seq, line));
        return;
      end
      tus++;
      units += real'(frame_cost[seq]);
      hold = real'(stamp[seq][T_RETIRED] - stamp[seq][T_CHARGE]) * 1.0e-6;
      if (hold > worst) worst = hold;
      if (real'(stamp[seq][T_START] - stamp[seq][T_ADMIT]) * 1.0e-6 > start_worst) begin
        start_worst = real'(stamp[seq][T_START] - stamp[seq][T_ADMIT]) * 1.0e-6;
        start_worst_seq = seq;
      end
      if (frame_size[seq] == 16) small_count++;
      if (frame_size[seq] == 1024) large_count++;
      for (int k = 0; k < STEPS - 1; k++) begin
        real part;
        part = real'(stamp[seq][k + 1] - stamp[seq][k]) * 1.0e-6;
        weighted[k] += real'(frame_cost[seq]) * part;
        if (frame_size[seq] == 16) at_4x4[k] += part;
        if (frame_size[seq] == 1024) at_32x32[k] += part;
      end

      // the return wait split at the moment every older result is in the reorder memory
      older += real'(frame_cost[seq]) * real'(all_copied - stamp[seq][T_COPIED]) * 1.0e-6;
      link += real'(frame_cost[seq]) * real'(stamp[seq][T_PACKED] - all_copied) * 1.0e-6;
    end
    if (tus == 0) begin
      tb_pkg::tb_error("rate probes: no TU was charged in the window");
      return;
    end
    $display("probe %s: steps of %0d TUs (%0d aborted at admission left out), us per credit unit, per 4x4 (%0d) and per coded 32x32 (%0d)",
             name, tus, aborted, small_count, large_count);
    hold = 0.0;
    for (int k = 0; k < STEPS - 1; k++) begin
      hold += weighted[k] / units;
      $display("probe %s: step %-12s %7.2f %7.2f %7.2f", name, labels[k], weighted[k] / units,
               small_count == 0 ? 0.0 : at_4x4[k] / real'(small_count), large_count == 0 ? 0.0 : at_32x32[k] / real'(large_count));
    end
    $display("probe %s: step %-12s %7.2f, longest %0.2f us", name, "hold", hold, worst);
    $display("probe %s: admission to scan start longest %0.2f us (seq %0d, %0d coefficients, lane wait %0.2f, feed %0.2f, lane queue %0.2f)",
             name, start_worst, start_worst_seq, frame_size[start_worst_seq],
             real'(stamp[start_worst_seq][T_LANE] - stamp[start_worst_seq][T_ADMIT]) * 1.0e-6,
             real'(stamp[start_worst_seq][T_TAKEN] - stamp[start_worst_seq][T_LANE]) * 1.0e-6,
             real'(stamp[start_worst_seq][T_START] - stamp[start_worst_seq][T_TAKEN]) * 1.0e-6);
    $display("probe %s: return wait %0.2f for older results and %0.2f for the packer and the return link", name,
             older / units, link / units);
  endfunction

endmodule
