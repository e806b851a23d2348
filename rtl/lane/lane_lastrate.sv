// Rates of the last position prefixes for each TU, one table per axis and TU slot.
module lane_lastrate
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  tu_param_t [3:0] par,

  input  logic        req_valid,     // a job was accepted into slot req_tu
  input  logic [1:0]  req_tu,

  output logic [6:0]  ctx_raddr,     // {bank, context - 116}
  input  logic [31:0] ctx_rdata,     // {bin 1, bin 0}, one clock after the address

  input  logic [5:0]  lrx_raddr,     // {TU slot, prefix}
  output logic [19:0] lrx_rdata,
  input  logic [5:0]  lry_raddr,
  output logic [19:0] lry_rdata
);

  // REQUESTS
  logic [3:0] pending;
  logic [1:0] tu, next;
  logic       busy, axis;
  logic [3:0] j, jmax;
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      busy    <= 1'b0;
      tu      <= '0;
      next    <= '0;
      axis    <= 1'b0;
      j       <= '0;
    end else begin
      if (req_valid) pending[req_tu] <= 1'b1;
      if (!busy) begin
        if (pending[next]) begin
          busy <= 1'b1;
          tu   <= next;
          next <= next + 2'd1;
          pending[next] <= 1'b0;
          axis <= 1'b0;
          j    <= '0;
        end
      end else if (j == jmax) begin
        j <= '0;
        if (axis) busy <= 1'b0;
        axis <= 1'b1;
      end else begin
        j <= j + 4'd1;
      end
    end
  end

  // CONTEXT OF PREFIX BIN j
  logic [2:0] log2s, log2c;
  logic [5:0] base;
  logic [5:0] ctx;
  assign log2s = axis ? par[tu].log2h : par[tu].log2w;
  assign log2c = axis ? par[tu].log2ch : par[tu].log2cw;
  assign jmax  = last_prefix(5'((6'd1 << log2c) - 6'd1));

  // luma offsets 3 (log2 size - 2) + ((log2 size - 1) >> 2) for sizes 4 to 64
  always_comb begin
    logic [1:0] shift;
    logic [4:0] offset;
    case (log2s)
      3'd3:    offset = 5'd3;
      3'd4:    offset = 5'd6;
      3'd5:    offset = 5'd10;
      3'd6:    offset = 5'd13;
      default: offset = 5'd0;
    endcase
    if (!par[tu].chroma) begin
      base  = (axis ? 6'd23 : 6'd0) + 6'(offset);
      shift = (log2s == 3'd2) ? 2'd0 : 2'd1;
    end else begin
      base  = axis ? 6'd43 : 6'd20;
      shift = (log2s >= 3'd4) ? 2'd2 : (log2s == 3'd3) ? 2'd1 : 2'd0;
    end
    ctx = base + 6'(j >> shift);
  end
  assign ctx_raddr = {par[tu].bank, ctx};

  // PREFIX SUMS
  logic        v1, axis1;
  logic [1:0]  tu1;
  logic [3:0]  j1, cmax1;
  logic [19:0] psum;
  always_ff @(posedge clk) begin
    if (rst) v1 <= 1'b0;
    else v1 <= busy;
    axis1 <= axis;
    tu1   <= tu;
    j1    <= j;
    cmax1 <= 4'(2 * log2c) - 4'd1;
  end

  logic [19:0] entry, ps;
  logic [1:0]  suffix;                // bypass bins of the suffix, (prefix >> 1) - 1
  assign suffix = 2'(j1[3:1] - 3'd1);
  assign ps = (j1 == '0) ? 20'd0 : psum;
  assign entry = ps + ((j1 < cmax1) ? 20'(ctx_rdata[15:0]) : 20'd0) +
                 ((j1 > 4'd3) ? {6'd0, suffix, 12'd0} : 20'd0);

  logic [19:0] tabx [64];
  logic [19:0] taby [64];
  always_ff @(posedge clk) begin
    if (v1) begin
      psum <= ps + 20'(ctx_rdata[31:16]);
      if (!axis1) tabx[{tu1, j1}] <= entry;
      else        taby[{tu1, j1}] <= entry;
    end
  end
  assign lrx_rdata = tabx[lrx_raddr];
  assign lry_rdata = taby[lry_raddr];

endmodule
