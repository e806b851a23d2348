// Pipelined division of a 46-bit dividend by lambda, quotient saturated at 2^23.
module lane_divider #(
  parameter int PER_STAGE = 2
) (
  input  logic        clk,
  input  logic [45:0] dividend,
  input  logic [23:0] divisor,
  output logic        big,        // quotient 2^23 or more (divisor 0: dividend nonzero)
  output logic [22:0] quotient,
  output logic [23:0] remainder
);

  localparam int STEPS = 23;
  localparam int STAGES = (STEPS + PER_STAGE - 1) / PER_STAGE;

  logic [24:0] head [STAGES + 1];    // partial remainder above the current step
  logic [21:0] tail [STAGES + 1];    // dividend bits not yet brought down
  logic [22:0] quo  [STAGES + 1];
  logic [23:0] dsr  [STAGES + 1];
  logic        sat  [STAGES + 1];

  // INPUT
  always_ff @(posedge clk) begin
    head[0] <= {1'b0, dividend[45:22]};
    tail[0] <= dividend[21:0];
    quo[0]  <= '0;
    dsr[0]  <= divisor;
    sat[0]  <= (divisor == '0) ? (dividend != '0) : ({1'b0, dividend[45:23]} >= divisor);
  end

  // RESTORING STEPS
  // Step j subtracts lambda at bit j and keeps the difference if it is not
  // negative. The bits of the dividend below j are untouched, so only 25 bits
  // take part and the rest wait in the tail.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      logic [24:0] h;
      logic [25:0] diff;
      logic [21:0] t;
      logic [22:0] q;
      h = head[s];
      t = tail[s];
      q = quo[s];
      for (int i = 0; i < PER_STAGE; i++) begin
        if (s * PER_STAGE + i < STEPS) begin
          diff = {1'b0, h} - {2'b00, dsr[s]};
          if (!diff[25]) h = diff[24:0];
          q = {q[21:0], ~diff[25]};
          if (s * PER_STAGE + i < STEPS - 1) begin
            h = {h[23:0], t[21]};
            t = {t[20:0], 1'b0};
          end
        end
      end
      head[s + 1] <= h;
      tail[s + 1] <= t;
      quo[s + 1]  <= q;
      dsr[s + 1]  <= dsr[s];
      sat[s + 1]  <= sat[s];
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    big       <= sat[STAGES];
    quotient  <= (dsr[STAGES] == '0) ? '0 : quo[STAGES];
    remainder <= (dsr[STAGES] == '0) ? '0 : head[STAGES][23:0];
  end

endmodule
