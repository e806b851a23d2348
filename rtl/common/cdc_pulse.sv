// Pulse crossing through a toggle and a two-flop synchronizer.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // No reset on either side. A toggle cleared by a source reset reads as one
  // more pulse after an odd number of pulses, and with the source clock
  // stopped it clears only when the clock returns, after the destination
  // has settled. The power-up values are the only initial state.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  (* async_reg = "true" *) logic [2:0] dst_shift = '0;
  /* verilator lint_on PROCASSINIT */

  // SOURCE
  always_ff @(posedge src_clk) begin
    if (src_pulse && !src_rst) toggle <= ~toggle;
  end

  // DESTINATION
  // The shift runs through the destination reset and its edges are masked,
  // so the reset release finds it settled on the current toggle.
  always_ff @(posedge dst_clk) begin
    dst_shift <= {dst_shift[1:0], toggle};
  end

  assign dst_pulse = !dst_rst && (dst_shift[2] ^ dst_shift[1]);

endmodule
