// A carry cell output sets a reset synchronizer.
module carry_into_set (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] a,
  output logic       rst
);

  logic carry, rst_sync;

  CCU2C #(.INIT0(16'h9966), .INIT1(16'h9966), .INJECT1_0("NO"), .INJECT1_1("NO")) u_carry (
    .CIN(1'b0), .A0(a[0]), .B0(a[1]), .C0(1'b0), .D0(1'b1), .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b1),
    .S0(), .S1(), .COUT(carry));

  reset_sync u_rst (.clk(clk), .arst(!reset_n || carry), .rst(rst_sync));

  always_ff @(posedge clk) rst <= rst_sync;

endmodule
