// A soft reset request gated by a running timer sets a reset synchronizer.
module timer_into_set (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       write,
  input  logic [1:0] domains,
  output logic [7:0] count
);

  logic [6:0] timer;
  logic [1:0] held, request;
  logic rst_sync, rst;

  always_ff @(posedge clk) begin
    if (write) begin
      timer <= 7'd64;
      held  <= domains;
    end else if (timer != '0) begin
      timer <= timer - 7'd1;
    end
  end

  assign request = (timer != '0) ? held : 2'd0;

  reset_sync u_rst (.clk(clk), .arst(!reset_n || request[1]), .rst(rst_sync));

  always_ff @(posedge clk) rst <= rst_sync;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else count <= count + 8'd1;
  end

endmodule
