// Scan-order coefficient fetch, scaling and issue of positions with the bubble rule.
module lane_source
  import lane_pkg::*;
#(
  parameter int TU_GAP = 4          // idle slots between two TUs
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start_valid,
  input  logic [1:0]  start_slot,
  output logic        start_ready,
  input  tu_param_t [3:0] par,

  output logic [10:0] coef_raddr,   // {coefficient half, raster index}
  input  logic [15:0] coef_rdata,   // two clocks after the address
  output logic        coef_done,    // the last coefficient of the half was read
  output logic        coef_done_half,

  output logic        slot_valid,   // a position, otherwise an idle slot
  output logic [1:0]  slot_tu,
  output logic        slot_first,   // n = N - 1
  output logic        slot_last,    // n = 0
  output logic        slot_decided, // n <= L0
  output logic        slot_is_l0,
  output logic [9:0]  slot_n,
  output logic [2:0]  slot_sbx,
  output logic [2:0]  slot_sby,
  output logic [26:0] slot_s8,      // a * qscale >> (qbits - 8)
  output logic        slot_sign,
  output logic        slot_sb_bubble // k = 15 after a middle neighbour subblock
);

  localparam int FIFO_DEPTH = 16;

  // POSITION GENERATOR
  logic       active;
  logic [1:0] tu;
  logic [9:0] n;
  logic [2:0] sbx, sby;
  logic [3:0] k;
  logic [2:0] wmax, hmax;           // subblock grid size minus one
  logic [2:0] cw_log;               // log2 coded width of the TU
  logic       first_pos;            // no position of the TU emitted yet
  logic [4:0] credit;
  logic       emit;


  assign start_ready = !active || (emit && n == '0);
  assign emit = active && credit != '0;

  logic [4:0] x, y;
  assign x = {sbx, diag_x(k)};
  assign y = {sby, diag_y(k)};
  assign coef_raddr = {tu[0], (10'(y) << cw_log) | 10'(x)};

  // previous subblock in scan order
  logic [2:0] prev_x, prev_y;
  logic [3:0] diag;
  always_comb begin
    diag = 4'(sbx) + 4'(sby);
    if (sbx != '0 && sby != hmax) begin
      prev_x = sbx - 3'd1;
      prev_y = sby + 3'd1;
    end else begin
      prev_x = (diag - 4'd1 > 4'(wmax)) ? wmax : 3'(diag - 4'd1);
      prev_y = 3'(diag - 4'd1 - 4'(prev_x));
    end
  end

  logic       pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tu     <= '0;
      n      <= '0;
      sbx    <= '0;
      sby    <= '0;
      k      <= '0;
      wmax   <= '0;
      hmax   <= '0;
      cw_log <= '0;
      first_pos <= 1'b0;
    end else begin
      if (start_valid && start_ready) begin
        active <= 1'b1;
        tu     <= start_slot;
        n      <= ~(10'h3FF << (4'(par[start_slot].log2cw) + 4'(par[start_slot].log2ch)));
        wmax   <= 3'((4'd1 << (par[start_slot].log2cw - 3'd2)) - 4'd1);
        hmax   <= 3'((4'd1 << (par[start_slot].log2ch - 3'd2)) - 4'd1);
        sbx    <= 3'((4'd1 << (par[start_slot].log2cw - 3'd2)) - 4'd1);
        sby    <= 3'((4'd1 << (par[start_slot].log2ch - 3'd2)) - 4'd1);
        k      <= 4'd15;
        cw_log <= par[start_slot].log2cw;
        first_pos <= 1'b1;
      end else if (emit) begin
        first_pos <= 1'b0;
        if (n == '0) active <= 1'b0;
        n <= n - 10'd1;
        k <= k - 4'd1;
        if (k == '0) begin
          sbx <= prev_x;
          sby <= prev_y;
        end
      end
    end
  end

  // Credits count FIFO entries not yet taken by issue, in flight included.
  always_ff @(posedge clk) begin
    if (rst) credit <= 5'(FIFO_DEPTH);
    else credit <= credit + {{4{emit && !pop}}, emit ^ pop};
  end

  // FETCH AND SCALE
  // The tag of a position waits in flip-flops beside the fetch.
  localparam int TAGW = 2 + 1 + 1 + 10 + 3 + 3;
  logic [TAGW-1:0] tag1, tag2, tag3, tag4, tag5;
  always_ff @(posedge clk) begin
    tag1 <= {tu, first_pos, n == '0, n, sbx, sby};
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
  end

  logic [3:0]  tv;                   // stage valid
  logic [1:0]  tu2, tu3;
  logic        last2;

  logic [15:0] mag3;
  logic [15:0] scale3;
  logic        sign3, sign4, sign5;
  logic [26:0] prod4;                // the product over 32
  logic [3:0]  shift4;               // qbits - 13, the shift beyond 5
  logic [26:0] s8_5;
  logic        v5;

  always_ff @(posedge clk) begin
    if (rst) tv <= '0;
    else tv <= {tv[2:0], emit};
  end
  assign {tu2, last2} = {tag2[19:18], tag2[16]};
  assign tu3 = tag3[19:18];

  // The half is handed back as soon as its last word has been read.
  always_ff @(posedge clk) begin
    if (rst) coef_done <= 1'b0;
    else coef_done <= tv[1] && last2;
    coef_done_half <= tu2[0];
  end

  // stage 3: magnitude and scale at the multiplier inputs
  always_ff @(posedge clk) begin
    mag3   <= coef_rdata[15] ? 16'(-coef_rdata) : coef_rdata;
    sign3  <= coef_rdata[15];
    scale3 <= par[tu2].qscale;
  end

  // stage 4: product
  always_ff @(posedge clk) begin
    prod4  <= 27'(32'(mag3 * scale3) >> 5);
    sign4  <= sign3;
    shift4 <= 4'(par[tu3].qbits - 5'd13);
  end

  // stage 5: scaled magnitude in units of 1/256 of the step
  always_ff @(posedge clk) begin
    if (rst) v5 <= 1'b0;
    else v5 <= tv[3];
    s8_5  <= prod4 >> shift4;
    sign5 <= sign4;
  end

  // SKID FIFO
  localparam int ENTW = 27 + 1 + TAGW;
  logic [ENTW-1:0] fifo_mem [FIFO_DEPTH];
  logic [3:0]      wptr, rptr;
  logic [4:0]      count;
  logic [ENTW-1:0] head;

  always_ff @(posedge clk) begin
    if (v5) fifo_mem[wptr] <= {s8_5, sign5, tag5};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr  <= '0;
      rptr  <= '0;
      count <= '0;
    end else begin
      if (v5) wptr <= wptr + 4'd1;
      if (pop) rptr <= rptr + 4'd1;
      count <= count + {{4{pop && !v5}}, v5 ^ pop};
    end
  end
  assign head = fifo_mem[rptr];

  // ISSUE
  logic [26:0] h_s8;
  logic        h_sign, h_first, h_last;
  logic [1:0]  h_tu;
  logic [9:0]  h_n;
  logic [2:0]  h_sbx, h_sby;
  assign {h_s8, h_sign, h_tu, h_first, h_last, h_n, h_sbx, h_sby} = head;

  logic       l0_seen;              // L0 issued in the current TU
  logic       bubble_done;          // bubble for the head already given
  logic [3:0] gap;
  logic       cur_sb_mid;           // subblock being issued lies below the subblock of L0
  logic [2:0] cur_sbx, cur_sby;
  logic       seen, nz, need_bubble, neighbour;
  logic [3:0] h_k;

  assign h_k = h_n[3:0];
  assign seen = l0_seen && !h_first;
  assign nz = h_s8[26:7] != '0;
  assign neighbour = (cur_sbx == h_sbx + 3'd1 && cur_sby == h_sby) ||
                     (cur_sbx == h_sbx && cur_sby == h_sby + 3'd1);

  always_comb begin
    need_bubble = 1'b0;
    if (seen && (h_k == 4'd14 || h_k == 4'd0)) need_bubble = 1'b1;
    if (!h_first && h_k == 4'd15 && cur_sb_mid && neighbour) need_bubble = 1'b1;
    if (bubble_done) need_bubble = 1'b0;
  end

  assign pop = count != '0 && gap == '0 && !need_bubble;

  always_ff @(posedge clk) begin
    if (rst) begin
      l0_seen     <= 1'b0;
      bubble_done <= 1'b0;
      gap         <= '0;
      cur_sb_mid  <= 1'b0;
      cur_sbx     <= '0;
      cur_sby     <= '0;
      slot_valid  <= 1'b0;
    end else begin
      slot_valid <= pop;
      if (gap != '0) gap <= gap - 4'd1;
      bubble_done <= count != '0 && gap == '0 && need_bubble;
      if (pop) begin
        l0_seen <= seen || nz;
        if (h_k == 4'd15 || h_first) begin
          cur_sb_mid <= seen;
          cur_sbx    <= h_sbx;
          cur_sby    <= h_sby;
        end
        if (h_last) gap <= 4'(TU_GAP);
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_tu        <= h_tu;
    slot_first     <= h_first;
    slot_last      <= h_last;
    slot_decided   <= seen || nz;
    slot_is_l0     <= !seen && nz;
    slot_n         <= h_n;
    slot_sbx       <= h_sbx;
    slot_sby       <= h_sby;
    slot_s8        <= h_s8;
    slot_sign      <= h_sign;
    slot_sb_bubble <= bubble_done && h_k == 4'd15;
  end

endmodule
