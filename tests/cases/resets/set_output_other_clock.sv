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

// Synchronizer without an output register, whose last stage is set asynchronously
module chain_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  logic [2:0] chain = '1;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else chain <= {chain[1:0], 1'b0};
  end

  assign rst = chain[2];

endmodule
