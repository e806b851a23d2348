// RDOQ lane: one position per clock from the coefficient half to the level slot and result.
module rdoq_lane
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // JOBS
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_slot,      // coefficient half job_slot[0]
  input  tu_param_t [3:0] slot_par,  // stable from before the job is offered until its result

  // COEFFICIENTS, data two clocks after the address
  output logic [10:0] coef_raddr,
  input  logic [15:0] coef_rdata,
  output logic        coef_done,     // the half can be rewritten
  output logic        coef_done_half,

  // RATE TABLES
  output logic [5:0]  sig_raddr,
  input  logic [31:0] sig_rdata,
  output logic [5:0]  gp_raddr,
  output logic [5:0]  g3_raddr,
  input  logic [95:0] lvl_rdata,
  output logic [2:0]  sbc_raddr,
  input  logic [31:0] sbc_rdata,
  output logic [6:0]  lctx_raddr,
  input  logic [31:0] lctx_rdata,

  // LEVELS
  output logic [3:0]  lvl_we,
  output logic [9:0]  lvl_waddr,
  output logic [63:0] lvl_wdata,

  // RESULT
  output logic        res_post,
  output logic [1:0]  res_tu,
  output logic        res_empty,
  output logic        res_ran_out,
  output logic [4:0]  res_last_x,
  output logic [4:0]  res_last_y,
  output logic [10:0] res_bins,
  output logic [29:0] res_bits,
  output logic [47:0] res_distortion,
  output logic [63:0] res_csbf,

  // SCHEDULE
  output logic        bubble         // an idle issue slot inside a TU, one clock late
);

  // JOB SLOTS
  // Jobs arrive and start in slot order.
  tu_param_t [3:0] par;
  assign par = slot_par;
  logic [3:0] held, to_start;
  logic [1:0] next_start;
  logic       start_ready;

  assign job_ready = !held[job_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= '0;
      to_start   <= '0;
      next_start <= '0;
    end else begin
      if (job_valid && job_ready) begin
        held[job_slot]     <= 1'b1;
        to_start[job_slot] <= 1'b1;
      end
      if (to_start[next_start] && start_ready) begin
        to_start[next_start] <= 1'b0;
        next_start <= next_start + 2'd1;
      end
      if (res_post) held[res_tu] <= 1'b0;
    end
  end

  // SOURCE
  logic [1:0]  sl_tu;
  logic        sl_valid, sl_first, sl_last, sl_decided, sl_is_l0, sl_sign, sl_sb_bubble;
  logic [9:0]  sl_n;
  logic [2:0]  sl_sbx, sl_sby;
  logic [26:0] sl_s8;

  lane_source u_source (
    .clk, .rst,
    .start_valid(to_start[next_start]), .start_slot(next_start), .start_ready,
    .par,
    .coef_raddr, .coef_rdata, .coef_done, .coef_done_half,
    .slot_valid(sl_valid), .slot_tu(sl_tu), .slot_first(sl_first), .slot_last(sl_last),
    .slot_decided(sl_decided), .slot_is_l0(sl_is_l0), .slot_n(sl_n), .slot_sbx(sl_sbx),
    .slot_sby(sl_sby), .slot_s8(sl_s8), .slot_sign(sl_sign), .slot_sb_bubble(sl_sb_bubble)
  );

  // An idle slot between the first and the last position of a TU is a
  // bubble. The gap between two TUs is not.
  logic in_tu;
  always_ff @(posedge clk) begin
    if (rst) begin
      in_tu  <= 1'b0;
      bubble <= 1'b0;
    end else begin
      if (sl_valid && sl_first) in_tu <= 1'b1;
      if (sl_valid && sl_last) in_tu <= 1'b0;
      bubble <= in_tu && !sl_valid;
    end
  end

  // FRONT END
  logic        nx_sb_bubble;
  logic [1:0]  nx_tu;
  logic [9:0]  nx_n;
  logic [2:0]  nx_sbx, nx_sby;
  logic        d0_valid;
  logic [1:0]  d0_tu;
  logic [47:0] d0_total;
  logic [1:0]  f_tu;
  logic        f_valid, f_first, f_last, f_decided, f_is_l0, f_sign;
  logic [9:0]  f_n;
  logic [2:0]  f_sbx, f_sby;
  logic [14:0] f_q;
  logic [18:0] f_mag_q, f_mag_q1, f_mag_0;
  logic [1:0]  f_mode_a, f_mode_b, f_mode_c;
  logic [25:0] f_cneg_a, f_cneg_b, f_cneg_c;
  logic [12:0] f_ceilhi_a, f_ceilhi_b, f_ceilhi_c;
  logic [23:0] f_qz_q, f_qz_q1, f_rz_q, f_rz_q1, f_lr_q, f_lr_q1;
  logic        f_big_q, f_big_q1;
  logic [23:0] f_kr, f_kr1, f_kb, f_kb1;

  lane_front u_front (
    .clk, .rst, .par,
    .in_valid(sl_valid), .in_tu(sl_tu), .in_first(sl_first), .in_last(sl_last),
    .in_decided(sl_decided), .in_is_l0(sl_is_l0), .in_n(sl_n), .in_sbx(sl_sbx), .in_sby(sl_sby),
    .in_s8(sl_s8), .in_sign(sl_sign), .in_sb_bubble(sl_sb_bubble),
    .d0_valid, .d0_tu, .d0_total,
    .r_valid(f_valid), .r_tu(f_tu), .r_first(f_first), .r_last(f_last), .r_decided(f_decided),
    .r_is_l0(f_is_l0), .r_n(f_n), .r_sbx(f_sbx), .r_sby(f_sby), .r_sign(f_sign),
    .nx_tu, .nx_n, .nx_sbx, .nx_sby, .nx_sb_bubble, .r_q(f_q), .r_mag_q(f_mag_q), .r_mag_q1(f_mag_q1), .r_mag_0(f_mag_0),
    .r_mode_a(f_mode_a), .r_mode_b(f_mode_b), .r_mode_c(f_mode_c),
    .r_cneg_a(f_cneg_a), .r_cneg_b(f_cneg_b), .r_cneg_c(f_cneg_c),
    .r_ceilhi_a(f_ceilhi_a), .r_ceilhi_b(f_ceilhi_b), .r_ceilhi_c(f_ceilhi_c),
    .r_qz_q(f_qz_q), .r_qz_q1(f_qz_q1), .r_rz_q(f_rz_q), .r_rz_q1(f_rz_q1), .r_lr_q(f_lr_q), .r_lr_q1(f_lr_q1),
    .r_big_q(f_big_q), .r_big_q1(f_big_q1),
    .r_kr(f_kr), .r_kr1(f_kr1), .r_kb(f_kb), .r_kb1(f_kb1)
  );

  // DECISION LOOP
  logic [1:0]  p_tu;
  logic        p_valid, p_first, p_last, p_decided, p_is_l0, p_sign;
  logic        p_regular, p_inferred, p_middle, p_flag;
  logic [9:0]  p_n;
  logic [2:0]  p_sbx, p_sby, p_spent;
  logic [14:0] p_level;

  logic [25:0] p_rdiff, p_rcneg;
  logic [5:0]  p_rbyp;
  logic [15:0] p_sig1, p_sb_rate, p_sb_rate1;
  logic [18:0] p_mag, p_mag_0;
  logic [10:0] p_rem;

  lane_loop u_loop (
    .clk, .rst, .par,
    .f_valid, .f_tu, .f_first, .f_last, .f_decided, .f_is_l0, .f_n, .f_sbx, .f_sby, .f_sign,
    .nx_tu, .nx_n, .nx_sbx, .nx_sby, .nx_sb_bubble, .f_q, .f_mag_q, .f_mag_q1, .f_mag_0, .f_mode_a, .f_mode_b, .f_mode_c,
    .f_cneg_a, .f_cneg_b, .f_cneg_c, .f_ceilhi_a, .f_ceilhi_b, .f_ceilhi_c,
    .f_qz_q, .f_qz_q1, .f_rz_q, .f_rz_q1, .f_lr_q, .f_lr_q1, .f_big_q, .f_big_q1, .f_kr, .f_kr1, .f_kb, .f_kb1,
    .sig_raddr, .sig_rdata, .gp_raddr, .g3_raddr, .lvl_rdata, .sbc_raddr, .sbc_rdata,
    .p_valid, .p_tu, .p_first, .p_last, .p_decided, .p_is_l0, .p_n, .p_sbx, .p_sby, .p_sign,
    .p_level, .p_regular, .p_inferred, .p_spent, .p_rdiff, .p_rcneg, .p_rbyp, .p_sig1, .p_mag, .p_mag_0,
    .p_middle, .p_flag, .p_sb_rate, .p_sb_rate1, .p_rem
  );

  // LAST POSITION RATES
  logic [5:0]  lrx_raddr, lry_raddr;
  logic [19:0] lrx_rdata, lry_rdata;

  lane_lastrate u_lastrate (
    .clk, .rst, .par,
    .req_valid(job_valid && job_ready), .req_tu(job_slot),
    .ctx_raddr(lctx_raddr), .ctx_rdata(lctx_rdata),
    .lrx_raddr, .lrx_rdata, .lry_raddr, .lry_rdata
  );

  // BACK END
  lane_post u_post (
    .clk, .rst, .par,
    .p_valid, .p_tu, .p_first, .p_last, .p_decided, .p_is_l0, .p_n, .p_sbx, .p_sby, .p_sign,
    .p_level, .p_regular, .p_inferred, .p_spent, .p_rdiff, .p_rcneg, .p_rbyp, .p_sig1, .p_mag, .p_mag_0,
    .p_middle, .p_flag, .p_sb_rate, .p_sb_rate1, .p_rem,
    .d0_valid, .d0_tu, .d0_total,
    .lrx_raddr, .lrx_rdata, .lry_raddr, .lry_rdata,
    .lvl_we, .lvl_waddr, .lvl_wdata,
    .res_post, .res_tu, .res_empty, .res_ran_out, .res_last_x, .res_last_y, .res_bins, .res_bits,
    .res_distortion, .res_csbf
  );

endmodule
