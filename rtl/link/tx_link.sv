// Board-to-host transmitter: training, STATUS slots, RESULT words and fill.
module tx_link (
  input  logic        clk,                // tx_clk
  input  logic        rst,                // every transmit reset
  input  logic        train_rst,          // board reset or PLL_TX lock loss, within rst

  // Transmit queue read side
  input  logic [48:0] txq_rdata,          // {last word of frame, word}
  input  logic        txq_rempty,
  output logic        txq_re,
  output logic        txq_reset,          // read-side reset of the queue

  // From the receiver
  input  logic        train_request,
  input  logic        return_aligned,

  // STATUS fields
  input  logic [15:0] retired,
  input  logic [15:0] fault_point,
  input  logic [7:0]  tag0,
  input  logic [7:0]  tag1,
  input  logic [1:0]  state0,
  input  logic [1:0]  state1,
  input  logic [15:0] expected,
  input  logic        rx_aligned,
  input  logic        rx_clock_present,
  input  logic [9:0]  retrain_count,

  output logic [47:0] tx_word,
  output logic        frame_sent,
  output logic        training,
  output logic        underrun            // fill word inside a RESULT frame
);

  import link_pkg::training_nibble;
  import crc_pkg::crc16_w80;
  import crc_pkg::CRC16_INIT;

  localparam int TRAINING_WORDS = 2048;
  localparam int RELOCK_WORDS = 64;
  localparam int FLUSH_CYCLES = 8;

  // TRAINING
  // The queue is reset with every start of training, so the packer sends
  // again from the first frame that did not go out whole.
  //
  // A transmit reset without train_rst leaves the output gearing and the
  // host's word alignment intact. The pattern then runs on in sequence
  // through the reset and for RELOCK_WORDS after it, which is enough for
  // the host to find slot 0 again, and no return_aligned is awaited.
  logic [11:0] train_count;
  logic        train_done;                // minimum length sent
  logic        relock_done;
  logic        full_training;             // wait for return_aligned
  logic [2:0]  train_index;
  logic [3:0]  flush_count;

  assign train_done  = train_count == 12'(TRAINING_WORDS - 1);
  assign relock_done = train_count == 12'(RELOCK_WORDS - 1);

  always_ff @(posedge clk) begin
    if (train_rst) train_index <= '0;
    else if (rst || training) train_index <= train_index + 3'd1;

    if (rst || train_request) begin
      training      <= 1'b1;
      train_count   <= '0;
      full_training <= train_request || train_rst || (training && full_training);
      flush_count   <= 4'(FLUSH_CYCLES);
      txq_reset     <= 1'b1;
    end else begin
      txq_reset <= flush_count != '0;
      if (flush_count != '0) flush_count <= flush_count - 4'd1;
      if (training) begin
        if (!train_done) train_count <= train_count + 12'd1;
        if (full_training ? train_done && return_aligned : relock_done) training <= 1'b0;
      end
    end
  end

  // STATUS WORDS
  // The fields are taken once per period, in the next to last slot or while
  // training, so S0 and S1 always describe the same moment.
  localparam int SLOT_BITS = $clog2(sangay_pkg::STATUS_PERIOD);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(sangay_pkg::STATUS_PERIOD - 1);
  localparam logic [SLOT_BITS-1:0] CAPTURE_SLOT = SLOT_BITS'(sangay_pkg::STATUS_PERIOD - 3);

  logic [SLOT_BITS-1:0] slot;             // slot of the word loaded at this clock
  logic        slot_s0, slot_s1, slot_capture;
  logic [47:0] status_s0;
  logic [31:0] status_s1;
  logic [15:0] status_crc;

  always_ff @(posedge clk) begin
    if (training || slot_capture) begin
      status_s0 <= {retired, fault_point, tag0, tag1};
      status_s1 <= {state0, state1, rx_aligned, rx_clock_present, retrain_count, expected};
    end
    status_crc <= crc16_w80(CRC16_INIT, {status_s0, status_s1});
  end

  // WORD SELECT
  logic data_slot;
  logic in_frame;

  assign data_slot = !training && !slot_s0 && !slot_s1;
  assign txq_re    = data_slot && !txq_rempty;

  always_ff @(posedge clk) begin
    frame_sent <= 1'b0;
    underrun   <= 1'b0;

    if (rst || training) begin
      slot         <= '0;
      slot_s0      <= 1'b1;
      slot_s1      <= 1'b0;
      slot_capture <= 1'b0;
      in_frame     <= 1'b0;
      tx_word      <= {12{training_nibble(train_index)}};
    end else begin
      slot         <= slot + 1'b1;
      slot_s0      <= slot == LAST_SLOT;
      slot_s1      <= slot == '0;
      slot_capture <= slot == CAPTURE_SLOT;
      if (slot_s0) begin
        tx_word <= status_s0;
      end else if (slot_s1) begin
        tx_word <= {status_s1, status_crc};
      end else if (txq_re) begin
        tx_word    <= txq_rdata[47:0];
        frame_sent <= txq_rdata[48];
        in_frame   <= !txq_rdata[48];
      end else begin
        tx_word  <= '0;
        underrun <= in_frame;
      end
    end
  end

endmodule
