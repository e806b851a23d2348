// Behavioral model of the ECP5 ECLKSYNCB edge clock gate, for simulation only.
`timescale 1ps/1ps
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    // STOP is resynchronized on the falling edge, so the gate only changes
    // while the clock is low and the output never carries a runt pulse.
    reg [1:0] stop_sync = 2'b00;

    always @(negedge ECLKI)
        stop_sync <= {stop_sync[0], STOP};

    assign ECLKO = ECLKI & ~stop_sync[1];

endmodule
