// An AND of two registered requests sets a reset synchronizer.
module and_into_set (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] go,
  output logic [7:0] count
);

  logic [1:0] request;
  logic rst_sync, rst;

  always_ff @(posedge clk) request <= go;

  reset_sync u_rst (.clk(clk), .arst(!reset_n || (request[0] && request[1])), .rst(rst_sync));

  always_ff @(posedge clk) rst <= rst_sync;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else count <= count + 8'd1;
  end

endmodule
