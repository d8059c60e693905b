// =============================================================================
//  DELAYF.v   ECP5 adjustable input delay, simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDPARAM */
module DELAYF (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output reg  CFLAG
);
    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // One tap is taken as 25 ps, an assumed figure. DIRECTION low adds a tap.
    localparam real TAP_NS = 0.025;

    integer taps;

    initial begin
        Z     = 1'b0;
        CFLAG = 1'b0;
        taps  = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $display("ERROR: %m DEL_VALUE %0d outside 0..127", DEL_VALUE);
    end

    // Tap control
    always @(negedge LOADN) begin
        taps  = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
        CFLAG = 1'b0;
    end

    always @(posedge MOVE) begin
        if (LOADN) begin
            if (!DIRECTION) begin
                if (taps == 127) CFLAG = 1'b1;
                else begin taps = taps + 1; CFLAG = 1'b0; end
            end else begin
                if (taps == 0) CFLAG = 1'b1;
                else begin taps = taps - 1; CFLAG = 1'b0; end
            end
        end
    end

    always @(A)
        Z <= #(taps * TAP_NS) A;

endmodule
