// Unit testbench of core_top with behavioural TU store, lanes and transmitter.
`timescale 1ps/1ps

module tb_core;
  import sangay_pkg::*;

  // CLOCKS
  localparam int CORE_HALF = 3333;
  int tx_half = 3347;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(tx_half) tx_clk = ~tx_clk;

  // DUT
  logic                     core_rst, tx_rst;
  logic                     fr_valid, fr_abort, fr_pop;
  logic [47:0]              fr_h0, fr_h1;
  logic [31:0]              fr_h2;
  logic [8:0]               fr_nwords;
  logic                     dw_valid, dw_pop;
  logic [47:0]              dw_data;
  logic [LANES-1:0]         job_ready, cin_we, job_valid, res_valid, res_release, lane_lost;
  logic [LANES-1:0][7:0]    cin_addr, lout_addr;
  logic [LANES-1:0][63:0]   cin_data, lout_data;
  lane_job_t [LANES-1:0]    job;
  lane_result_t [LANES-1:0] res;
  logic                     tbl_we, tbl_bank;
  logic [8:0]               tbl_addr;
  logic [15:0]              tbl_data;
  logic [LANES-1:0][1:0]    bank_busy;
  logic                     rx_fault, link_fault;
  logic                     txq_re, txq_rempty, txq_rreset;
  logic                     frame_sent = 1'b0;
  logic [48:0]              txq_rdata;
  logic [79:0]              status_core;
  logic                     ev_frame_admitted, ev_result_sent, ev_result_aborted, ev_table_loaded;
  logic                     ev_link_fault, ev_header_invalid, ev_budget_exhausted, ev_table_held;
  logic [LANES-1:0]         lane_busy;
  logic [15:0]              latency_worst;

  core_top dut (.*);

  // TEST BOOKKEEPING
  string  test_name;
  int     errors;
  int     passed;
  int     failed;
  longint cycle;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void error(string msg);
    if (errors < 12) $display("  %0t ns %s: %s", $time / 1000, test_name, msg);
    errors++;
  endfunction

  // TB TABLES AND TUS
  function automatic logic [15:0] table_rate(int tag, int slot);
    return 16'((tag * 40503 + slot * 977 + (slot * slot) % 1013) & 16'hFFFF);
  endfunction

  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  log2w, log2h, log2cw, log2ch;
    logic [1:0]  comp;
    logic [5:0]  qp;
    logic [15:0] qscale;
    logic [23:0] lambda;
  } hdr_t;

  hdr_t    tu_hdr [int];                       // by seq
  shortint coef_mem [int];                     // seq * 1024 + slot
  int      tb_bank_valid [2];
  int      tb_bank_tag [2];

  typedef struct packed {
    logic [15:0] seq;
    logic [3:0]  status;
  } expect_t;

  expect_t exp_q [$];
  bit      may_lane [int];
  bit      must_lane [int];                    // held as a job by a lane at its reset
  bit      held_result [int];                  // held as a result, maybe already copied
  int      inflight [int];                     // TU seqs pushed and not yet checked
  int      received;
  int      next_seq;
  int      link_faults_seen;
  int      header_invalid_seen;
  int      table_held_seen;
  int      budget_seen;
  int      frames_written;
  int      lane_aborts_seen;

  // TU STORE MODEL
  typedef struct packed {
    logic [47:0] h0;
    logic [47:0] h1;
    logic [31:0] h2;
    logic        abort;
    logic [8:0]  nwords;
  } desc_t;

  desc_t       desc_q [$];
  logic [47:0] data_q [$];
  int          store_stall_pct;
  bit          shown;
  int          shown_left;

  always @(posedge core_clk) begin
    if (core_rst) begin
      shown     = 1'b0;
      fr_valid <= 1'b0;
      dw_valid <= 1'b0;
    end else begin
      if (fr_valid && fr_pop) begin
        int drop;
        drop = shown_left - ((dw_pop && dw_valid) ? 1 : 0);
        if (dw_pop && dw_valid) void'(data_q.pop_front());
        repeat (drop) void'(data_q.pop_front());
        void'(desc_q.pop_front());
        shown = 1'b0;
      end else if (dw_pop && dw_valid) begin
        void'(data_q.pop_front());
        shown_left--;
      end
      if (dw_pop && !dw_valid) error("dw_pop without dw_valid");

      if (!shown && desc_q.size() != 0 && $urandom_range(99) >= store_stall_pct) begin
        shown      = 1'b1;
        shown_left = int'(desc_q[0].nwords);
      end
      fr_valid <= shown;
      if (shown) begin
        fr_h0     <= desc_q[0].h0;
        fr_h1     <= desc_q[0].h1;
        fr_h2     <= desc_q[0].h2;
        fr_abort  <= desc_q[0].abort;
        fr_nwords <= desc_q[0].nwords;
      end
      dw_valid <= shown && shown_left > 0 && $urandom_range(99) >= store_stall_pct;
      dw_data  <= (data_q.size() != 0) ? data_q[0] : 48'hDEAD_BEEF_0000;
    end
  end

  task automatic push_frame(desc_t d, logic [47:0] words [$]);
    desc_q.push_back(d);
    foreach (words[i]) data_q.push_back(words[i]);
  endtask

  // TB header rules, written from the specification
  function automatic bit tb_header_ok(hdr_t h, logic [3:0] rsv1, logic [7:0] rsv2);
    int cwf, chf, cws, chs;
    if (h.log2w < 2 || h.log2w > 6 || h.log2h < 2 || h.log2h > 6) return 0;
    if (h.comp == 3 || rsv1 != 0 || rsv2 != 0) return 0;
    cwf = (h.log2w > 5) ? 5 : int'(h.log2w);
    chf = (h.log2h > 5) ? 5 : int'(h.log2h);
    cws = (h.log2w == 5 && h.log2h < 6) ? 4 : cwf;
    chs = (h.log2h == 5 && h.log2w < 6) ? 4 : chf;
    if (h.log2cw == cwf && h.log2ch == chf) return 1;
    return h.comp == 0 && h.log2cw == cws && h.log2ch == chs;
  endfunction

  function automatic int tu_words_of(int log2cw, int log2ch);
    return ((1 << (log2cw + log2ch)) + 2) / 3;
  endfunction

  // Builds a TU frame and its expectation. abort: fr_abort; short_words: a
  // store word count one below the right one.
  task automatic send_tu(int seq, hdr_t h, int zero_pct = 5, bit abort = 0, bit short_words = 0,
                         logic [3:0] rsv1 = 0, logic [7:0] rsv2 = 0);
    desc_t       d;
    logic [47:0] words [$];
    int          n, nwords, status, bank;
    bit          all_zero, ok;

    ok     = tb_header_ok(h, rsv1, rsv2);
    n      = 1 << (int'(h.log2cw) + int'(h.log2ch));
    if (n > 1024) n = 1024;
    nwords = tu_words_of(int'(h.log2cw), int'(h.log2ch));
    if (nwords > 342) nwords = 342;

    all_zero = ($urandom_range(99) < zero_pct);
    for (int i = 0; i < n; i++) begin
      shortint c;
      case ($urandom_range(9))
        0:       c = shortint'($urandom_range(65535));
        1, 2:    c = shortint'($urandom_range(2000)) - 16'sd1000;
        default: c = shortint'($urandom_range(8)) - 16'sd4;
      endcase
      if (all_zero) c = shortint'($urandom_range(2)) - 16'sd1;
      coef_mem[seq * 1024 + i] = c;
    end
    for (int w = 0; w < nwords; w++) begin
      logic [47:0] word;
      for (int k = 0; k < 3; k++) begin
        int s;
        s = 3 * w + k;
        word[16 * k +: 16] = (s < n) ? 16'(coef_mem[seq * 1024 + s]) : 16'($urandom);
      end
      words.push_back(word);
    end
    if (abort && nwords > 1) words = words[0 : $urandom_range(nwords - 1)];
    if (short_words) void'(words.pop_back());

    d.h0     = {SYNC, FT_TU, 12'(nwords + 0), 16'(seq)};
    d.h1     = {h.tag, h.log2w, h.log2h, h.log2cw, h.log2ch, h.comp, h.qp, h.qscale, rsv1};
    d.h2     = {h.lambda, rsv2};
    d.abort  = abort;
    d.nwords = 9'(words.size());
    tu_hdr[seq] = h;

    bank = (tb_bank_valid[0] && tb_bank_tag[0] == int'(h.tag)) ? 0 :
           (tb_bank_valid[1] && tb_bank_tag[1] == int'(h.tag)) ? 1 : -1;
    if (abort)            status = ST_ABORT_LINK;
    else if (!ok)         status = ST_ABORT_HEADER;
    else if (short_words) status = ST_ABORT_LINK;
    else if (bank < 0)    status = ST_ABORT_TABLE;
    else begin
      bit empty;
      empty = 1;
      for (int i = 0; i < n; i++) if (coef_mem[seq * 1024 + i] / 2 != 0) empty = 0;
      status = empty ? ST_OK_EMPTY : ST_OK;
      inflight[seq] = 1;
      exp_bank[seq] = bank;
    end
    exp_q.push_back('{seq: 16'(seq), status: 4'(status)});
    push_frame(d, words);
  endtask

  task automatic send_table(int seq, int tag, int bank, bit abort = 0, bit short_words = 0,
                            bit expect_fail = 0);
    desc_t       d;
    logic [47:0] words [$];
    for (int w = 0; w < 111; w++) begin
      logic [47:0] word;
      for (int k = 0; k < 3; k++) begin
        int s;
        s = 3 * w + k;
        word[16 * k +: 16] = (s < TABLE_SLOTS) ? table_rate(tag, s) : 16'($urandom);
      end
      words.push_back(word);
    end
    if (abort) words = words[0 : $urandom_range(110)];
    if (short_words) words = words[0 : 99];
    d.h0     = {SYNC, FT_TABLE, 12'd112, 16'(seq)};
    d.h1     = {8'(tag), 1'(bank), 39'd0};
    d.h2     = '0;
    d.abort  = abort;
    d.nwords = 9'(words.size());
    if (abort || short_words || expect_fail) begin
      tb_bank_valid[bank] = 0;
      exp_q.push_back('{seq: 16'(seq), status: ST_TABLE_FAIL});
    end else begin
      tb_bank_valid[bank] = 1;
      tb_bank_tag[bank]   = tag;
      exp_q.push_back('{seq: 16'(seq), status: ST_TABLE_OK});
    end
    push_frame(d, words);
  endtask

  task automatic send_idle(int next);
    desc_t       d;
    logic [47:0] none [$];
    d.h0     = {SYNC, FT_IDLE, 12'd0, 16'(next)};
    d.h1     = '0;
    d.h2     = '0;
    d.abort  = 1'b0;
    d.nwords = '0;
    push_frame(d, none);
  endtask

  // expectations of the gap rule
  task automatic expect_gap(int from, int upto);
    for (int s = from; s < upto; s++) exp_q.push_back('{seq: 16'(s), status: ST_ABORT_LINK});
  endtask

  function automatic hdr_t random_hdr(int tag, int max_log2 = 6);
    hdr_t h;
    h.tag    = 8'(tag);
    h.log2w  = 3'($urandom_range(max_log2, 2));
    h.log2h  = 3'($urandom_range(max_log2, 2));
    h.comp   = 2'($urandom_range(2));
    h.log2cw = (h.log2w > 5) ? 3'd5 : h.log2w;
    h.log2ch = (h.log2h > 5) ? 3'd5 : h.log2h;
    if (h.comp == 0 && $urandom_range(3) == 0) begin
      if (h.log2w == 5 && h.log2h < 6) h.log2cw = 3'd4;
      if (h.log2h == 5 && h.log2w < 6) h.log2ch = 3'd4;
    end
    h.qp     = 6'($urandom_range(63));
    h.qscale = 16'($urandom);
    h.lambda = 24'($urandom);
    return h;
  endfunction

  function automatic hdr_t sized_hdr(int tag, int log2w, int log2h, int comp);
    hdr_t h;
    h        = random_hdr(tag);
    h.log2w  = 3'(log2w);
    h.log2h  = 3'(log2h);
    h.comp   = 2'(comp);
    h.log2cw = (log2w > 5) ? 3'd5 : 3'(log2w);
    h.log2ch = (log2h > 5) ? 3'd5 : 3'(log2h);
    return h;
  endfunction

  // LANE STAND-INS
  // A lane returns levels = coefficient / 2 and fields derived from seq,
  // after a random scan time.
  int          lat_min, lat_max;
  int          hold_bank0;                     // scan time of jobs on bank 0, 0 for normal
  int          release_bank0_at;
  shortint     lane_coef   [LANES][2][1024];
  int          lane_writes [LANES][2];
  bit          half_busy   [LANES][2];
  lane_job_t   half_job    [LANES][2];
  int          fill_half   [LANES];
  int          scan_half   [LANES];
  bit          scanning    [LANES];
  longint      scan_done   [LANES];
  shortint     res_levels  [LANES][2][1024];
  lane_result_t res_fields [LANES][2];
  int          res_count   [LANES];
  int          res_head    [LANES];
  int          reset_left  [LANES];
  int          reset_req   [LANES];
  logic [15:0] lane_table  [LANES][2][TABLE_SLOTS];
  int          jobs_taken  [LANES];
  int          res_seq     [LANES][2];
  int          exp_bank    [int];
  bit          dispatched  [int];

  function automatic lane_result_t lane_function(lane_job_t j, int l, int h);
    lane_result_t r;
    int           n, sb;
    logic [63:0]  mask;
    bit           empty;
    n     = 1 << (int'(j.log2cw) + int'(j.log2ch));
    sb    = n / 16;
    mask  = (sb == 64) ? '1 : ((64'd1 << sb) - 64'd1);
    empty = 1;
    for (int i = 0; i < n; i++) if (lane_coef[l][h][i] / 2 != 0) empty = 0;
    r            = '0;
    r.slot       = j.slot;
    r.empty      = empty;
    r.ran_out    = j.seq[0];
    if (!empty) begin
      r.last_x   = 5'(j.seq[4:0] & 5'((1 << j.log2cw) - 1));
      r.last_y   = 5'(j.seq[9:5] & 5'((1 << j.log2ch) - 1));
      r.ctx_bins = 11'(j.seq) ^ 11'h2A5;
      r.bits     = {j.seq, j.seq[13:0]};
      r.csbf     = {j.seq, ~j.seq, j.seq ^ 16'hA5A5, j.seq} & mask;
    end
    r.distortion = {j.seq, ~j.seq, j.seq ^ 16'h1234};
    return r;
  endfunction

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      bit in_reset, pulse;
      in_reset = reset_left[l] > 0 || lane_lost[l];
      pulse    = 1'b0;

      if (core_rst) begin
        half_busy[l]   = '{0, 0};
        fill_half[l]   = 0;
        scan_half[l]   = 0;
        scanning[l]    = 0;
        res_count[l]   = 0;
        res_head[l]    = 0;
        reset_left[l]  = 0;
        reset_req[l]   = 0;
        lane_writes[l] = '{0, 0};
        job_ready[l]  <= 1'b0;
        res_valid[l]  <= 1'b0;
        lane_lost[l]  <= 1'b0;
        bank_busy[l]  <= '0;
        continue;
      end

      // table writes reach every lane that is out of reset
      if (tbl_we && !in_reset) begin
        if (bank_busy[l][tbl_bank]) error($sformatf("table write to bank %0d while lane %0d is busy on it", tbl_bank, l));
        lane_table[l][tbl_bank][tbl_addr] = tbl_data;
      end

      if (!in_reset) begin
        if (cin_we[l]) begin
          for (int k = 0; k < 4; k++) lane_coef[l][fill_half[l]][4 * cin_addr[l] + k] = shortint'(cin_data[l][16 * k +: 16]);
          lane_writes[l][fill_half[l]]++;
          if (half_busy[l][fill_half[l]]) error($sformatf("coefficient write to a full half of lane %0d", l));
        end
        if (job_valid[l]) begin
          lane_job_t j;
          int        n, seq;
          j   = job[l];
          seq = int'(j.seq);
          n   = 1 << (int'(j.log2cw) + int'(j.log2ch));
          if (half_busy[l][fill_half[l]]) error($sformatf("job_valid to lane %0d without a free half", l));
          if (!tu_hdr.exists(seq)) error($sformatf("job for unknown seq %0d", seq));
          else begin
            hdr_t h;
            h = tu_hdr[seq];
            if (exp_bank.exists(seq) && int'(j.bank) != exp_bank[seq])
              error($sformatf("seq %0d dispatched on bank %0d, expected bank %0d", seq, j.bank, exp_bank[seq]));
            dispatched[seq] = 1;
            if (j.log2w != h.log2w || j.log2h != h.log2h || j.log2cw != h.log2cw || j.log2ch != h.log2ch
                || j.comp != h.comp || j.qp != h.qp || j.qscale != h.qscale || j.lambda != h.lambda)
              error($sformatf("job fields of seq %0d differ from its header", seq));
            if (lane_writes[l][fill_half[l]] != n / 4)
              error($sformatf("seq %0d: %0d coefficient writes, expected %0d", seq, lane_writes[l][fill_half[l]], n / 4));
            for (int i = 0; i < n; i++) begin
              if (lane_coef[l][fill_half[l]][i] != coef_mem[seq * 1024 + i]) begin
                error($sformatf("seq %0d coefficient %0d wrong in lane %0d", seq, i, l));
                break;
              end
            end
            for (int s = 0; s < TABLE_SLOTS; s++) begin
              if (lane_table[l][j.bank][s] != table_rate(int'(h.tag), s)) begin
                error($sformatf("seq %0d dispatched on bank %0d whose table is not tag %0d", seq, j.bank, h.tag));
                break;
              end
            end
          end
          half_busy[l][fill_half[l]]  = 1;
          half_job[l][fill_half[l]]   = j;
          lane_writes[l][fill_half[l]] = 0;
          fill_half[l] ^= 1;
          lane_writes[l][fill_half[l]] = 0;
          jobs_taken[l]++;
        end
        if (res_release[l]) begin
          if (res_count[l] == 0) error($sformatf("res_release to lane %0d with no result", l));
          else begin
            res_head[l] ^= 1;
            res_count[l]--;
          end
        end

        // scan
        if (!scanning[l] && half_busy[l][scan_half[l]]) begin
          lane_job_t j;
          int        n;
          j = half_job[l][scan_half[l]];
          n = 1 << (int'(j.log2cw) + int'(j.log2ch));
          scanning[l]  = 1;
          scan_done[l] = cycle + longint'($urandom_range(lat_max, lat_min)) + longint'(n / 16);
          if (hold_bank0 != 0 && j.bank == 1'b0) scan_done[l] = longint'(release_bank0_at);
        end
        if (scanning[l] && cycle >= scan_done[l] && res_count[l] < 2) begin
          int slot, n;
          lane_job_t j;
          j    = half_job[l][scan_half[l]];
          n    = 1 << (int'(j.log2cw) + int'(j.log2ch));
          slot = (res_head[l] + res_count[l]) % 2;
          for (int i = 0; i < n; i++) res_levels[l][slot][i] = lane_coef[l][scan_half[l]][i] / 2;
          res_fields[l][slot] = lane_function(j, l, scan_half[l]);
          res_seq[l][slot]    = int'(j.seq);
          res_count[l]++;
          half_busy[l][scan_half[l]] = 0;
          scan_half[l] ^= 1;
          scanning[l] = 0;
        end
      end

      // lane reset: drop everything, then one lane_lost pulse
      lane_lost[l] <= 1'b0;
      if (reset_req[l] > 0) begin
        for (int h = 0; h < 2; h++) if (half_busy[l][h]) must_lane[int'(half_job[l][h].seq)] = 1;
        for (int r = 0; r < res_count[l]; r++) held_result[res_seq[l][(res_head[l] + r) % 2]] = 1;
        half_busy[l]   = '{0, 0};
        scanning[l]    = 0;
        res_count[l]   = 0;
        res_head[l]    = 0;
        fill_half[l]   = 0;
        scan_half[l]   = 0;
        lane_writes[l] = '{0, 0};
        reset_left[l]  = reset_req[l];
        reset_req[l]   = 0;
      end else if (reset_left[l] > 0) begin
        reset_left[l]--;
        if (reset_left[l] == 0) begin
          lane_lost[l] <= 1'b1;
          pulse = 1'b1;
          foreach (inflight[s]) may_lane[s] = 1;
        end
      end

      in_reset      = reset_left[l] > 0 || pulse;
      job_ready[l] <= !in_reset && !half_busy[l][fill_half[l]];
      res_valid[l] <= !in_reset && res_count[l] > 0;
      res[l]       <= res_fields[l][res_head[l]];
      for (int k = 0; k < 4; k++) lout_data[l][16 * k +: 16] <= 16'(res_levels[l][res_head[l]][(4 * int'(lout_addr[l]) + k) % 1024]);
      begin
        logic [1:0] busy;
        busy = '0;
        for (int h = 0; h < 2; h++) if (half_busy[l][h]) busy[half_job[l][h].bank] = 1'b1;
        bank_busy[l] <= in_reset ? 2'b00 : busy;
      end
    end
  end

  // TRANSMITTER STAND-IN
  logic [47:0] rx_words [$];
  int          tx_read_pct;
  bit          tx_hold;
  bit          tx_enable;
  int          tx_period_pos;
  bit          tx_status_slots;
  longint      tx_words;

  assign txq_re = tx_enable && !txq_rempty && !tx_rst;

  always @(posedge tx_clk) begin
    frame_sent <= 1'b0;
    if (tx_rst || txq_rreset) begin
      rx_words.delete();
    end else if (txq_re) begin
      rx_words.push_back(txq_rdata[47:0]);
      tx_words++;
      if (txq_rdata[48]) begin
        check_frame();
        rx_words.delete();
        frame_sent <= 1'b1;
      end else if (rx_words.size() > 347) begin
        error("RESULT frame longer than 347 words");
        rx_words.delete();
      end
    end
    tx_period_pos = (tx_period_pos + 1) % STATUS_PERIOD;
    tx_enable <= !tx_hold && ($urandom_range(99) < tx_read_pct)
                 && !(tx_status_slots && tx_period_pos < 2);
  end

  // RESULT CHECKER
  function automatic logic [31:0] crc32_bits(logic [31:0] crc, logic [47:0] value, int nbits);
    for (int i = nbits - 1; i >= 0; i--) begin
      logic fb;
      fb  = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0} ^ (fb ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [15:0] slot_of(int j);
    return rx_words[3 + j / 3][16 * (j % 3) +: 16];
  endfunction

  function automatic void check_frame();
    logic [47:0] r0, r1, r2;
    int          seq, status, nwords, n, f, data, pwords, sb;
    expect_t     e;
    logic [31:0] crc;
    string       where;

    received++;
    if (rx_words.size() < 4) begin
      error($sformatf("RESULT frame of %0d words", rx_words.size()));
      return;
    end
    r0     = rx_words[0];
    r1     = rx_words[1];
    r2     = rx_words[2];
    seq    = int'(r0[15:0]);
    status = int'(r0[29:26]);
    nwords = rx_words.size();
    where  = $sformatf("seq %0d", seq);

    if (r0[47:32] != SYNC || r0[31:30] != 2'b10 || r0[16] != 1'b0) error({where, ": bad R0 sync, type or reserved bit"});
    if (exp_q.size() == 0) begin
      error({where, ": RESULT frame with no record expected"});
      return;
    end
    e = exp_q.pop_front();
    if (seq != int'(e.seq)) begin
      error($sformatf("seq %0d received, seq %0d expected", seq, e.seq));
      return;
    end
    next_seq = seq + 1;
    inflight.delete(seq);

    if (status == ST_ABORT_LANE) lane_aborts_seen++;
    if (status == ST_ABORT_LANE && (e.status == ST_OK || e.status == ST_OK_EMPTY)) begin
      if (!must_lane.exists(seq) && !held_result.exists(seq) && !(may_lane.exists(seq) && !dispatched.exists(seq)))
        error({where, ": ABORT_LANE for a TU that no reset lane held"});
    end else if (must_lane.exists(seq)) begin
      error($sformatf("%s: status %0d, ABORT_LANE expected after its lane was reset", where, status));
    end else if (status != int'(e.status)) begin
      error($sformatf("%s: status %0d, expected %0d", where, status, e.status));
    end

    // header fields and length
    if (status == ST_OK) begin
      hdr_t         h;
      lane_result_t r;
      h      = tu_hdr[seq];
      n      = 1 << (int'(h.log2cw) + int'(h.log2ch));
      sb     = n / 16;
      f      = (sb == 1) ? 0 : (sb + 15) / 16;
      data   = n + f;
      pwords = (data + 2 + 2) / 3;
      r      = expected_fields(16'(seq), h.log2cw, h.log2ch);
      if (nwords != 3 + pwords) error($sformatf("%s: %0d words, expected %0d", where, nwords, 3 + pwords));
      else begin
        if (r0[25:24] != 2'(h.log2cw - 2) || r0[23:22] != 2'(h.log2ch - 2)) error({where, ": coded size in R0"});
        if (r0[21:17] != r.last_x || r1[47:43] != r.last_y) error({where, ": last position"});
        if (r1[42:32] != r.ctx_bins || r1[31:30] != 2'b00 || r1[29:0] != r.bits) error({where, ": bins or bits in R1"});
        if (r2 != r.distortion) error({where, ": distortion in R2"});
        for (int i = 0; i < n; i++) begin
          if (slot_of(i) != 16'(coef_mem[seq * 1024 + i] / 2)) begin
            error($sformatf("%s: level %0d is %0d, expected %0d", where, i, $signed(slot_of(i)), coef_mem[seq * 1024 + i] / 2));
            break;
          end
        end
        for (int s = 0; s < f; s++) if (slot_of(n + s) != r.csbf[16 * s +: 16]) error($sformatf("%s: flag slot %0d", where, s));
      end
    end else begin
      data = 0;
      if (nwords != 4) error($sformatf("%s: status %0d frame of %0d words", where, status, nwords));
      if (r0[25:16] != '0 || r1 != '0) error({where, ": fields of a frame without levels are not zero"});
      if (status == ST_OK_EMPTY) begin
        logic [15:0] q;
        q = 16'(seq);
        if (r2 != {q, ~q, q ^ 16'h1234}) error({where, ": OK_EMPTY distortion in R2"});
      end else if (r2 != '0) error({where, ": R2 not zero"});
    end

    if (nwords >= 4) begin
      crc = 32'hFFFFFFFF;
      crc = crc32_bits(crc, r0, 48);
      crc = crc32_bits(crc, r1, 48);
      crc = crc32_bits(crc, r2, 48);
      for (int i = 0; i < data; i++) crc = crc32_bits(crc, {32'd0, slot_of(i)}, 16);
      if (3 + (data + 2 + 2) / 3 == nwords) begin
        if (slot_of(data) != crc[15:0] || slot_of(data + 1) != crc[31:16]) error({where, ": CRC"});
        for (int i = data + 2; i < 3 * (nwords - 3); i++) if (slot_of(i) != 16'd0) error({where, ": padding not zero"});
      end
    end
  endfunction

  // fields that lane_function gives a TU with levels
  function automatic lane_result_t expected_fields(logic [15:0] seq, logic [2:0] log2cw, logic [2:0] log2ch);
    lane_result_t r;
    int           sb;
    logic [63:0]  mask;
    sb   = (1 << (int'(log2cw) + int'(log2ch))) / 16;
    mask = (sb == 64) ? '1 : ((64'd1 << sb) - 64'd1);
    r            = '0;
    r.last_x     = 5'(seq[4:0] & 5'((1 << log2cw) - 1));
    r.last_y     = 5'(seq[9:5] & 5'((1 << log2ch) - 1));
    r.ctx_bins   = 11'(seq) ^ 11'h2A5;
    r.bits       = {seq, seq[13:0]};
    r.csbf       = {seq, ~seq, seq ^ 16'hA5A5, seq} & mask;
    r.distortion = {seq, ~seq, seq ^ 16'h1234};
    return r;
  endfunction

  // WATCHDOG
  // A test that runs past its budget fails, and the run stops there.
  longint test_start;

  always @(posedge core_clk) begin
    if (cycle - test_start > 40_000_000) begin
      error("watchdog: the test ran for 40 M core clocks");
      $display("FAIL %s (watchdog)", test_name);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "core testbench stopped by the watchdog");
    end
  end

  // white-box: the last word of a frame never stalls for a level word
  always @(posedge core_clk) begin
    if (!core_rst && dut.u_packer.em_valid && dut.u_packer.em_at_last && dut.u_packer.stall)
      error("packer stalled on the last word of a frame");
  end

  always @(posedge core_clk) begin
    if (!core_rst && ev_link_fault) link_faults_seen++;
    if (!core_rst && ev_header_invalid) header_invalid_seen++;
    if (!core_rst && ev_table_held) table_held_seen++;
    if (!core_rst && ev_budget_exhausted) budget_seen++;
    if (!core_rst && dut.txq_we && dut.txq_wdata[48] && !dut.txq_wreset) frames_written++;
  end

  // SEQUENCING
  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic start_test(string name);
    test_name  = name;
    test_start = cycle;
    errors    = 0;
    exp_q.delete();
    desc_q.delete();
    data_q.delete();
    tu_hdr.delete();
    coef_mem.delete();
    may_lane.delete();
    must_lane.delete();
    held_result.delete();
    inflight.delete();
    exp_bank.delete();
    dispatched.delete();
    tb_bank_valid      = '{0, 0};
    tb_bank_tag        = '{0, 0};
    received           = 0;
    next_seq           = 0;
    link_faults_seen   = 0;
    header_invalid_seen = 0;
    table_held_seen    = 0;
    budget_seen        = 0;
    frames_written     = 0;
    lane_aborts_seen   = 0;
    store_stall_pct    = 10;
    lat_min            = 20;
    lat_max            = 400;
    hold_bank0         = 0;
    tx_read_pct        = 70;
    tx_hold            = 0;
    tx_status_slots    = 0;
    tx_words           = 0;
    rx_fault           = 1'b0;
    @(posedge tx_clk) tx_rst <= 1'b1;
    @(posedge core_clk) core_rst <= 1'b1;
    core_cycles(12);
    @(posedge core_clk) core_rst <= 1'b0;
    @(posedge tx_clk) tx_rst <= 1'b0;
    core_cycles(12);
  endtask

  task automatic wait_results(int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (exp_q.size() != 0 && cycle < deadline) @(posedge core_clk);
    if (exp_q.size() != 0) begin
      error($sformatf("timeout with %0d records outstanding, next seq %0d", exp_q.size(), exp_q[0].seq));
      $display("  front state %0d E %0d alloc %0d fetch %0d ready %0d em %0d free %0d store desc %0d",
               dut.u_front.state, dut.u_front.expected, dut.u_front.alloc_ptr, dut.u_packer.fetch_ptr,
               dut.u_packer.ready_valid, dut.u_packer.em_valid, dut.u_packer.free_ptr, desc_q.size());
      for (int l = 0; l < LANES; l++)
        $display("  lane %0d count %0d doomed %0d busy %0d res %0d halves %0d%0d", l, dut.u_reorder.count[l],
                 dut.u_reorder.doomed[l], dut.u_reorder.copy_busy[l], res_count[l], half_busy[l][0], half_busy[l][1]);
    end
  endtask

  // STATUS fields once everything has been sent
  task automatic check_status(int expected_next, int tag0 = -1, int state0 = -1, int tag1 = -1, int state1 = -1);
    core_cycles(100);
    if (status_core[27:12] != 16'(expected_next)) error($sformatf("STATUS E %0d, expected %0d", status_core[27:12], expected_next));
    if (status_core[79:64] != 16'(expected_next - 1)) error($sformatf("STATUS retired %0d, expected %0d", status_core[79:64], 16'(expected_next - 1)));
    if (tag0 >= 0 && status_core[47:40] != 8'(tag0)) error($sformatf("bank 0 tag %0d, expected %0d", status_core[47:40], tag0));
    if (tag1 >= 0 && status_core[39:32] != 8'(tag1)) error($sformatf("bank 1 tag %0d, expected %0d", status_core[39:32], tag1));
    if (state0 >= 0 && status_core[31:30] != 2'(state0)) error($sformatf("bank 0 state %0d, expected %0d", status_core[31:30], state0));
    if (state1 >= 0 && status_core[29:28] != 2'(state1)) error($sformatf("bank 1 state %0d, expected %0d", status_core[29:28], state1));
    if (status_core[11:0] != '0) error("STATUS spare bits set");
  endtask

  task automatic end_test();
    $display("  %0d RESULT frames checked", received);
    if (received == 0) error("no RESULT frame reached the checker");
    if (errors == 0) begin
      $display("PASS %s", test_name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
      failed++;
    end
  endtask

  // TESTS
  task automatic test_sizes();
    int seq;
    start_test("sizes");
    seq = 0;
    send_table(seq++, 1, 0);
    for (int w = 2; w <= 6; w++)
      for (int h = 2; h <= 6; h++)
        for (int c = 0; c < 3; c++) send_tu(seq++, sized_hdr(1, w, h, c), 15);
    // SBT shapes
    begin
      hdr_t t;
      t = sized_hdr(1, 5, 4, 0); t.log2cw = 4;              send_tu(seq++, t);
      t = sized_hdr(1, 5, 5, 0); t.log2cw = 4; t.log2ch = 4; send_tu(seq++, t);
      t = sized_hdr(1, 3, 5, 0); t.log2ch = 4;              send_tu(seq++, t);
      t = sized_hdr(1, 5, 2, 0); t.log2cw = 4;              send_tu(seq++, t);
    end
    wait_results(400000);
    check_status(seq, 1, 3, -1, 0);
    if (budget_seen == 0) error("no budget-exhausted event");
    $display("  worst core residence %0d clocks", latency_worst);
    end_test();
  endtask

  task automatic test_gaps();
    int seq;
    start_test("gaps");
    send_table(0, 1, 0);
    send_tu(1, random_hdr(1, 4));
    send_tu(3, random_hdr(1, 4));    expect_gap_before(2, 3);
    send_tu(11, random_hdr(1, 4));   expect_gap_before(4, 11);
    send_idle(12);
    send_idle(15);                   expect_gap(12, 15);
    send_tu(527, random_hdr(1, 4));  expect_gap_before(15, 527);
    send_tu(528 + 513, random_hdr(1, 4));
    void'(exp_q.pop_back());
    send_idle(528 + 600);
    send_table(528 + 1000, 2, 1);
    void'(exp_q.pop_back());
    tb_bank_valid[1] = 0;
    send_tu(528, random_hdr(1, 4));
    send_idle(529);
    send_idle(530);
    expect_gap(529, 530);
    wait_results(300000);
    check_status(530, 1, 3, -1, 0);
    if (link_faults_seen != 3) error($sformatf("%0d link faults counted, expected 3", link_faults_seen));
    end_test();
  endtask

  // gap records go before the frame that shows the gap
  task automatic expect_gap_before(int from, int upto);
    expect_t last;
    last = exp_q.pop_back();
    expect_gap(from, upto);
    exp_q.push_back(last);
  endtask

  task automatic test_headers();
    int   seq;
    hdr_t t;
    start_test("headers");
    seq = 0;
    send_table(seq++, 1, 0);
    t = sized_hdr(1, 1, 3, 0);                            send_tu(seq++, t);
    t = sized_hdr(1, 3, 7, 1); t.log2ch = 5;               send_tu(seq++, t);
    t = sized_hdr(1, 5, 5, 0); t.log2cw = 4;               send_tu(seq++, t);   // SBT in one dimension only
    t = sized_hdr(1, 5, 4, 1); t.log2cw = 4;               send_tu(seq++, t);   // SBT shape on chroma
    t = sized_hdr(1, 5, 6, 0); t.log2cw = 4;               send_tu(seq++, t);   // 32x64 has no SBT shape
    t = sized_hdr(1, 4, 4, 3);                            send_tu(seq++, t);   // component 3
    t = sized_hdr(1, 6, 3, 0); t.log2cw = 6;               send_tu(seq++, t);   // coded width 64
    t = sized_hdr(1, 4, 4, 0); t.log2cw = 3;               send_tu(seq++, t);   // coded below full size
    t = sized_hdr(1, 3, 3, 0);                            send_tu(seq++, t, 5, 0, 0, 4'h2);
    t = sized_hdr(1, 3, 3, 2);                            send_tu(seq++, t, 5, 0, 0, 4'h0, 8'h80);
    t = sized_hdr(1, 5, 3, 0); t.log2cw = 4;               send_tu(seq++, t);   // valid SBT
    t = sized_hdr(1, 4, 4, 1);                            send_tu(seq++, t, 5, 1);          // payload abort
    t = sized_hdr(1, 7, 4, 1);                            send_tu(seq++, t, 5, 1);          // abort beats header
    t = sized_hdr(1, 3, 4, 0);                            send_tu(seq++, t, 5, 0, 1);       // short store count
    t = sized_hdr(1, 6, 6, 2);                            send_tu(seq++, t);
    wait_results(200000);
    check_status(seq, 1, 3, -1, 0);
    if (header_invalid_seen != 10) error($sformatf("%0d invalid headers counted, expected 10", header_invalid_seen));
    end_test();
  endtask

  task automatic test_tables();
    int seq;
    start_test("tables");
    seq = 0;
    send_tu(seq++, random_hdr(9, 4));                  // nothing loaded
    send_table(seq++, 1, 0);
    send_table(seq++, 2, 1);
    send_tu(seq++, random_hdr(2, 4));
    send_tu(seq++, random_hdr(9, 4));
    send_table(seq++, 3, 1, 1);                          // cut payload
    send_tu(seq++, random_hdr(2, 4));
    send_tu(seq++, random_hdr(3, 4));
    send_tu(seq++, random_hdr(1, 4));
    send_table(seq++, 1, 1);                             // both banks hold tag 1
    send_tu(seq++, random_hdr(1, 5));
    send_table(seq++, 6, 1, 0, 1);                       // short store count
    send_tu(seq++, random_hdr(6, 3));
    send_table(seq++, 7, 1);
    send_tu(seq++, random_hdr(7, 3));
    wait_results(200000);
    check_status(seq, 1, 3, 7, 3);
    end_test();
  endtask

  // bank 0 stays named by long scans while its TABLE waits
  task automatic test_table_wait();
    int     seq;
    longint first_write;
    start_test("table_wait");
    seq = 0;
    send_table(seq++, 1, 0);
    send_table(seq++, 2, 1);
    wait_results(100000);
    hold_bank0       = 1;
    release_bank0_at = int'(cycle) + 6000;
    for (int i = 0; i < 5; i++) send_tu(seq++, random_hdr(1, 4));
    send_tu(seq++, random_hdr(2, 4));
    send_table(seq++, 5, 0);
    for (int i = 0; i < 6; i++) send_tu(seq++, random_hdr(5, 4));
    send_tu(seq++, random_hdr(1, 3));
    core_cycles(2000);
    if (status_core[31:30] != 2'd2) error($sformatf("bank 0 state %0d while named, expected 2", status_core[31:30]));
    first_write = 0;
    while (exp_q.size() != 0 && cycle < longint'(release_bank0_at) + 100000) begin
      @(posedge core_clk);
      if (tbl_we && first_write == 0) begin
        first_write = cycle;
        core_cycles(20);
        if (status_core[31:30] != 2'd1) error($sformatf("bank 0 state %0d while loading, expected 1", status_core[31:30]));
      end
    end
    if (first_write != 0 && first_write < longint'(release_bank0_at))
      error($sformatf("table write at %0d before the scans ended at %0d", first_write, release_bank0_at));
    wait_results(10000);
    check_status(seq, 5, 3, 2, 3);
    if (table_held_seen != 1) error($sformatf("%0d held tables counted, expected 1", table_held_seen));
    hold_bank0 = 0;
    end_test();
  endtask

  // lane resets with TUs in every state
  task automatic test_lane_lost();
    int seq;
    start_test("lane_lost");
    seq = 0;
    lat_min = 200;
    lat_max = 2000;
    send_table(seq++, 1, 0);
    send_table(seq++, 2, 1);
    wait_results(100000);
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 20; i++) send_tu(seq++, random_hdr($urandom_range(2, 1), 5));
      core_cycles(int'($urandom_range(3000, 300)));
      if (round == 5) begin
        for (int l = 0; l < LANES; l++) reset_req[l] = 40;      // whole lane domain
      end else begin
        reset_req[$urandom_range(LANES - 1)] = int'($urandom_range(80, 3));
      end
    end
    wait_results(600000);
    check_status(seq, 1, 3, 2, 3);
    $display("  %0d ABORT_LANE records, %0d jobs and %0d results held by a reset lane", lane_aborts_seen,
             must_lane.size(), held_result.size());
    if (lane_aborts_seen == 0 || must_lane.size() == 0) error("no TU was held by a reset lane");
    end_test();
  endtask

  // a lane reset in the middle of a bank write
  task automatic test_lane_lost_table();
    int seq;
    start_test("lane_lost_table");
    seq = 0;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 4; i++) send_tu(seq++, random_hdr(1, 4));
    wait_results(100000);
    send_table(seq++, 4, 1, 0, 0, 1);
    send_tu(seq++, random_hdr(4, 4));
    send_tu(seq++, random_hdr(1, 4));
    while (!(tbl_we && tbl_addr == 9'd100)) @(posedge core_clk);
    reset_req[3] = 10;
    wait_results(100000);
    check_status(seq, 1, 3, 4, 0);
    end_test();
  endtask

  // a lane reset while the core copies its levels
  task automatic test_lane_lost_copy();
    int seq, lane;
    start_test("lane_lost_copy");
    seq = 0;
    lat_min = 20;
    lat_max = 40;
    send_table(seq++, 1, 0);
    wait_results(100000);
    for (int round = 0; round < 3; round++) begin
      send_tu(seq, sized_hdr(1, 5, 5, 1), 0);
      lane = -1;
      for (int t = 0; t < 100000 && lane < 0; t++) begin
        @(posedge core_clk);
        for (int l = 0; l < LANES; l++) if (res_valid[l] && lout_addr[l] == 8'(60 + 40 * round)) lane = l;
      end
      if (lane < 0) begin
        error("no copy of the 32x32 TU was seen");
        break;
      end
      reset_req[lane] = 10 + 30 * round;
      foreach (exp_q[i]) if (int'(exp_q[i].seq) == seq) exp_q[i].status = ST_ABORT_LANE;
      seq++;
      send_tu(seq++, sized_hdr(1, 3, 3, 0));
      wait_results(100000);
    end
    check_status(seq, 1, 3, -1, 0);
    end_test();
  endtask

  // a core reset in mid-traffic, then frames from the first clock after it
  task automatic test_core_reset();
    int seq;
    start_test("core_reset");
    seq = 0;
    tx_read_pct = 40;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 40; i++) send_tu(seq++, random_hdr(1, 5));
    while (received < 6) @(posedge core_clk);
    @(posedge core_clk) core_rst <= 1'b1;
    exp_q.delete();
    desc_q.delete();
    data_q.delete();
    inflight.delete();
    tb_bank_valid = '{0, 0};
    core_cycles(8);
    seq = 0;
    send_table(seq++, 2, 1);
    for (int i = 0; i < 20; i++) send_tu(seq++, random_hdr(2, 5));
    @(posedge core_clk) core_rst <= 1'b0;
    wait_results(200000);
    check_status(seq, 0, 0, 2, 3);
    end_test();
  endtask

  // transmit resets, one between frames and one inside a frame
  task automatic test_tx_reset();
    int seq;
    start_test("tx_reset");
    seq = 0;
    tx_read_pct = 30;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 60; i++) send_tu(seq++, random_hdr(1, 5));
    for (int k = 0; k < 4; k++) begin
      int stop_after;
      stop_after = received + 6;
      while (received < stop_after) @(posedge core_clk);
      if (k % 2 == 1) while (rx_words.size() < 2 && exp_q.size() != 0) @(posedge tx_clk);
      tx_hold = 1;
      repeat (60) @(posedge tx_clk);
      tx_rst <= 1'b1;
      repeat (int'($urandom_range(40, 8))) @(posedge tx_clk);
      tx_rst <= 1'b0;
      repeat (int'($urandom_range(300, 1))) @(posedge tx_clk);
      tx_hold = 0;
    end
    wait_results(400000);
    check_status(seq, 1, 3, -1, 0);
    $display("  %0d frames written to the queue for %0d records", frames_written, seq);
    if (frames_written <= seq) error("no frame was resent after a transmit reset");
    end_test();
  endtask

  // the reorder memory fills while the transmitter stalls
  task automatic test_capacity();
    int seq;
    start_test("capacity");
    seq = 0;
    tx_hold = 1;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 700; i++) send_tu(seq++, sized_hdr(1, 2, 2, i % 3));
    core_cycles(30000);
    if (status_core[27:12] != 16'(WINDOW_FRAMES)) error($sformatf("E %0d with the records full, expected %0d", status_core[27:12], WINDOW_FRAMES));
    tx_hold = 0;
    wait_results(400000);
    tx_hold = 1;
    for (int i = 0; i < 30; i++) send_tu(seq++, sized_hdr(1, 5, 5, 1));
    core_cycles(30000);
    if (status_core[27:12] != 16'(seq - 30 + 12)) error($sformatf("E %0d with the level memory full, expected %0d", status_core[27:12], seq - 30 + 12));
    tx_hold = 0;
    wait_results(400000);
    check_status(seq, 1, 3, -1, 0);
    end_test();
  endtask

  // long random traffic without lane resets
  task automatic test_random(int frames);
    int seq, tag_next, bank_next;
    start_test("random");
    seq       = 0;
    tag_next  = 10;
    bank_next = 1;
    tx_read_pct     = 85;
    store_stall_pct = 20;
    lat_min         = 10;
    lat_max         = 1500;
    send_table(seq++, 3, 0);
    for (int i = 0; i < frames; i++) begin
      int pick;
      pick = int'($urandom_range(199));
      if (pick < 2) begin
        send_table(seq++, tag_next, bank_next);
        tag_next++;
        bank_next ^= 1;
      end else if (pick < 5) begin
        int g;
        g = int'($urandom_range(20, 1));
        send_tu(seq + g, random_hdr(tb_bank_tag[$urandom_range(1)]));
        expect_gap_before(seq, seq + g);
        seq += g + 1;
      end else if (pick < 7) begin
        send_idle(seq);
      end else if (pick < 9) begin
        send_tu(seq++, random_hdr(tb_bank_tag[$urandom_range(1)]), 5, 1);
      end else if (pick < 10) begin
        hdr_t t;
        t = random_hdr(1);
        t.comp = 2'd3;
        send_tu(seq++, t);
      end else begin
        send_tu(seq++, random_hdr(tb_bank_valid[1] ? tb_bank_tag[$urandom_range(1)] : tb_bank_tag[0],
                                  ($urandom_range(3) == 0) ? 6 : 4));
      end
      if (desc_q.size() > 200) core_cycles(2000);
    end
    wait_results(2000000);
    check_status(seq);
    $display("  worst core residence %0d clocks", latency_worst);
    end_test();
  endtask

  // all-4x4 rate with fast lanes and a full-rate transmitter
  task automatic test_throughput();
    int     seq, count;
    longint first_pop, last_pop, pops, first_word, last_word, words;
    start_test("throughput");
    seq = 0;
    tx_half         = CORE_HALF;
    tx_read_pct     = 100;
    tx_status_slots = 1;
    store_stall_pct = 0;
    lat_min         = 10;
    lat_max         = 20;
    send_table(seq++, 1, 0);
    wait_results(20000);
    count = 400;
    for (int i = 0; i < count; i++) send_tu(seq++, sized_hdr(1, 2, 2, i % 3), 0);
    pops       = 0;
    first_pop  = 0;
    last_pop   = 0;
    first_word = 0;
    last_word  = 0;
    words      = 0;
    while (exp_q.size() != 0 && pops < 100000000) begin
      @(posedge core_clk);
      if (fr_pop && fr_valid) begin
        if (first_pop == 0) first_pop = cycle;
        last_pop = cycle;
      end
      if (dut.txq_we) begin
        words++;
        if (first_word == 0) first_word = cycle;
        last_word = cycle;
      end
      pops++;
    end
    $display("  admission %.2f core clocks per 4x4 TU, queue writes %.2f words per clock",
             real'(last_pop - first_pop) / real'(count - 1),
             real'(words) / real'(last_word - first_word + 1));
    if (real'(last_pop - first_pop) / real'(count - 1) > 9.0) error("admission slower than 9 clocks per 4x4 TU");
    if (real'(words) / real'(last_word - first_word + 1) < 0.95) error("packer slower than the return link");
    check_status(seq, 1, 3, -1, 0);
    tx_half = 3347;
    end_test();
  endtask

  // sequence numbers across the 16-bit wrap, and the fault point
  task automatic test_wrap();
    int seq;
    start_test("seq_wrap");
    tx_read_pct     = 100;
    store_stall_pct = 0;
    send_table(0, 1, 0);
    seq = 1;
    while (seq + 512 < 65534) begin
      send_idle(seq + 512);
      expect_gap(seq, seq + 512);
      seq += 512;
      if (desc_q.size() > 16) core_cycles(2000);
    end
    send_idle(65534);
    expect_gap(seq, 65534);
    seq = 65534;
    wait_results(2000000);
    send_tu(65534, random_hdr(1, 3));
    send_tu(65535, random_hdr(1, 3));
    send_tu(0, random_hdr(1, 3));
    wait_results(100000);
    @(posedge core_clk) rx_fault <= 1'b1;
    @(posedge core_clk) rx_fault <= 1'b0;
    send_tu(2, random_hdr(1, 3));
    expect_gap_before(1, 2);
    wait_results(100000);
    core_cycles(50);
    if (status_core[63:48] != 16'd0) error($sformatf("fault point %0d, expected 0", status_core[63:48]));
    check_status(3, 1, 3, -1, 0);
    end_test();
  endtask

  initial begin
    string only;
    int    frames;
    passed   = 0;
    failed   = 0;
    core_rst = 1'b1;
    tx_rst   = 1'b1;
    rx_fault = 1'b0;
    if (!$value$plusargs("frames=%d", frames)) frames = 3000;

    // the checker's CRC against the check value of the specification's CRC-32
    begin
      logic [31:0] check;
      check = crc32_bits(32'hFFFFFFFF, 48'h313233343536, 48);
      check = crc32_bits(check, 48'h373839, 24);
      if (check != 32'h0376E6E7) begin
        $display("FAIL crc_check: %08x", check);
        failed++;
      end
    end
    if (!$value$plusargs("test=%s", only)) only = "all";
    for (int l = 0; l < LANES; l++) begin
      reset_req[l]  = 0;
      jobs_taken[l] = 0;
    end

    if (only == "all" || only == "sizes")           test_sizes();
    if (only == "all" || only == "gaps")            test_gaps();
    if (only == "all" || only == "headers")         test_headers();
    if (only == "all" || only == "tables")          test_tables();
    if (only == "all" || only == "table_wait")      test_table_wait();
    if (only == "all" || only == "lane_lost")       test_lane_lost();
    if (only == "all" || only == "lane_lost_copy")  test_lane_lost_copy();
    if (only == "all" || only == "lane_lost_table") test_lane_lost_table();
    if (only == "all" || only == "tx_reset")        test_tx_reset();
    if (only == "all" || only == "core_reset")      test_core_reset();
    if (only == "all" || only == "capacity")        test_capacity();
    if (only == "all" || only == "throughput")      test_throughput();
    if (only == "all" || only == "random")          test_random(frames);
    if (only == "all" || only == "seq_wrap")        test_wrap();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "core testbench failed");
    $finish;
  end

endmodule
