// RESULT frame packer on tx_clk, with its transmit queue and retirement on frame_sent.
module core_packer
  import sangay_pkg::*;
(
  input  logic         clk,              // tx_clk
  input  logic         txc_rst,          // core reset seen on tx_clk
  input  logic         tx_rst,           // transmit reset, and every queue flush of the transmitter
  input  logic [9:0]   final_gray,       // lane_clk register
  input  logic [19:0]  now_gray,         // lane_clk register

  // record reads, all at the fetch pointer
  output logic [8:0]   rec_raddr,
  input  logic [3:0]   status_rdata,
  input  logic [35:0]  info_rdata,
  input  logic [163:0] result_rdata,

  // reorder memory reads, two level words at a time
  output logic [10:0]  level_raddr,
  input  logic [127:0] level_rdata,

  // transmit queue read side
  input  logic         txq_re,
  output logic [48:0]  txq_rdata,
  output logic         txq_rempty,
  input  logic         frame_sent,

  output logic [9:0]   retire_gray,
  output logic [15:0]  retired,
  output logic         ev_sent,
  output logic         ev_aborted,
  output logic [15:0]  latency_worst     // lane_clk periods
);

  localparam int          QUEUE_WORDS  = 512;
  localparam int          QUEUE_MARGIN = 12;              // words on their way that the queue level does not show
  localparam int          LEVEL_PAIRS  = WINDOW_UNITS / 8;
  localparam int          RING_WORDS   = 8;
  localparam logic [31:0] CRC32_POLY   = 32'h04C11DB7;
  localparam logic [31:0] CRC32_INIT   = 32'hFFFFFFFF;

  // Payload words by size code, and the highest queue level at which a frame
  // of each shape still fits (a frame without payload has four words)
  function automatic int payload_words(input int shape);
    case (shape)
      0:       return 6;
      1:       return 12;
      2:       return 23;
      3:       return 44;
      4:       return 87;
      5:       return 172;
      default: return 344;
    endcase
  endfunction

  function automatic logic [9:0] fit_limit(input int shape);
    if (shape < 7) return 10'(QUEUE_WORDS - QUEUE_MARGIN - payload_words(shape) - 3);
    return 10'(QUEUE_WORDS - QUEUE_MARGIN - 4);
  endfunction

  // CRC-32 OVER A 48-BIT GROUP
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [47:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 47; i >= 0; i--) c = {c[30:0], 1'b0} ^ ((c[31] ^ data[i]) ? CRC32_POLY : 32'd0);
    return c;
  endfunction

  // Column masks of the update matrix, so each CRC bit is one XOR tree
  function automatic logic [80*32-1:0] crc32_masks();
    logic [80*32-1:0] masks;
    logic [79:0]      unit;
    logic [31:0]      column;
    masks = '0;
    for (int i = 0; i < 80; i++) begin
      unit   = 80'd1 << i;
      column = crc32_word(unit[79:48], unit[47:0]);
      for (int j = 0; j < 32; j++) masks[j * 80 + i] = column[j];
    end
    return masks;
  endfunction

  // Register value that turns into crc after nbits zero bits
  function automatic logic [31:0] crc32_unshift(input logic [31:0] crc, input int nbits);
    logic [31:0] c;
    logic        top;
    c = crc;
    for (int i = 0; i < nbits; i++) begin
      top = c[0];
      c   = top ? (c ^ CRC32_POLY) : c;
      c   = {top, c[31:1]};
    end
    return c;
  endfunction

  function automatic logic [9:0] gray10(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] binary10(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i + 1] ^ g[i];
    return b;
  endfunction

  function automatic logic [19:0] binary20(input logic [19:0] g);
    logic [19:0] b;
    b[19] = g[19];
    for (int i = 18; i >= 0; i--) b[i] = b[i + 1] ^ g[i];
    return b;
  endfunction

  localparam logic [80*32-1:0] CRC_MASKS = crc32_masks();

  // The first group of a frame starts from the initial value moved back by
  // z zero slots, and its register term is a constant.
  localparam logic [31:0] CRC_FIRST_Z0 = crc32_word(CRC32_INIT, 48'd0);
  localparam logic [31:0] CRC_FIRST_Z1 = crc32_word(crc32_unshift(CRC32_INIT, 16), 48'd0);
  localparam logic [31:0] CRC_FIRST_Z2 = crc32_word(crc32_unshift(CRC32_INIT, 32), 48'd0);

  // FLUSH
  // One register for every reset of the frame state. A transmit reset keeps
  // the pointers, so the fetch rewinds to the oldest record not yet sent.
  logic flush;
  logic unused_empty_flag;

  always_ff @(posedge clk) flush <= tx_rst || txc_rst;

  assign unused_empty_flag = result_rdata[0];      // the status code says OK_EMPTY

  // LANE_CLK INPUTS
  logic [9:0]  final_sync, final_ptr;
  logic [19:0] now_sync, now_count;

  cdc_sync #(.WIDTH(10)) u_final_sync (.clk(clk), .rst(txc_rst), .d(final_gray), .q(final_sync));
  cdc_sync #(.WIDTH(20)) u_now_sync   (.clk(clk), .rst(txc_rst), .d(now_gray),   .q(now_sync));

  always_ff @(posedge clk) begin
    if (txc_rst) begin
      final_ptr <= '0;
      now_count <= '0;
    end else begin
      final_ptr <= binary10(final_sync);
      now_count <= binary20(now_sync);
    end
  end

  // FREE SIDE
  // frame_sent is a register of the transmitter, cleared by its reset, so no
  // false pulse follows a transmit reset and no holdoff is needed. A pulse
  // means that the frame's last word has left, so it is taken even in the
  // first clocks of a flush: dropping it would send the frame twice. The
  // rewind copies the free pointer in every clock of the flush, which lasts
  // longer than the pulse can lag it, so the rewind sees the pop.
  logic [9:0]  free_ptr;
  logic [15:0] free_seq;
  logic        sent_push;
  logic        sent_push_aborted;
  logic        sent_empty;
  logic        sent_ok;

  assign sent_ok = frame_sent && !sent_empty;

  // SENT FIFO
  // Frames leave the emitter in record order, so the FIFO is a ring of
  // aborted flags indexed by record, from the free pointer to emit_ptr. It
  // is kept in LUT RAM in eight banks, each read into a register at the
  // free pointer, and the head is selected from those a clock later. The
  // head is therefore two clocks old, which is safe because a head stays
  // put for at least four clocks: a pop needs a frame_sent, frames are four
  // words or more, and a pushed record reaches frame_sent only after the
  // queue and the transmitter.
  logic [9:0] emit_ptr;
  logic [9:0] sent_count;                // emit_ptr - free_ptr
  logic       sent_below;                // sent_count below WINDOW_FRAMES - 1
  logic [7:0] sent_bank_q;
  logic [2:0] sent_bank_sel;
  logic       sent_head_q;

  assign sent_empty = emit_ptr == free_ptr;

  for (genvar b = 0; b < 8; b++) begin : g_sent_bank
    (* ram_style = "distributed" *) logic aborted [WINDOW_FRAMES / 8];

    always_ff @(posedge clk) begin
      if (sent_push && emit_ptr[8:6] == 3'(b)) aborted[emit_ptr[5:0]] <= sent_push_aborted;
      sent_bank_q[b] <= aborted[free_ptr[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (txc_rst) begin
      free_ptr      <= '0;
      free_seq      <= '0;
      emit_ptr      <= '0;
      sent_count    <= '0;
      sent_below    <= 1'b1;
      retired       <= 16'hFFFF;
      retire_gray   <= '0;
      ev_sent       <= 1'b0;
      ev_aborted    <= 1'b0;
      sent_bank_sel <= '0;
      sent_head_q   <= 1'b0;
    end else begin
      ev_sent       <= sent_ok;
      ev_aborted    <= sent_ok && sent_head_q;
      sent_bank_sel <= free_ptr[8:6];
      sent_head_q   <= sent_bank_q[sent_bank_sel];
      if (flush)          emit_ptr <= free_ptr;
      else if (sent_push) emit_ptr <= emit_ptr + 10'd1;
      if (sent_ok) begin
        retired     <= free_seq;
        free_seq    <= free_seq + 16'd1;
        free_ptr    <= free_ptr + 10'd1;
        retire_gray <= gray10(free_ptr + 10'd1);
      end

      // ring occupancy and its room test for the next clock's take
      if (flush) begin
        sent_count <= '0;
        sent_below <= 1'b1;
      end else if (sent_push && !sent_ok) begin
        sent_count <= sent_count + 10'd1;
        sent_below <= sent_count <= 10'(WINDOW_FRAMES - 3) || sent_count == 10'h3FF;
      end else if (sent_ok && !sent_push) begin
        sent_count <= sent_count - 10'd1;
        sent_below <= sent_count != 10'd0 && sent_count <= 10'(WINDOW_FRAMES - 1);
      end else begin
        sent_below <= sent_count <= 10'(WINDOW_FRAMES - 2);
      end
    end
  end

`ifndef SYNTHESIS
  // HEAD AGE CHECK
  // The head flag is valid two clocks after the free pointer or the head's
  // own entry changed. Simulation stops on a pop that comes sooner.
  logic [1:0] head_age;

  always_ff @(posedge clk) begin
    if (txc_rst || sent_ok || (sent_push && emit_ptr == free_ptr)) head_age <= '0;
    else if (head_age != 2'd3) head_age <= head_age + 2'd1;
    if (!txc_rst && sent_ok && head_age < 2'd2)
      $error("core_packer: frame_sent %0d clocks after the sent head changed", head_age + 2'd1);
  end
`endif

  // FETCH
  // The record read ports answer two clocks after the address, so a record
  // is taken three clocks after the fetch pointer moves onto it: address,
  // wait, decision. Only records behind the final pointer are read, and
  // their status no longer changes.
  typedef enum logic [1:0] {F_ISSUE, F_WAIT, F_DECIDE} fetch_state_t;

  fetch_state_t fetch_state;
  logic [9:0]   fetch_ptr;
  logic [15:0]  fetch_seq;
  logic         fetch_advance;           // registered, high in F_DECIDE while no record is held
  logic         ready_valid;

  assign rec_raddr = fetch_ptr[8:0];

  // Frame shape by log2 of the coded size less 4
  logic [2:0]  size_code;
  logic        fetch_is_ok, fetch_is_empty;
  logic [8:0]  shape_payload;
  logic [1:0]  shape_z;
  logic [11:0] shape_data;

  assign size_code      = {1'b0, info_rdata[3:2]} + {1'b0, info_rdata[1:0]};
  assign fetch_is_ok    = (status_rdata == ST_OK);
  assign fetch_is_empty = (status_rdata == ST_OK_EMPTY);

  always_comb begin
    case (size_code)
      3'd0:    begin shape_payload = 9'(payload_words(0)); shape_data = 12'd16;   shape_z = 2'd2; end
      3'd1:    begin shape_payload = 9'(payload_words(1)); shape_data = 12'd33;   shape_z = 2'd0; end
      3'd2:    begin shape_payload = 9'(payload_words(2)); shape_data = 12'd65;   shape_z = 2'd1; end
      3'd3:    begin shape_payload = 9'(payload_words(3)); shape_data = 12'd129;  shape_z = 2'd0; end
      3'd4:    begin shape_payload = 9'(payload_words(4)); shape_data = 12'd257;  shape_z = 2'd1; end
      3'd5:    begin shape_payload = 9'(payload_words(5)); shape_data = 12'd514;  shape_z = 2'd2; end
      default: begin shape_payload = 9'(payload_words(6)); shape_data = 12'd1028; shape_z = 2'd1; end
    endcase
  end

  // Header words R0 to R2 of the fetched record
  logic [2:0][47:0] fetch_header;

  always_comb begin
    fetch_header[0] = {SYNC, 2'b10, status_rdata,
                       fetch_is_ok ? {info_rdata[1:0], info_rdata[3:2], result_rdata[5:1], 1'b0} : 10'd0, fetch_seq};
    fetch_header[1] = fetch_is_ok ? {result_rdata[10:6], result_rdata[21:11], 2'b00, result_rdata[51:22]} : 48'd0;
    fetch_header[2] = (fetch_is_ok || fetch_is_empty) ? result_rdata[99:52] : 48'd0;
  end

  // READY RECORD
  // Everything the take loads into the emitter is prepared at the fetch, so
  // the take only selects.
  logic [2:0][47:0] ready_header;
  logic [63:0]  ready_csbf;
  logic         ready_aborted;
  logic         ready_ok;                // also the first payload word's level and data flags
  logic [8:0]   ready_final;             // index of the last word
  logic [10:0]  ready_levels;
  logic [11:0]  ready_data;
  logic [1:0]   ready_z;
  logic [19:0]  ready_ts;
  logic [10:0]  ready_base;
  logic [7:0]   ready_pairs;             // level word pairs to read
  logic [9:0]   txq_level;
  logic         unused_base_bit;

  assign unused_base_bit = info_rdata[4];        // bases are even, records hold multiples of four words

  always_ff @(posedge clk) begin
    if (txc_rst) begin
      fetch_ptr <= '0;
      fetch_seq <= '0;
    end else if (flush) begin
      fetch_ptr <= free_ptr;
      fetch_seq <= free_seq;
    end else if (fetch_advance) begin
      fetch_ptr <= fetch_ptr + 10'd1;
      fetch_seq <= fetch_seq + 16'd1;
    end
  end

  // QUEUE ROOM
  // The queue level is compared with the limit of every frame shape, from
  // the level the queue will hold on the next clock, so the take reads a
  // register. Shapes 0 to 6 follow the size code, 7 is a frame without payload.
  logic [2:0] ready_shape;
  logic [7:0] fits;
  logic       txq_we, txq_write, txq_pop;

  // the queue's own write and pop
  assign txq_write = txq_we && !txq_level[9];
  assign txq_pop   = txq_re && !txq_rempty;

  always_ff @(posedge clk) begin
    for (int shape = 0; shape < 8; shape++) begin
      if (flush)                      fits[shape] <= 1'b1;
      else if (txq_write && !txq_pop) fits[shape] <= txq_level <= fit_limit(shape) - 10'd1;
      else if (txq_pop && !txq_write) fits[shape] <= txq_level != 10'd0 && txq_level <= fit_limit(shape) + 10'd1;
      else                            fits[shape] <= txq_level <= fit_limit(shape);
    end
  end

  // TAKE
  // The take is decided a clock ahead from the next values of its terms.
  // It is kept in several registers, one per group of loads, so that no
  // single net reaches every emitter register, and keep stops synthesis
  // from merging the copies. The last word of a frame never waits for a
  // level word (for a 4x4 its only level slot is already held), so the next
  // frame is taken on it whatever the stall.
  logic take_fetch, take_emit, take_read;
  logic [1:0] take_csbf;
  logic [2:0] take_header;
  logic take_next, em_free_next;
  logic em_valid, em_at_last, em_one, em_step;

  assign em_free_next = !em_valid || em_at_last || (em_step && em_one);
  assign take_next    = !tx_rst && !txc_rst && !flush && ready_valid && !take_fetch
                     && fits[ready_shape] && sent_below && !sent_push && em_free_next;

  (* keep *) always_ff @(posedge clk) take_fetch <= take_next;
  (* keep *) always_ff @(posedge clk) take_emit  <= take_next;
  (* keep *) always_ff @(posedge clk) take_read  <= take_next;

  for (genvar k = 0; k < 2; k++) begin : g_take_csbf
    (* keep *) always_ff @(posedge clk) take_csbf[k] <= take_next;
  end

  for (genvar k = 0; k < 3; k++) begin : g_take_header
    (* keep *) always_ff @(posedge clk) take_header[k] <= take_next;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_state   <= F_ISSUE;
      fetch_advance <= 1'b0;
      ready_valid   <= 1'b0;
      ready_header  <= '0;
      ready_csbf    <= '0;
      ready_aborted <= 1'b0;
      ready_ok      <= 1'b0;
      ready_final   <= '0;
      ready_shape   <= '0;
      ready_levels  <= '0;
      ready_data    <= '0;
      ready_z       <= '0;
      ready_ts      <= '0;
      ready_base    <= '0;
      ready_pairs   <= '0;
    end else begin
      case (fetch_state)
        F_ISSUE:  if (final_ptr != fetch_ptr) fetch_state <= F_WAIT;
        F_WAIT:   fetch_state <= F_DECIDE;
        default:  if (fetch_advance) fetch_state <= F_ISSUE;
      endcase

      // In F_DECIDE without an advance a record is held, and the take frees it
      case (fetch_state)
        F_WAIT:   fetch_advance <= !ready_valid || take_fetch;
        F_DECIDE: fetch_advance <= !fetch_advance && take_fetch;
        default:  fetch_advance <= 1'b0;
      endcase

      if (take_fetch) ready_valid <= 1'b0;
      if (fetch_advance) begin
        ready_valid   <= 1'b1;
        ready_header  <= fetch_header;
        ready_csbf    <= result_rdata[163:100];
        ready_aborted <= status_rdata >= ST_ABORT_LINK && status_rdata <= ST_ABORT_HEADER;
        ready_ok      <= fetch_is_ok;
        ready_final   <= fetch_is_ok ? shape_payload + 9'd2 : 9'd3;
        ready_shape   <= fetch_is_ok ? size_code : 3'd7;
        ready_levels  <= fetch_is_ok ? 11'd16 << size_code : 11'd0;
        ready_data    <= fetch_is_ok ? shape_data : 12'd0;
        ready_z       <= fetch_is_ok ? shape_z : 2'd0;
        ready_ts      <= info_rdata[35:16];
        ready_base    <= info_rdata[15:5];
        ready_pairs   <= fetch_is_ok ? 8'd2 << size_code : 8'd0;
      end
    end
  end

  // LEVEL READER
  // Each read brings a pair of level words into a ring of eight. A pair is
  // requested only while the ring has room for it and for every pair still
  // on its way.
  logic [10:0] read_addr;
  logic [7:0]  read_left;
  logic [1:0]  read_inflight;            // reads one and two clocks old
  logic        read_issue;

  logic [RING_WORDS-1:0][63:0] lf_word;
  logic [2:0]       lf_read, lf_write;   // lf_write stays even
  logic [63:0]      lf_head;
  logic [3:0]       lf_count;
  logic             lf_pop;

  assign read_issue  = read_left != 8'd0
                    && (lf_count + {2'd0, read_inflight[0], 1'b0} + {2'd0, read_inflight[1], 1'b0}) <= 4'(RING_WORDS - 2);
  assign level_raddr = read_addr;

  // EMITTER
  // Each payload word is classified from registered flags of the level and
  // data slots still to come: three or more, two, one, none, minus one.
  logic         em_aborted;
  logic [63:0]  em_csbf;
  logic [1:0]   em_header;               // 0 to 2 for R0 to R2, 3 for the payload
  logic [8:0]   em_left;                 // words after this one
  logic [10:0]  em_lev_left;
  logic [11:0]  em_dat_left;
  logic         lev_full, lev_two, lev_one;
  logic         after_full, after_two, after_one;   // the same flags for the next payload word
  logic         dat_full, dat_two, dat_one, dat_zero, dat_minus;
  logic [1:0]   em_z;
  logic [19:0]  em_ts;
  logic [1:0]   lb_count;
  logic [47:0]  lb_buffer;

  logic         payload;
  logic [1:0]   consume;
  logic         need_load_q;
  logic         stall;
  logic [6:0][15:0] slots_in;
  logic [2:0][15:0] slot_out;
  logic [2:0][15:0] level_rest;
  logic [3:0][15:0] flag_slots;          // rotated so that slots 0 to 2 fall on this word
  logic [2:0][15:0] flag_now;
  logic [63:0]  csbf_rotated;
  logic [2:0][47:0] header_words;
  logic [2:0]   is_level, is_flag, is_lo, is_hi;
  logic [1:0]   lb_count_next;
  logic [47:0]  word_out, crc_vector;

  assign payload    = (em_header == 2'd3);
  assign flag_slots = em_csbf;
  assign flag_now   = flag_slots[2:0];
  assign csbf_rotated = {flag_slots[2:0], flag_slots[3]};

  assign is_level = lev_full ? 3'b111 : lev_two ? 3'b011 : lev_one ? 3'b001 : 3'b000;
  assign is_flag  = ~is_level & (dat_full ? 3'b111 : dat_two ? 3'b011 : dat_one ? 3'b001 : 3'b000);
  assign is_lo    = {dat_two, dat_one, dat_zero};
  assign is_hi    = {dat_one, dat_zero, dat_minus};
  assign consume  = lev_full ? 2'd3 : lev_two ? 2'd2 : lev_one ? 2'd1 : 2'd0;

  // need_load and lf_empty are kept as registers to keep the step decision,
  // and so the next frame's take, short
  logic need_load_next, lf_empty;   // need_load_q describes the current word
  logic next_payload, next_full, next_two, next_one;
  logic [1:0] next_consume, next_lb_count;

  assign stall     = need_load_q && lf_empty;

  always_comb begin
    next_payload  = payload || em_header == 2'd2;
    next_full     = payload ? after_full : lev_full;
    next_two      = payload ? after_two : lev_two;
    next_one      = payload ? after_one : lev_one;
    next_consume  = next_full ? 2'd3 : next_two ? 2'd2 : next_one ? 2'd1 : 2'd0;
    next_lb_count = payload ? lb_count_next : lb_count;
    need_load_next = next_payload && (next_consume > next_lb_count);
  end
  assign em_step   = em_valid && !stall;
  assign lf_pop    = em_valid && need_load_q && !lf_empty;

  // The ring head is kept in a register of its own. It takes the low word of
  // the pair that arrives in the same clock when the ring is about to run
  // empty, and otherwise holds until a pop, since a stored word never moves.
  logic [2:0]  lf_read_plus;
  logic [63:0] head_after_pop, head_kept;

  assign lf_read_plus   = lf_read + 3'd1;
  assign head_after_pop = (read_inflight[1] && lf_write == lf_read_plus) ? level_rdata[63:0] : lf_word[lf_read_plus];
  assign head_kept      = (read_inflight[1] && lf_write == lf_read) ? level_rdata[63:0] : lf_head;

  // Held slots first, then the four slots of the next level word
  always_comb begin
    case (lb_count)
      2'd0:    slots_in = {48'd0, lf_head};
      2'd1:    slots_in = {32'd0, lf_head, lb_buffer[15:0]};
      2'd2:    slots_in = {16'd0, lf_head, lb_buffer[31:0]};
      default: slots_in = {lf_head, lb_buffer};
    endcase
    case (consume)
      2'd0:    level_rest = slots_in[2:0];
      2'd1:    level_rest = slots_in[3:1];
      2'd2:    level_rest = slots_in[4:2];
      default: level_rest = slots_in[5:3];
    endcase
    lb_count_next = 2'(lb_count + (need_load_q ? 3'd4 : 3'd0) - {1'b0, consume});
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (is_level[i])     slot_out[i] = slots_in[i];
      else if (is_flag[i]) slot_out[i] = flag_now[i];
      else                 slot_out[i] = 16'd0;
    end
  end

  // Header words R0 to R2 are loaded at the take and shifted out, then
  // payload words follow
  always_comb begin
    word_out   = payload ? {slot_out[2], slot_out[1], slot_out[0]} : header_words[0];
    crc_vector = payload ? {slot_out[0], slot_out[1], slot_out[2]} : header_words[0];
  end

  // pipeline stage registers
  logic         e_valid, e_first, e_last, e_crc;
  logic [1:0]   e_z;
  logic [47:0]  e_word, e_vector;
  logic [2:0]   e_lo, e_hi;
  logic         g_valid, g_first, g_last, g_crc;
  logic [1:0]   g_z;
  logic [47:0]  g_word, g_group;
  logic [2:0]   g_lo, g_hi;
  logic [31:0]  g_hold;                  // last two CRC slots of the previous word
  logic         c_valid, c_last;
  logic [47:0]  c_word;
  logic [2:0]   c_lo, c_hi;
  logic [31:0]  crc, crc_next;

  logic         latency_check;
  logic [19:0]  latency_age;
  logic [15:0]  latency_value;           // saturated

  // worst residence, compared a clock after the last word
  assign latency_age = now_count - em_ts;

  always_ff @(posedge clk) begin
    if (txc_rst) begin
      latency_value <= '0;
      latency_worst <= '0;
    end else begin
      latency_value <= (latency_age[19:16] != 4'd0) ? 16'hFFFF : latency_age[15:0];
      if (latency_check && latency_value > latency_worst) latency_worst <= latency_value;
    end
  end

  // Header words shift on every header step. A header word never stalls,
  // because need_load_q is set only for payload words.
  always_ff @(posedge clk) begin
    if (flush) begin
      header_words <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (take_header[k])            header_words[k] <= ready_header[k];
        else if (em_valid && !payload) header_words[k] <= (k == 2) ? 48'd0 : header_words[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      em_csbf <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (take_csbf[k])            em_csbf[32 * k +: 32] <= ready_csbf[32 * k +: 32];
        else if (em_step && payload) em_csbf[32 * k +: 32] <= csbf_rotated[32 * k +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      em_valid          <= 1'b0;
      em_aborted        <= 1'b0;
      em_header         <= '0;
      em_at_last        <= 1'b0;
      em_one            <= 1'b0;
      em_left           <= '0;
      em_lev_left       <= '0;
      em_dat_left       <= '0;
      lev_full          <= 1'b0;
      lev_two           <= 1'b0;
      lev_one           <= 1'b0;
      after_full        <= 1'b0;
      after_two         <= 1'b0;
      after_one         <= 1'b0;
      dat_full          <= 1'b0;
      dat_two           <= 1'b0;
      dat_one           <= 1'b0;
      dat_zero          <= 1'b0;
      dat_minus         <= 1'b0;
      em_z              <= '0;
      em_ts             <= '0;
      lb_count          <= '0;
      lb_buffer         <= '0;
      read_addr         <= '0;
      read_left         <= '0;
      read_inflight     <= '0;
      lf_word           <= '0;
      lf_read           <= '0;
      lf_write          <= '0;
      lf_head           <= '0;
      lf_count          <= '0;
      lf_empty          <= 1'b1;
      need_load_q       <= 1'b0;
      e_valid           <= 1'b0;
      e_first           <= 1'b0;
      e_last            <= 1'b0;
      e_crc             <= 1'b0;
      e_z               <= '0;
      e_word            <= '0;
      e_vector          <= '0;
      e_lo              <= '0;
      e_hi              <= '0;
      sent_push         <= 1'b0;
      sent_push_aborted <= 1'b0;
      latency_check     <= 1'b0;
    end else begin
      sent_push     <= 1'b0;
      e_valid       <= 1'b0;
      latency_check <= 1'b0;

      // level words in
      read_inflight <= {read_inflight[0], read_issue};
      if (take_read) begin
        read_addr <= ready_base;
        read_left <= ready_pairs;
      end else if (read_issue) begin
        read_left <= read_left - 8'd1;
        read_addr <= (read_addr == 11'(LEVEL_PAIRS - 1)) ? 11'd0 : read_addr + 11'd1;
      end

      if (lf_pop) lf_read <= lf_read_plus;
      if (read_inflight[1]) begin
        lf_word[lf_write]        <= level_rdata[63:0];
        lf_word[lf_write + 3'd1] <= level_rdata[127:64];
        lf_write                 <= lf_write + 3'd2;
      end
      lf_head  <= lf_pop ? head_after_pop : head_kept;
      lf_count <= lf_count - {3'd0, lf_pop} + {2'd0, read_inflight[1], 1'b0};
      lf_empty <= !read_inflight[1] && (lf_pop ? lf_count == 4'd1 : lf_count == 4'd0);

      // one word per clock
      if (em_step) begin
        need_load_q <= need_load_next;
        e_valid     <= 1'b1;
        e_first     <= em_header == 2'd0;
        e_last      <= em_at_last;
        e_crc       <= !payload || dat_full || dat_two || dat_one;
        e_z         <= em_z;
        e_word      <= word_out;
        e_vector    <= crc_vector;
        e_lo        <= payload ? is_lo : 3'd0;
        e_hi        <= payload ? is_hi : 3'd0;
        em_left     <= em_left - 9'd1;
        em_one      <= em_left == 9'd2;
        em_at_last  <= em_one;
        if (!payload) em_header <= em_header + 2'd1;
        if (payload) begin
          em_lev_left <= lev_full ? em_lev_left - 11'd3 : 11'd0;
          em_dat_left <= em_dat_left - 12'd3;
          lev_full    <= after_full;
          lev_two     <= after_two;
          lev_one     <= after_one;
          after_full  <= lev_full && (em_lev_left >= 11'd9 || em_lev_left <= 11'd2);
          after_two   <= lev_full && em_lev_left == 11'd8;
          after_one   <= lev_full && em_lev_left == 11'd7;
          dat_full    <= $signed(em_dat_left) >= 12'sd6;
          dat_two     <= em_dat_left == 12'd5;
          dat_one     <= em_dat_left == 12'd4;
          dat_zero    <= em_dat_left == 12'd3;
          dat_minus   <= em_dat_left == 12'd2;
          lb_count    <= lb_count_next;
          lb_buffer   <= level_rest;
        end
        if (em_at_last) begin
          em_valid          <= 1'b0;
          sent_push         <= 1'b1;
          sent_push_aborted <= em_aborted;
          latency_check     <= 1'b1;
        end
      end

      // next frame
      if (take_emit) begin
        em_valid    <= 1'b1;
        em_aborted  <= ready_aborted;
        em_header   <= 2'd0;
        em_at_last  <= 1'b0;
        em_one      <= 1'b0;
        em_left     <= ready_final;
        em_lev_left <= ready_levels;
        em_dat_left <= ready_data;
        lev_full    <= ready_ok;
        lev_two     <= 1'b0;
        lev_one     <= 1'b0;
        after_full  <= ready_ok;
        after_two   <= 1'b0;
        after_one   <= 1'b0;
        dat_full    <= ready_ok;
        dat_two     <= 1'b0;
        dat_one     <= 1'b0;
        dat_zero    <= !ready_ok;
        dat_minus   <= 1'b0;
        em_z        <= ready_z;
        em_ts       <= ready_ts;
        lb_count    <= '0;
        need_load_q <= 1'b0;
      end
    end
  end

  // CRC GROUPS
  // The CRC engine takes whole 48-bit groups. Starting the register z slots
  // early, from a value that zero slots turn into 32'hFFFFFFFF, makes the
  // last data slot close a group, so no partial update is needed.
  always_ff @(posedge clk) begin
    if (flush) begin
      g_valid <= 1'b0;
      g_first <= 1'b0;
      g_last  <= 1'b0;
      g_crc   <= 1'b0;
      g_z     <= '0;
      g_word  <= '0;
      g_group <= '0;
      g_lo    <= '0;
      g_hi    <= '0;
      g_hold  <= '0;
    end else begin
      g_valid <= e_valid;
      g_first <= e_first;
      g_last  <= e_last;
      g_crc   <= e_crc;
      g_z     <= e_z;
      g_word  <= e_word;
      g_lo    <= e_lo;
      g_hi    <= e_hi;
      case (e_z)
        2'd1:    g_group <= {e_first ? 16'd0 : g_hold[15:0], e_vector[47:16]};
        2'd2:    g_group <= {e_first ? 32'd0 : g_hold, e_vector[47:32]};
        default: g_group <= e_vector;
      endcase
      if (e_valid) g_hold <= e_vector[31:0];
    end
  end

  // CRC STAGE
  logic [31:0] crc_first;

  always_comb begin
    case (g_z)
      2'd1:    crc_first = CRC_FIRST_Z1;
      2'd2:    crc_first = CRC_FIRST_Z2;
      default: crc_first = CRC_FIRST_Z0;
    endcase
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^(g_group & CRC_MASKS[j * 80 +: 48])
                  ^ (g_first ? crc_first[j] : ^(crc & CRC_MASKS[j * 80 + 48 +: 32]));
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      crc     <= '0;
      c_valid <= 1'b0;
      c_last  <= 1'b0;
      c_word  <= '0;
      c_lo    <= '0;
      c_hi    <= '0;
    end else begin
      c_valid <= g_valid;
      c_last  <= g_last;
      c_word  <= g_word;
      c_lo    <= g_lo;
      c_hi    <= g_hi;
      if (g_valid && g_crc) crc <= crc_next;
    end
  end

  // TRANSMIT QUEUE
  logic [48:0] txq_wdata;

  always_comb begin
    txq_wdata = {c_last, c_word};
    for (int i = 0; i < 3; i++) begin
      if (c_lo[i]) txq_wdata[16 * i +: 16] = crc[15:0];
      if (c_hi[i]) txq_wdata[16 * i +: 16] = crc[31:16];
    end
  end

  assign txq_we = c_valid && !flush;

  core_txq u_txq (
    .clk    (clk),
    .rst    (flush),
    .we     (txq_we),
    .wdata  (txq_wdata),
    .level  (txq_level),
    .re     (txq_re),
    .rdata  (txq_rdata),
    .rempty (txq_rempty)
  );

endmodule
