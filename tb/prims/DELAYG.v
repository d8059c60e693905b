// =============================================================================
//  DELAYG.v   ECP5 fixed input delay, simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off UNUSEDPARAM */
module DELAYG (
    input  wire A,
    output reg  Z
);
    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // One tap is taken as 25 ps, an assumed figure. The preset modes only
    // cancel clock insertion delay, which is zero in simulation.
    localparam real TAP_NS   = 0.025;
    localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * TAP_NS : 0.0;

    initial begin
        Z = 1'b0;
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $display("ERROR: %m DEL_VALUE %0d outside 0..127", DEL_VALUE);
    end

    always @(A)
        Z <= #(DELAY_NS) A;

endmodule
