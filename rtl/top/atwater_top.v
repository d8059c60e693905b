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

    // =========================================================================
    //  Clocks and resets
    // =========================================================================
    wire tx_clk;
    wire core_clk;
    wire pkt_clk;
    wire bridge_clk;
    wire pll_a_locked;
    wire pll_b_locked;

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

    wire por_core, rst_core;
    wire por_pkt, rst_pkt;
    wire por_tx_request, rst_tx_request;
    wire por_bridge, rst_bridge;
    wire ctl_reset_core, ctl_reset_pkt, ctl_reset_tx, ctl_reset_bridge;
    wire core_stopping;
    wire bridge_resync;

    atw_resets u_resets (
        .core_clk         (core_clk),
        .pkt_clk          (pkt_clk),
        .bridge_clk       (bridge_clk),
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .ctl_reset_core   (ctl_reset_core),
        .ctl_reset_pkt    (ctl_reset_pkt),
        .ctl_reset_tx     (ctl_reset_tx),
        .ctl_reset_bridge (ctl_reset_bridge),
        .bridge_request   (bridge_resync),
        .por_core         (por_core),
        .rst_core         (rst_core),
        .core_stopping    (core_stopping),
        .por_pkt          (por_pkt),
        .rst_pkt          (rst_pkt),
        .por_tx_request   (por_tx_request),
        .rst_tx_request   (rst_tx_request),
        .por_bridge       (por_bridge),
        .rst_bridge       (rst_bridge)
    );

    // =========================================================================
    //  Register file, time and management
    // =========================================================================
    wire        reg_req, reg_write, reg_ack;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata, reg_rdata;
    wire [3:0]  reg_status;

    // A write that sets CONTROL bit 0 is not acknowledged to the register
    // master, so that the master starts no access between that write and its
    // own synchronous clear by rst_core.
    wire        master_ack = reg_ack && !ctl_reset_core;

    wire [15:0] cfg_switch_id;
    wire [3:0]  cfg_hop_limit;
    wire [7:0]  cfg_sink_mask;
    wire [11:0] cfg_max_frame;
    wire [7:0]  cfg_port_enable;
    wire [15:0] cfg_default_class;
    wire        cfg_learn_enable;
    wire [19:0] cfg_fdb_age;
    wire [11:0] cfg_drr_quantum0, cfg_drr_quantum1, cfg_drr_quantum2;
    wire [10:0] cfg_reserve_cells;
    wire [2:0]  cfg_alpha_shift;
    wire        cfg_parity_inject;
    wire [7:0]  cfg_phy_reset;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] cfg_bloom_interval;
    wire [31:0] cfg_flow_sweep;
    wire [15:0] cfg_postcard_period;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [31:0] cycle_count;
    wire [63:0] tod_ns;
    wire        tod_aligned;
    wire [63:0] pps_next;
    wire        pps_next_wr_lo, pps_next_wr_hi;

    wire        mdio_start, mdio_bus, mdio_busy;
    wire [1:0]  mdio_op;
    wire [4:0]  mdio_phy, mdio_reg;
    wire [15:0] mdio_wdata, mdio_rdata;
    wire [1:0]  mdio_oe;
    wire        mdio_out;
    wire [1:0]  mdio_in;

    // ingress bus
    wire         ing_valid, ing_sop, ing_eop;
    wire [3:0]   ing_mod;
    wire [127:0] ing_data;
    wire [2:0]   ing_port;
    wire [11:0]  ing_len;
    wire [31:0]  ing_stamp;

    // lookup result
    wire        lk_valid, lk_flood, lk_notready;
    wire [7:0]  lk_dest;
    wire [1:0]  lk_class;
    wire        lk_raw_valid, lk_raw_flood, lk_raw_notready;
    wire [7:0]  lk_raw_dest;
    wire [1:0]  lk_raw_class;

    // parse results
    wire        pr_valid, pr_has_shim;
    wire [31:0] pr_flow_hash, pr_path_hash, pr_latency_sum;
    wire [3:0]  pr_hop_count;
    wire [1:0]  pr_key_type;

    // telemetry events
    wire        ev_digest_events, ev_digest_drop, ev_report_digest, ev_report_suppressed;
    wire        ev_report_postcard, ev_report_drop, ev_flow_new, ev_flow_evict, ev_flow_noroom;
    wire        ev_bloom_rotate;
    wire [3:0]  ev_flow_aged;

    // egress interface
    wire [7:0]    eg_req, eg_desc_valid, eg_none;
    wire [95:0]   eg_len;
    wire [15:0]   eg_class;
    wire [23:0]   eg_in_port;
    wire [255:0]  eg_stamp;
    wire [127:0]  eg_qdepth;
    wire [7:0]    eg_valid, eg_ready, eg_sop, eg_eop, eg_perr;
    wire [31:0]   eg_mod;
    wire [1023:0] eg_data;

    // status and events
    wire [7:0]  rx_clk_present;
    wire [10:0] free_cells;
    wire [87:0] queue_cells;
    wire        ev_fdb_learn, ev_fdb_move, ev_fdb_miss, ev_fdb_full, ev_fdb_aged, ev_bad_shim;
    wire        ev_ing_nocell, ev_ing_notready, ev_ing_reset;
    wire [9:0]  ev_ing_reset_count;
    wire        ev_rx_reset;
    wire [9:0]  ev_rx_reset_count;
    wire [31:0] ev_cong_drop;
    wire [7:0]  ev_rx_good, ev_rx_fcs_err, ev_rx_runt, ev_rx_oversize, ev_rx_truncated, ev_rx_overflow;
    wire [7:0]  ev_tx_frame, ev_tx_cut, ev_rec_pushed, ev_stack_stripped;
    wire [7:0]  ev_skip_limit, ev_skip_size, ev_parity_err;
    wire [95:0] ev_tx_len;

    // telemetry taps, into the telemetry stage (u_tel_stage)
    wire          ing_head_valid, ing_head_stored;
    wire [10:0]   ing_head_cell;
    wire [87:0]   eg_head;
    wire [7:0]    tel_rec_valid, tel_cut;
    wire [1023:0] tel_record;
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_on UNUSEDSIGNAL */

    // loss events that have no counter in the register file yet
    wire [7:0]  ev_tx_lost, ev_queue_flush, ev_rx_er;
    wire [95:0] ev_queue_flush_count;
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_on UNUSEDSIGNAL */

    atw_regs u_regs (
        .core_clk          (core_clk),
        .por_core          (por_core),
        .core_stopping     (core_stopping),
        .reg_req_in        (reg_req),
        .reg_write_in      (reg_write),
        .reg_addr_in       (reg_addr),
        .reg_wdata_in      (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_status        (reg_status),
        .cfg_switch_id     (cfg_switch_id),
        .cfg_hop_limit     (cfg_hop_limit),
        .cfg_sink_mask     (cfg_sink_mask),
        .cfg_max_frame     (cfg_max_frame),
        .cfg_port_enable   (cfg_port_enable),
        .cfg_default_class (cfg_default_class),
        .cfg_learn_enable  (cfg_learn_enable),
        .cfg_fdb_age       (cfg_fdb_age),
        .cfg_drr_quantum0  (cfg_drr_quantum0),
        .cfg_drr_quantum1  (cfg_drr_quantum1),
        .cfg_drr_quantum2  (cfg_drr_quantum2),
        .cfg_reserve_cells (cfg_reserve_cells),
        .cfg_alpha_shift   (cfg_alpha_shift),
        .cfg_parity_inject (cfg_parity_inject),
        .cfg_phy_reset     (cfg_phy_reset),
        .ctl_reset_core    (ctl_reset_core),
        .ctl_reset_pkt     (ctl_reset_pkt),
        .ctl_reset_tx      (ctl_reset_tx),
        .ctl_reset_bridge  (ctl_reset_bridge),
        .cycle_count       (cycle_count),
        .tod_ns            (tod_ns),
        .tod_aligned       (tod_aligned),
        .pps_next          (pps_next),
        .pps_next_wr_lo    (pps_next_wr_lo),
        .pps_next_wr_hi    (pps_next_wr_hi),
        .pll_a_locked      (pll_a_locked),
        .pll_b_locked      (pll_b_locked),
        .rx_clk_present    (rx_clk_present),
        .free_cells        (free_cells),
        .queue_cells       (queue_cells),
        .mdio_start        (mdio_start),
        .mdio_bus          (mdio_bus),
        .mdio_op           (mdio_op),
        .mdio_phy          (mdio_phy),
        .mdio_reg          (mdio_reg),
        .mdio_wdata        (mdio_wdata),
        .mdio_busy         (mdio_busy),
        .mdio_rdata        (mdio_rdata),
        .ev_fdb_learn      (ev_fdb_learn),
        .ev_fdb_move       (ev_fdb_move),
        .ev_fdb_miss       (ev_fdb_miss),
        .ev_fdb_full       (ev_fdb_full),
        .ev_fdb_aged       (ev_fdb_aged),
        .ev_ing_nocell     (ev_ing_nocell),
        .ev_ing_notready   (ev_ing_notready),
        .ev_bad_shim       (ev_bad_shim),
        .ing_valid         (ing_valid),
        .ing_sop           (ing_sop),
        .ing_port          (ing_port),
        .ing_len           (ing_len),
        .ev_rx_good        (ev_rx_good),
        .ev_rx_fcs_err     (ev_rx_fcs_err),
        .ev_rx_runt        (ev_rx_runt),
        .ev_rx_oversize    (ev_rx_oversize),
        .ev_rx_truncated   (ev_rx_truncated),
        .ev_rx_overflow    (ev_rx_overflow),
        .ev_tx_frame       (ev_tx_frame),
        .ev_tx_len         (ev_tx_len),
        .ev_tx_cut         (ev_tx_cut),
        .ev_rec_pushed     (ev_rec_pushed),
        .ev_stack_stripped (ev_stack_stripped),
        .ev_skip_limit     (ev_skip_limit),
        .ev_skip_size      (ev_skip_size),
        .ev_parity_err     (ev_parity_err),
        .ev_cong_drop      (ev_cong_drop),
        .cfg_bloom_interval   (cfg_bloom_interval),
        .cfg_flow_sweep       (cfg_flow_sweep),
        .cfg_postcard_period  (cfg_postcard_period),
        .ev_rx_er             (ev_rx_er),
        .ev_tx_lost           (ev_tx_lost),
        .ev_queue_flush       (ev_queue_flush),
        .ev_queue_flush_count (ev_queue_flush_count),
        .ev_ing_reset         (ev_ing_reset),
        .ev_ing_reset_count   (ev_ing_reset_count),
        .ev_rx_reset          (ev_rx_reset),
        .ev_rx_reset_count    (ev_rx_reset_count),
        .ev_digest_events     (ev_digest_events),
        .ev_digest_drop       (ev_digest_drop),
        .ev_report_digest     (ev_report_digest),
        .ev_report_suppressed (ev_report_suppressed),
        .ev_report_postcard   (ev_report_postcard),
        .ev_report_drop       (ev_report_drop),
        .ev_flow_new          (ev_flow_new),
        .ev_flow_evict        (ev_flow_evict),
        .ev_flow_noroom       (ev_flow_noroom),
        .ev_flow_aged         (ev_flow_aged),
        .ev_bloom_rotate      (ev_bloom_rotate)
    );

    // -------------------------------------------------------------------------
    //  Configuration copies
    // -------------------------------------------------------------------------
    // Every unit takes its configuration from a registered copy of its own,
    // so that no path from the register file has to cross the device in one
    // cycle. The egress path keeps a copy in each port instead. The values
    // are quasi-static and change only while the affected traffic is idle.
    // keep stops the copies being merged back into one.
    reg [50:0] cfg_buffer_q;
    reg [44:0] cfg_lookup_q;
    reg [7:0]  cfg_rx_q;

    (* keep *)
    always @(posedge core_clk)
        cfg_buffer_q <= {cfg_reserve_cells, cfg_alpha_shift, cfg_drr_quantum0,
                         cfg_drr_quantum1, cfg_drr_quantum2, cfg_parity_inject};

    (* keep *)
    always @(posedge core_clk)
        cfg_lookup_q <= {cfg_learn_enable, cfg_fdb_age, cfg_default_class, cfg_port_enable};

    (* keep *)
    always @(posedge core_clk)
        cfg_rx_q <= cfg_port_enable;

    atw_time u_time (
        .core_clk       (core_clk),
        .por_core       (por_core),
        .rst_core       (rst_core),
        .pps_in         (pps_in),
        .pps_next_wr_lo (pps_next_wr_lo),
        .pps_next_wr_hi (pps_next_wr_hi),
        .pps_next_wdata (reg_wdata),
        .pps_next       (pps_next),
        .cycle_count    (cycle_count),
        .tod_ns         (tod_ns),
        .tod_aligned    (tod_aligned)
    );

    atw_mdio u_mdio (
        .clk         (core_clk),
        .rst         (por_core),
        .start       (mdio_start),
        .bus         (mdio_bus),
        .op          (mdio_op),
        .phy         (mdio_phy),
        .reg_address (mdio_reg),
        .wdata       (mdio_wdata),
        .busy        (mdio_busy),
        .rdata       (mdio_rdata),
        .mdc         (mdc),
        .mdio_oe     (mdio_oe),
        .mdio_out    (mdio_out),
        .mdio_in     (mdio_in)
    );

    genvar bus;
    generate
        for (bus = 0; bus < 2; bus = bus + 1) begin : g_mdio
            BB u_pad (.I(mdio_out), .T(!mdio_oe[bus]), .O(mdio_in[bus]), .B(mdio[bus]));
        end
    endgenerate

    assign phy_reset_n = ~cfg_phy_reset;

    // =========================================================================
    //  Frame path
    // =========================================================================
    /* verilator lint_off PINCONNECTEMPTY */
    atw_rx_path u_rx (
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .core_clk        (core_clk),
        .por_core        (por_core),
        .rst_core        (rst_core),
        .core_stopping   (core_stopping),
        .cfg_port_enable (cfg_rx_q),
        .cycle_count     (cycle_count),
        .ing_valid       (ing_valid),
        .ing_sop         (ing_sop),
        .ing_eop         (ing_eop),
        .ing_mod         (ing_mod),
        .ing_data        (ing_data),
        .ing_port        (ing_port),
        .ing_len         (ing_len),
        .ing_stamp       (ing_stamp),
        .ev_rx_good      (ev_rx_good),
        .ev_rx_fcs_err   (ev_rx_fcs_err),
        .ev_rx_er        (ev_rx_er),
        .ev_rx_runt      (ev_rx_runt),
        .ev_rx_oversize  (ev_rx_oversize),
        .ev_rx_truncated (ev_rx_truncated),
        .ev_rx_overflow  (ev_rx_overflow),
        .rx_clk_present  (rx_clk_present),
        .ev_rx_reset     (ev_rx_reset),
        .ev_rx_reset_count (ev_rx_reset_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    /* verilator lint_off PINCONNECTEMPTY */
    atw_lookup u_lookup (
        .core_clk          (core_clk),
        .por_core          (por_core),
        .rst_core          (rst_core),
        .pkt_clk           (pkt_clk),
        .por_pkt           (por_pkt),
        .rst_pkt           (rst_pkt),
        .ing_valid         (ing_valid),
        .ing_sop           (ing_sop),
        .ing_eop           (ing_eop),
        .ing_mod           (ing_mod),
        .ing_data          (ing_data),
        .ing_port          (ing_port),
        .ing_len           (ing_len),
        .ing_stamp         (ing_stamp),
        .lk_valid          (lk_raw_valid),
        .lk_dest           (lk_raw_dest),
        .lk_class          (lk_raw_class),
        .lk_flood          (lk_raw_flood),
        .lk_notready       (lk_raw_notready),
        .cfg_learn_enable  (cfg_lookup_q[44]),
        .cfg_fdb_age       (cfg_lookup_q[43:24]),
        .cfg_default_class (cfg_lookup_q[23:8]),
        .cfg_port_enable   (cfg_lookup_q[7:0]),
        // the flow key is captured again from the egress stream
        .pr_valid          (pr_valid),
        .pr_port           (),
        .pr_flow_hash      (pr_flow_hash),
        .pr_path_hash      (pr_path_hash),
        .pr_latency_sum    (pr_latency_sum),
        .pr_hop_count      (pr_hop_count),
        .pr_has_shim       (pr_has_shim),
        .pr_key_type       (pr_key_type),
        .pr_flow_key       (),
        .ev_fdb_learn      (ev_fdb_learn),
        .ev_fdb_move       (ev_fdb_move),
        .ev_fdb_miss       (ev_fdb_miss),
        .ev_fdb_full       (ev_fdb_full),
        .ev_fdb_aged       (ev_fdb_aged),
        .ev_bad_shim       (ev_bad_shim)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    atw_buffer u_buffer (
        .core_clk          (core_clk),
        .por_core          (por_core),
        .rst_core          (rst_core),
        .core_stopping     (core_stopping),
        .pkt_clk           (pkt_clk),
        .por_pkt           (por_pkt),
        .rst_pkt           (rst_pkt),
        .ing_valid         (ing_valid),
        .ing_sop           (ing_sop),
        .ing_eop           (ing_eop),
        .ing_mod           (ing_mod),
        .ing_data          (ing_data),
        .ing_port          (ing_port),
        .ing_len           (ing_len),
        .ing_stamp         (ing_stamp),
        .lk_valid          (lk_valid),
        .lk_dest           (lk_dest),
        .lk_class          (lk_class),
        .lk_flood          (lk_flood),
        .lk_notready       (lk_notready),
        .eg_req            (eg_req),
        .eg_desc_valid     (eg_desc_valid),
        .eg_none           (eg_none),
        .eg_len            (eg_len),
        .eg_class          (eg_class),
        .eg_in_port        (eg_in_port),
        .eg_stamp          (eg_stamp),
        .eg_qdepth         (eg_qdepth),
        .eg_valid          (eg_valid),
        .eg_ready          (eg_ready),
        .eg_sop            (eg_sop),
        .eg_eop            (eg_eop),
        .eg_mod            (eg_mod),
        .eg_data           (eg_data),
        .eg_perr           (eg_perr),
        .ing_head_valid    (ing_head_valid),
        .ing_head_stored   (ing_head_stored),
        .ing_head_cell     (ing_head_cell),
        .eg_head           (eg_head),
        .cfg_reserve_cells (cfg_buffer_q[50:40]),
        .cfg_alpha_shift   (cfg_buffer_q[39:37]),
        .cfg_drr_quantum0  (cfg_buffer_q[36:25]),
        .cfg_drr_quantum1  (cfg_buffer_q[24:13]),
        .cfg_drr_quantum2  (cfg_buffer_q[12:1]),
        .cfg_parity_inject (cfg_buffer_q[0]),
        .free_cells        (free_cells),
        .queue_cells       (queue_cells),
        .ev_ing_nocell     (ev_ing_nocell),
        .ev_ing_notready   (ev_ing_notready),
        .ev_cong_drop      (ev_cong_drop),
        .ev_queue_flush    (ev_queue_flush),
        .ev_queue_flush_count (ev_queue_flush_count),
        .ev_ing_reset      (ev_ing_reset),
        .ev_ing_reset_count (ev_ing_reset_count)
    );

    atw_egress_path u_egress (
        .core_clk          (core_clk),
        .por_core          (por_core),
        .rst_core          (rst_core),
        .core_stopping     (core_stopping),
        .tx_clk            (tx_clk),
        .por_tx_request    (por_tx_request),
        .rst_tx_request    (rst_tx_request),
        .eg_req            (eg_req),
        .eg_desc_valid     (eg_desc_valid),
        .eg_none           (eg_none),
        .eg_len            (eg_len),
        .eg_class          (eg_class),
        .eg_in_port        (eg_in_port),
        .eg_stamp          (eg_stamp),
        .eg_qdepth         (eg_qdepth),
        .eg_valid          (eg_valid),
        .eg_ready          (eg_ready),
        .eg_sop            (eg_sop),
        .eg_eop            (eg_eop),
        .eg_mod            (eg_mod),
        .eg_data           (eg_data),
        .eg_perr           (eg_perr),
        .cfg_switch_id     (cfg_switch_id),
        .cfg_hop_limit     (cfg_hop_limit),
        .cfg_sink_mask     (cfg_sink_mask),
        .cfg_max_frame     (cfg_max_frame),
        .cycle_count       (cycle_count),
        .tod_ns            (tod_ns),
        .tod_aligned       (tod_aligned),
        .rgmii_txc         (rgmii_txc),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_txd         (rgmii_txd),
        .ev_tx_frame       (ev_tx_frame),
        .ev_tx_len         (ev_tx_len),
        .ev_tx_cut         (ev_tx_cut),
        .ev_tx_lost        (ev_tx_lost),
        .ev_rec_pushed     (ev_rec_pushed),
        .ev_stack_stripped (ev_stack_stripped),
        .ev_skip_limit     (ev_skip_limit),
        .ev_skip_size      (ev_skip_size),
        .ev_parity_err     (ev_parity_err),
        .tel_rec_valid     (tel_rec_valid),
        .tel_record        (tel_record),
        .tel_cut           (tel_cut)
    );

    // =========================================================================
    //  Flow telemetry
    // =========================================================================
    wire        dg_ev_valid, dg_ev_accept;
    wire [31:0] dg_ev_flow_hash, dg_ev_path_crc, dg_ev_latency;
    wire [2:0]  dg_ev_port, dg_ev_in_port;
    wire [7:0]  dg_ev_tag;
    wire        dg_vd_valid, dg_vd_release, dg_vd_new, dg_vd_noentry;
    wire [7:0]  dg_vd_tag;
    wire [5:0]  dg_vd_bin;

    wire        rq_valid, rq_ready, rq_slot, rq_done, rq_done_slot, rd_slot, rq_clear;
    wire [2:0]  rq_port, rq_done_port, rd_port;
    wire [1:0]  rq_type;
    wire [5:0]  rq_words;
    wire [31:0] rq_word2;
    wire [4:0]  rq_skip;
    wire [3:0]  rq_skip_postcard;
    wire [127:0] rd_data;
    wire [2:0]  rd_row;

    wire        rpt_valid, rpt_first, rpt_last, rpt_ready;
    wire [31:0] rpt_data;
    wire        rpt_closed;

    // No event reaches the digest unit while the ordered buffer is closed for
    // a bridge reset, so no flow is entered for a report that cannot leave.
    wire dg_ev_offer = dg_ev_valid && !rpt_closed;
    wire dg_ev_taken = dg_ev_accept && !rpt_closed;

    atw_tel_stage u_tel_stage (
        .core_clk            (core_clk),
        .por_core            (por_core),
        .rst_core            (rst_core),
        .pr_valid            (pr_valid),
        .pr_flow_hash        (pr_flow_hash),
        .pr_path_hash        (pr_path_hash),
        .pr_latency_sum      (pr_latency_sum),
        .pr_hop_count        (pr_hop_count),
        .pr_has_shim         (pr_has_shim),
        .pr_key_type         (pr_key_type),
        .pr_bad_shim         (ev_bad_shim),
        .lk_in_valid         (lk_raw_valid),
        .lk_in_dest          (lk_raw_dest),
        .lk_in_class         (lk_raw_class),
        .lk_in_flood         (lk_raw_flood),
        .lk_in_notready      (lk_raw_notready),
        .lk_valid            (lk_valid),
        .lk_dest             (lk_dest),
        .lk_class            (lk_class),
        .lk_flood            (lk_flood),
        .lk_notready         (lk_notready),
        .ing_head_valid      (ing_head_valid),
        .ing_head_stored     (ing_head_stored),
        .ing_head_cell       (ing_head_cell),
        .eg_head             (eg_head),
        .eg_desc_valid       (eg_desc_valid),
        .eg_len              (eg_len),
        .eg_valid            (eg_valid),
        .eg_ready            (eg_ready),
        .eg_sop              (eg_sop),
        .eg_eop              (eg_eop),
        .eg_mod              (eg_mod),
        .eg_data             (eg_data),
        .tel_rec_valid       (tel_rec_valid),
        .tel_record          (tel_record),
        .tel_cut             (tel_cut),
        .cfg_postcard_period (cfg_postcard_period),
        .dg_ev_valid         (dg_ev_valid),
        .dg_ev_accept        (dg_ev_taken),
        .dg_ev_flow_hash     (dg_ev_flow_hash),
        .dg_ev_port          (dg_ev_port),
        .dg_ev_in_port       (dg_ev_in_port),
        .dg_ev_path_crc      (dg_ev_path_crc),
        .dg_ev_latency       (dg_ev_latency),
        .dg_ev_tag           (dg_ev_tag),
        .dg_vd_valid         (dg_vd_valid),
        .dg_vd_tag           (dg_vd_tag),
        .dg_vd_release       (dg_vd_release),
        .dg_vd_bin           (dg_vd_bin),
        .dg_vd_new           (dg_vd_new),
        .dg_vd_noentry       (dg_vd_noentry),
        .rq_valid            (rq_valid),
        .rq_ready            (rq_ready),
        .rq_port             (rq_port),
        .rq_slot             (rq_slot),
        .rq_type             (rq_type),
        .rq_words            (rq_words),
        .rq_word2            (rq_word2),
        .rd_port             (rd_port),
        .rd_slot             (rd_slot),
        .rd_row              (rd_row),
        .rd_data             (rd_data),
        .rq_done             (rq_done),
        .rq_done_port        (rq_done_port),
        .rq_done_slot        (rq_done_slot),
        .rq_clear            (rq_clear),
        .rq_skip             (rq_skip),
        .rq_skip_postcard    (rq_skip_postcard),
        .ev_digest_drop      (ev_digest_drop)
    );

    atw_digest_top u_digest (
        .core_clk             (core_clk),
        .por_core             (por_core),
        .rst_core             (rst_core),
        .pkt_clk              (pkt_clk),
        .por_pkt              (por_pkt),
        .rst_pkt              (rst_pkt),
        .cfg_switch_id        (cfg_switch_id),
        .cfg_bloom_interval   (cfg_bloom_interval),
        .cfg_flow_sweep       (cfg_flow_sweep),
        .dg_ev_valid          (dg_ev_offer),
        .dg_ev_accept         (dg_ev_accept),
        .dg_ev_flow_hash      (dg_ev_flow_hash),
        .dg_ev_port           (dg_ev_port),
        .dg_ev_in_port        (dg_ev_in_port),
        .dg_ev_path_crc       (dg_ev_path_crc),
        .dg_ev_latency        (dg_ev_latency),
        .dg_ev_tag            (dg_ev_tag),
        .dg_vd_valid          (dg_vd_valid),
        .dg_vd_tag            (dg_vd_tag),
        .dg_vd_release        (dg_vd_release),
        .dg_vd_bin            (dg_vd_bin),
        .dg_vd_new            (dg_vd_new),
        .dg_vd_noentry        (dg_vd_noentry),
        .ev_digest_events     (ev_digest_events),
        .ev_report_digest     (ev_report_digest),
        .ev_report_suppressed (ev_report_suppressed),
        .ev_flow_new          (ev_flow_new),
        .ev_flow_evict        (ev_flow_evict),
        .ev_flow_noroom       (ev_flow_noroom),
        .ev_flow_aged         (ev_flow_aged),
        .ev_bloom_rotate      (ev_bloom_rotate)
    );

    atw_report u_report (
        .core_clk           (core_clk),
        .por_core           (por_core),
        .rst_core           (rst_core),
        .bridge_clk         (bridge_clk),
        .por_bridge         (por_bridge),
        .rst_bridge         (rst_bridge),
        .rq_valid           (rq_valid),
        .rq_ready           (rq_ready),
        .rq_port            (rq_port),
        .rq_slot            (rq_slot),
        .rq_type            (rq_type),
        .rq_words           (rq_words),
        .rq_word2           (rq_word2),
        .rd_port            (rd_port),
        .rd_slot            (rd_slot),
        .rd_row             (rd_row),
        .rd_data            (rd_data),
        .rq_done            (rq_done),
        .rq_done_port       (rq_done_port),
        .rq_done_slot       (rq_done_slot),
        .rq_clear           (rq_clear),
        .rq_skip            (rq_skip),
        .rq_skip_postcard   (rq_skip_postcard),
        .rpt_valid          (rpt_valid),
        .rpt_data           (rpt_data),
        .rpt_first          (rpt_first),
        .rpt_last           (rpt_last),
        .rpt_ready          (rpt_ready),
        .rpt_closed         (rpt_closed),
        .ev_report_drop     (ev_report_drop),
        .ev_report_postcard (ev_report_postcard)
    );

    // =========================================================================
    //  Bridge
    // =========================================================================
    /* verilator lint_off PINCONNECTEMPTY */
    atw_bridge_top u_bridge (
        .fx3_dq         (fx3_dq),
        .fx3_slcs_n     (fx3_slcs_n),
        .fx3_slwr_n     (fx3_slwr_n),
        .fx3_slrd_n     (fx3_slrd_n),
        .fx3_sloe_n     (fx3_sloe_n),
        .fx3_pktend_n   (fx3_pktend_n),
        .fx3_a          (fx3_a),
        .fx3_flaga      (fx3_flaga),
        .fx3_flagb      (fx3_flagb),
        .fx3_flagc      (fx3_flagc),
        .fx3_reset_n    (fx3_reset_n),
        .bridge_clk     (bridge_clk),
        .por_bridge     (por_bridge),
        .rst_bridge     (rst_bridge),
        .pllb_locked    (pll_b_locked),
        .core_clk       (core_clk),
        .por_core       (por_core),
        .rst_core       (rst_core),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (master_ack),
        .reg_rdata      (reg_rdata),
        .reg_status     (reg_status),
        .rpt_valid      (rpt_valid),
        .rpt_data       (rpt_data),
        .rpt_first      (rpt_first),
        .rpt_last       (rpt_last),
        .rpt_ready      (rpt_ready),
        .export_stalled (),
        .bridge_resync  (bridge_resync)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
