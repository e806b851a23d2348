// Pulse crossing through a toggle and a two-flop synchronizer.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic [2:0] dst_shift;

  always_ff @(posedge src_clk) begin
    if (src_rst) toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  // A reset on either side can produce one spurious edge. Users that count
  // pulses treat the first pulse after a reset of the source as unreliable.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) dst_shift <= '0;
    else dst_shift <= {dst_shift[1:0], toggle};
  end

  assign dst_pulse = dst_shift[2] ^ dst_shift[1];

endmodule
