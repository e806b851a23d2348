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

  logic             req;
  logic [WIDTH-1:0] hold;
  logic [2:0]       ack_shift;
  logic [2:0]       req_shift;
  logic             ack;

  // SOURCE
  // hold is stable from the req toggle until the ack comes back
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req  <= 1'b0;
      hold <= '0;
      ack_shift <= '0;
    end else begin
      ack_shift <= {ack_shift[1:0], ack};
      if (ack_shift[2] == req) begin
        hold <= src_data;
        req  <= ~req;
      end
    end
  end

  // DESTINATION
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      req_shift  <= '0;
      ack        <= 1'b0;
      dst_data   <= '0;
      dst_update <= 1'b0;
    end else begin
      req_shift  <= {req_shift[1:0], req};
      dst_update <= 1'b0;
      if (req_shift[2] != ack) begin
        dst_data   <= hold;
        ack        <= req_shift[2];
        dst_update <= 1'b1;
      end
    end
  end

endmodule
