`timescale 1ps/1ps

// Behavioural stand-in for the board, used only to check the testbench
// itself. It answers every admitted TU with an empty result.
module board_stub (
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  input  logic        rx_clk_p,
  input  logic [11:0] rx_data_p,
  output logic        tx_clk_p,
  output logic [11:0] tx_data_p
);
  import tb_pkg::*;

  // Faults the testbench must catch: a slow return link, slow results, a slow realignment
  int  ui = 1667;                    // ps
  int  result_delay = 2_000_000;     // ps from admission to a TU result being ready
  int  align_delay;                  // ps between the training run and reporting realignment
  time training_seen;
  bit  aligned_once;

  initial begin
    void'($value$plusargs("stub_ui=%d", ui));
    void'($value$plusargs("stub_result_delay=%d", result_delay));
    void'($value$plusargs("stub_align_delay=%d", align_delay));
  end

  assign irq_n = 1'b1;

  // RESULT RECORDS
  typedef struct {
    logic [15:0] seq;
    int status;
    time ready;
  } record_t;
  record_t records [$];
  int      sent_records;             // records whose frame went out whole
  logic [15:0] retired = 16'hFFFF;
  logic [15:0] expected_seq;

  // RECEIVE STATE
  logic [31:0] pair0_window;
  int          bit_phase = -1;
  bit          word_started;
  logic [47:0] word_bits;
  int          training_run;
  int          training_next;
  bit          rx_aligned;
  bit          rx_clock;
  int          retrain_count;
  int          failed_headers;
  time         last_rx_edge;
  time         clock_back;
  int          rotation_of [logic [31:0]];

  initial begin
    for (int p = 0; p < 32; p++) begin
      logic [31:0] pattern;
      for (int j = 0; j < 32; j++) pattern[j] = training_bit((p - j + 64) % 32);
      rotation_of[pattern] = p;
    end
  end

  // Clock presence
  always @(posedge osc_clk) begin
    if ($time - last_rx_edge > 1_000_000) begin
      if (rx_clock || rx_aligned) retrain_count++;
      rx_clock = 1'b0;
      rx_aligned = 1'b0;
      clock_back = 0;
    end else if (!rx_clock) begin
      if (clock_back == 0) clock_back = $time;
      if ($time - clock_back > 2_000_000) rx_clock = 1'b1;
    end
  end

  always @(rx_clk_p) begin
    last_rx_edge = $time;
    if (reset_n && rx_clock) take_bits(rx_data_p);
  end

  function automatic void take_bits(logic [11:0] bits);
    pair0_window = {pair0_window[30:0], bits[0]};
    if (bit_phase < 0) begin
      if (rotation_of.exists(pair0_window)) bit_phase = rotation_of[pair0_window] % 4;
      word_started = 1'b0;
      return;
    end
    bit_phase = (bit_phase + 1) % 4;
    if (bit_phase == 0) word_started = 1'b1;
    for (int i = 0; i < 12; i++) word_bits[4 * i + bit_phase] = bits[i];
    if (bit_phase == 3 && word_started) take_word(word_bits);
  endfunction

  // FRAMING
  logic [47:0] frame [$];
  int          frame_needed;

  function automatic void take_word(logic [47:0] word);
    if (!rx_aligned) begin
      // T[3] and T[6] are equal, so the run follows the expected next word
      int k;
      k = training_index(word);
      if (training_run > 0 && word == training_word(training_next)) begin
        training_run++;
        training_next++;
      end else begin
        training_run = k >= 0 ? 1 : 0;
        training_next = k + 1;
      end
      if (k < 0) bit_phase = -1;
      if (training_run == 256) training_seen = $time;
      if (training_run >= 256 && (!aligned_once || $time >= training_seen + align_delay)) begin
        rx_aligned = 1'b1;
        aligned_once = 1'b1;
        failed_headers = 0;
        frame.delete();
      end
      return;
    end
    if (frame.size() == 0 && word[47:32] != SYNC) return;
    frame.push_back(word);
    if (frame.size() == 3) begin
      if (header_crc(frame[0], frame[1], frame[2]) != frame[2][15:0] || !length_ok()) begin
        failed_headers++;
        if (failed_headers >= 4) begin
          rx_aligned = 1'b0;
          retrain_count++;
          training_run = 0;
        end
        void'(frame.pop_front());
        while (frame.size() > 0 && frame[0][47:32] != SYNC) void'(frame.pop_front());
        return;
      end
      failed_headers = 0;
      frame_needed = 3 + int'(frame[0][27:16]);
    end
    if (frame.size() >= 3 && frame.size() == frame_needed) begin
      take_frame();
      frame.delete();
    end
  endfunction

  function automatic bit length_ok();
    int kind, length, n;
    kind = int'(frame[0][31:28]);
    length = int'(frame[0][27:16]);
    if (kind == FT_TU) begin
      n = 1 << (int'(frame[1][33:31]) + int'(frame[1][30:28]));
      return length == (n + 4) / 3;
    end
    if (kind == FT_TABLE) return length == 112;
    if (kind == FT_IDLE || kind == FT_LINKCTL) return length == 0;
    return 1'b0;
  endfunction

  function automatic void take_frame();
    int kind, gap, data_slots;
    logic [31:0] crc;
    logic [15:0] seq;
    kind = int'(frame[0][31:28]);
    seq = frame[0][15:0];
    if (kind == FT_LINKCTL) begin
      if (frame[1][47]) tx_train_request = 1'b1;
      if (frame[1][46]) tx_release = 1'b1;
      return;
    end
    gap = int'(16'(seq - expected_seq));
    if (gap > 512) begin
      rx_aligned = 1'b0;
      retrain_count++;
      training_run = 0;
      return;
    end
    for (int g = 0; g < gap; g++) records.push_back('{16'(expected_seq + g), ST_ABORT_LINK, $time});
    expected_seq = seq;
    if (kind == FT_IDLE) return;
    expected_seq = seq + 16'd1;
    data_slots = kind == FT_TABLE ? 332 : 1 << (int'(frame[1][33:31]) + int'(frame[1][30:28]));
    if (data_slots > 1024) data_slots = 1024;
    crc = 32'hFFFFFFFF;
    for (int s = 0; s < data_slots; s++) crc = crc32(crc, {48'd0, slot_in(frame[3 + s / 3], s)}, 16);
    if ({slot_in(frame[3 + (data_slots + 1) / 3], data_slots + 1), slot_in(frame[3 + data_slots / 3], data_slots)} != crc)
      records.push_back('{seq, kind == FT_TABLE ? ST_TABLE_FAIL : ST_ABORT_LINK, $time});
    else
      records.push_back('{seq, kind == FT_TABLE ? ST_TABLE_OK : ST_OK_EMPTY, $time + result_delay + 5000 * data_slots});
  endfunction

  // TRANSMIT
  bit          tx_train_request;
  bit          tx_release;
  bit          tx_training = 1'b1;
  int          tx_train_words;
  int          period_word;
  logic [47:0] tx_frame [$];
  int          tx_frame_record = -1;
  int          next_record;
  bit          tx_restart;

  function automatic logic [47:0] tx_word();
    if (tx_restart || tx_train_request) begin
      tx_restart = 1'b0;
      tx_train_request = 1'b0;
      tx_training = 1'b1;
      tx_train_words = 0;
      tx_release = 1'b0;
      tx_frame.delete();
      if (tx_frame_record >= 0) next_record = tx_frame_record;
      tx_frame_record = -1;
    end
    if (tx_training) begin
      if (tx_train_words >= TRAINING_MIN && tx_release) begin
        tx_training = 1'b0;
        period_word = 0;
      end else begin
        tx_train_words++;
        if (tx_train_words < TRAINING_MIN) tx_release = 1'b0;
        return training_word(tx_train_words - 1);
      end
    end
    period_word = (period_word + 1) % PERIOD_WORDS;
    if (period_word == 1) return status_words(0);
    if (period_word == 2) return status_words(1);
    if (tx_frame.size() == 0 && next_record < records.size() && records[next_record].ready <= $time) build_frame();
    if (tx_frame.size() == 0) return 48'd0;
    if (tx_frame.size() == 1) begin
      retired = records[tx_frame_record].seq;
      sent_records = tx_frame_record + 1;
      tx_frame_record = -1;
    end
    return tx_frame.pop_front();
  endfunction

  logic [47:0] status_s0;

  function automatic logic [47:0] status_words(int index);
    logic [47:0] s1;
    status_s0 = {retired, 16'd0, 8'd0, 8'd0};
    s1 = {2'd0, 2'd0, rx_aligned, rx_clock, 10'(retrain_count), expected_seq, 16'd0};
    s1[15:0] = status_crc(status_s0, s1);
    return index == 0 ? status_s0 : s1;
  endfunction

  function automatic void build_frame();
    logic [47:0] r0;
    logic [31:0] crc;
    r0 = {SYNC, 2'b10, 4'(records[next_record].status), 10'd0, records[next_record].seq};
    crc = crc32(32'hFFFFFFFF, {16'd0, r0}, 48);
    crc = crc32(crc, 64'd0, 48);
    crc = crc32(crc, 64'd0, 48);
    tx_frame.push_back(r0);
    tx_frame.push_back(48'd0);
    tx_frame.push_back(48'd0);
    tx_frame.push_back({16'd0, crc[31:16], crc[15:0]});
    tx_frame_record = next_record;
    next_record++;
  endfunction

  // Edge-aligned serializer
  initial begin
    logic [47:0] word;
    tx_clk_p = 1'b0;
    tx_data_p = '0;
    wait (reset_n === 1'b1);
    forever begin
      word = tx_word();
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 12; i++) tx_data_p[i] = word[4 * i + b];
        tx_clk_p = ~tx_clk_p;
        #(ui);
      end
    end
  end

  // SPI TARGET
  logic [39:0] spi_shift;
  int          spi_bits;
  logic [31:0] spi_out;

  always @(negedge spi_cs_n) begin
    spi_bits = 0;
    spi_miso = 1'b0;
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n) begin
      spi_shift = {spi_shift[38:0], spi_mosi};
      spi_bits++;
      if (spi_bits == 8 && spi_shift[7]) begin
        case (spi_shift[6:0])
          7'h00: spi_out = 32'h5A3C0001;
          7'h02: spi_out = {6'd0, 10'(retrain_count), 13'd0, tx_training, rx_clock, rx_aligned};
          default: spi_out = 32'd0;
        endcase
      end
      if (spi_bits >= 8 && spi_bits < 40) #(30_000) spi_miso = spi_out[39 - spi_bits];
      if (spi_bits == 40 && !spi_shift[39] && spi_shift[38:32] == 7'h01) soft_reset(spi_shift[3:0]);
    end
  end

  function automatic void soft_reset(logic [3:0] domains);
    if (domains[0]) begin
      rx_aligned = 1'b0;
      training_run = 0;
      retrain_count++;
    end
    if (domains[1]) begin
      records.delete();
      next_record = 0;
      tx_frame.delete();
      tx_frame_record = -1;
      retired = 16'hFFFF;
      expected_seq = 16'd0;
    end
    if (domains[3]) tx_restart = 1'b1;
  endfunction

endmodule
