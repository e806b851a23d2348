// A synchronizer output is registered on another clock.
module set_output_other_clock (
  input  logic clk_a,
  input  logic clk_b,
  input  logic reset_n,
  output logic rst_b
);

  logic rst_a;

  chain_sync u_rst (.clk(clk_a), .arst(!reset_n), .rst(rst_a));

  always_ff @(posedge clk_b) rst_b <= rst_a;

endmodule
