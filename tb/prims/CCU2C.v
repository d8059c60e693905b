// =============================================================================
//  CCU2C.v   ECP5 two-bit carry cell, simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off UNUSEDPARAM */
module CCU2C (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);
    parameter [15:0] INIT0     = 16'h0000;
    parameter [15:0] INIT1     = 16'h0000;
    parameter        INJECT1_0 = "YES";
    parameter        INJECT1_1 = "YES";

    // LUT4 gives the propagate term and its low quarter, a LUT2 of A and B,
    // the generate term. INJECT1 cuts the cell off from the carry.
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = INIT0[{B0, A0}];
    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = INIT1[{B1, A1}];

    wire inject0 = (INJECT1_0 == "YES");
    wire inject1 = (INJECT1_1 == "YES");

    wire carry0 = propagate0 ? CIN : (!inject0 && generate0);

    assign S0   = propagate0 ^ (!inject0 && CIN);
    assign S1   = propagate1 ^ (!inject1 && carry0);
    assign COUT = propagate1 ? carry0 : (!inject1 && generate1);

endmodule
