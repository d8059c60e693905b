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
    output wire [7:0]   ev_rx_runt,
    output wire [7:0]   ev_rx_oversize,
    output wire [7:0]   ev_rx_truncated,
    output wire [7:0]   ev_rx_overflow,
    output wire [7:0]   rx_clk_present
);

    wire [7:0]    avail;
    wire [1023:0] rd_words;
    wire [7:0]    rd_header;
    wire [7:0]    rd_data;
    wire [7:0]    consumed;
    wire [7:0]    sfd_pulse;
    wire [47:0]   sfd_slot;

    // ---------------------------------------------------------------------
    //  Ports
    // ---------------------------------------------------------------------
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_port
            atw_rx_port #(.DELAY_TAPS(DELAY_TAPS)) u_port (
                .rgmii_rxc    (rgmii_rxc[i]),
                .rgmii_rx_ctl (rgmii_rx_ctl[i]),
                .rgmii_rxd    (rgmii_rxd[4*i +: 4]),
                .core_clk     (core_clk),
                .por_core     (por_core),
                .rst_core     (rst_core),
                .port_enable  (cfg_port_enable[i]),
                .rd_header    (rd_header[i]),
                .rd_data      (rd_data[i]),
                .consumed     (consumed[i]),
                .avail        (avail[i]),
                .rd_word      (rd_words[128*i +: 128]),
                .sfd_pulse    (sfd_pulse[i]),
                .sfd_slot     (sfd_slot[6*i +: 6]),
                .ev_good      (ev_rx_good[i]),
                .ev_fcs_err   (ev_rx_fcs_err[i]),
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
        .por         (por_core),
        .rst         (rst_core),
        .cycle_count (cycle_count),
        .avail       (avail),
        .rd_words    (rd_words),
        .rd_header   (rd_header),
        .rd_data     (rd_data),
        .consumed    (consumed),
        .sfd_pulse   (sfd_pulse),
        .sfd_slot    (sfd_slot),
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
