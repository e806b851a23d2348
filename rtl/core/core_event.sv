// Event pacer that spaces pulses for a crossing into the control domain.
module core_event #(
  parameter int SPACING = 8,
  parameter int COUNT_BITS = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic event_in,
  output logic pulse
);

  // Events can arrive every clock, but a cdc_pulse into ctl_clk needs its
  // toggles at least two destination cycles apart. Pending events are
  // counted and released one per SPACING clocks.
  logic [COUNT_BITS-1:0]      pending;
  logic [$clog2(SPACING)-1:0] gap;
  logic                       fire;
  logic                       event_q;

  assign fire = (pending != '0 || event_q) && gap == '0;

  // One adder serves both directions. A release without a new event always
  // finds pending above zero, so it needs no floor check.
  logic [COUNT_BITS-1:0] step;

  always_comb begin
    if (event_q && !fire && pending != '1) step = COUNT_BITS'(1);
    else if (!event_q && fire)             step = '1;
    else                                   step = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 1'b0;
      pending <= '0;
      gap     <= '0;
      pulse   <= 1'b0;
    end else begin
      event_q <= event_in;
      pulse   <= fire;
      if (fire) gap <= $clog2(SPACING)'(SPACING - 1);
      else if (gap != '0) gap <= gap - 1'b1;

      pending <= pending + step;
    end
  end

endmodule
