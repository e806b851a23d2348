// Behavioral model of the ECP5 IDDRX2F 4:1 input deserializer, for simulation only.
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

`ifndef ECP5_SIM_IDDR_SETUP_PS
`define ECP5_SIM_IDDR_SETUP_PS 100
`endif
`ifndef ECP5_SIM_IDDR_HOLD_PS
`define ECP5_SIM_IDDR_HOLD_PS 100
`endif

module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);
    parameter GSR = "ENABLED";

    localparam real SETUP = `ECP5_SIM_IDDR_SETUP_PS;
    localparam real HOLD = `ECP5_SIM_IDDR_HOLD_PS;

    // SAMPLING WINDOW
    // A bit whose data edge falls inside the setup or hold window around its
    // sampling edge is captured as a random value, as a metastable flop would.
    realtime data_change = -1.0e9;
    realtime last_edge = -1.0e9;
    integer  hold_violations = 0;
    integer  hold_seen = 0;

    always @(D) begin
        data_change = $realtime;
        if ($realtime - last_edge < HOLD)
            hold_violations = hold_violations + 1;
    end

    // EDGE CLOCK SIDE
    // Bits enter on both edges. The word is handed over on every second
    // rising edge after RST, which is the falling edge of a correctly
    // started SCLK. Each ALIGNWD pulse moves the word boundary one bit.
    reg [7:0] history = 8'd0;    // bit 0 is the newest
    reg [3:0] word = 4'd0;
    reg [1:0] slip = 2'd0;
    reg [1:0] align_sync = 2'b00;
    reg       phase = 1'b0;
    reg       sample;
    reg [31:0] random_word;
    realtime  word_time = -1.0;
    realtime  sclk_time = -1.0;
    integer   hazard_count = 0;  // word hand-overs that raced SCLK

    function [3:0] window(input [7:0] bits, input integer offset);
        integer base;
        begin
            base = (4 - offset) % 4;
            window = {bits[base], bits[base + 1], bits[base + 2], bits[base + 3]};
        end
    endfunction

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST === 1'b1) begin
            history = 8'd0;
            word = 4'd0;
            slip = 2'd0;
            align_sync = 2'b00;
            phase = 1'b0;
        end else if (ECLK === 1'b1 || ECLK === 1'b0) begin
            if (hold_violations != hold_seen) begin
                random_word = $random;
                history[0] = random_word[0];
                hold_seen = hold_violations;
            end
            sample = D;
            if ($realtime - data_change < SETUP) begin
                random_word = $random;
                sample = random_word[0];
            end

            if (ECLK === 1'b1) begin
                align_sync = {align_sync[0], ALIGNWD === 1'b1};
                if (align_sync == 2'b01)
                    slip = slip + 2'd1;
                if (phase) begin
                    word = window(history, {30'd0, slip});
                    word_time = $realtime;
                    if (sclk_time == $realtime)
                        hazard_count = hazard_count + 1;
                end
                phase = ~phase;
            end

            history = {history[6:0], sample};
            last_edge = $realtime;
        end
    end

    // SYSTEM CLOCK SIDE
    reg [3:0] q = 4'd0;

    always @(posedge SCLK or posedge RST) begin
        if (RST === 1'b1) begin
            q <= 4'd0;
        end else begin
            sclk_time = $realtime;
            if (word_time == $realtime) begin
                hazard_count = hazard_count + 1;
                q <= 4'bxxxx;
            end else begin
                q <= word;
            end
        end
    end

    always @(hazard_count)
        if (hazard_count == 1)
            $display("WARNING: %m: word hand-over coincides with a SCLK rising edge at %0t, SCLK is out of step with the gearing", $realtime);

    assign {Q3, Q2, Q1, Q0} = q;

endmodule
