// A synchronizer output is the synchronous reset of a counter, with no registered copy.
module set_output_as_reset (
  input  logic       clk,
  input  logic       reset_n,
  output logic [7:0] count
);

  logic rst;

  chain_sync u_rst (.clk(clk), .arst(!reset_n), .rst(rst));

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else count <= count + 8'd1;
  end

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
