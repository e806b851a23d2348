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
