// Core on core_clk: admission, dispatch, table loading, reorder memory and RESULT packing.
module core_top
  import sangay_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,

  // TU store read side
  input  logic                     fr_valid,
  input  logic [47:0]              fr_h0,
  input  logic [47:0]              fr_h1,
  input  logic [31:0]              fr_h2,
  input  logic                     fr_abort,
  input  logic [8:0]               fr_nwords,
  output logic                     fr_pop,
  input  logic                     dw_valid,
  input  logic [47:0]              dw_data,
  output logic                     dw_pop,

  // lane units
  input  logic [LANES-1:0]         job_ready,
  output logic [LANES-1:0]         cin_we,
  output logic [LANES-1:0][7:0]    cin_addr,
  output logic [LANES-1:0][63:0]   cin_data,
  output logic [LANES-1:0]         job_valid,
  output lane_job_t [LANES-1:0]    job,
  input  logic [LANES-1:0]         res_valid,
  input  lane_result_t [LANES-1:0] res,
  output logic [LANES-1:0][7:0]    lout_addr,
  input  logic [LANES-1:0][63:0]   lout_data,
  output logic [LANES-1:0]         res_release,
  output logic                     tbl_we,
  output logic                     tbl_bank,
  output logic [8:0]               tbl_addr,
  output logic [15:0]              tbl_data,
  input  logic [LANES-1:0][1:0]    bank_busy,
  input  logic [LANES-1:0]         lane_lost,

  // receiver
  input  logic                     rx_fault,       // core_clk pulse
  output logic                     link_fault,     // core_clk pulse

  // transmit queue read side and frame_sent, on tx_clk
  input  logic                     tx_clk,
  input  logic                     tx_rst,
  input  logic                     txq_re,
  output logic [48:0]              txq_rdata,
  output logic                     txq_rempty,
  output logic                     txq_rreset,
  input  logic                     frame_sent,

  // STATUS fields and counter events
  output logic [79:0]              status_core,
  output logic                     ev_frame_admitted,
  output logic                     ev_result_sent,
  output logic                     ev_result_aborted,
  output logic                     ev_table_loaded,
  output logic                     ev_link_fault,
  output logic                     ev_header_invalid,
  output logic                     ev_budget_exhausted,
  output logic                     ev_table_held,
  output logic [LANES-1:0]         lane_busy,      // level, a lane holds a live job
  output logic [15:0]              latency_worst
);

  logic clk, rst;

  assign clk = core_clk;
  assign rst = core_rst;

  // FREE-RUNNING TIME
  logic [19:0] now;

  always_ff @(posedge clk) begin
    if (rst) now <= '0;
    else     now <= now + 20'd1;
  end

  // INTERCONNECT
  logic             assign_valid;
  logic [2:0]       assign_lane;
  logic [8:0]       assign_slot;
  logic             assign_bank;
  logic [LANES-1:0] lane_block, lane_live;
  logic [LANES-1:0][8:0] lane_load;
  logic [3:0]       assign_size;
  logic [1:0]       head_named, lane_named;

  logic             load_start, load_fail, load_bank, load_pop, load_done, load_ok;
  logic [7:0]       load_tag;
  logic [1:0]       bank_valid, bank_loading;
  logic [1:0][7:0]  bank_tag;
  logic [1:0]       bank_in_use;

  logic             front_req, front_grant;
  logic [8:0]       front_slot;
  logic [3:0]       front_code;
  logic             copy_req;
  logic [8:0]       copy_slot;
  logic [3:0]       copy_code;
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
  logic [11:0]      level_waddr, level_raddr;
  logic [63:0]      level_wdata, level_rdata;
  logic             result_we;
  logic [8:0]       result_waddr;
  logic [163:0]     result_wdata, result_rdata;
  logic [8:0]       fetch_raddr;
  logic [3:0]       status_rdata;
  logic [35:0]      info_pack_rdata;

  logic [15:0]      expected, fault_point, retired;
  logic             link_fault_event, admitted_event, header_invalid_event;
  logic             sent_event, aborted_event, ran_out_event, held_event;

  logic [7:0]       cin_addr_common;
  logic [63:0]      cin_data_common;
  lane_job_t        job_common;

  for (genvar l = 0; l < LANES; l++) begin : g_fanout
    assign cin_addr[l] = cin_addr_common;
    assign cin_data[l] = cin_data_common;
    assign job[l]      = job_common;
  end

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

  // ADMISSION AND DISPATCH
  core_front u_front (
    .clk               (clk),
    .rst               (rst),
    .now               (now),
    .fr_valid          (fr_valid),
    .fr_h0             (fr_h0),
    .fr_h1             (fr_h1),
    .fr_h2             (fr_h2),
    .fr_abort          (fr_abort),
    .fr_nwords         (fr_nwords),
    .fr_pop            (fr_pop),
    .dw_valid          (dw_valid),
    .dw_data           (dw_data),
    .dw_pop            (dw_pop),
    .job_ready         (job_ready),
    .lane_lost         (lane_lost),
    .lane_block        (lane_block),
    .lane_load         (lane_load),
    .cin_we            (cin_we),
    .cin_addr          (cin_addr_common),
    .cin_data          (cin_data_common),
    .job_valid         (job_valid),
    .job               (job_common),
    .assign_valid      (assign_valid),
    .assign_lane       (assign_lane),
    .assign_slot       (assign_slot),
    .assign_bank       (assign_bank),
    .assign_size       (assign_size),
    .load_start        (load_start),
    .load_fail         (load_fail),
    .load_bank         (load_bank),
    .load_tag          (load_tag),
    .load_pop          (load_pop),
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
    .expected          (expected),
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
    .lane_lost_any (|lane_lost),
    .dw_valid      (dw_valid),
    .dw_data       (dw_data),
    .dw_pop        (load_pop),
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
    .res_valid    (res_valid),
    .res          (res),
    .lout_data    (lout_data),
    .lout_addr    (lout_addr),
    .res_release  (res_release),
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
    .abort_req    (abort_req),
    .abort_slot   (abort_slot),
    .abort_grant  (abort_grant),
    .ev_ran_out   (ran_out_event)
  );

  // STATUS PORT
  // Copy completions win, then admission, then lane-loss aborts. Admission
  // goes before aborts so that a record's pending code is always written
  // before the abort of its TU. The write is registered, and the packer sees
  // the commit pointer one clock later still, so it never polls a status code
  // before it lands.
  logic       status_we;
  logic [8:0] status_waddr;
  logic [3:0] status_wdata;
  logic [9:0] commit_seen;

  assign front_grant = front_req && !copy_req;
  assign abort_grant = abort_req && !copy_req && !front_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_we      <= 1'b0;
      status_waddr   <= '0;
      status_wdata   <= '0;
      commit_seen    <= '0;
    end else begin
      status_we      <= copy_req || abort_req || front_req;
      status_waddr   <= copy_req ? copy_slot : front_req ? front_slot : abort_slot;
      status_wdata   <= copy_req ? copy_code : front_req ? front_code : ST_ABORT_LANE;
      commit_seen    <= commit_ptr;
    end
  end

  // RECORD MEMORIES
  core_ram #(.WIDTH(4), .DEPTH(WINDOW_FRAMES)) u_status (
    .clk (clk), .we (status_we), .waddr (status_waddr), .wdata (status_wdata),
    .raddr (fetch_raddr), .rdata (status_rdata)
  );

  // two copies of the record info, one per reader
  core_ram #(.WIDTH(36), .DEPTH(WINDOW_FRAMES)) u_info_pack (
    .clk (clk), .we (info_we), .waddr (info_waddr), .wdata (info_wdata),
    .raddr (fetch_raddr), .rdata (info_pack_rdata)
  );

  core_ram #(.WIDTH(36), .DEPTH(WINDOW_FRAMES)) u_info_copy (
    .clk (clk), .we (info_we), .waddr (info_waddr), .wdata (info_wdata),
    .raddr (info_copy_raddr), .rdata (info_copy_rdata)
  );

  core_ram #(.WIDTH(164), .DEPTH(WINDOW_FRAMES)) u_result (
    .clk (clk), .we (result_we), .waddr (result_waddr), .wdata (result_wdata),
    .raddr (fetch_raddr), .rdata (result_rdata)
  );

  // 12,288 level slots, four to a word
  core_level_ram u_levels (
    .clk (clk), .we (level_we), .waddr (level_waddr), .wdata (level_wdata),
    .raddr (level_raddr), .rdata (level_rdata)
  );

  // TRANSMIT QUEUE
  logic        txq_we;
  logic [48:0] txq_wdata;
  logic [9:0]  txq_wlevel;
  logic        txq_wreset;
  logic        unused_txq_full;                  // space is checked by level before each frame
  logic        sent_pulse;

  async_fifo #(.WIDTH(49), .DEPTH_LOG2(9)) u_txq (
    .wclk       (clk),
    .wrst       (rst),
    .we         (txq_we),
    .wdata      (txq_wdata),
    .wfull      (unused_txq_full),
    .wlevel     (txq_wlevel),
    .wreset_out (txq_wreset),
    .rclk       (tx_clk),
    .rrst       (tx_rst),
    .re         (txq_re),
    .rdata      (txq_rdata),
    .rempty     (txq_rempty),
    .rreset_out (txq_rreset)
  );

  cdc_pulse u_sent_sync (
    .src_clk   (tx_clk),
    .src_rst   (tx_rst),
    .src_pulse (frame_sent),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_pulse (sent_pulse)
  );

  // PACKER
  core_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .now           (now),
    .commit_ptr    (commit_seen),
    .fetch_raddr   (fetch_raddr),
    .status_rdata  (status_rdata),
    .info_rdata    (info_pack_rdata),
    .result_rdata  (result_rdata),
    .level_raddr   (level_raddr),
    .level_rdata   (level_rdata),
    .txq_we        (txq_we),
    .txq_wdata     (txq_wdata),
    .txq_wlevel    (txq_wlevel),
    .txq_wreset    (txq_wreset),
    .sent_pulse    (sent_pulse),
    .free_valid    (free_valid),
    .free_words    (free_words),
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
    if (rst) status_core <= {16'hFFFF, 16'hFFFF, 48'd0};
    else     status_core <= {retired, fault_point, bank_tag[0], bank_tag[1],
                             bank_state[0], bank_state[1], expected, 12'd0};
  end

  // COUNTER EVENTS
  core_event u_ev_admitted (.clk (clk), .rst (rst), .event_in (admitted_event),       .pulse (ev_frame_admitted));
  core_event u_ev_sent     (.clk (clk), .rst (rst), .event_in (sent_event),           .pulse (ev_result_sent));
  core_event u_ev_aborted  (.clk (clk), .rst (rst), .event_in (aborted_event),        .pulse (ev_result_aborted));
  core_event u_ev_table    (.clk (clk), .rst (rst), .event_in (load_done && load_ok), .pulse (ev_table_loaded));
  core_event u_ev_fault    (.clk (clk), .rst (rst), .event_in (link_fault_event),     .pulse (ev_link_fault));
  core_event u_ev_header   (.clk (clk), .rst (rst), .event_in (header_invalid_event), .pulse (ev_header_invalid));
  core_event u_ev_ran_out  (.clk (clk), .rst (rst), .event_in (ran_out_event),        .pulse (ev_budget_exhausted));
  core_event u_ev_held     (.clk (clk), .rst (rst), .event_in (held_event),           .pulse (ev_table_held));

  always_ff @(posedge clk) begin
    if (rst) lane_busy <= '0;
    else     lane_busy <= lane_live;
  end

endmodule
