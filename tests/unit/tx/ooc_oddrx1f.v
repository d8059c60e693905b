// =============================================================================
//  ooc_oddrx1f.v   Register stand-in for ODDRX1F in out-of-context runs
// =============================================================================
// nextpnr places an ODDRX1F only next to a pad, which an out-of-context run
// has none of. The stand-in keeps both capture registers, so the paths from
// the MAC into the output cells are still timed.
module ooc_ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = first ^ second;

endmodule
