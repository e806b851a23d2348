// Types and helper functions of the RDOQ lane.
package lane_pkg;

  // 4x4 UP-RIGHT DIAGONAL SCAN
  function automatic logic [1:0] diag_x(input logic [3:0] k);
    case (k)
      4'd0, 4'd1, 4'd3, 4'd6:    return 2'd0;
      4'd2, 4'd4, 4'd7, 4'd10:   return 2'd1;
      4'd5, 4'd8, 4'd11, 4'd13:  return 2'd2;
      default:                   return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] diag_y(input logic [3:0] k);
    case (k)
      4'd0, 4'd2, 4'd5, 4'd9:    return 2'd0;
      4'd1, 4'd4, 4'd8, 4'd12:   return 2'd1;
      4'd3, 4'd7, 4'd11, 4'd14:  return 2'd2;
      default:                   return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] diag_k(input logic [1:0] x, input logic [1:0] y);
    case ({y, x})
      4'h0: return 4'd0;   4'h1: return 4'd2;   4'h2: return 4'd5;   4'h3: return 4'd9;
      4'h4: return 4'd1;   4'h5: return 4'd4;   4'h6: return 4'd8;   4'h7: return 4'd12;
      4'h8: return 4'd3;   4'h9: return 4'd7;   4'ha: return 4'd11;  4'hb: return 4'd14;
      4'hc: return 4'd6;   4'hd: return 4'd10;  4'he: return 4'd13;  default: return 4'd15;
    endcase
  endfunction

  // LAST POSITION PREFIX
  function automatic logic [3:0] last_prefix(input logic [4:0] c);
    if (c < 5'd4) return {2'b00, c[1:0]};
    if (c < 5'd6) return 4'd4;
    if (c < 5'd8) return 4'd5;
    if (c < 5'd12) return 4'd6;
    if (c < 5'd16) return 4'd7;
    if (c < 5'd24) return 4'd8;
    return 4'd9;
  endfunction

  // REMAINDER LENGTH
  // BITS(v, k) for k = 0..3 at once, k = 0 in the low bits. The two leading
  // ones of v give msb(v >> k - 4) for every k.
  function automatic logic [23:0] remainder_bits_all(input logic [14:0] v);
    logic [3:0]  m, m2;
    logic        has2;
    logic [14:0] rest;
    logic [23:0] out;
    m = 4'd0;
    for (int b = 1; b < 15; b++) if (v[b]) m = 4'(b);
    rest = v & ~(15'd1 << m);
    m2 = 4'd0;
    has2 = rest != '0;
    for (int b = 1; b < 15; b++) if (rest[b]) m2 = 4'(b);
    for (int k = 0; k < 4; k++) begin
      logic [14:0] w;
      logic [3:0]  p, mk;
      w  = v >> k;
      mk = m - 4'(k);
      if (w < 15'd5) out[6*k +: 6] = 6'(w[2:0]) + 6'd1 + 6'(k);
      else if (w >= 15'd4100) out[6*k +: 6] = 6'd32;
      else begin
        if (mk == 4'd2) p = {3'd0, w[1]};
        else p = mk - 4'(!has2 || m2 < 4'(k + 2));
        out[6*k +: 6] = 6'(2 * p) + 6'd6 + 6'(k);
      end
    end
    return out;
  endfunction

  // RICE PARAMETERS
  function automatic logic [1:0] rice_rem(input logic [8:0] sum_abs);
    if (sum_abs >= 9'd48) return 2'd3;
    if (sum_abs >= 9'd34) return 2'd2;
    if (sum_abs >= 9'd27) return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [1:0] rice_byp(input logic [8:0] sum_abs);
    if (sum_abs >= 9'd28) return 2'd3;
    if (sum_abs >= 9'd14) return 2'd2;
    if (sum_abs >= 9'd7) return 2'd1;
    return 2'd0;
  endfunction

  // QUANTIZER SHIFT
  function automatic logic [4:0] quant_bits(input logic [5:0] qp, input logic [2:0] log2w, input logic [2:0] log2h);
    logic [3:0] sixth;                // floor(qp / 6)
    sixth = 4'd0;
    for (int i = 1; i < 11; i++) if (qp >= 6'(6 * i)) sixth = 4'(i);
    return 5'd19 + 5'(sixth) - 5'((4'(log2w) + 4'(log2h)) >> 1);
  endfunction

  // Comparison outcome classes
  localparam logic [1:0] CMP_NEVER = 2'd0, CMP_ALWAYS = 2'd1, CMP_TEST = 2'd2;

  // Per-TU parameters inside the lane
  typedef struct packed {
    logic        bank;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic [2:0]  log2cw;
    logic [2:0]  log2ch;
    logic        chroma;
    logic [4:0]  qbits;
    logic [15:0] qscale;
    logic [23:0] lambda;
  } tu_param_t;

  // REMAINDER LENGTHS
  // BITS(v, k) for k = 0..3 plus a constant. Above 5 << k it is
  // 2 msb(v - 2^(k+2)) + 6 - k, and that msb follows from the two leading
  // ones of v.
  function automatic logic [5:0] twice_plus(input logic [3:0] m, input int c);
    logic [5:0] r;
    r = '0;
    for (int i = 0; i < 16; i++) if (m == 4'(i)) r = 6'(2 * i + c);
    return r;
  endfunction

  // highest set bit above bit 0, the next one, and whether any bit is left
  function automatic logic [8:0] top_two(input logic [14:0] v);
    logic [3:0]  m, m2;
    logic [14:0] rest;
    m = 4'd0;
    for (int b = 1; b < 15; b++) if (v[b]) m = 4'(b);
    rest = v & ~(15'd1 << m);
    m2 = 4'd0;
    for (int b = 1; b < 15; b++) if (rest[b]) m2 = 4'(b);
    return {rest != '0, m2, m};
  endfunction

  function automatic logic [23:0] bins_all(input logic [14:0] v, input int plus);
    logic [3:0]  m, m2;
    logic        has2;
    logic [23:0] out;
    logic [16:0] vx;
    vx = 17'(v);
    {has2, m2, m} = top_two(v);
    for (int k = 0; k < 4; k++) begin
      logic       low_run, saturated;
      logic [2:0] y;
      int         c;
      // v < 5 << k, and v >= 4100 << k, which needs k < 3
      low_run = (15'(v >> (k + 3)) == '0) && (!v[k + 2] || v[k +: 2] == '0);
      saturated = (k < 3) && (15'(v >> (k + 13)) != '0 || (vx[k + 12] && vx[k + 2 +: 10] != '0));
      y = v[k +: 3];
      c = 6 - k + plus;
      if (low_run) out[6*k +: 6] = 6'(4'(y) + 4'(k + 1 + plus));
      else if (saturated) out[6*k +: 6] = 6'(32 + plus);
      else if (m == 4'(k + 2)) out[6*k +: 6] = v[k + 1] ? 6'(k + 8 + plus) : 6'(k + 6 + plus);
      else if (has2 && m2 >= 4'(k + 2)) out[6*k +: 6] = twice_plus(m, c);
      else out[6*k +: 6] = twice_plus(m, c - 2);
    end
    return out;
  endfunction

  // BITS(v - 1, k) is BITS(v, k) less a step: 1 where v >> k steps below
  // 5 << k, 2 where v - 2^(k+2) is a power of two above it, 4 - k where v
  // reaches 4100 << k.
  function automatic logic [11:0] bins_step(input logic [14:0] v);
    logic [3:0]  m, m2;
    logic        has2, has3;
    logic [14:0] rest2;
    logic [11:0] out;
    logic [16:0] vx;
    vx = 17'(v);
    {has2, m2, m} = top_two(v);
    rest2 = v & ~(15'd1 << m) & ~(15'd1 << m2);
    has3 = rest2 != '0;
    for (int k = 0; k < 4; k++) begin
      logic low_run, saturated, edge_sat;
      // v <= 5 << k, v >= 4100 << k and v == 4100 << k
      low_run = (15'(v >> (k + 3)) == '0) && (!v[k + 2] || v[k +: 2] == '0 || (v[k + 1] == 1'b0 && 15'(v << (15 - k)) == '0));
      saturated = (k < 3) && (15'(v >> (k + 13)) != '0 || (vx[k + 12] && vx[k + 2 +: 10] != '0));
      edge_sat = (k < 3) && 17'(v) == (17'd4100 << k);
      if (low_run) out[3*k +: 3] = 3'(15'(v << (15 - k)) == '0);
      else if (edge_sat) out[3*k +: 3] = 3'(4 - k);
      else if (saturated) out[3*k +: 3] = 3'd0;
      else out[3*k +: 3] = ((v[k + 2] && has2 && !has3) || (!has2 && m == 4'(k + 3))) ? 3'd2 : 3'd0;
    end
    return out;
  endfunction

  // LENGTH TABLES
  // From 64 up, BITS(v, k) and its step depend only on the leading one of v,
  // the next one and whether a third bit is set. Values below 64 address a
  // table of 512 words directly, larger ones by the leading one and a group
  // of the next one, and each word is filled from a value of its group. The
  // tables sit in block RAM.
  function automatic logic [8:0] bins_addr(input logic [14:0] v);
    logic [3:0] m, m2, group;
    logic       has2, has3;
    {has2, m2, m} = top_two(v);
    has3 = (v & ~(15'd1 << m) & ~(15'd1 << m2)) != '0;
    if (!has2) group = 4'd0;
    else if (m2 < 4'd2) group = 4'd1;
    else if (m2 > 4'd5) group = 4'd10;
    else group = has3 ? m2 + 4'd4 : m2;
    return (v[14:6] == '0) ? {3'b000, v[5:0]} : {1'b1, m - 4'd6, group};
  endfunction

  function automatic logic [14:0] bins_class_value(input logic [8:0] a);
    logic [14:0] v;
    int          m, group;
    if (!a[8]) return 15'(a[5:0]);
    m = int'(a[7:4]) + 6;
    group = int'(a[3:0]);
    v = 15'(1) << m;
    if (group == 1) v = v | 15'd1;
    else if (group >= 2 && group <= 5) v = v | (15'd1 << group);
    else if (group >= 6 && group <= 9) v = v | (15'd1 << (group - 4)) | 15'd1;
    else if (group == 10) v = v | 15'd64;
    return v;
  endfunction

  typedef logic [512*36-1:0] bins_table_t;
  function automatic bins_table_t bins_table(input int plus);
    bins_table_t t;
    for (int a = 0; a < 512; a++) begin
      logic [14:0] v;
      v = bins_class_value(9'(a));
      t[36*a +: 36] = {bins_step(v), bins_all(v, plus)};
    end
    return t;
  endfunction

endpackage
