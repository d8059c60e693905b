// =============================================================================
//  IDDRX1F.v   ECP5 DDR input register, simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    parameter GSR = "ENABLED";

    reg rise_sample;
    reg fall_sample;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0          = 1'b0;
        Q1          = 1'b0;
    end

    // Both samples of one clock cycle are presented together at the next
    // rising edge, the rising-edge sample on Q0.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            Q0          <= rise_sample;
            Q1          <= fall_sample;
            rise_sample <= D;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

endmodule
