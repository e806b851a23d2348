// Receiver training and framing through rx_phy and the ECP5 primitive models.
`timescale 1ps/1ps

module tb_link_phy;

  localparam integer UI = 1667;            // ps per bit at 600 Mb/s
  localparam integer CLOCK_SKEW = 140;     // ps, forwarded clock pair
  localparam integer FRAMES = 6;

  // Board trace skew per data pair in ps, up to about one and a half words.
  function automatic integer pair_skew(input integer pair);
    case (pair)
      0: pair_skew = 0;
      1: pair_skew = 1900;
      2: pair_skew = 3650;
      3: pair_skew = 520;
      4: pair_skew = 7400;
      5: pair_skew = 2890;
      6: pair_skew = 11200;
      7: pair_skew = 610;
      8: pair_skew = 4300;
      9: pair_skew = 9930;
      10: pair_skew = 150;
      default: pair_skew = 6020;
    endcase
  endfunction

  // RESULTS
  integer passed = 0;
  integer failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed = passed + 1;
      $display("PASS: %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL: %0s", name);
    end
  endtask

  // CRC AND FRAMES
  // Bit-serial forms written from the specification, apart from crc_pkg.
  function automatic logic [15:0] serial_crc16(input logic [15:0] crc, input logic [127:0] value, input integer count);
    for (int i = count - 1; i >= 0; i--)
      crc = (crc[15] ^ value[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [31:0] serial_crc32(input logic [31:0] crc, input logic [15:0] slot);
    for (int i = 15; i >= 0; i--)
      crc = (crc[31] ^ slot[i]) ? {crc[30:0], 1'b0} ^ 32'h04C11DB7 : {crc[30:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [47:0] training_word(input integer k);
    logic [3:0] nibble;
    case (k % 8)
      0: nibble = 4'h5;
      1: nibble = 4'h9;
      2: nibble = 4'hA;
      3: nibble = 4'h4;
      4: nibble = 4'h6;
      5: nibble = 4'hD;
      6: nibble = 4'h4;
      default: nibble = 4'h7;
    endcase
    return {12{nibble}};
  endfunction

  // A 4x4 TU: three header words and six payload words
  logic [47:0] frame_words [FRAMES][9];

  task automatic build_tu(input integer index, input logic [15:0] seq);
    logic [47:0] h0, h1, h2;
    logic [15:0] slots [18];
    logic [31:0] pcrc;
    logic [15:0] hcrc;
    h0 = {16'h5A3C, 4'd1, 12'd6, seq};
    h1 = {8'(index * 17), 3'd2, 3'd2, 3'd2, 3'd2, 2'd0, 6'd30, 16'(40000 + index), 4'd0};
    hcrc = serial_crc16(16'hFFFF, {h0, h1, 24'(700 + index), 8'd0}, 128);
    h2 = {24'(700 + index), 8'd0, hcrc};
    pcrc = 32'hFFFFFFFF;
    for (int j = 0; j < 16; j++) begin
      slots[j] = 16'(j * 4099 + index * 31 + 1);
      pcrc = serial_crc32(pcrc, slots[j]);
    end
    slots[16] = pcrc[15:0];
    slots[17] = pcrc[31:16];
    frame_words[index][0] = h0;
    frame_words[index][1] = h1;
    frame_words[index][2] = h2;
    for (int w = 0; w < 6; w++)
      frame_words[index][3 + w] = {slots[3 * w + 2], slots[3 * w + 1], slots[3 * w]};
  endtask

  // HOST TRANSMITTER
  // The host makes one word per four bit times. Pair i sends bits 4i to
  // 4i+3 of each word in that order, starting at its own skew, and the
  // forwarded clock toggles on every bit boundary of an unskewed pair.
  localparam integer START = 20000;

  logic [47:0] stream [65536];
  logic        host_training = 1'b1;
  logic        host_send = 1'b0;
  integer      words_sent = 0;
  integer      training_index = 0;

  initial begin
    integer frame, position;
    frame = 0;
    position = 0;
    #(START - 1000);
    forever begin
      if (host_training) begin
        stream[words_sent] = training_word(training_index);
        training_index = training_index + 1;
      end else if (host_send && frame < FRAMES) begin
        stream[words_sent] = frame_words[frame][position];
        position = position + 1;
        if (position == 9) begin
          position = 0;
          frame = frame + 1;
        end
      end else begin
        stream[words_sent] = '0;
      end
      words_sent = words_sent + 1;
      #(4 * UI);
    end
  end

  // CHANNEL
  logic [11:0] rx_data_p = '0;
  logic        rx_clk_p = 1'b0;

  // +break_pair=N inverts one pair once the frames start, so the run must fail.
  integer break_pair = -1;

  for (genvar pair = 0; pair < 12; pair++) begin : channel
    localparam integer SKEW = pair_skew(pair);
    initial begin
      #(START + SKEW);
      for (int w = 0; ; w++)
        for (int b = 0; b < 4; b++) begin
          rx_data_p[pair] = stream[w][4 * pair + b] ^ (host_send && break_pair == pair);
          #(UI);
        end
    end
  end

  initial begin
    #(START + CLOCK_SKEW);
    forever begin
      rx_clk_p = ~rx_clk_p;
      #(UI);
    end
  end

  // RECEIVER
  logic        eclk_stop = 1'b1;
  logic        gear_reset = 1'b1;
  logic        rx_rst = 1'b1;
  logic [11:0] delay_loadn, delay_move, delay_direction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] delay_cflag;
  logic        rx_eclk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rx_clk;
  logic [47:0] rx_nibble;

  rx_phy phy (
    .rx_clk_p           (rx_clk_p),
    .rx_data_p          (rx_data_p),
    .eclk_stop          (eclk_stop),
    .divider_reset      (gear_reset),
    .deserializer_reset (gear_reset),
    .delay_loadn        (delay_loadn),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .delay_cflag        (delay_cflag),
    .rx_eclk            (rx_eclk),
    .rx_clk             (rx_clk),
    .rx_nibble          (rx_nibble)
  );

  logic        store_open, store_we, store_close, store_abort, store_idle;
  logic [8:0]  store_open_words;
  logic [47:0] store_data, store_h1;
  logic [31:0] store_h0, store_h2;
  logic [15:0] store_idle_seq;
  logic        aligned, header_error, payload_error, alignment_lost;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        train_request, return_aligned, activity, overflow;
  logic [9:0]  retrain_count;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_link receiver (
    .clk              (rx_clk),
    .rst              (rx_rst),
    .rx_nibble        (rx_nibble),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .link_fault       (1'b0),
    .store_open       (store_open),
    .store_open_words (store_open_words),
    .store_we         (store_we),
    .store_data       (store_data),
    .store_close      (store_close),
    .store_abort      (store_abort),
    .store_h0         (store_h0),
    .store_h1         (store_h1),
    .store_h2         (store_h2),
    .store_idle       (store_idle),
    .store_idle_seq   (store_idle_seq),
    .train_request    (train_request),
    .return_aligned   (return_aligned),
    .aligned          (aligned),
    .retrain_count    (retrain_count),
    .header_error     (header_error),
    .payload_error    (payload_error),
    .alignment_lost   (alignment_lost),
    .activity         (activity)
  );

  // READ SIDE (lane_clk)
  logic        rd_clk = 1'b0;
  logic        rd_rst = 1'b1;
  logic        fr_valid, fr_abort, fr_pop, dw_valid, dw_two, dw_pop;
  logic [47:0] fr_h0, fr_h1;
  logic [95:0] dw_data;
  logic [31:0] fr_h2;
  logic [8:0]  fr_nwords;

  always #5556 rd_clk = ~rd_clk;

  tu_store store (
    .rx_clk        (rx_clk),
    .wr_open       (store_open),
    .wr_open_words (store_open_words),
    .wr_we         (store_we),
    .wr_data       (store_data),
    .wr_close      (store_close),
    .wr_abort      (store_abort),
    .wr_h0         (store_h0),
    .wr_h1         (store_h1),
    .wr_h2         (store_h2),
    .wr_idle       (store_idle),
    .wr_idle_seq   (store_idle_seq),
    .wr_overflow   (overflow),
    .rd_clk        (rd_clk),
    .rd_rst        (rd_rst),
    .rd_now        (20'd0),
    .rd_expected   (),
    .fr_valid      (fr_valid),
    .fr_h0         (fr_h0),
    .fr_h1         (fr_h1),
    .fr_h2         (fr_h2),
    .fr_abort      (fr_abort),
    .fr_nwords     (fr_nwords),
    .fr_time       (),
    .fr_pop        (fr_pop),
    .dw_valid      (dw_valid),
    .dw_data       (dw_data),
    .dw_two        (dw_two),
    .dw_pop        (dw_pop)
  );

  // Read every frame whole and compare it with what the host sent.
  integer frames_read = 0;
  integer frames_bad = 0;
  integer words_read = 0;

  assign dw_pop = dw_valid;
  assign fr_pop = fr_valid && !dw_valid && words_read == 32'(fr_nwords);

  always @(posedge rd_clk) begin
    if (!rd_rst && dw_valid) begin
      if (frames_read >= FRAMES || dw_data[47:0] !== frame_words[frames_read][3 + words_read] ||
          dw_two !== (32'(fr_nwords) - words_read >= 2) ||
          (dw_two && dw_data[95:48] !== frame_words[frames_read][4 + words_read]))
        frames_bad = frames_bad + 1;
      words_read = words_read + (dw_two ? 2 : 1);
    end
    if (!rd_rst && fr_pop) begin
      if (frames_read >= FRAMES || fr_h0 !== frame_words[frames_read][0] || fr_h1 !== frame_words[frames_read][1] ||
          fr_h2 !== frame_words[frames_read][2][47:16] || fr_abort || fr_nwords != 9'd6)
        frames_bad = frames_bad + 1;
      frames_read = frames_read + 1;
      words_read = 0;
    end
  end

  // Error events on rx_clk
  integer header_errors = 0, payload_errors = 0, losses = 0;

  always @(posedge rx_clk) begin
    if (header_error) header_errors = header_errors + 1;
    if (payload_error) payload_errors = payload_errors + 1;
    if (alignment_lost) losses = losses + 1;
  end

  // SEQUENCE
  integer aligned_at;

  initial begin
    if (!$value$plusargs("break_pair=%d", break_pair)) break_pair = -1;
    for (int f = 0; f < FRAMES; f++) build_tu(f, 16'(300 + f));

    // Gearing start while the edge clock is stopped, then the receive reset
    #40000 gear_reset = 1'b0;
    #10000 eclk_stop = 1'b0;
    repeat (20) @(posedge rx_clk);
    rx_rst = 1'b0;
    rd_rst = 1'b0;

    wait (aligned === 1'b1 || words_sent > 8000);
    aligned_at = words_sent;
    $display("aligned after %0d words", aligned_at);
    check("the receiver aligns through the primitive models within 3,000 words", aligned === 1'b1 && aligned_at < 3000);

    // The host keeps training until it has seen the alignment, then sends frames
    repeat (300) @(posedge rx_clk);
    host_training = 1'b0;
    host_send = 1'b1;
    repeat (FRAMES * 9 + 400) @(posedge rx_clk);

    check("every frame is read back whole and in order", frames_read == FRAMES && frames_bad == 0);
    check("no header, payload or alignment errors", header_errors == 0 && payload_errors == 0 && losses == 0);
    check("still aligned", aligned === 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link PHY test failed");
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link PHY test timed out");
  end

endmodule
