// Per-position candidate errors, distortion thresholds in units of lambda, and remainder lengths.
module lane_front
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  tu_param_t [3:0] par,

  input  logic        in_valid,
  input  logic [1:0]  in_tu,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_decided,
  input  logic        in_is_l0,
  input  logic [9:0]  in_n,
  input  logic [2:0]  in_sbx,
  input  logic [2:0]  in_sby,
  input  logic [26:0] in_s8,
  input  logic        in_sign,
  input  logic        in_sb_bubble,

  // ZERO DISTORTION TOTAL
  output logic        d0_valid,      // once per TU, after its last position
  output logic [1:0]  d0_tu,
  output logic [47:0] d0_total,

  // RECORD
  output logic        r_valid,
  output logic [1:0]  r_tu,
  output logic        r_first,
  output logic        r_last,
  output logic        r_decided,
  output logic        r_is_l0,
  output logic [9:0]  r_n,
  output logic [2:0]  r_sbx,
  output logic [2:0]  r_sby,
  output logic        r_sign,
  output logic [1:0]  nx_tu,         // the next record, a clock ahead
  output logic [9:0]  nx_n,
  output logic [2:0]  nx_sbx,
  output logic [2:0]  nx_sby,
  output logic        nx_sb_bubble,
  output logic [14:0] r_q,
  output logic [18:0] r_mag_q,       // |e(q)|
  output logic [18:0] r_mag_q1,      // |e(q - 1)|
  output logic [18:0] r_mag_0,       // |e(0)|
  output logic [1:0]  r_mode_a,      // q - 1 against q
  output logic [1:0]  r_mode_b,      // 0 against q - 1
  output logic [1:0]  r_mode_c,      // 0 against q
  output logic [25:0] r_cneg_a,      // ceil(256 (D(q-1) - D(q)) / lambda), negated, plus 2
  output logic [25:0] r_cneg_b,      // ceil(256 (D(0) - D(q-1)) / lambda), negated
  output logic [25:0] r_cneg_c,      // ceil(256 (D(0) - D(q)) / lambda), negated
  output logic [12:0] r_ceilhi_a,    // the same in units of 4096, rounded up
  output logic [12:0] r_ceilhi_b,
  output logic [12:0] r_ceilhi_c,
  output logic [23:0] r_qz_q,        // floor(256 (D(0) - D(q)) / lambda)
  output logic [23:0] r_qz_q1,       // floor(256 (D(0) - D(q - 1)) / lambda)
  output logic [23:0] r_rz_q,        // and the remainders
  output logic [23:0] r_rz_q1,
  output logic [23:0] r_lr_q,        // lambda less the remainders
  output logic [23:0] r_lr_q1,
  output logic        r_big_q,
  output logic        r_big_q1,
  output logic [23:0] r_kr,          // remainder bins of q, q - 1 in regular mode, per Rice parameter
  output logic [23:0] r_kr1,
  output logic [23:0] r_kb,          // bypass bins of q, q - 1, per Rice parameter
  output logic [23:0] r_kb1
);

  localparam int DIV_LATENCY = 14;
  localparam logic [19:0] ERR_MAX = 20'd524287;

  // F1: ROUNDED LEVEL
  logic        v1, first1, last1, dec1, l01, sign1, bub1;
  logic [1:0]  tu1;
  logic [9:0]  n1;
  logic [2:0]  sbx1, sby1;
  logic [26:0] s8_1;
  logic [14:0] q1;

  always_ff @(posedge clk) begin
    logic [18:0] rounded;
    rounded = 19'((28'(in_s8) + 28'd128) >> 8);
    q1 <= (rounded > 19'd32767) ? 15'd32767 : rounded[14:0];
    s8_1 <= in_s8;
    {v1, tu1, first1, last1, dec1, l01, n1, sbx1, sby1, sign1, bub1} <=
      {in_valid && !rst, in_tu, in_first, in_last, in_decided, in_is_l0, in_n, in_sbx, in_sby, in_sign, in_sb_bubble};
  end

  // F2: SCALED ERRORS
  // e(q) lies in -128..127 unless q was clamped, and e(q - 1) = e(q) + 256.
  logic        v2, first2, last2, dec2, l02, sign2, bub2;
  logic [1:0]  tu2;
  logic [9:0]  n2;
  logic [2:0]  sbx2, sby2;
  logic [14:0] q2;
  logic [18:0] mq2, mq12, m02;

  function automatic logic [18:0] err_mag(input logic signed [28:0] e);
    if (e > 29'sd524287) return 19'd524287;
    if (e < 0) return 19'(-e);
    return e[18:0];
  endfunction

  always_ff @(posedge clk) begin
    logic signed [28:0] eq, eq1;
    eq  = $signed({2'b00, s8_1}) - $signed({6'd0, q1, 8'd0});
    eq1 = eq + 29'sd256;
    mq2  <= err_mag(eq);
    mq12 <= err_mag(eq1);
    m02  <= (s8_1 > 27'(ERR_MAX)) ? 19'(ERR_MAX) : s8_1[18:0];
    q2   <= q1;
    {v2, tu2, first2, last2, dec2, l02, n2, sbx2, sby2, sign2, bub2} <=
      {v1 && !rst, tu1, first1, last1, dec1, l01, n1, sbx1, sby1, sign1, bub1};
  end

  // F3-F5: DISTORTIONS
  // The 19-bit magnitude squares as lo^2 + hi * (2^19 lo + 2^36), so one
  // 18x18 multiplier serves each.
  logic [17:0] lo3 [3];
  logic        hi3 [3];
  logic [35:0] sq4 [3];
  logic [17:0] lo4 [3];
  logic        hi4 [3];
  logic [37:0] dist5 [3];

  always_ff @(posedge clk) begin
    lo3[0] <= mq2[17:0];  hi3[0] <= mq2[18];
    lo3[1] <= mq12[17:0]; hi3[1] <= mq12[18];
    lo3[2] <= m02[17:0];  hi3[2] <= m02[18];
    for (int i = 0; i < 3; i++) begin
      sq4[i] <= lo3[i] * lo3[i];
      lo4[i] <= lo3[i];
      hi4[i] <= hi3[i];
      dist5[i] <= 38'(sq4[i]) + (hi4[i] ? ({1'b0, lo4[i], 19'd0} + 38'h10_0000_0000) : 38'd0);
    end
  end

  // fields beside the distortion pipeline
  localparam int SIDEW = 1 + 2 + 1 + 1 + 1 + 1 + 10 + 3 + 3 + 1 + 1 + 15 + 19 * 3;
  logic [SIDEW-1:0] side3, side4, side5, side6;
  always_ff @(posedge clk) begin
    side3 <= {v2, tu2, first2, last2, dec2, l02, n2, sbx2, sby2, sign2, bub2, q2, mq2, mq12, m02};
    side4 <= side3;
    side5 <= side4;
    side6 <= side5;
    if (rst) begin
      side3[SIDEW-1] <= 1'b0;
      side4[SIDEW-1] <= 1'b0;
      side5[SIDEW-1] <= 1'b0;
      side6[SIDEW-1] <= 1'b0;
    end
  end

  logic        v5s, last5s;
  logic [1:0]  tu5s;
  logic [14:0] q5s;
  assign v5s    = side5[SIDEW-1];
  assign tu5s   = side5[SIDEW-2 -: 2];
  assign last5s = side5[SIDEW-5];
  assign q5s    = side5[19 * 3 +: 15];

  // F6: DIVIDENDS AND THE ZERO DISTORTION TOTAL
  logic [45:0] x1_6, x2_6;
  logic [47:0] d0_acc;
  always_ff @(posedge clk) begin
    x1_6 <= (q5s >= 15'd1) ? {dist5[1] - dist5[0], 8'd0} : '0;
    x2_6 <= (q5s >= 15'd2) ? {dist5[2] - dist5[1], 8'd0} : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_acc   <= '0;
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= 1'b0;
      if (v5s) begin
        if (last5s) begin
          d0_acc   <= '0;
          d0_total <= d0_acc + 48'(dist5[2]);
          d0_tu    <= tu5s;
          d0_valid <= 1'b1;
        end else begin
          d0_acc <= d0_acc + 48'(dist5[2]);
        end
      end
    end
  end

  // F7-F20: DIVISION
  logic [23:0] lambda6;
  always_ff @(posedge clk) lambda6 <= par[tu5s].lambda;

  logic        big1d, big2d;
  logic [22:0] quo1d, quo2d;
  logic [23:0] rem1d, rem2d;

  lane_divider u_div_a (.clk, .dividend(x1_6), .divisor(lambda6), .big(big1d), .quotient(quo1d), .remainder(rem1d));
  lane_divider u_div_b (.clk, .dividend(x2_6), .divisor(lambda6), .big(big2d), .quotient(quo2d), .remainder(rem2d));

  // side fields wait in distributed RAM for the dividers
  localparam int DLYW = SIDEW + 24;
  logic [DLYW-1:0] delay_mem [16];
  logic [3:0]      dptr;
  logic [DLYW-1:0] side20;
  always_ff @(posedge clk) begin
    if (rst) dptr <= '0;
    else dptr <= dptr + 4'd1;
    delay_mem[dptr] <= {side6, lambda6};
  end
  // Written with the divider inputs and read as the quotients come out.
  assign side20 = delay_mem[4'(dptr - 4'(DIV_LATENCY))];

  // The valid bits beside the delay line sit in flops, which a reset clears.
  logic [DIV_LATENCY-1:0] dvalid;
  always_ff @(posedge clk) begin
    if (rst) dvalid <= '0;
    else dvalid <= {dvalid[DIV_LATENCY-2:0], side6[SIDEW-1]};
  end

  // F21: CEILINGS AND THE SUM OF REMAINDERS
  logic [SIDEW-1:0] side21;
  logic [23:0] lambda21;
  logic        big1_21, big2_21;
  logic [22:0] quo1_21, quo2_21;
  logic [23:0] rem2_21;
  logic [24:0] ceil1_21, ceil2_21;
  logic [23:0] sum12_21;               // R1 + R2, kept when below lambda
  logic [24:0] sum12m_21;              // R1 + R2 - lambda

  always_ff @(posedge clk) begin
    side21    <= side20[DLYW-1:24];
    side21[SIDEW-1] <= dvalid[DIV_LATENCY-1] && !rst;
    lambda21  <= side20[23:0];
    big1_21   <= big1d;
    big2_21   <= big2d;
    quo1_21   <= quo1d;
    quo2_21   <= quo2d;
    rem2_21   <= rem2d;
    ceil1_21  <= 25'(quo1d) + 25'(rem1d != '0);
    ceil2_21  <= 25'(quo2d) + 25'(rem2d != '0);
    sum12_21  <= rem1d + rem2d;
    sum12m_21 <= 25'(rem1d) + 25'(rem2d) - 25'(side20[23:0]);
  end

  // F22: JOINT QUOTIENT AND REMAINDER LENGTHS
  // The values are formed in F21 and their lengths in F22.
  logic [14:0] q20, v_q4, v_q5, v_q, v_qm1, v_qm2;
  logic [23:0] bits_q4, bits_q5, bits_q, bits_qm1, bits_qm2;
  assign q20 = side20[24 + 19 * 3 +: 15];
  always_ff @(posedge clk) begin
    v_q4  <= (q20 - 15'd4) >> 1;
    v_q5  <= (q20 - 15'd5) >> 1;
    v_q   <= q20;
    v_qm1 <= q20 - 15'd1;
    v_qm2 <= q20 - 15'd2;
    bits_q4  <= remainder_bits_all(v_q4);
    bits_q5  <= remainder_bits_all(v_q5);
    bits_q   <= remainder_bits_all(v_q);
    bits_qm1 <= remainder_bits_all(v_qm1);
    bits_qm2 <= remainder_bits_all(v_qm2);
  end

  logic [SIDEW-1:0] side22;
  logic [23:0] lambda22;
  logic        big1_22, big2_22;
  logic [24:0] ceil1_22, ceil2_22;
  logic [23:0] q12_22, r12_22, q2_22, r2_22;

  always_ff @(posedge clk) begin
    logic carry;
    carry = !sum12m_21[24];
    side22   <= side21;
    if (rst) side22[SIDEW-1] <= 1'b0;
    lambda22 <= lambda21;
    big1_22  <= big1_21;
    big2_22  <= big2_21;
    ceil1_22 <= ceil1_21;
    ceil2_22 <= ceil2_21;
    q12_22   <= 24'(quo1_21) + 24'(quo2_21) + 24'(carry);
    r12_22   <= carry ? sum12m_21[23:0] : sum12_21;
    q2_22    <= 24'(quo2_21);
    r2_22    <= rem2_21;
  end

  // F23: RECORD
  logic        v22, first22, last22, dec22, l022, sign22, bub22;
  logic [1:0]  tu22;
  logic [9:0]  n22;
  logic [2:0]  sbx22, sby22;
  logic [14:0] q22;
  logic [18:0] mq22, mq122, m022;
  assign {v22, tu22, first22, last22, dec22, l022, n22, sbx22, sby22, sign22, bub22, q22, mq22, mq122, m022} = side22;
  assign {nx_tu, nx_n, nx_sbx, nx_sby, nx_sb_bubble} = {tu22, n22, sbx22, sby22, bub22};


  function automatic logic [12:0] ceil_hi(input logic [24:0] c);
    logic [13:0] t;
    t = 14'((26'(c) + 26'd4095) >> 12);
    return (t > 14'd8191) ? 13'd8191 : t[12:0];
  endfunction

  function automatic logic [1:0] cmp_mode(input logic lambda_zero, input logic big);
    if (big) return CMP_NEVER;
    if (lambda_zero) return CMP_ALWAYS;
    return CMP_TEST;
  endfunction

  always_ff @(posedge clk) begin
    logic        lz;
    logic [24:0] ceil12;
    logic [14:0] qm1;
    lz = lambda22 == '0;
    ceil12 = 25'(q12_22) + 25'(r12_22 != '0);
    qm1 = q22 - 15'd1;

    {r_valid, r_tu, r_first, r_last, r_decided, r_is_l0, r_n, r_sbx, r_sby, r_sign} <=
      {v22 && !rst, tu22, first22, last22, dec22, l022, n22, sbx22, sby22, sign22};
    r_q      <= q22;
    r_mag_q  <= mq22;
    r_mag_q1 <= mq122;
    r_mag_0  <= m022;

    r_mode_a <= cmp_mode(lz, big1_22);
    r_mode_b <= cmp_mode(lz, big2_22);
    r_mode_c <= cmp_mode(lz, big1_22 || big2_22);
    // the constants absorb the +1 of every complemented operand, see the loop
    r_cneg_a <= 26'd2 - 26'(ceil1_22);
    r_cneg_b <= 26'd0 - 26'(ceil2_22);
    r_cneg_c <= 26'd0 - 26'(ceil12);
    r_ceilhi_a <= ceil_hi(ceil1_22);
    r_ceilhi_b <= ceil_hi(ceil2_22);
    r_ceilhi_c <= ceil_hi(ceil12);
    r_qz_q   <= q12_22;
    r_qz_q1  <= q2_22;
    r_rz_q   <= r12_22;
    r_rz_q1  <= r2_22;
    r_lr_q   <= lambda22 - r12_22;
    r_lr_q1  <= lambda22 - r2_22;
    r_big_q  <= big1_22 || big2_22;
    r_big_q1 <= big2_22;

    // regular: remainder bins only, the sign bin is counted with the level
    r_kr  <= (q22 > 15'd3) ? bits_q4 : 24'd0;
    r_kr1 <= (qm1 > 15'd3 && q22 != '0) ? bits_q5 : 24'd0;
    // bypass: dec_abs_level bins plus the sign bin
    for (int k = 0; k < 4; k++) begin
      r_kb[6*k +: 6]  <= (q22 == '0) ? 6'd0 : ((q22 <= (15'd1 << k)) ? bits_qm1[6*k +: 6] : bits_q[6*k +: 6]) + 6'd1;
      r_kb1[6*k +: 6] <= (q22 <= 15'd1) ? 6'd0 : ((qm1 <= (15'd1 << k)) ? bits_qm2[6*k +: 6] : bits_qm1[6*k +: 6]) + 6'd1;
    end
  end


endmodule
