// Dual-clock FIFO with Gray-coded pointers and a reset that clears both sides.
module async_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             we,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  output logic [DEPTH_LOG2:0] wlevel,   // words in the FIFO as seen by the writer
  output logic             wreset_out,  // write side held in reset (own or reader's)

  input  logic             rclk,
  input  logic             rrst,
  input  logic             re,
  output logic [WIDTH-1:0] rdata,       // first word, valid while !rempty
  output logic             rempty,
  output logic             rreset_out
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_LOG2:0] wbin, wgray, rbin, rgray;
  logic [DEPTH_LOG2:0] wgray_at_r, rgray_at_w;
  logic                rrst_at_w, wrst_at_r;
  logic                wreset, rreset;

  // RESET HANDSHAKE
  // Each side stays in reset while the other is, so both restart empty. The
  // reset controller holds every reset for at least four cycles of the slower
  // clock, which lets the synchronized copies overlap.
  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rrst_sync (.clk(wclk), .rst(1'b0), .d(rrst), .q(rrst_at_w));
  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_wrst_sync (.clk(rclk), .rst(1'b0), .d(wrst), .q(wrst_at_r));

  assign wreset = wrst | rrst_at_w;
  assign rreset = rrst | wrst_at_r;
  assign wreset_out = wreset;
  assign rreset_out = rreset;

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

  assign wbin_next = wbin + {{DEPTH_LOG2{1'b0}}, (we && !wfull)};

  always_ff @(posedge wclk) begin
    if (wreset) begin
      wbin      <= '0;
      wgray     <= '0;
      rbin_at_w <= '0;
      wlevel    <= '0;
      wfull     <= 1'b1;
    end else begin
      wbin      <= wbin_next;
      wgray     <= bin2gray(wbin_next);
      rbin_at_w <= gray2bin(rgray_at_w);
      wlevel    <= wbin_next - rbin_at_w;
      wfull     <= (wbin_next - rbin_at_w) == DEPTH[DEPTH_LOG2:0];
    end
  end

  always_ff @(posedge wclk) begin
    if (we && !wfull) mem[wbin[DEPTH_LOG2-1:0]] <= wdata;
  end

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rptr_sync (.clk(wclk), .rst(wreset), .d(rgray), .q(rgray_at_w));

  // READ SIDE
  // The read port is registered so that the memory maps to block RAM. Empty
  // is registered as well, so a word is read at least two read clocks after
  // its write became visible and never collides with that write.
  logic [DEPTH_LOG2:0] rbin_next;
  assign rbin_next = rbin + {{DEPTH_LOG2{1'b0}}, (re && !rempty)};

  always_ff @(posedge rclk) begin
    if (rreset) begin
      rbin   <= '0;
      rgray  <= '0;
      rempty <= 1'b1;
    end else begin
      rbin   <= rbin_next;
      rgray  <= bin2gray(rbin_next);
      rempty <= (bin2gray(rbin_next) == wgray_at_r);
    end
  end

  always_ff @(posedge rclk) begin
    rdata <= mem[rbin_next[DEPTH_LOG2-1:0]];
  end

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wptr_sync (.clk(rclk), .rst(rreset), .d(wgray), .q(wgray_at_r));

endmodule
