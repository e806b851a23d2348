`timescale 1ps/1ps

module tb_loop;
  import tb_pkg::*;

  wire        link_clock;
  wire [11:0] link_data;
  logic [11:0] wire_fault = '0;      // inverts pairs on the wire, to show the check failing

  host_tx u_host (
    .rx_clk_p (link_clock),
    .rx_data_p(link_data)
  );

  board_rx #(.RAW(1'b1)) u_board (
    .tx_clk_p (link_clock),
    .tx_data_p(link_data ^ wire_fault)
  );

  initial begin
    int fault_ns;
    if ($value$plusargs("loop_fault_ns=%d", fault_ns)) begin
      #(fault_ns * 1000);
      wire_fault = 12'h004;
      #(2000);
      wire_fault = '0;
    end
  end

  initial begin
    int run_time, first_sent, first_received, compared, mismatches;
    run_time = 200;
    void'($value$plusargs("loop_time=%d", run_time));
    case_name = "loopback";
    u_host.log_words = 1'b1;
    u_host.start_hold_until = 64'hFFFF_FFFF_FFFF_FFFF;

    // Host trains until the receiver model has aligned, then sends the item file
    fork
      begin
        wait (ret_state == RET_TRAINING && u_host.train_words >= TRAINING_MIN);
        u_host.state = 2;
      end
      begin
        #(100_000_000);
        tb_error("receiver model did not align on the training pattern within 100 us");
      end
    join_any
    disable fork;
    #(run_time * 1_000_000);

    // Both sides start at the first word after training
    first_sent = -1;
    foreach (u_host.sent_log[i])
      if (training_index(u_host.sent_log[i]) < 0) begin
        first_sent = i;
        break;
      end
    first_received = -1;
    foreach (u_board.raw_q[i])
      if (training_index(u_board.raw_q[i]) < 0) begin
        first_received = i;
        break;
      end
    compared = 0;
    mismatches = 0;
    if (first_sent < 0 || first_received < 0) begin
      tb_error("no words after training");
    end else begin
      for (int i = 0; first_sent + i < u_host.sent_log.size() && first_received + i < u_board.raw_q.size(); i++) begin
        compared++;
        if (u_host.sent_log[first_sent + i] !== u_board.raw_q[first_received + i]) begin
          mismatches++;
          if (mismatches <= 5)
            tb_error($sformatf("word %0d sent %h received %h", i, u_host.sent_log[first_sent + i],
                               u_board.raw_q[first_received + i]));
        end
      end
    end
    if (compared < 1000) tb_error($sformatf("only %0d words compared", compared));
    $display("loopback: %0d words compared, %0d mismatches, %0d sweeps", compared, mismatches, u_board.sweeps);
    $display("%s loopback", case_errors == 0 ? "PASS" : "FAIL");
    $display("%0d passed, %0d failed", case_errors == 0, case_errors != 0);
    if (case_errors != 0) $fatal(1, "loopback failed");
    $finish;
  end

endmodule
