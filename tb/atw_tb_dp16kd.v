// =============================================================================
//  atw_tb_dp16kd.v   ECP5 DP16KD block RAM model for netlist runs
// =============================================================================
`timescale 1ns/1ps
// The Yosys cell library declares DP16KD only as a blackbox, so the netlist
// run renames its DP16KD cells to this module. Both ports of one cell must use
// the same width, except in 36-bit mode where port A writes and port B reads.
module atw_tb_dp16kd (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter GSR                 = "ENABLED";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";

    // Initial contents are not loaded. The runner refuses a netlist that
    // gives any.
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // -------------------------------------------------------------------------
    //  Bus views
    // -------------------------------------------------------------------------
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] do_a;
    reg  [17:0] do_b;
    reg  [17:0] out_a;
    reg  [17:0] out_b;

    // In 36-bit mode with OUTREG the read word passes one more register on
    // CLKB, enabled by OCEB. In the narrower modes only port B's output
    // register is modelled, the one that the cell store uses.
    wire outreg   = (DATA_WIDTH_B == 36) && (REGMODE_B == "OUTREG");
    wire outreg_b = outreg || (REGMODE_B == "OUTREG");

    always @(posedge CLKB)
        if (OCEB) begin
            out_a <= do_a;
            out_b <= do_b;
        end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = outreg ? out_a : do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = outreg_b ? out_b : do_b;

    // Every cell of this netlist uses chip select 0b000, which is all that
    // is modelled.
    wire cs_a = ({CSA2, CSA1, CSA0} == 3'b000);
    wire cs_b = ({CSB2, CSB1, CSB0} == 3'b000);

    // -------------------------------------------------------------------------
    //  Storage, 18,432 bits
    // -------------------------------------------------------------------------
    reg     bits [0:18431];
    integer index;

    initial begin
        for (index = 0; index < 18432; index = index + 1)
            bits[index] = 1'b0;
        do_a = 18'd0;
        do_b = 18'd0;
        out_a = 18'd0;
        out_b = 18'd0;
        if (DATA_WIDTH_A != DATA_WIDTH_B)
            $display("ERROR: %m ports of %0d and %0d bits are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_B == 36 ? (REGMODE_A != REGMODE_B) : (REGMODE_A != "NOREG"))
            $display("ERROR: %m output registers are modelled only in 36-bit mode, on both halves, and on port B");
    end

    // Word address and the lowest address bit that carries it, by width
    function integer shift(input integer width);
        begin
            case (width)
                36:      shift = 5;
                18:      shift = 4;
                9:       shift = 3;
                4:       shift = 2;
                2:       shift = 1;
                default: shift = 0;
            endcase
        end
    endfunction

    task write_word(input integer width, input [13:0] address, input [35:0] data);
        integer base, bit_index;
        begin
            base = (address >> shift(width)) * width;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                // 9-bit lanes are enabled by the low address bits in 18- and 36-bit modes
                if (width < 18 || address[bit_index / 9])
                    bits[base + bit_index] = data[bit_index];
        end
    endtask

    function [35:0] read_word(input integer width, input [13:0] address);
        integer base, bit_index;
        begin
            read_word = 36'd0;
            base = (address >> shift(width)) * width;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                read_word[bit_index] = bits[base + bit_index];
        end
    endfunction

    // -------------------------------------------------------------------------
    //  Ports
    // -------------------------------------------------------------------------
    // In 36-bit mode port A writes {DIB, DIA} and port B reads onto {DOB, DOA}.
    // +atw_dp16kd_swap_halves reads it onto {DOA, DOB} instead, the order in
    // which nextpnr lowers the DO bus of a PDPW16KD, so that the netlist run
    // is seen to fail when the two sides of an EBR disagree on the order.
    reg [35:0] word;
    reg        swap_halves;
    reg        reset_reported = 1'b0;

    initial swap_halves = $test$plusargs("atw_dp16kd_swap_halves");

    always @(posedge CLKA) begin
        if (CEA && cs_a) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA)
                    write_word(36, ad_a, {di_b, di_a});
            end else begin
                word = read_word(DATA_WIDTH_A, ad_a);
                if (WEA) begin
                    write_word(DATA_WIDTH_A, ad_a, {18'd0, di_a});
                    if (WRITEMODE_A == "WRITETHROUGH")
                        word = {18'd0, di_a};
                end
                if (!WEA || WRITEMODE_A != "NORMAL")
                    do_a <= word[17:0];
            end
        end
        if (RSTA && DATA_WIDTH_A != 36)
            do_a <= 18'd0;
        if (RSTA && (DATA_WIDTH_A == 36 || REGMODE_A == "OUTREG") && !reset_reported) begin
            $display("ERROR: %m RSTA in 36-bit mode or on an output register is not modelled");
            reset_reported = 1'b1;
        end
    end

    always @(posedge CLKB) begin
        if (CEB && cs_b) begin
            if (DATA_WIDTH_B == 36) begin
                word = read_word(36, ad_b);
                do_a <= swap_halves ? word[35:18] : word[17:0];
                do_b <= swap_halves ? word[17:0] : word[35:18];
            end else begin
                word = read_word(DATA_WIDTH_B, ad_b);
                if (WEB) begin
                    write_word(DATA_WIDTH_B, ad_b, {18'd0, di_b});
                    if (WRITEMODE_B == "WRITETHROUGH")
                        word = {18'd0, di_b};
                end
                if (!WEB || WRITEMODE_B != "NORMAL")
                    do_b <= word[17:0];
            end
        end
        if (RSTB) begin
            do_b <= 18'd0;
            if (DATA_WIDTH_B == 36)
                do_a <= 18'd0;
        end
        if (RSTB && outreg_b && !reset_reported) begin
            $display("ERROR: %m RSTB on an output register is not modelled");
            reset_reported = 1'b1;
        end
    end

    // A read reset clears the read latch at the clock edge whatever the
    // clock enable, and in 36-bit mode RSTB clears both halves, because
    // Yosys maps the synchronous read reset of a PDPW16KD there.
    always @(posedge RSTA)
        if (RESETMODE == "ASYNC" && DATA_WIDTH_A != 36)
            do_a <= 18'd0;

    always @(posedge RSTB)
        if (RESETMODE == "ASYNC") begin
            do_b <= 18'd0;
            if (DATA_WIDTH_B == 36)
                do_a <= 18'd0;
        end

endmodule
