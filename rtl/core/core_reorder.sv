// Lane job tracking, lane-loss aborts and the copy of finished levels into the reorder memory.
module core_reorder
  import sangay_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // assignment from the dispatcher
  input  logic                   assign_valid,
  input  logic [2:0]             assign_lane,
  input  logic [8:0]             assign_slot,
  input  logic                   assign_bank,
  input  logic [3:0]             assign_size,

  // lane result side
  input  logic [LANES-1:0]       lane_lost,
  input  logic [LANES-1:0]       res_valid,
  input  lane_result_t [LANES-1:0] res,
  input  logic [LANES-1:0][63:0] lout_data,
  output logic [LANES-1:0][7:0]  lout_addr,
  output logic [LANES-1:0]       res_release,

  output logic [LANES-1:0]       lane_block,
  output logic [LANES-1:0]       lane_live,
  output logic [LANES-1:0][8:0]  lane_load,        // queued work in units of 16 coefficients
  output logic [1:0]             named,

  // record info lookup
  output logic [8:0]             info_raddr,
  input  logic [35:0]            info_rdata,

  // reorder memory writes
  output logic                   level_we,
  output logic [11:0]            level_waddr,
  output logic [63:0]            level_wdata,
  output logic                   result_we,
  output logic [8:0]             result_waddr,
  output logic [163:0]           result_wdata,

  // status port; copy completions always win it
  output logic                   copy_req,
  output logic [8:0]             copy_slot,
  output logic [3:0]             copy_code,
  output logic                   abort_req,
  output logic [8:0]             abort_slot,
  input  logic                   abort_grant,

  output logic                   ev_ran_out
);

  localparam int DEPTH       = 4;                       // two jobs and two results per lane
  localparam int LEVEL_WORDS = WINDOW_UNITS / 4;

  // PER-LANE JOB LISTS
  // Entries are kept in assignment order, which is also result order. After
  // a lane_lost every entry is doomed, and doomed entries are always the
  // oldest ones.
  logic [LANES-1:0][DEPTH-1:0][8:0] entry_slot;
  logic [LANES-1:0][DEPTH-1:0]      entry_bank;
  logic [LANES-1:0][DEPTH-1:0][3:0] entry_size;
  logic [LANES-1:0][2:0]            count;
  logic [LANES-1:0][2:0]            doomed;
  logic [LANES-1:0]                 head_done;          // head result seen, scan finished
  logic [LANES-1:0][1:0]            mask;               // ignore res_valid just after a release
  logic [LANES-1:0]                 copy_busy;
  logic [LANES-1:0]                 cancel;
  logic [LANES-1:0]                 head_match;
  logic [LANES-1:0]                 eligible;
  logic [LANES-1:0]                 stray;
  logic [LANES-1:0][1:0]            lane_named;
  logic [LANES-1:0][8:0]            head_slot;

  // COPY PIPELINE SIGNALS
  typedef enum logic [1:0] {P_IDLE, P_READ, P_DATA, P_HOLD} prep_state_t;

  prep_state_t prep_state;
  logic [LANES-1:0] pick_onehot;
  logic [2:0]  pick;
  logic        pick_valid;
  logic [2:0]  sel_lane;
  logic [8:0]  sel_slot;
  logic        sel_empty;
  logic [11:0] prep_base;
  logic [3:0]  prep_sizes;
  logic [8:0]  prep_words;
  logic        take;

  // two copy contexts, interleaved word by word
  logic [1:0]       ctx_valid;
  logic [1:0][2:0]  ctx_lane;
  logic [1:0][8:0]  ctx_slot;
  logic [1:0][11:0] ctx_addr;
  logic [1:0][8:0]  ctx_left;
  logic [1:0]       ctx_last;            // ctx_left is 1
  logic [1:0][7:0]  ctx_index;
  logic [1:0]       ctx_empty;
  logic             ctx_turn;            // context that issues when both are active
  logic             ctx_free;            // context that take fills

  logic        a_valid;                  // token issued this clock
  logic        a_sel;
  logic [2:0]  a_lane;
  logic [8:0]  a_slot;
  logic [11:0] a_addr;
  logic        a_last;
  logic [7:0]  a_index;
  logic        a_empty;

  logic        ta_valid, ta_we, ta_last, ta_empty;
  logic [2:0]  ta_lane;
  logic [11:0] ta_addr;
  logic [8:0]  ta_slot;
  logic        tb_valid, tb_we, tb_last, tb_empty;
  logic [2:0]  tb_lane;
  logic [11:0] tb_addr;
  logic [8:0]  tb_slot;
  logic        tc_valid, tc_we, tc_last, tc_empty;
  logic [2:0]  tc_lane;
  logic [11:0] tc_addr;
  logic [8:0]  tc_slot;
  logic [63:0] tc_data;

  logic        fin_valid;
  logic [2:0]  fin_lane;
  logic [8:0]  fin_slot;
  logic        fin_empty;
  logic        fin_ran_out;
  logic        fin_ok;
  logic [164:0] tc_fields;               // ran_out and the RESULT fields

  logic [2:0]  abort_lane;
  logic [LANES-1:0] abort_onehot;
  logic [LANES-1:0] fin_onehot;

  lane_result_t     finish_res;
  logic [63:0]      data_sel;
  logic [LANES-1:0] ta_onehot, tb_onehot, tc_onehot;  // lane of the token, one-hot

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) ta_onehot[l] <= a_lane == 3'(l);
    tb_onehot <= ta_onehot;
    tc_onehot <= tb_onehot;
  end

  // LANE STATE
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_result_t lane_res;
    logic         push, pop_fin, pop_abort, pop;
    logic [2:0]   count_mid, count_next, doomed_next;

    logic         unused_res;

    assign lane_res      = res[l];
    assign unused_res    = ^lane_res[164:0];
    assign head_slot[l]  = entry_slot[l][0];
    assign head_match[l] = (lane_res.slot == head_slot[l]);
    assign eligible[l]   = res_valid[l] && !copy_busy[l] && mask[l] == 2'd0 && count[l] != 3'd0
                        && doomed[l] == 3'd0 && head_match[l];
    assign stray[l]      = res_valid[l] && !copy_busy[l] && mask[l] == 2'd0 && doomed[l] == 3'd0
                        && (count[l] == 3'd0 || !head_match[l]);

    assign push       = assign_valid && assign_lane == 3'(l);
    assign pop_fin    = fin_onehot[l] && copy_req;
    assign pop_abort  = abort_onehot[l] && abort_grant;
    assign pop        = pop_fin || pop_abort;
    assign count_mid  = count[l] - {2'd0, pop};
    assign count_next = count_mid + {2'd0, push};

    assign doomed_next = lane_lost[l] ? count_next : doomed[l] - {2'd0, pop_abort};
    assign lane_live[l]  = (count[l] > doomed[l]);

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
        entry_slot[l]  <= '0;
        entry_bank[l]  <= '0;
        entry_size[l]  <= '0;
        count[l]       <= '0;
        doomed[l]      <= '0;
        lane_block[l]  <= 1'b0;
        head_done[l]   <= 1'b0;
        mask[l]        <= '0;
        copy_busy[l]   <= 1'b0;
        cancel[l]      <= 1'b0;
        res_release[l] <= 1'b0;
        lout_addr[l]   <= '0;
      end else begin
        res_release[l] <= 1'b0;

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

        if (pop || lane_lost[l]) head_done[l] <= 1'b0;
        else if (eligible[l] || (copy_busy[l] && res_valid[l])) head_done[l] <= 1'b1;

        // copy engine ownership of the lane
        if (prep_state == P_IDLE && pick_onehot[l]) copy_busy[l] <= 1'b1;
        // A lane never drops res_valid before its release unless it was
        // reset, so the copy is abandoned and lane_lost will abort the TU.
        if (copy_busy[l] && (lane_lost[l] || !res_valid[l])) cancel[l] <= 1'b1;
        if (fin_valid && fin_lane == 3'(l)) begin
          copy_busy[l] <= 1'b0;
          cancel[l]    <= 1'b0;
        end

        // releases, after a copy or for a result that no job owns
        if (pop_fin || stray[l]) begin
          res_release[l] <= 1'b1;
          mask[l]        <= 2'd3;
        end else if (mask[l] != 2'd0) begin
          mask[l] <= mask[l] - 2'd1;
        end

        if (a_valid && a_lane == 3'(l)) lout_addr[l] <= a_index;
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

  // ROUND-ROBIN PICK
  // Eligibility is registered. A picked lane is busy for at least three
  // clocks before the next pick, so the one-clock-old view never picks it
  // twice. A lane that stopped being eligible meanwhile is still safe to
  // pick, because its copy is cancelled when res_valid is low.
  logic [LANES-1:0] eligible_q;
  logic [LANES-1:0] after_last;          // lanes after the last pick
  logic [LANES-1:0] rotated;

  always_ff @(posedge clk) begin
    if (rst) eligible_q <= '0;
    else     eligible_q <= eligible;
  end

  assign rotated = eligible_q & after_last;

  always_comb begin
    pick        = '0;
    pick_onehot = '0;
    pick_valid  = eligible_q != '0;
    for (int l = LANES - 1; l >= 0; l--) if (eligible_q[l]) pick = 3'(l);
    for (int l = LANES - 1; l >= 0; l--) if (rotated[l]) pick = 3'(l);
    if (rotated != '0) pick_onehot = rotated & ~(rotated - 1'b1);
    else               pick_onehot = eligible_q & ~(eligible_q - 1'b1);
  end

  lane_result_t selected_res;
  logic         picked_empty;

  assign selected_res = res[sel_lane];
  assign picked_empty = selected_res.empty;

  // PREPARE: record lookup for the picked lane
  assign info_raddr = sel_slot;
  assign take       = (prep_state == P_HOLD) && ctx_valid != 2'b11;
  assign prep_words = sel_empty ? 9'd1 : (9'd4 << ({1'b0, prep_sizes[3:2]} + {1'b0, prep_sizes[1:0]}));

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_state <= P_IDLE;
      after_last <= '0;
      sel_lane   <= '0;
      sel_slot   <= '0;
      sel_empty  <= 1'b0;
      prep_base  <= '0;
      prep_sizes <= '0;
    end else begin
      case (prep_state)
        P_IDLE: begin
          if (pick_valid) begin
            for (int l = 0; l < LANES; l++) after_last[l] <= 3'(l) > pick;
            sel_lane   <= pick;
            sel_slot   <= head_slot[pick];
            prep_state <= P_READ;
          end
        end
        P_READ: begin
          sel_empty  <= picked_empty;
          prep_state <= P_DATA;
        end
        P_DATA: begin
          prep_base  <= info_rdata[15:4];
          prep_sizes <= info_rdata[3:0];
          prep_state <= P_HOLD;
        end
        P_HOLD: if (take) prep_state <= P_IDLE;
        default: prep_state <= P_IDLE;
      endcase
    end
  end

  // ADDRESS STAGE: one level word per clock
  // Two copies share the word slots, so a short result is not held behind a
  // 32x32 copy while its lane runs out of result slots.
  assign ctx_free = ctx_valid[0];
  assign a_valid  = ctx_valid != 2'b00;
  assign a_sel    = (ctx_valid == 2'b11) ? ctx_turn : ctx_valid[1];
  assign a_lane   = ctx_lane[a_sel];
  assign a_slot   = ctx_slot[a_sel];
  assign a_addr   = ctx_addr[a_sel];
  assign a_last   = ctx_last[a_sel];
  assign a_index  = ctx_index[a_sel];
  assign a_empty  = ctx_empty[a_sel];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
      ctx_lane  <= '0;
      ctx_slot  <= '0;
      ctx_addr  <= '0;
      ctx_left  <= '0;
      ctx_last  <= '0;
      ctx_index <= '0;
      ctx_empty <= '0;
      ctx_turn  <= 1'b0;
      ta_valid  <= 1'b0;
      ta_we     <= 1'b0;
      ta_last   <= 1'b0;
      ta_empty  <= 1'b0;
      ta_lane   <= '0;
      ta_addr   <= '0;
      ta_slot   <= '0;
    end else begin
      ta_valid <= a_valid;
      ta_we    <= a_valid && !a_empty;
      ta_last  <= a_last;
      ta_empty <= a_empty;
      ta_lane  <= a_lane;
      ta_addr  <= a_addr;
      ta_slot  <= a_slot;

      if (a_valid) begin
        ctx_turn            <= !a_sel;
        ctx_left[a_sel]     <= ctx_left[a_sel] - 9'd1;
        ctx_last[a_sel]     <= ctx_left[a_sel] == 9'd2;
        ctx_index[a_sel]    <= ctx_index[a_sel] + 8'd1;
        ctx_addr[a_sel]     <= (ctx_addr[a_sel] == 12'(LEVEL_WORDS - 1)) ? 12'd0 : ctx_addr[a_sel] + 12'd1;
        if (a_last) ctx_valid[a_sel] <= 1'b0;
      end

      if (take) begin
        ctx_valid[ctx_free] <= 1'b1;
        ctx_lane[ctx_free]  <= sel_lane;
        ctx_slot[ctx_free]  <= sel_slot;
        ctx_addr[ctx_free]  <= prep_base;
        ctx_left[ctx_free]  <= prep_words;
        ctx_last[ctx_free]  <= prep_words == 9'd1;
        ctx_index[ctx_free] <= '0;
        ctx_empty[ctx_free] <= sel_empty;
      end
    end
  end

  // DATA STAGES: lout_data is valid one clock after the address
  always_ff @(posedge clk) begin
    if (rst) begin
      tb_valid  <= 1'b0;
      tb_we     <= 1'b0;
      tb_last   <= 1'b0;
      tb_empty  <= 1'b0;
      tb_lane   <= '0;
      tb_addr   <= '0;
      tb_slot   <= '0;
      tc_valid  <= 1'b0;
      tc_we     <= 1'b0;
      tc_last   <= 1'b0;
      tc_empty  <= 1'b0;
      tc_lane   <= '0;
      tc_addr   <= '0;
      tc_slot   <= '0;
      tc_data   <= '0;
      tc_fields <= '0;
      fin_valid   <= 1'b0;
      fin_lane    <= '0;
      fin_onehot  <= '0;
      fin_slot    <= '0;
      fin_empty   <= 1'b0;
      fin_ran_out <= 1'b0;
      fin_ok      <= 1'b0;
    end else begin
      tb_valid <= ta_valid;
      tb_we    <= ta_we;
      tb_last  <= ta_last;
      tb_empty <= ta_empty;
      tb_lane  <= ta_lane;
      tb_addr  <= ta_addr;
      tb_slot  <= ta_slot;

      tc_valid <= tb_valid;
      tc_we    <= tb_we;
      tc_last  <= tb_last;
      tc_empty <= tb_empty;
      tc_lane  <= tb_lane;
      tc_addr  <= tb_addr;
      tc_slot  <= tb_slot;
      tc_data  <= data_sel;
      tc_fields <= {finish_res.ran_out, finish_res.csbf, finish_res.distortion, finish_res.bits,
                    finish_res.ctx_bins, finish_res.last_y, finish_res.last_x, finish_res.empty};

      fin_valid   <= tc_valid && tc_last;
      fin_lane    <= tc_lane;
      fin_onehot  <= (tc_valid && tc_last) ? tc_onehot : '0;
      fin_slot    <= tc_slot;
      fin_empty   <= tc_empty;
      fin_ran_out <= tc_fields[164];
      fin_ok      <= !cancel[tc_lane] && !lane_lost[tc_lane] && res_valid[tc_lane] && doomed[tc_lane] == 3'd0;
    end
  end

  assign level_we    = tc_valid && tc_we;
  assign level_waddr = tc_addr;
  assign level_wdata = tc_data;

  // The result fields are taken at the end of the copy, while the lane
  // still holds them.
  // The RESULT fields are written one clock before the status code, so a
  // reader that sees the code also sees the fields.
  always_comb begin
    finish_res = '0;
    data_sel   = '0;
    for (int l = 0; l < LANES; l++) begin
      if (tb_onehot[l]) finish_res = finish_res | res[l];
      if (tb_onehot[l]) data_sel   = data_sel | lout_data[l];
    end
  end
  assign result_we    = tc_valid && tc_last;
  assign result_waddr = tc_slot;
  assign result_wdata = tc_fields[163:0];

  // COMPLETION
  // The completion is decided a clock early from the lane's state while the
  // last word was read. A lane_lost in the completion clock itself leaves
  // the TU complete, because its levels and fields were already taken.
  assign copy_req  = fin_valid && fin_ok;
  assign copy_slot = fin_slot;
  assign copy_code = fin_empty ? ST_OK_EMPTY : ST_OK;

  assign ev_ran_out = copy_req && fin_ran_out;

  logic unused_fields;

  assign unused_fields = ^{info_rdata[35:16], finish_res.slot, selected_res[173:165], selected_res[163:0]};

endmodule
