// Reset synchronizer: asynchronous assertion into the chain, a registered output on the domain's clock.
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
  logic                                       held = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};
  end

  // The chain's last stage rises at any point of the clock period, so its
  // users would see a reset edge inside their setup window. The output flop
  // asserts and releases on a clock edge only, and a domain whose clock is
  // stopped enters reset on the first edge after the clock returns.
  always_ff @(posedge clk) held <= chain[STAGES-1];

  assign rst = held;

endmodule
