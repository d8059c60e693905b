// =============================================================================
//  DCCA.v   ECP5 clock buffer with enable, simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off LATCH */
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    // The enable is taken only while the clock is low, so the output never
    // carries a short pulse.
    reg enable;
    initial enable = 1'b1;

    always @(CLKI or CE)
        if (!CLKI)
            enable = CE;

    assign CLKO = CLKI & enable;

endmodule
