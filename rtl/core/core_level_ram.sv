// Reorder memory of 3,072 level words in three block RAM banks with registered outputs.
module core_level_ram (
  input  logic        clk,
  input  logic        we,
  input  logic [11:0] waddr,
  input  logic [63:0] wdata,
  input  logic [11:0] raddr,
  output logic [63:0] rdata               // two clocks after raddr
);

  localparam int BANKS = 3;

  // Every bank output goes straight into a register, because the block RAM
  // clock-to-output leaves no time for the bank multiplexer in the same clock.
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0][63:0] bank_q;
  logic [1:0]             bank_sel, bank_sel_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    core_ram #(.WIDTH(64), .DEPTH(1024)) u_bank (
      .clk   (clk),
      .we    (we && waddr[11:10] == 2'(b)),
      .waddr (waddr[9:0]),
      .wdata (wdata),
      .raddr (raddr[9:0]),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    bank_sel   <= raddr[11:10];
    bank_sel_q <= bank_sel;
    bank_q     <= bank_rdata;
  end

  always_comb begin
    case (bank_sel_q)
      2'd1:    rdata = bank_q[1];
      2'd2:    rdata = bank_q[2];
      default: rdata = bank_q[0];
    endcase
  end

endmodule
