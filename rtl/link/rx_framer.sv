// Receive framing: header hunt, payload CRC, store writes and the alignment-loss rules.
module rx_framer (
  input  logic        clk,                // rx_clk
  input  logic        rst,
  input  logic        enable,             // words are aligned
  input  logic [47:0] word,
  output logic        retrain,
  output logic        retrain_training,   // the loss came from the training rule alone

  // TU store write side
  output logic        store_open,
  output logic [8:0]  store_open_words,
  output logic        store_we,
  output logic [47:0] store_data,
  output logic        store_close,
  output logic        store_abort,
  output logic [31:0] store_h0,           // H0[31:0]
  output logic [47:0] store_h1,
  output logic [31:0] store_h2,           // H2[47:16]
  output logic        store_idle,
  output logic [15:0] store_idle_seq,

  // LINKCTL
  output logic        train_request,
  output logic        return_aligned,

  // Events
  output logic        header_error,
  output logic        payload_error
);

  import sangay_pkg::SYNC;
  import sangay_pkg::FT_TU;
  import sangay_pkg::FT_TABLE;
  import sangay_pkg::FT_IDLE;
  import sangay_pkg::FT_LINKCTL;
  import crc_pkg::*;
  import link_pkg::*;

  localparam int FAILED_HEADER_LIMIT = 4;
  localparam int HUNT_LIMIT = 2048;
  localparam int TRAINING_LIMIT = 64;
  localparam int HUNT_TRAINING = 8;       // training words in sequence that end a hunt

  // HEADER WINDOW
  // word_d is the candidate H0 and word_c, word_b the words after it. The
  // header CRC is linear, so each word's share in the three places of a
  // header is worked out as it moves through the window and the shares are
  // combined once the window is full. A word's share as H1 is its share as
  // H2[47:16] carried on over its low 16 bits and 32 zero bits, and its share
  // as H0 that share carried on over 48 more zero bits. The header checks are
  // registered before the framing logic uses them.
  localparam logic [15:0] HEADER_CRC_BASE = crc16_bits(CRC16_INIT, '0, 128);

  logic [47:0] word_a, word_b, word_c, word_d;
  logic [15:0] share_first_c;             // word_c as H0
  logic [15:0] share_second_b;            // word_b as H1
  logic [15:0] share_third_a;             // word_a as H2[47:16]
  logic [15:0] head_crc;

  always_ff @(posedge clk) begin
    word_a <= word;
    word_b <= word_a;
    word_c <= word_b;
    word_d <= word_c;
    share_third_a  <= crc16_w32('0, word[47:16]);
    share_second_b <= crc16_bits(share_third_a, {80'd0, word_a[15:0], 32'd0}, 48);
    share_first_c  <= crc16_bits(share_second_b, '0, 48);
  end

  assign head_crc = HEADER_CRC_BASE ^ share_first_c ^ share_second_b ^ share_third_a;

  // Type and length checks are made a word early, with word_b as H0 and
  // word_a as H1, and registered.
  logic [3:0]  early_type;
  logic [11:0] early_length;
  logic [3:0]  early_coded;               // log2Cw + log2Ch
  logic        early_length_good;
  logic        pre_length_good, pre_stored, pre_tail_short;
  logic [8:0]  pre_words;

  logic [3:0] coded_a;                    // log2Cw + log2Ch of word_a

  always_ff @(posedge clk) coded_a <= {1'b0, word[33:31]} + {1'b0, word[30:28]};

  assign early_type   = word_b[31:28];
  assign early_length = word_b[27:16];
  assign early_coded  = coded_a;

  always_comb begin
    case (early_type)
      FT_TU:      early_length_good = early_coded <= 4'd10 && early_length == tu_length(early_coded);
      FT_TABLE:   early_length_good = early_length == TABLE_LENGTH;
      FT_IDLE,
      FT_LINKCTL: early_length_good = early_length == '0;
      default:    early_length_good = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    pre_length_good <= early_length_good;
    pre_stored      <= early_type == FT_TU || early_type == FT_TABLE;
    pre_words       <= early_type == FT_TU ? tu_words(early_coded) : TABLE_WORDS;
    pre_tail_short  <= early_type == FT_TU && !early_coded[0];
  end

  logic        head_sync, head_good, head_stored, head_zero, head_training, head_tail_short;
  logic [8:0]  head_words;

  // PAYLOAD CRC
  // The CRC runs over whole payload words, one per clock, with the two CRC
  // slots swapped into high half first and the fill slots zeroed. The
  // register then ends at zero for a good frame, since no reflection or final
  // inversion is applied. The tail is lo and hi in the last word when the
  // coefficient count leaves one slot over, else lo at the end of the word
  // before and hi at the start of the last (no frame has a count divisible
  // by three). The CRC is linear, so the part that comes from each word is
  // worked out ahead of it. Each word is rearranged at word_b, with word_a
  // and word_c supplying the slot that crosses the word boundary, and its
  // shares are taken from the rearranged copy at word_c.
  logic        tail_short;
  logic        swap_short, move_low, take_high;  // word_b is the last or the one before
  logic [47:0] crc_input, crc_word;
  logic [31:0] data_term_low, data_term_high;  // shares of the low and high 24 bits of word_d

  always_comb begin
    crc_input = word_b;
    if (swap_short)
      crc_input = {word_b[31:16], word_b[47:32], word_b[15:0]};
    else if (move_low)
      crc_input = {32'd0, word_c[47:32]};
    else if (take_high)
      crc_input = {word_a[15:0], word_b[31:0]};
  end

  always_ff @(posedge clk) begin
    crc_word       <= crc_input;
    data_term_low  <= crc32_d48('0, {24'd0, crc_word[23:0]});
    data_term_high <= crc32_d48('0, {crc_word[47:24], 24'd0});
  end

  // HEADER CHECKS
  logic training_c;                       // word_c is a training word

  always_ff @(posedge clk) begin
    training_c      <= word_b == {12{word_b[3:0]}} && in_training_pattern(word_b[3:0]);
    head_sync       <= word_c[47:32] == SYNC;
    head_good       <= word_c[47:32] == SYNC && head_crc == word_a[15:0] && pre_length_good;
    head_stored     <= pre_stored;
    head_words      <= pre_words;
    head_tail_short <= pre_tail_short;
    head_zero       <= word_c == '0;
    head_training   <= training_c;
  end

  // TRAINING WORDS
  // A training word repeats one nibble of the pattern. A run starts with any
  // training word, and each later word must carry the nibble that follows.
  logic [2:0] train_expect;
  logic       train_word, train_link, train_follows;
  logic [6:0] train_run;

  assign train_follows = word[3:0] == training_nibble(train_expect);

  always_ff @(posedge clk) begin
    train_link   <= train_follows;
    train_word   <= word == {12{word[3:0]}} && in_training_pattern(word[3:0]);
    train_expect <= train_follows ? train_expect + 3'd1 : training_index(word[3:0]) + 3'd1;
  end

  // FRAMING
  typedef enum logic [1:0] {IDLE, HUNT, HEADER, PAYLOAD} state_t;

  state_t      state;
  logic [1:0]  warm;                      // window filling after alignment
  logic        warm_done;
  logic        in_service;                // a good header since alignment
  logic [2:0]  failed_headers;
  logic [10:0] hunt_words;
  logic [2:0]  hunt_training;
  logic        hunt_ends;
  logic        header_tail;               // H1 is at word_d
  logic        frame_active;              // a TU or TABLE whose header passed
  logic [8:0]  words_left;
  logic [8:0]  data_left;                 // payload words that carry data slots
  logic        data_some;
  logic [31:0] payload_crc;
  logic        close_pending;
  logic        last_at_a, last_next;
  logic        payload_bad;
  logic [31:0] head_h0;
  logic [47:0] head_h1;
  logic [31:0] head_h2;
  logic [3:0]  head_type;

  logic        evaluate, accept;

  assign head_type  = word_d[31:28];
  assign evaluate   = enable && warm_done && (state == IDLE || state == HUNT);
  assign accept     = evaluate && head_good && !rst;

  // Close a stored frame after its CRC check, or cut it short when the
  // alignment goes or the receive domain resets.
  assign payload_bad   = payload_crc != '0;
  assign store_close   = close_pending || (frame_active && (rst || !enable));
  assign store_abort   = !close_pending || payload_bad;
  assign payload_error = close_pending && payload_bad;
  assign store_h0 = head_h0;
  assign store_h1 = head_h1;
  assign store_h2 = head_h2;

  assign store_open       = accept && head_stored;
  assign store_open_words = head_words;
  assign store_idle       = accept && head_type == FT_IDLE;
  assign store_idle_seq   = word_d[15:0];
  assign train_request    = accept && head_type == FT_LINKCTL && word_c[47];
  assign return_aligned   = accept && head_type == FT_LINKCTL && word_c[46];
  assign header_error     = evaluate && head_sync && !head_good;

  assign store_we   = enable && state == PAYLOAD && data_some;
  // The last payload word is at word_a, or comes in next. The tail form of
  // a frame just accepted is still in head_tail_short.
  assign last_at_a = (state == HEADER && header_tail && words_left == 9'd2) ||
                     (state == HEADER && !header_tail && words_left == 9'd3) ||
                     (state == PAYLOAD && words_left == 9'd4);
  assign last_next = (state == HEADER && header_tail && words_left == 9'd3) ||
                     (state == HEADER && !header_tail && words_left == 9'd4) ||
                     (state == PAYLOAD && words_left == 9'd5);
  assign store_data = word_d;

  // Training words in sequence can only be assembled by an aligned
  // receiver, so a run of them ends a hunt without a header. The host's
  // training after a spoiled LINKCTL copy would otherwise cost a full sweep.
  assign hunt_ends = state == HUNT && train_word && train_link && hunt_training == 3'(HUNT_TRAINING - 1);

  logic hunt_over, headers_over, training_over;
  assign hunt_over     = enable && state == HUNT && hunt_words == 11'(HUNT_LIMIT - 1) && !head_good && !hunt_ends;
  assign headers_over  = header_error && failed_headers == 3'(FAILED_HEADER_LIMIT - 1);
  assign training_over = enable && in_service && train_run == 7'(TRAINING_LIMIT - 1) && train_word && train_link;

  // The loss is registered, and the aligner restarts a clock later still.
  always_ff @(posedge clk) begin
    retrain          <= !rst && (hunt_over || headers_over || training_over);
    retrain_training <= !rst && training_over && !hunt_over && !headers_over;
  end

  always_ff @(posedge clk) begin
    swap_short <= (last_at_a && tail_short) || (accept && word_d[27:16] == 12'd1);
    move_low   <= last_at_a && !tail_short;
    take_high  <= (last_next && !tail_short) || (accept && word_d[27:16] == 12'd2 && !head_tail_short);
  end

  always_ff @(posedge clk) begin
    close_pending <= 1'b0;

    if (rst || !enable) begin
      state          <= IDLE;
      warm           <= '0;
      warm_done      <= 1'b0;
      in_service     <= 1'b0;
      failed_headers <= '0;
      hunt_words     <= '0;
      frame_active   <= 1'b0;
      train_run      <= '0;
      hunt_training  <= '0;
    end else begin
      if (!warm_done) warm <= warm + 2'd1;
      if (warm == 2'd2) warm_done <= 1'b1;

      if (state != HUNT || !train_word || !train_link) hunt_training <= '0;
      else hunt_training <= hunt_training + 3'd1;

      if (!in_service || !train_word) train_run <= '0;
      else if (!train_link) train_run <= 7'd1;
      else if (train_run != '1) train_run <= train_run + 7'd1;

      case (state)
        IDLE, HUNT: begin
          if (state == HUNT) hunt_words <= hunt_words + 11'd1;
          if (accept) begin
            state          <= HEADER;
            header_tail    <= 1'b1;
            in_service     <= 1'b1;
            hunt_words     <= '0;
            // An IDLE or LINKCTL header is mostly zeros and can still pass
            // with a pair out of place, so it does not clear the count.
            if (head_stored) failed_headers <= '0;
            frame_active   <= head_stored;
            words_left     <= word_d[24:16];
            data_left      <= head_words;
            data_some      <= 1'b1;
            tail_short     <= head_tail_short;
            head_h0        <= word_d[31:0];
            head_h1        <= word_c;
            head_h2        <= word_b[47:16];
          end else if (header_error) begin
            state          <= HUNT;
            failed_headers <= failed_headers + 3'd1;
          end else if (enable && hunt_ends) begin
            state      <= IDLE;
            hunt_words <= '0;
          end else if (evaluate && state == IDLE && !head_zero && !head_training) begin
            state <= HUNT;
          end
        end

        HEADER: begin
          header_tail <= 1'b0;
          payload_crc <= CRC32_INIT;
          if (!header_tail && frame_active) state <= PAYLOAD;
          else if (!header_tail) state <= IDLE;
        end

        PAYLOAD: begin
          payload_crc <= crc32_d48(payload_crc, '0) ^ data_term_low ^ data_term_high;
          if (data_some) begin
            data_left <= data_left - 9'd1;
            data_some <= data_left != 9'd1;
          end

          words_left <= words_left - 9'd1;
          if (words_left == 9'd1) begin
            state         <= IDLE;
            frame_active  <= 1'b0;
            close_pending <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
