// Receive training: input delay centering, bit slip and word deskew of the twelve pairs.
module rx_align (
  input  logic        clk,                // rx_clk
  input  logic        restart,            // reset or alignment lost, train again
  input  logic [47:0] rx_nibble,
  output logic [11:0] delay_loadn,
  output logic [11:0] delay_move,
  output logic [11:0] delay_direction,
  output logic        aligned,
  output logic [47:0] word
);

  import link_pkg::training_nibble;
  import link_pkg::training_index;

  localparam int PAIRS = 12;
  localparam int SETTINGS = 32;           // delay settings swept
  localparam int TAPS_PER_SETTING = 4;
  localparam int LAST_SETTING = SETTINGS - 1;
  localparam int CLEAR_AT = 24;           // word of a setting where the match runs restart
  localparam int LOCK_WORDS = 128;
  localparam int VERIFY_WORDS = 96;
  localparam int VERIFY_RUN = 16;

  // INPUT HISTORY
  logic [47:0] nibble_now, nibble_before;

  always_ff @(posedge clk) begin
    nibble_now    <= rx_nibble;
    nibble_before <= nibble_now;
  end

  // ROTATION CHECKERS
  // Each pair runs one checker per bit rotation. A checker counts words in a
  // row that carry the nibble it expects next, and on a miss it guesses the
  // next one from the nibble seen. The nibble 4 appears twice in the
  // pattern, so a wrong guess costs one more word. The pass flag is
  // registered once more, so the index taken with it is one word late on
  // every pair alike, which the deskew does not see. A run of 32 words
  // passes, which is the top bit of the run counter.
  logic [3:0] rotated       [PAIRS][4];
  logic [2:0] run_expect    [PAIRS][4];
  logic [5:0] run_length    [PAIRS][4];
  logic [3:0] rotation_pass [PAIRS];
  logic       clear_runs;
  logic [PAIRS-1:0] pair_pass;

  for (genvar p = 0; p < PAIRS; p++) begin : pair_check
    logic [6:0] history;                  // bit 0 is the earliest
    assign history = {nibble_now[4*p +: 3], nibble_before[4*p +: 4]};

    for (genvar r = 0; r < 4; r++) begin : rotation
      logic hit;
      assign rotated[p][r] = history[r +: 4];
      assign hit = rotated[p][r] == training_nibble(run_expect[p][r]);

      always_ff @(posedge clk) begin
        run_expect[p][r] <= hit ? run_expect[p][r] + 3'd1 : training_index(rotated[p][r]) + 3'd1;
        if (clear_runs || !hit)
          run_length[p][r] <= '0;
        else if (!run_length[p][r][5])
          run_length[p][r] <= run_length[p][r] + 6'd1;
        rotation_pass[p][r] <= run_length[p][r][5];
      end
    end

    assign pair_pass[p] = |rotation_pass[p];
  end

  // Rotation and index each pair would lock to, taken on the same clock as
  // the flag that every pair passes
  logic [1:0] lock_rotation [PAIRS];
  logic [2:0] lock_index    [PAIRS];
  logic       all_pass;

  always_ff @(posedge clk) begin
    all_pass <= &pair_pass;
    for (int p = 0; p < PAIRS; p++)
      for (int r = 3; r >= 0; r--)
        if (rotation_pass[p][r]) begin
          lock_rotation[p] <= 2'(r);
          lock_index[p]    <= run_expect[p][r];
        end
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    LOAD, SWEEP, CENTER, SETTLE, LOCK, DESKEW, VERIFY, ALIGNED
  } phase_t;

  phase_t     phase;
  logic [4:0] setting;
  logic [7:0] timer;
  logic [4:0] verify_run;
  logic       word_good;                  // assembled word continues the training sequence

  // Widest passing window per pair
  logic [4:0] window_start  [PAIRS];
  logic [5:0] window_length [PAIRS];
  logic [4:0] best_start    [PAIRS];
  logic [5:0] best_length   [PAIRS];
  logic [PAIRS-1:0] window_longer;        // the current window beats the best one if it passes

  // Centering moves per pair
  logic [4:0]       middle [PAIRS];
  logic [6:0]       center_moves [PAIRS];
  logic [PAIRS-1:0] upper_half;
  logic             any_empty_window;
  logic [6:0]       moves_left [PAIRS];
  logic [PAIRS-1:0] moves_pending;
  logic [PAIRS-1:0] move_down;
  logic [PAIRS-1:0] reload;

  // Chosen rotation, word index and nibble delay per pair
  logic [1:0] rotation [PAIRS];
  logic [2:0] index [PAIRS];
  logic [1:0] lag [PAIRS];
  logic [7:0] candidate_ok, candidate_present;
  logic [7:0] ref_ok, ref_present;
  logic [2:0] ref_index, ref_chosen;
  logic       ref_found, ref_valid;

  // The centre of each window is found in two registered steps, and used a
  // few clocks after the sweep ends.
  logic [PAIRS-1:0] window_empty;

  always_ff @(posedge clk) begin
    any_empty_window <= |window_empty;
    for (int p = 0; p < PAIRS; p++) begin
      middle[p]        <= best_start[p] + 5'((best_length[p] - 6'd1) >> 1);
      window_empty[p]  <= best_length[p] == '0;
      window_longer[p] <= window_length[p] >= best_length[p];
      upper_half[p]    <= middle[p] >= 5'(SETTINGS / 2);
      center_moves[p]  <= middle[p] >= 5'(SETTINGS / 2) ? 7'(5'(LAST_SETTING) - middle[p]) * 7'(TAPS_PER_SETTING)
                                                        : 7'(middle[p]) * 7'(TAPS_PER_SETTING);
    end
  end

  logic moves_done;

  always_ff @(posedge clk) moves_done <= moves_pending == '0;

  // The deskew reference is the index from which every pair lies 0 to 3
  // words ahead, and which some pair shows itself. The candidates are
  // checked against one pair per clock.
  logic [3:0] deskew_pair;
  logic [2:0] deskew_queue [PAIRS];       // the indices, shifted out one a clock
  logic [2:0] deskew_index;

  assign deskew_index = deskew_queue[0];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidate_ok[c]      = ref_ok[c] && ((deskew_index - 3'(c)) & 3'b100) == '0;
      candidate_present[c] = ref_present[c] || deskew_index == 3'(c);
    end
    ref_index = '0;
    ref_found = 1'b0;
    for (int c = 7; c >= 0; c--)
      if (ref_ok[c] && ref_present[c]) begin
        ref_index = 3'(c);
        ref_found = 1'b1;
      end
  end

  // PHASE EVENTS
  // Each event is decoded from the timer a clock early and registered, so
  // the wide updates below see a flop rather than a compare. An event is
  // only used inside its own phase.
  logic load_done, sweep_move, sweep_done, center_load, center_hold, center_release, center_move;
  logic settle_done, lock_timeout, verify_count, verify_timeout;

  always_ff @(posedge clk) begin
    if (restart) begin
      load_done      <= 1'b0;
      sweep_move     <= 1'b0;
      sweep_done     <= 1'b0;
      center_load    <= 1'b0;
      center_hold    <= 1'b0;
      center_release <= 1'b0;
      center_move    <= 1'b0;
      settle_done    <= 1'b0;
      lock_timeout   <= 1'b0;
      verify_count   <= 1'b0;
      verify_timeout <= 1'b0;
      clear_runs     <= 1'b0;
    end else begin
      load_done      <= phase == LOAD && timer == 8'd6;
      sweep_move     <= phase == SWEEP && setting != '0 && timer[7:3] == '0 && timer[0];
      sweep_done     <= phase == SWEEP && timer == 8'd62;
      center_load    <= phase == CENTER && timer == 8'd1;
      center_hold    <= phase == CENTER && timer >= 8'd2 && timer <= 8'd6;
      center_release <= phase == CENTER && timer == 8'd7;
      center_move    <= phase == CENTER && timer >= 8'd15 && timer[0];
      settle_done    <= phase == SETTLE && timer == 8'd14;
      lock_timeout   <= phase == LOCK && timer == 8'(LOCK_WORDS - 2);
      verify_count   <= phase == VERIFY && timer >= 8'd7;
      verify_timeout <= phase == VERIFY && timer == 8'(VERIFY_WORDS - 2);
      clear_runs     <= (phase == SWEEP && timer == 8'(CLEAR_AT)) || (phase == SETTLE && timer == '0);
    end
  end

  // SWEEP RECORD
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      for (int p = 0; p < PAIRS; p++) begin
        window_length[p] <= '0;
        best_length[p]   <= '0;
      end
    end else if (phase == SWEEP && sweep_done) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_pass[p]) begin
          window_length[p] <= window_length[p] + 6'd1;
          if (window_length[p] == '0) window_start[p] <= setting;
          if (window_longer[p]) begin
            best_length[p] <= window_length[p] + 6'd1;
            best_start[p]  <= window_length[p] == '0 ? setting : window_start[p];
          end
        end else begin
          window_length[p] <= '0;
        end
      end
    end
  end

  // CENTERING MOVES
  always_ff @(posedge clk) begin
    if (restart) begin
      for (int p = 0; p < PAIRS; p++) moves_left[p] <= '0;
      moves_pending <= '0;
      reload        <= '0;
      move_down     <= '0;
    end else if (phase == CENTER && center_load) begin
      for (int p = 0; p < PAIRS; p++) begin
        moves_left[p]    <= center_moves[p];
        moves_pending[p] <= center_moves[p] != '0;
      end
      reload    <= ~upper_half;
      move_down <= upper_half;
    end else if (phase == CENTER && center_move) begin
      for (int p = 0; p < PAIRS; p++)
        if (moves_pending[p]) begin
          moves_left[p]    <= moves_left[p] - 7'd1;
          moves_pending[p] <= moves_left[p] != 7'd1;
        end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    delay_move <= '0;

    if (restart) begin
      phase           <= LOAD;
      timer           <= '0;
      setting         <= '0;
      aligned         <= 1'b0;
      delay_loadn     <= '0;
      delay_direction <= '0;
      verify_run      <= '0;
      deskew_pair     <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        rotation[p] <= '0;
        lag[p]      <= '0;
      end
    end else begin
      timer <= timer + 8'd1;

      case (phase)
        // Every delay back to tap 0
        LOAD: begin
          delay_loadn <= '0;
          if (load_done) begin
            delay_loadn <= '1;
            setting     <= '0;
            timer       <= '0;
            phase       <= SWEEP;
          end
        end

        // 64 words per setting: four tap moves, settling, then the match count
        SWEEP: begin
          delay_loadn     <= '1;
          delay_direction <= '0;
          if (sweep_move) delay_move <= '1;
          if (sweep_done) begin
            timer   <= '0;
            setting <= setting + 5'd1;
            if (setting == 5'(LAST_SETTING)) phase <= CENTER;
          end
        end

        // Move each pair to the middle of its widest window, from whichever
        // end of the line is nearer. Tap moves start at word 16.
        CENTER: begin
          if (center_hold) begin
            delay_loadn     <= ~reload;
            delay_direction <= move_down;
          end
          if (center_release) begin
            delay_loadn <= '1;
            if (any_empty_window) phase <= LOAD;
          end
          if (center_move) begin
            delay_move <= moves_pending;
            if (moves_done) begin
              timer <= '0;
              phase <= SETTLE;
            end
          end
        end

        SETTLE: begin
          delay_direction <= '0;
          if (settle_done) begin
            timer <= '0;
            phase <= LOCK;
          end
        end

        // Wait for one passing rotation on every pair
        LOCK: begin
          if (all_pass) begin
            for (int p = 0; p < PAIRS; p++) begin
              rotation[p]     <= lock_rotation[p];
              index[p]        <= lock_index[p];
              deskew_queue[p] <= lock_index[p];
            end
            timer       <= '0;
            deskew_pair <= '0;
            ref_ok      <= '1;
            ref_present <= '0;
            phase       <= DESKEW;
          end else if (lock_timeout) begin
            timer <= '0;
            phase <= LOAD;
          end
        end

        DESKEW: begin
          deskew_pair <= deskew_pair + 4'd1;
          for (int p = 0; p < PAIRS - 1; p++) deskew_queue[p] <= deskew_queue[p + 1];
          if (deskew_pair < 4'(PAIRS)) begin
            ref_ok      <= candidate_ok;
            ref_present <= candidate_present;
          end else if (deskew_pair == 4'(PAIRS)) begin
            ref_chosen <= ref_index;
            ref_valid  <= ref_found;
          end else begin
            for (int p = 0; p < PAIRS; p++) lag[p] <= 2'(index[p] - ref_chosen);
            timer      <= '0;
            verify_run <= '0;
            if (ref_valid) phase <= VERIFY;
            else phase <= LOAD;
          end
        end

        // The assembled words must form the training sequence
        VERIFY: begin
          if (verify_count) verify_run <= word_good ? verify_run + 5'd1 : '0;
          if (verify_run == 5'(VERIFY_RUN)) begin
            aligned <= 1'b1;
            phase   <= ALIGNED;
          end else if (verify_timeout) begin
            timer <= '0;
            phase <= LOAD;
          end
        end

        ALIGNED: ;

        default: phase <= LOAD;
      endcase
    end
  end

  // WORD ASSEMBLY
  // Rotate each pair, then delay it by whole nibbles so that every pair
  // shows the same training index in the same word.
  logic [3:0] slipped [PAIRS];
  logic [3:0] delayed [PAIRS][4];

  for (genvar p = 0; p < PAIRS; p++) begin : pair_word
    always_ff @(posedge clk) begin
      slipped[p]     <= rotated[p][rotation[p]];
      delayed[p][0]  <= slipped[p];
      delayed[p][1]  <= delayed[p][0];
      delayed[p][2]  <= delayed[p][1];
      delayed[p][3]  <= delayed[p][2];
      word[4*p +: 4] <= delayed[p][lag[p]];
    end
  end

  // Training check on the assembled word, by the same rule as the checkers
  logic [2:0] word_expect;
  logic       word_follows, word_follows_held, word_repeats;

  assign word_follows = word[3:0] == training_nibble(word_expect);

  always_ff @(posedge clk) begin
    word_expect       <= word_follows ? word_expect + 3'd1 : training_index(word[3:0]) + 3'd1;
    word_follows_held <= word_follows;
    word_repeats      <= word == {12{word[3:0]}};
  end

  assign word_good = word_follows_held && word_repeats;

endmodule
