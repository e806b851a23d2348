// Behavioral model of the ECP5 ODDRX2F 4:1 output serializer, for simulation only.
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);
    parameter GSR = "ENABLED";

    // SYSTEM CLOCK SIDE
    reg [3:0] staged = 4'd0;
    realtime  staged_time = -1.0;
    realtime  update_time = -1.0;
    integer   hazard_count = 0;  // word hand-overs that raced SCLK

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            staged = 4'd0;
        end else begin
            staged = {D3, D2, D1, D0};
            staged_time = $realtime;
            if (update_time == $realtime)
                hazard_count = hazard_count + 1;
        end
    end

    // EDGE CLOCK SIDE
    // The word is taken on every second rising edge after RST, the falling
    // edge of a correctly started SCLK, and leaves D0 first.
    reg [3:0] word = 4'd0;
    reg       phase = 1'b0;
    reg       q = 1'b0;

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST === 1'b1) begin
            word = 4'd0;
            phase = 1'b0;
            q = 1'b0;
        end else if (ECLK === 1'b1) begin
            if (phase) begin
                if (staged_time == $realtime) begin
                    hazard_count = hazard_count + 1;
                    word = 4'bxxxx;
                end else begin
                    word = staged;
                end
                update_time = $realtime;
                q = word[0];
            end else begin
                q = word[2];
            end
            phase = ~phase;
        end else if (ECLK === 1'b0) begin
            q = phase ? word[3] : word[1];
        end
    end

    always @(hazard_count)
        if (hazard_count == 1)
            $display("WARNING: %m: word hand-over coincides with a SCLK rising edge at %0t, SCLK is out of step with the gearing", $realtime);

    assign Q = q;

endmodule
