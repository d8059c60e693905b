// =============================================================================
//  sim_oddrx1f.v   Behavioural ODDRX1F for simulation and lint
// =============================================================================
// D0 and D1 are taken at the rising edge. D0 is driven for the high half of
// the clock that follows and D1 for the low half, with no further delay.
/* verilator lint_off DECLFILENAME */
module ODDRX1F (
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

    assign Q = SCLK ? first : second;

endmodule
