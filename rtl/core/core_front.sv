// In-order admission and dispatch of the frames at the head of the TU store.
module core_front
  import sangay_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // TU store read side
  input  logic             fr_valid,
  input  logic [47:0]      fr_h0,
  input  logic [47:0]      fr_h1,
  input  logic [31:0]      fr_h2,
  input  logic             fr_abort,
  input  logic [8:0]       fr_nwords,
  input  logic [19:0]      fr_time,
  output logic             fr_pop,
  input  logic             dw_valid,
  input  logic [95:0]      dw_data,              // {word 2k+1, word 2k}
  input  logic             dw_two,
  output logic             dw_pop,

  // lane dispatch
  input  logic [LANES-1:0] half_free,
  input  logic [LANES-1:0] lane_up,
  input  logic [LANES-1:0] lane_lost,
  input  logic [LANES-1:0] lane_block,
  input  logic [LANES-1:0][8:0] lane_load,
  output logic [LANES-1:0] cin_we,
  output logic [6:0]       cin_addr,
  output logic [127:0]     cin_data,
  output logic [LANES-1:0] job_valid,
  output lane_job_t        job,

  // assignment of a TU to a lane
  output logic             assign_valid,
  output logic [2:0]       assign_lane,
  output logic [8:0]       assign_slot,
  output logic             assign_bank,
  output logic [3:0]       assign_size,          // log2 of the coded coefficient count

  // table loader
  output logic             load_start,
  output logic             load_fail,
  output logic             load_bank,
  output logic [7:0]       load_tag,
  output logic             load_valid,
  output logic [47:0]      load_data,            // one payload word
  input  logic             load_pop,
  input  logic             load_done,
  input  logic             load_ok,
  input  logic [1:0]       bank_valid,
  input  logic [1:0][7:0]  bank_tag,
  output logic [1:0]       head_named,

  // record allocation
  output logic             st_req,                 // registered
  output logic [8:0]       st_slot,
  output logic [3:0]       st_code,
  input  logic             st_grant,
  output logic             info_we,
  output logic [8:0]       info_waddr,
  output logic [35:0]      info_wdata,
  output logic [9:0]       commit_ptr,             // records whose first status write is done
  input  logic             free_valid,
  input  logic [8:0]       free_words,

  // status and events
  input  logic             rx_fault,
  output logic [15:0]      fault_point,
  output logic             link_fault,
  output logic             ev_frame_admitted,
  output logic             ev_header_invalid
);

  localparam logic [3:0] ST_PENDING  = 4'hF;
  localparam int         LEVEL_WORDS = WINDOW_UNITS / 4;       // 3,072 words of four levels
  localparam logic [8:0] TABLE_WORDS = 9'((TABLE_SLOTS + 2) / 3);

  localparam int         STAGE_WORDS = 512;                   // eight coefficients each

  typedef enum logic [2:0] {
    S_HEAD, S_GAP, S_STREAM, S_TABLE, S_FINAL, S_DISCARD, S_POP
  } front_state_t;

  front_state_t state;
  logic [15:0]  expected;
  logic         alloc_now;
  logic [9:0]   alloc_ptr;

  // HEAD DECODE
  logic [3:0]  head_type;
  logic [15:0] head_seq;
  logic [15:0] gap;
  logic        is_tu, is_table, is_idle;
  logic        unused_h0;

  assign unused_h0 = ^{fr_h0[47:32], fr_h0[27:16]};
  assign head_type = fr_h0[31:28];
  assign head_seq  = fr_h0[15:0];
  assign gap       = head_seq - expected;
  assign is_tu     = (head_type == FT_TU);
  assign is_table  = (head_type == FT_TABLE);
  assign is_idle   = (head_type == FT_IDLE);

  logic [7:0]  h_tag;
  logic [2:0]  h_log2w, h_log2h, h_log2cw, h_log2ch;
  logic [1:0]  h_comp;

  assign h_tag    = fr_h1[47:40];
  assign h_log2w  = fr_h1[39:37];
  assign h_log2h  = fr_h1[36:34];
  assign h_log2cw = fr_h1[33:31];
  assign h_log2ch = fr_h1[30:28];
  assign h_comp   = fr_h1[27:26];

  // Header ranges and the coded-size rule. One SBT flag halves every
  // dimension that the rule allows, so a luma TU is either coded in full or
  // in its SBT shape.
  logic [2:0] cw_full, ch_full, cw_sbt, ch_sbt;
  logic       size_ok, coded_ok, header_ok;

  assign cw_full  = (h_log2w == 3'd6) ? 3'd5 : h_log2w;
  assign ch_full  = (h_log2h == 3'd6) ? 3'd5 : h_log2h;
  assign cw_sbt   = (h_log2w == 3'd5 && h_log2h < 3'd6) ? 3'd4 : cw_full;
  assign ch_sbt   = (h_log2h == 3'd5 && h_log2w < 3'd6) ? 3'd4 : ch_full;
  assign size_ok  = (h_log2w >= 3'd2) && (h_log2w <= 3'd6) && (h_log2h >= 3'd2) && (h_log2h <= 3'd6);
  assign coded_ok = (h_log2cw == cw_full && h_log2ch == ch_full)
                 || (h_comp == 2'd0 && h_log2cw == cw_sbt && h_log2ch == ch_sbt);
  assign header_ok = size_ok && coded_ok && (h_comp != 2'd3)
                  && (fr_h1[3:0] == 4'd0) && (fr_h2[7:0] == 8'd0);

  // Stored words by log2 of the coded size. The payload CRC shares the last
  // coefficient word when there is room, so these are ceil(N / 3).
  logic [3:0] coded_log2;
  logic [8:0] tu_words;
  logic [8:0] tu_level_words;

  assign coded_log2 = {1'b0, h_log2cw} + {1'b0, h_log2ch};

  always_comb begin
    case (coded_log2)
      4'd4:    tu_words = 9'd6;
      4'd5:    tu_words = 9'd11;
      4'd6:    tu_words = 9'd22;
      4'd7:    tu_words = 9'd43;
      4'd8:    tu_words = 9'd86;
      4'd9:    tu_words = 9'd171;
      default: tu_words = 9'd342;
    endcase
  end

  assign tu_level_words = 9'd1 << (coded_log2 - 4'd2);

  // Bank lookup
  logic hit0, hit1;

  assign hit0 = bank_valid[0] && (bank_tag[0] == h_tag);
  assign hit1 = bank_valid[1] && (bank_tag[1] == h_tag);

  // Room in the reorder memory and in the staging ring, counted down from
  // their sizes in registers. Both are taken in full at the allocation. The
  // fit flags are registered from the counts and lag by a clock, which is
  // safe because room only shrinks at a TU allocation and the next trusted
  // decode is formed at least three clocks after it.
  logic [9:0]  used_records;
  logic [12:0] level_room;
  logic [9:0]  stage_room;
  logic [6:0]  words_fit;                  // 4 << k level words left
  logic [6:0]  stage_fit;                  // 2 << k stage words left

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      words_fit[k] <= (level_room >> (k + 2)) != '0;
      stage_fit[k] <= (stage_room >> (k + 1)) != '0;
    end
  end

  // Outcome of an admitted TU or TABLE. A cut or failed payload wins over
  // every header check.
  logic       table_fail;
  logic [3:0] admit_code;

  assign table_fail = fr_abort || (fr_nwords != TABLE_WORDS);

  always_comb begin
    if (is_table)                     admit_code = table_fail ? ST_TABLE_FAIL : ST_PENDING;
    else if (fr_abort)                admit_code = ST_ABORT_LINK;
    else if (!header_ok)              admit_code = ST_ABORT_HEADER;
    else if (fr_nwords != tu_words)   admit_code = ST_ABORT_LINK;
    else if (!(hit0 || hit1))         admit_code = ST_ABORT_TABLE;
    else                              admit_code = ST_PENDING;
  end

  // Registered decode. It describes the head one clock later, so it is
  // trusted only when the head was not popped and E did not move meanwhile.
  logic        hd_ready;
  logic        hd_other, hd_idle, hd_table, hd_gap_zero, hd_gap_fault;
  logic [9:0]  hd_gap;
  logic [3:0]  hd_code;
  logic        hd_tu_go, hd_table_go, hd_whole;
  logic [8:0]  hd_level_words;
  logic [7:0]  hd_stage_words;
  logic [8:0]  hd_pairs;
  logic        hd_pairs_one, hd_pairs_two;
  logic        hd_zero_words;
  logic [15:0] hd_seq;
  logic [19:0] hd_time;
  logic [3:0]  hd_sizes;
  logic        hd_load_bank;
  logic [7:0]  hd_load_tag;
  lane_job_t   hd_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_ready <= 1'b0;
    end else begin
      hd_ready <= fr_valid && !fr_pop && !alloc_now;
    end
  end

  // The request is formed with the decode. Record, word and staging room
  // only grow between here and its use, because an allocation clears
  // hd_ready.
  logic       hd_request;
  logic [8:0] head_pairs;

  assign head_pairs = 9'((10'(fr_nwords) + 10'd1) >> 1);

  always_ff @(posedge clk) begin
    hd_request     <= (is_tu || is_table) && head_seq == expected && !used_records[9]
                   && (is_table || admit_code != ST_PENDING
                       || (words_fit[3'(coded_log2 - 4'd4)] && stage_fit[3'(coded_log2 - 4'd4)]));
    hd_other       <= !(is_tu || is_table || is_idle);
    hd_idle        <= is_idle;
    hd_table       <= is_table;
    hd_gap_zero    <= (head_seq == expected);
    hd_gap_fault   <= (gap > 16'(GAP_LIMIT));
    hd_gap         <= gap[9:0];
    hd_code        <= admit_code;
    hd_tu_go       <= !is_table && admit_code == ST_PENDING;
    hd_table_go    <= is_table && !table_fail;
    hd_whole       <= !fr_abort;
    hd_level_words <= tu_level_words;
    hd_stage_words <= tu_level_words[8:1];
    hd_pairs       <= head_pairs;
    hd_pairs_one   <= (head_pairs == 9'd1);
    hd_time        <= fr_time;
    hd_pairs_two   <= (head_pairs == 9'd2);
    hd_zero_words  <= (fr_nwords == 9'd0);
    hd_seq         <= head_seq;
    hd_sizes       <= {h_log2ch[1:0] - 2'd2, h_log2cw[1:0] - 2'd2};
    hd_load_bank   <= fr_h1[39];
    hd_load_tag    <= fr_h1[47:40];
    hd_job.slot    <= '0;
    hd_job.seq     <= head_seq;
    hd_job.bank    <= !hit0;
    hd_job.log2w   <= h_log2w;
    hd_job.log2h   <= h_log2h;
    hd_job.log2cw  <= h_log2cw;
    hd_job.log2ch  <= h_log2ch;
    hd_job.comp    <= h_comp;
    hd_job.qp      <= fr_h1[25:20];
    hd_job.qscale  <= fr_h1[19:4];
    hd_job.lambda  <= fr_h2[31:8];
  end

  // LANE EDGE
  // Lane signals come through the top-level pipeline stages and are
  // registered here before any logic.
  logic [LANES-1:0] half_free_q, lane_up_q, lane_lost_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_free_q <= '0;
      lane_up_q   <= '0;
      lane_lost_q <= '0;
    end else begin
      half_free_q <= half_free;
      lane_up_q   <= lane_up;
      lane_lost_q <= lane_lost;
    end
  end

  // LANE CREDITS
  // A lane takes a TU when it is up, holds a half credit, is not blocked by
  // its job list and has no feed between choice and job_valid. Everything
  // but the two edge registers is folded into lane_ready a clock ahead.
  // A lane stays out from its lane_lost until it has been seen down, so no
  // TU is assigned to it after the reorder side has aborted its list.
  logic [LANES-1:0][1:0] credit;
  logic [LANES-1:0]      lane_dead;
  logic [LANES-1:0]      lane_feeding;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_open;            // up, not lost and not being fed
  logic [LANES-1:0]      lane_bad;             // the lane is lost or down in this clock
  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      lane_used;            // chosen in this clock
  logic [LANES-1:0]      lane_sent;            // job_valid or its abandonment in this clock

  assign lane_bad  = lane_lost_q | ~lane_up_q;
  assign lane_free = lane_ready & ~lane_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit       <= '0;
      lane_dead    <= '0;
      lane_feeding <= '0;
      lane_ready   <= '0;
      lane_open    <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [1:0] credit_next;
        logic       feeding_next, dead_next;
        credit_next  = !lane_up_q[l] ? 2'd2 : credit[l] - 2'(lane_used[l]) + 2'(half_free_q[l]);
        feeding_next = (lane_feeding[l] && !lane_sent[l]) || lane_used[l];
        dead_next    = (lane_dead[l] || lane_lost_q[l]) && lane_up_q[l];
        credit[l]       <= credit_next;
        lane_feeding[l] <= feeding_next;
        lane_dead[l]    <= dead_next;
        lane_ready[l]   <= lane_up_q[l] && credit_next != 2'd0 && !feeding_next && !dead_next && !lane_block[l];
        lane_open[l]    <= lane_up_q[l] && !feeding_next && !dead_next;
      end
    end
  end

  // LANE CHOICE
  // The free lane with the least queued work takes the next TU. The TU waits
  // while that lane holds more than half a 32x32 above an open lane that is
  // not free, because the only free lane is often one that has just started
  // a 32x32 while the others finish their small TUs within a microsecond.
  // The choice is two clocks old, so a TU is fed only while its lane is
  // still free.
  localparam int    SPREAD = 32;                      // queued work, units of 16 coefficients

  logic [9:0]       pair_key [3];
  logic [2:0]       pair_lane [3];
  logic [9:0]       pair_reach [3];                   // least open load of the pair plus SPREAD
  logic             spread_ok;
  logic [LANES-1:0] least_hot;
  logic [LANES-1:0] pick_hot;
  logic [2:0]       pick_lane;
  logic             least_free;

  always_ff @(posedge clk) begin
    logic [9:0] key [LANES];
    logic [9:0] open_key [LANES];
    logic [9:0] open_pair;
    logic       one_below_zero, two_below_zero, two_below_one;
    logic       reach_one_zero, reach_two_zero, reach_two_one;
    logic [2:0] best_lane;
    logic [8:0] best_load;
    logic [9:0] reach;
    for (int i = 0; i < LANES; i++) key[i] = {!lane_ready[i], lane_load[i]};
    for (int i = 0; i < LANES; i++) open_key[i] = {!lane_open[i], lane_load[i]};
    for (int p = 0; p < 3; p++) begin
      pair_key[p]  <= (key[2 * p + 1] < key[2 * p]) ? key[2 * p + 1] : key[2 * p];
      pair_lane[p] <= (key[2 * p + 1] < key[2 * p]) ? 3'(2 * p + 1) : 3'(2 * p);
      open_pair     = (open_key[2 * p + 1] < open_key[2 * p]) ? open_key[2 * p + 1] : open_key[2 * p];
      pair_reach[p] <= open_pair[9] ? 10'h3FF : 10'(open_pair[8:0]) + 10'(SPREAD);
    end

    // three compares side by side, ties to the lower pair
    one_below_zero = pair_key[1] < pair_key[0];
    two_below_zero = pair_key[2] < pair_key[0];
    two_below_one  = pair_key[2] < pair_key[1];
    if (one_below_zero) best_lane = two_below_one ? pair_lane[2] : pair_lane[1];
    else                best_lane = two_below_zero ? pair_lane[2] : pair_lane[0];
    if (one_below_zero) best_load = two_below_one ? pair_key[2][8:0] : pair_key[1][8:0];
    else                best_load = two_below_zero ? pair_key[2][8:0] : pair_key[0][8:0];
    least_hot <= LANES'(1) << best_lane;

    reach_one_zero = pair_reach[1] < pair_reach[0];
    reach_two_zero = pair_reach[2] < pair_reach[0];
    reach_two_one  = pair_reach[2] < pair_reach[1];
    if (reach_one_zero) reach = reach_two_one ? pair_reach[2] : pair_reach[1];
    else                reach = reach_two_zero ? pair_reach[2] : pair_reach[0];
    spread_ok <= 10'(best_load) <= reach;
  end

  assign least_free = (least_hot & lane_free) != '0;
  assign pick_hot   = least_hot;

  always_comb begin
    pick_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (pick_hot[i]) pick_lane = 3'(i);
    end
  end

  // STREAM REPACK
  // Six coefficients per store pair become eight per stage word. The phase
  // counts pairs of the TU modulo four, and phases 1 to 3 each close a word.
  // Slots past the last coefficient (CRC, fill, the pad of an odd frame)
  // never complete a word, so exactly N / 8 words are written.
  logic [1:0]   pack_phase;
  logic [95:0]  pack_buffer;
  logic [127:0] pack_word;
  logic [95:0]  pack_rest;

  always_comb begin
    pack_word = '0;
    pack_rest = '0;
    case (pack_phase)
      2'd0: pack_rest = dw_data;
      2'd1: begin
        pack_word = {dw_data[31:0], pack_buffer};
        pack_rest = {32'd0, dw_data[95:32]};
      end
      2'd2: begin
        pack_word = {dw_data[63:0], pack_buffer[63:0]};
        pack_rest = {64'd0, dw_data[95:64]};
      end
      default: pack_word = {dw_data, pack_buffer[31:0]};
    endcase
  end

  // REGISTERS
  logic [9:0]  gap_left;
  logic [8:0]  pairs_left;
  logic        pairs_one;                  // pairs_left is 1
  logic [8:0]  cur_slot;
  logic [3:0]  table_code;
  logic [15:0] last_whole;
  logic [11:0] alloc_word;
  logic        load_high;                  // the loader is at the upper word of the pair
  logic        take_first;                 // the admission clock of a TU also takes its first pair

  // Data pair pops
  always_comb begin
    case (state)
      S_HEAD:              dw_pop = take_first;
      S_STREAM, S_DISCARD: dw_pop = dw_valid;
      S_TABLE:             dw_pop = load_pop && (load_high || !dw_two);
      default:             dw_pop = 1'b0;
    endcase
  end

  assign fr_pop = (state == S_POP) || ((state == S_STREAM || state == S_DISCARD) && dw_valid && pairs_one);

  assign load_valid = (state == S_TABLE) && dw_valid;
  assign load_data  = load_high ? dw_data[95:48] : dw_data[47:0];

  // Status port requests
  // A status write is held in a register of its own until the port takes
  // it, so admission never waits on the port within a clock. The packer sees
  // a record only when its write has been taken (commit_ptr).
  logic       new_write;
  logic       st_alloc;                  // the held write is an allocation
  logic [8:0] new_slot;
  logic [3:0] new_code;

  always_comb begin
    new_write = 1'b0;
    new_slot  = alloc_ptr[8:0];
    new_code  = hd_code;
    if (!st_req) begin
      case (state)
        S_HEAD: new_write = hd_ready && hd_request;
        S_GAP: begin
          new_write = !used_records[9];
          new_code  = ST_ABORT_LINK;
        end
        S_FINAL: begin
          new_write = 1'b1;
          new_slot  = cur_slot;
          new_code  = table_code;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_req     <= 1'b0;
      st_slot    <= '0;
      st_code    <= '0;
      st_alloc   <= 1'b0;
      commit_ptr <= '0;
    end else begin
      if (st_grant) begin
        st_req <= 1'b0;
        if (st_alloc) commit_ptr <= commit_ptr + 10'd1;
      end
      if (new_write) begin
        st_req   <= 1'b1;
        st_slot  <= new_slot;
        st_code  <= new_code;
        st_alloc <= state != S_FINAL;
      end
    end
  end

  logic        alloc_levels;             // the allocation takes level and stage words
  logic [12:0] alloc_word_sum;
  logic [12:0] room_minus, room_plus, room_minus_plus;
  logic [9:0]  stage_minus, stage_plus, stage_minus_plus;

  assign room_minus       = level_room - {4'd0, hd_level_words};
  assign room_plus        = level_room + {4'd0, free_words};
  assign room_minus_plus  = room_minus + {4'd0, free_words};
  assign stage_minus      = stage_room - {2'd0, hd_stage_words};
  assign stage_plus       = stage_room + 10'd1;
  assign stage_minus_plus = stage_minus + 10'd1;

  assign alloc_now      = new_write && (state == S_HEAD || state == S_GAP);
  assign alloc_levels   = alloc_now && state == S_HEAD && hd_tu_go;
  assign alloc_word_sum = {1'b0, alloc_word} + {4'd0, hd_level_words};

  // The first pair of a TU is taken with its allocation, which saves a clock
  // per frame and keeps a 4x4 at five clocks from pop to pop.
  assign take_first = alloc_levels && dw_valid && !hd_pairs_one;

  // registered, like the status write that goes with it
  always_ff @(posedge clk) begin
    if (rst) begin
      info_we    <= 1'b0;
      info_waddr <= '0;
      info_wdata <= '0;
    end else begin
      info_we    <= alloc_now;
      info_waddr <= alloc_ptr[8:0];
      info_wdata <= {hd_time, alloc_word, alloc_levels ? hd_sizes : 4'd0};
    end
  end

  front_state_t skip_state;

  always_comb begin
    if (hd_zero_words) skip_state = S_POP;
    else               skip_state = S_DISCARD;
  end

  // STAGING RING
  // Admitted TUs are repacked into a ring of eight-coefficient words and
  // their jobs into a queue, both in input order. The head of the TU store
  // therefore never waits for a lane, and the feeder below writes a lane at
  // eight coefficients per clock. A job is queued when its stream starts,
  // and the feeder reads only words that have been written.
  logic [9:0]      stage_wr, stage_rd;
  logic            stage_we;
  logic [127:0]    stage_rdata;
  logic            queue_push, queue_pop, queue_empty;
  logic            next_valid, feed_start;
  logic            unused_queue_full;        // staging room implies queue room
  lane_job_t       queue_entry, queue_head;
  lane_job_t       next_job;                 // head of the queue, registered
  logic [1:0][8:0] staged_jobs;              // queued jobs by bank
  logic            popped;                   // next_job came from the queue in the last clock

  assign stage_we   = state == S_STREAM && dw_valid && pack_phase != 2'd0;
  assign queue_push = alloc_levels;

  always_comb begin
    queue_entry      = hd_job;
    queue_entry.slot = alloc_ptr[8:0];
  end

  core_ram #(.WIDTH(128), .DEPTH(STAGE_WORDS)) u_stage (
    .clk   (clk),
    .we    (stage_we),
    .waddr (stage_wr[8:0]),
    .wdata (pack_word),
    .raddr (stage_rd[8:0]),
    .rdata (stage_rdata)
  );

  // at most STAGE_WORDS / 2 jobs fit in the ring
  core_fifo #(.WIDTH($bits(lane_job_t)), .DEPTH_LOG2(8)) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push),
    .push_data (queue_entry),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (unused_queue_full)
  );

  // FEEDER
  logic        feed_active;                  // a job owns the feeder
  logic [2:0]  feed_lane;
  logic        feed_lost;
  logic [7:0]  feed_left;
  logic [6:0]  feed_index;
  lane_job_t   feed_job;
  logic        feed_read;
  logic        read_valid;                   // a staged word is read for read_lane
  logic [2:0]  read_lane;
  logic        read_lost, read_last;
  logic [6:0]  read_index;
  logic        jv_pending;                   // last coefficient write is out, job_valid next
  logic [2:0]  jv_lane;
  logic        jv_lost;

  // The queue head is moved into next_job first, so the lane choice never
  // drives the queue's read address. The next job may take a lane while the
  // last word of the previous one is in the read stage. The job register
  // below is loaded from feed_job in that same clock, before feed_job
  // changes.
  assign queue_pop  = !queue_empty && !next_valid;
  assign feed_start = next_valid && !feed_active && least_free && spread_ok;
  assign feed_read  = feed_active && stage_wr != stage_rd;
  assign lane_used  = feed_start ? pick_hot : '0;

  always_comb begin
    lane_sent = '0;
    if (jv_pending) lane_sent[jv_lane] = 1'b1;
  end

  assign head_named[0] = staged_jobs[0] != '0 || (next_valid && !next_job.bank)
                      || ((feed_active || read_valid || jv_pending) && !feed_job.bank);
  assign head_named[1] = staged_jobs[1] != '0 || (next_valid && next_job.bank)
                      || ((feed_active || read_valid || jv_pending) && feed_job.bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_wr     <= '0;
      stage_rd     <= '0;
      staged_jobs  <= '0;
      popped       <= 1'b0;
      next_valid   <= 1'b0;
      next_job     <= '0;
      feed_active  <= 1'b0;
      feed_lane    <= '0;
      feed_lost    <= 1'b0;
      feed_left    <= '0;
      feed_index   <= '0;
      feed_job     <= '0;
      read_valid   <= 1'b0;
      read_lost    <= 1'b0;
      read_last    <= 1'b0;
      read_lane    <= '0;
      read_index   <= '0;
      assign_valid <= 1'b0;
      assign_lane  <= '0;
      assign_slot  <= '0;
      assign_bank  <= 1'b0;
      assign_size  <= '0;
      cin_we       <= '0;
      cin_addr     <= '0;
      cin_data     <= '0;
      jv_pending   <= 1'b0;
      jv_lane      <= '0;
      jv_lost      <= 1'b0;
      job_valid    <= '0;
      job          <= '0;
    end else begin
      assign_valid <= 1'b0;
      cin_we       <= '0;
      job_valid    <= '0;
      jv_pending   <= 1'b0;

      if (stage_we) stage_wr <= stage_wr + 10'd1;
      if (feed_read) stage_rd <= stage_rd + 10'd1;

      // A job leaves the count a clock after the pop, from the registered
      // head, to keep the queue RAM output off the counters. It is named
      // through next_job meanwhile, so head_named does not change.
      popped <= queue_pop;
      for (int b = 0; b < 2; b++) begin
        case ({queue_push && hd_job.bank == 1'(b), popped && next_job.bank == 1'(b)})
          2'b10:   staged_jobs[b] <= staged_jobs[b] + 9'd1;
          2'b01:   staged_jobs[b] <= staged_jobs[b] - 9'd1;
          default: ;
        endcase
      end

      if (queue_pop) begin
        next_valid <= 1'b1;
        next_job   <= queue_head;
      end

      // lane choice
      if (feed_start) begin
        next_valid   <= 1'b0;
        feed_active  <= 1'b1;
        feed_lane    <= pick_lane;
        feed_lost    <= 1'b0;
        feed_left    <= 8'd2 << (4'(next_job.log2cw) + 4'(next_job.log2ch) - 4'd4);
        feed_index   <= '0;
        feed_job     <= next_job;
        assign_valid <= 1'b1;
        assign_lane  <= pick_lane;
        assign_slot  <= next_job.slot;
        assign_bank  <= next_job.bank;
        assign_size  <= 4'(next_job.log2cw) + 4'(next_job.log2ch);
      end

      // one staged word per clock
      if (feed_active && lane_bad[feed_lane]) feed_lost <= 1'b1;
      read_valid <= feed_read;
      read_lost  <= feed_lost || lane_bad[feed_lane];
      read_last  <= feed_left == 8'd1;
      read_lane  <= feed_lane;
      read_index <= feed_index;

      if (feed_read) begin
        feed_left  <= feed_left - 8'd1;
        feed_index <= feed_index + 7'd1;
        if (feed_left == 8'd1) feed_active <= 1'b0;
      end

      // coefficient write, then the job one clock after the last one
      if (read_valid) begin
        cin_we[read_lane] <= !read_lost && !lane_bad[read_lane];
        cin_addr          <= read_index;
        cin_data          <= stage_rdata;
        if (read_last) begin
          jv_pending <= 1'b1;
          jv_lane    <= read_lane;
          jv_lost    <= read_lost || lane_bad[read_lane];
          job        <= feed_job;
        end
      end
      if (jv_pending && !jv_lost && !lane_bad[jv_lane]) job_valid[jv_lane] <= 1'b1;
    end
  end

  // MAIN SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= S_HEAD;
      expected          <= '0;
      gap_left          <= '0;
      pairs_left        <= '0;
      pairs_one         <= 1'b0;
      cur_slot          <= '0;
      table_code        <= '0;
      last_whole        <= 16'hFFFF;
      fault_point       <= 16'hFFFF;
      alloc_ptr         <= '0;
      alloc_word        <= '0;
      used_records      <= '0;
      level_room        <= 13'(LEVEL_WORDS);
      stage_room        <= 10'(STAGE_WORDS);
      load_start        <= 1'b0;
      load_fail         <= 1'b0;
      load_bank         <= 1'b0;
      load_tag          <= '0;
      load_high         <= 1'b0;
      link_fault        <= 1'b0;
      ev_frame_admitted <= 1'b0;
      ev_header_invalid <= 1'b0;
      pack_phase        <= '0;
      pack_buffer       <= '0;
    end else begin
      load_start        <= 1'b0;
      load_fail         <= 1'b0;
      link_fault        <= 1'b0;
      ev_frame_admitted <= 1'b0;
      ev_header_invalid <= 1'b0;

      if (rx_fault) fault_point <= last_whole;

      // Record and level word accounting
      if (alloc_now) begin
        alloc_ptr <= alloc_ptr + 10'd1;
        expected  <= expected + 16'd1;
      end
      if (alloc_levels) begin
        alloc_word <= (alloc_word_sum >= 13'(LEVEL_WORDS)) ? 12'(alloc_word_sum - 13'(LEVEL_WORDS))
                                                          : alloc_word_sum[11:0];
      end
      // the sums are formed from registers, alloc_now only selects
      case ({alloc_now, free_valid})
        2'b10:   used_records <= used_records + 10'd1;
        2'b01:   used_records <= used_records - 10'd1;
        default: ;
      endcase
      case ({alloc_levels, free_valid})
        2'b10:   level_room <= room_minus;
        2'b01:   level_room <= room_plus;
        2'b11:   level_room <= room_minus_plus;
        default: ;
      endcase
      case ({alloc_levels, feed_read})
        2'b10:   stage_room <= stage_minus;
        2'b01:   stage_room <= stage_plus;
        2'b11:   stage_room <= stage_minus_plus;
        default: ;
      endcase

      case (state)
        S_HEAD: begin
          if (hd_ready) begin
            pairs_left <= take_first ? hd_pairs - 9'd1 : hd_pairs;
            pairs_one  <= take_first ? hd_pairs_two : hd_pairs_one;
            if (hd_other) begin
              state <= skip_state;
            end else if (!hd_gap_zero) begin
              if (hd_gap_fault) begin
                link_fault <= 1'b1;
                state      <= skip_state;
              end else begin
                gap_left <= hd_gap;
                state    <= S_GAP;
              end
            end else if (hd_idle) begin
              state <= skip_state;
            end else if (new_write) begin
              cur_slot  <= alloc_ptr[8:0];
              load_bank <= hd_load_bank;
              load_tag  <= hd_load_tag;
              if (hd_whole) last_whole <= hd_seq;
              ev_frame_admitted <= 1'b1;
              if (hd_code == ST_ABORT_HEADER) ev_header_invalid <= 1'b1;

              if (hd_tu_go) begin
                pack_phase  <= take_first ? 2'd1 : 2'd0;
                pack_buffer <= dw_data;
                state       <= S_STREAM;
              end else if (hd_table_go) begin
                load_start <= 1'b1;
                load_high  <= 1'b0;
                state      <= S_TABLE;
              end else begin
                if (hd_table) load_fail <= 1'b1;
                state <= skip_state;
              end
            end
          end
        end

        // ONE ABORT_LINK RECORD PER WRITE
        S_GAP: begin
          if (new_write) begin
            gap_left <= gap_left - 10'd1;
            if (gap_left == 10'd1) state <= S_HEAD;
          end
        end

        // COEFFICIENTS TO THE STAGING RING
        S_STREAM: begin
          if (dw_valid) begin
            pairs_left  <= pairs_left - 9'd1;
            pairs_one   <= (pairs_left == 9'd2);
            pack_phase  <= pack_phase + 2'd1;
            pack_buffer <= pack_rest;
            if (pairs_one) state <= S_HEAD;
          end
        end

        // WORDS OF THE PAIR TO THE LOADER IN TURN
        S_TABLE: begin
          if (load_pop) load_high <= !load_high && dw_two;
          if (load_done) begin
            table_code <= load_ok ? ST_TABLE_OK : ST_TABLE_FAIL;
            state      <= S_FINAL;
          end
        end

        S_FINAL: begin
          if (new_write) state <= S_POP;
        end

        S_DISCARD: begin
          if (dw_valid) begin
            pairs_left <= pairs_left - 9'd1;
            pairs_one  <= (pairs_left == 9'd2);
            if (pairs_one) state <= S_HEAD;
          end
        end

        S_POP: state <= S_HEAD;

        default: state <= S_HEAD;
      endcase
    end
  end

endmodule
