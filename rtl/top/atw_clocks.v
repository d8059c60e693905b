// =============================================================================
//  atw_clocks.v   PLL A and PLL B clock generation
// =============================================================================
module atw_clocks #(
    // bridge_clk delay after CLKOP of PLL B, in steps of 1/48 period (208 ps)
    parameter BRIDGE_PHASE = 24
) (
    input  wire ref_clk_25,
    input  wire fx3_pclk,

    output wire tx_clk,
    output wire core_clk,
    output wire pkt_clk,
    output wire bridge_clk,
    output wire pll_a_locked,
    output wire pll_b_locked
);

    // -------------------------------------------------------------------------
    //  PLL A, 25 MHz reference, VCO 500 MHz
    // -------------------------------------------------------------------------
    // Internal feedback through the CLKOP divider. No output of PLL A is
    // phase-aligned to anything outside, so the clock-tree delay is harmless.
    localparam A_CLKI_DIV   = 1;
    localparam A_CLKFB_DIV  = 5;
    localparam A_CLKOP_DIV  = 4;
    localparam A_CLKOS_DIV  = 5;
    localparam A_CLKOS2_DIV = 8;

    wire a_feedback;

    // Loop filter settings as ecppll emits them
    /* verilator lint_off PINCONNECTEMPTY */
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .FEEDBK_PATH      ("INT_OP"),
        .CLKI_DIV         (A_CLKI_DIV),
        .CLKFB_DIV        (A_CLKFB_DIV),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (A_CLKOP_DIV),
        .CLKOP_CPHASE     (A_CLKOP_DIV - 1),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (A_CLKOS_DIV),
        .CLKOS_CPHASE     (A_CLKOS_DIV - 1),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (A_CLKOS2_DIV),
        .CLKOS2_CPHASE    (A_CLKOS2_DIV - 1),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("DISABLED")
    ) u_pll_a (
        .CLKI         (ref_clk_25),
        .CLKFB        (a_feedback),
        .CLKINTFB     (a_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (tx_clk),
        .CLKOS        (core_clk),
        .CLKOS2       (pkt_clk),
        .CLKOS3       (),
        .LOCK         (pll_a_locked),
        .INTLOCK      (),
        .REFCLK       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    //  PLL B, FX3 interface clock, VCO 600 MHz
    // -------------------------------------------------------------------------
    // nextpnr would connect an external feedback ahead of the primary clock
    // tree, where it cannot cancel the tree delay. The feedback stays internal
    // and the bridge I/O timing is set by BRIDGE_PHASE on CLKOS instead.
    localparam B_CLKOP_DIV = 6;
    localparam B_COARSE    = BRIDGE_PHASE / 8;
    localparam B_FINE      = BRIDGE_PHASE % 8;

    // A phase outside one period would wrap CPHASE silently, so elaboration
    // stops on an undefined module instead.
    generate
        if (BRIDGE_PHASE < 0 || BRIDGE_PHASE > 8 * B_CLKOP_DIV - 1) begin : g_phase_range
            atw_clocks_bridge_phase_out_of_range u_stop ();
        end
    endgenerate

    wire b_feedback;

    /* verilator lint_off PINCONNECTEMPTY */
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .FEEDBK_PATH      ("INT_OP"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (B_CLKOP_DIV),
        .CLKOP_CPHASE     (B_CLKOP_DIV - 1),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (B_CLKOP_DIV),
        .CLKOS_CPHASE     (B_CLKOP_DIV - 1 + B_COARSE),
        .CLKOS_FPHASE     (B_FINE),
        .CLKOS2_ENABLE    ("DISABLED"),
        .CLKOS3_ENABLE    ("DISABLED")
    ) u_pll_b (
        .CLKI         (fx3_pclk),
        .CLKFB        (b_feedback),
        .CLKINTFB     (b_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (),
        .CLKOS        (bridge_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_b_locked),
        .INTLOCK      (),
        .REFCLK       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
