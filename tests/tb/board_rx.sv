`timescale 1ps/1ps

module board_rx #(
  parameter bit RAW = 1'b0         // hand every word to the raw queue, no frame decoding
) (
  input logic        tx_clk_p,
  input logic [11:0] tx_data_p
);
  import tb_pkg::*;

  localparam int LOG = 16;           // transitions kept per pair
  localparam int SETTINGS = 16;      // sample points per UI during the sweep
  localparam int PASS_BITS = 128;    // 32 words matching the pattern
  localparam int SWEEP_BITS = 192;

  // Loops over pairs and settings run to these variables rather than to
  // constants, because Verilator would unroll the 12 x 16 sweep into megabytes of C++.
  int pairs = 12;
  int settings = SETTINGS;

  // TRANSITION LOG
  time  change_time [12][LOG];
  logic change_value [12][LOG];
  int   change_count [12];
  logic [11:0] data_last = 'x;

  always @(tx_data_p) begin
    for (int i = 0; i < pairs; i++)
      if (tx_data_p[i] !== data_last[i]) begin
        change_time[i][change_count[i] % LOG] = $time;
        change_value[i][change_count[i] % LOG] = tx_data_p[i];
        change_count[i]++;
      end
    data_last = tx_data_p;
  end

  function automatic logic value_at(int i, time t);
    for (int back = 1; back <= LOG && back <= change_count[i]; back++) begin
      int slot;
      slot = (change_count[i] - back) % LOG;
      if (change_time[i][slot] <= t) return change_value[i][slot];
    end
    return 1'bx;
  endfunction

  // A sweep sample this close to a data edge counts as a failure, which gives
  // the simulated eye a finite width.
  function automatic logic value_guarded(int i, time t, time guard);
    for (int back = 1; back <= 4 && back <= change_count[i]; back++) begin
      time change;
      change = change_time[i][(change_count[i] - back) % LOG];
      if (change + guard > t && change < t + guard) return 1'bx;
    end
    return value_at(i, t);
  endfunction

  // SWEEP STATE
  logic [31:0] window [12][SETTINGS];
  int          phase [12][SETTINGS];
  int          run [12][SETTINGS];
  int          sweep_bits;
  int          rotation_of [logic [31:0]];
  int          setting [12];
  int          lock_phase [12];
  int          bit_count [12];
  logic [3:0]  nibble_bits [12];
  // Per-pair nibble rings (arrays of queues are avoided on purpose)
  localparam int RING = 16;
  logic [3:0]  nibble_ring [12][RING];
  int          index_ring [12][RING];
  int          ring_head [12];
  int          ring_count [12];
  bit          aligned;            // pairs deskewed, words assembled
  int          verify_left;
  int          verify_index;
  longint      sweeps;

  initial begin
    for (int p = 0; p < 32; p++) begin
      logic [31:0] pattern;
      for (int j = 0; j < 32; j++) pattern[j] = training_bit((p - j + 64) % 32);
      rotation_of[pattern] = p;
    end
    start_sweep();
  end

  function automatic void start_sweep();
    for (int i = 0; i < pairs; i++) begin
      for (int s = 0; s < settings; s++) begin
        window[i][s] = '0;
        phase[i][s] = -1;
        run[i][s] = 0;
      end
      ring_head[i] = 0;
      ring_count[i] = 0;
    end
    sweep_bits = 0;
    aligned = 1'b0;
    ret_state = RET_SWEEP;
    ret_training_words = 0;
    sweeps++;
  endfunction

  function automatic void sweep_bit(int i, int s, logic value);
    window[i][s] = {window[i][s][30:0], value};
    if (phase[i][s] >= 0 && value === training_bit(phase[i][s] + 1)) begin
      phase[i][s] = (phase[i][s] + 1) % 32;
      run[i][s]++;
    end else if (rotation_of.exists(window[i][s])) begin
      phase[i][s] = rotation_of[window[i][s]];
      run[i][s] = 0;
    end else begin
      phase[i][s] = -1;
      run[i][s] = 0;
    end
  endfunction

  // Centre of the widest circular run of passing settings, or -1
  function automatic int widest_centre(int i);
    int best_start, best_length, length;
    bit all_pass;
    all_pass = 1'b1;
    for (int s = 0; s < settings; s++) if (run[i][s] < PASS_BITS) all_pass = 1'b0;
    if (all_pass) return SETTINGS / 2;
    best_length = 0;
    best_start = 0;
    for (int start = 0; start < SETTINGS; start++) begin
      if (run[i][start] < PASS_BITS || run[i][(start + SETTINGS - 1) % SETTINGS] >= PASS_BITS) continue;
      length = 0;
      while (length < SETTINGS && run[i][(start + length) % SETTINGS] >= PASS_BITS) length++;
      if (length > best_length) begin
        best_length = length;
        best_start = start;
      end
    end
    if (best_length == 0) return -1;
    return (best_start + best_length / 2) % SETTINGS;
  endfunction

  function automatic void try_lock();
    int centre [12];
    for (int i = 0; i < pairs; i++) begin
      centre[i] = widest_centre(i);
      if (centre[i] < 0) return;
    end
    for (int i = 0; i < pairs; i++) begin
      setting[i] = centre[i];
      lock_phase[i] = phase[i][centre[i]];
      bit_count[i] = lock_phase[i] % 4;
      nibble_bits[i] = '0;
      for (int b = 0; b <= bit_count[i]; b++) nibble_bits[i][b] = training_bit(lock_phase[i] - bit_count[i] + b);
    end
    ret_state = RET_TRAINING;
    aligned = 1'b0;
  endfunction

  // BITS TO NIBBLES
  function automatic void take_bit(int i, logic value);
    if (lock_phase[i] >= 0) lock_phase[i] = (lock_phase[i] + 1) % 32;
    bit_count[i] = (bit_count[i] + 1) % 4;
    nibble_bits[i][bit_count[i]] = value;
    if (bit_count[i] == 3) begin
      if (ring_count[i] == RING) begin
        start_sweep();
        return;
      end
      nibble_ring[i][(ring_head[i] + ring_count[i]) % RING] = nibble_bits[i];
      index_ring[i][(ring_head[i] + ring_count[i]) % RING] = lock_phase[i] >= 0 ? lock_phase[i] / 4 : -1;
      ring_count[i]++;
      if (!aligned && ring_count[i] > 8) drop_nibble(i);
      assemble();
    end
  endfunction

  function automatic void drop_nibble(int i);
    ring_head[i] = (ring_head[i] + 1) % RING;
    ring_count[i]--;
  endfunction

  // Line up the pairs on the word index, with the latest pair as reference
  function automatic void word_align();
    int newest [12];
    int lag, lagging, target;
    for (int i = 0; i < pairs; i++) if (ring_count[i] < 4) return;
    lagging = 0;
    lag = 0;
    for (int i = 0; i < pairs; i++) begin
      int delta;
      newest[i] = index_ring[i][(ring_head[i] + ring_count[i] - 1) % RING];
      delta = ((newest[i] - newest[0] + 12) % 8) - 4;
      if (delta < lag) begin
        lag = delta;
        lagging = i;
      end
    end
    target = newest[lagging];
    for (int i = 0; i < pairs; i++) begin
      while (ring_count[i] > 0 && index_ring[i][ring_head[i]] != target) drop_nibble(i);
      if (ring_count[i] == 0) begin
        start_sweep();
        return;
      end
    end
    aligned = 1'b1;
    verify_left = 16;
    verify_index = target;
  endfunction

  function automatic void assemble();
    logic [47:0] word;
    if (!aligned) begin
      word_align();
      if (!aligned) return;
    end
    forever begin
      for (int i = 0; i < pairs; i++) if (ring_count[i] == 0) return;
      for (int i = 0; i < pairs; i++) begin
        word[4 * i +: 4] = nibble_ring[i][ring_head[i]];
        drop_nibble(i);
      end
      if (verify_left > 0) begin
        if (word !== training_word(verify_index)) begin
          start_sweep();
          return;
        end
        verify_index++;
        verify_left--;
        if (verify_left == 0) begin
          for (int i = 0; i < pairs; i++) lock_phase[i] = -1;
          training_k = verify_index;
          if (ret_trainings_seen > 0) ret_trainings++;
          ret_trainings_seen++;
          tb_note($sformatf("return link aligned, settings %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d of %0d",
                            setting[0], setting[1], setting[2], setting[3], setting[4], setting[5], setting[6],
                            setting[7], setting[8], setting[9], setting[10], setting[11], SETTINGS));
        end
        continue;
      end
      take_word(word);
    end
  endfunction

  // SAMPLING
  time last_edge;
  bit  have_edge;
  time ui_seen;

  always @(tx_clk_p) begin
    if (tx_clk_p === 1'b0 || tx_clk_p === 1'b1) begin
      if (have_edge && $time - last_edge < 2500 && $time > last_edge) sample(last_edge, $time - last_edge);
      last_edge = $time;
      have_edge = 1'b1;
    end
  end

  function automatic void sample(time start, time ui);
    ui_seen = ui;
    if (ret_state == RET_SWEEP) begin
      for (int i = 0; i < pairs; i++)
        for (int s = 0; s < settings; s++) sweep_bit(i, s, value_guarded(i, start + (ui * s) / SETTINGS, ui / 8));
      sweep_bits++;
      if (sweep_bits >= SWEEP_BITS) try_lock();
      return;
    end
    for (int i = 0; i < pairs; i++) take_bit(i, value_at(i, start + (ui * setting[i]) / SETTINGS));
  endfunction

  // WORD DECODER
  int          training_k;
  longint      ret_trainings_seen;
  int          training_run;
  int          last_training_index;
  int          period_word;
  logic [47:0] status_s0;
  time         last_status_time;
  bit          status_timed;
  int          bad_status_run;
  time         worst_status_interval;
  bit          in_frame;
  int          frame_needed;
  logic [47:0] frame [$];
  logic [47:0] raw_q [$];
  longint      words_seen;
  longint      fill_words;
  longint      status_words;
  longint      result_words;
  longint      frames_cut;

  function automatic void take_word(logic [47:0] word);
    words_seen++;
    if (RAW) begin
      raw_q.push_back(word);
      return;
    end
    if (ret_state == RET_TRAINING) begin
      if (word === training_word(training_k)) begin
        training_k++;
        ret_training_words++;
        return;
      end
      ret_state = RET_DATA;
      ret_training_expected = 1'b0;
      period_word = 0;
      status_timed = 1'b0;
      bad_status_run = 0;
      training_run = 0;
      in_frame = 1'b0;
      frame.delete();
      tb_note("return link left training");
    end

    // Training inside data means the board has restarted its return link
    // T[3] and T[6] are equal, so the run follows the expected next word
    if (training_run > 0 && word === training_word(last_training_index + 1)) begin
      training_run++;
      last_training_index++;
    end else if (training_index(word) >= 0) begin
      training_run = 1;
      last_training_index = training_index(word);
    end else begin
      training_run = 0;
    end
    if (training_run >= 8) begin
      follow_training();
      return;
    end

    if (period_word == 0) begin
      status_s0 = word;
    end else if (period_word == 1) begin
      take_status(status_s0, word);
      if (ret_state != RET_DATA) return;
    end else begin
      decode_word(word);
    end
    period_word = (period_word + 1) % PERIOD_WORDS;
  endfunction

  // Training in sequence means the words are still assembled right, so the
  // model follows it without a sweep. A transmit reset alone ends it after a
  // few hundred words, a return training after a LINKCTL from the host.
  function automatic void follow_training();
    if (!ret_training_expected) tb_error("return link restarted training unexpectedly (training pattern)");
    else tb_note("return link restarted training, words still aligned");
    if (in_frame) begin
      frames_cut++;
      ret_frames_cut++;
      tb_note($sformatf("RESULT seq %0d cut by return training after %0d of %0d words", frame[0][15:0], frame.size(),
                        frame_needed));
    end
    in_frame = 1'b0;
    frame.delete();
    ret_state = RET_TRAINING;
    ret_training_words = training_run;
    training_k = last_training_index + 1;
    ret_trainings++;
    ret_trainings_seen++;
  endfunction

  function automatic void return_training(string reason);
    if (!ret_training_expected) tb_error($sformatf("return link restarted training unexpectedly (%s)", reason));
    else tb_note($sformatf("return link restarted training (%s)", reason));
    if (in_frame) begin
      frames_cut++;
      ret_frames_cut++;
      tb_note($sformatf("RESULT seq %0d cut by return training after %0d of %0d words", frame[0][15:0], frame.size(),
                        frame_needed));
    end
    in_frame = 1'b0;
    frame.delete();
    start_sweep();
  endfunction

  function automatic void take_status(logic [47:0] s0, logic [47:0] s1);
    if (status_crc(s0, s1) !== s1[15:0]) begin
      bad_status_run++;
      if (!ret_training_expected && $time >= tolerate_until)
        tb_error($sformatf("STATUS CRC error (S0 %h S1 %h)", s0, s1));
      else
        tb_note("STATUS CRC error while the return link may be restarting");
      if (bad_status_run >= 2) return_training("two bad STATUS pairs");
      return;
    end
    bad_status_run = 0;
    status_words += 2;
    if (status_timed) begin
      time interval;
      interval = $time - last_status_time;
      if (interval > worst_status_interval) worst_status_interval = interval;
      if (interval > 1_750_000) tb_error($sformatf("STATUS interval %0d ns above 1.75 us", interval / 1000));
    end
    last_status_time = $time;
    status_timed = 1'b1;

    if (s0[47:32] != 16'hFFFF && s0[47:32] != st_retired && results_total > 0) begin
      if (16'(last_result_seq - s0[47:32]) >= 16'h8000)
        tb_error($sformatf("STATUS retired %0d is ahead of the last RESULT received (seq %0d)", s0[47:32], last_result_seq));
    end
    st_retired = s0[47:32];
    st_fault_point = s0[31:16];
    st_tag[0] = s0[15:8];
    st_tag[1] = s0[7:0];
    st_state[0] = s1[47:46];
    st_state[1] = s1[45:44];
    st_aligned = s1[43];
    st_clock = s1[42];
    st_retrain = int'(s1[41:32]);
    st_expected = s1[31:16];
    st_time = $time;
    st_count++;

    if ($time >= outage_from && $time < outage_until) begin
      outage_status++;
      if (s1[43]) outage_aligned++;
    end
    if (probe_armed && probe_word_time != 0 && probe_e_time == 0 && 16'(s1[31:16] - probe_seq - 16'd1) < 16'h8000) begin
      probe_e_time = $time;
      probe_e_value = s1[31:16];
    end
  endfunction

  // RESULT FRAMES
  function automatic void decode_word(logic [47:0] word);
    logic [47:0] replay [$];
    replay.push_back(word);
    while (replay.size() > 0) begin
      logic [47:0] w;
      w = replay.pop_front();
      if (!in_frame) begin
        if (w === 48'd0) begin
          fill_words++;
          continue;
        end
        if (w[47:32] == SYNC && w[31:30] == 2'b10) begin
          in_frame = 1'b1;
          frame.delete();
          frame.push_back(w);
          frame_needed = 3 + result_payload_words(w);
          continue;
        end
        if ($time >= tolerate_until && !ret_training_expected)
          tb_error($sformatf("word %h in an idle slot is neither fill nor a RESULT header", w));
        continue;
      end
      if (frame.size() == 3 && corrupt_key >= 0 && corrupt_key == ((longint'(epoch) << 16) | longint'(frame[0][15:0]))) begin
        w[7] = ~w[7];
        corrupt_key = -1;
        tb_note($sformatf("RESULT seq %0d: payload word 0 spoiled on the return link", frame[0][15:0]));
        planted_frame = frame[0];
      end
      frame.push_back(w);
      ret_frame_words = frame.size();
      if (frame.size() < frame_needed) continue;
      in_frame = 1'b0;
      ret_frame_words = 0;
      result_words += frame.size();
      if (frame_crc_ok()) begin
        on_result(frame, $time);
      end else if (frame[0] === planted_frame) begin
        // Its length is known to be right, so decoding goes on after it
        planted_loss(frame[0][15:0]);
        planted_frame = 'x;
      end else begin
        // Hunt again from the word after the bad header
        if ($time >= tolerate_until && !ret_training_expected)
          tb_error($sformatf("RESULT seq %0d fails its CRC or padding", frame[0][15:0]));
        else tb_warning($sformatf("RESULT seq %0d cut by a reset or by return training", frame[0][15:0]));
        for (int k = frame.size() - 1; k >= 1; k--) replay.push_front(frame[k]);
      end
      frame.delete();
    end
  endfunction

  // The record of a RESULT spoiled on purpose is taken off the expected list
  // as it fails, so that the checker does not report it missing.
  logic [47:0] planted_frame = 'x;

  function automatic void planted_loss(logic [15:0] seq);
    longint key;
    key = (longint'(epoch) << 16) | longint'(seq);
    tb_note($sformatf("RESULT seq %0d fails its CRC, as planted", seq));
    planted_seqs.push_back(key);
    last_result_seq = seq;
    coef_sent.delete(key);
    if (expected_q.size() > 0 && expected_q[0].seq == seq) void'(expected_q.pop_front());
    else planted_lost.push_back(key);
  endfunction

  function automatic bit frame_crc_ok();
    logic [31:0] crc;
    int data_slots, total_slots, log2cw, log2ch;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < 3; w++) crc = crc32(crc, {16'd0, frame[w]}, 48);
    data_slots = 0;
    if (frame[0][29:26] == 4'(ST_OK)) begin
      log2cw = int'(frame[0][25:24]) + 2;
      log2ch = int'(frame[0][23:22]) + 2;
      data_slots = (1 << (log2cw + log2ch)) + flag_slots(log2cw, log2ch);
    end
    for (int s = 0; s < data_slots; s++) crc = crc32(crc, {48'd0, slot_in(frame[3 + s / 3], s)}, 16);
    if (slot_in(frame[3 + data_slots / 3], data_slots) !== crc[15:0] || slot_in(frame[3 + (data_slots + 1) / 3], data_slots + 1) !== crc[31:16]) return 1'b0;
    total_slots = 3 * (frame.size() - 3);
    for (int s = data_slots + 2; s < total_slots; s++) if (slot_in(frame[3 + s / 3], s) !== 16'd0) return 1'b0;
    return 1'b1;
  endfunction

endmodule
