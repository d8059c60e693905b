// =============================================================================
//  atwater_top.v   Eight-port telemetry switch, device top level
// =============================================================================
module atwater_top (
    // board reference and time
    input  wire        ref_clk_25,
    input  wire        pps_in,

    // RGMII, four bits per port, port 0 lowest
    input  wire [7:0]  rgmii_rxc,
    input  wire [7:0]  rgmii_rx_ctl,
    input  wire [31:0] rgmii_rxd,
    output wire [7:0]  rgmii_txc,
    output wire [7:0]  rgmii_tx_ctl,
    output wire [31:0] rgmii_txd,

    // PHY management, bus 0 left (ports 0-3), bus 1 right (ports 4-7)
    output wire [1:0]  mdc,
    inout  wire [1:0]  mdio,
    output wire [7:0]  phy_reset_n,

    // FX3 synchronous slave FIFO
    input  wire        fx3_pclk,
    inout  wire [31:0] fx3_dq,
    output wire        fx3_slcs_n,
    output wire        fx3_slwr_n,
    output wire        fx3_slrd_n,
    output wire        fx3_sloe_n,
    output wire        fx3_pktend_n,
    output wire [1:0]  fx3_a,
    input  wire        fx3_flaga,
    input  wire        fx3_flagb,
    input  wire        fx3_flagc,
    output wire        fx3_reset_n
);

endmodule
