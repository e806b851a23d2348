// A primitive the check does not know drives an asynchronous set.
(* blackbox *)
module MYSTERY (
  input  logic a,
  output logic y
);
endmodule

module unknown_cell (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic request, rst_sync;

  MYSTERY u_mystery (.a(reset_n), .y(request));

  reset_sync u_rst (.clk(clk), .arst(request), .rst(rst_sync));

  always_ff @(posedge clk) rst <= rst_sync;

endmodule
