// =============================================================================
//  ecp5_stubs.v   Port-only ECP5 primitives for lint
// =============================================================================
module IDDRX1F (input D, input SCLK, input RST, output Q0, output Q1);
    assign Q0 = 1'b0;
    assign Q1 = 1'b0;
endmodule

module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    assign Q = 1'b0;
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
    assign Z = A;
endmodule

module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
    (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
    assign Z = A;
    assign CFLAG = 1'b0;
endmodule

module BB (input I, input T, output O, inout B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module EHXPLLL #(
    parameter CLKFB_DIV = 0,
    parameter CLKI_DIV = 0,
    parameter CLKOP_CPHASE = 0,
    parameter CLKOP_DIV = 0,
    parameter CLKOP_ENABLE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS2_DIV = 0,
    parameter CLKOS2_ENABLE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_ENABLE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS_DIV = 0,
    parameter CLKOS_ENABLE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter DPHASE_SOURCE = 0,
    parameter FEEDBK_PATH = 0,
    parameter INTFB_WAKE = 0,
    parameter OUTDIVIDER_MUXA = 0,
    parameter OUTDIVIDER_MUXB = 0,
    parameter OUTDIVIDER_MUXC = 0,
    parameter OUTDIVIDER_MUXD = 0,
    parameter PLLRST_ENA = 0,
    parameter STDBY_ENABLE = 0
) (
    input CLKI, input CLKFB, input PHASESEL1, input PHASESEL0, input PHASEDIR,
    input PHASESTEP, input PHASELOADREG, input STDBY, input PLLWAKESYNC, input RST,
    input ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
    output CLKOP, output CLKOS, output CLKOS2, output CLKOS3,
    output LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
    assign CLKOP = CLKI;
    assign CLKOS = CLKI;
    assign CLKOS2 = CLKI;
    assign CLKOS3 = CLKI;
    assign LOCK = 1'b1;
    assign INTLOCK = 1'b1;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKI;
endmodule

module DCCA (input CLKI, input CE, output CLKO);
    assign CLKO = CLKI & CE;
endmodule

module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input CIN, input A0, input B0, input C0, input D0, input A1, input B1, input C1, input D1,
    output S0, output S1, output COUT
);
    assign S0 = 1'b0;
    assign S1 = 1'b0;
    assign COUT = 1'b0;
endmodule
