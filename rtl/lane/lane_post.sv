// Back end of the lane: sums per subblock, last position by running minimum, level rows and the result.
module lane_post
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  tu_param_t [3:0] par,

  // DECIDED POSITIONS
  input  logic        p_valid,
  input  logic [1:0]  p_tu,
  input  logic        p_first,
  input  logic        p_last,
  input  logic        p_decided,
  input  logic        p_is_l0,
  // The subblock index and the budget left are not needed here, because the
  // sums restart after each last position and count the bins themselves.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  p_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  p_sbx,
  input  logic [2:0]  p_sby,
  input  logic        p_sign,
  input  logic [14:0] p_level,
  input  logic        p_regular,
  input  logic        p_inferred,
  input  logic [2:0]  p_spent,
  input  logic [25:0] p_rdiff,
  input  logic [25:0] p_rcneg,
  input  logic [5:0]  p_rbyp,
  input  logic [15:0] p_sig1,
  input  logic [18:0] p_mag,
  input  logic [18:0] p_mag_0,
  input  logic        p_middle,
  input  logic        p_flag,
  input  logic [15:0] p_sb_rate,
  input  logic [15:0] p_sb_rate1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] p_rem,
  /* verilator lint_on UNUSEDSIGNAL */

  // ZERO DISTORTION TOTALS
  input  logic        d0_valid,
  input  logic [1:0]  d0_tu,
  input  logic [47:0] d0_total,

  // LAST POSITION RATES, {TU slot, prefix}
  output logic [5:0]  lrx_raddr,
  input  logic [19:0] lrx_rdata,
  output logic [5:0]  lry_raddr,
  input  logic [19:0] lry_rdata,

  // LEVELS
  output logic [3:0]  lvl_we,        // one enable per level of the word
  output logic [9:0]  lvl_waddr,     // {TU slot, word}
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
  output logic [63:0] res_csbf
);

  // S1-S3: POSITION FIELDS AND DISTORTION DIFFERENCE D(0) - D(L)
  typedef struct packed {
    logic [1:0]  tu;
    logic        first;
    logic        last;
    logic        decided;
    logic        is_l0;
    logic [3:0]  k;
    logic [2:0]  sbx;
    logic [2:0]  sby;
    logic        sign;
    logic [14:0] level;
    logic        regular;
    logic        inferred;
    logic [2:0]  spent;
    logic [20:0] rate;                // at a subblock end, its own rate if kept plus T[ctx][flag]
    logic        flag;
  } pos_t;

  pos_t        s1, s2, s3;
  logic        v1, v2, v3;
  logic [15:0] sbr1, sig1_1, tsb1;
  logic [16:0] less2, less3;          // T[sig][1] unless inferred, plus T[ctx][1] of a middle subblock
  logic [17:0] lo1 [2];
  logic        hi1 [2];
  logic [35:0] sq2 [2];
  logic [18:0] cor2 [2];
  logic [38:0] dd3;

  always_ff @(posedge clk) begin
    logic [37:0] dl, d0;
    s1.tu       <= p_tu;
    s1.first    <= p_first;
    s1.last     <= p_last;
    s1.decided  <= p_decided;
    s1.is_l0    <= p_is_l0;
    s1.k        <= p_n[3:0];
    s1.sbx      <= p_sbx;
    s1.sby      <= p_sby;
    s1.sign     <= p_sign;
    s1.level    <= p_level;
    s1.regular  <= p_regular;
    s1.inferred <= p_inferred;

    // the end of a zeroed subblock adds no rate, bins or distortion
    s1.spent    <= (p_n[3:0] == 4'd0 && !p_flag) ? 3'd0 : p_spent;
    s1.rate     <= (p_n[3:0] == 4'd0 && !p_flag) ? 21'd0 :
                   p_regular ? 21'(20'(p_rdiff - p_rcneg)) : {3'b000, p_rbyp, 12'd0};
    sig1_1      <= (p_is_l0 || p_inferred) ? 16'd0 : p_sig1;
    tsb1        <= p_middle ? p_sb_rate1 : 16'd0;
    s1.flag     <= p_flag;
    sbr1        <= (p_n[3:0] == 4'd0 && p_middle) ? p_sb_rate : 16'd0;
    lo1[0] <= p_mag[17:0];   hi1[0] <= p_mag[18];
    lo1[1] <= p_mag_0[17:0]; hi1[1] <= p_mag_0[18];
    s2 <= s1;
    s2.rate <= s1.rate + 21'(sbr1);
    less2   <= 17'(sig1_1) + 17'(tsb1);
    less3   <= less2;

    // e^2 = lo^2 + hi * (lo + 2^17) * 2^19
    for (int i = 0; i < 2; i++) begin
      sq2[i]  <= lo1[i] * lo1[i];
      cor2[i] <= hi1[i] ? {lo1[i][17], !lo1[i][17], lo1[i][16:0]} : 19'd0;
    end
    s3 <= s2;
    dl = {19'(sq2[0][35:19]) + cor2[0], sq2[0][18:0]};
    d0 = {19'(sq2[1][35:19]) + cor2[1], sq2[1][18:0]};
    dd3 <= (s2.k == 4'd0 && !s2.flag) ? 39'd0 : 39'(d0) - 39'(dl);

    v1 <= p_valid;
    v2 <= v1;
    v3 <= v2;
    if (rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end
  end

  logic [1:0]  kx3, ky3;
  logic [4:0]  x3, y3;
  logic [5:0]  raster3;
  logic        dec3, end3, last3;
  assign kx3 = diag_x(s3.k);
  assign ky3 = diag_y(s3.k);
  assign x3  = {s3.sbx, kx3};
  assign y3  = {s3.sby, ky3};
  assign raster3   = 6'((6'(s3.sby) << (par[s3.tu].log2cw - 3'd2)) | 6'(s3.sbx));
  assign lrx_raddr = {s3.tu, last_prefix(x3)};
  assign lry_raddr = {s3.tu, last_prefix(y3)};
  assign dec3  = v3 && s3.decided;
  assign end3  = s3.k == 4'd0;
  assign last3 = v3 && s3.last;

  // Q: RUNNING SUMS
  // The run registers cover the positions from L0 down to, but not
  // including, the current one. The acc registers stop at the last subblock
  // with flag 1, and a zeroed subblock falls back to them. Both are cleared
  // after the last position of a TU, so that they start at 0 at its L0.
  logic [47:0] run_d, acc_d, sum_d;   // sum of D(0) - D(L)
  logic [29:0] run_r, acc_r, sum_r;
  logic [10:0] run_b, acc_b, sum_b;   // context-coded bins
  logic        run_c, acc_c, sum_c;   // every level so far is 0 or 1
  logic        sb_byp, ran_out, sum_byp;
  logic        has_l0, in_l0sb;

  // A zeroed subblock falls back to the acc values at its end, where its
  // last position adds nothing because its distortion, rate and bins were
  // zeroed on the way in. Choice and sum take one carry cell per two bits,
  // with {D, C, B, A} = {run, acc, zeroed, increment}. The table is
  // (B ? C : D) ^ A, and at C = D = 0 it reduces to A, the carry that a bit
  // which does not propagate must give.
  localparam logic [15:0] PICK_ADD = 16'h596A;
  localparam int SUM_BITS = 90;       // d in 0-47, r in 48-77, b in 78-88
  logic [SUM_BITS-1:0] sum_run, sum_acc, sum_inc;
  // The pad bit and the last carry are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_BITS-1:0] sum_out;
  logic [SUM_BITS/2:0] sum_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                zeroed3;

  assign zeroed3 = end3 && !s3.flag;
  assign sum_run = {1'b0, run_b, run_r, run_d};
  assign sum_acc = {1'b0, acc_b, acc_r, acc_d};
  assign sum_inc = {1'b0, 11'(s3.spent), 30'(s3.rate), 48'(dd3)};
  for (genvar i = 0; i < SUM_BITS / 2; i++) begin : g_sum
    logic cin;
    assign cin = (i == 0 || i == 24 || i == 39) ? 1'b0 : sum_carry[i];
    CCU2C #(.INIT0(PICK_ADD), .INIT1(PICK_ADD), .INJECT1_0("NO"), .INJECT1_1("NO")) u_cell (
      .CIN(cin),
      .A0(sum_inc[2 * i]),     .B0(zeroed3), .C0(sum_acc[2 * i]),     .D0(sum_run[2 * i]),
      .A1(sum_inc[2 * i + 1]), .B1(zeroed3), .C1(sum_acc[2 * i + 1]), .D1(sum_run[2 * i + 1]),
      .S0(sum_out[2 * i]), .S1(sum_out[2 * i + 1]), .COUT(sum_carry[i + 1])
    );
  end
  assign sum_carry[0] = 1'b0;
  assign sum_d = sum_out[47:0];
  assign sum_r = sum_out[77:48];
  assign sum_b = sum_out[88:78];
  assign sum_c = run_c && s3.level[14:1] == '0;
  assign sum_byp = sb_byp || !s3.regular;

  always_ff @(posedge clk) begin
    if (rst || last3) begin
      run_d   <= '0;
      acc_d   <= '0;
      run_r   <= '0;
      acc_r   <= '0;
      run_b   <= '0;
      acc_b   <= '0;
      run_c   <= 1'b1;
      acc_c   <= 1'b1;
      sb_byp  <= 1'b0;
      ran_out <= 1'b0;
      has_l0  <= 1'b0;
      in_l0sb <= 1'b0;
    end else begin
      if (dec3) begin
        run_d <= sum_d;
        run_r <= sum_r;
        run_b <= sum_b;
      end
      if (dec3 && !end3) begin
        run_c  <= sum_c;
        sb_byp <= sum_byp;
      end
      if (dec3 && end3) begin
        acc_r  <= sum_r;
        sb_byp <= 1'b0;
        if (s3.flag) begin
          acc_d   <= sum_d;
          acc_b   <= sum_b;
          run_c   <= sum_c;
          acc_c   <= sum_c;
          ran_out <= ran_out || sum_byp;
        end else begin
          run_c <= acc_c;
        end
      end
      if (dec3 && s3.is_l0) has_l0 <= 1'b1;
      if (v3) in_l0sb <= !end3 && (in_l0sb || s3.is_l0);
    end
  end

  // TU TOTALS
  // Taken with the last position, which is always the end of subblock 0.
  logic        tot_has_l0, tot_ran_out;
  logic [47:0] tot_accd;
  logic [29:0] tot_accr;
  logic [10:0] tot_bins;
  logic [1:0]  tot_tu;
  always_ff @(posedge clk) begin
    if (last3) begin
      tot_has_l0  <= has_l0 || (dec3 && s3.is_l0);
      tot_ran_out <= ran_out || (dec3 && s3.flag && sum_byp);
      tot_accd    <= (has_l0 || (dec3 && s3.is_l0)) ? sum_d : '0;
      tot_accr    <= sum_r;
      tot_bins    <= sum_b;
      tot_tu      <= s3.tu;
    end
  end

  logic [47:0] d0_tot [4];
  always_ff @(posedge clk) if (d0_valid) d0_tot[d0_tu] <= d0_total;

  // C4-C7: COST Z(P) LESS THE PART COMMON TO ALL CANDIDATES
  // m = 256 * D above P + lambda * DR, with DR = LR(P) - T[sig][1] - rates
  // above P - T[ctx][1] of a middle subblock. Candidate and subblock fields
  // wait in RAM delay lines indexed by a free-running pointer.
  logic        cand3, ev3;
  assign cand3 = dec3 && (s3.is_l0 || (s3.level != '0 && run_c));
  assign ev3   = dec3 && end3;

  typedef struct packed {
    logic        is_l0;
    logic [1:0]  tu;
    logic [4:0]  x;
    logic [4:0]  y;
    logic [10:0] accb;                // bins above, plus the significance bin of P
  } cand_t;

  typedef struct packed {
    logic        keep;                // flag 1
    logic        first;               // subblock of L0
    logic [5:0]  raster;
  } sbev_t;

  cand_t       c4_cand;
  logic [47:0] c4_accd;
  sbev_t       e4, e5, e6, e7, e8;

  logic        c4v, c5v, c6v, c7v;
  logic        e4v, e5v, e6v, e7v, e8v;
  logic [1:0]  c4_tu;
  logic [20:0] c4_lr;
  logic [30:0] c4_part;
  logic signed [31:0] c5_dr;
  logic [23:0] c5_lam;
  logic signed [33:0] c6_a;
  logic [57:0] c6_x;
  logic signed [57:0] c7_m;
  cand_t       c5_cand;
  logic [47:0] c5_accd;

  always_ff @(posedge clk) begin
    logic [33:0] ll;
    logic signed [32:0] lh;
    logic [23:0] hl;
    logic signed [22:0] hh;
    {c4_cand, c4_accd} <= {s3.is_l0, s3.tu, x3, y3, 11'(run_b + 11'(!s3.inferred && !s3.is_l0)), run_d};
    {c5_cand, c5_accd} <= {c4_cand, c4_accd};
    e4 <= {s3.flag, s3.is_l0 || in_l0sb, raster3};
    e5 <= e4;
    e6 <= e5;
    e7 <= e6;
    e8 <= e7;

    c4_tu   <= s3.tu;
    c4_lr   <= 21'(lrx_rdata) + 21'(lry_rdata);
    c4_part <= 31'(run_r) + 31'(less3);

    c5_dr  <= 32'(c4_lr) - 32'(c4_part);
    c5_lam <= par[c4_tu].lambda;

    // The partial products go straight into the first adders, because the
    // multiplier and a carry chain fit in one clock.
    ll = c5_lam[16:0] * c5_dr[16:0];
    lh = $signed({1'b0, c5_lam[16:0]}) * $signed(c5_dr[31:17]);
    hl = c5_lam[23:17] * c5_dr[16:0];
    hh = $signed({1'b0, c5_lam[23:17]}) * $signed(c5_dr[31:17]);
    c6_a <= 34'(lh) + 34'(hl);
    c6_x <= {{hh[22], hh, ll[33:8]} + 50'(c5_accd), ll[7:0]};

    c7_m <= {c6_x[57:17] + 41'(c6_a), c6_x[16:0]};

    c4v <= cand3;
    c5v <= c4v;
    c6v <= c5v;
    c7v <= c6v;
    e4v <= ev3;
    e5v <= e4v;
    e6v <= e5v;
    e7v <= e6v;
    e8v <= e7v;
    if (rst) begin
      c4v <= 1'b0;
      c5v <= 1'b0;
      c6v <= 1'b0;
      c7v <= 1'b0;
      e4v <= 1'b0;
      e5v <= 1'b0;
      e6v <= 1'b0;
      e7v <= 1'b0;
      e8v <= 1'b0;
    end
  end

  // C7: MINIMUM WITHIN THE SUBBLOCK, E8: MINIMUM OVER KEPT SUBBLOCKS
  // A later candidate replaces the subblock best only if it is strictly
  // cheaper, so the higher position wins a tie. The subblock event is taken
  // a clock after its last candidate, and the first candidate of the next
  // subblock may arrive in that clock.
  //
  // Records are written at C5 with eight entries per TU slot parity: the L0
  // record at entry 5, and the best, the subblock best and the records of C6
  // and C7 among entries 0 to 4. A C5 record takes the first entry that none
  // of those four holds, so that a decision needs to move pointers only.
  // Consecutive TUs alternate in parity, so a record stays put until its TU
  // has posted.
  typedef struct packed {
    logic [4:0]  x;
    logic [4:0]  y;
    logic [10:0] accb;
    logic [29:0] dr;
    logic [47:0] accd;
  } rec_t;

  // The distortion and the low bits of the rate difference are held in
  // block RAM, the other fields in LUT RAM. The result never reads an entry
  // that is being written, so the block RAM is built without a bypass.
  (* ram_style = "block", no_rw_check *) logic [71:0] rec_wide [16];
  logic [26:0] rec_narrow [16];
  logic [2:0]  q5, q6, q7, s_ptr, b_ptr;
  logic [3:0]  held;
  logic        f4, f5;
  logic signed [57:0] s_m, b_m;
  logic        s_has, b_has, s_lt;
  logic        lt_s, lt_b, take, commit;

  // Entry 5 holds the L0 record, whose distortion above is 0. The first
  // position of every TU writes it too, before its L0 and with the same
  // distortion sum of 0, so that an empty TU finds 0 there.
  always_comb begin
    for (int i = 0; i < 4; i++) held[i] = b_ptr == 3'(i) || s_ptr == 3'(i) || q6 == 3'(i) || q7 == 3'(i);
    if (c5_cand.is_l0 || f5) q5 = 3'd5;
    else if (!held[0]) q5 = 3'd0;
    else if (!held[1]) q5 = 3'd1;
    else if (!held[2]) q5 = 3'd2;
    else if (!held[3]) q5 = 3'd3;
    else q5 = 3'd4;
  end

  assign lt_s   = c7_m < s_m;
  assign lt_b   = c7_m < b_m;
  assign commit = e8v && e8.keep && s_has && (e8.first || !b_has || s_lt);
  assign take   = c7v && (!s_has || e8v || lt_s);

  always_ff @(posedge clk) begin
    f4 <= v3 && s3.first && !rst;
    f5 <= f4 && !rst;
    if (c5v || f5) begin
      rec_wide[{c5_cand.tu[0], q5}]   <= {c5_dr[23:0], c5_accd};
      rec_narrow[{c5_cand.tu[0], q5}] <= {c5_cand.x, c5_cand.y, c5_cand.accb, c5_dr[29:24]};
    end
    q6 <= q5;
    q7 <= q6;
    if (take) begin
      s_m   <= c7_m;
      s_ptr <= q7;
      s_lt  <= commit ? lt_s : lt_b;
    end
    if (commit) begin
      b_m   <= s_m;
      b_ptr <= s_ptr;
    end
    if (rst) begin
      s_has <= 1'b0;
      b_has <= 1'b0;
    end else begin
      if (take) s_has <= 1'b1;
      else if (e8v) s_has <= 1'b0;
      if (commit) b_has <= 1'b1;
    end
  end

  // C9: RESULT
  // Every TU, empty or not, finishes ten clocks after its last position.
  logic [3:0] fin_wait;
  logic       fin;
  assign fin = fin_wait == 4'd1;
  always_ff @(posedge clk) begin
    if (rst) fin_wait <= '0;
    else if (last3) fin_wait <= 4'd10;
    else if (fin_wait != '0) fin_wait <= fin_wait - 4'd1;
  end

  // CODED SUBBLOCK FLAGS
  // All kept subblocks of the TU, and those kept before the subblock of the
  // best candidate, which a commit copies from the former. The result is
  // formed from the registers, which the next TU changes only after the
  // result has been posted.
  logic [63:0] csbf_all, csbf_pre;
  logic [7:0]  row_hot, col_hot;
  assign row_hot = 8'd1 << e8.raster[5:3];
  assign col_hot = 8'd1 << e8.raster[2:0];
  always_ff @(posedge clk) begin
    if (e8v && e8.keep)
      for (int i = 0; i < 64; i++) csbf_all[i] <= (!e8.first && csbf_all[i]) || (row_hot[i / 8] && col_hot[i % 8]);
    if (commit) csbf_pre <= e8.first ? '0 : csbf_all;
  end
  assign res_csbf = res_empty ? '0 : res_ran_out ? csbf_all : csbf_all & ~csbf_pre;

  // The block RAM output is registered once more before the adders of the
  // result, because it is too slow to enter a carry chain. The address has
  // settled six clocks after the last position, so both reads are done by
  // the result.
  logic [3:0]  pick_addr;
  logic [71:0] pick_ram, pick_wide;
  rec_t        pick;
  assign pick_addr = {tot_tu[0], (tot_ran_out || !tot_has_l0) ? 3'd5 : b_ptr};
  always_ff @(posedge clk) begin
    pick_ram  <= rec_wide[pick_addr];
    pick_wide <= pick_ram;
  end
  assign {pick.x, pick.y, pick.accb, pick.dr[29:24]} = rec_narrow[pick_addr];
  assign {pick.dr[23:0], pick.accd} = pick_wide;

  // The zero distortion total less the running sum is formed a clock ahead,
  // because two carry chains in series cost less than the full adders of a
  // sum of three. Its operands are settled a clock after the last position.
  logic [47:0] dist_base;
  always_ff @(posedge clk) dist_base <= d0_tot[tot_tu] - tot_accd;

  always_ff @(posedge clk) begin
    res_post <= 1'b0;
    if (rst) begin
      res_post <= 1'b0;
    end else if (fin) begin
      res_post    <= 1'b1;
      res_tu      <= tot_tu;
      res_empty   <= !tot_has_l0;
      res_ran_out <= tot_has_l0 && tot_ran_out;
      res_distortion <= dist_base + pick.accd;
      if (!tot_has_l0) begin
        res_last_x     <= '0;
        res_last_y     <= '0;
        res_bins       <= '0;
        res_bits       <= '0;
      end else begin
        res_last_x     <= pick.x;
        res_last_y     <= pick.y;
        res_bins       <= tot_bins - pick.accb;
        res_bits       <= tot_accr + pick.dr;
      end
    end
  end

  // LEVELS
  // Every decided level is written as it passes. Levels of positions above
  // P, or in a subblock with flag 0, stay stale in the memory and are cleared
  // when the core reads them. The signed level is (level ^ sign) + sign, one
  // carry cell per two bits with {C, A} = {sign, level}, D high and the sign
  // as the carry in.
  localparam logic [15:0] FLIP_ADD = 16'h5A00;
  logic [15:0] level3, signed3;
  // The carry out of the top cell is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  sign_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign level3        = 16'(s3.level);
  assign sign_carry[0] = s3.sign;
  for (genvar i = 0; i < 8; i++) begin : g_sign
    CCU2C #(.INIT0(FLIP_ADD), .INIT1(FLIP_ADD), .INJECT1_0("NO"), .INJECT1_1("NO")) u_cell (
      .CIN(sign_carry[i]),
      .A0(level3[2 * i]),     .B0(1'b0), .C0(s3.sign), .D0(1'b1),
      .A1(level3[2 * i + 1]), .B1(1'b0), .C1(s3.sign), .D1(1'b1),
      .S0(signed3[2 * i]), .S1(signed3[2 * i + 1]), .COUT(sign_carry[i + 1])
    );
  end

  always_ff @(posedge clk) begin
    logic [9:0] raster;
    raster    = 10'((10'(y3) << par[s3.tu].log2cw) | 10'(x3));
    lvl_we    <= (!rst && dec3) ? 4'(1 << raster[1:0]) : 4'd0;
    lvl_waddr <= {s3.tu, raster[9:2]};
    lvl_wdata <= {4{signed3}};
  end

endmodule
