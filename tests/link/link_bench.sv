// Receiver, TU store, transmit queue and transmitter wired as at the top level, for the link testbench.
module link_bench (
  // Receive domain
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [47:0] rx_nibble,
  output logic [11:0] delay_loadn,
  output logic [11:0] delay_move,
  output logic [11:0] delay_direction,
  input  logic        link_fault,
  output logic        aligned,
  output logic [9:0]  retrain_count,
  output logic        header_error,
  output logic        payload_error,
  output logic        alignment_lost,
  output logic        store_overflow,
  output logic        rx_train_request,
  output logic        rx_return_aligned,
  output logic        activity,

  // Read domain (lane_clk)
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        fr_valid,
  output logic [47:0] fr_h0,
  output logic [47:0] fr_h1,
  output logic [31:0] fr_h2,
  output logic        fr_abort,
  output logic [8:0]  fr_nwords,
  input  logic        fr_pop,
  output logic        dw_valid,
  output logic [95:0] dw_data,
  output logic        dw_two,
  input  logic        dw_pop,

  // Transmit domain
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_train_rst,
  input  logic        txq_we,
  input  logic [48:0] txq_wdata,
  output logic        txq_wfull,
  output logic        txq_wreset,
  input  logic [15:0] retired,
  input  logic [15:0] fault_point,
  input  logic [7:0]  tag0,
  input  logic [7:0]  tag1,
  input  logic [1:0]  state0,
  input  logic [1:0]  state1,
  input  logic [15:0] expected,
  input  logic        rx_clock_present,
  output logic        rx_aligned_tx,
  output logic [9:0]  retrain_count_tx,
  output logic [47:0] tx_word,
  output logic        frame_sent,
  output logic        training,
  output logic        underrun,
  output logic        txq_reset
);

  // RECEIVER AND STORE
  logic        store_open, store_we, store_close, store_abort, store_idle;
  logic [8:0]  store_open_words;
  logic [47:0] store_data, store_h1;
  logic [31:0] store_h0, store_h2;
  logic [15:0] store_idle_seq;

  rx_link receiver (
    .clk              (rx_clk),
    .rst              (rx_rst),
    .rx_nibble        (rx_nibble),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .link_fault       (link_fault),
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
    .train_request    (rx_train_request),
    .return_aligned   (rx_return_aligned),
    .aligned          (aligned),
    .retrain_count    (retrain_count),
    .header_error     (header_error),
    .payload_error    (payload_error),
    .alignment_lost   (alignment_lost),
    .activity         (activity)
  );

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
    .wr_overflow   (store_overflow),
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

  // RECEIVE TO TRANSMIT
  logic train_request_tx, return_aligned_tx;

  cdc_pulse train_request_cross (
    .src_clk (rx_clk), .src_rst (rx_rst), .src_pulse (rx_train_request),
    .dst_clk (tx_clk), .dst_rst (tx_rst), .dst_pulse (train_request_tx)
  );

  cdc_pulse return_aligned_cross (
    .src_clk (rx_clk), .src_rst (rx_rst), .src_pulse (rx_return_aligned),
    .dst_clk (tx_clk), .dst_rst (tx_rst), .dst_pulse (return_aligned_tx)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_status_update;
  /* verilator lint_on UNUSEDSIGNAL */

  cdc_snapshot #(.WIDTH(11)) rx_status_cross (
    .src_clk    (rx_clk),
    .src_rst    (rx_rst),
    .src_data   ({aligned, retrain_count}),
    .dst_clk    (tx_clk),
    .dst_rst    (tx_rst),
    .dst_data   ({rx_aligned_tx, retrain_count_tx}),
    .dst_update (rx_status_update)
  );

  // TRANSMIT QUEUE AND TRANSMITTER
  // The packer fills the queue on tx_clk, so both sides run on that clock.
  logic [48:0] txq_rdata;
  logic        txq_rempty, txq_re;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(49), .DEPTH_LOG2(9)) transmit_queue (
    .wclk       (tx_clk),
    .wrst       (tx_rst),
    .we         (txq_we),
    .wdata      (txq_wdata),
    .wfull      (txq_wfull),
    .wlevel     (),
    .wreset_out (txq_wreset),
    .rclk       (tx_clk),
    .rrst       (txq_reset),
    .re         (txq_re),
    .rdata      (txq_rdata),
    .rempty     (txq_rempty),
    .rreset_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tx_link transmitter (
    .clk              (tx_clk),
    .rst              (tx_rst),
    .train_rst        (tx_train_rst),
    .txq_rdata        (txq_rdata),
    .txq_rempty       (txq_rempty),
    .txq_re           (txq_re),
    .txq_reset        (txq_reset),
    .train_request    (train_request_tx),
    .return_aligned   (return_aligned_tx),
    .retired          (retired),
    .fault_point      (fault_point),
    .tag0             (tag0),
    .tag1             (tag1),
    .state0           (state0),
    .state1           (state1),
    .expected         (expected),
    .rx_aligned       (rx_aligned_tx),
    .rx_clock_present (rx_clock_present),
    .retrain_count    (retrain_count_tx),
    .tx_word          (tx_word),
    .frame_sent       (frame_sent),
    .training         (training),
    .underrun         (underrun)
  );

endmodule
