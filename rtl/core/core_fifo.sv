// Single-clock FIFO in block RAM with a first-word-fall-through head.
module core_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk,
  input  logic             rst,        // also used to flush
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,        // only while !empty
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] wr_ptr, rd_ptr, rd_plus;
  logic [DEPTH_LOG2:0] rd_next;

  // The head is visible two cycles after its push, so the registered read
  // never returns a word that is being written.
  assign full    = (wr_ptr - rd_ptr) == DEPTH[DEPTH_LOG2:0];
  assign rd_next = pop ? rd_plus : rd_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr  <= '0;
      rd_ptr  <= '0;
      rd_plus <= {{DEPTH_LOG2{1'b0}}, 1'b1};
      empty   <= 1'b1;
    end else begin
      if (push && !full) wr_ptr <= wr_ptr + 1'b1;
      if (pop) begin
        rd_ptr  <= rd_plus;
        rd_plus <= rd_plus + 1'b1;
      end
      empty   <= (rd_next == wr_ptr);
    end
  end

  core_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
    .clk   (clk),
    .we    (push && !full),
    .waddr (wr_ptr[DEPTH_LOG2-1:0]),
    .wdata (push_data),
    .raddr (rd_next[DEPTH_LOG2-1:0]),
    .rdata (head)
  );

endmodule
