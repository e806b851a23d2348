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
  input  logic [9:0]  p_n,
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
  input  logic [10:0] p_rem,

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

  // P1-P3: DISTORTION DIFFERENCE D(0) - D(L)
  typedef struct packed {
    logic        valid;
    logic [1:0]  tu;
    logic        first;
    logic        last;
    logic        decided;
    logic        is_l0;
    logic [9:0]  n;
    logic [2:0]  sbx;
    logic [2:0]  sby;
    logic        sign;
    logic [14:0] level;
    logic        regular;
    logic        inferred;
    logic [2:0]  spent;
    logic [19:0] rate;
    logic [15:0] sig1;
    logic        middle;
    logic        flag;
    logic [15:0] sb_rate;
    logic [15:0] sb_rate1;
    logic [10:0] rem;
  } pos_t;

  pos_t        s1, s2, s3;
  logic [1:0]  s4_tu;
  logic [10:0] s4_rem;
  logic [17:0] lo1 [2];
  logic        hi1 [2];
  logic [17:0] lo2 [2];
  logic        hi2 [2];
  logic [35:0] sq2 [2];
  logic [38:0] dd3;

  always_ff @(posedge clk) begin
    logic [37:0] dl, d0;
    s1 <= {p_valid, p_tu, p_first, p_last, p_decided, p_is_l0, p_n, p_sbx, p_sby, p_sign, p_level,
           p_regular, p_inferred, p_spent, 20'd0, p_sig1, p_middle, p_flag, p_sb_rate, p_sb_rate1, p_rem};
    s1.rate <= p_regular ? 20'(p_rdiff - p_rcneg) : {2'b00, p_rbyp, 12'd0};
    lo1[0] <= p_mag[17:0];   hi1[0] <= p_mag[18];
    lo1[1] <= p_mag_0[17:0]; hi1[1] <= p_mag_0[18];
    s2 <= s1;
    for (int i = 0; i < 2; i++) begin
      sq2[i] <= lo1[i] * lo1[i];
      lo2[i] <= lo1[i];
      hi2[i] <= hi1[i];
    end
    s3 <= s2;
    dl = 38'(sq2[0]) + (hi2[0] ? ({1'b0, lo2[0], 19'd0} + 38'h10_0000_0000) : 38'd0);
    d0 = 38'(sq2[1]) + (hi2[1] ? ({1'b0, lo2[1], 19'd0} + 38'h10_0000_0000) : 38'd0);
    dd3 <= 39'(d0) - 39'(dl);
    if (rst) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
    end
  end

  // Q: SUMS AND CANDIDATE SNAPSHOTS
  // Sums cover the positions from L0 down to, but not including, the current
  // one. The current subblock is held apart until its flag is known.
  logic [47:0] acc_d, sb_d;           // sum of D(0) - D(L)
  logic [29:0] acc_r, sb_r;           // rates of coded subblocks and middle subblock flags
  logic [10:0] acc_b, sb_b;           // context-coded bins
  logic        chain, sb_chain;       // every level so far is 0 or 1
  logic        ran_out, sb_bypass;
  logic        has_l0;
  logic [63:0] csbf_acc, scanned;
  logic [5:0]  l0_sb;

  logic [5:0]  raster3;
  logic [1:0]  kx3, ky3;
  logic [4:0]  x3, y3;
  assign raster3 = 6'((6'(s3.sby) << (par[s3.tu].log2cw - 3'd2)) | 6'(s3.sbx));
  assign kx3 = diag_x(s3.n[3:0]);
  assign ky3 = diag_y(s3.n[3:0]);
  assign x3  = {s3.sbx, kx3};
  assign y3  = {s3.sby, ky3};
  assign lrx_raddr = {s3.tu, last_prefix(x3)};
  assign lry_raddr = {s3.tu, last_prefix(y3)};

  logic q_cand;
  assign q_cand = s3.valid && s3.decided && (s3.is_l0 || (s3.level != '0 && chain && sb_chain));

  logic sb_end3;
  assign sb_end3 = s3.valid && s3.n[3:0] == 4'd0;

  // candidate record
  typedef struct packed {
    logic        valid;
    logic [1:0]  tu;
    logic        is_l0;
    logic [9:0]  n;
    logic [4:0]  x;
    logic [4:0]  y;
    logic [47:0] accd;
    logic [10:0] accb;                // bins above, plus the significance bin of P
    logic signed [31:0] dr;           // LR(P) - T[sig][1] - rates above
  } cand_t;

  cand_t       c4;
  logic [29:0] c4_accr;
  logic [20:0] c4_lr;
  logic [15:0] c4_less;
  logic [15:0] c4_tsb;
  // subblock events travel beside the candidates
  typedef struct packed {
    logic        valid;                // a subblock of a scanned TU ends here
    logic        keep;                 // its flag is 1
    logic        last;                 // last subblock of the TU
    logic        first_sb;             // subblock of L0
    logic [63:0] scanned;              // subblocks scanned up to this one
  } sbev_t;
  sbev_t       e4;

  always_ff @(posedge clk) begin
    logic [47:0] nd;
    logic [29:0] nr;
    logic [10:0] nb;
    logic        nc, nbyp;
    s4_tu <= s3.tu;
    s4_rem  <= s3.rem;

    // candidate snapshot
    c4.valid <= q_cand;
    c4.tu  <= s3.tu;
    c4.is_l0 <= s3.is_l0;
    c4.n     <= s3.n;
    c4.x     <= x3;
    c4.y     <= y3;
    c4.accd  <= s3.is_l0 ? 48'd0 : acc_d + sb_d;
    c4.accb  <= s3.is_l0 ? 11'd0 : acc_b + sb_b + 11'(!s3.inferred);
    c4.dr    <= '0;
    c4_accr  <= s3.is_l0 ? 30'd0 : acc_r + sb_r;
    c4_lr    <= 21'(lrx_rdata) + 21'(lry_rdata);
    c4_less  <= (s3.is_l0 ? 16'd0 : (s3.inferred ? 16'd0 : s3.sig1));
    c4_tsb   <= s3.middle ? s3.sb_rate1 : 16'd0;

    // running sums
    nd = (s3.is_l0 ? 48'd0 : sb_d) + 48'(dd3);
    nr = (s3.is_l0 ? 30'd0 : sb_r) + 30'(s3.rate);
    nb = (s3.is_l0 ? 11'd0 : sb_b) + 11'(s3.spent);
    nc = (s3.is_l0 ? 1'b1 : sb_chain) && s3.level <= 15'd1;
    nbyp = (s3.is_l0 ? 1'b0 : sb_bypass) || !s3.regular;

    e4.valid   <= 1'b0;
    e4.keep    <= 1'b0;
    e4.last    <= s3.last;
    e4.first_sb <= s3.is_l0 || s3.n[9:4] == l0_sb;
    e4.scanned <= scanned | (64'd1 << raster3);

    if (rst) begin
      has_l0 <= 1'b0;
    end else if (s3.valid) begin
      if (s3.first) begin
        has_l0   <= 1'b0;
        csbf_acc <= '0;
        scanned  <= '0;
      end
      if (s3.is_l0) begin
        has_l0  <= 1'b1;
        l0_sb   <= s3.n[9:4];
        acc_d   <= '0;
        acc_r   <= '0;
        acc_b   <= '0;
        chain   <= 1'b1;
        ran_out <= 1'b0;
      end
      if (s3.decided) begin
        sb_d      <= nd;
        sb_r      <= nr;
        sb_b      <= nb;
        sb_chain  <= nc;
        sb_bypass <= nbyp;
      end
      if (sb_end3) begin
        scanned <= (s3.first ? 64'd0 : scanned) | (64'd1 << raster3);
        e4.valid <= s3.decided;
        e4.keep  <= s3.decided && s3.flag;
        if (s3.decided) begin
          if (s3.flag) begin
            csbf_acc <= (s3.first ? 64'd0 : csbf_acc) | (64'd1 << raster3);
            acc_d    <= (s3.is_l0 ? 48'd0 : acc_d) + nd;
            acc_b    <= (s3.is_l0 ? 11'd0 : acc_b) + nb;
            chain    <= (s3.is_l0 ? 1'b1 : chain) && nc;
            ran_out  <= (s3.is_l0 ? 1'b0 : ran_out) || nbyp;
          end
          acc_r <= (s3.is_l0 ? 30'd0 : acc_r) + (s3.flag ? nr : 30'd0) + (s3.middle ? 30'(s3.sb_rate) : 30'd0);
        end
        sb_d      <= '0;
        sb_r      <= '0;
        sb_b      <= '0;
        sb_chain  <= 1'b1;
        sb_bypass <= 1'b0;
      end
    end
  end

  // C5: RATE CHANGE OF THE CANDIDATE
  cand_t c5;
  sbev_t e5;
  always_ff @(posedge clk) begin
    c5 <= c4;
    c5.dr <= 32'(c4_lr) - 32'(c4_less) - 32'(c4_accr) - 32'(c4_tsb);
    e5 <= e4;
    if (rst) begin
      c5.valid <= 1'b0;
      e5.valid <= 1'b0;
    end
  end

  // C6-C8: lambda * DR by 18x18 products
  cand_t c6, c7, c8;
  sbev_t e6, e7, e8;
  logic [16:0] l_lo6;
  logic [6:0]  l_hi6;
  logic [16:0] d_lo6;
  logic signed [14:0] d_hi6;
  logic [33:0] pp_ll7;
  logic signed [32:0] pp_lh7;
  logic [23:0] pp_hl7;
  logic signed [22:0] pp_hh7;
  logic signed [57:0] prod8;

  always_ff @(posedge clk) begin
    logic [23:0] lam;
    lam = par[c5.tu].lambda;
    c6 <= c5;
    e6 <= e5;
    l_lo6 <= lam[16:0];
    l_hi6 <= lam[23:17];
    d_lo6 <= c5.dr[16:0];
    d_hi6 <= c5.dr[31:17];

    c7 <= c6;
    e7 <= e6;
    pp_ll7 <= l_lo6 * d_lo6;
    pp_lh7 <= $signed({1'b0, l_lo6}) * d_hi6;
    pp_hl7 <= l_hi6 * d_lo6;
    pp_hh7 <= $signed({1'b0, l_hi6}) * d_hi6;

    c8 <= c7;
    e8 <= e7;
    prod8 <= 58'(pp_ll7) + (58'(pp_lh7) <<< 17) + (58'(pp_hl7) << 17) + (58'(pp_hh7) <<< 34);
    if (rst) begin
      c6.valid <= 1'b0;
      c7.valid <= 1'b0;
      c8.valid <= 1'b0;
      e6.valid <= 1'b0;
      e7.valid <= 1'b0;
      e8.valid <= 1'b0;
    end
  end

  // C9: COST Z(P) LESS THE PART COMMON TO ALL CANDIDATES
  cand_t c9;
  sbev_t e9;
  logic signed [59:0] m9;
  always_ff @(posedge clk) begin
    c9 <= c8;
    e9 <= e8;
    m9 <= $signed({4'd0, c8.accd, 8'd0}) + 60'(prod8);
    if (rst) begin
      c9.valid <= 1'b0;
      e9.valid <= 1'b0;
    end
  end

  typedef struct packed {
    logic [4:0]  x;
    logic [4:0]  y;
    logic [47:0] accd;
    logic [10:0] accb;
    logic signed [31:0] dr;
  } pick_t;

  function automatic pick_t pick_of(input logic [4:0] x, input logic [4:0] y, input logic [47:0] accd,
                                    input logic [10:0] accb, input logic signed [31:0] dr);
    pick_t p;
    p.x    = x;
    p.y    = y;
    p.accd = accd;
    p.accb = accb;
    p.dr   = dr;
    return p;
  endfunction

  // C10: MINIMUM WITHIN THE SUBBLOCK
  // A later candidate replaces the best only if it is strictly cheaper, so
  // the higher position wins a tie.
  cand_t sb_best;
  pick_t sb_final;
  logic signed [59:0] sb_best_m, sb_final_m;
  logic sb_has, sb_final_has;
  sbev_t e10;

  always_ff @(posedge clk) begin
    logic take;
    logic        has;
    cand_t       nb;
    logic signed [59:0] bm;
    take = c9.valid && (!sb_has || m9 < sb_best_m);
    has  = sb_has || c9.valid;
    nb   = take ? c9 : sb_best;
    bm   = take ? m9 : sb_best_m;
    e10 <= e9;
    if (rst) begin
      sb_has <= 1'b0;
      sb_final_has <= 1'b0;
      e10.valid <= 1'b0;
    end else if (e9.valid) begin
      sb_final     <= pick_of(nb.x, nb.y, nb.accd, nb.accb, nb.dr);
      sb_final_m   <= bm;
      sb_final_has <= has;
      sb_has       <= 1'b0;
    end else begin
      sb_best   <= nb;
      sb_best_m <= bm;
      sb_has    <= has;
    end
  end

  // C11: MINIMUM OVER KEPT SUBBLOCKS, AND THE L0 RECORD
  // The comparison and the update take a clock each. Subblock events are at
  // least sixteen clocks apart, so the operands stay put in between.
  pick_t best, l0rec;
  logic signed [59:0] best_m;
  logic [63:0] best_mask, l0_mask, take_mask;
  logic best_has, take;
  logic e11_valid, e11_last, e12_valid, e12_last;

  always_ff @(posedge clk) begin
    e11_valid <= e10.valid;
    e11_last  <= e10.last;
    e12_valid <= e11_valid;
    e12_last  <= e11_last;
    take      <= e10.valid && e10.keep && sb_final_has && (e10.first_sb || !best_has || sb_final_m < best_m);
    take_mask <= e10.scanned;
    if (rst) begin
      best_has  <= 1'b0;
      take      <= 1'b0;
      e11_valid <= 1'b0;
      e12_valid <= 1'b0;
    end else if (take) begin
      best      <= sb_final;
      best_m    <= sb_final_m;
      best_mask <= take_mask;
      best_has  <= 1'b1;
    end
    if (e10.valid && e10.first_sb) l0_mask <= e10.scanned;
    if (c9.valid && c9.is_l0) l0rec <= pick_of(c9.x, c9.y, c9.accd, c9.accb, c9.dr);
  end

  // TU TOTALS
  // Captured when the last position passes Q, before the next TU resets them.
  logic [47:0] d0_tot [4];
  always_ff @(posedge clk) if (d0_valid) d0_tot[d0_tu] <= d0_total;

  logic        tot_has_l0, tot_ran_out;
  logic [47:0] tot_accd;
  logic [29:0] tot_accr;
  logic [10:0] tot_rem;
  logic [63:0] tot_csbf;
  logic [1:0]  tot_tu;
  logic        s4_end;
  always_ff @(posedge clk) begin
    s4_end <= s3.valid && s3.last;
    if (s4_end) begin
      tot_has_l0  <= has_l0;
      tot_ran_out <= ran_out;
      tot_accd    <= acc_d;
      tot_accr    <= acc_r;
      tot_csbf    <= csbf_acc;
      tot_tu    <= s4_tu;
      tot_rem     <= s4_rem;
    end
  end

  // C12: RESULT
  // The TU ends when its last subblock event leaves C11.
  logic fin;
  always_ff @(posedge clk) begin
    if (rst) fin <= 1'b0;
    else fin <= e12_valid && e12_last;
  end

  // empty TUs have no subblock event, so they finish from the totals
  logic empty_fin;
  logic [3:0] empty_wait;
  always_ff @(posedge clk) begin
    if (rst) begin
      empty_wait <= '0;
      empty_fin  <= 1'b0;
    end else begin
      empty_fin <= 1'b0;
      if (s4_end && !has_l0) empty_wait <= 4'd8;
      else if (empty_wait != '0) begin
        empty_wait <= empty_wait - 4'd1;
        if (empty_wait == 4'd1) empty_fin <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0]  px, py;
    logic [10:0] pb;
    logic signed [31:0] pdr;
    logic [47:0] pd;
    logic [63:0] mask;
    logic [10:0] budget;
    px   = tot_ran_out ? l0rec.x : best.x;
    py   = tot_ran_out ? l0rec.y : best.y;
    pb   = tot_ran_out ? l0rec.accb : best.accb;
    pdr  = tot_ran_out ? l0rec.dr : best.dr;
    pd   = tot_ran_out ? l0rec.accd : best.accd;
    mask = tot_ran_out ? l0_mask : best_mask;
    budget = 11'((14'd7 << (4'(par[tot_tu].log2cw) + 4'(par[tot_tu].log2ch))) >> 2);
    res_post <= 1'b0;
    if (rst) begin
      res_post <= 1'b0;
    end else if (fin || empty_fin) begin
      res_post       <= 1'b1;
      res_tu       <= tot_tu;
      res_empty      <= !tot_has_l0;
      res_ran_out    <= tot_has_l0 && tot_ran_out;
      if (!tot_has_l0) begin
        res_last_x     <= '0;
        res_last_y     <= '0;
        res_bins       <= '0;
        res_bits       <= '0;
        res_distortion <= d0_tot[tot_tu];
        res_csbf       <= '0;
      end else begin
        res_last_x     <= px;
        res_last_y     <= py;
        res_bins       <= budget - tot_rem - pb;
        res_bits       <= 30'(32'(tot_accr) + pdr);
        res_distortion <= d0_tot[tot_tu] - tot_accd + pd;
        res_csbf       <= (tot_csbf & ~mask) | (64'd1 << raster_of(px[4:2], py[4:2], tot_tu)) | 64'd1;
      end
    end
  end

  function automatic logic [5:0] raster_of(input logic [2:0] x, input logic [2:0] y, input logic [1:0] h);
    return 6'((6'(y) << (par[h].log2cw - 3'd2)) | 6'(x));
  endfunction

  // LEVELS
  // Every decided level is written as it passes. Levels of positions above
  // P, or in a subblock with flag 0, stay stale in the memory and are cleared
  // when the core reads them.
  always_ff @(posedge clk) begin
    logic [9:0] raster;
    raster    = 10'((10'(y3) << par[s3.tu].log2cw) | 10'(x3));
    lvl_we    <= (!rst && s3.valid && s3.decided) ? 4'(1 << raster[1:0]) : 4'd0;
    lvl_waddr <= {s3.tu, raster[9:2]};
    lvl_wdata <= {4{s3.sign ? 16'(-s3.level) : 16'(s3.level)}};
  end

endmodule
