// =============================================================================
//  globals_top.v   Sixteen global nets for flow/order_globals.py
// =============================================================================
// Eight receive clocks load flip-flop clock pins only. RESETS release
// registers drive their resets through DCCAs onto the flip-flops' LSR pins,
// so those nets reach fabric pins. With RESETS = 8 the design needs globals
// 0 to 7 for the resets and eight more for the clocks; with RESETS = 9 and
// one clock fewer it needs nine fabric globals, which nextpnr-ecp5 cannot
// give.
module globals_top #(
    parameter CLOCKS = 8,
    parameter RESETS = 8
) (
    input  wire [7:0] rgmii_rxc,
    input  wire [7:0] rgmii_rx_ctl,
    output wire [7:0] rgmii_tx_ctl,
    output wire       fx3_pktend_n
);

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_port
            wire       clk = rgmii_rxc[i % CLOCKS];
            reg  [7:0] shift;
            reg  [1:0] release_q;
            wire       rst;

            always @(posedge clk)
                shift <= {shift[6:0], rgmii_rx_ctl[i]};

            if (i < RESETS) begin : g_reset
                reg [7:0] held;

                always @(posedge clk)
                    release_q <= {release_q[0], shift[7]};

                DCCA u_net (.CLKI(release_q[1]), .CE(1'b1), .CLKO(rst));

                always @(posedge clk or posedge rst)
                    if (rst)
                        held <= 8'd0;
                    else
                        held <= {held[6:0], shift[7]};

                assign rgmii_tx_ctl[i] = ^held;
            end else begin : g_plain
                assign rgmii_tx_ctl[i] = ^shift;
            end
        end
        // a ninth reset, on the first clock, when asked for
        if (RESETS > 8) begin : g_extra
            reg [1:0] extra_q;
            reg [7:0] extra_held;
            wire      extra_rst;

            always @(posedge rgmii_rxc[0])
                extra_q <= {extra_q[0], rgmii_rx_ctl[0]};

            DCCA u_extra (.CLKI(extra_q[1]), .CE(1'b1), .CLKO(extra_rst));

            always @(posedge rgmii_rxc[0] or posedge extra_rst)
                if (extra_rst)
                    extra_held <= 8'd0;
                else
                    extra_held <= {extra_held[6:0], rgmii_rx_ctl[1]};

            assign fx3_pktend_n = ^extra_held;
        end else begin : g_no_extra
            assign fx3_pktend_n = 1'b0;
        end
    endgenerate

endmodule
