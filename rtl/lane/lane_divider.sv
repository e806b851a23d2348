// Two pipelined non-restoring divisions of 256 times a 38-bit dividend by a shared lambda.
module lane_divider (
  input  logic        clk,
  input  logic [37:0] dividend_a,    // the dividends over 256
  input  logic [37:0] dividend_b,
  input  logic [23:0] divisor,
  output logic        big_a,         // quotient 2^23 or more (divisor 0: dividend nonzero)
  output logic        big_b,
  output logic [22:0] quotient_a,
  output logic [22:0] quotient_b,
  output logic [24:0] partial_a,     // last partial remainder, lambda still to be added if negative
  output logic [24:0] partial_b,
  output logic [23:0] divisor_out
);

  // One step in the first stage beside the saturation test, two in each of
  // the others, 23 in all. Two carry chains in series fit a clock.
  localparam int STAGES = 12;

  function automatic int stage_steps(input int s);
    return (s == 0) ? 1 : 2;
  endfunction

  // BIT LANES OF THE CARRY CELLS
  // Cell j + 1 of a step takes partial remainder bits 2j and 2j + 1 and
  // lambda bits 2j + 1 and 2j + 2.
  function automatic logic [11:0] lane_bits(input logic [25:0] v, input int first);
    logic [11:0] r;
    for (int j = 0; j < 12; j++) r[j] = v[2 * j + first];
    return r;
  endfunction

  function automatic logic [24:0] merge_sums(input logic low, input logic [11:0] s0, input logic [11:0] s1);
    logic [24:0] r;
    r[0] = low;
    for (int j = 0; j < 12; j++) {r[2 * j + 2], r[2 * j + 1]} = {s1[j], s0[j]};
    return r;
  endfunction

`ifndef SYNTHESIS
  // One step on the carry cells: the lower half of the first cell turns sub
  // into the carry, and every other half propagates A ^ B ^ C (INIT 96AA,
  // D = 1) and generates A, which adds B ^ sub and the carry to A.
  function automatic logic [24:0] cell_step(input logic [24:0] partial, input logic bring, input logic [23:0] lambda);
    logic sub;
    sub = ~partial[24];
    return {partial[23:0], bring} + ({1'b0, lambda} ^ {25{sub}}) + 25'(sub);
  endfunction

  function automatic logic [62:0] cell_stage(input logic [24:0] partial, input logic [14:0] tail,
                                             input logic [22:0] quotient, input logic [23:0] lambda, input int steps);
    logic [24:0] pr;
    logic [14:0] tl;
    logic [22:0] qt;
    {pr, tl, qt} = {partial, tail, quotient};
    for (int i = 0; i < steps; i++) begin
      pr = cell_step(pr, tl[14], lambda);
      tl = {tl[13:0], 1'b0};
      qt = {qt[21:0], ~pr[24]};
    end
    return {pr, tl, qt};
  endfunction
`endif

  logic [37:0] dividend [2];
  assign dividend[0] = dividend_a;
  assign dividend[1] = dividend_b;

  logic [24:0] p   [STAGES][2];
  logic [14:0] t   [STAGES][2];        // dividend bits still to be brought down
  logic [22:0] quo [STAGES][2];
  logic        sat [STAGES][2];
  logic [23:0] d   [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int N = stage_steps(s);

    logic [23:0] dv;
    if (s == 0) begin : g_first_divisor
      assign dv = divisor;
    end else begin : g_next_divisor
      assign dv = d[s - 1];
    end
    always_ff @(posedge clk) d[s] <= dv;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [24:0] p_in, p_out;
      logic [14:0] t_in, t_out;
      logic [22:0] q_in, q_out;

      // STAGE INPUT
      // The first step subtracts lambda from the top 24 bits, so the
      // dividend enters as a non-negative partial remainder one bit short.
      if (s == 0) begin : g_first
        assign p_in = {2'b00, dividend[h][37:15]};
        assign t_in = dividend[h][14:0];
        assign q_in = '0;
        always_ff @(posedge clk)
          sat[0][h] <= (divisor == '0) ? (dividend[h] != '0) : ({1'b0, dividend[h][37:15]} >= divisor);
      end else begin : g_next
        assign p_in = p[s - 1][h];
        assign t_in = t[s - 1][h];
        assign q_in = quo[s - 1][h];
        always_ff @(posedge clk) sat[s][h] <= sat[s - 1][h];
      end

      // STEPS
      // Subtract lambda after a non-negative partial remainder, add it after
      // a negative one. The sign drives the C inputs of the carry cells, and
      // the spare lower half of the first cell turns it into the carry in, so
      // a step takes one cell per two bits.
`ifdef SYNTHESIS
      logic [24:0] pp [N + 1];
      logic [14:0] tt [N + 1];
      logic [22:0] qq [N + 1];
      assign {pp[0], tt[0], qq[0]} = {p_in, t_in, q_in};
      assign {p_out, t_out, q_out} = {pp[N], tt[N], qq[N]};

      for (genvar i = 0; i < N; i++) begin : g_step
        logic        sub, low_carry, low_sum;
        logic [24:0] prev, res;
        logic [11:0] a0, a1, b0, b1;
        wire  [11:0] s0, s1, carry_in, carry_out;

        // Half h of the chain adds bit h - 1 of {partial, brought-down bit}
        // and of lambda. The lower half of the first cell only carries sub
        // in (INIT 00AA with D = 1), and twelve cells with INIT 96AA hold
        // the rest.
        assign prev = pp[i];
        assign sub = ~prev[24];
        assign a0 = lane_bits({1'b0, prev}, 0);
        assign a1 = lane_bits({1'b0, prev}, 1);
        assign b0 = lane_bits({2'b00, dv}, 1);
        assign b1 = lane_bits({2'b00, dv}, 2);
        assign carry_in = {carry_out[10:0], low_carry};

        CCU2C #(
          .INIT0(16'h00AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")
        ) u_low (
          .CIN(1'b0),
          .A0(sub), .B0(1'b0), .C0(1'b0), .D0(1'b1),
          .A1(tt[i][14]), .B1(dv[0]), .C1(sub), .D1(1'b1),
          .S0(), .S1(low_sum),
          .COUT(low_carry)
        );

        CCU2C #(
          .INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")
        ) u_cells [11:0] (
          .CIN(carry_in),
          .A0(a0), .B0(b0), .C0({12{sub}}), .D0({12{1'b1}}),
          .A1(a1), .B1(b1), .C1({12{sub}}), .D1({12{1'b1}}),
          .S0(s0), .S1(s1),
          .COUT(carry_out)
        );

        assign res = merge_sums(low_sum, s0, s1);
        assign pp[i + 1] = res;
        assign tt[i + 1] = {tt[i][13:0], 1'b0};
        assign qq[i + 1] = {qq[i][21:0], ~res[24]};
      end
`else
      // The simulation evaluates the cells of a stage as one function,
      // because 598 separate cell instances made the lane testbench take
      // many times longer to compile.
      assign {p_out, t_out, q_out} = cell_stage(p_in, t_in, q_in, dv, N);
`endif

      always_ff @(posedge clk) begin
        p[s][h]   <= p_out;
        t[s][h]   <= t_out;
        quo[s][h] <= q_out;
      end
    end
  end

  assign big_a       = sat[STAGES - 1][0];
  assign big_b       = sat[STAGES - 1][1];
  assign quotient_a  = quo[STAGES - 1][0];
  assign quotient_b  = quo[STAGES - 1][1];
  assign partial_a   = p[STAGES - 1][0];
  assign partial_b   = p[STAGES - 1][1];
  assign divisor_out = d[STAGES - 1];

endmodule
