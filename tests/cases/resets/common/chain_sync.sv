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
