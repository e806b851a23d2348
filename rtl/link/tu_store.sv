// TU store: committed host frames, written on rx_clk a word at a time and read in order on rd_clk a word pair at a time.
module tu_store (
  // RECEIVE SIDE (rx_clk)
  input  logic        rx_clk,
  input  logic        wr_open,            // header of a TU or TABLE passed
  input  logic [8:0]  wr_open_words,      // data words it will bring
  input  logic        wr_we,
  input  logic [47:0] wr_data,
  input  logic        wr_close,
  input  logic        wr_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wr_h0,              // H0[31:0], length is rebuilt on the read side
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0] wr_h1,
  input  logic [31:0] wr_h2,              // H2[47:16]
  input  logic        wr_idle,
  input  logic [15:0] wr_idle_seq,
  output logic        wr_overflow,

  // READ SIDE (rd_clk)
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic [19:0] rd_now,             // free-running rd_clk time
  output logic [15:0] rd_expected,        // next expected sequence number over every committed frame
  output logic        fr_valid,
  output logic [47:0] fr_h0,
  output logic [47:0] fr_h1,
  output logic [31:0] fr_h2,
  output logic        fr_abort,
  output logic [8:0]  fr_nwords,
  output logic [19:0] fr_time,            // rd_now when the frame's commit was seen
  input  logic        fr_pop,
  output logic        dw_valid,
  output logic [95:0] dw_data,            // {word 2k+1, word 2k}
  output logic        dw_two,             // bits 95:48 belong to the frame
  input  logic        dw_pop
);

  import sangay_pkg::SYNC;
  import sangay_pkg::GAP_LIMIT;
  import link_pkg::tu_length;
  import link_pkg::TABLE_LENGTH;

  localparam int PAIR_LOG2 = 11;          // 2,048 word pairs
  localparam int DESC_LOG2 = 9;           // 512 descriptors
  localparam int DESC_WIDTH = 108;
  localparam logic [PAIR_LOG2:0] PAIRS = 12'd2048;

  function automatic logic [11:0] gray12(input logic [11:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] gray10(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [11:0] binary12(input logic [11:0] g);
    logic [11:0] b;
    b[11] = g[11];
    for (int i = 10; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [9:0] binary10(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // RESET HANDSHAKE
  // A read-side reset empties the store. The request stays up until the
  // write side has seen it, so a reset taken while rx_clk is stopped still
  // reaches the write pointers, and the read side stays in reset until the
  // write side has left it. A receive reset does not touch the store.
  logic reset_request;
  logic write_reset;
  logic write_reset_at_read;
  logic read_reset;

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) request_sync (
    .clk (rx_clk), .rst (1'b0), .d (reset_request), .q (write_reset)
  );

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) acknowledge_sync (
    .clk (rd_clk), .rst (1'b0), .d (write_reset), .q (write_reset_at_read)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst) reset_request <= 1'b1;
    else if (write_reset_at_read) reset_request <= 1'b0;
  end

  assign read_reset = rd_rst || reset_request || write_reset_at_read;

  // POINTERS
  // Data pointers count word pairs. A frame starts on an even word, and the
  // write side pads a frame of odd length with one unwritten word.
  logic [PAIR_LOG2-1:0] pair_waddr;
  logic [PAIR_LOG2:0] pair_wgray, data_rgray_at_w, data_rbin_at_w;
  logic [DESC_LOG2:0] desc_wbin, desc_wgray, desc_done_gray_at_w, desc_done_at_w;
  logic [PAIR_LOG2:0] data_rbin, data_rgray, data_wgray_at_r;
  logic [DESC_LOG2:0] desc_rbin, desc_rgray, desc_wgray_at_r;
  logic [DESC_LOG2:0] desc_done, desc_done_gray;

  // MEMORIES
  logic [47:0]           even_mem [1 << PAIR_LOG2];
  logic [47:0]           odd_mem [1 << PAIR_LOG2];
  logic [DESC_WIDTH-1:0] desc_mem [1 << DESC_LOG2];
  logic [17:0]           tail_mem [1 << DESC_LOG2];    // type and sequence number
  logic [19:0]           stamp_mem [1 << DESC_LOG2];

  // INPUT REGISTERS
  // The framer sits in the receiver region, so its outputs are registered
  // here before any store logic uses them. Every input is delayed by the
  // same clock, and inputs taken during the write-side reset are dropped as
  // before.
  logic        in_open, in_we, in_close, in_abort, in_idle;
  logic [8:0]  in_open_words;
  logic [47:0] in_data;
  logic [17:0] in_h0;                     // H0[29:28] and seq
  logic [47:0] in_h1;
  logic [31:0] in_h2;
  logic [15:0] in_idle_seq;

  always_ff @(posedge rx_clk) begin
    in_open_words <= wr_open_words;
    in_data       <= wr_data;
    in_abort      <= wr_abort;
    in_h0         <= {wr_h0[29:28], wr_h0[15:0]};
    in_h1         <= wr_h1;
    in_h2         <= wr_h2;
    in_idle_seq   <= wr_idle_seq;
    if (write_reset) begin
      in_open  <= 1'b0;
      in_we    <= 1'b0;
      in_close <= 1'b0;
      in_idle  <= 1'b0;
    end else begin
      in_open  <= wr_open;
      in_we    <= wr_we;
      in_close <= wr_close;
      in_idle  <= wr_idle;
    end
  end

  // WRITE SIDE
  logic       frame_on;                   // a frame is between open and close
  logic       frame_keep;                 // it gets a descriptor
  logic       frame_store;                // its words are stored
  logic [8:0] frame_count;
  logic [8:0] frame_count_step;           // frame_count + 1
  logic       half;                       // the even word of pair pair_waddr is written
  logic       idle_waiting;
  logic [15:0] idle_seq;

  logic data_write, close_any, close_write, idle_write, desc_write;
  logic pair_begin, pair_done;
  logic room_desc, room_data;
  logic [DESC_WIDTH-1:0] desc_wdata;
  logic [PAIR_LOG2:0] pair_wbin_step, begun, begun_step, data_limit, data_free;
  logic [DESC_LOG2:0] desc_wbin_step, desc_limit, desc_free;

  // The free counts are registered from the write pointers and a read
  // pointer two clocks old, so they never overstate the room. Both outcomes
  // of this clock's write are prepared from registers and the write only
  // selects one, to keep it off the adders. The data count is taken from
  // the pairs begun, so a pad word is counted from its frame's last word on.
  always_ff @(posedge rx_clk) begin
    data_rbin_at_w <= binary12(data_rgray_at_w);
    desc_done_at_w <= binary10(desc_done_gray_at_w);
    data_limit     <= data_rbin_at_w + PAIRS;
    desc_limit     <= desc_done_at_w + 10'(1 << DESC_LOG2);
    data_free      <= pair_begin ? data_limit - begun_step : data_limit - begun;
    desc_free      <= desc_write ? desc_limit - desc_wbin_step : desc_limit - desc_wbin;
  end

  // An IDLE only matters when no later header follows it, so the newest one
  // waits here and is written once the store has drained. A TU or TABLE
  // header drops it. This keeps a stream of IDLE frames from filling the
  // descriptors while the reader is stalled.
  assign data_write  = !write_reset && in_we && frame_on && frame_store;
  assign close_any   = !write_reset && in_close && frame_on;
  assign close_write = close_any && frame_keep;
  assign idle_write  = !write_reset && idle_waiting && !frame_on && !in_open &&
                       desc_free == 10'(1 << DESC_LOG2);
  assign desc_write  = close_write || idle_write;

  // pair steps: an odd word completes one, a close after an even word pads it
  assign pair_begin = data_write && !half;
  assign pair_done  = (data_write && half) || (close_any && (half ^ data_write));

  // A frame opens only in the clock that closes the one before it or after
  // that, so an open frame with a descriptor is taken as closing. The room
  // check then needs no close logic from the framer.
  assign room_desc = desc_free != '0 && !(frame_on && frame_keep && desc_free == 10'd1);
  assign room_data = {data_free, 1'b0} >= {4'd0, in_open_words};

  always_comb begin
    if (close_write)
      desc_wdata = {in_h0, in_h1, in_h2,
                    in_abort || !frame_store, data_write ? frame_count_step : frame_count};
    else
      desc_wdata = {2'b11, idle_seq, 48'd0, 32'd0, 1'b0, 9'd0};
  end

  always_ff @(posedge rx_clk) begin
    wr_overflow <= 1'b0;

    if (write_reset) begin
      pair_waddr     <= '0;
      pair_wbin_step <= 12'd1;
      pair_wgray     <= '0;
      begun          <= '0;
      begun_step     <= 12'd1;
      half           <= 1'b0;
      desc_wbin      <= '0;
      desc_wbin_step <= 10'd1;
      desc_wgray     <= '0;
      frame_on       <= 1'b0;
      frame_keep     <= 1'b0;
      frame_store    <= 1'b0;
      frame_count    <= '0;
      frame_count_step <= 9'd1;
      idle_waiting   <= 1'b0;
    end else begin
      if (data_write) begin
        frame_count      <= frame_count_step;
        frame_count_step <= frame_count_step + 9'd1;
      end
      if (pair_begin) begin
        begun      <= begun_step;
        begun_step <= begun_step + 12'd1;
      end
      if (pair_done) begin
        pair_waddr     <= pair_wbin_step[PAIR_LOG2-1:0];
        pair_wbin_step <= pair_wbin_step + 12'd1;
        pair_wgray     <= gray12(pair_wbin_step);
      end
      if (close_any) half <= 1'b0;
      else if (data_write) half <= !half;
      if (desc_write) begin
        desc_wbin      <= desc_wbin_step;
        desc_wbin_step <= desc_wbin_step + 10'd1;
        desc_wgray     <= gray10(desc_wbin_step);
      end

      if (in_close) frame_on <= 1'b0;

      if (in_idle) begin
        idle_waiting <= 1'b1;
        idle_seq     <= in_idle_seq;
      end else if (idle_write) begin
        idle_waiting <= 1'b0;
      end

      // A frame that finds no room is still framed, and closes as aborted
      // without data, or without a descriptor when those are all taken.
      if (in_open) begin
        frame_on         <= 1'b1;
        frame_keep       <= room_desc;
        frame_store      <= room_desc && room_data;
        frame_count      <= '0;
        frame_count_step <= 9'd1;
        idle_waiting     <= 1'b0;
        wr_overflow      <= !(room_desc && room_data);
      end
    end
  end

`ifndef SYNTHESIS
  // OPEN CHECK
  always_ff @(posedge rx_clk) begin
    if (!write_reset && in_open && frame_on && !in_close)
      $error("tu_store: a frame opened while the one before it is still open");
  end
`endif

  always_ff @(posedge rx_clk) if (data_write && !half) even_mem[pair_waddr] <= in_data;
  always_ff @(posedge rx_clk) if (data_write && half) odd_mem[pair_waddr] <= in_data;
  // A descriptor and its copy of type and seq are written a clock after the
  // close, from registers, and the read side follows a copy of the pointer
  // that steps in that clock. The close logic then does not reach the block
  // RAMs, which sit far from the framer, in the same clock.
  logic                  stored_write;
  logic [DESC_LOG2-1:0]  stored_waddr;
  logic [DESC_WIDTH-1:0] stored_wdata;
  logic [DESC_LOG2:0]    stored_wgray;

  always_ff @(posedge rx_clk) begin
    stored_waddr <= desc_wbin[DESC_LOG2-1:0];
    stored_wdata <= desc_wdata;
    if (write_reset) begin
      stored_write <= 1'b0;
      stored_wgray <= '0;
    end else begin
      stored_write <= desc_write;
      stored_wgray <= desc_wgray;
    end
  end

  always_ff @(posedge rx_clk) if (stored_write) desc_mem[stored_waddr] <= stored_wdata;
  always_ff @(posedge rx_clk) if (stored_write) tail_mem[stored_waddr] <= stored_wdata[DESC_WIDTH-1 -: 18];

  cdc_sync #(.WIDTH(PAIR_LOG2 + 1)) data_read_sync (
    .clk (rx_clk), .rst (write_reset), .d (data_rgray), .q (data_rgray_at_w)
  );

  cdc_sync #(.WIDTH(DESC_LOG2 + 1)) desc_done_sync (
    .clk (rx_clk), .rst (write_reset), .d (desc_done_gray), .q (desc_done_gray_at_w)
  );

  // READ SIDE
  // Word pairs pass a registered block RAM read (stage A) and a fabric
  // register that drives the ports. Descriptors take one more fabric stage,
  // because the frame length is rebuilt from H1 before the ports. A pair is
  // released to the writer once stage A holds it, a descriptor only when
  // the reader pops it, so that the writer sees the store empty only when
  // it is.
  cdc_sync #(.WIDTH(PAIR_LOG2 + 1)) data_write_sync (
    .clk (rd_clk), .rst (read_reset), .d (pair_wgray), .q (data_wgray_at_r)
  );

  cdc_sync #(.WIDTH(DESC_LOG2 + 1)) desc_write_sync (
    .clk (rd_clk), .rst (read_reset), .d (stored_wgray), .q (desc_wgray_at_r)
  );

  // COMMITS
  // Each descriptor that the write pointer shows is stamped with rd_now and
  // its sequence number is run through the gap rule, in commit order, so the
  // admission time and E count from the commit. The head reader sees a
  // descriptor only once its stamp is written.
  logic [DESC_LOG2:0] seen_bin, seen_gray;   // descriptors stamped
  logic               seen_read, tail_read, tail_valid;
  logic [17:0]        tail_a, tail_q;             // block RAM register, fabric register
  logic [15:0]        tail_gap;

  assign seen_read = seen_gray != desc_wgray_at_r;
  assign tail_gap  = tail_q[15:0] - rd_expected;

  always_ff @(posedge rd_clk) begin
    if (seen_read) begin
      tail_a <= tail_mem[seen_bin[DESC_LOG2-1:0]];
      stamp_mem[seen_bin[DESC_LOG2-1:0]] <= rd_now;
    end
    if (tail_read) tail_q <= tail_a;
  end

  always_ff @(posedge rd_clk) begin
    if (read_reset) begin
      seen_bin    <= '0;
      seen_gray   <= '0;
      tail_read   <= 1'b0;
      tail_valid  <= 1'b0;
      rd_expected <= '0;
    end else begin
      tail_read  <= seen_read;
      tail_valid <= tail_read;
      if (seen_read) begin
        seen_bin  <= seen_bin + 10'd1;
        seen_gray <= gray10(seen_bin + 10'd1);
      end
      if (tail_valid) begin
        if (tail_gap <= 16'(GAP_LIMIT)) begin
          if (tail_q[17:16] != 2'b11) rd_expected <= tail_q[15:0] + 16'd1;
          else rd_expected <= tail_q[15:0];
        end
      end
    end
  end

  logic               desc_waiting, data_waiting;   // entries still in the RAMs
  logic [DESC_LOG2:0] desc_rgray_step;
  logic [PAIR_LOG2:0] data_rgray_step;

  // Descriptor stages
  logic                  desc_a_valid, desc_h_valid, desc_b_valid;
  logic [DESC_WIDTH-1:0] desc_a, desc_h;
  logic [19:0]           stamp_a, stamp_h;
  logic                  desc_take, advance_b, load_b, advance_h, load_h, desc_read;

  logic [1:0]  h_type;
  logic [15:0] h_seq;
  logic [47:0] h_h1;
  logic [31:0] h_h2;
  logic        h_abort;
  logic [8:0]  h_nwords;
  logic [11:0] h_length;

  assign {h_type, h_seq, h_h1, h_h2, h_abort, h_nwords} = desc_h;

  always_comb begin
    case (h_type)
      2'd1:    h_length = tu_length({1'b0, h_h1[33:31]} + {1'b0, h_h1[30:28]});
      2'd2:    h_length = TABLE_LENGTH;
      default: h_length = 12'd0;
    endcase
  end

  assign desc_take = fr_pop && fr_valid;
  assign advance_b = !desc_b_valid || desc_take;
  assign load_b    = advance_b && desc_h_valid;
  assign advance_h = !desc_h_valid || load_b;
  assign load_h    = advance_h && desc_a_valid;
  assign desc_read = desc_waiting && (!desc_a_valid || load_h);

  always_ff @(posedge rd_clk) if (desc_read) desc_a <= desc_mem[desc_rbin[DESC_LOG2-1:0]];
  always_ff @(posedge rd_clk) if (desc_read) stamp_a <= stamp_mem[desc_rbin[DESC_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (read_reset) begin
      desc_rbin       <= '0;
      desc_rgray      <= '0;
      desc_rgray_step <= gray10(10'd1);
      desc_done       <= '0;
      desc_done_gray  <= '0;
      desc_a_valid    <= 1'b0;
      desc_h_valid    <= 1'b0;
      desc_b_valid    <= 1'b0;
    end else begin
      if (desc_take) begin
        desc_done      <= desc_done + 10'd1;
        desc_done_gray <= gray10(desc_done + 10'd1);
      end
      if (desc_read) begin
        desc_rbin       <= desc_rbin + 10'd1;
        desc_rgray      <= desc_rgray_step;
        desc_rgray_step <= gray10(desc_rbin + 10'd2);
        desc_a_valid    <= 1'b1;
      end else if (load_h) begin
        desc_a_valid <= 1'b0;
      end
      if (advance_h) desc_h_valid <= desc_a_valid;
      if (advance_b) desc_b_valid <= desc_h_valid;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load_h) begin
      desc_h  <= desc_a;
      stamp_h <= stamp_a;
    end
    if (load_b) begin
      fr_h0     <= {SYNC, 2'b00, h_type, h_length, h_seq};
      fr_h1     <= h_h1;
      fr_h2     <= h_h2;
      fr_abort  <= h_abort;
      fr_nwords <= h_nwords;
      fr_time   <= stamp_h;
    end
  end

  // Data stages
  logic        data_a_valid, data_b_valid;
  logic [95:0] data_a;
  logic        data_take, data_advance, data_load, data_read;
  logic        pair_take, drop_take;
  logic [8:0]  left;                      // words of the head frame still at the port
  logic        left_some;
  logic [8:0]  drop_left;                 // words of a popped frame still to drop
  logic        dropping;

  assign fr_valid  = desc_b_valid && !dropping;
  assign dw_valid  = fr_valid && data_b_valid && left_some;
  assign pair_take = dw_pop && dw_valid;
  assign drop_take = dropping && data_b_valid;
  assign data_take = pair_take || drop_take;

  assign data_advance = !data_b_valid || data_take;
  assign data_load    = data_advance && data_a_valid;
  assign data_read    = data_waiting && (!data_a_valid || data_load);

  always_ff @(posedge rd_clk) begin
    if (data_read) begin
      data_a[47:0]  <= even_mem[data_rbin[PAIR_LOG2-1:0]];
      data_a[95:48] <= odd_mem[data_rbin[PAIR_LOG2-1:0]];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_reset) begin
      data_rbin       <= '0;
      data_rgray      <= '0;
      data_rgray_step <= gray12(12'd1);
      data_a_valid    <= 1'b0;
      data_b_valid    <= 1'b0;
      left            <= '0;
      left_some       <= 1'b0;
      dw_two          <= 1'b0;
      drop_left       <= '0;
      dropping        <= 1'b0;
    end else begin
      if (data_read) begin
        data_rbin       <= data_rbin + 12'd1;
        data_rgray      <= data_rgray_step;
        data_rgray_step <= gray12(data_rbin + 12'd2);
        data_a_valid    <= 1'b1;
      end else if (data_load) begin
        data_a_valid <= 1'b0;
      end
      if (data_advance) data_b_valid <= data_a_valid;

      if (load_b) begin
        left      <= h_nwords;
        left_some <= h_nwords != '0;
        dw_two    <= h_nwords > 9'd1;
      end else if (desc_take) begin
        left      <= '0;
        left_some <= 1'b0;
      end else if (pair_take) begin
        left      <= left - 9'd2;
        left_some <= left > 9'd2;
        dw_two    <= left > 9'd3;
      end

      // Pairs that the reader leaves behind when it pops a descriptor early
      // are dropped one per clock, and the next descriptor waits for them.
      if (desc_take) begin
        drop_left <= pair_take ? left - 9'd2 : left;
        dropping  <= pair_take ? left > 9'd2 : left_some;
      end else if (drop_take) begin
        drop_left <= drop_left - 9'd2;
        dropping  <= drop_left > 9'd2;
      end
    end
  end

  // Entries waiting in the RAMs, registered for both outcomes of this
  // clock's read
  always_ff @(posedge rd_clk) begin
    if (read_reset) begin
      desc_waiting <= 1'b0;
      data_waiting <= 1'b0;
    end else begin
      desc_waiting <= desc_read ? desc_rgray_step != seen_gray : desc_rgray != seen_gray;
      data_waiting <= data_read ? data_rgray_step != data_wgray_at_r : data_rgray != data_wgray_at_r;
    end
  end

  always_ff @(posedge rd_clk) if (data_load) dw_data <= data_a;

endmodule
