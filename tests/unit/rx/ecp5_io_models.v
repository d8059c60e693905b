// =============================================================================
//  ecp5_io_models.v   Behavioural IDDRX1F and DELAYG for simulation
// =============================================================================
// Q0 is the rising-edge sample and Q1 the falling-edge sample that follows
// it, both presented after the next rising edge. DELAYG passes its input
// unchanged, so the testbench drives data centred on the clock edges.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise;
    reg fall;

    always @(posedge SCLK) begin
        Q0   <= rise;
        Q1   <= fall;
        rise <= D;
    end

    always @(negedge SCLK)
        fall <= D;

endmodule

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    assign Z = A;

endmodule
