// A module kept whole hides its flip-flops from the check.
(* keep_hierarchy *)
module kept_counter (
  input  logic       clk,
  input  logic       rst,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else count <= count + 8'd1;
  end

endmodule

module kept_hierarchy (
  input  logic       clk,
  input  logic       reset_n,
  output logic [7:0] count
);

  logic rst_sync, rst;

  reset_sync u_rst (.clk(clk), .arst(!reset_n), .rst(rst_sync));

  always_ff @(posedge clk) rst <= rst_sync;

  kept_counter u_counter (.clk(clk), .rst(rst), .count(count));

endmodule
