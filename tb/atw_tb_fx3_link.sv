// =============================================================================
//  atw_tb_fx3_link.sv   Board and pad delays between FX3 and FPGA
// =============================================================================
`timescale 1ns/1ps
module atw_tb_fx3_link (
    // FX3 side
    input  wire        fx3_ifclk,
    input  wire        fx3_drive,
    input  wire [31:0] fx3_value,
    output wire [31:0] fx3_dq,
    output wire        fx3_slcs_n,
    output wire        fx3_slwr_n,
    output wire        fx3_slrd_n,
    output wire        fx3_sloe_n,
    output wire        fx3_pktend_n,
    output wire [1:0]  fx3_a,
    input  wire        fx3_flaga,
    input  wire        fx3_flagb,
    input  wire        fx3_flagc,
    output wire        fx3_reset_n,
    output wire        fx3_fpga_drive,

    // FPGA pins
    output wire        pin_pclk,
    inout  wire [31:0] pin_dq,
    input  wire        pin_slcs_n,
    input  wire        pin_slwr_n,
    input  wire        pin_slrd_n,
    input  wire        pin_sloe_n,
    input  wire        pin_pktend_n,
    input  wire [1:0]  pin_a,
    output wire        pin_flaga,
    output wire        pin_flagb,
    output wire        pin_flagc,
    input  wire        pin_reset_n,
    input  wire        pin_drive
);

    // The simulated FPGA has no pad or clock-tree delay, so the budget's
    // assumed figures are added here instead. IFCLK reaches the DUT late by
    // the trace and the assumed pin-to-IOLOGIC delay, outputs are delayed by
    // the mean OREG clock-to-pad and the trace, inputs by the trace and the
    // pad. This puts every IOLOGIC register in the cycle the budget gives.
    localparam real IFCLK_TO_IOLOGIC = 4.5;
    localparam real FPGA_TO_FX3      = 3.6;
    localparam real FX3_TO_FPGA      = 1.45;

    assign #(IFCLK_TO_IOLOGIC) pin_pclk = fx3_ifclk;

    // FPGA to FX3
    assign #(FPGA_TO_FX3) fx3_slcs_n   = pin_slcs_n;
    assign #(FPGA_TO_FX3) fx3_slwr_n   = pin_slwr_n;
    assign #(FPGA_TO_FX3) fx3_slrd_n   = pin_slrd_n;
    assign #(FPGA_TO_FX3) fx3_sloe_n   = pin_sloe_n;
    assign #(FPGA_TO_FX3) fx3_pktend_n = pin_pktend_n;
    assign #(FPGA_TO_FX3) fx3_a        = pin_a;
    assign #(FPGA_TO_FX3) fx3_reset_n  = pin_reset_n;

    // FX3 to FPGA
    assign #(FX3_TO_FPGA) pin_flaga = fx3_flaga;
    assign #(FX3_TO_FPGA) pin_flagb = fx3_flagb;
    assign #(FX3_TO_FPGA) pin_flagc = fx3_flagc;

    // DQ both ways. pin_drive is X in a four-state run until the FPGA's
    // enable register is first reset, and then any value on the FPGA pin
    // that the FX3 does not drive is taken as the FPGA's. A two-state
    // simulator never sees that X.
    wire        far_drive;
    wire [31:0] far_value;
    wire        near_drive;
    wire [31:0] near_value;
    wire        fpga_drive = (pin_drive === 1'bx) ? (!far_drive && pin_dq !== 32'bz) : pin_drive;

    assign #(FX3_TO_FPGA) far_drive  = fx3_drive;
    assign #(FX3_TO_FPGA) far_value  = fx3_value;
    assign #(FPGA_TO_FX3) near_drive = fpga_drive;
    assign #(FPGA_TO_FX3) near_value = pin_dq;

    assign pin_dq         = far_drive ? far_value : 32'bz;
    assign fx3_dq         = near_drive ? near_value : 32'bz;
    assign fx3_fpga_drive = near_drive;

endmodule
