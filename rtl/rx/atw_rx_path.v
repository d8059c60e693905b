// =============================================================================
//  atw_rx_path.v   Eight RGMII receive ports and ingress arbiter
// =============================================================================
module atw_rx_path #(
    parameter DELAY_TAPS = 64
) (
    input  wire [7:0]   rgmii_rxc,
    input  wire [7:0]   rgmii_rx_ctl,
    input  wire [31:0]  rgmii_rxd,

    input  wire         core_clk,
    input  wire         por_core,
    input  wire         rst_core,
    input  wire [7:0]   cfg_port_enable,
    input  wire [31:0]  cycle_count,

    output wire         ing_valid,
    output wire         ing_sop,
    output wire         ing_eop,
    output wire [3:0]   ing_mod,
    output wire [127:0] ing_data,
    output wire [2:0]   ing_port,
    output wire [11:0]  ing_len,
    output wire [31:0]  ing_stamp,

    output wire [7:0]   ev_rx_good,
    output wire [7:0]   ev_rx_fcs_err,
    output wire [7:0]   ev_rx_er,
    output wire [7:0]   ev_rx_runt,
    output wire [7:0]   ev_rx_oversize,
    output wire [7:0]   ev_rx_truncated,
    output wire [7:0]   ev_rx_overflow,
    output wire [7:0]   rx_clk_present
);

    wire [7:0]    ready;
    wire [63:0]   ready_words;
    wire [7:0]    take;
    wire [7:0]    port_valid;
    wire [7:0]    port_sop;
    wire [7:0]    port_eop;
    wire [1023:0] port_data;
    wire [23:0]   port_index;
    wire [95:0]   port_len;
    wire [255:0]  port_stamp;

    // ---------------------------------------------------------------------
    //  Ports
    // ---------------------------------------------------------------------
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_port
            atw_rx_port #(.DELAY_TAPS(DELAY_TAPS), .PORT(i[2:0])) u_port (
                .rgmii_rxc    (rgmii_rxc[i]),
                .rgmii_rx_ctl (rgmii_rx_ctl[i]),
                .rgmii_rxd    (rgmii_rxd[4*i +: 4]),
                .core_clk     (core_clk),
                .por_core     (por_core),
                .rst_core     (rst_core),
                .port_enable  (cfg_port_enable[i]),
                .cycle_count  (cycle_count),
                .take         (take[i]),
                .ready        (ready[i]),
                .ready_words  (ready_words[8*i +: 8]),
                .out_valid    (port_valid[i]),
                .out_sop      (port_sop[i]),
                .out_eop      (port_eop[i]),
                .out_data     (port_data[128*i +: 128]),
                .out_port     (port_index[3*i +: 3]),
                .out_len      (port_len[12*i +: 12]),
                .out_stamp    (port_stamp[32*i +: 32]),
                .ev_good      (ev_rx_good[i]),
                .ev_fcs_err   (ev_rx_fcs_err[i]),
                .ev_rx_er     (ev_rx_er[i]),
                .ev_runt      (ev_rx_runt[i]),
                .ev_oversize  (ev_rx_oversize[i]),
                .ev_overflow  (ev_rx_overflow[i]),
                .ev_truncated (ev_rx_truncated[i]),
                .clk_present  (rx_clk_present[i])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    //  Arbiter
    // ---------------------------------------------------------------------
    atw_rx_arbiter u_arbiter (
        .clk         (core_clk),
        .rst         (rst_core),
        .ready       (ready),
        .ready_words (ready_words),
        .take        (take),
        .port_valid  (port_valid),
        .port_sop    (port_sop),
        .port_eop    (port_eop),
        .port_data   (port_data),
        .port_index  (port_index),
        .port_len    (port_len),
        .port_stamp  (port_stamp),
        .ing_valid   (ing_valid),
        .ing_sop     (ing_sop),
        .ing_eop     (ing_eop),
        .ing_mod     (ing_mod),
        .ing_data    (ing_data),
        .ing_port    (ing_port),
        .ing_len     (ing_len),
        .ing_stamp   (ing_stamp)
    );

endmodule
