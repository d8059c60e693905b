// =============================================================================
//  atw_rx_rgmii.v   RGMII receive DDR capture
// =============================================================================
module atw_rx_rgmii #(
    parameter DELAY_TAPS = 64
) (
    input  wire       rxc,
    input  wire       rx_ctl,
    input  wire [3:0] rxd,

    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_byte,
    output reg        rx_preamble,
    output reg        rx_sfd
);

    wire [4:0] pin = {rx_ctl, rxd};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    // ---------------------------------------------------------------------
    //  Input delay and IDDR
    // ---------------------------------------------------------------------
    // Every data and control input gets the same fixed delay, which cancels
    // the insertion delay of RXC on its primary clock net.
    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_bit
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DELAY_TAPS)
            ) u_delay (
                .A (pin[i]),
                .Z (delayed[i])
            );

            IDDRX1F u_iddr (
                .D    (delayed[i]),
                .SCLK (rxc),
                .RST  (1'b0),
                .Q0   (rise[i]),
                .Q1   (fall[i])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    //  Byte assembly
    // ---------------------------------------------------------------------
    // Low nibble and RX_DV arrive on the rising edge, high nibble and
    // RX_DV xor RX_ER on the falling edge. The preamble and SFD bytes are
    // decoded here to keep the compare out of the MAC's start logic.
    wire [7:0] byte_in = {fall[3:0], rise[3:0]};

    always @(posedge rxc) begin
        rx_byte     <= byte_in;
        rx_dv       <= rise[4];
        rx_er       <= rise[4] ^ fall[4];
        rx_preamble <= rise[4] && byte_in == 8'h55;
        rx_sfd      <= rise[4] && byte_in == 8'hD5;
    end

endmodule
