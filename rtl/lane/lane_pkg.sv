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

endpackage
