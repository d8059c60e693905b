// =============================================================================
//  atw_pin_fixture.v   Top-level pins, clocks and resets for placement
// =============================================================================
// The ports repeat those of atwater_top, so that the LPF applies unchanged.
module atw_pin_fixture (
    input  wire        ref_clk_25,
    input  wire        pps_in,

    input  wire [7:0]  rgmii_rxc,
    input  wire [7:0]  rgmii_rx_ctl,
    input  wire [31:0] rgmii_rxd,
    output wire [7:0]  rgmii_txc,
    output wire [7:0]  rgmii_tx_ctl,
    output wire [31:0] rgmii_txd,

    output wire [1:0]  mdc,
    inout  wire [1:0]  mdio,
    output wire [7:0]  phy_reset_n,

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

    // -------------------------------------------------------------------------
    //  Clocks and resets
    // -------------------------------------------------------------------------
    wire tx_clk, core_clk, pkt_clk, bridge_clk;
    wire pll_a_locked, pll_b_locked;
    wire por_core, rst_core, por_pkt, rst_pkt, por_tx, rst_tx, por_bridge, rst_bridge;
    wire por_tx_request, rst_tx_request;

    atw_reset_sync u_por_tx (.clk(tx_clk), .rst_in(por_tx_request), .rst_out(por_tx));
    atw_reset_sync u_rst_tx (.clk(tx_clk), .rst_in(rst_tx_request), .rst_out(rst_tx));

    atw_clocks u_clocks (
        .ref_clk_25   (ref_clk_25),
        .fx3_pclk     (fx3_pclk),
        .tx_clk       (tx_clk),
        .core_clk     (core_clk),
        .pkt_clk      (pkt_clk),
        .bridge_clk   (bridge_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    reg [3:0] control;

    atw_resets u_resets (
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .bridge_request    (1'b0),
        .core_clk         (core_clk),
        .ctl_reset_core   (control[0]),
        .ctl_reset_pkt    (control[1]),
        .ctl_reset_tx     (control[2]),
        .ctl_reset_bridge (control[3]),
        .por_core         (por_core),
        .rst_core         (rst_core),
        .core_stopping    (),
        .pkt_clk          (pkt_clk),
        .por_pkt          (por_pkt),
        .rst_pkt          (rst_pkt),
        .por_tx_request   (por_tx_request),
        .rst_tx_request   (rst_tx_request),
        .bridge_clk       (bridge_clk),
        .por_bridge       (por_bridge),
        .rst_bridge       (rst_bridge)
    );

    // -------------------------------------------------------------------------
    //  RGMII capture and launch
    // -------------------------------------------------------------------------
    // Receive pins pass a DELAYG into an IDDRX1F on their own RXC, and transmit
    // pins leave through an ODDRX1F on tx_clk, as the RGMII units use them.
    wire [7:0] rx_sum;

    genvar p, b;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            wire [4:0] rx_pins = {rgmii_rx_ctl[p], rgmii_rxd[4*p +: 4]};
            wire [5:0] tx_pins;
            wire [4:0] rx_rise, rx_fall;
            reg  [5:0] tx_word;

            for (b = 0; b < 5; b = b + 1) begin : g_rx
                wire delayed;

                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
                    .A(rx_pins[b]), .Z(delayed)
                );
                IDDRX1F u_iddr (
                    .D(delayed), .SCLK(rgmii_rxc[p]), .RST(1'b0), .Q0(rx_rise[b]), .Q1(rx_fall[b])
                );
            end

            assign rx_sum[p] = ^{rx_rise, rx_fall};

            always @(posedge tx_clk or posedge rst_tx)
                if (rst_tx)
                    tx_word <= 6'd0;
                else
                    tx_word <= {tx_word[4:0], tx_word[5] ^ rx_sum[p] ^ por_tx};

            for (b = 0; b < 6; b = b + 1) begin : g_tx
                ODDRX1F u_oddr (
                    .SCLK(tx_clk), .RST(1'b0), .D0(tx_word[b]), .D1(!tx_word[b]), .Q(tx_pins[b])
                );
            end

            assign rgmii_txc[p]        = tx_pins[5];
            assign rgmii_tx_ctl[p]     = tx_pins[4];
            assign rgmii_txd[4*p +: 4] = tx_pins[3:0];
        end
    endgenerate

    // -------------------------------------------------------------------------
    //  Core and packet domains
    // -------------------------------------------------------------------------
    reg [7:0] core_count;
    reg [1:0] mdio_out;
    reg [7:0] pkt_count;

    always @(posedge core_clk or posedge rst_core)
        if (rst_core) begin
            core_count <= 8'd0;
            control    <= 4'd0;
            mdio_out   <= 2'd0;
        end else begin
            core_count <= core_count + {7'd0, pps_in ^ por_core};
            control    <= {4{core_count == 8'hFF}} & {mdio[1], mdio[0], rx_sum[1:0]};
            mdio_out   <= core_count[1:0];
        end

    always @(posedge pkt_clk or posedge rst_pkt)
        if (rst_pkt)
            pkt_count <= 8'd0;
        else
            pkt_count <= pkt_count + {7'd0, !por_pkt};

    assign mdc         = core_count[7:6];
    assign mdio[0]     = core_count[5] ? mdio_out[0] : 1'bz;
    assign mdio[1]     = core_count[5] ? mdio_out[1] : 1'bz;
    assign phy_reset_n = pkt_count;

    // -------------------------------------------------------------------------
    //  Bridge domain
    // -------------------------------------------------------------------------
    // Flags enter and strobes leave through IOLOGIC registers on bridge_clk.
    // DQ stays in fabric registers here.
    wire [2:0] flag_pins = {fx3_flagc, fx3_flagb, fx3_flaga};
    wire [2:0] flags;
    wire [6:0] strobe_pins;
    reg  [31:0] dq_out;
    reg  [31:0] dq_in;
    reg         dq_drive;
    reg  [6:0]  strobes;

    genvar f;
    generate
        for (f = 0; f < 3; f = f + 1) begin : g_flag
            IFS1P3DX u_flag (
                .D(flag_pins[f]), .SP(1'b1), .SCLK(bridge_clk), .CD(1'b0), .Q(flags[f])
            );
        end
        for (f = 0; f < 7; f = f + 1) begin : g_strobe
            OFS1P3DX u_strobe (
                .D(strobes[f]), .SP(1'b1), .SCLK(bridge_clk), .CD(1'b0), .Q(strobe_pins[f])
            );
        end
    endgenerate

    always @(posedge bridge_clk or posedge rst_bridge)
        if (rst_bridge) begin
            dq_out   <= 32'd0;
            dq_in    <= 32'd0;
            dq_drive <= 1'b0;
            strobes  <= 7'd0;
        end else begin
            dq_in    <= fx3_dq;
            dq_out   <= dq_in + {29'd0, flags};
            dq_drive <= flags[0];
            strobes  <= {strobes[5:0], dq_in[31] ^ por_bridge};
        end

    assign fx3_dq       = dq_drive ? dq_out : 32'bz;
    assign fx3_slcs_n   = strobe_pins[0];
    assign fx3_slwr_n   = strobe_pins[1];
    assign fx3_slrd_n   = strobe_pins[2];
    assign fx3_sloe_n   = strobe_pins[3];
    assign fx3_pktend_n = strobe_pins[4];
    assign fx3_a        = strobe_pins[6:5];
    assign fx3_reset_n  = strobes[6] ^ pll_b_locked ^ pll_a_locked;

endmodule
