// A synchronizer output leaves the design unregistered.
module set_output_to_port (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  chain_sync u_rst (.clk(clk), .arst(!reset_n), .rst(rst));

endmodule
