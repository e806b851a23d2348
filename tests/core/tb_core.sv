// Unit testbench of core_top with a behavioural TU store, six lanes behind register stages and a transmitter.
`timescale 1ps/1ps

module tb_core;
  import sangay_pkg::*;

  // CLOCKS
  // lane_clk runs at 90 MHz and tx_clk near 150 MHz with a period and start
  // phase drawn per run, so the phase between them drifts.
  localparam int LANE_HALF = 5556;
  int tx_half = 3333;

  logic clk = 1'b0;
  logic tx_clk = 1'b0;

  always #(LANE_HALF) clk = ~clk;

  initial begin
    #($urandom_range(6000, 1));
    forever #(tx_half) tx_clk = ~tx_clk;
  end

  // DUT
  logic                     core_rst, tx_rst, txc_rst;
  logic                     fr_valid, fr_abort, fr_pop;
  logic [47:0]              fr_h0, fr_h1;
  logic [31:0]              fr_h2;
  logic [8:0]               fr_nwords;
  logic [19:0]              fr_time, now;
  logic [15:0]              store_expected;
  logic                     dw_valid, dw_two, dw_pop;
  logic [95:0]              dw_data;
  logic [LANES-1:0]         cin_we, job_valid;
  logic [6:0]               cin_addr;
  logic [127:0]             cin_data;
  lane_job_t                job;
  logic [LANES-1:0]         half_free, lane_up, lane_lost;
  logic [LANES-1:0][1:0]    bank_busy;
  logic [LANES-1:0]         res_ready, res_empty, res_grant, res_valid, res_last;
  logic [LANES-1:0][7:0]    res_beats;
  logic [LANES-1:0][127:0]  res_data;
  logic                     tbl_we, tbl_bank;
  logic [8:0]               tbl_addr;
  logic [15:0]              tbl_data;
  logic                     rx_fault, link_fault;
  logic                     txq_re, txq_rempty;
  logic                     frame_sent = 1'b0;
  logic [48:0]              txq_rdata;
  logic [63:0]              status_core;
  logic [15:0]              retired;
  logic                     ev_frame_admitted, ev_result_sent, ev_result_aborted, ev_table_loaded;
  logic                     ev_link_fault, ev_header_invalid, ev_budget_exhausted, ev_table_held;
  logic [LANES-1:0]         lane_busy;
  logic [15:0]              latency_worst;

  core_top dut (.*);

  // The TU store's own E runs ahead of admission; with the behavioural store
  // the status field shows the admission E, which the status checks expect
  // at rest.
  assign store_expected = dut.u_front.expected;

  // core reset as the top level synchronizes it onto tx_clk
  logic [1:0] txc_sync = 2'b11;

  always @(posedge tx_clk) txc_sync <= {txc_sync[0], core_rst};
  assign txc_rst = txc_sync[1];

  // TEST BOOKKEEPING
  string  test_name;
  int     errors;
  int     passed;
  int     failed;
  longint cycle;
  longint tx_cycle;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge tx_clk) tx_cycle <= tx_cycle + 1;

  int     shown_errors = 12;

  function automatic void error(string msg);
    if (errors < shown_errors) $display("  %0t ns %s: %s", $time / 1000, test_name, msg);
    errors++;
  endfunction

  // LANE PIPELINE
  // pipe register stages each way between core and lanes, and the lane's
  // own input register on top of them.
  typedef struct packed {
    logic [LANES-1:0] cin_we;
    logic [6:0]       cin_addr;
    logic [127:0]     cin_data;
    logic [LANES-1:0] job_valid;
    lane_job_t        job;
    logic [LANES-1:0] res_grant;
    logic             tbl_we;
    logic             tbl_bank;
    logic [8:0]       tbl_addr;
    logic [15:0]      tbl_data;
  } down_t;

  typedef struct packed {
    logic         half_free;
    logic         lane_up;
    logic         lane_lost;
    logic [1:0]   bank_busy;
    logic         res_ready;
    logic         res_empty;
    logic [7:0]   res_beats;
    logic         res_valid;
    logic         res_last;
    logic [127:0] res_data;
  } up_t;

  int              pipe;
  int              grant_latency;
  down_t           down_pipe [5];
  up_t [LANES-1:0] up_pipe [4];
  up_t [LANES-1:0] lane_out;
  down_t           core_out;
  down_t           lane_in;
  up_t [LANES-1:0] core_in;

  initial begin
    for (int s = 0; s < 5; s++) down_pipe[s] = '0;
    for (int s = 0; s < 4; s++) up_pipe[s] = '0;
    lane_out = '0;
  end

  assign core_out = '{cin_we: cin_we, cin_addr: cin_addr, cin_data: cin_data, job_valid: job_valid, job: job,
                      res_grant: res_grant, tbl_we: tbl_we, tbl_bank: tbl_bank, tbl_addr: tbl_addr,
                      tbl_data: tbl_data};
  assign lane_in  = down_pipe[pipe];
  assign core_in  = (pipe == 0) ? lane_out : up_pipe[(pipe > 0) ? pipe - 1 : 0];

  always @(posedge clk) begin
    down_pipe[0] <= core_out;
    for (int s = 1; s < 5; s++) down_pipe[s] <= down_pipe[s - 1];
    up_pipe[0] <= lane_out;
    for (int s = 1; s < 4; s++) up_pipe[s] <= up_pipe[s - 1];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      half_free[l] = core_in[l].half_free;
      lane_up[l]   = core_in[l].lane_up;
      lane_lost[l] = core_in[l].lane_lost;
      bank_busy[l] = core_in[l].bank_busy;
      res_ready[l] = core_in[l].res_ready;
      res_empty[l] = core_in[l].res_empty;
      res_beats[l] = core_in[l].res_beats;
      res_valid[l] = core_in[l].res_valid;
      res_last[l]  = core_in[l].res_last;
      res_data[l]  = core_in[l].res_data;
    end
  end

  // TABLES AND TUS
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

  typedef struct packed {
    logic [15:0] seq;
    logic [3:0]  status;
    logic        frame;                        // a TU or TABLE, not a gap record
  } expect_t;

  hdr_t    tu_hdr [int];                       // by seq
  shortint coef_mem [int];                     // seq * 1024 + slot
  int      tb_bank_valid [2];
  int      tb_bank_tag [2];
  expect_t exp_q [$];
  int      exp_bank [int];
  bit      inflight [int];                     // dispatchable TUs not yet checked
  bit      may_lane [int];                     // in flight while some lane was reset
  bit      must_lane [int];                    // held or dropped by a lane at its reset
  bit      lane_got [int];                     // taken by a lane
  bit      lane_done [int];                    // stream sent in full
  bit      sent_seq [int];                     // RESULT frame read in full

  // RESULT FIELDS
  // F[164:0] = {ran_out, csbf, distortion, bits, ctx_bins, last_y, last_x, empty}
  // from the sequence number and a hash of the coefficients. Levels are c / 2.
  function automatic logic [164:0] fields_of(logic [15:0] seq, logic [2:0] log2cw, logic [2:0] log2ch,
                                             shortint coef [1024]);
    int          n, sb;
    bit          empty;
    logic [31:0] mix;
    logic [63:0] mask;
    logic [164:0] f;
    n     = 1 << (int'(log2cw) + int'(log2ch));
    sb    = n / 16;
    mask  = (sb == 64) ? '1 : ((64'd1 << sb) - 64'd1);
    empty = 1;
    mix   = 32'h1234_5678;
    for (int i = 0; i < n; i++) begin
      if (coef[i] / 2 != 0) empty = 0;
      mix = (mix * 32'd31) ^ {16'd0, 16'(coef[i])} ^ 32'(i);
    end
    mix = mix ^ ({16'd0, seq} * 32'h9E37_79B1);
    f          = '0;
    f[0]       = empty;
    f[164]     = mix[7];
    f[99:52]   = {mix[15:0], ~mix[31:16], seq};
    if (!empty) begin
      f[5:1]     = mix[4:0] & 5'((1 << log2cw) - 1);
      f[10:6]    = mix[9:5] & 5'((1 << log2ch) - 1);
      f[21:11]   = mix[20:10];
      f[51:22]   = mix[31:2];
      f[163:100] = {mix, ~mix ^ {16'd0, seq}} & mask;
    end
    return f;
  endfunction

  function automatic int beats_of(logic [2:0] log2cw, logic [2:0] log2ch, bit empty);
    return 2 + (empty ? 0 : (1 << (int'(log2cw) + int'(log2ch))) / 8);
  endfunction

  // TU STORE MODEL
  typedef struct packed {
    logic [47:0] h0;
    logic [47:0] h1;
    logic [31:0] h2;
    logic        abort;
    logic [8:0]  nwords;
  } desc_t;

  typedef struct packed {
    logic        two;
    logic [95:0] data;
  } pair_t;

  desc_t  desc_q [$];
  pair_t  pair_q [$];
  int     store_stall_pct;
  bit     shown;
  int     shown_left;
  int     first_shown;                         // heads on show in the first clock after a core reset
  longint pop_times [$];
  bit     core_rst_d;
  bit     core_rst_dd;

  always @(posedge clk) begin
    core_rst_d  <= core_rst;
    core_rst_dd <= core_rst_d;
    if (fr_pop && !fr_valid) error("fr_pop without fr_valid");
    if (dw_pop && !dw_valid) error("dw_pop without dw_valid");
    if (core_rst) begin
      // The store keeps its head on show through the reset. The core may
      // take its own reset from a register, so its outputs fall from the
      // second clock of core_rst.
      if (core_rst_dd && (fr_pop || dw_pop)) error("store popped during the core reset");
      shown      = desc_q.size() != 0;
      shown_left = shown ? (int'(desc_q[0].nwords) + 1) / 2 : 0;
    end else begin
      if (fr_valid && fr_pop) begin
        int drop;
        pop_times.push_back(cycle);
        drop = shown_left - ((dw_pop && dw_valid) ? 1 : 0);
        if (dw_pop && dw_valid) void'(pair_q.pop_front());
        repeat (drop) void'(pair_q.pop_front());
        void'(desc_q.pop_front());
        shown = 1'b0;
      end else if (dw_pop && dw_valid) begin
        void'(pair_q.pop_front());
        shown_left--;
      end
      if (!shown && desc_q.size() != 0 && $urandom_range(99) >= store_stall_pct) begin
        shown      = 1'b1;
        shown_left = (int'(desc_q[0].nwords) + 1) / 2;
      end
    end
    fr_valid <= shown;
    if (shown) begin
      fr_h0     <= desc_q[0].h0;
      fr_h1     <= desc_q[0].h1;
      fr_h2     <= desc_q[0].h2;
      fr_abort  <= desc_q[0].abort;
      fr_nwords <= desc_q[0].nwords;
      fr_time   <= now;
    end
    dw_valid <= shown && shown_left > 0 && (core_rst || $urandom_range(99) >= store_stall_pct);
    dw_data  <= (pair_q.size() != 0) ? pair_q[0].data : {48'hDEAD_BEEF_0000, 48'h0BAD_0BAD_0BAD};
    dw_two   <= (pair_q.size() != 0) ? pair_q[0].two : 1'b1;
  end

  // The data of every frame starts a new pair, and the high word of the
  // last pair of an odd frame is padding.
  task automatic push_frame(desc_t d, logic [47:0] words [$]);
    desc_q.push_back(d);
    for (int k = 0; k < words.size(); k += 2) begin
      pair_t       p;
      logic [63:0] junk;
      junk   = {$urandom, $urandom};
      p.two  = (k + 1 < words.size());
      p.data = {p.two ? words[k + 1] : junk[47:0], words[k]};
      pair_q.push_back(p);
    end
  endtask

  // header rules, written from the specification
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

  // A TU frame and its expectation. abort sets fr_abort and cuts the
  // payload, short_words stores one word less than the frame needs.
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
    exp_q.push_back('{seq: 16'(seq), status: 4'(status), frame: 1'b1});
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
      exp_q.push_back('{seq: 16'(seq), status: ST_TABLE_FAIL, frame: 1'b1});
    end else begin
      tb_bank_valid[bank] = 1;
      tb_bank_tag[bank]   = tag;
      exp_q.push_back('{seq: 16'(seq), status: ST_TABLE_OK, frame: 1'b1});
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

  task automatic expect_gap(int from, int upto);
    for (int s = from; s < upto; s++) exp_q.push_back('{seq: 16'(s), status: ST_ABORT_LINK, frame: 1'b0});
  endtask

  // gap records go before the frame that shows the gap
  task automatic expect_gap_before(int from, int upto);
    expect_t last;
    last = exp_q.pop_back();
    expect_gap(from, upto);
    exp_q.push_back(last);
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

  // LANE MODELS
  // Each lane takes coefficient writes into half (jobs taken mod 2), scans
  // its halves in order for a random time, posts up to four results and
  // streams the oldest one grant_latency clocks after it registers the grant.
  int           lat_min, lat_max;
  int           scan_mode;                     // 1: every fifth job scans long
  int           hold_bank0;
  longint       release_bank0_at;
  int           jobs_total;
  int           lane_resets;
  int           cut_length;
  bit           lane_on      [LANES];
  int           rst_left     [LANES];
  int           up_wait      [LANES];
  int           reset_req    [LANES];          // lane reset of this many clocks
  int           cut_beat     [LANES];          // lane reset in place of this beat of a 32x32 stream
  bit           cut_after    [LANES];          // lane reset in the clock after a 32x32 stream
  int           jobs_taken   [LANES];
  bit           half_busy    [LANES][2];
  lane_job_t    half_job     [LANES][2];
  int           half_groups  [LANES][2];
  shortint      lane_coef    [LANES][2][1024];
  bit           scanning     [LANES];
  int           scan_half    [LANES];
  longint       scan_done    [LANES];
  lane_job_t    slot_job     [LANES][4];
  logic [164:0] slot_fields  [LANES][4];
  shortint      slot_levels  [LANES][4][1024];
  bit           slot_stray   [LANES][4];
  int           stray_pct;                     // chance per mille per clock of a stray result
  int           strays_sent;
  int           slot_uses    [LANES][512];     // reorder slots of jobs sent to the lane and not finished
  int           res_head     [LANES];
  int           res_count    [LANES];
  bit           ready_q      [LANES];
  int           ready_hold   [LANES];
  longint       stream_at    [LANES];
  int           beat         [LANES];
  int           held_clocks  [LANES];
  int           lane_jobs    [LANES];
  logic [15:0]  lane_table   [LANES][2][TABLE_SLOTS];

  // drops every job and result; a lane reset marks them for ABORT_LANE
  function automatic void lane_drop(int l, bit lost);
    if (lost) begin
      for (int h = 0; h < 2; h++) if (half_busy[l][h]) must_lane[int'(half_job[l][h].seq)] = 1;
      for (int r = 0; r < res_count[l]; r++)
        if (!slot_stray[l][(res_head[l] + r) % 4]) must_lane[int'(slot_job[l][(res_head[l] + r) % 4].seq)] = 1;
      foreach (inflight[s]) may_lane[s] = 1;
      lane_resets++;
    end
    half_busy[l]   = '{0, 0};
    half_groups[l] = '{0, 0};
    scanning[l]    = 0;
    scan_half[l]   = 0;
    res_head[l]    = 0;
    res_count[l]   = 0;
    ready_q[l]     = 0;
    ready_hold[l]  = 0;
    stream_at[l]   = -1;
    beat[l]        = -1;
    jobs_taken[l]  = 0;
    lane_on[l]     = 0;
    for (int s = 0; s < 512; s++) slot_uses[l][s] = 0;
  endfunction

  function automatic int real_results(int l);
    int count;
    count = 0;
    for (int r = 0; r < res_count[l]; r++) count += int'(!slot_stray[l][(res_head[l] + r) % 4]);
    return count;
  endfunction

  function automatic void accept_job(int l, lane_job_t j);
    int hf, n, seq, held;
    hf   = jobs_taken[l] % 2;
    seq  = int'(j.seq);
    n    = 1 << (int'(j.log2cw) + int'(j.log2ch));
    held = real_results(l) + int'(half_busy[l][0]) + int'(half_busy[l][1]);
    if (half_busy[l][hf]) begin
      error($sformatf("job seq %0d to lane %0d without a half credit", seq, l));
      return;
    end
    if (held >= 4) error($sformatf("job seq %0d to lane %0d, which holds 4 jobs", seq, l));
    if (lane_got.exists(seq)) error($sformatf("seq %0d dispatched twice", seq));
    if (!tu_hdr.exists(seq)) error($sformatf("job for unknown seq %0d", seq));
    else begin
      hdr_t h;
      h = tu_hdr[seq];
      if (exp_bank.exists(seq) && int'(j.bank) != exp_bank[seq])
        error($sformatf("seq %0d dispatched on bank %0d, expected bank %0d", seq, j.bank, exp_bank[seq]));
      if (j.log2w != h.log2w || j.log2h != h.log2h || j.log2cw != h.log2cw || j.log2ch != h.log2ch
          || j.comp != h.comp || j.qp != h.qp || j.qscale != h.qscale || j.lambda != h.lambda)
        error($sformatf("job fields of seq %0d differ from its header", seq));
      if (half_groups[l][hf] != n / 8)
        error($sformatf("seq %0d: %0d coefficient writes, expected %0d", seq, half_groups[l][hf], n / 8));
      for (int i = 0; i < n; i++) begin
        if (lane_coef[l][hf][i] != coef_mem[seq * 1024 + i]) begin
          error($sformatf("seq %0d coefficient %0d is %0d in lane %0d, expected %0d", seq, i,
                          lane_coef[l][hf][i], l, coef_mem[seq * 1024 + i]));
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
    half_busy[l][hf]   = 1;
    half_job[l][hf]    = j;
    half_groups[l][hf] = 0;
    jobs_taken[l]++;
    lane_jobs[l]++;
    lane_got[seq] = 1;
  endfunction

  function automatic logic [127:0] beat_data(int l, int s, int b);
    logic [127:0] d;
    if (b == 0) return slot_fields[l][s][127:0];
    if (b == 1) return {82'd0, slot_job[l][s].slot, slot_fields[l][s][164:128]};
    for (int i = 0; i < 8; i++) d[16 * i +: 16] = 16'(slot_levels[l][s][8 * (b - 2) + i]);
    return d;
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      up_t o;
      bit  was_on;
      o      = '0;
      was_on = lane_on[l];

      if (core_rst) begin
        lane_drop(l, 0);
        rst_left[l]    = 0;
        up_wait[l]     = 16;
        reset_req[l]   = 0;
        cut_beat[l]    = -1;
        cut_after[l]   = 0;
        held_clocks[l] = 0;
        lane_out[l]   <= '0;
        continue;
      end

      // lane reset and the 16 clocks after it
      if (reset_req[l] > 0) begin
        lane_drop(l, 1);
        rst_left[l]  = reset_req[l];
        reset_req[l] = 0;
        o.lane_lost  = 1'b1;
      end else if (rst_left[l] > 0) begin
        rst_left[l]--;
        if (rst_left[l] == 0) up_wait[l] = 16;
      end else if (!lane_on[l]) begin
        if (up_wait[l] > 0) up_wait[l]--;
        if (up_wait[l] == 0) lane_on[l] = 1;
      end

      // tables, kept through a lane reset
      if (lane_in.tbl_we) begin
        if (int'(lane_in.tbl_addr) >= TABLE_SLOTS) error($sformatf("table write to slot %0d", lane_in.tbl_addr));
        else begin
          for (int h = 0; h < 2; h++)
            if (lane_on[l] && half_busy[l][h] && half_job[l][h].bank == lane_in.tbl_bank)
              error($sformatf("table write to bank %0d while lane %0d scans seq %0d on it", lane_in.tbl_bank, l,
                              half_job[l][h].seq));
          lane_table[l][lane_in.tbl_bank][lane_in.tbl_addr] = lane_in.tbl_data;
        end
      end

      // transfers
      if (was_on && lane_on[l]) begin
        if (lane_in.cin_we[l]) begin
          int hf;
          hf = jobs_taken[l] % 2;
          if (lane_in.job_valid[l]) error($sformatf("coefficient write to lane %0d in the clock of its job", l));
          if (half_busy[l][hf]) error($sformatf("coefficient write to half %0d of lane %0d without a credit", hf, l));
          else begin
            for (int i = 0; i < 8; i++)
              lane_coef[l][hf][8 * int'(lane_in.cin_addr) + i] = shortint'(lane_in.cin_data[16 * i +: 16]);
            half_groups[l][hf]++;
          end
        end
        if (lane_in.job_valid[l]) accept_job(l, lane_in.job);
        if (lane_in.res_grant[l]) begin
          if (!ready_q[l]) error($sformatf("grant to lane %0d while its res_ready is low", l));
          else begin
            ready_q[l]   = 0;
            stream_at[l] = cycle + longint'(grant_latency - 1);
          end
        end
      end else if (lane_in.job_valid[l] && tu_hdr.exists(int'(lane_in.job.seq))) begin
        must_lane[int'(lane_in.job.seq)] = 1;
      end

      if (lane_on[l]) begin
        if (ready_hold[l] > 0) ready_hold[l]--;

        // scan
        if (!scanning[l] && half_busy[l][scan_half[l]]) begin
          lane_job_t j;
          int        n;
          j = half_job[l][scan_half[l]];
          n = 1 << (int'(j.log2cw) + int'(j.log2ch));
          scanning[l]  = 1;
          if (scan_mode == 1)
            scan_done[l] = cycle + ((jobs_total % 5 == 0) ? longint'($urandom_range(500, 200))
                                                          : longint'($urandom_range(30, 1)));
          else
            scan_done[l] = cycle + longint'($urandom_range(lat_max, lat_min)) + longint'(n / 16);
          if (hold_bank0 != 0 && j.bank == 1'b0 && release_bank0_at > scan_done[l]) scan_done[l] = release_bank0_at;
          jobs_total++;
        end
        if (scanning[l] && cycle >= scan_done[l] && res_count[l] < 4) begin
          lane_job_t j;
          shortint   c [1024];
          int        s, n;
          j = half_job[l][scan_half[l]];
          n = 1 << (int'(j.log2cw) + int'(j.log2ch));
          s = (res_head[l] + res_count[l]) % 4;
          c = lane_coef[l][scan_half[l]];
          slot_job[l][s]    = j;
          slot_stray[l][s]  = 0;
          slot_fields[l][s] = fields_of(j.seq, j.log2cw, j.log2ch, c);
          for (int i = 0; i < n; i++) slot_levels[l][s][i] = shortint'(c[i] / 2);
          res_count[l]++;
          half_busy[l][scan_half[l]] = 0;
          scan_half[l] ^= 1;
          scanning[l]  = 0;
          o.half_free  = 1'b1;
        end

        // A stray result carries a reorder slot that no job of this lane
        // holds, and the core must drop its stream. It goes out while the
        // oldest job still in a half heads the core's list for the lane, so
        // its slot is kept off that job's.
        if (stray_pct > 0 && res_count[l] < 4 && half_busy[l][scan_half[l]] && $urandom_range(999) < stray_pct) begin
          lane_job_t j;
          int        s, pick;
          s    = (res_head[l] + res_count[l]) % 4;
          pick = int'($urandom_range(511));
          while (slot_uses[l][pick] != 0 || 9'(pick) == half_job[l][scan_half[l]].slot) pick = (pick + 1) % 512;
          j        = '0;
          j.slot   = 9'(pick);
          j.seq    = 16'hFFFF;
          j.log2cw = 3'd2;
          j.log2ch = 3'd2;
          slot_job[l][s]    = j;
          slot_stray[l][s]  = 1;
          slot_fields[l][s] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          slot_fields[l][s][0] = 1'($urandom);
          for (int i = 0; i < 16; i++) slot_levels[l][s][i] = shortint'($urandom);
          res_count[l]++;
        end

        // result stream
        if (beat[l] < 0 && stream_at[l] >= 0 && cycle >= stream_at[l]) begin
          beat[l]      = 0;
          stream_at[l] = -1;
        end
        if (beat[l] >= 0 && cut_beat[l] == beat[l]
            && slot_job[l][res_head[l]].log2cw + slot_job[l][res_head[l]].log2ch == 10) begin
          lane_drop(l, 1);
          rst_left[l] = cut_length;
          cut_beat[l] = -1;
          o           = '0;
          o.lane_lost = 1'b1;
        end else if (beat[l] >= 0) begin
          int        s, nb;
          lane_job_t j;
          s  = res_head[l];
          j  = slot_job[l][s];
          nb = beats_of(j.log2cw, j.log2ch, slot_fields[l][s][0]);
          o.res_valid = 1'b1;
          o.res_data  = beat_data(l, s, beat[l]);
          o.res_last  = (beat[l] == nb - 1);
          if (beat[l] == nb - 1) begin
            if (slot_stray[l][s]) strays_sent++;
            else begin
              lane_done[int'(j.seq)] = 1;
              if (slot_uses[l][j.slot] > 0) slot_uses[l][j.slot]--;
            end
            res_head[l]   = (s + 1) % 4;
            res_count[l]--;
            beat[l]       = -1;
            ready_hold[l] = 1 + int'($urandom_range(2));
            if (cut_after[l] && j.log2cw + j.log2ch == 10) begin
              reset_req[l] = cut_length;
              cut_after[l] = 0;
            end
          end else begin
            beat[l]++;
          end
        end

        if (!ready_q[l] && res_count[l] > 0 && beat[l] < 0 && stream_at[l] < 0 && ready_hold[l] == 0)
          ready_q[l] = 1;
      end

      // outputs; the result's size is garbage while res_ready is low
      o.lane_up = lane_on[l];
      if (lane_on[l]) begin
        o.res_ready = ready_q[l];
        if (ready_q[l]) begin
          o.res_empty = slot_fields[l][res_head[l]][0];
          o.res_beats = 8'(beats_of(slot_job[l][res_head[l]].log2cw, slot_job[l][res_head[l]].log2ch,
                                    slot_fields[l][res_head[l]][0]));
        end else begin
          o.res_empty = 1'($urandom);
          o.res_beats = 8'($urandom);
        end
        for (int h = 0; h < 2; h++) if (half_busy[l][h]) o.bank_busy[half_job[l][h].bank] = 1'b1;
      end
      if (lane_on[l] && (half_busy[l][0] || half_busy[l][1] || real_results(l) > 0)) held_clocks[l]++;
      else held_clocks[l] = 0;
      lane_out[l] <= o;
    end
  end

  // CORE-SIDE CHECKS
  int  down_clocks [LANES];
  bit  busy_seen   [LANES];
  int  bus_overlaps;

  always @(posedge clk) begin
    if (core_rst_d && !core_rst && fr_valid) first_shown++;
    if ($countones(res_valid) > 1) begin
      if (bus_overlaps == 0) error($sformatf("copy bus: lanes %b send in one clock", res_valid));
      bus_overlaps++;
    end
    if ($countones(res_grant) > 1) error($sformatf("grants %b in one clock", res_grant));
    if ($countones(job_valid) > 1) error($sformatf("job_valid %b in one clock", job_valid));
    if (core_rst && core_rst_dd && (fr_pop || dw_pop || cin_we != '0 || job_valid != '0 || res_grant != '0 || tbl_we))
      error("transfer during the core reset");
    for (int l = 0; l < LANES; l++) begin
      if (!core_rst && (cin_we[l] || job_valid[l]) && down_clocks[l] >= 8)
        error($sformatf("transfer to lane %0d, whose lane_up has been low for %0d clocks", l, down_clocks[l]));
      down_clocks[l] = lane_up[l] ? 0 : down_clocks[l] + 1;
      if (!core_rst && held_clocks[l] >= 8 && !lane_busy[l])
        error($sformatf("lane_busy %0d low while the lane holds a job", l));
      if (lane_busy[l]) busy_seen[l] = 1;
      if (job_valid[l]) slot_uses[l][job.slot]++;
    end
  end

  // EVENTS
  int ev_admitted_n, ev_sent_n, ev_aborted_n, ev_loaded_n, ev_link_n, ev_header_n, ev_budget_n, ev_held_n;
  int link_fault_n;

  always @(posedge clk) begin
    if (!core_rst) begin
      ev_admitted_n += int'(ev_frame_admitted);
      ev_loaded_n   += int'(ev_table_loaded);
      ev_link_n     += int'(ev_link_fault);
      ev_header_n   += int'(ev_header_invalid);
      ev_budget_n   += int'(ev_budget_exhausted);
      ev_held_n     += int'(ev_table_held);
      link_fault_n  += int'(link_fault);
    end
  end

  always @(posedge tx_clk) begin
    if (!txc_rst) begin
      ev_sent_n    += int'(ev_result_sent);
      ev_aborted_n += int'(ev_result_aborted);
    end
  end

  // TRANSMITTER
  // Reads like the transmitter: first-word fall-through, frame_sent one
  // clock after the last word, nothing while in reset. tx_clk reads go on
  // through a core reset, and a frame cut by any reset is dropped.
  logic [47:0] rx_words [$];
  int          tx_read_pct;
  bit          tx_hold;
  bit          tx_enable;
  int          tx_period_pos;
  bit          tx_status_slots;
  bit          tx_ignore;                      // frames from before a core reset
  int          stop_words = -1;                // hold reads at a frame start (0) or after this many words
  bit          word_stop;
  int          received;
  int          frames_cut;
  bit          resend_due;
  int          resend_seq;
  longint      word_times [$];
  int          rx_frames, rx_aborted, rx_table_ok, rx_header, rx_ran_out, rx_ok;
  int          lane_aborts_seen;

  assign txq_re = tx_enable && !word_stop && !txq_rempty && !tx_rst;

  always @(posedge tx_clk) begin
    frame_sent <= 1'b0;
    if (tx_rst || txc_rst) begin
      if (rx_words.size() != 0 && tx_rst && !txc_rst && !tx_ignore) begin
        frames_cut++;
        resend_due = 1;
        resend_seq = int'(rx_words[0][15:0]);
      end
      rx_words.delete();
      if (txc_rst) tx_ignore = 0;
    end else if (txq_re) begin
      rx_words.push_back(txq_rdata[47:0]);
      word_times.push_back(tx_cycle);
      if (txq_rdata[48]) begin
        if (!tx_ignore) check_frame();
        rx_words.delete();
        frame_sent <= 1'b1;
      end else if (rx_words.size() > 347) begin
        error("RESULT frame longer than 347 words");
        rx_words.delete();
      end
    end
    word_stop     = (stop_words == 0) ? rx_words.size() == 0 : (stop_words > 0 && rx_words.size() >= stop_words);
    tx_period_pos = (tx_period_pos + 1) % STATUS_PERIOD;
    tx_enable <= !tx_hold && (tx_rst || $urandom_range(99) < tx_read_pct)
                 && !(tx_status_slots && tx_period_pos < 2);
  end

  // retired moves forward to frames read in full, and is 16'hFFFF in a core reset
  // (it may return there a little before txc_rst rises)
  int          txc_clocks;
  logic [15:0] retired_seen;

  always @(posedge tx_clk) begin
    txc_clocks = txc_rst ? txc_clocks + 1 : 0;
    if (txc_clocks >= 4 && retired != 16'hFFFF) error($sformatf("retired %04h in the core reset", retired));
    if (!txc_rst && retired != retired_seen && retired != 16'hFFFF) begin
      if (!sent_seq.exists(int'(retired))) error($sformatf("retired %0d before its frame was read", retired));
      else if (retired_seen != 16'hFFFF && 16'(retired - retired_seen) > 16'd1024)
        error($sformatf("retired went back from %0d to %0d", retired_seen, retired));
    end
    retired_seen = retired;
  end

  // RESULT CHECKER
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [47:0] value, int nbits);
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
    logic [47:0]  r0, r1, r2;
    int           seq, status, nwords, n, f, data, pwords, sb;
    expect_t      e;
    logic [31:0]  crc;
    logic [164:0] fx;
    string        where;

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
    if (resend_due && seq != resend_seq)
      error($sformatf("seq %0d after the transmit reset, seq %0d was cut and is due first", seq, resend_seq));
    resend_due = 0;
    if (exp_q.size() == 0) begin
      error({where, ": RESULT frame with no record expected"});
      return;
    end
    e = exp_q.pop_front();
    if (seq != int'(e.seq)) begin
      error($sformatf("seq %0d received, seq %0d expected", seq, e.seq));
      return;
    end
    inflight.delete(seq);
    sent_seq[seq] = 1;
    rx_frames += int'(e.frame);

    // status
    if (status == ST_ABORT_LANE) lane_aborts_seen++;
    if (e.status == ST_OK || e.status == ST_OK_EMPTY) begin
      if (must_lane.exists(seq)) begin
        if (status != ST_ABORT_LANE) error($sformatf("%s: status %0d, ABORT_LANE expected after its lane was reset", where, status));
      end else if (lane_done.exists(seq)) begin
        if (status != int'(e.status)) error($sformatf("%s: status %0d after its lane sent it, expected %0d", where, status, e.status));
      end else if (status == ST_ABORT_LANE) begin
        if (!may_lane.exists(seq)) error({where, ": ABORT_LANE, but no lane was reset while it was in flight"});
      end else begin
        error($sformatf("%s: status %0d, but no lane sent its result", where, status));
      end
    end else if (status != int'(e.status)) begin
      error($sformatf("%s: status %0d, expected %0d", where, status, e.status));
    end
    if (status == ST_ABORT_LINK || status == ST_ABORT_TABLE || status == ST_ABORT_LANE || status == ST_ABORT_HEADER)
      rx_aborted++;
    if (status == ST_TABLE_OK) rx_table_ok++;
    if (status == ST_ABORT_HEADER) rx_header++;

    // fields, levels and length
    data = 0;
    if ((status == ST_OK || status == ST_OK_EMPTY) && tu_hdr.exists(seq)) begin
      hdr_t    h;
      shortint c [1024];
      h  = tu_hdr[seq];
      n  = 1 << (int'(h.log2cw) + int'(h.log2ch));
      for (int i = 0; i < n; i++) c[i] = coef_mem[seq * 1024 + i];
      fx = fields_of(16'(seq), h.log2cw, h.log2ch, c);
      rx_ran_out += int'(fx[164]);
      rx_ok++;
    end
    if (status == ST_OK && tu_hdr.exists(seq)) begin
      hdr_t h;
      h      = tu_hdr[seq];
      n      = 1 << (int'(h.log2cw) + int'(h.log2ch));
      sb     = n / 16;
      f      = (sb == 1) ? 0 : (sb + 15) / 16;
      data   = n + f;
      pwords = (data + 2 + 2) / 3;
      if (nwords != 3 + pwords) error($sformatf("%s: %0d words, expected %0d", where, nwords, 3 + pwords));
      else begin
        if (r0[25:24] != 2'(h.log2cw - 2) || r0[23:22] != 2'(h.log2ch - 2)) error({where, ": coded size in R0"});
        if (r0[21:17] != fx[5:1] || r1[47:43] != fx[10:6]) error({where, ": last position"});
        if (r1[42:32] != fx[21:11] || r1[31:30] != 2'b00 || r1[29:0] != fx[51:22]) error({where, ": bins or bits in R1"});
        if (r2 != fx[99:52]) error({where, ": distortion in R2"});
        for (int i = 0; i < n; i++) begin
          if (slot_of(i) != 16'(coef_mem[seq * 1024 + i] / 2)) begin
            error($sformatf("%s: level %0d is %0d, expected %0d", where, i, $signed(slot_of(i)),
                            coef_mem[seq * 1024 + i] / 2));
            break;
          end
        end
        for (int s = 0; s < f; s++) if (slot_of(n + s) != fx[100 + 16 * s +: 16]) error($sformatf("%s: flag slot %0d", where, s));
      end
    end else begin
      if (nwords != 4) error($sformatf("%s: status %0d frame of %0d words", where, status, nwords));
      if (r0[25:16] != '0 || r1 != '0) error({where, ": fields of a frame without levels are not zero"});
      if (status == ST_OK_EMPTY) begin
        if (tu_hdr.exists(seq) && r2 != fx[99:52]) error({where, ": OK_EMPTY distortion in R2"});
      end else if (r2 != '0) error({where, ": R2 not zero"});
    end

    crc = 32'hFFFFFFFF;
    crc = crc32_step(crc, r0, 48);
    crc = crc32_step(crc, r1, 48);
    crc = crc32_step(crc, r2, 48);
    for (int i = 0; i < data; i++) crc = crc32_step(crc, {32'd0, slot_of(i)}, 16);
    if (3 + (data + 2 + 2) / 3 == nwords) begin
      if (slot_of(data) != crc[15:0] || slot_of(data + 1) != crc[31:16]) error({where, ": CRC"});
      for (int i = data + 2; i < 3 * (nwords - 3); i++) if (slot_of(i) != 16'd0) error({where, ": padding not zero"});
    end
  endfunction

  // WATCHDOG
  longint test_start;

  always @(posedge clk) begin
    if (cycle - test_start > 30_000_000) begin
      error("watchdog: the test ran for 30 M lane clocks");
      $display("FAIL %s (watchdog)", test_name);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "core testbench stopped by the watchdog");
    end
  end

  // SEQUENCING
  task automatic lane_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic clear_records();
    exp_q.delete();
    desc_q.delete();
    pair_q.delete();
    tu_hdr.delete();
    coef_mem.delete();
    exp_bank.delete();
    inflight.delete();
    may_lane.delete();
    must_lane.delete();
    lane_got.delete();
    lane_done.delete();
    sent_seq.delete();
    tb_bank_valid = '{0, 0};
    tb_bank_tag   = '{0, 0};
    resend_due    = 0;
  endtask

  task automatic clear_counts();
    received         = 0;
    frames_cut       = 0;
    lane_resets      = 0;
    lane_aborts_seen = 0;
    first_shown      = 0;
    rx_frames        = 0;
    rx_aborted       = 0;
    rx_table_ok      = 0;
    rx_header        = 0;
    rx_ran_out       = 0;
    rx_ok            = 0;
    ev_admitted_n    = 0;
    ev_sent_n        = 0;
    ev_aborted_n     = 0;
    ev_loaded_n      = 0;
    ev_link_n        = 0;
    ev_header_n      = 0;
    ev_budget_n      = 0;
    ev_held_n        = 0;
    link_fault_n     = 0;
    bus_overlaps     = 0;
    for (int l = 0; l < LANES; l++) begin
      busy_seen[l] = 0;
      lane_jobs[l] = 0;
    end
  endtask

  task automatic start_test(string name);
    test_name  = name;
    test_start = cycle;
    errors     = 0;
    @(posedge tx_clk) tx_rst <= 1'b1;
    @(posedge clk) core_rst <= 1'b1;
    tx_ignore = 1;
    lane_cycles(6);
    clear_records();
    clear_counts();
    store_stall_pct = 10;
    lat_min         = 20;
    lat_max         = 400;
    scan_mode       = 0;
    hold_bank0      = 0;
    stray_pct       = 0;
    strays_sent     = 0;
    cut_length      = 20;
    tx_read_pct     = 70;
    tx_hold         = 0;
    tx_status_slots = 0;
    stop_words      = -1;
    rx_fault        = 1'b0;
    word_times.delete();
    pop_times.delete();
    lane_cycles(6);
    @(posedge clk) core_rst <= 1'b0;
    @(posedge tx_clk) tx_rst <= 1'b0;
    lane_cycles(12);
  endtask

  task automatic wait_results(int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (exp_q.size() != 0 && cycle < deadline) @(posedge clk);
    if (exp_q.size() != 0) begin
      error($sformatf("timeout with %0d records outstanding, next seq %0d, E %0d, %0d frames in the store",
                      exp_q.size(), exp_q[0].seq, status_core[27:12], desc_q.size()));
      for (int l = 0; l < LANES; l++)
        $display("  lane %0d on %0d halves %0d%0d results %0d ready %0d beat %0d lane_up at core %0d", l,
                 lane_on[l], half_busy[l][0], half_busy[l][1], res_count[l], ready_q[l], beat[l], lane_up[l]);
    end
  endtask

  // STATUS fields once everything has been sent
  task automatic check_status(int expected_next, int tag0 = -1, int state0 = -1, int tag1 = -1, int state1 = -1);
    lane_cycles(100);
    if (status_core[27:12] != 16'(expected_next)) error($sformatf("STATUS E %0d, expected %0d", status_core[27:12], expected_next));
    if (retired != 16'(expected_next - 1)) error($sformatf("retired %0d, expected %0d", retired, 16'(expected_next - 1)));
    if (tag0 >= 0 && status_core[47:40] != 8'(tag0)) error($sformatf("bank 0 tag %0d, expected %0d", status_core[47:40], tag0));
    if (tag1 >= 0 && status_core[39:32] != 8'(tag1)) error($sformatf("bank 1 tag %0d, expected %0d", status_core[39:32], tag1));
    if (state0 >= 0 && status_core[31:30] != 2'(state0)) error($sformatf("bank 0 state %0d, expected %0d", status_core[31:30], state0));
    if (state1 >= 0 && status_core[29:28] != 2'(state1)) error($sformatf("bank 1 state %0d, expected %0d", status_core[29:28], state1));
    if (status_core[11:0] != '0) error("STATUS spare bits set");
  endtask

  // Counter events are spaced, so the counts settle some time after the
  // last frame.
  task automatic check_events();
    int last, now, quiet;
    last  = -1;
    quiet = 0;
    for (int t = 0; t < 200000 && quiet < 400; t++) begin
      @(posedge clk);
      now = ev_admitted_n + ev_sent_n + ev_aborted_n + ev_loaded_n + ev_link_n + ev_header_n + ev_budget_n + ev_held_n;
      quiet = (now == last) ? quiet + 1 : 0;
      last  = now;
    end
    if (ev_sent_n != received) error($sformatf("%0d sent events for %0d frames", ev_sent_n, received));
    if (ev_aborted_n != rx_aborted) error($sformatf("%0d aborted events for %0d aborted frames", ev_aborted_n, rx_aborted));
    if (ev_link_n != link_fault_n) error($sformatf("%0d link fault events for %0d link_fault pulses", ev_link_n, link_fault_n));
    if (ev_admitted_n != rx_frames) error($sformatf("%0d admitted events for %0d TU and TABLE records", ev_admitted_n, rx_frames));
    if (ev_loaded_n != rx_table_ok) error($sformatf("%0d table events for %0d TABLE_OK", ev_loaded_n, rx_table_ok));
    if (ev_header_n != rx_header) error($sformatf("%0d header events for %0d ABORT_HEADER", ev_header_n, rx_header));
    if (ev_budget_n != rx_ran_out) error($sformatf("%0d budget events for %0d results with ran_out", ev_budget_n, rx_ran_out));
  endtask

  task automatic end_test(bit events = 1);
    if (events) check_events();
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l]) error($sformatf("lane_busy %0d high with nothing in flight", l));
      if (lane_jobs[l] != 0 && !busy_seen[l]) error($sformatf("lane_busy %0d never rose", l));
    end
    if (rx_ok != 0 && latency_worst == 16'd0) error("latency_worst still zero");
    if (longint'(latency_worst) > cycle - test_start) error($sformatf("latency_worst %0d beyond the test's %0d clocks",
                                                                     latency_worst, cycle - test_start));
    $display("  %0d RESULT frames checked, latency_worst %0d lane clocks, jobs per lane %0d %0d %0d %0d %0d %0d",
             received, latency_worst, lane_jobs[0], lane_jobs[1], lane_jobs[2], lane_jobs[3], lane_jobs[4], lane_jobs[5]);
    if (received == 0) error("no RESULT frame reached the checker");
    if (errors == 0) begin
      $display("PASS %s", test_name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
      failed++;
    end
  endtask

  // With the transmitter held, exactly twelve 32x32 TUs fit in the level
  // memory, so a level word that was lost or freed twice shows here.
  task automatic probe_levels(inout int seq);
    int first, tag;
    wait_results(400000);
    tag   = tb_bank_valid[0] ? tb_bank_tag[0] : tb_bank_tag[1];
    first = seq;
    tx_hold = 1;
    for (int i = 0; i < 14; i++) send_tu(seq++, sized_hdr(tag, 5, 5, 0), 0);
    lane_cycles(30000);
    if (status_core[27:12] != 16'(first + 12))
      error($sformatf("%0d of 14 32x32 TUs admitted into the free level memory, expected 12", status_core[27:12] - 16'(first)));
    tx_hold = 0;
    wait_results(400000);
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
    begin
      hdr_t t;
      t = sized_hdr(1, 5, 4, 0); t.log2cw = 4;              send_tu(seq++, t);
      t = sized_hdr(1, 5, 5, 0); t.log2cw = 4; t.log2ch = 4; send_tu(seq++, t);
      t = sized_hdr(1, 3, 5, 0); t.log2ch = 4;              send_tu(seq++, t);
      t = sized_hdr(1, 5, 2, 0); t.log2cw = 4;              send_tu(seq++, t);
    end
    wait_results(400000);
    check_status(seq, 1, 3, -1, 0);
    if (ev_budget_n == 0) error("no budget-exhausted event");
    end_test();
  endtask

  task automatic test_gaps();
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
    if (link_fault_n != 3) error($sformatf("%0d link_fault pulses, expected 3", link_fault_n));
    end_test();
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
    t = sized_hdr(1, 3, 2, 0);                            send_tu(seq++, t, 5, 0, 1);       // odd count made even
    wait_results(200000);
    check_status(seq, 1, 3, -1, 0);
    if (rx_header != 10) error($sformatf("%0d ABORT_HEADER records, expected 10", rx_header));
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
    release_bank0_at = cycle + 6000;
    for (int i = 0; i < 5; i++) send_tu(seq++, random_hdr(1, 4));
    send_tu(seq++, random_hdr(2, 4));
    send_table(seq++, 5, 0);
    for (int i = 0; i < 6; i++) send_tu(seq++, random_hdr(5, 4));
    send_tu(seq++, random_hdr(1, 3));
    lane_cycles(2000);
    if (status_core[31:30] != 2'd2) error($sformatf("bank 0 state %0d while named, expected 2", status_core[31:30]));
    first_write = 0;
    while (exp_q.size() != 0 && cycle < release_bank0_at + 100000) begin
      @(posedge clk);
      if (tbl_we && first_write == 0) begin
        first_write = cycle;
        lane_cycles(20);
        if (status_core[31:30] != 2'd1) error($sformatf("bank 0 state %0d while loading, expected 1", status_core[31:30]));
      end
    end
    if (first_write != 0 && first_write < release_bank0_at)
      error($sformatf("table write at %0d before the scans ended at %0d", first_write, release_bank0_at));
    wait_results(10000);
    check_status(seq, 5, 3, 2, 3);
    if (ev_held_n != 1) error($sformatf("%0d held tables counted, expected 1", ev_held_n));
    hold_bank0 = 0;
    end_test();
  endtask

  // Lane resets with TUs in every state. The TUs that a reset lane held
  // return ABORT_LANE, the rest complete, and the tables stay loaded.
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
      lane_cycles(int'($urandom_range(3000, 300)));
      if (round == 5) begin
        for (int l = 0; l < LANES; l++) reset_req[l] = 40;
      end else begin
        reset_req[$urandom_range(LANES - 1)] = int'($urandom_range(80, 1));
      end
    end
    for (int i = 0; i < 30; i++) send_tu(seq++, random_hdr($urandom_range(2, 1), 4));
    wait_results(600000);
    probe_levels(seq);
    check_status(seq, 1, 3, 2, 3);
    $display("  %0d lane resets, %0d ABORT_LANE records, %0d TUs held by a reset lane", lane_resets,
             lane_aborts_seen, must_lane.size());
    if (lane_aborts_seen == 0 || must_lane.size() == 0) error("no TU was held by a reset lane");
    end_test();
  endtask

  // a lane reset in place of a beat of a 32x32 stream, and one just after it
  task automatic test_lane_lost_copy();
    int seq;
    int cuts [6] = '{0, 1, 2, 60, 129, -1};
    start_test("lane_lost_copy");
    seq = 0;
    lat_min = 20;
    lat_max = 40;
    send_table(seq++, 1, 0);
    wait_results(100000);
    foreach (cuts[k]) begin
      int resets_before, big;
      resets_before = lane_resets;
      big    = seq;
      for (int l = 0; l < LANES; l++) begin
        cut_beat[l]  = cuts[k];
        cut_after[l] = (cuts[k] < 0);
      end
      cut_length = 10 + 15 * k;
      send_tu(seq++, sized_hdr(1, 5, 5, 1), 0);
      send_tu(seq++, sized_hdr(1, 3, 3, 0));
      send_tu(seq++, sized_hdr(1, 2, 2, 2));
      wait_results(100000);
      if (lane_resets != resets_before + 1) error($sformatf("cut at beat %0d: %0d lane resets", cuts[k], lane_resets - resets_before));
      if (must_lane.exists(big) != (cuts[k] >= 0)) error($sformatf("cut at beat %0d did not fall in the stream", cuts[k]));
      for (int l = 0; l < LANES; l++) begin
        cut_beat[l]  = -1;
        cut_after[l] = 0;
      end
    end
    probe_levels(seq);
    check_status(seq, 1, 3, -1, 0);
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
    while (!(tbl_we && tbl_addr == 9'd100)) @(posedge clk);
    reset_req[3] = 10;
    wait_results(100000);
    check_status(seq, 1, 3, 4, 0);
    end_test();
  endtask

  // One lane held in reset while the other five stay up. The TUs sent
  // meanwhile must complete on the other lanes.
  task automatic test_lane_held();
    int seq, held, start, tus, largest;
    start_test("lane_held");
    seq = 0;
    if (!$value$plusargs("held=%d", held)) held = 0;
    if (!$value$plusargs("held_tus=%d", tus)) tus = 60;
    if (!$value$plusargs("held_log2=%d", largest)) largest = 4;
    send_table(seq++, 1, 0);
    wait_results(100000);
    reset_req[held] = 60000;
    lane_cycles(200);
    start = int'(cycle);
    for (int i = 0; i < tus; i++) send_tu(seq++, random_hdr(1, largest));
    wait_results(20000);
    $display("  lane %0d held: outstanding %0d after %0d clocks", held, exp_q.size(), int'(cycle) - start);
    wait_results(200000);
    $display("  all results %0d clocks after the first TU", int'(cycle) - start);
    end_test();
  endtask

  // Transmit resets with many final records waiting: between frames and
  // with a frame read in part. The cut frame comes again whole and first.
  task automatic test_tx_reset();
    int seq;
    start_test("tx_reset");
    seq = 0;
    tx_read_pct = 30;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 80; i++) send_tu(seq++, random_hdr(1, 5));
    for (int k = 0; k < 6; k++) begin
      int stop_after;
      stop_after = received + 5;
      while (received < stop_after) @(posedge clk);
      stop_words = (k % 2 == 1) ? 1 + (k / 2) % 3 : 0;
      while (!word_stop) @(posedge tx_clk);
      tx_hold = 1;
      repeat (3) @(posedge tx_clk);
      stop_words = -1;
      lane_cycles(int'($urandom_range(8000, 2000)));
      @(posedge tx_clk) tx_rst <= 1'b1;
      repeat (int'($urandom_range(40, 2))) @(posedge tx_clk);
      if (k >= 4) tx_hold = 0;
      @(posedge tx_clk) tx_rst <= 1'b0;
      if (k < 4) begin
        repeat (int'($urandom_range(300, 1))) @(posedge tx_clk);
        tx_hold = 0;
      end
    end
    probe_levels(seq);
    check_status(seq, 1, 3, -1, 0);
    $display("  %0d frames cut by transmit resets", frames_cut);
    if (frames_cut != 3) error($sformatf("%0d frames cut, expected 3", frames_cut));
    end_test();
  endtask

  // Core resets in mid-traffic, with the transmitter reading and with a
  // frame read in part. Frames wait at the store through the reset, so the
  // first is there in the first clock after it.
  task automatic test_core_reset();
    int seq;
    start_test("core_reset");
    seq = 0;
    for (int round = 0; round < 3; round++) begin
      tx_read_pct = 40;
      send_table(seq++, 1, 0);
      for (int i = 0; i < 40; i++) send_tu(seq++, random_hdr(1, 5));
      while (received < 6) @(posedge clk);
      if (round == 1) begin
        while (rx_words.size() < 3) @(posedge tx_clk);
        tx_hold = 1;
      end
      if (round == 2) lane_cycles(int'($urandom_range(40, 1)));
      @(posedge clk) core_rst <= 1'b1;
      tx_ignore = 1;
      lane_cycles(int'($urandom_range(12, 6)));
      clear_records();
      received = 0;
      tx_hold  = 0;
      seq = 0;
      send_table(seq++, 2, 1);
      for (int i = 0; i < 20; i++) send_tu(seq++, random_hdr(2, 5));
      @(posedge clk) core_rst <= 1'b0;
      wait_results(200000);
      check_status(seq, 0, 0, 2, 3);
    end
    if (first_shown != 3) error($sformatf("%0d frames on show in the first clock after a core reset, expected 3", first_shown));
    end_test(0);
  endtask

  // the reorder memory fills while the transmitter stalls
  task automatic test_capacity();
    int seq;
    start_test("capacity");
    seq = 0;
    tx_hold = 1;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 700; i++) send_tu(seq++, sized_hdr(1, 2, 2, i % 3));
    lane_cycles(30000);
    if (status_core[27:12] != 16'(WINDOW_FRAMES)) error($sformatf("E %0d with the records full, expected %0d", status_core[27:12], WINDOW_FRAMES));
    tx_hold = 0;
    wait_results(400000);
    tx_hold = 1;
    for (int i = 0; i < 30; i++) send_tu(seq++, sized_hdr(1, 5, 5, 1));
    lane_cycles(30000);
    if (status_core[27:12] != 16'(seq - 30 + 12)) error($sformatf("E %0d with the level memory full, expected %0d", status_core[27:12], seq - 30 + 12));
    tx_hold = 0;
    wait_results(400000);
    check_status(seq, 1, 3, -1, 0);
    end_test();
  endtask

  // All-4x4 traffic: admission against the link's 9 words (60 ns) per TU,
  // then the packer draining final records at the return link's rate.
  task automatic test_throughput();
    int     seq, count;
    real    admission, rate;
    longint first_word, last_word, words;
    start_test("throughput");
    seq = 0;
    tx_read_pct     = 100;
    tx_status_slots = 1;
    store_stall_pct = 0;
    lat_min         = 10;
    lat_max         = 20;
    send_table(seq++, 1, 0);
    wait_results(20000);
    count = 400;
    pop_times.delete();
    for (int i = 0; i < count; i++) send_tu(seq++, sized_hdr(1, 2, 2, i % 3), 0);
    wait_results(200000);
    admission = real'(pop_times[count - 1] - pop_times[0]) * real'(2 * LANE_HALF) / 1000.0 / real'(count - 1);
    $display("  admission %.1f ns per 4x4 TU", admission);
    if (admission > 60.0) error($sformatf("admission %.1f ns per 4x4 TU, above the link's 60 ns", admission));

    tx_hold         = 1;
    tx_status_slots = 0;
    for (int i = 0; i < 300; i++) send_tu(seq++, sized_hdr(1, 2, 2, i % 3), 0);
    while (int'(status_core[27:12]) != seq) @(posedge clk);
    lane_cycles(6000);
    word_times.delete();
    tx_hold = 0;
    wait_results(200000);
    words      = longint'(word_times.size());
    first_word = word_times[0];
    last_word  = word_times[word_times.size() - 1];
    rate       = real'(words) / real'(last_word - first_word + 1);
    $display("  packer %.3f words per tx clock over %0d words", rate, words);
    if (rate < 0.95) error($sformatf("packer %.3f words per tx clock, below 0.95", rate));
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
        tag_next = (tag_next + 1) % 256;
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
      if (desc_q.size() > 200) lane_cycles(2000);
    end
    wait_results(2000000);
    probe_levels(seq);
    check_status(seq);
    end_test();
  endtask

  // Lanes finish out of order, most jobs fast and every fifth slow, while
  // the transmitter waits on each record; tx_clk steps through several
  // periods so the final pointer crosses at every phase.
  task automatic test_scramble();
    int seq;
    int halves [5] = '{3333, 3301, 3371, 2500, 4999};
    int saved;
    start_test("scramble");
    saved           = tx_half;
    seq             = 0;
    tx_read_pct     = 100;
    store_stall_pct = 0;
    scan_mode       = 1;
    send_table(seq++, 1, 0);
    send_table(seq++, 2, 1);
    foreach (halves[k]) begin
      tx_half = halves[k];
      for (int i = 0; i < 80; i++) send_tu(seq++, random_hdr($urandom_range(2, 1), (i % 9 == 0) ? 5 : 3));
      wait_results(400000);
    end
    tx_half = saved;
    check_status(seq, 1, 3, 2, 3);
    end_test();
  endtask

  // stray results between the real ones, in every lane
  task automatic test_stray();
    int seq;
    start_test("stray");
    seq       = 0;
    stray_pct = 4;
    send_table(seq++, 1, 0);
    for (int i = 0; i < 300; i++) send_tu(seq++, random_hdr(1, (i % 7 == 0) ? 5 : 3));
    wait_results(400000);
    stray_pct = 0;
    probe_levels(seq);
    check_status(seq, 1, 3, -1, 0);
    $display("  %0d stray streams sent", strays_sent);
    if (strays_sent < 10) error($sformatf("only %0d stray streams sent", strays_sent));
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
      if (desc_q.size() > 16) lane_cycles(2000);
    end
    send_idle(65534);
    expect_gap(seq, 65534);
    seq = 65534;
    wait_results(4000000);
    send_tu(65534, random_hdr(1, 3));
    send_tu(65535, random_hdr(1, 3));
    send_tu(0, random_hdr(1, 3));
    wait_results(100000);
    @(posedge clk) rx_fault <= 1'b1;
    @(posedge clk) rx_fault <= 1'b0;
    send_tu(2, random_hdr(1, 3));
    expect_gap_before(1, 2);
    wait_results(100000);
    lane_cycles(50);
    if (status_core[63:48] != 16'd0) error($sformatf("fault point %0d, expected 0", status_core[63:48]));
    check_status(3, 1, 3, -1, 0);
    // 65,534 gap records in a row outrun the spacing of the counter events
    end_test(0);
  endtask

  initial begin
    string       only;
    int          frames;
    int unsigned draw;
    passed   = 0;
    failed   = 0;
    core_rst = 1'b1;
    tx_rst   = 1'b1;
    rx_fault = 1'b0;
    if (!$value$plusargs("frames=%d", frames)) frames = 3000;
    if (!$value$plusargs("errors=%d", shown_errors)) shown_errors = 12;
    draw = $urandom;
    if (!$value$plusargs("pipe=%d", pipe)) pipe = int'(draw % 5);
    if (!$value$plusargs("grant=%d", grant_latency)) grant_latency = 1 + int'((draw / 5) % 4);
    if (!$value$plusargs("txhalf=%d", tx_half)) tx_half = 3321 + int'((draw / 20) % 25);
    if (!$value$plusargs("test=%s", only)) only = "all";
    if (pipe < 0 || pipe > 4 || grant_latency < 1) $fatal(1, "pipe 0 to 4 and grant latency 1 or more");
    $display("lane pipe %0d stages each way, grant latency %0d, tx_clk half period %0d ps, lane_clk %0d ps",
             pipe, grant_latency, tx_half, LANE_HALF);
    for (int l = 0; l < LANES; l++) begin
      reset_req[l] = 0;
      cut_beat[l]  = -1;
      cut_after[l] = 0;
    end

    // the checker's CRC against the check value of the specification's CRC-32
    begin
      logic [31:0] check;
      check = crc32_step(32'hFFFFFFFF, 48'h313233343536, 48);
      check = crc32_step(check, 48'h373839, 24);
      if (check != 32'h0376E6E7) begin
        $display("FAIL crc_check: %08x", check);
        failed++;
      end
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
    if (only == "all" || only == "scramble")        test_scramble();
    if (only == "all" || only == "stray")           test_stray();
    if (only == "all" || only == "random")          test_random(frames);
    if (only == "all" || only == "seq_wrap")        test_wrap();
    if (only == "all" || only == "lane_held")       test_lane_held();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "core testbench failed");
    $finish;
  end

endmodule
