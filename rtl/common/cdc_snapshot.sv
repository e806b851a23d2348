// Multi-bit value crossing by request and acknowledge toggles.
module cdc_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  // The handshake is never reset. A source reset that cleared req and hold
  // would hand a zero to the destination, and one with its clock stopped
  // would do so only when the clock returns. The power-up values are the
  // only initial state.
  /* verilator lint_off PROCASSINIT */
  logic             req = 1'b0;
  logic [WIDTH-1:0] hold = '0;
  logic [2:0]       ack_shift = '0;
  logic [2:0]       req_shift = '0;
  logic             ack = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // SOURCE
  // hold is stable from the req toggle until the ack comes back, and no
  // value is taken while the source is in reset
  always_ff @(posedge src_clk) begin
    ack_shift <= {ack_shift[1:0], ack};
    if (ack_shift[2] == req && !src_rst) begin
      hold <= src_data;
      req  <= ~req;
    end
  end

  // DESTINATION
  always_ff @(posedge dst_clk) begin
    req_shift  <= {req_shift[1:0], req};
    dst_update <= 1'b0;
    if (req_shift[2] != ack) begin
      ack <= req_shift[2];
      if (!dst_rst) begin
        dst_data   <= hold;
        dst_update <= 1'b1;
      end
    end
    if (dst_rst) dst_data <= '0;
  end

endmodule
