// Behavioral model of the ECP5 DELAYF input delay, for simulation only.
`timescale 1ps/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */

`ifndef ECP5_SIM_DELAY_TAP_PS
`define ECP5_SIM_DELAY_TAP_PS 25
`endif

module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    localparam integer TAP_DELAY = `ECP5_SIM_DELAY_TAP_PS;   // ps per tap
    localparam integer LAST_TAP = 127;
    localparam integer START_TAP = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

    initial
        if (DEL_MODE != "USER_DEFINED")
            $display("NOTE: %m: DEL_MODE \"%0s\" is modelled as tap 0", DEL_MODE);

    integer tap = START_TAP;
    reg     moving_down = 1'b0;
    reg     move_previous = 1'b0;
    reg     delayed = 1'b0;

    // MOVE acts on its falling edge, in the direction sampled there. A move
    // past either end of the line is ignored. LOADN low restores DEL_VALUE.
    always @(MOVE or LOADN) begin
        if (LOADN === 1'b0) begin
            tap = START_TAP;
            moving_down = 1'b0;
        end else if (move_previous === 1'b1 && MOVE === 1'b0) begin
            moving_down = DIRECTION;
            if (DIRECTION === 1'b0 && tap < LAST_TAP)
                tap = tap + 1;
            else if (DIRECTION === 1'b1 && tap > 0)
                tap = tap - 1;
        end
        move_previous = MOVE;
    end

    // TRANSPORT DELAY
    // Edges are queued with their due times because the line can be longer
    // than a bit, and intra-assignment delays do not act as transport
    // delays in every simulator.
    reg [15:0] queued_value = 16'd0;
    realtime   queued_time [0:15];
    integer    head = 0;
    integer    tail = 0;

    always @(A) begin
        queued_value[tail % 16] = A;
        queued_time[tail % 16] = $realtime + tap * TAP_DELAY;
        tail = tail + 1;
    end

    always begin
        wait (head != tail);
        if (queued_time[head % 16] > $realtime)
            #(queued_time[head % 16] - $realtime);
        delayed = queued_value[head % 16];
        head = head + 1;
    end

    assign Z = delayed;
    assign CFLAG = moving_down ? tap == 0 : tap == LAST_TAP;

endmodule
