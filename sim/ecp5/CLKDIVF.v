// Behavioral model of the ECP5 CLKDIVF edge clock divider, for simulation only.
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */

module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    localparam integer HALF_PERIOD = DIV == "2.0" ? 1 : DIV == "4.0" ? 2 : 0;

    initial
        if (HALF_PERIOD == 0)
            $display("ERROR: %m: DIV \"%0s\" is not modelled", DIV);

    reg       divided = 1'b0;
    integer   count = 0;
    reg [1:0] align_sync = 2'b00;

    // The first CLKI rising edge after RST is released raises CDIVX. The
    // gearing cells count from the same edge, so RST must be released
    // together with theirs while the edge clock is stopped.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided <= 1'b0;
            count <= 0;
            align_sync <= 2'b00;
        end else begin
            align_sync <= {align_sync[0], ALIGNWD};

            // A rising ALIGNWD holds the divider for one input cycle
            if (align_sync != 2'b01) begin
                if (count + 1 >= HALF_PERIOD) begin
                    count <= 0;
                    divided <= ~divided;
                end else begin
                    count <= count + 1;
                end
            end
        end
    end

    assign CDIVX = divided;

endmodule
