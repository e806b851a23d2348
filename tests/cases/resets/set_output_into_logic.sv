// A synchronizer output is combined with a valid before any register sees it.
module set_output_into_logic (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       valid,
  output logic       close
);

  logic rst;

  chain_sync u_rst (.clk(clk), .arst(!reset_n), .rst(rst));

  always_ff @(posedge clk) close <= valid && rst;

endmodule
