`timescale 1ps/1ps

package tb_pkg;

  // LINK CONSTANTS
  localparam logic [15:0] SYNC = 16'h5A3C;
  localparam int CREDIT_UNITS = 12288;
  localparam int CREDIT_FRAMES = 512;
  localparam int TABLE_COST = 348;
  localparam int TRAINING_MIN = 2048;
  localparam int RETURN_LONG = 512;        // return training longer than a transmit relock
  localparam int LINKCTL_SETTLE = 64;      // zero words after each return_aligned copy
  localparam int PERIOD_WORDS = 256;
  localparam logic [31:0] TRAINING_NIBBLES = 32'h7_4_D_6_4_A_9_5;  // T[0] in bits 3:0

  localparam int FT_TU = 1;
  localparam int FT_TABLE = 2;
  localparam int FT_IDLE = 3;
  localparam int FT_LINKCTL = 4;

  localparam int ST_OK = 0;
  localparam int ST_OK_EMPTY = 1;
  localparam int ST_ABORT_LINK = 2;
  localparam int ST_ABORT_TABLE = 3;
  localparam int ST_ABORT_LANE = 4;
  localparam int ST_ABORT_HEADER = 5;
  localparam int ST_TABLE_OK = 6;
  localparam int ST_TABLE_FAIL = 7;

  // Return link states of the board receiver model
  localparam int RET_SWEEP = 0;
  localparam int RET_TRAINING = 1;
  localparam int RET_DATA = 2;

  // CRC
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [63:0] value, int nbits);
    for (int i = nbits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32(logic [31:0] crc, logic [63:0] value, int nbits);
    for (int i = nbits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic logic [15:0] header_crc(logic [47:0] h0, logic [47:0] h1, logic [47:0] h2);
    logic [15:0] crc;
    crc = crc16(16'hFFFF, {16'd0, h0}, 48);
    crc = crc16(crc, {16'd0, h1}, 48);
    return crc16(crc, {32'd0, h2[47:16]}, 32);
  endfunction

  function automatic logic [15:0] status_crc(logic [47:0] s0, logic [47:0] s1);
    logic [15:0] crc;
    crc = crc16(16'hFFFF, {16'd0, s0}, 48);
    return crc16(crc, {32'd0, s1[47:16]}, 32);
  endfunction

  // TRAINING PATTERN
  function automatic logic [3:0] training_nibble(int k);
    return TRAINING_NIBBLES[4 * (k & 7) +: 4];
  endfunction

  function automatic logic [47:0] training_word(int k);
    return {12{training_nibble(k)}};
  endfunction

  // Bit p (0 to 31) of the pattern as one pair sends it
  function automatic logic training_bit(int p);
    return TRAINING_NIBBLES[p & 31];
  endfunction

  // Index k of a training word, or -1
  function automatic int training_index(logic [47:0] word);
    for (int k = 0; k < 8; k++)
      if (word == training_word(k)) return k;
    return -1;
  endfunction

  // HOST FRAMES
  function automatic logic [47:0] idle_h0(logic [15:0] next_seq);
    return {SYNC, 4'(FT_IDLE), 12'd0, next_seq};
  endfunction

  function automatic logic [47:0] linkctl_h1(bit train_request, bit return_aligned);
    return {train_request, return_aligned, 46'd0};
  endfunction

  // SCAN ORDER
  typedef int index_queue_t[$];
  typedef logic [47:0] word_queue_t[$];

  // Up-right diagonal scan of a w x h block, scan index to raster index
  function automatic index_queue_t diagonal_scan(int w, int h);
    int x, y;
    index_queue_t order;
    x = 0;
    y = 0;
    while (order.size() < w * h) begin
      while (y >= 0) begin
        if (x < w && y < h) order.push_back(y * w + x);
        y--;
        x++;
      end
      y = x;
      x = 0;
    end
    return order;
  endfunction

  // Scan position n = 16i + k to raster index of the coded region
  function automatic index_queue_t coded_scan(int log2cw, int log2ch);
    index_queue_t blocks, inner, raster;
    int cw, grid_w;
    cw = 1 << log2cw;
    grid_w = cw >> 2;
    blocks = diagonal_scan(grid_w, (1 << log2ch) >> 2);
    inner = diagonal_scan(4, 4);
    foreach (blocks[i]) begin
      int sx, sy;
      sx = blocks[i] % grid_w;
      sy = blocks[i] / grid_w;
      foreach (inner[k]) raster.push_back((4 * sy + inner[k] / 4) * cw + 4 * sx + inner[k] % 4);
    end
    return raster;
  endfunction

  // RESULT FRAMES
  function automatic int flag_slots(int log2cw, int log2ch);
    int subblocks;
    subblocks = 1 << (log2cw + log2ch - 4);
    return subblocks == 1 ? 0 : (subblocks + 15) / 16;
  endfunction

  // Payload words that follow R0 to R2
  function automatic int result_payload_words(logic [47:0] r0);
    int log2cw, log2ch, slots;
    if (r0[29:26] != 4'(ST_OK)) return 1;
    log2cw = int'(r0[25:24]) + 2;
    log2ch = int'(r0[23:22]) + 2;
    slots = (1 << (log2cw + log2ch)) + flag_slots(log2cw, log2ch) + 2;
    return (slots + 2) / 3;
  endfunction

  // Slot j of a payload lies in payload word j / 3
  function automatic logic [15:0] slot_in(logic [47:0] word, int slot);
    return word[16 * (slot % 3) +: 16];
  endfunction

  // SHARED STATE
  // Newest STATUS seen by the board receiver model
  logic [15:0] st_retired = 16'hFFFF;
  logic [15:0] st_fault_point;
  logic [15:0] st_expected;
  logic [7:0]  st_tag [2];
  logic [1:0]  st_state [2];
  bit          st_aligned;
  bit          st_clock;
  int          st_retrain;
  longint      st_count;
  time         st_time;

  int  ret_state = RET_SWEEP;
  int  ret_training_words;             // training words since the return link left data
  int  ret_frame_words;                // words of the RESULT frame being received
  longint ret_frames_cut;               // RESULT frames cut by return training or a relock
  time tolerate_until;                  // framing errors before this time are cuts from a reset
  bit  ret_training_expected = 1'b1;   // return training allowed (start, tx reset, request)
  longint ret_trainings;                // entries into return training after the first

  // RESULT frames spoiled on purpose on the return link, by epoch and sequence number
  longint corrupt_key = -1;
  longint planted_lost [$];
  longint planted_seqs [$];              // every RESULT that failed as planted
  longint intact_seqs [$];              // RESULT frames received intact, for the host's loss rule

  // Latency records, keyed by epoch and sequence number
  time coef_sent [longint];
  int  epoch;

  // STATUS during a receive clock outage
  time outage_from;                     // STATUS received in this window must report not aligned
  time outage_until;
  int  outage_status;
  int  outage_aligned;

  // Commit probe: one TU whose admission time is checked
  bit          probe_armed;
  logic [15:0] probe_seq;
  int          probe_epoch;
  time         probe_word_time;         // its last word at the board's pins
  time         probe_e_time;            // first STATUS with E past it
  logic [15:0] probe_e_value;
  time         probe_result_time;       // last word of its RESULT received

  // CASE BOOKKEEPING
  string case_name = "startup";
  int    case_errors;
  int    case_warnings;
  int    total_errors;
  int    message_limit = 30;

  function automatic void tb_error(string text);
    case_errors++;
    total_errors++;
    if (case_errors <= message_limit)
      $display("[%0t] ERROR %s: %s", $time, case_name, text);
    else if (case_errors == message_limit + 1)
      $display("[%0t] ERROR %s: further errors suppressed", $time, case_name);
  endfunction

  function automatic void tb_warning(string text);
    case_warnings++;
    if (case_warnings <= message_limit) $display("[%0t] WARNING %s: %s", $time, case_name, text);
  endfunction

  function automatic void tb_note(string text);
    $display("[%0t] %s: %s", $time, case_name, text);
  endfunction

  // EXPECTED RECORDS
  typedef struct {
    logic [15:0] seq;
    int status;
    bit may_abort_lane;
    int first;       // index into expected_words
    int count;
    int alternative; // index of the ABORT_LANE frame, or -1
  } expected_t;

  expected_t   expected_q [$];
  logic [47:0] expected_words [$];
  expected_t   late_q [$];          // records a core reset may have cut short

  // RESULT CHECKER STATE
  longint results_received;
  longint results_total;
  longint results_matched;
  longint lane_aborts;
  longint results_ok;
  longint levels_checked;
  longint coefficients_out;
  time    worst_latency;
  logic [15:0] worst_latency_seq;
  longint latency_samples;
  logic [15:0] last_result_seq = 16'hFFFF;
  time    last_result_time;

  // Records of the current epoch for the host's tag rule
  typedef struct {
    logic [15:0] seq;
    int status;
  } answer_t;
  answer_t result_answers [$];

  // Field report for two frames that differ
  function automatic string describe_difference(word_queue_t got, int want_first, int want_count);
    string text;
    logic [47:0] g0, g1, g2, w0, w1, w2;
    g0 = got[0];
    g1 = got.size() > 1 ? got[1] : 48'd0;
    g2 = got.size() > 2 ? got[2] : 48'd0;
    w0 = expected_words[want_first];
    w1 = expected_words[want_first + 1];
    w2 = expected_words[want_first + 2];
    text = "";
    if (g0[29:26] != w0[29:26]) text = {text, $sformatf(" status %0d/%0d", w0[29:26], g0[29:26])};
    if (g0[25:22] != w0[25:22]) text = {text, $sformatf(" coded size code %h/%h", w0[25:22], g0[25:22])};
    if (g0[21:17] != w0[21:17] || g1[47:43] != w1[47:43])
      text = {text, $sformatf(" last (%0d,%0d)/(%0d,%0d)", w0[21:17], w1[47:43], g0[21:17], g1[47:43])};
    if (g1[42:32] != w1[42:32]) text = {text, $sformatf(" bins %0d/%0d", w1[42:32], g1[42:32])};
    if (g1[29:0] != w1[29:0]) text = {text, $sformatf(" bits %0d/%0d", w1[29:0], g1[29:0])};
    if (g2 != w2) text = {text, $sformatf(" distortion %0d/%0d", w2, g2)};
    if (got.size() != want_count) text = {text, $sformatf(" frame words %0d/%0d", want_count, got.size())};
    for (int w = 3; w < got.size() && w < want_count; w++)
      if (got[w] != expected_words[want_first + w]) begin
        for (int s = 0; s < 3; s++)
          if (got[w][16 * s +: 16] != expected_words[want_first + w][16 * s +: 16]) begin
            text = {text, $sformatf(" payload slot %0d %h/%h", 3 * (w - 3) + s, expected_words[want_first + w][16 * s +: 16],
                                    got[w][16 * s +: 16])};
            break;
          end
        break;
      end
    return {text, " (expected/got)"};
  endfunction

  // INDEPENDENT CHECKS OF AN OK RESULT
  // Bins are recounted from the levels alone, and the last position and
  // coded-subblock flags are checked against the levels.
  function automatic void check_ok_result(word_queue_t words);
    int log2cw, log2ch, cw, n, subblocks, flags, last_x, last_y, bin_field, budget, last_scan;
    index_queue_t raster;
    int level[$];
    bit flag_sent[$], flag_rule[$];
    int rem, last_block, remaining;
    logic [15:0] seq;

    seq = words[0][15:0];
    log2cw = int'(words[0][25:24]) + 2;
    log2ch = int'(words[0][23:22]) + 2;
    cw = 1 << log2cw;
    n = 1 << (log2cw + log2ch);
    subblocks = n / 16;
    flags = flag_slots(log2cw, log2ch);
    last_x = int'(words[0][21:17]);
    last_y = int'(words[1][47:43]);
    bin_field = int'(words[1][42:32]);
    budget = (7 * n) >> 2;
    raster = coded_scan(log2cw, log2ch);

    for (int s = 0; s < n; s++) level.push_back(int'(signed'(slot_in(words[3 + s / 3], s))));
    for (int b = 0; b < subblocks; b++)
      flag_sent.push_back(subblocks == 1 ? 1'b1 : slot_in(words[3 + (n + b / 16) / 3], n + b / 16)[b % 16]);

    if (last_x >= cw || last_y >= (1 << log2ch)) begin
      tb_error($sformatf("seq %0d: last position (%0d,%0d) outside the coded region", seq, last_x, last_y));
      return;
    end
    last_scan = -1;
    foreach (raster[p]) if (raster[p] == last_y * cw + last_x) last_scan = p;
    if (level[raster[last_scan]] == 0)
      tb_error($sformatf("seq %0d: level at the last position (%0d,%0d) is zero", seq, last_x, last_y));
    for (int p = last_scan + 1; p < n; p++)
      if (level[raster[p]] != 0) begin
        tb_error($sformatf("seq %0d: nonzero level at scan position %0d above the last position %0d", seq, p, last_scan));
        break;
      end

    // Flags from the levels
    last_block = last_scan / 16;
    for (int i = 0; i < subblocks; i++) flag_rule.push_back(1'b0);
    for (int i = 0; i < subblocks; i++) begin
      int grid_raster;
      bit nonzero;
      grid_raster = raster[16 * i];
      grid_raster = (grid_raster / cw / 4) * (cw / 4) + (grid_raster % cw) / 4;
      nonzero = 1'b0;
      for (int k = 0; k < 16; k++) if (level[raster[16 * i + k]] != 0) nonzero = 1'b1;
      if (i == 0 || i == last_block) flag_rule[grid_raster] = 1'b1;
      else if (i > last_block) flag_rule[grid_raster] = 1'b0;
      else flag_rule[grid_raster] = nonzero;
    end
    for (int b = 0; b < subblocks; b++)
      if (flag_sent[b] != flag_rule[b]) begin
        tb_error($sformatf("seq %0d: coded-subblock flag %0d is %0d, levels give %0d", seq, b, flag_sent[b], flag_rule[b]));
        break;
      end
    for (int b = subblocks; b < 16 * flags; b++)
      if (slot_in(words[3 + (n + b / 16) / 3], n + b / 16)[b % 16]) begin
        tb_error($sformatf("seq %0d: unused flag bit %0d set", seq, b));
        break;
      end

    // Bin recount
    rem = budget;
    begin : recount
      for (int i = last_block; i >= 0; i--) begin
        int grid_raster;
        grid_raster = raster[16 * i];
        grid_raster = (grid_raster / cw / 4) * (cw / 4) + (grid_raster % cw) / 4;
        if (!flag_rule[grid_raster]) continue;
        for (int k = (i == last_block ? last_scan % 16 : 15); k >= 0; k--) begin
          int magnitude;
          bit inferred;
          if (rem < 4) disable recount;
          magnitude = level[raster[16 * i + k]];
          if (magnitude < 0) magnitude = -magnitude;
          inferred = (16 * i + k == last_scan);
          if (k == 0 && i != 0 && i != last_block) begin
            remaining = 0;
            for (int j = 1; j < 16; j++) if (level[raster[16 * i + j]] != 0) remaining++;
            if (remaining == 0) inferred = 1'b1;
          end
          if (!inferred) rem--;
          if (magnitude >= 1) rem--;
          if (magnitude >= 2) rem -= 2;
        end
      end
    end
    if (budget - rem != bin_field)
      tb_error($sformatf("seq %0d: bins field %0d, recount from levels %0d", seq, bin_field, budget - rem));
    if (bin_field > budget) tb_error($sformatf("seq %0d: bins %0d above the budget %0d", seq, bin_field, budget));
    levels_checked += n;
  endfunction

  // Frame layout checks that hold for every record
  function automatic void check_frame_layout(word_queue_t words);
    logic [15:0] seq;
    seq = words[0][15:0];
    if (words[0][16] || words[1][31:30])
      tb_error($sformatf("seq %0d: reserved RESULT header bits set", seq));
    if (words[0][29:26] != 4'(ST_OK) && words[0][29:26] != 4'(ST_OK_EMPTY)) begin
      if (words[0][25:17] != 0 || words[1] != 0 || words[2] != 0)
        tb_error($sformatf("seq %0d: status %0d with nonzero result fields", seq, words[0][29:26]));
    end
  endfunction

  function automatic bit frames_equal(word_queue_t got, int first, int count);
    if (got.size() != count) return 1'b0;
    foreach (got[w]) if (got[w] !== expected_words[first + w]) return 1'b0;
    return 1'b1;
  endfunction

  // RESULT ARRIVAL
  function automatic void on_result(word_queue_t words, time arrival);
    expected_t want;
    logic [15:0] seq;
    int status;
    bit from_late;
    longint key;

    seq = words[0][15:0];
    status = int'(words[0][29:26]);
    results_received++;
    results_total++;
    last_result_time = arrival;
    last_result_seq = seq;
    if (probe_armed && probe_epoch == epoch && seq == probe_seq && probe_result_time == 0) probe_result_time = arrival;
    check_frame_layout(words);
    if (status == ST_OK) begin
      check_ok_result(words);
      results_ok++;
      coefficients_out += 1 << (int'(words[0][25:24]) + int'(words[0][23:22]) + 4);
    end

    // Records that a core reset may have cut short come first
    from_late = 1'b0;
    if (late_q.size() > 0 && late_q[0].seq == seq) begin
      want = late_q.pop_front();
      from_late = 1'b1;
    end else begin
      late_q.delete();
      if (expected_q.size() == 0) begin
        tb_error($sformatf("seq %0d: RESULT with no record expected (status %0d)", seq, status));
        return;
      end
      if (expected_q[0].seq != seq) begin
        int found;
        found = -1;
        for (int i = 1; i < expected_q.size() && i < 1024; i++)
          if (expected_q[i].seq == seq) begin
            found = i;
            break;
          end
        if (found < 0) begin
          tb_error($sformatf("seq %0d: RESULT out of order or repeated, expected seq %0d next", seq, expected_q[0].seq));
          return;
        end
        for (int i = 0; i < found; i++) begin
          longint missing;
          missing = (longint'(epoch) << 16) | longint'(expected_q[0].seq);
          if (planted_lost.size() > 0 && planted_lost[0] == missing) begin
            void'(planted_lost.pop_front());
            coef_sent.delete(missing);
          end else begin
            tb_error($sformatf("seq %0d arrived while seq %0d is missing", seq, expected_q[0].seq));
          end
          void'(expected_q.pop_front());
        end
      end
      want = expected_q.pop_front();
    end
    if (!from_late) begin
      result_answers.push_back('{seq, status});
      intact_seqs.push_back((longint'(epoch) << 16) | longint'(seq));
    end

    // Bit-for-bit comparison
    if (want.may_abort_lane && status == ST_ABORT_LANE && want.alternative >= 0 &&
        frames_equal(words, want.alternative, 4)) begin
      lane_aborts++;
      results_matched++;
    end else if (frames_equal(words, want.first, want.count)) begin
      results_matched++;
    end else begin
      tb_error($sformatf("seq %0d: RESULT differs:%s", seq, describe_difference(words, want.first, want.count)));
    end

    // Latency from the last coefficient word to the last RESULT word
    key = (longint'(epoch) << 16) | longint'(seq);
    if (from_late) key = (longint'(epoch - 1) << 16) | longint'(seq);
    if (coef_sent.exists(key)) begin
      time latency;
      latency = arrival - coef_sent[key];
      coef_sent.delete(key);
      latency_samples++;
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_seq = seq;
      end
    end
  endfunction

  // Drop what a core reset has made undeliverable. Records already on the
  // wire may still complete, so they stay acceptable as late records.
  function automatic void core_reset_cut();
    late_q = expected_q;
    expected_q.delete();
    planted_lost.delete();
    intact_seqs.delete();
    epoch++;
  endfunction

  function automatic void reset_case_figures();
    case_errors = 0;
    case_warnings = 0;
    results_received = 0;
    results_matched = 0;
    lane_aborts = 0;
    results_ok = 0;
    levels_checked = 0;
    coefficients_out = 0;
    worst_latency = 0;
    latency_samples = 0;
  endfunction

endpackage
