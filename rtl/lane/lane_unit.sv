// Lane unit: the RDOQ lane with its dual-clock coefficient, level and table memories and handshakes.
module lane_unit
  import sangay_pkg::lane_job_t;
  import sangay_pkg::lane_result_t;
  import lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         lane_clk,
  input  logic         lane_rst,

  output logic         job_ready,
  input  logic         cin_we,
  input  logic [7:0]   cin_addr,
  input  logic [63:0]  cin_data,
  input  logic         job_valid,
  input  lane_job_t    job,

  output logic         res_valid,
  output lane_result_t res,
  input  logic [7:0]   lout_addr,
  output logic [63:0]  lout_data,
  input  logic         res_release,

  input  logic         tbl_we,
  input  logic         tbl_bank,
  input  logic [8:0]   tbl_addr,
  input  logic [15:0]  tbl_data,

  output logic [1:0]   bank_busy,
  output logic         lane_lost,

  output logic         lane_bubble
);

  // ==========================================================================
  // RESET COPIES
  // ==========================================================================
  // The unit keeps its own copy of each reset, a flop on its domain's clock
  // one clock behind the synchronizer at the top level, so that the reset
  // nets stay inside the unit. The logic resets synchronously, so it takes a
  // reset only on a clock edge in any case. The rest of the core domain takes a
  // copy of the same depth at the top level. Below the ports, only the
  // copies are used, except that table writes are taken from the clock after
  // core_rst falls, as before the copies. The loader at the top level cannot
  // write in the clock between, since its own copy still holds it in reset.
  /* verilator lint_off PROCASSINIT */
  logic core_rst_u = 1'b1, lane_rst_u = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) core_rst_u <= core_rst;
  always_ff @(posedge lane_clk) lane_rst_u <= lane_rst;

  // ==========================================================================
  // RESET HANDSHAKE
  // ==========================================================================
  // The lane side is held in reset while the core side is, and the core side
  // while the lane side is. Toggles cross through one flop more than the
  // resets, so a reset is always seen no later than the toggles it clears.
  logic lane_dead, core_dead;
  logic core_rst_l, lane_dead_c, lane_rst_c;

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_l (.clk(lane_clk), .rst(1'b0), .d(core_rst_u), .q(core_rst_l));
  assign lane_dead = lane_rst_u || core_rst_l;

  cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_lane_rst_c (.clk(core_clk), .rst(1'b0),
    .d({lane_dead, lane_rst_u}), .q({lane_dead_c, lane_rst_c}));
  assign core_dead = core_rst_u || lane_dead_c;

  // one pulse per lane reset that the core side was up to see
  logic lane_rst_c_d;
  always_ff @(posedge core_clk) begin
    lane_rst_c_d <= lane_rst_c;
    lane_lost    <= lane_rst_c && !lane_rst_c_d && !core_rst_u;
  end

  // ==========================================================================
  // CORE SIDE
  // ==========================================================================
  // Job k goes to slot k mod 4 and to coefficient half k mod 2. A half is free
  // again once the lane has read it, a slot once the core released its result.
  logic [1:0]  wr_slot, rd_slot;
  logic [1:0]  coef_busy;
  logic [3:0]  slot_busy, job_live, job_tog, res_pending, res_seen;
  logic [1:0]  coef_seen;
  logic [8:0]  job_tag [4];            // reorder slot of each job
  tu_param_t [3:0] job_par;

  logic        job_in, job_take, take_bank;
  assign job_in = job_valid && job_ready;

  // Descriptors stay in flip-flops of the core side, which the lane reads
  // directly. A slot is written only while it is free on both sides, since
  // the core frees it after the lane has posted its result, and the lane
  // reads it only after the toggle of the job. The descriptor is registered
  // at the lane's edge in every clock and written to its slot in the clock
  // after the job, together with the toggle, so that the bus from the
  // dispatcher and the slot write enables meet no logic on the same path.
  tu_param_t   job_q;
  logic [8:0]  job_tag_q;
  always_ff @(posedge core_clk) begin
    job_q     <= {job.bank, job.log2w, job.log2h, job.log2cw, job.log2ch, job.comp != 2'd0,
                  quant_bits(job.qp, job.log2w, job.log2h), job.qscale, job.lambda};
    job_tag_q <= job.slot;
    if (job_take) begin
      job_par[wr_slot] <= job_q;
      job_tag[wr_slot] <= job_tag_q;
    end
  end

  // Results are written in the lane domain before their toggle is sent and
  // stay unchanged until the slot is released. The flags and the low
  // distortion bits are in block RAM, the rest in distributed RAM.
  localparam int RW = 1 + 1 + 5 + 5 + 11 + 30 + 48 + 64;
  localparam int BW = 72;
  (* ram_style = "block" *)
  logic [BW-1:0]    res_blk [4];
  logic [RW-BW-1:0] res_mem [4];
  logic [3:0]       res_tog, res_tog_m, res_tog_c;
  logic [1:0]       coef_tog, coef_tog_m, coef_tog_c;

  cdc_sync #(.WIDTH(6)) u_lane_tog (.clk(core_clk), .rst(core_dead), .d({coef_tog, res_tog}), .q({coef_tog_m, res_tog_m}));
  always_ff @(posedge core_clk) begin
    if (core_dead) begin
      res_tog_c  <= '0;
      coef_tog_c <= '0;
    end else begin
      res_tog_c  <= res_tog_m;
      coef_tog_c <= coef_tog_m;
    end
  end

  // job_ready drops in the clock after a job, so that the slot state is
  // updated from flops.
  always_ff @(posedge core_clk) begin
    job_take  <= job_in;
  end
  assign take_bank = job_q.bank;
  assign job_ready = !core_dead && !job_take && !coef_busy[wr_slot[0]] && !slot_busy[wr_slot];

  // the sequence number stays with the core
  logic unused_seq;
  assign unused_seq = ^job.seq;

  // res_valid follows the pending flag by two clocks, in which the position
  // of P in the slot is registered for the level port. The block RAM part
  // of the head is read in every clock and registered once more, so that it
  // is current two clocks after a change of slot.
  logic          res_shown, res_shown2;
  logic [BW-1:0] blk_q, blk_r;
  logic [RW-1:0] head;
  always_ff @(posedge core_clk) begin
    blk_q <= res_blk[rd_slot];
    blk_r <= blk_q;
  end
  assign head = {res_mem[rd_slot], blk_r};
  always_ff @(posedge core_clk) begin
    res_shown  <= !core_dead && res_pending[rd_slot] && !res_release;
    res_shown2 <= !core_dead && res_shown && !res_release;
  end
  assign res_valid = res_shown2 && !core_dead;
  assign res = {job_tag[rd_slot], head};

  always_ff @(posedge core_clk) begin
    if (core_dead) begin
      wr_slot     <= '0;
      rd_slot     <= '0;
      coef_busy   <= '0;
      coef_seen   <= '0;
      slot_busy   <= '0;
      job_live    <= '0;
      job_tog     <= '0;
      res_pending <= '0;
      res_seen    <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (coef_tog_c[h] != coef_seen[h]) begin
          coef_seen[h] <= coef_tog_c[h];
          coef_busy[h] <= 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (res_tog_c[s] != res_seen[s]) begin
          res_seen[s]    <= res_tog_c[s];
          res_pending[s] <= 1'b1;
          job_live[s]    <= 1'b0;
        end
      end
      if (res_release && res_valid) begin
        res_pending[rd_slot] <= 1'b0;
        slot_busy[rd_slot]   <= 1'b0;
        rd_slot              <= rd_slot + 2'd1;
      end
      if (job_take) begin
        coef_busy[wr_slot[0]]  <= 1'b1;
        slot_busy[wr_slot]     <= 1'b1;
        job_live[wr_slot]      <= 1'b1;
        job_tog[wr_slot]       <= !job_tog[wr_slot];
        wr_slot                <= wr_slot + 2'd1;
      end
    end
  end

  always_comb begin
    bank_busy = '0;
    for (int s = 0; s < 4; s++)
      if (job_live[s]) bank_busy[job_par[s].bank] = 1'b1;
    if (job_take) bank_busy[take_bank] = 1'b1;
  end

  // ==========================================================================
  // COEFFICIENT MEMORY
  // ==========================================================================
  // Two block RAMs of 1024 x 16 hold coefficients 4a, 4a+1 and 4a+2, 4a+3 of
  // both halves, written two at a time.
  logic [15:0] coef_lo [1024];
  logic [15:0] coef_hi [1024];

  // A write is accepted in its own clock, with the slot half of that clock,
  // and registered at the unit's edge before it reaches the memories, so that
  // the bus from the feeder ends in a register. The last write of a job lands
  // no later than the clock in which the job's toggle flips, and the lane
  // reads the half three or more lane clocks after the toggle.
  logic        cw_en, cw_half;
  logic [7:0]  cw_addr;
  logic [63:0] cw_data;
  always_ff @(posedge core_clk) begin
    cw_en   <= cin_we && job_ready;
    cw_half <= wr_slot[0];
    cw_addr <= cin_addr;
    cw_data <= cin_data;
    if (cw_en) begin
      coef_lo[{cw_half, cw_addr, 1'b0}] <= cw_data[15:0];
      coef_lo[{cw_half, cw_addr, 1'b1}] <= cw_data[31:16];
      coef_hi[{cw_half, cw_addr, 1'b0}] <= cw_data[47:32];
      coef_hi[{cw_half, cw_addr, 1'b1}] <= cw_data[63:48];
    end
  end

  logic [10:0] coef_raddr;
  logic [15:0] coef_rdata;
  logic [15:0] coef_q_lo, coef_q_hi;
  logic        coef_sel;
  always_ff @(posedge lane_clk) begin
    coef_q_lo  <= coef_lo[{coef_raddr[10:2], coef_raddr[0]}];
    coef_q_hi  <= coef_hi[{coef_raddr[10:2], coef_raddr[0]}];
    coef_sel   <= coef_raddr[1];
    coef_rdata <= coef_sel ? coef_q_hi : coef_q_lo;
  end

  // ==========================================================================
  // RATE TABLES
  // ==========================================================================
  // Written from core_clk, read by the lane. A bank is written only while no
  // job in this lane names it. Writes are taken during a lane reset but not
  // during a core reset.
  logic        tw_en;
  logic [15:0] tw_data;
  logic        tw_bin, tw_bank;
  logic [7:0]  tw_ctx;
  always_ff @(posedge core_clk) begin
    tw_en   <= tbl_we && !core_rst;
    tw_data <= tbl_data;
    tw_bin  <= tbl_addr[0];
    tw_bank <= tbl_bank;
    tw_ctx  <= tbl_addr[8:1];
  end

  // One distributed memory per table and bin, decoded a clock ahead. The
  // gt1, parity and gt3 groups start at 20 modulo 32, so one subtraction
  // gives the context within each, and the last-position group starts at 52
  // modulo 64. Significance rates of contexts 0 to 15 have a memory per bank
  // (a, b), and contexts 16 to 19 of both banks share a third (c).
  localparam int SIG_A = 0, SIG_B = 1, SIG_C = 2, GT1 = 3, PAR = 4, GT3 = 5, SBC = 6;
  logic [6:0]  tw_table;
  logic        tw_last;              // last-position contexts 116 to 161
  logic [5:0]  tw_quad;
  logic        tw_odd_pair;
  assign tw_quad     = tw_ctx[7:2];
  assign tw_odd_pair = tw_ctx[1];
  always_comb begin
    tw_table = '0;
    tw_last  = 1'b0;
    case (tw_quad)
      6'd0, 6'd1, 6'd2, 6'd3:                                 tw_table[tw_bank ? SIG_B : SIG_A] = 1'b1;
      6'd4:                                                   tw_table[SIG_C] = 1'b1;
      6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12:      tw_table[GT1] = 1'b1;
      6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd18, 6'd19, 6'd20: tw_table[PAR] = 1'b1;
      6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28: tw_table[GT3] = 1'b1;
      6'd29, 6'd30, 6'd31, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39: tw_last = 1'b1;
      6'd40:   if (tw_odd_pair) tw_table[SBC] = 1'b1; else tw_last = 1'b1;
      6'd41:   if (!tw_odd_pair) tw_table[SBC] = 1'b1;
      default: ;
    endcase
  end

  logic [13:0] tw_we;                  // {table, bin}
  logic [5:0]  tw_addr;
  logic [3:0]  tw_sig_addr, tw_sigc_addr;
  logic [2:0]  tw_sbc_addr;
  logic [15:0] tw_wdata;
  logic        tw_lctx, tw_lbin;
  logic [6:0]  tw_laddr;
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 14; i++) tw_we[i] <= tw_en && tw_table[i >> 1] && tw_bin == i[0];
    tw_sig_addr  <= tw_ctx[3:0];
    tw_sigc_addr <= {1'b0, tw_bank, tw_ctx[1:0]};
    tw_addr      <= {tw_bank, 5'(tw_ctx[4:0] - 5'd20)};
    tw_sbc_addr  <= {tw_bank, !tw_ctx[1], tw_ctx[0]};
    tw_wdata     <= tw_data;
    tw_lctx      <= tw_en && tw_last;
    tw_lbin      <= tw_bin;
    tw_laddr     <= {tw_bank, 6'(tw_ctx[5:0] - 6'd52)};
  end

  logic [15:0] siga0_t [16], siga1_t [16];   // bank 0, contexts 0 to 15
  logic [15:0] sigb0_t [16], sigb1_t [16];   // bank 1
  logic [15:0] sigc0_t [16], sigc1_t [16];   // {bank, context - 16}
  logic [15:0] gt10_t [64], gt11_t [64];
  logic [15:0] par0_t [64], par1_t [64];
  logic [15:0] gt30_t [64], gt31_t [64];
  logic [15:0] sbc0_t [8],  sbc1_t [8];
  (* ram_style = "block" *) logic [31:0] lctx_t [128];

  always_ff @(posedge core_clk) if (tw_we[2 * SIG_A])     siga0_t[tw_sig_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SIG_A + 1]) siga1_t[tw_sig_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SIG_B])     sigb0_t[tw_sig_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SIG_B + 1]) sigb1_t[tw_sig_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SIG_C])     sigc0_t[tw_sigc_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SIG_C + 1]) sigc1_t[tw_sigc_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * GT1])       gt10_t[tw_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * GT1 + 1])   gt11_t[tw_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * PAR])       par0_t[tw_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * PAR + 1])   par1_t[tw_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * GT3])       gt30_t[tw_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * GT3 + 1])   gt31_t[tw_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SBC])       sbc0_t[tw_sbc_addr] <= tw_wdata;
  always_ff @(posedge core_clk) if (tw_we[2 * SBC + 1])   sbc1_t[tw_sbc_addr] <= tw_wdata;

  always_ff @(posedge core_clk) begin
    if (tw_lctx) begin
      if (tw_lbin) lctx_t[tw_laddr][31:16] <= tw_wdata;
      else         lctx_t[tw_laddr][15:0]  <= tw_wdata;
    end
  end

  logic [5:0]  sig_raddr, gp_raddr, g3_raddr;
  logic [2:0]  sbc_raddr;
  logic [6:0]  lctx_raddr;
  logic [31:0] sig_rdata, sbc_rdata, lctx_rdata;
  logic [95:0] lvl_rdata;
  logic [3:0]  sig_ab_addr, sig_c_addr;
  assign sig_ab_addr = sig_raddr[3:0];
  assign sig_c_addr  = {1'b0, sig_raddr[5], sig_raddr[1:0]};
  assign sig_rdata = sig_raddr[4] ? {sigc1_t[sig_c_addr], sigc0_t[sig_c_addr]} :
                     sig_raddr[5] ? {sigb1_t[sig_ab_addr], sigb0_t[sig_ab_addr]} : {siga1_t[sig_ab_addr], siga0_t[sig_ab_addr]};
  assign lvl_rdata = {gt31_t[g3_raddr], gt30_t[g3_raddr], par1_t[gp_raddr], par0_t[gp_raddr],
                      gt11_t[gp_raddr], gt10_t[gp_raddr]};
  assign sbc_rdata = {sbc1_t[sbc_raddr], sbc0_t[sbc_raddr]};
  always_ff @(posedge lane_clk) lctx_rdata <= lctx_t[lctx_raddr];

  // ==========================================================================
  // LEVEL MEMORY
  // ==========================================================================
  // One 1024 x 16 memory per level of the word, 256 words per slot.
  logic [3:0]  lvl_we;
  logic [9:0]  lvl_waddr;
  logic [63:0] lvl_wdata;
  logic [15:0] lvl_m0 [1024];
  logic [15:0] lvl_m1 [1024];
  logic [15:0] lvl_m2 [1024];
  logic [15:0] lvl_m3 [1024];

  always_ff @(posedge lane_clk) if (lvl_we[0]) lvl_m0[lvl_waddr] <= lvl_wdata[15:0];
  always_ff @(posedge lane_clk) if (lvl_we[1]) lvl_m1[lvl_waddr] <= lvl_wdata[31:16];
  always_ff @(posedge lane_clk) if (lvl_we[2]) lvl_m2[lvl_waddr] <= lvl_wdata[47:32];
  always_ff @(posedge lane_clk) if (lvl_we[3]) lvl_m3[lvl_waddr] <= lvl_wdata[63:48];

  // Levels above the final last position are cleared on the way out: those
  // of subblocks with flag 0, and those after P in the subblock of P. The
  // word address a holds row r of subblock (x, y), a = (4y + r) * Cw / 4 + x,
  // so the subblock index y * Cw / 4 + x is a with the two row bits taken
  // out. The lane copies the subblock flags of each result into a block RAM
  // that is read one bit at a time at that index, in step with the levels.
  logic        flag_m [256];           // {slot, subblock}
  logic        flag_q;
  logic [63:0] lout_raw;
  logic [3:0]  keep;
  logic [1:0]  cr_l2w;
  logic [5:0]  cr_sbp;
  logic [15:0] cr_keep;
  logic [5:0]  out_sb;
  logic [1:0]  out_row;

  always_ff @(posedge core_clk) begin
    cr_l2w  <= 2'(job_par[rd_slot].log2cw - 3'd2);
    cr_sbp  <= 6'((6'(res.last_y[4:2]) << (job_par[rd_slot].log2cw - 3'd2)) | 6'(res.last_x[4:2]));
    for (int i = 0; i < 16; i++)
      cr_keep[i] <= diag_k(2'(i), 2'(i >> 2)) <= diag_k(res.last_x[1:0], res.last_y[1:0]);
  end

  assign out_sb  = {lout_addr[7:5], cr_l2w == 2'd3 ? lout_addr[2] : lout_addr[4], cr_l2w[1] ? lout_addr[1] : lout_addr[3],
                    cr_l2w == 2'd0 ? lout_addr[2] : lout_addr[0]};
  assign out_row = 2'(lout_addr >> cr_l2w);

  always_ff @(posedge core_clk) begin
    lout_raw <= {lvl_m3[{rd_slot, lout_addr}], lvl_m2[{rd_slot, lout_addr}],
                 lvl_m1[{rd_slot, lout_addr}], lvl_m0[{rd_slot, lout_addr}]};
    flag_q   <= flag_m[{rd_slot, out_sb}];
    for (int c = 0; c < 4; c++)
      keep[c] <= out_sb != cr_sbp || cr_keep[{out_row, 2'(c)}];
  end

  always_comb
    for (int c = 0; c < 4; c++)
      lout_data[16 * c +: 16] = (flag_q && keep[c]) ? lout_raw[16 * c +: 16] : 16'd0;

  // ==========================================================================
  // LANE SIDE
  // ==========================================================================
  logic [3:0] job_tog_m, job_tog_l, job_seen, job_pend;
  logic [1:0] next_job;

  cdc_sync #(.WIDTH(4)) u_job_tog (.clk(lane_clk), .rst(lane_dead), .d(job_tog), .q(job_tog_m));
  always_ff @(posedge lane_clk) begin
    if (lane_dead) job_tog_l <= '0;
    else job_tog_l <= job_tog_m;
  end

  // The next job is offered a clock after its toggle is seen.
  logic        lj_valid, lj_ready, lj_seen;
  always_ff @(posedge lane_clk) lj_seen <= !lane_dead && job_pend[next_job] && !(lj_valid && lj_ready);
  assign lj_valid = lj_seen && job_pend[next_job];

  always_ff @(posedge lane_clk) begin
    if (lane_dead) begin
      job_seen <= '0;
      job_pend <= '0;
      next_job <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (job_tog_l[s] != job_seen[s]) begin
          job_seen[s] <= job_tog_l[s];
          job_pend[s] <= 1'b1;
        end
      end
      if (lj_valid && lj_ready) begin
        job_pend[next_job] <= 1'b0;
        next_job <= next_job + 2'd1;
      end
    end
  end

  // COEFFICIENT HALVES AND RESULTS
  logic        lc_done, lc_half;
  logic        lr_post, lr_empty, lr_ran_out;
  logic [1:0]  lr_tu;
  logic [4:0]  lr_last_x, lr_last_y;
  logic [10:0] lr_bins;
  logic [29:0] lr_bits;
  logic [47:0] lr_dist;
  logic [63:0] lr_csbf;

  always_ff @(posedge lane_clk) begin
    if (lr_post) begin
      res_blk[lr_tu] <= {lr_dist[BW-65:0], lr_csbf};
      res_mem[lr_tu] <= {lr_empty, lr_ran_out, lr_last_x, lr_last_y, lr_bins, lr_bits, lr_dist[47:BW-64]};
    end
  end

  // The flags go to their block RAM 32 at a time, and the result toggle
  // flips with the second half. Results are posted about a TU apart, at
  // least 16 positions, so the next post never meets the second half.
  logic        flag_hi;
  logic [1:0]  flag_tu;
  logic [31:0] flag_upper;
  always_ff @(posedge lane_clk) begin
    flag_hi    <= lr_post && !lane_dead;
    flag_tu    <= lr_tu;
    flag_upper <= lr_csbf[63:32];
  end

  always_ff @(posedge lane_clk) begin
    logic [2:0]  half;
    logic [31:0] bits;
    half = flag_hi ? {flag_tu, 1'b1} : {lr_tu, 1'b0};
    bits = flag_hi ? flag_upper : lr_csbf[31:0];
    if (lr_post || flag_hi)
      for (int i = 0; i < 32; i++) flag_m[{half, 5'(i)}] <= bits[i];
  end

  always_ff @(posedge lane_clk) begin
    if (lane_dead) begin
      res_tog  <= '0;
      coef_tog <= '0;
    end else begin
      if (flag_hi) res_tog[flag_tu] <= !res_tog[flag_tu];
      if (lc_done) coef_tog[lc_half] <= !coef_tog[lc_half];
    end
  end

  rdoq_lane u_lane (
    .clk(lane_clk), .rst(lane_dead),
    .job_valid(lj_valid), .job_ready(lj_ready), .job_slot(next_job), .slot_par(job_par),
    .coef_raddr, .coef_rdata, .coef_done(lc_done), .coef_done_half(lc_half),
    .sig_raddr, .sig_rdata, .gp_raddr, .g3_raddr, .lvl_rdata, .sbc_raddr, .sbc_rdata, .lctx_raddr, .lctx_rdata,
    .lvl_we, .lvl_waddr, .lvl_wdata,
    .res_post(lr_post), .res_tu(lr_tu), .res_empty(lr_empty), .res_ran_out(lr_ran_out), .res_last_x(lr_last_x),
    .res_last_y(lr_last_y), .res_bins(lr_bins), .res_bits(lr_bits), .res_distortion(lr_dist),
    .res_csbf(lr_csbf), .bubble(lane_bubble)
  );

endmodule
