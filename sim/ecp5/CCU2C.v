// Behavioral model of the ECP5 CCU2C two-bit carry cell, for simulation only.

// Synthesis keeps its own primitive, so the model is a black box there.
(* blackbox *)
module CCU2C (
    input  CIN,
    input  A0,
    input  B0,
    input  C0,
    input  D0,
    input  A1,
    input  B1,
    input  C1,
    input  D1,
    output S0,
    output S1,
    output COUT
);
    parameter [15:0] INIT0 = 16'h0000;
    parameter [15:0] INIT1 = 16'h0000;
    parameter INJECT1_0 = "YES";
    parameter INJECT1_1 = "YES";

    // Only the carry mode without injection is modelled, so every instance
    // must set INJECT1 to NO against the primitive's default.
    initial begin
        if (INJECT1_0 != "NO" || INJECT1_1 != "NO") $fatal(1, "CCU2C model: INJECT1 must be NO");
    end

    // LOOK-UP TABLES
    // Each half has a four-input table indexed by {D, C, B, A} and a
    // two-input table, bits 3 to 0 of the same value, indexed by {B, A}.
    wire f0 = INIT0[{D0, C0, B0, A0}];
    wire g0 = INIT0[{2'b00, B0, A0}];
    wire f1 = INIT1[{D1, C1, B1, A1}];
    wire g1 = INIT1[{2'b00, B1, A1}];

    // CARRY
    // A half passes its carry in when its table is 1 and gives the
    // two-input table otherwise.
    wire cout0 = f0 ? CIN : g0;

    assign S0   = f0 ^ CIN;
    assign S1   = f1 ^ cout0;
    assign COUT = f1 ? cout0 : g1;
endmodule
