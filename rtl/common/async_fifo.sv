// Dual-clock FIFO with Gray-coded pointers and a reset handshake between its sides.
module async_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             we,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,       // also high in reset
  output logic [DEPTH_LOG2:0] wlevel,   // words in the FIFO as seen by the writer
  output logic             wreset_out,  // write side held in reset (own or reader's)

  input  logic             rclk,
  input  logic             rrst,
  input  logic             re,
  output logic [WIDTH-1:0] rdata,       // first word, valid while !rempty
  output logic             rempty,      // also high in reset
  output logic             rreset_out
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_LOG2:0] wbin, wgray, rbin, rgray;
  logic [DEPTH_LOG2:0] wgray_at_r, rgray_at_w;
  logic                wreset, rreset;
  logic                write_clear, read_clear;

  // RESET HANDSHAKE
  // A reset of either side raises its request, which stays up until the
  // other side has acknowledged it. Each side clears its pointers while it
  // sees the other side's request or its own acknowledge, and stays in reset
  // until both have fallen. A reset taken while the other clock is stopped
  // therefore holds its side until that clock returns.
  //
  // The requesting side stops its traffic at once but keeps its pointer until
  // the acknowledge, because a pointer cleared at once would step back across
  // several Gray bits in front of a side that is still running.
  //
  // wrst and rrst can rise at any point of the clock period, so each passes
  // two flops before it reaches the pointers, which it holds but does not clear.
  //
  // The handshake registers have power-up values and no reset. Both requests
  // come up set, so the cell starts empty without a reset, and a request is
  // raised again only once the previous acknowledge has fallen.
  /* verilator lint_off PROCASSINIT */
  logic write_request = 1'b1;
  logic read_request = 1'b1;
  (* async_reg = "true" *) logic [1:0] write_reset_shift = '1;        // wclk
  (* async_reg = "true" *) logic [1:0] read_reset_shift = '1;         // rclk
  (* async_reg = "true" *) logic [1:0] write_request_shift = '0;      // rclk
  (* async_reg = "true" *) logic [1:0] write_acknowledge_shift = '0;  // wclk
  (* async_reg = "true" *) logic [1:0] read_request_shift = '0;       // wclk
  (* async_reg = "true" *) logic [1:0] read_acknowledge_shift = '0;   // rclk
  /* verilator lint_on PROCASSINIT */

  logic write_reset, write_acknowledge, read_request_at_write;
  logic read_reset, read_acknowledge, write_request_at_read;

  assign write_reset           = write_reset_shift[1];
  assign read_reset            = read_reset_shift[1];
  assign write_acknowledge     = write_acknowledge_shift[1];
  assign read_request_at_write = read_request_shift[1];
  assign read_acknowledge      = read_acknowledge_shift[1];
  assign write_request_at_read = write_request_shift[1];

  always_ff @(posedge wclk) begin
    if (write_acknowledge) begin
      if (!write_reset) write_request <= 1'b0;
    end else if (write_reset) begin
      write_request <= 1'b1;
    end
    write_reset_shift       <= {write_reset_shift[0], wrst};
    write_acknowledge_shift <= {write_acknowledge_shift[0], write_request_at_read};
    read_request_shift      <= {read_request_shift[0], read_request};
  end

  always_ff @(posedge rclk) begin
    if (read_acknowledge) begin
      if (!read_reset) read_request <= 1'b0;
    end else if (read_reset) begin
      read_request <= 1'b1;
    end
    read_reset_shift       <= {read_reset_shift[0], rrst};
    read_acknowledge_shift <= {read_acknowledge_shift[0], read_request_at_write};
    write_request_shift    <= {write_request_shift[0], write_request};
  end

  assign write_clear = write_acknowledge || read_request_at_write;
  assign read_clear  = read_acknowledge || write_request_at_read;
  assign wreset      = write_reset || write_request || write_clear;
  assign rreset      = read_reset || read_request || read_clear;
  assign wreset_out  = wreset;
  assign rreset_out  = rreset;

  function automatic logic [DEPTH_LOG2:0] bin2gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] gray2bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // WRITE SIDE
  // Full and level are registered from the next write pointer and a
  // registered copy of the read pointer. Both lag the reader by a clock,
  // which only ever understates the free space.
  logic [DEPTH_LOG2:0] rbin_at_w, wbin_next;
  logic                full, write;

  assign wfull     = full || wreset;
  assign write     = we && !wfull;
  assign wbin_next = wbin + {{DEPTH_LOG2{1'b0}}, write};

  always_ff @(posedge wclk) begin
    if (write_clear) begin
      wbin      <= '0;
      wgray     <= '0;
      rbin_at_w <= '0;
    end else begin
      wbin      <= wbin_next;
      wgray     <= bin2gray(wbin_next);
      rbin_at_w <= gray2bin(rgray_at_w);
    end

    if (wreset) begin
      wlevel <= '0;
      full   <= 1'b1;
    end else begin
      wlevel <= wbin_next - rbin_at_w;
      full   <= (wbin_next - rbin_at_w) == DEPTH[DEPTH_LOG2:0];
    end
  end

  always_ff @(posedge wclk) begin
    if (write) mem[wbin[DEPTH_LOG2-1:0]] <= wdata;
  end

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rptr_sync (.clk(wclk), .rst(write_clear), .d(rgray), .q(rgray_at_w));

  // READ SIDE
  // The read port is registered so that the memory maps to block RAM. Empty
  // is registered as well, so a word is read at least two read clocks after
  // its write became visible and never collides with that write.
  logic [DEPTH_LOG2:0] rbin_next;
  logic                empty;

  assign rempty    = empty || rreset;
  assign rbin_next = rbin + {{DEPTH_LOG2{1'b0}}, (re && !rempty)};

  always_ff @(posedge rclk) begin
    if (read_clear) begin
      rbin  <= '0;
      rgray <= '0;
    end else begin
      rbin  <= rbin_next;
      rgray <= bin2gray(rbin_next);
    end

    if (rreset) empty <= 1'b1;
    else        empty <= (bin2gray(rbin_next) == wgray_at_r);
  end

  always_ff @(posedge rclk) begin
    rdata <= mem[rbin_next[DEPTH_LOG2-1:0]];
  end

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wptr_sync (.clk(rclk), .rst(read_clear), .d(wgray), .q(wgray_at_r));

endmodule
