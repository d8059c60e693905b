// =============================================================================
//  atw_rgmii_tx.v   RGMII transmit DDR outputs and forwarded clock
// =============================================================================
module atw_rgmii_tx (
    input  wire       tx_clk,
    input  wire [7:0] txd,
    input  wire       tx_en,
    input  wire       tx_er,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // TXC leaves edge-aligned with the data, the PHY adds the TX delay
    ODDRX1F u_txc (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    // TX_CTL carries TX_EN on the rising edge, TX_EN xor TX_ER on the falling
    ODDRX1F u_ctl (.SCLK(tx_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl));

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_txd
            ODDRX1F u_txd (.SCLK(tx_clk), .RST(1'b0), .D0(txd[i]), .D1(txd[i+4]), .Q(rgmii_txd[i]));
        end
    endgenerate

endmodule
