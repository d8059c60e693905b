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
    input  wire         core_stopping,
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
    output wire [7:0]   rx_clk_present,
    output reg          ev_rx_reset,
    output reg  [9:0]   ev_rx_reset_count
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
    wire [55:0]   reset_lost;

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
                .core_stopping (core_stopping),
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
                .clk_present  (rx_clk_present[i]),
                .reset_lost   (reset_lost[7*i +: 7])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    //  Frames lost in the FIFOs
    // ---------------------------------------------------------------------
    // Every port loads reset_lost at the edge at which its stop falls and
    // keeps it until the next core reset, so the sum is taken through three
    // register stages and reported three cycles after that edge.
    reg [7:0] lost_pair [0:3];
    reg [8:0] lost_half [0:1];
    reg       lost_stop;
    reg       lost_stop_last;
    reg [2:0] lost_step;
    integer   n;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            for (n = 0; n < 4; n = n + 1)
                lost_pair[n] <= 8'd0;
            lost_half[0]      <= 9'd0;
            lost_half[1]      <= 9'd0;
            lost_stop         <= 1'b0;
            lost_stop_last    <= 1'b0;
            lost_step         <= 3'd0;
            ev_rx_reset       <= 1'b0;
            ev_rx_reset_count <= 10'd0;
        end else begin
            lost_stop      <= core_stopping;
            lost_stop_last <= lost_stop;
            lost_step      <= {lost_step[1:0], lost_stop_last && !lost_stop};
            for (n = 0; n < 4; n = n + 1)
                lost_pair[n] <= {1'b0, reset_lost[14*n +: 7]} + {1'b0, reset_lost[14*n+7 +: 7]};
            lost_half[0] <= {1'b0, lost_pair[0]} + {1'b0, lost_pair[1]};
            lost_half[1] <= {1'b0, lost_pair[2]} + {1'b0, lost_pair[3]};
            ev_rx_reset  <= lost_step[2] && (lost_half[0] != 9'd0 || lost_half[1] != 9'd0);
            ev_rx_reset_count <= {1'b0, lost_half[0]} + {1'b0, lost_half[1]};
        end
    end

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
