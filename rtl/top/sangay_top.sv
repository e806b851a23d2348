// Top level of the RDOQ coprocessor image on the LFE5U-85F-8BG381.
module sangay_top
  import sangay_pkg::*;
(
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

  // CLOCKS
  // These net names are the ones the LPF constrains.
  logic       lane_clk, ctl_clk, rx_clk, tx_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       rx_eclk;                                  // named for its FREQUENCY constraint
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] tx_eclk;
  logic       core_lock, tx_lock;
  logic       gearing_reset;

  \clocking  u_clocking (
    .osc_clk          (osc_clk),
    .tx_eclk_stop     (1'b0),
    .tx_divider_reset (gearing_reset),
    .lane_clk         (lane_clk),
    .ctl_clk          (ctl_clk),
    .core_lock        (core_lock),
    .tx_eclk          (tx_eclk),
    .tx_clk           (tx_clk),
    .tx_lock          (tx_lock)
  );

  // RESETS
  // The board reset and PLL lock reset every domain. Soft resets and the
  // receive clock supervisor reset one domain each. Every reset sets its
  // synchronizer asynchronously and reaches the domain from a flop on the
  // domain's own clock. The core reset also has a tx_clk copy for the
  // packer's pointers, which a transmit reset leaves alone.
  logic board_reset;
  logic ctl_rst, core_rst, lane_rst, rx_rst, tx_rst, txc_rst, train_rst;
  logic core_rst_sync;
  logic soft_rst_rx, soft_rst_core, soft_rst_lane, soft_rst_tx;
  logic rx_clock_present, rx_clock_hold;

  assign board_reset = !reset_n || !core_lock;
  assign gearing_reset = !reset_n;

  reset_sync u_ctl_rst  (.clk(ctl_clk),  .arst(board_reset),                                  .rst(ctl_rst));
  reset_sync u_core_rst (.clk(lane_clk), .arst(board_reset || soft_rst_core),                 .rst(core_rst_sync));
  reset_sync u_lane_rst (.clk(lane_clk), .arst(board_reset || soft_rst_lane),                 .rst(lane_rst));
  reset_sync u_rx_rst   (.clk(rx_clk),   .arst(board_reset || soft_rst_rx || rx_clock_hold),  .rst(rx_rst));
  reset_sync u_tx_rst   (.clk(tx_clk),   .arst(board_reset || soft_rst_tx || !tx_lock),       .rst(tx_rst));
  reset_sync u_txc_rst  (.clk(tx_clk),   .arst(board_reset || soft_rst_core),                 .rst(txc_rst));
  reset_sync u_train_rst (.clk(tx_clk),  .arst(board_reset || !tx_lock),                      .rst(train_rst));

  // RESET COPIES
  // core_rst reaches several thousand flip-flops across the device. Each lane
  // unit keeps a copy of its own, one clock behind the synchronizer, and the
  // rest of the domain takes the copy below, so that every flip-flop of the
  // domain still leaves reset in the same clock. lane_rst is used only in the
  // lane units, which copy it the same way. A copy is a flop on the domain's
  // clock with the power-up value of the synchronizer.
  /* verilator lint_off PROCASSINIT */
  logic core_rst_copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge lane_clk) core_rst_copy <= core_rst_sync;
  assign core_rst = core_rst_copy;

  // RECEIVE PHY
  logic [47:0] rx_nibble;
  logic [11:0] delay_loadn, delay_move, delay_direction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] delay_cflag;                             // the sweep never reaches the end stops
  /* verilator lint_on UNUSEDSIGNAL */

  rx_phy u_rx_phy (
    .rx_clk_p           (rx_clk_p),
    .rx_data_p          (rx_data_p),
    .eclk_stop          (1'b0),
    .divider_reset      (gearing_reset),
    .deserializer_reset (gearing_reset),
    .delay_loadn        (delay_loadn),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .delay_cflag        (delay_cflag),
    .rx_eclk            (rx_eclk),
    .rx_clk             (rx_clk),
    .rx_nibble          (rx_nibble)
  );

  // RECEIVER
  logic        link_fault_rx;
  logic        store_open, store_we, store_close, store_abort, store_idle;
  logic [8:0]  store_open_words;
  logic [47:0] store_data, store_h1;
  logic [31:0] store_h0, store_h2;
  logic [15:0] store_idle_seq;
  logic        train_request_rx, return_aligned_rx;
  logic        rx_aligned;
  logic [9:0]  retrain_count;
  logic        header_error, payload_error, alignment_lost, rx_activity;

  rx_link u_rx (
    .clk              (rx_clk),
    .rst              (rx_rst),
    .rx_nibble        (rx_nibble),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .link_fault       (link_fault_rx),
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
    .train_request    (train_request_rx),
    .return_aligned   (return_aligned_rx),
    .aligned          (rx_aligned),
    .retrain_count    (retrain_count),
    .header_error     (header_error),
    .payload_error    (payload_error),
    .alignment_lost   (alignment_lost),
    .activity         (rx_activity)
  );

  // TU STORE
  logic        fr_valid, fr_abort, fr_pop, dw_valid, dw_two, dw_pop;
  logic [47:0] fr_h0, fr_h1;
  logic [95:0] dw_data;
  logic [31:0] fr_h2;
  logic [8:0]  fr_nwords;
  logic [19:0] fr_time, core_now;
  logic [15:0] store_expected;
  logic        store_overflow;

  tu_store u_store (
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
    .wr_overflow   (store_overflow),
    .rd_clk        (lane_clk),
    .rd_rst        (core_rst),
    .rd_now        (core_now),
    .rd_expected   (store_expected),
    .fr_valid      (fr_valid),
    .fr_h0         (fr_h0),
    .fr_h1         (fr_h1),
    .fr_h2         (fr_h2),
    .fr_abort      (fr_abort),
    .fr_nwords     (fr_nwords),
    .fr_time       (fr_time),
    .fr_pop        (fr_pop),
    .dw_valid      (dw_valid),
    .dw_data       (dw_data),
    .dw_two        (dw_two),
    .dw_pop        (dw_pop)
  );

  // LANES
  // Every signal between the core and a lane is registered at both ends,
  // with LANE_PIPE further stages between them that the placer can spread
  // along the route.
  logic [LANES-1:0]             cin_we, job_valid, res_grant;
  logic [6:0]                   cin_addr;
  logic [127:0]                 cin_data;
  lane_job_t                    job;
  logic [LANES-1:0]             half_free, lane_up, lane_lost;
  logic [LANES-1:0][1:0]        bank_busy;
  logic [LANES-1:0]             res_ready, res_empty, res_valid, res_last;
  logic [LANES-1:0][7:0]        res_beats;
  logic [LANES-1:0][127:0]      res_data;
  logic                         tbl_we, tbl_bank;
  logic [8:0]                   tbl_addr;
  logic [15:0]                  tbl_data;
  logic [LANES-1:0]             lane_bubble;

  localparam int TO_LANE_DATA = 7 + 128 + $bits(lane_job_t) + 1 + 9 + 16;
  localparam int FROM_LANE_DATA = 2 + 1 + 8 + 128;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         lane_cin_we, lane_job_valid, lane_res_grant, lane_tbl_we;
    logic [6:0]   lane_cin_addr;
    logic [127:0] lane_cin_data;
    lane_job_t    lane_job;
    logic         lane_tbl_bank;
    logic [8:0]   lane_tbl_addr;
    logic [15:0]  lane_tbl_data;
    logic         lane_half_free, lane_up_l, lane_lost_l, lane_res_valid, lane_res_last;
    logic         lane_res_ready, lane_res_empty;
    logic [1:0]   lane_bank_busy;
    logic [7:0]   lane_res_beats;
    logic [127:0] lane_res_data;

    pipe_stages #(.WIDTH(4), .STAGES(LANE_PIPE), .RESET(1'b1)) u_to_lane_control (
      .clk (lane_clk), .rst (core_rst),
      .d   ({cin_we[l], job_valid[l], res_grant[l], tbl_we}),
      .q   ({lane_cin_we, lane_job_valid, lane_res_grant, lane_tbl_we}));

    pipe_stages #(.WIDTH(TO_LANE_DATA), .STAGES(LANE_PIPE)) u_to_lane_data (
      .clk (lane_clk), .rst (1'b0),
      .d   ({cin_addr, cin_data, job, tbl_bank, tbl_addr, tbl_data}),
      .q   ({lane_cin_addr, lane_cin_data, lane_job, lane_tbl_bank, lane_tbl_addr, lane_tbl_data}));

    pipe_stages #(.WIDTH(6), .STAGES(LANE_PIPE), .RESET(1'b1)) u_from_lane_control (
      .clk (lane_clk), .rst (core_rst),
      .d   ({lane_half_free, lane_up_l, lane_lost_l, lane_res_valid, lane_res_last, lane_res_ready}),
      .q   ({half_free[l], lane_up[l], lane_lost[l], res_valid[l], res_last[l], res_ready[l]}));

    pipe_stages #(.WIDTH(FROM_LANE_DATA), .STAGES(LANE_PIPE)) u_from_lane_data (
      .clk (lane_clk), .rst (1'b0),
      .d   ({lane_bank_busy, lane_res_empty, lane_res_beats, lane_res_data}),
      .q   ({bank_busy[l], res_empty[l], res_beats[l], res_data[l]}));

    lane_unit u_lane (
      .clk         (lane_clk),
      .core_rst    (core_rst_sync),
      .lane_rst    (lane_rst),
      .cin_we      (lane_cin_we),
      .cin_addr    (lane_cin_addr),
      .cin_data    (lane_cin_data),
      .job_valid   (lane_job_valid),
      .job         (lane_job),
      .half_free   (lane_half_free),
      .lane_up     (lane_up_l),
      .lane_lost   (lane_lost_l),
      .bank_busy   (lane_bank_busy),
      .res_ready   (lane_res_ready),
      .res_empty   (lane_res_empty),
      .res_beats   (lane_res_beats),
      .res_grant   (lane_res_grant),
      .res_valid   (lane_res_valid),
      .res_last    (lane_res_last),
      .res_data    (lane_res_data),
      .tbl_we      (lane_tbl_we),
      .tbl_bank    (lane_tbl_bank),
      .tbl_addr    (lane_tbl_addr),
      .tbl_data    (lane_tbl_data),
      .lane_bubble (lane_bubble[l])
    );
  end

  // CORE
  logic        rx_fault_core, link_fault_core;
  logic        alignment_lost_core, clock_hold_core, clock_hold_core_q;
  logic        txq_re, txq_rempty, frame_sent, txq_flush;
  logic [48:0] txq_rdata;
  logic [63:0] status_core;
  logic [15:0] retired_tx;
  logic [5:0]  core_events;
  logic [1:0]  tx_events;
  logic [LANES-1:0] lane_busy_core;
  logic [15:0] latency_worst;

  cdc_pulse u_align_lost_core (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(alignment_lost),
                               .dst_clk(lane_clk), .dst_rst(core_rst), .dst_pulse(alignment_lost_core));
  cdc_sync  u_hold_core (.clk(lane_clk), .rst(core_rst), .d(rx_clock_hold), .q(clock_hold_core));

  always_ff @(posedge lane_clk) begin
    if (core_rst) clock_hold_core_q <= 1'b0;
    else clock_hold_core_q <= clock_hold_core;
  end

  assign rx_fault_core = alignment_lost_core || (clock_hold_core && !clock_hold_core_q);

  core_top u_core (
    .clk                 (lane_clk),
    .core_rst            (core_rst),
    .tx_clk              (tx_clk),
    .txc_rst             (txc_rst),
    .tx_rst              (txq_flush),
    .fr_valid            (fr_valid),
    .fr_h0               (fr_h0),
    .fr_h1               (fr_h1),
    .fr_h2               (fr_h2),
    .fr_abort            (fr_abort),
    .fr_nwords           (fr_nwords),
    .fr_time             (fr_time),
    .fr_pop              (fr_pop),
    .dw_valid            (dw_valid),
    .dw_data             (dw_data),
    .dw_two              (dw_two),
    .dw_pop              (dw_pop),
    .now                 (core_now),
    .store_expected      (store_expected),
    .cin_we              (cin_we),
    .cin_addr            (cin_addr),
    .cin_data            (cin_data),
    .job_valid           (job_valid),
    .job                 (job),
    .half_free           (half_free),
    .lane_up             (lane_up),
    .lane_lost           (lane_lost),
    .bank_busy           (bank_busy),
    .res_ready           (res_ready),
    .res_empty           (res_empty),
    .res_beats           (res_beats),
    .res_grant           (res_grant),
    .res_valid           (res_valid),
    .res_last            (res_last),
    .res_data            (res_data),
    .tbl_we              (tbl_we),
    .tbl_bank            (tbl_bank),
    .tbl_addr            (tbl_addr),
    .tbl_data            (tbl_data),
    .rx_fault            (rx_fault_core),
    .link_fault          (link_fault_core),
    .txq_re              (txq_re),
    .txq_rdata           (txq_rdata),
    .txq_rempty          (txq_rempty),
    .frame_sent          (frame_sent),
    .status_core         (status_core),
    .retired             (retired_tx),
    .ev_frame_admitted   (core_events[0]),
    .ev_result_sent      (tx_events[0]),
    .ev_result_aborted   (tx_events[1]),
    .ev_table_loaded     (core_events[1]),
    .ev_link_fault       (core_events[2]),
    .ev_header_invalid   (core_events[3]),
    .ev_budget_exhausted (core_events[4]),
    .ev_table_held       (core_events[5]),
    .lane_busy           (lane_busy_core),
    .latency_worst       (latency_worst)
  );

  cdc_pulse u_link_fault_rx (.src_clk(lane_clk), .src_rst(core_rst), .src_pulse(link_fault_core),
                             .dst_clk(rx_clk), .dst_rst(rx_rst), .dst_pulse(link_fault_rx));

  // TRANSMITTER
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] status_tx;                               // bits 11:0 are spare
  logic        status_tx_update, retrain_count_tx_update, tx_underrun;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        train_request_tx, return_aligned_tx;
  logic        rx_aligned_tx, clock_present_tx;
  logic [9:0]  retrain_count_tx;
  logic [47:0] tx_word;
  logic        tx_training;

  assign status_tx[79:64] = retired_tx;

  cdc_snapshot #(.WIDTH(64)) u_status_tx (
    .src_clk(lane_clk), .src_rst(core_rst), .src_data(status_core),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_data(status_tx[63:0]), .dst_update(status_tx_update));
  cdc_snapshot #(.WIDTH(10)) u_retrain_tx (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_data(retrain_count),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_data(retrain_count_tx), .dst_update(retrain_count_tx_update));
  // The transmitter takes a training request inside a transmit reset, so
  // only the reset that also restarts training masks the two pulses.
  cdc_pulse u_train_request (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(train_request_rx),
                             .dst_clk(tx_clk), .dst_rst(train_rst), .dst_pulse(train_request_tx));
  cdc_pulse u_return_aligned (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(return_aligned_rx),
                              .dst_clk(tx_clk), .dst_rst(train_rst), .dst_pulse(return_aligned_tx));
  // rx_aligned keeps its last value while rx_clk is stopped
  cdc_sync #(.WIDTH(2)) u_rx_state_tx (.clk(tx_clk), .rst(tx_rst), .d({rx_aligned, rx_clock_present}),
                                        .q({rx_aligned_tx, clock_present_tx}));

  tx_link u_tx (
    .clk              (tx_clk),
    .rst              (tx_rst),
    .train_rst        (train_rst),
    .txq_rdata        (txq_rdata),
    .txq_rempty       (txq_rempty),
    .txq_re           (txq_re),
    .txq_reset        (txq_flush),
    .train_request    (train_request_tx),
    .return_aligned   (return_aligned_tx),
    .retired          (status_tx[79:64]),
    .fault_point      (status_tx[63:48]),
    .tag0             (status_tx[47:40]),
    .tag1             (status_tx[39:32]),
    .state0           (status_tx[31:30]),
    .state1           (status_tx[29:28]),
    .expected         (status_tx[27:12]),
    .rx_aligned       (rx_aligned_tx && clock_present_tx),
    .rx_clock_present (clock_present_tx),
    .retrain_count    (retrain_count_tx),
    .tx_word          (tx_word),
    .frame_sent       (frame_sent),
    .training         (tx_training),
    .underrun         (tx_underrun)
  );

  tx_phy u_tx_phy (
    .tx_clk           (tx_clk),
    .tx_eclk          (tx_eclk),
    .serializer_reset (gearing_reset),
    .tx_word          (tx_word),
    .tx_data_p        (tx_data_p),
    .tx_clk_p         (tx_clk_p)
  );

  // CONTROL
  logic [3:0]       rx_events_ctl;
  logic [7:0]       core_events_ctl;
  logic [LANES-1:0] lane_busy_ctl, lane_bubble_ctl;
  logic             rx_aligned_ctl, tx_training_ctl;
  logic [9:0]       retrain_count_ctl;
  logic [15:0]      latency_ctl;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             retrain_count_ctl_update, latency_ctl_update;
  /* verilator lint_on UNUSEDSIGNAL */

  // Event counts cross as Gray counts, so events closer together than a
  // ctl_clk cycle are summed and none is lost.
  logic [3:0] rx_events;

  assign rx_events = {store_overflow, alignment_lost, payload_error, header_error};

  for (genvar e = 0; e < 4; e++) begin : g_rx_event
    cdc_events u_ev (.src_clk(rx_clk), .src_event(rx_events[e]),
                     .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_pulse(rx_events_ctl[e]));
  end

  // counter bits 1 and 2 (results sent and aborted) come from tx_clk
  logic [5:0] core_events_lane;

  for (genvar e = 0; e < 6; e++) begin : g_core_event
    cdc_events u_ev (.src_clk(lane_clk), .src_event(core_events[e]),
                     .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_pulse(core_events_lane[e]));
  end

  for (genvar e = 0; e < 2; e++) begin : g_tx_event
    cdc_events u_ev (.src_clk(tx_clk), .src_event(tx_events[e]),
                     .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_pulse(core_events_ctl[1 + e]));
  end

  assign core_events_ctl[0]   = core_events_lane[0];
  assign core_events_ctl[7:3] = core_events_lane[5:1];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bubble
    cdc_events u_bubble (.src_clk(lane_clk), .src_event(lane_bubble[l]),
                         .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_pulse(lane_bubble_ctl[l]));
  end

  cdc_sync #(.WIDTH(LANES + 2)) u_levels_ctl (.clk(ctl_clk), .rst(ctl_rst),
    .d({lane_busy_core, rx_aligned, tx_training}), .q({lane_busy_ctl, rx_aligned_ctl, tx_training_ctl}));
  cdc_snapshot #(.WIDTH(10)) u_retrain_ctl (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_data(retrain_count),
    .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_data(retrain_count_ctl), .dst_update(retrain_count_ctl_update));
  cdc_snapshot #(.WIDTH(16)) u_latency_ctl (
    .src_clk(tx_clk), .src_rst(txc_rst), .src_data(latency_worst),
    .dst_clk(ctl_clk), .dst_rst(ctl_rst), .dst_data(latency_ctl), .dst_update(latency_ctl_update));

  ctl_top u_ctl (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .irq_n            (irq_n),
    .soft_rst_rx      (soft_rst_rx),
    .soft_rst_core    (soft_rst_core),
    .soft_rst_lane    (soft_rst_lane),
    .soft_rst_tx      (soft_rst_tx),
    .rx_activity      (rx_activity),
    .rx_clock_present (rx_clock_present),
    .rx_clock_hold    (rx_clock_hold),
    .rx_aligned       (rx_aligned_ctl),
    .retrain_count    (retrain_count_ctl),
    .tx_training      (tx_training_ctl),
    .worst_latency    (latency_ctl),
    .rx_events        (rx_events_ctl),
    .core_events      (core_events_ctl),
    .lane_busy        (lane_busy_ctl),
    .lane_bubble      (lane_bubble_ctl)
  );

endmodule
