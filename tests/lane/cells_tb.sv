// Carry-cell datapaths of the front end on random operands, printed every clock.
module cells_tb;

  logic clk = 1'b0;
  int   out;
  int   cycles = 200000;

  // DIVIDER
  logic [37:0] dividend_a, dividend_b;
  logic [23:0] divisor, divisor_out;
  logic        big_a, big_b;
  logic [22:0] quotient_a, quotient_b;
  logic [24:0] partial_a, partial_b;

  lane_divider u_divider (.clk, .dividend_a, .dividend_b, .divisor, .big_a, .big_b, .quotient_a, .quotient_b,
                          .partial_a, .partial_b, .divisor_out);

  // ADDERS
  // One instance for each width and table the front end uses. The planted
  // build changes one table bit of the carry-cell version only.
`ifdef CELLS_PLANT
  localparam logic [15:0] REM_INIT = 16'hD223;
`else
  localparam logic [15:0] REM_INIT = 16'hD222;
`endif
  logic [25:0] a, b, c, d;
  logic        cin;
  logic [8:0]  sum_square9;
  logic [18:0] sum_square19;
  logic [23:0] sum_rem;
  logic [25:0] sum_cneg;

  lane_front_add #(.W(9), .INIT(16'h6AAA)) u_square9 (.a(a[8:0]), .b(b[8:0]), .c(c[8:0]), .d(d[8:0]), .cin,
                                                     .sum(sum_square9));
  lane_front_add #(.W(19), .INIT(16'h6AAA)) u_square19 (.a(a[18:0]), .b(b[18:0]), .c(c[18:0]), .d(d[18:0]), .cin,
                                                       .sum(sum_square19));
`ifdef SYNTHESIS
  lane_front_add #(.W(24), .INIT(REM_INIT)) u_rem (.a(a[23:0]), .b(b[23:0]), .c(c[23:0]), .d(d[23:0]), .cin,
                                                 .sum(sum_rem));
`else
  lane_front_add #(.W(24), .INIT(16'hD222)) u_rem (.a(a[23:0]), .b(b[23:0]), .c(c[23:0]), .d(d[23:0]), .cin,
                                                 .sum(sum_rem));
`endif
  lane_front_add #(.W(26), .INIT(16'h9955)) u_cneg (.a, .b, .c, .d, .cin, .sum(sum_cneg));

  // STIMULUS
  // Operands mix uniform values with the edges: zero, all ones, and
  // dividends near a multiple of lambda.
  function automatic logic [37:0] pick38(input logic [23:0] lambda);
    case ($urandom_range(0, 7))
      0: return '0;
      1: return '1;
      2: return 38'(lambda) * 38'($urandom_range(0, 1 << 23)) + 38'($urandom_range(0, 2)) - 38'd1;
      3: return 38'($urandom) >> $urandom_range(0, 31);
      default: return {6'($urandom), 32'($urandom)};
    endcase
  endfunction

  function automatic logic [25:0] pick26();
    case ($urandom_range(0, 5))
      0: return '0;
      1: return '1;
      default: return 26'($urandom);
    endcase
  endfunction

  initial begin
    string name;
    if (!$value$plusargs("out=%s", name)) name = "cells.txt";
    void'($value$plusargs("cycles=%d", cycles));
    out = $fopen(name, "w");
    void'($urandom(11));
    for (int i = 0; i < cycles; i++) begin
      case ($urandom_range(0, 5))
        0: divisor = 24'd0;
        1: divisor = 24'd1;
        2: divisor = '1;
        default: divisor = 24'($urandom) >> $urandom_range(0, 20);
      endcase
      dividend_a = pick38(divisor);
      dividend_b = pick38(divisor);
      {a, b, c, d} = {pick26(), pick26(), pick26(), pick26()};
      cin = 1'($urandom);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      $fwrite(out, "%h %h %h %h %h %h %h %h %h %h %h %h\n", big_a, big_b, quotient_a, quotient_b, partial_a,
              partial_b, divisor_out, sum_square9, sum_square19, sum_rem, sum_cneg, cin);
    end
    $fclose(out);
    $finish;
  end

endmodule
