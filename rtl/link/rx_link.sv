// Host-to-board receiver: training, framing and the receive status.
module rx_link (
  input  logic        clk,                // rx_clk
  input  logic        rst,                // receive domain reset
  input  logic [47:0] rx_nibble,
  output logic [11:0] delay_loadn,
  output logic [11:0] delay_move,
  output logic [11:0] delay_direction,
  input  logic        link_fault,         // sequence gap above the limit

  // TU store write side
  output logic        store_open,
  output logic [8:0]  store_open_words,
  output logic        store_we,
  output logic [47:0] store_data,
  output logic        store_close,
  output logic        store_abort,
  output logic [31:0] store_h0,
  output logic [47:0] store_h1,
  output logic [31:0] store_h2,
  output logic        store_idle,
  output logic [15:0] store_idle_seq,

  // To the transmitter
  output logic        train_request,
  output logic        return_aligned,

  // Status and events
  output logic        aligned,
  output logic [9:0]  retrain_count,
  output logic        header_error,
  output logic        payload_error,
  output logic        alignment_lost,
  output logic        activity            // rx_clk / 16, never reset
);

  logic [47:0] word;
  logic        framer_retrain, framer_retrain_training;
  logic        lose;
  logic        restart;                   // a clock after a loss
  logic        realign;                   // a clock after a loss or a reset, full sweep
  logic        relock;                    // a clock after a loss by the training rule

  // RESET COPY
  // The synchronizer's flop also drives the crossings towards the core and
  // is placed between them, so the receiver takes a copy placed with it.
  /* verilator lint_off PROCASSINIT */
  logic rst_copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) rst_copy <= rst;

  // RESTART
  // The aligner restarts from a register because the restart reaches most
  // of its flops. Training words in sequence show that the taps are good,
  // so a loss by the training rule alone keeps them.
  assign lose = !rst_copy && aligned && !restart && (framer_retrain || link_fault);

  always_ff @(posedge clk) begin
    restart <= lose;
    realign <= rst_copy || (lose && (link_fault || !framer_retrain_training));
    relock  <= lose && !link_fault && framer_retrain_training;
  end

  assign alignment_lost = restart;

  rx_align align (
    .clk             (clk),
    .restart         (realign),
    .relock          (relock),
    .rx_nibble       (rx_nibble),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .aligned         (aligned),
    .word            (word)
  );

  rx_framer framer (
    .clk              (clk),
    .rst              (rst_copy),
    .enable           (aligned),
    .word             (word),
    .retrain          (framer_retrain),
    .retrain_training (framer_retrain_training),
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
    .header_error     (header_error),
    .payload_error    (payload_error)
  );

  // RETRAIN COUNT
  // The count and the reset edge detector hold their power-up values and
  // sit outside the receive reset, so that entering that reset counts once.
  /* verilator lint_off PROCASSINIT */
  logic       reset_seen = 1'b1;
  logic [9:0] retrains = '0;
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_seen <= rst_copy;
    if ((rst_copy && !reset_seen) || lose) retrains <= retrains + 10'd1;
  end

  assign retrain_count = retrains;

  // ACTIVITY DIVIDER
  always_ff @(posedge clk) divider <= divider + 4'd1;

  assign activity = divider[3];

endmodule
