// Only synchronous flip-flops, so the check has nothing to check.
module no_async (
  input  logic       clk,
  input  logic       rst,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else count <= count + 8'd1;
  end

endmodule
