// Two reset domains built as the image builds them, which the check must pass.
module good (
  input  logic       osc_clk,
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       go,
  output logic [7:0] count_a,
  output logic [7:0] count_b
);

  logic pll_clk, lock;

  EHXPLLL pll (.CLKI(osc_clk), .CLKFB(pll_clk), .CLKOP(pll_clk), .LOCK(lock));

  // SOFT RESET REQUEST
  logic soft_request;
  logic a_rst_sync, b_rst_sync, a_rst, b_rst;

  always_ff @(posedge clk_a) soft_request <= go;

  reset_sync u_a_rst (.clk(clk_a), .arst(!reset_n || !lock || soft_request), .rst(a_rst_sync));
  reset_sync u_b_rst (.clk(clk_b), .arst(!reset_n || !lock), .rst(b_rst_sync));

  // REGISTERED COPIES
  always_ff @(posedge clk_a) a_rst <= a_rst_sync;
  always_ff @(posedge clk_b) b_rst <= b_rst_sync;

  always_ff @(posedge clk_a) begin
    if (a_rst) count_a <= '0;
    else if (go) count_a <= count_a + 8'd1;
  end

  always_ff @(posedge clk_b) begin
    if (b_rst) count_b <= '0;
    else count_b <= count_b + 8'd1;
  end

endmodule
