// Lane job lists, result grants, the copy bus into the record memories and lane-loss aborts.
module core_reorder
  import sangay_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // assignment from the dispatcher
  input  logic                     assign_valid,
  input  logic [2:0]               assign_lane,
  input  logic [8:0]               assign_slot,
  input  logic                     assign_bank,
  input  logic [3:0]               assign_size,

  // lanes, registered here before use
  input  logic [LANES-1:0]         lane_up,
  input  logic [LANES-1:0]         lane_lost,
  input  logic [LANES-1:0]         res_ready,
  input  logic [LANES-1:0]         res_empty,
  input  logic [LANES-1:0][7:0]    res_beats,
  output logic [LANES-1:0]         res_grant,
  input  logic [LANES-1:0]         res_valid,
  input  logic [LANES-1:0]         res_last,
  input  logic [LANES-1:0][127:0]  res_data,

  output logic [LANES-1:0]         lane_block,
  output logic [LANES-1:0]         lane_live,
  output logic [LANES-1:0][8:0]    lane_load,        // queued work in units of 16 coefficients
  output logic [1:0]               named,

  // record info lookup, data one clock after the address
  output logic [8:0]               info_raddr,
  input  logic [35:0]              info_rdata,

  // record memory writes
  output logic                     level_we,
  output logic [10:0]              level_waddr,      // level word pair
  output logic [127:0]             level_wdata,
  output logic                     result_we,
  output logic [8:0]               result_waddr,
  output logic [163:0]             result_wdata,

  // status port; copy completions always win it
  output logic                     copy_req,
  output logic [8:0]               copy_slot,
  output logic [3:0]               copy_code,
  output logic [3:0]               copy_size,
  output logic                     abort_req,
  output logic [8:0]               abort_slot,
  output logic [3:0]               abort_size,
  input  logic                     abort_grant,

  output logic                     ev_ran_out
);

  localparam int DEPTH      = 4;                        // result slots of a lane
  localparam int LEVEL_PAIRS = WINDOW_UNITS / 8;

  // LANE INPUT REGISTERS
  // A lane drives zeros when it is not sending. The data register is still
  // cleared by its own valid, which costs only the flip-flop reset, so a
  // lane that breaks the rule cannot corrupt another lane's stream.
  logic [LANES-1:0]        up_q, lost_q, ready_q, valid_q, last_q;
  logic [LANES-1:0][7:0]   beats_q;
  logic [LANES-1:0][127:0] data_q;
  logic [LANES-1:0]        unused_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_q    <= '0;
      lost_q  <= '0;
      ready_q <= '0;
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      up_q    <= lane_up;
      lost_q  <= lane_lost;
      ready_q <= res_ready;
      valid_q <= res_valid;
      last_q  <= res_last & res_valid;
    end
    beats_q <= res_beats;
    for (int l = 0; l < LANES; l++) data_q[l] <= res_valid[l] ? res_data[l] : '0;
  end

  assign unused_empty = res_empty;

  // COPY BUS
  // Two register stages of OR. The beat flags, last flags and lane losses
  // travel alongside, so the receiver sees a lane reset in order with the
  // beats that came before it.
  logic [127:0]     or_low, or_high, bus_data;
  logic [LANES-1:0] t1_lost, t2_lost;
  logic             t1_last, t2_last;
  logic [2:0]       t1_lane, t2_lane;
  logic             t1_beat, t2_beat;

  always_ff @(posedge clk) begin
    or_low   <= data_q[0] | data_q[1] | data_q[2] | data_q[3];
    or_high  <= data_q[4] | data_q[5];
    bus_data <= or_low | or_high;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_lost  <= '0;
      t1_last  <= 1'b0;
      t1_lane  <= '0;
      t1_beat  <= 1'b0;
      t2_lost  <= '0;
      t2_last  <= 1'b0;
      t2_lane  <= '0;
      t2_beat  <= 1'b0;
    end else begin
      t1_lost  <= lost_q;
      t1_last  <= |last_q;
      t1_beat  <= |valid_q;
      t1_lane  <= '0;
      for (int l = 0; l < LANES; l++) if (valid_q[l]) t1_lane <= 3'(l);
      t2_lost  <= t1_lost;
      t2_last  <= t1_last;
      t2_lane  <= t1_lane;
      t2_beat  <= t1_beat;
    end
  end

  // PER-LANE JOB LISTS
  // Entries are kept in assignment order, which is also result order. After
  // a lane_lost every entry is doomed, and doomed entries are always the
  // oldest ones. The loss is taken as it leaves the copy bus pipeline, so a
  // stream that the lane finished before its reset still completes.
  logic [LANES-1:0][DEPTH-1:0][8:0] entry_slot;
  logic [LANES-1:0][DEPTH-1:0]      entry_bank;
  logic [LANES-1:0][DEPTH-1:0][3:0] entry_size;
  logic [LANES-1:0][2:0]            count;
  logic [LANES-1:0][2:0]            doomed;
  logic [LANES-1:0]                 head_done;          // head result posted, scan finished
  logic [LANES-1:0]                 head_live;
  logic [LANES-1:0]                 awaiting;           // granted, stream not yet closed
  logic [LANES-1:0]                 candidate;
  logic [LANES-1:0][1:0]            lane_named;
  logic [LANES-1:0][8:0]            head_slot;
  logic [LANES-1:0][3:0]            head_size;

  logic             fire;                               // a grant goes out this clock
  logic [LANES-1:0] pick_onehot;
  logic [2:0]       pick;
  logic [LANES-1:0] fin_onehot;                         // stream closed last clock
  logic [LANES-1:0] abort_onehot;
  logic [2:0]       abort_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       push, pop_fin, pop_abort, pop;
    logic [2:0] count_mid, count_next, doomed_next;

    assign head_slot[l] = entry_slot[l][0];
    assign head_size[l] = entry_size[l][0];
    assign head_live[l] = count[l] != 3'd0 && doomed[l] == 3'd0;

    assign push        = assign_valid && assign_lane == 3'(l);
    assign pop_fin     = fin_onehot[l] && copy_req;
    assign pop_abort   = abort_onehot[l] && abort_grant;
    assign pop         = pop_fin || pop_abort;
    assign count_mid   = count[l] - {2'd0, pop};
    assign count_next  = count_mid + {2'd0, push};
    assign doomed_next = t2_lost[l] ? count_next : doomed[l] - {2'd0, pop_abort};

    assign lane_live[l] = (count[l] > doomed[l]);

    // A lane may be granted once its previous stream is closed and the list
    // shows the entry that the posted result belongs to.
    assign candidate[l] = ready_q[l] && up_q[l] && !awaiting[l] && head_live[l]
                       && !lost_q[l] && !t1_lost[l] && !t2_lost[l];

    // work not yet scanned: live entries, less a finished head
    // The terms are registered before the sum to keep the adders off the
    // list state, so the count is two clocks old.
    logic [DEPTH-1:0][6:0] load_term;

    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (3'(e) < count[l] && 3'(e) >= doomed[l] && !(e == 0 && head_done[l]))
          load_term[e] <= 7'd1 << (entry_size[l][e] - 4'd4);
        else
          load_term[e] <= '0;
      end
      lane_load[l] <= 9'(load_term[0]) + 9'(load_term[1]) + 9'(load_term[2]) + 9'(load_term[3]);
    end

    always_comb begin
      lane_named[l] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (3'(e) < count[l] && 3'(e) >= doomed[l] && !(e == 0 && head_done[l]))
          lane_named[l][entry_bank[l][e]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_slot[l] <= '0;
        entry_bank[l] <= '0;
        entry_size[l] <= '0;
        count[l]      <= '0;
        doomed[l]     <= '0;
        lane_block[l] <= 1'b0;
        head_done[l]  <= 1'b0;
        awaiting[l]   <= 1'b0;
      end else begin
        // list update: pop the head, then append
        if (pop) begin
          for (int e = 0; e < DEPTH - 1; e++) begin
            entry_slot[l][e] <= entry_slot[l][e + 1];
            entry_bank[l][e] <= entry_bank[l][e + 1];
            entry_size[l][e] <= entry_size[l][e + 1];
          end
        end
        if (push) begin
          for (int e = 0; e < DEPTH; e++) begin
            if (pop ? count[l] == 3'(e + 1) : count[l] == 3'(e)) begin
              entry_slot[l][e] <= assign_slot;
              entry_bank[l][e] <= assign_bank;
              entry_size[l][e] <= assign_size;
            end
          end
        end
        count[l]  <= count_next;
        doomed[l] <= doomed_next;

        // lane_block is registered from the next list state. The dispatcher
        // sees the same value in the same clock, without the list update in
        // its path.
        lane_block[l] <= (count_next == 3'(DEPTH)) || (doomed_next != 3'd0);

        // The posted result is always the head's, because the list is popped
        // in the same clock as awaiting falls.
        if (pop || t2_lost[l]) head_done[l] <= 1'b0;
        else if (ready_q[l] && head_live[l] && !awaiting[l]) head_done[l] <= 1'b1;

        if (fin_onehot[l] || t2_lost[l] || !up_q[l]) awaiting[l] <= 1'b0;
        else if (fire && pick_onehot[l])            awaiting[l] <= 1'b1;
      end
    end
  end

  always_comb begin
    named = '0;
    for (int l = 0; l < LANES; l++) named = named | lane_named[l];
  end

  // ABORT DRAIN
  // The lane to drain is chosen in one clock and requested in the next, and
  // the two alternate. A choice is therefore always made on lists that the
  // last abort has already shortened, and nothing here waits on the grant.
  logic abort_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_phase  <= 1'b0;
      abort_req    <= 1'b0;
      abort_lane   <= '0;
      abort_onehot <= '0;
    end else begin
      abort_phase  <= !abort_phase;
      abort_req    <= 1'b0;
      abort_onehot <= '0;
      if (!abort_phase) begin
        for (int l = LANES - 1; l >= 0; l--) begin
          if (doomed[l] != 3'd0) begin
            abort_req    <= 1'b1;
            abort_lane   <= 3'(l);
            abort_onehot <= LANES'(1) << l;
          end
        end
      end
    end
  end

  assign abort_slot = head_slot[abort_lane];
  assign abort_size = head_size[abort_lane];

  // GRANT SCHEDULE
  // Every lane answers a grant after the same fixed latency, so two streams
  // cannot overlap on the bus when their grants are spaced by the first
  // stream's beat count. The next grant therefore goes out exactly
  // res_beats clocks after the last one, whatever the latency is.
  // Candidates are registered. Grants are at least two clocks apart, and a
  // lane is masked in the clock it is granted, so the one-clock-old view
  // never grants a lane twice.
  logic [LANES-1:0] candidate_q;
  logic [LANES-1:0][7:0] beats_less;    // res_beats less one, registered with the candidates
  logic [LANES-1:0] after_last;          // lanes after the last grant
  logic [LANES-1:0] rotated;
  logic [7:0]       bus_wait;            // clocks until the next grant may go out
  logic [7:0]       pick_wait;
  logic             picked;

  assign rotated = candidate_q & after_last;
  assign fire    = bus_wait == 8'd0 && candidate_q != '0;

  always_comb begin
    pick   = '0;
    picked = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (rotated[l] && !picked) begin
        pick   = 3'(l);
        picked = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (candidate_q[l] && !picked) begin
        pick   = 3'(l);
        picked = 1'b1;
      end
    end
    pick_onehot = picked ? LANES'(1) << pick : '0;
  end

  always_comb begin
    pick_wait = '0;
    for (int l = 0; l < LANES; l++) if (pick_onehot[l]) pick_wait = pick_wait | beats_less[l];
  end

  // base lookup, two clocks behind the grant
  logic [1:0]       look_valid;
  logic [1:0][2:0]  look_lane;
  logic [LANES-1:0][10:0] grant_base;    // level pair of the granted record

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_q <= '0;
      beats_less  <= '0;
      after_last  <= '0;
      bus_wait    <= '0;
      res_grant   <= '0;
      info_raddr  <= '0;
      look_valid  <= '0;
      look_lane   <= '0;
    end else begin
      candidate_q <= candidate & ~(fire ? pick_onehot : '0);
      for (int l = 0; l < LANES; l++) beats_less[l] <= beats_q[l] - 8'd1;
      res_grant   <= fire ? pick_onehot : '0;
      if (bus_wait != 8'd0) bus_wait <= bus_wait - 8'd1;
      if (fire) begin
        bus_wait   <= pick_wait;
        for (int l = 0; l < LANES; l++) after_last[l] <= 3'(l) > pick;
        info_raddr <= head_slot[pick];
      end
      look_valid <= {look_valid[0], fire};
      look_lane  <= {look_lane[0], pick};
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid[1]) grant_base[look_lane[1]] <= info_rdata[15:5];
  end

  // RECEIVER
  // Streams arrive whole and one after another. A beat from another lane
  // than the open stream's starts a new stream; the open one was cut by a
  // lane reset and its TU is aborted by the lane-loss path.
  logic         rx_open;
  logic [2:0]   rx_lane;
  logic [7:0]   rx_index;            // index of the next beat
  logic [7:0]   rx_end;              // index of the stream's last beat
  logic         rx_good;             // granted, slot matched, lane untouched
  logic [10:0]  rx_addr;
  logic [127:0] rx_low;              // beat 0

  logic         new_stream;
  logic [7:0]   beat_index;
  logic         beat_granted;
  logic         beat_intact;         // lane not reset, head not doomed
  logic         slot_match;
  logic         beat_good;           // the stream so far and this beat
  logic         copy_ran_out;

  assign new_stream   = !rx_open || rx_lane != t2_lane;
  assign beat_index   = new_stream ? 8'd0 : rx_index;
  assign beat_granted = new_stream ? awaiting[t2_lane] : rx_good;
  assign beat_intact  = head_live[t2_lane] && !t2_lost[t2_lane];
  assign slot_match   = bus_data[45:37] == head_slot[t2_lane];
  assign beat_good    = beat_granted && beat_intact && (beat_index != 8'd1 || slot_match);

`ifndef SYNTHESIS
  // FIRST BEAT CHECK
  // The enables of rx_end and rx_low take new_stream for beat 0, which holds
  // while no open stream's index wraps to 0. Simulation stops on one that does.
  always_ff @(posedge clk) begin
    if (!rst && t2_beat && !new_stream && rx_index == 8'd0)
      $error("core_reorder: beat index 0 in an open stream of lane %0d", t2_lane);
  end
`endif

  logic [7:0] granted_end [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) if (fire && pick_onehot[l]) granted_end[l] <= pick_wait;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_open      <= 1'b0;
      rx_lane      <= '0;
      rx_index     <= '0;
      rx_end       <= '0;
      rx_good      <= 1'b0;
      rx_addr      <= '0;
      level_we     <= 1'b0;
      result_we    <= 1'b0;
      copy_req     <= 1'b0;
      fin_onehot   <= '0;
      ev_ran_out   <= 1'b0;
    end else begin
      level_we   <= 1'b0;
      result_we  <= 1'b0;
      copy_req   <= 1'b0;
      fin_onehot <= '0;
      ev_ran_out <= 1'b0;

      if (t2_beat) begin
        rx_open  <= !t2_last && !t2_lost[t2_lane];
        rx_lane  <= t2_lane;
        rx_index <= beat_index + 8'd1;
        if (new_stream) rx_end <= granted_end[t2_lane];

        case (beat_index)
          8'd0: begin
            rx_good <= beat_good;
            rx_addr <= grant_base[t2_lane];
          end
          8'd1: begin
            rx_good   <= beat_good;
            result_we <= beat_good;
          end
          default: begin
            level_we <= beat_good;
            rx_addr  <= (rx_addr == 11'(LEVEL_PAIRS - 1)) ? 11'd0 : rx_addr + 11'd1;
          end
        endcase

        if (t2_last) begin
          fin_onehot[t2_lane] <= 1'b1;
          copy_req   <= beat_good && beat_index == rx_end && beat_index >= 8'd1;
          ev_ran_out <= beat_good && beat_index == rx_end && beat_index >= 8'd1
                     && (beat_index == 8'd1 ? bus_data[36] : copy_ran_out);
        end
      end else if (rx_open && t2_lost[rx_lane]) begin
        rx_open <= 1'b0;
      end
    end
  end

  // fields and codes held from beats 0 and 1
  always_ff @(posedge clk) begin
    if (t2_beat && new_stream) rx_low <= bus_data;
    if (t2_beat && beat_index == 8'd1) begin
      copy_ran_out <= bus_data[36];
      copy_slot    <= head_slot[t2_lane];
      copy_size    <= head_size[t2_lane];
      copy_code    <= rx_low[0] ? ST_OK_EMPTY : ST_OK;
      result_waddr <= head_slot[t2_lane];
      result_wdata <= {bus_data[35:0], rx_low};
    end
    level_waddr <= rx_addr;
    level_wdata <= bus_data;
  end

  logic unused_info;

  assign unused_info = ^{info_rdata[35:16], info_rdata[4:0], bus_data[127:46]};

endmodule
