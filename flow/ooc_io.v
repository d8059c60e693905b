// =============================================================================
//  ooc_io.v   Fabric stand-ins for pin-bound I/O primitives
// =============================================================================
// nextpnr places IDDRX1F, ODDRX1F and DELAYG only next to a top-level pin,
// which an out-of-context unit does not have. The I/O registers are timed as
// fabric flip-flops instead, and the pad side is covered by the I/O budgets.

module ooc_IDDRX1F #(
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

module ooc_ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK) begin
        first  <= D0;
        second <= D1;
    end

    // both registers must reach an output to be kept
    assign Q = first ^ second;

endmodule

module ooc_DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    assign Z = A;

endmodule
