// Four-state check that core_top drives no unknown control output after reset.
`timescale 1ns/1ps

module tb_core_x;
  import sangay_pkg::*;

  logic                     core_clk = 1'b0;
  logic                     tx_clk = 1'b0;
  logic                     core_rst, tx_rst;
  logic                     fr_valid, fr_abort, fr_pop;
  logic [47:0]              fr_h0, fr_h1;
  logic [31:0]              fr_h2;
  logic [8:0]               fr_nwords;
  logic                     dw_valid, dw_pop;
  logic [47:0]              dw_data;
  logic [LANES-1:0]         job_ready, cin_we, job_valid, res_valid, res_release, lane_lost;
  logic [LANES-1:0][7:0]    cin_addr, lout_addr;
  logic [LANES-1:0][63:0]   cin_data, lout_data;
  lane_job_t [LANES-1:0]    job;
  lane_result_t [LANES-1:0] res;
  logic                     tbl_we, tbl_bank;
  logic [8:0]               tbl_addr;
  logic [15:0]              tbl_data;
  logic [LANES-1:0][1:0]    bank_busy;
  logic                     rx_fault, link_fault;
  logic                     txq_re, txq_rempty, txq_rreset, frame_sent;
  logic [48:0]              txq_rdata;
  logic [79:0]              status_core;
  logic                     ev_frame_admitted, ev_result_sent, ev_result_aborted, ev_table_loaded;
  logic                     ev_link_fault, ev_header_invalid, ev_budget_exhausted, ev_table_held;
  logic [LANES-1:0]         lane_busy;
  logic [15:0]              latency_worst;

  core_top dut (.*);

  always #3.333 core_clk = ~core_clk;
  always #3.347 tx_clk = ~tx_clk;

  int errors = 0;
  int frames = 0;
  int words = 0;

  // CONTROL OUTPUTS
  logic [LANES*4+15:0] controls;

  assign controls = {fr_pop, dw_pop, cin_we, job_valid, res_release, lout_addr[0][0], tbl_we, link_fault,
                     txq_rempty, txq_rreset, ev_frame_admitted, ev_result_sent, ev_result_aborted,
                     ev_table_loaded, ev_link_fault, ev_header_invalid, ev_budget_exhausted, ev_table_held,
                     lane_busy[0]};

  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && ($isunknown(controls) || $isunknown(status_core))) begin
      if (errors < 5) $display("unknown control output at %0t: %b", $time, controls);
      errors++;
    end
  end

  // transmitter: read every word, count frames
  assign txq_re = !txq_rempty && !tx_rst;

  always @(posedge tx_clk) begin
    frame_sent <= 1'b0;
    if (txq_re) begin
      words++;
      if ($isunknown(txq_rdata)) begin
        if (errors < 5) $display("unknown queue word at %0t", $time);
        errors++;
      end
      if (txq_rdata[48]) begin
        frames++;
        frame_sent <= 1'b1;
      end
    end
  end

  // TU STORE: IDLE frames that open sequence gaps
  task automatic send_idle(input int next);
    @(posedge core_clk);
    fr_h0     <= {SYNC, FT_IDLE, 12'd0, 16'(next)};
    fr_valid  <= 1'b1;
    do @(posedge core_clk); while (!fr_pop);
    fr_valid  <= 1'b0;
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
    dw_valid   = 1'b0;
    dw_data    = '0;
    job_ready  = '0;
    res_valid  = '0;
    res        = '0;
    lout_data  = '0;
    bank_busy  = '0;
    lane_lost  = '0;
    rx_fault   = 1'b0;
    frame_sent = 1'b0;
    repeat (12) @(posedge core_clk);
    core_rst <= 1'b0;
    tx_rst   <= 1'b0;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    send_idle(0);
    send_idle(5);
    send_idle(20);
    repeat (400) @(posedge core_clk);

    if (frames != 20) begin
      $display("%0d RESULT frames, expected 20", frames);
      errors++;
    end
    if (status_core[79:64] != 16'd19 || status_core[27:12] != 16'd20) begin
      $display("STATUS retired %0d and E %0d, expected 19 and 20", status_core[79:64], status_core[27:12]);
      errors++;
    end
    if (errors == 0) $display("PASS x_check (%0d frames, %0d words)", frames, words);
    else             $display("FAIL x_check");
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
