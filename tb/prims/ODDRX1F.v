// =============================================================================
//  ODDRX1F.v   ECP5 DDR output register, simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off MULTIDRIVEN */
module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);
    parameter GSR = "ENABLED";

    reg fall_data;

    initial begin
        fall_data = 1'b0;
        Q         = 1'b0;
    end

    // D0 and D1 are sampled together at the rising edge. D0 drives the high
    // half of the cycle and D1 the low half.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            fall_data <= 1'b0;
            Q         <= 1'b0;
        end else begin
            fall_data <= D1;
            Q         <= D0;
        end
    end

    always @(negedge SCLK)
        if (!RST)
            Q <= fall_data;

endmodule
