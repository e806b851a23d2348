// Event count crossing: events of a fast clock become single-clock pulses of a slower one.
module cdc_events (
  input  logic src_clk,
  input  logic src_event,             // at most one per src_clk
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // SOURCE COUNT
  // A 3-bit Gray count crosses, so that events closer together than a
  // destination clock are summed instead of lost. The count is never reset
  // after configuration, because a reset would read as a jump of events.
  logic [2:0] src_binary, src_gray;

  initial begin
    src_binary = '0;
    src_gray   = '0;
  end

  always_ff @(posedge src_clk) begin
    if (src_event) begin
      src_binary <= src_binary + 3'd1;
      src_gray   <= (src_binary + 3'd1) ^ ((src_binary + 3'd1) >> 1);
    end
  end

  // DESTINATION
  // After its own reset the destination takes the count as it finds it,
  // once the synchronizer holds a real sample. The source must stay below
  // four events per destination clock.
  logic [2:0] dst_gray, dst_binary, dst_seen, fresh;
  logic [1:0] settle;
  logic [3:0] pending;

  cdc_sync #(.WIDTH(3)) u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray));

  always_comb begin
    dst_binary[2] = dst_gray[2];
    dst_binary[1] = dst_gray[2] ^ dst_gray[1];
    dst_binary[0] = dst_gray[2] ^ dst_gray[1] ^ dst_gray[0];
    fresh = (settle == 2'd3) ? dst_binary - dst_seen : 3'd0;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      settle    <= '0;
      dst_seen  <= '0;
      pending   <= '0;
      dst_pulse <= 1'b0;
    end else begin
      if (settle != 2'd3) settle <= settle + 2'd1;
      dst_seen  <= dst_binary;
      dst_pulse <= (pending != '0) || (fresh != '0);
      pending   <= pending + 4'(fresh) - 4'((pending != '0) || (fresh != '0));
    end
  end

endmodule
