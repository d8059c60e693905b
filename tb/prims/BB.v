// =============================================================================
//  BB.v   ECP5 bidirectional I/O buffer, simulation model
// =============================================================================
`timescale 1ns/1ps
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule
