// Core: admission, dispatch and table loading on lane_clk, RESULT packing on tx_clk.
module core_top
  import sangay_pkg::*;
(
  input  logic                     clk,            // lane_clk
  input  logic                     core_rst,
  input  logic                     tx_clk,
  input  logic                     txc_rst,        // core reset synchronized onto tx_clk
  input  logic                     tx_rst,         // transmit queue flush

  // TU store read side
  input  logic                     fr_valid,
  input  logic [47:0]              fr_h0,
  input  logic [47:0]              fr_h1,
  input  logic [31:0]              fr_h2,
  input  logic                     fr_abort,
  input  logic [8:0]               fr_nwords,
  input  logic [19:0]              fr_time,        // time of the frame's commit
  output logic                     fr_pop,
  input  logic                     dw_valid,
  input  logic [95:0]              dw_data,
  input  logic                     dw_two,
  output logic                     dw_pop,
  output logic [19:0]              now,            // free-running lane_clk time
  input  logic [15:0]              store_expected, // E over every frame committed to the TU store

  // lanes, through the top-level pipeline stages
  output logic [LANES-1:0]         cin_we,
  output logic [6:0]               cin_addr,
  output logic [127:0]             cin_data,
  output logic [LANES-1:0]         job_valid,
  output lane_job_t                job,
  input  logic [LANES-1:0]         half_free,
  input  logic [LANES-1:0]         lane_up,
  input  logic [LANES-1:0]         lane_lost,
  input  logic [LANES-1:0][1:0]    bank_busy,
  input  logic [LANES-1:0]         res_ready,
  input  logic [LANES-1:0]         res_empty,
  input  logic [LANES-1:0][7:0]    res_beats,
  output logic [LANES-1:0]         res_grant,
  input  logic [LANES-1:0]         res_valid,
  input  logic [LANES-1:0]         res_last,
  input  logic [LANES-1:0][127:0]  res_data,
  output logic                     tbl_we,
  output logic                     tbl_bank,
  output logic [8:0]               tbl_addr,
  output logic [15:0]              tbl_data,

  // receiver
  input  logic                     rx_fault,       // clk pulse
  output logic                     link_fault,     // clk pulse

  // transmit queue read side and frame_sent, on tx_clk
  input  logic                     txq_re,
  output logic [48:0]              txq_rdata,
  output logic                     txq_rempty,
  input  logic                     frame_sent,

  // STATUS fields, the retired count on tx_clk
  output logic [63:0]              status_core,
  output logic [15:0]              retired,

  // counter events, clk pulses except the two on tx_clk
  output logic                     ev_frame_admitted,
  output logic                     ev_result_sent,       // tx_clk
  output logic                     ev_result_aborted,    // tx_clk
  output logic                     ev_table_loaded,
  output logic                     ev_link_fault,
  output logic                     ev_header_invalid,
  output logic                     ev_budget_exhausted,
  output logic                     ev_table_held,
  output logic [LANES-1:0]         lane_busy,            // level, a lane holds a live job
  output logic [15:0]              latency_worst         // tx_clk, in lane_clk periods
);

  // RESET HANDSHAKE
  // The record side on clk and the packer's pointers on tx_clk restart
  // together: each is held in reset while the other is.
  logic rst, txc_rst_at_core, core_rst_at_tx, tx_core_rst;

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_txc_rst_core (.clk(clk), .rst(1'b0), .d(txc_rst), .q(txc_rst_at_core));
  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_tx (.clk(tx_clk), .rst(1'b0), .d(core_rst), .q(core_rst_at_tx));

  always_ff @(posedge clk) rst <= core_rst || txc_rst_at_core;
  always_ff @(posedge tx_clk) tx_core_rst <= txc_rst || core_rst_at_tx;

  // FREE-RUNNING TIME
  // The packer reads the time through its Gray code.
  logic [19:0] now_gray;

  always_ff @(posedge clk) begin
    if (rst) begin
      now      <= '0;
      now_gray <= '0;
    end else begin
      now      <= now + 20'd1;
      now_gray <= (now + 20'd1) ^ ((now + 20'd1) >> 1);
    end
  end

  // INTERCONNECT
  logic             assign_valid;
  logic [2:0]       assign_lane;
  logic [8:0]       assign_slot;
  logic             assign_bank;
  logic [3:0]       assign_size;
  logic [LANES-1:0] lane_block, lane_live;
  logic [LANES-1:0][8:0] lane_load;
  logic [1:0]       head_named, lane_named;

  logic             load_start, load_fail, load_bank, load_done, load_ok;
  logic [7:0]       load_tag;
  logic             ld_valid, ld_pop;
  logic [47:0]      ld_data;
  logic [1:0]       bank_valid, bank_loading;
  logic [1:0][7:0]  bank_tag;
  logic [1:0]       bank_in_use;

  logic             front_req, front_grant;
  logic [8:0]       front_slot;
  logic [3:0]       front_code;
  logic             copy_req;
  logic [8:0]       copy_slot;
  logic [3:0]       copy_code, copy_size, abort_size;
  logic             abort_req, abort_grant;
  logic [8:0]       abort_slot;

  logic             info_we;
  logic [8:0]       info_waddr;
  logic [35:0]      info_wdata;
  logic [8:0]       info_copy_raddr;
  logic [35:0]      info_copy_rdata;
  logic [9:0]       commit_ptr;
  logic             free_valid;
  logic [8:0]       free_words;

  logic             level_we;
  logic [10:0]      level_waddr;
  logic [127:0]     level_wdata;
  logic             result_we;
  logic [8:0]       result_waddr;
  logic [163:0]     result_wdata;

  logic [9:0]       final_gray, retire_gray;
  logic [8:0]       rec_raddr;
  logic [3:0]       status_rdata;
  logic [35:0]      info_pack_rdata;
  logic [163:0]     result_rdata;
  logic [10:0]      level_raddr;
  logic [127:0]     level_rdata;

  logic [15:0]      fault_point;
  logic             link_fault_event, admitted_event, header_invalid_event;
  logic             ran_out_event, held_event;
  logic             sent_event, aborted_event;

  // Registered. A TABLE reaches the head at least a stream length after the
  // last TU ahead of it was staged, so the clock of delay never lets a load
  // start early.
  logic [1:0] lanes_busy;

  always_comb begin
    lanes_busy = '0;
    for (int l = 0; l < LANES; l++) lanes_busy = lanes_busy | bank_busy[l];
  end

  always_ff @(posedge clk) begin
    if (rst) bank_in_use <= '0;
    else     bank_in_use <= lane_named | head_named | lanes_busy;
  end

  assign link_fault = link_fault_event;

  // registered once, as the front sees lane_lost
  logic lane_lost_any;

  always_ff @(posedge clk) begin
    if (rst) lane_lost_any <= 1'b0;
    else     lane_lost_any <= |lane_lost;
  end

  // ADMISSION AND DISPATCH
  core_front u_front (
    .clk               (clk),
    .rst               (rst),
    .fr_time           (fr_time),
    .fr_valid          (fr_valid),
    .fr_h0             (fr_h0),
    .fr_h1             (fr_h1),
    .fr_h2             (fr_h2),
    .fr_abort          (fr_abort),
    .fr_nwords         (fr_nwords),
    .fr_pop            (fr_pop),
    .dw_valid          (dw_valid),
    .dw_data           (dw_data),
    .dw_two            (dw_two),
    .dw_pop            (dw_pop),
    .load_valid        (ld_valid),
    .load_data         (ld_data),
    .load_pop          (ld_pop),
    .half_free         (half_free),
    .lane_up           (lane_up),
    .lane_lost         (lane_lost),
    .lane_block        (lane_block),
    .lane_load         (lane_load),
    .cin_we            (cin_we),
    .cin_addr          (cin_addr),
    .cin_data          (cin_data),
    .job_valid         (job_valid),
    .job               (job),
    .assign_valid      (assign_valid),
    .assign_lane       (assign_lane),
    .assign_slot       (assign_slot),
    .assign_bank       (assign_bank),
    .assign_size       (assign_size),
    .load_start        (load_start),
    .load_fail         (load_fail),
    .load_bank         (load_bank),
    .load_tag          (load_tag),
    .load_done         (load_done),
    .load_ok           (load_ok),
    .bank_valid        (bank_valid),
    .bank_tag          (bank_tag),
    .head_named        (head_named),
    .st_req            (front_req),
    .st_slot           (front_slot),
    .st_code           (front_code),
    .st_grant          (front_grant),
    .info_we           (info_we),
    .info_waddr        (info_waddr),
    .info_wdata        (info_wdata),
    .commit_ptr        (commit_ptr),
    .free_valid        (free_valid),
    .free_words        (free_words),
    .rx_fault          (rx_fault),
    .fault_point       (fault_point),
    .link_fault        (link_fault_event),
    .ev_frame_admitted (admitted_event),
    .ev_header_invalid (header_invalid_event)
  );

  // TABLE LOADER
  core_loader u_loader (
    .clk           (clk),
    .rst           (rst),
    .start         (load_start),
    .fail          (load_fail),
    .cmd_bank      (load_bank),
    .cmd_tag       (load_tag),
    .bank_in_use   (bank_in_use),
    .lane_lost_any (lane_lost_any),
    .dw_valid      (ld_valid),
    .dw_data       (ld_data),
    .dw_pop        (ld_pop),
    .done          (load_done),
    .done_ok       (load_ok),
    .held          (held_event),
    .tbl_we        (tbl_we),
    .tbl_bank      (tbl_bank),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .bank_valid    (bank_valid),
    .bank_loading  (bank_loading),
    .bank_tag      (bank_tag)
  );

  // LANE RESULTS
  core_reorder u_reorder (
    .clk          (clk),
    .rst          (rst),
    .assign_valid (assign_valid),
    .assign_lane  (assign_lane),
    .assign_slot  (assign_slot),
    .assign_bank  (assign_bank),
    .assign_size  (assign_size),
    .lane_lost    (lane_lost),
    .lane_up      (lane_up),
    .res_ready    (res_ready),
    .res_empty    (res_empty),
    .res_beats    (res_beats),
    .res_grant    (res_grant),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .lane_block   (lane_block),
    .lane_live    (lane_live),
    .lane_load    (lane_load),
    .named        (lane_named),
    .info_raddr   (info_copy_raddr),
    .info_rdata   (info_copy_rdata),
    .level_we     (level_we),
    .level_waddr  (level_waddr),
    .level_wdata  (level_wdata),
    .result_we    (result_we),
    .result_waddr (result_waddr),
    .result_wdata (result_wdata),
    .copy_req     (copy_req),
    .copy_slot    (copy_slot),
    .copy_code    (copy_code),
    .copy_size    (copy_size),
    .abort_req    (abort_req),
    .abort_slot   (abort_slot),
    .abort_size   (abort_size),
    .abort_grant  (abort_grant),
    .ev_ran_out   (ran_out_event)
  );

  // RECORD MEMORIES
  core_records u_records (
    .clk             (clk),
    .rst             (rst),
    .front_req       (front_req),
    .front_slot      (front_slot),
    .front_code      (front_code),
    .front_grant     (front_grant),
    .copy_req        (copy_req),
    .copy_slot       (copy_slot),
    .copy_code       (copy_code),
    .copy_size       (copy_size),
    .abort_req       (abort_req),
    .abort_slot      (abort_slot),
    .abort_size      (abort_size),
    .abort_grant     (abort_grant),
    .info_we         (info_we),
    .info_waddr      (info_waddr),
    .info_wdata      (info_wdata),
    .info_copy_raddr (info_copy_raddr),
    .info_copy_rdata (info_copy_rdata),
    .commit_ptr      (commit_ptr),
    .level_we        (level_we),
    .level_waddr     (level_waddr),
    .level_wdata     (level_wdata),
    .result_we       (result_we),
    .result_waddr    (result_waddr),
    .result_wdata    (result_wdata),
    .final_gray      (final_gray),
    .retire_gray     (retire_gray),
    .free_valid      (free_valid),
    .free_words      (free_words),
    .tx_clk          (tx_clk),
    .rec_raddr       (rec_raddr),
    .status_rdata    (status_rdata),
    .info_rdata      (info_pack_rdata),
    .result_rdata    (result_rdata),
    .level_raddr     (level_raddr),
    .level_rdata     (level_rdata)
  );

  // PACKER AND TRANSMIT QUEUE
  core_packer u_packer (
    .clk           (tx_clk),
    .txc_rst       (tx_core_rst),
    .tx_rst        (tx_rst),
    .now_gray      (now_gray),
    .final_gray    (final_gray),
    .rec_raddr     (rec_raddr),
    .status_rdata  (status_rdata),
    .info_rdata    (info_pack_rdata),
    .result_rdata  (result_rdata),
    .level_raddr   (level_raddr),
    .level_rdata   (level_rdata),
    .txq_re        (txq_re),
    .txq_rdata     (txq_rdata),
    .txq_rempty    (txq_rempty),
    .frame_sent    (frame_sent),
    .retire_gray   (retire_gray),
    .retired       (retired),
    .ev_sent       (sent_event),
    .ev_aborted    (aborted_event),
    .latency_worst (latency_worst)
  );

  // STATUS FIELDS
  logic [1:0] bank_state [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    always_comb begin
      if (bank_loading[b])     bank_state[b] = 2'd1;
      else if (!bank_valid[b]) bank_state[b] = 2'd0;
      else if (bank_in_use[b]) bank_state[b] = 2'd2;
      else                     bank_state[b] = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) status_core <= {16'hFFFF, 48'd0};
    else     status_core <= {fault_point, bank_tag[0], bank_tag[1],
                             bank_state[0], bank_state[1], store_expected, 12'd0};
  end

  // COUNTER EVENTS
  // One registered pulse per event. The crossing into the control domain
  // sums them, so they need no spacing here.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame_admitted   <= 1'b0;
      ev_table_loaded     <= 1'b0;
      ev_link_fault       <= 1'b0;
      ev_header_invalid   <= 1'b0;
      ev_budget_exhausted <= 1'b0;
      ev_table_held       <= 1'b0;
    end else begin
      ev_frame_admitted   <= admitted_event;
      ev_table_loaded     <= load_done && load_ok;
      ev_link_fault       <= link_fault_event;
      ev_header_invalid   <= header_invalid_event;
      ev_budget_exhausted <= ran_out_event;
      ev_table_held       <= held_event;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_core_rst) begin
      ev_result_sent    <= 1'b0;
      ev_result_aborted <= 1'b0;
    end else begin
      ev_result_sent    <= sent_event;
      ev_result_aborted <= aborted_event;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) lane_busy <= '0;
    else     lane_busy <= lane_live;
  end

endmodule
