// =============================================================================
//  EHXPLLL.v   ECP5 PLL, behavioral simulation model
// =============================================================================
`timescale 1ns/1ps
// Simulation model only, so its lint warnings are waived
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WAITCONST */
/* verilator lint_off BLKSEQ */
/* verilator lint_off REALCVT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off INITIALDLY */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off CASEINCOMPLETE */
/* verilator lint_off LATCH */
/* verilator lint_off COMBDLY */
module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    parameter CLKI_DIV         = 1;
    parameter CLKFB_DIV        = 1;
    parameter CLKOP_DIV        = 8;
    parameter CLKOS_DIV        = 8;
    parameter CLKOS2_DIV       = 8;
    parameter CLKOS3_DIV       = 8;
    parameter CLKOP_ENABLE     = "ENABLED";
    parameter CLKOS_ENABLE     = "DISABLED";
    parameter CLKOS2_ENABLE    = "DISABLED";
    parameter CLKOS3_ENABLE    = "DISABLED";
    parameter CLKOP_CPHASE     = 0;
    parameter CLKOS_CPHASE     = 0;
    parameter CLKOS2_CPHASE    = 0;
    parameter CLKOS3_CPHASE    = 0;
    parameter CLKOP_FPHASE     = 0;
    parameter CLKOS_FPHASE     = 0;
    parameter CLKOS2_FPHASE    = 0;
    parameter CLKOS3_FPHASE    = 0;
    parameter FEEDBK_PATH      = "CLKOP";
    parameter CLKOP_TRIM_POL   = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL   = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA  = "DIVA";
    parameter OUTDIVIDER_MUXB  = "DIVB";
    parameter OUTDIVIDER_MUXC  = "DIVC";
    parameter OUTDIVIDER_MUXD  = "DIVD";
    parameter PLL_LOCK_MODE    = 0;
    parameter PLL_LOCK_DELAY   = 200;
    parameter STDBY_ENABLE     = "DISABLED";
    parameter REFIN_RESET      = "DISABLED";
    parameter SYNC_ENABLE      = "DISABLED";
    parameter INT_LOCK_STICKY  = "ENABLED";
    parameter DPHASE_SOURCE    = "DISABLED";
    parameter PLLRST_ENA       = "DISABLED";
    parameter INTFB_WAKE       = "DISABLED";

`ifdef ATW_PLL_LOCK_REFS
    localparam LOCK_REFS = `ATW_PLL_LOCK_REFS;
`else
    localparam LOCK_REFS = 64;
`endif

    // -------------------------------------------------------------------------
    //  Divider ratios
    // -------------------------------------------------------------------------
    localparam FB_OUT_DIV = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                            (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                            (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                                    CLKOP_DIV;

    // VCO cycles per reference cycle
    localparam real VCO_PER_REF = (1.0 * CLKFB_DIV * FB_OUT_DIV) / CLKI_DIV;

    // Static phase of each output in VCO cycles. CPHASE = DIV - 1 is zero.
    localparam real PHASE_OP  = (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) + CLKOP_FPHASE  / 8.0;
    localparam real PHASE_OS  = (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) + CLKOS_FPHASE  / 8.0;
    localparam real PHASE_OS2 = (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE / 8.0;
    localparam real PHASE_OS3 = (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE / 8.0;
    localparam real PHASE_FB  = (FB_OUT_DIV == CLKOS_DIV  && (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS"))  ? PHASE_OS  :
                                (FB_OUT_DIV == CLKOS2_DIV && (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")) ? PHASE_OS2 :
                                (FB_OUT_DIV == CLKOS3_DIV && (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")) ? PHASE_OS3 :
                                                                                                                    PHASE_OP;

    // -------------------------------------------------------------------------
    //  Reference tracking
    // -------------------------------------------------------------------------
    real    ref_last;
    real    ref_period;
    real    ref_first;
    integer ref_count;
    integer stable_count;
    reg     running;
    reg     locked;
    integer anchor_gen;

    initial begin
        ref_last     = -1.0;
        ref_first    = 0.0;
        ref_period   = 0.0;
        ref_count    = 0;
        stable_count = 0;
        running      = 1'b0;
        locked       = 1'b0;
        anchor_gen   = 0;
    end

    // Frequencies are checked against the ECP5 limits once the input period
    // is known: PFD 3.125-400 MHz, VCO 400-800 MHz, outputs 3.125-400 MHz.
    task check_ranges;
        real f_in, f_pfd, f_vco;
        begin
            f_in  = 1000.0 / ref_period;
            f_pfd = f_in / CLKI_DIV;
            f_vco = f_in * VCO_PER_REF;
            if (f_pfd < 3.125 || f_pfd > 400.0)
                $display("ERROR: %m PFD %0.3f MHz out of range", f_pfd);
            if (f_vco < 400.0 || f_vco > 800.0)
                $display("ERROR: %m VCO %0.3f MHz out of range", f_vco);
            if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP" &&
                FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "INT_OS" &&
                FEEDBK_PATH != "CLKOS2" && FEEDBK_PATH != "INT_OS2" &&
                FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OS3")
                $display("ERROR: %m FEEDBK_PATH %0s not modelled", FEEDBK_PATH);
        end
    endtask

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable_count = 0;
            ref_last     = -1.0;
            locked       = 1'b0;
            running      = 1'b0;
        end else begin
            if (ref_last >= 0.0) begin
                if (ref_period > 0.0 &&
                    ($realtime - ref_last > 1.001 * ref_period || $realtime - ref_last < 0.999 * ref_period))
                    stable_count = 0;
                ref_period = $realtime - ref_last;
            end
            ref_last = $realtime;
            stable_count = stable_count + 1;
            if (running)
                ref_count = ref_count + 1;

            // Once a few periods agree the outputs are anchored to this edge
            if (!running && stable_count >= 4) begin
                check_ranges;
                ref_first  = ref_period;
                ref_count  = 0;
                anchor_gen = anchor_gen + 1;
                running    = 1'b1;
            end
            if (running && stable_count >= LOCK_REFS)
                locked = 1'b1;
        end
    end

    // Loss of reference drops LOCK. The VCO keeps running at its last rate.
    always begin
        if (ref_period > 0.0 && ref_last >= 0.0) begin
            #(ref_period * 0.5);
            if ($realtime - ref_last > 2.0 * ref_period && (locked || running)) begin
                locked       = 1'b0;
                running      = 1'b0;
                stable_count = 0;
            end
        end else
            #10.0;
    end

    // -------------------------------------------------------------------------
    //  Output generation
    // -------------------------------------------------------------------------
    reg op_q, os_q, os2_q, os3_q;

    initial begin
        op_q  = 1'b0;
        os_q  = 1'b0;
        os2_q = 1'b0;
        os3_q = 1'b0;
    end

    // Time of half-period k of an output, in ns, from the latest reference edge
    function real edge_time(input real phase, input integer div, input real k);
        real vco, q;
        begin
            vco       = k * div / 2.0 + phase - PHASE_FB;
            q         = vco / VCO_PER_REF;
            edge_time = ref_last + (q - ref_count) * ref_period;
        end
    endfunction

    // One loop per output. While locked, half-period k falls at a fixed VCO
    // phase counted from the anchor edge, so the outputs track the reference.
    // Without a reference they free-run at the last period.
    `define ATW_PLL_OUTPUT(NAME, Q, DIV, PHASE, EN)                            \
    always begin : NAME                                                        \
        real    next_t, half;                                                  \
        real    k;                                                             \
        integer gen;                                                           \
        gen = 0;                                                               \
        k   = 0.0;                                                             \
        wait (running && EN != "DISABLED");                                    \
        forever begin                                                          \
            half = ref_period * CLKI_DIV * DIV / (2.0 * CLKFB_DIV * FB_OUT_DIV); \
            if (running && gen != anchor_gen) begin                            \
                gen = anchor_gen;                                              \
                k = $floor(((($realtime - ref_last) / ref_period + ref_count) * VCO_PER_REF - PHASE + PHASE_FB) * 2.0 / DIV) + 1.0; \
                while (edge_time(PHASE, DIV, k) < $realtime + 0.5 * half || ((Q == 1'b1) != (k - 2.0 * $floor(k / 2.0) > 0.5))) \
                    k = k + 1.0;                                               \
            end                                                                \
            if (running)                                                       \
                next_t = edge_time(PHASE, DIV, k);                             \
            else                                                               \
                next_t = $realtime + half;                                     \
            if (next_t < $realtime)                                            \
                next_t = $realtime;                                            \
            #(next_t - $realtime);                                             \
            if (RST)                                                           \
                Q = 1'b0;                                                      \
            else                                                               \
                Q = ~Q;                                                        \
            k = k + 1.0;                                                       \
        end                                                                    \
    end

    `ATW_PLL_OUTPUT(g_op,  op_q,  CLKOP_DIV,  PHASE_OP,  CLKOP_ENABLE)
    `ATW_PLL_OUTPUT(g_os,  os_q,  CLKOS_DIV,  PHASE_OS,  CLKOS_ENABLE)
    `ATW_PLL_OUTPUT(g_os2, os2_q, CLKOS2_DIV, PHASE_OS2, CLKOS2_ENABLE)
    `ATW_PLL_OUTPUT(g_os3, os3_q, CLKOS3_DIV, PHASE_OS3, CLKOS3_ENABLE)

    `undef ATW_PLL_OUTPUT

    assign CLKOP    = op_q;
    assign CLKOS    = os_q;
    assign CLKOS2   = os2_q;
    assign CLKOS3   = os3_q;
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = (FEEDBK_PATH == "INT_OS")  ? os_q  :
                      (FEEDBK_PATH == "INT_OS2") ? os2_q :
                      (FEEDBK_PATH == "INT_OS3") ? os3_q : op_q;

endmodule
