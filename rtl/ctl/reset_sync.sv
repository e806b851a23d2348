// Reset synchronizer: asynchronous assertion, release on the domain's clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // Start in reset, as the device does after configuration. The transmit and
  // receive word clocks are held by the board reset, so their chains see no
  // clock and no edge of a reset that is high from time zero.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
