// =============================================================================
//  atw_egress_path.v   Eight egress ports with RGMII transmit
// =============================================================================
module atw_egress_path (
    input  wire          core_clk,
    input  wire          por_core,
    input  wire          rst_core,
    input  wire          core_stopping,
    input  wire          tx_clk,
    input  wire          por_tx_request,
    input  wire          rst_tx_request,

    // egress interface, port 0 lowest
    output wire [7:0]    eg_req,
    input  wire [7:0]    eg_desc_valid,
    input  wire [7:0]    eg_none,
    input  wire [95:0]   eg_len,
    input  wire [15:0]   eg_class,
    input  wire [23:0]   eg_in_port,
    input  wire [255:0]  eg_stamp,
    input  wire [127:0]  eg_qdepth,
    input  wire [7:0]    eg_valid,
    output wire [7:0]    eg_ready,
    input  wire [7:0]    eg_sop,
    input  wire [7:0]    eg_eop,
    input  wire [31:0]   eg_mod,
    input  wire [1023:0] eg_data,
    input  wire [7:0]    eg_perr,

    // configuration
    input  wire [15:0]   cfg_switch_id,
    input  wire [3:0]    cfg_hop_limit,
    input  wire [7:0]    cfg_sink_mask,
    input  wire [11:0]   cfg_max_frame,

    // time
    input  wire [31:0]   cycle_count,
    input  wire [63:0]   tod_ns,
    input  wire          tod_aligned,

    // RGMII transmit
    output wire [7:0]    rgmii_txc,
    output wire [7:0]    rgmii_tx_ctl,
    output wire [31:0]   rgmii_txd,

    // statistics
    output wire [7:0]    ev_tx_frame,
    output wire [95:0]   ev_tx_len,
    output wire [7:0]    ev_tx_cut,
    output wire [7:0]    ev_tx_lost,
    output wire [7:0]    ev_rec_pushed,
    output wire [7:0]    ev_stack_stripped,
    output wire [7:0]    ev_skip_limit,
    output wire [7:0]    ev_skip_size,
    output wire [7:0]    ev_parity_err,

    // telemetry, port 0 lowest
    output wire [7:0]    tel_rec_valid,
    output wire [1023:0] tel_record,
    output wire [7:0]    tel_cut
);

    // The frame length comes from eg_len, so the word markers other than
    // eg_eop and the upper time of day are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, eg_sop, eg_mod, tod_ns[63:32]};
    /* verilator lint_on UNUSEDSIGNAL */

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            wire [7:0] txd;
            wire       tx_en;
            wire       tx_er;

            // Each port registers its own copy of the configuration and the
            // time, so that no path from the register file or the time unit
            // crosses the device in one cycle. The time copy is one cycle
            // late, which ATW_TX_STAMP_NS includes. keep stops the eight
            // copies being merged back into one.
            reg [15:0] port_switch_id;
            reg [3:0]  port_hop_limit;
            reg        port_sink;
            reg [11:0] port_max_frame;
            reg [31:0] port_cycle;
            reg [31:0] port_tod;
            reg        port_aligned;

            (* keep *)
            always @(posedge core_clk or posedge rst_core) begin
                if (rst_core) begin
                    port_switch_id <= 16'd0;
                    port_hop_limit <= 4'd0;
                    port_sink      <= 1'b0;
                    port_max_frame <= 12'd0;
                    port_cycle     <= 32'd0;
                    port_tod       <= 32'd0;
                    port_aligned   <= 1'b0;
                end else begin
                    port_switch_id <= cfg_switch_id;
                    port_hop_limit <= cfg_hop_limit;
                    port_sink      <= cfg_sink_mask[p];
                    port_max_frame <= cfg_max_frame;
                    port_cycle     <= cycle_count;
                    port_tod       <= tod_ns[31:0];
                    port_aligned   <= tod_aligned;
                end
            end

            atw_egress_port #(.PORT(p)) u_port (
                .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
                .core_stopping(core_stopping),
                .tx_clk(tx_clk), .por_tx_request(por_tx_request), .rst_tx_request(rst_tx_request),
                .eg_req(eg_req[p]), .eg_desc_valid(eg_desc_valid[p]), .eg_none(eg_none[p]),
                .eg_len(eg_len[12*p +: 12]), .eg_class(eg_class[2*p +: 2]),
                .eg_in_port(eg_in_port[3*p +: 3]), .eg_stamp(eg_stamp[32*p +: 32]),
                .eg_qdepth(eg_qdepth[16*p +: 16]),
                .eg_valid(eg_valid[p]), .eg_ready(eg_ready[p]), .eg_eop(eg_eop[p]),
                .eg_data(eg_data[128*p +: 128]), .eg_perr(eg_perr[p]),
                .cfg_switch_id(port_switch_id), .cfg_hop_limit(port_hop_limit),
                .cfg_sink(port_sink), .cfg_max_frame(port_max_frame),
                .cycle_count(port_cycle), .tod_low(port_tod), .tod_aligned(port_aligned),
                .txd(txd), .tx_en(tx_en), .tx_er(tx_er),
                .ev_tx_frame(ev_tx_frame[p]), .ev_tx_len(ev_tx_len[12*p +: 12]),
                .ev_tx_cut(ev_tx_cut[p]), .ev_tx_lost(ev_tx_lost[p]),
                .ev_rec_pushed(ev_rec_pushed[p]),
                .ev_stack_stripped(ev_stack_stripped[p]), .ev_skip_limit(ev_skip_limit[p]),
                .ev_skip_size(ev_skip_size[p]), .ev_parity_err(ev_parity_err[p]),
                .tel_rec_valid(tel_rec_valid[p]), .tel_record(tel_record[128*p +: 128]),
                .tel_cut(tel_cut[p])
            );

            atw_rgmii_tx u_rgmii (
                .tx_clk(tx_clk), .txd(txd), .tx_en(tx_en), .tx_er(tx_er),
                .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]),
                .rgmii_txd(rgmii_txd[4*p +: 4])
            );
        end
    endgenerate

endmodule
