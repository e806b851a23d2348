// Four-state check that core_top drives no unknown output after reset and sends whole frames.
`timescale 1ns/1ps

module tb_core_x;
  import sangay_pkg::*;

  logic                     clk = 1'b0;
  logic                     tx_clk = 1'b0;
  logic                     core_rst, tx_rst, txc_rst;
  logic                     fr_valid, fr_abort, fr_pop;
  logic [47:0]              fr_h0, fr_h1;
  logic [31:0]              fr_h2;
  logic [8:0]               fr_nwords;
  logic [19:0]              fr_time, now;
  logic [15:0]              store_expected;
  logic                     dw_valid, dw_two, dw_pop;
  logic [95:0]              dw_data;
  logic [LANES-1:0]         cin_we, job_valid;
  logic [6:0]               cin_addr;
  logic [127:0]             cin_data;
  lane_job_t                job;
  logic [LANES-1:0]         half_free, lane_up, lane_lost;
  logic [LANES-1:0][1:0]    bank_busy;
  logic [LANES-1:0]         res_ready, res_empty, res_grant, res_valid, res_last;
  logic [LANES-1:0][7:0]    res_beats;
  logic [LANES-1:0][127:0]  res_data;
  logic                     tbl_we, tbl_bank;
  logic [8:0]               tbl_addr;
  logic [15:0]              tbl_data;
  logic                     rx_fault, link_fault;
  logic                     txq_re, txq_rempty, frame_sent;
  logic [48:0]              txq_rdata;
  logic [63:0]              status_core;
  logic [15:0]              retired;
  logic                     ev_frame_admitted, ev_result_sent, ev_result_aborted, ev_table_loaded;
  logic                     ev_link_fault, ev_header_invalid, ev_budget_exhausted, ev_table_held;
  logic [LANES-1:0]         lane_busy;
  logic [15:0]              latency_worst;

  core_top dut (.*);

  // E of the TU store, which this bench does not model, follows admission
  assign store_expected = dut.u_front.expected;

  always #5.556 clk = ~clk;
  always #3.343 tx_clk = ~tx_clk;

  logic [1:0] txc_sync = 2'b11;

  always @(posedge tx_clk) txc_sync <= {txc_sync[0], core_rst};
  assign txc_rst = txc_sync[1];

  int errors = 0;
  int frames = 0;
  int words = 0;
  int bad_frames = 0;
  int statuses [16];

  // CONTROL OUTPUTS
  logic [4 * LANES + 10:0] controls;
  logic [19:0]             tx_controls;
  logic                    checking = 1'b0;

  assign controls    = {fr_pop, dw_pop, cin_we, job_valid, res_grant, tbl_we, link_fault, ev_frame_admitted,
                        ev_table_loaded, ev_link_fault, ev_header_invalid, ev_budget_exhausted, ev_table_held,
                        lane_busy};
  assign tx_controls = {txq_rempty, ev_result_sent, ev_result_aborted, retired, txq_re};

  always @(posedge clk) begin
    if (checking && ($isunknown(controls) || $isunknown(status_core))) begin
      if (errors < 5) $display("unknown lane_clk output at %0t: %b %h", $time, controls, status_core);
      errors++;
    end
  end

  always @(posedge tx_clk) begin
    if (checking && $isunknown(tx_controls)) begin
      if (errors < 5) $display("unknown tx_clk output at %0t: %b", $time, tx_controls);
      errors++;
    end
  end

  // TRANSMITTER: every word read, frames counted and checked for R0
  logic in_frame = 1'b0;
  int   frame_words = 0;

  assign txq_re = !txq_rempty && !tx_rst;

  always @(posedge tx_clk) begin
    frame_sent <= 1'b0;
    if (txq_re) begin
      words++;
      if ($isunknown(txq_rdata)) begin
        if (errors < 5) $display("unknown queue word at %0t", $time);
        errors++;
      end
      if (!in_frame) begin
        if (txq_rdata[47:30] != {SYNC, 2'b10} || txq_rdata[15:0] != 16'(frames)) bad_frames++;
        statuses[txq_rdata[29:26]]++;
      end
      frame_words = in_frame ? frame_words + 1 : 1;
      in_frame    = !txq_rdata[48];
      if (txq_rdata[48]) begin
        if (frame_words != 4) bad_frames++;
        frames++;
        frame_sent <= 1'b1;
      end
    end
  end

  // LANES: every job comes back empty after 20 clocks, two beats one clock after the grant
  int         wait_left [LANES];
  logic [8:0] job_slot [LANES];
  int         beat_at [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      half_free[l] <= 1'b0;
      res_valid[l] <= 1'b0;
      res_last[l]  <= 1'b0;
      res_data[l]  <= '0;
      if (core_rst) begin
        wait_left[l] = 0;
        beat_at[l]   = -1;
        res_ready[l] <= 1'b0;
      end else begin
        if (job_valid[l]) begin
          job_slot[l]  = job.slot;
          wait_left[l] = 20;
        end
        if (wait_left[l] > 0) begin
          wait_left[l]--;
          if (wait_left[l] == 0) begin
            res_ready[l] <= 1'b1;
            half_free[l] <= 1'b1;
          end
        end
        if (res_grant[l]) begin
          res_ready[l] <= 1'b0;
          beat_at[l]   = 1;
        end else if (beat_at[l] == 1) begin
          res_valid[l] <= 1'b1;
          res_data[l]  <= (128'h1234 << 52) | 128'd1;
          beat_at[l]   = 2;
        end else if (beat_at[l] == 2) begin
          res_valid[l] <= 1'b1;
          res_last[l]  <= 1'b1;
          res_data[l]  <= {82'd0, job_slot[l], 37'd0};
          beat_at[l]   = -1;
        end
      end
    end
  end

  logic [4:0] up_count;

  always @(posedge clk) begin
    if (core_rst) up_count <= '0;
    else if (up_count != 5'd16) up_count <= up_count + 5'd1;
  end

  assign lane_up   = {LANES{up_count == 5'd16}};
  assign lane_lost = '0;
  assign bank_busy = '0;
  assign res_empty = '1;
  assign res_beats = {LANES{8'd2}};

  // TU STORE
  task automatic send_frame(input logic [47:0] h0, input logic [47:0] h1, input int pairs, input logic two_last,
                            input int kind);
    @(posedge clk);
    fr_h0     <= h0;
    fr_h1     <= h1;
    fr_h2     <= '0;
    fr_nwords <= 9'(2 * pairs - (two_last ? 0 : 1));
    fr_time   <= now;
    fr_valid  <= 1'b1;
    for (int p = 0; p < pairs; p++) begin
      dw_valid <= 1'b1;
      dw_two   <= (p < pairs - 1) || two_last;
      for (int k = 0; k < 6; k++) begin
        int s;
        s = 6 * p + k;
        dw_data[16 * k +: 16] <= (kind == 0 && s < TABLE_SLOTS) ? 16'(s * 7 + 1) : 16'd0;
      end
      do @(posedge clk); while (!dw_pop);
    end
    dw_valid <= 1'b0;
    while (!fr_pop) @(posedge clk);
    fr_valid <= 1'b0;
  endtask

  initial begin
    core_rst   = 1'b1;
    tx_rst     = 1'b1;
    fr_valid   = 1'b0;
    fr_h0      = '0;
    fr_h1      = '0;
    fr_h2      = '0;
    fr_abort   = 1'b0;
    fr_nwords  = '0;
    fr_time    = '0;
    dw_valid   = 1'b0;
    dw_two     = 1'b0;
    dw_data    = '0;
    res_ready  = '0;
    res_valid  = '0;
    res_last   = '0;
    res_data   = '0;
    half_free  = '0;
    rx_fault   = 1'b0;
    frame_sent = 1'b0;
    for (int s = 0; s < 16; s++) statuses[s] = 0;
    repeat (12) @(posedge clk);
    core_rst <= 1'b0;
    tx_rst   <= 1'b0;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // TABLE of 111 words, an all-zero 4x4 TU of 6 words, IDLE gaps
    send_frame({SYNC, FT_TABLE, 12'd112, 16'd0}, {8'd1, 1'b0, 39'd0}, 56, 1'b0, 0);
    send_frame({SYNC, FT_TU, 12'd6, 16'd1}, {8'd1, 3'd2, 3'd2, 3'd2, 3'd2, 2'd0, 6'd30, 16'd1000, 4'd0}, 3, 1'b1, 1);
    send_frame({SYNC, FT_IDLE, 12'd0, 16'd5}, '0, 0, 1'b1, 1);
    send_frame({SYNC, FT_IDLE, 12'd0, 16'd20}, '0, 0, 1'b1, 1);
    repeat (3000) @(posedge clk);

    if (frames != 20 || bad_frames != 0) begin
      $display("%0d RESULT frames, %0d malformed, expected 20 whole ones", frames, bad_frames);
      errors++;
    end
    if (statuses[ST_TABLE_OK] != 1 || statuses[ST_OK_EMPTY] != 1 || statuses[ST_ABORT_LINK] != 18) begin
      $display("statuses: %0d TABLE_OK, %0d OK_EMPTY, %0d ABORT_LINK, expected 1, 1 and 18",
               statuses[ST_TABLE_OK], statuses[ST_OK_EMPTY], statuses[ST_ABORT_LINK]);
      errors++;
    end
    if (retired != 16'd19 || status_core[27:12] != 16'd20) begin
      $display("retired %0d and E %0d, expected 19 and 20", retired, status_core[27:12]);
      errors++;
    end
    if (errors == 0) $display("PASS x_check (%0d frames, %0d words)", frames, words);
    else             $display("FAIL x_check");
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
