// =============================================================================
//  atw_regs.v   Register file, control and statistics map
// =============================================================================
module atw_regs (
    input  wire         core_clk,
    input  wire         por_core,
    input  wire         core_stopping,

    // register bus
    input  wire         reg_req_in,
    input  wire         reg_write_in,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  reg_addr_in,
    input  wire [31:0]  reg_wdata_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,
    output reg  [3:0]   reg_status,

    // configuration
    output reg  [15:0]  cfg_switch_id,
    output reg  [3:0]   cfg_hop_limit,
    output reg  [7:0]   cfg_sink_mask,
    output reg  [11:0]  cfg_max_frame,
    output reg  [7:0]   cfg_port_enable,
    output reg  [15:0]  cfg_default_class,
    output reg          cfg_learn_enable,
    output reg  [19:0]  cfg_fdb_age,
    output reg  [11:0]  cfg_drr_quantum0,
    output reg  [11:0]  cfg_drr_quantum1,
    output reg  [11:0]  cfg_drr_quantum2,
    output reg  [10:0]  cfg_reserve_cells,
    output reg  [2:0]   cfg_alpha_shift,
    output reg          cfg_parity_inject,
    output reg  [7:0]   cfg_phy_reset,
    output reg  [31:0]  cfg_bloom_interval,
    output reg  [31:0]  cfg_flow_sweep,
    output reg  [15:0]  cfg_postcard_period,

    // domain resets
    output reg          ctl_reset_core,
    output reg          ctl_reset_pkt,
    output reg          ctl_reset_tx,
    output reg          ctl_reset_bridge,

    // time
    input  wire [31:0]  cycle_count,
    input  wire [63:0]  tod_ns,
    input  wire         tod_aligned,
    input  wire [63:0]  pps_next,
    output reg          pps_next_wr_lo,
    output reg          pps_next_wr_hi,

    // status
    input  wire         pll_a_locked,
    input  wire         pll_b_locked,
    input  wire [7:0]   rx_clk_present,
    input  wire [10:0]  free_cells,
    input  wire [87:0]  queue_cells,

    // MDIO engine
    output reg          mdio_start,
    output reg          mdio_bus,
    output reg  [1:0]   mdio_op,
    output reg  [4:0]   mdio_phy,
    output reg  [4:0]   mdio_reg,
    output reg  [15:0]  mdio_wdata,
    input  wire         mdio_busy,
    input  wire [15:0]  mdio_rdata,

    // statistics events
    input  wire         ev_fdb_learn,
    input  wire         ev_fdb_move,
    input  wire         ev_fdb_miss,
    input  wire         ev_fdb_full,
    input  wire         ev_fdb_aged,
    input  wire         ev_ing_nocell,
    input  wire         ev_ing_notready,
    input  wire         ev_bad_shim,
    input  wire         ing_valid,
    input  wire         ing_sop,
    input  wire [2:0]   ing_port,
    input  wire [11:0]  ing_len,
    input  wire [7:0]   ev_rx_good,
    input  wire [7:0]   ev_rx_fcs_err,
    input  wire [7:0]   ev_rx_runt,
    input  wire [7:0]   ev_rx_oversize,
    input  wire [7:0]   ev_rx_truncated,
    input  wire [7:0]   ev_rx_overflow,
    input  wire [7:0]   ev_tx_frame,
    input  wire [95:0]  ev_tx_len,
    input  wire [7:0]   ev_tx_cut,
    input  wire [7:0]   ev_rec_pushed,
    input  wire [7:0]   ev_stack_stripped,
    input  wire [7:0]   ev_skip_limit,
    input  wire [7:0]   ev_skip_size,
    input  wire [7:0]   ev_parity_err,
    input  wire [31:0]  ev_cong_drop,
    input  wire [7:0]   ev_rx_er,
    input  wire [7:0]   ev_tx_lost,
    input  wire [7:0]   ev_queue_flush,
    input  wire [95:0]  ev_queue_flush_count,
    input  wire         ev_ing_reset,
    input  wire [9:0]   ev_ing_reset_count,
    input  wire         ev_rx_reset,
    input  wire [9:0]   ev_rx_reset_count,
    input  wire         ev_digest_events,
    input  wire         ev_digest_drop,
    input  wire         ev_report_digest,
    input  wire         ev_report_suppressed,
    input  wire         ev_report_postcard,
    input  wire         ev_report_drop,
    input  wire         ev_flow_new,
    input  wire         ev_flow_evict,
    input  wire         ev_flow_noroom,
    input  wire [3:0]   ev_flow_aged,
    input  wire         ev_bloom_rotate
);

    // ---------------------------------------------------------------------
    //  Input stage
    // ---------------------------------------------------------------------
    // The bridge's register master sits at the top edge, so the request is
    // registered once here before it is decoded.
    reg         reg_req;
    reg         reg_write;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [15:0] reg_addr;
    reg  [31:0] reg_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            reg_req   <= 1'b0;
            reg_write <= 1'b0;
            reg_addr  <= 16'd0;
            reg_wdata <= 32'd0;
        end else begin
            reg_req   <= reg_req_in;
            reg_write <= reg_write_in;
            reg_addr  <= reg_addr_in;
            reg_wdata <= reg_wdata_in;
        end
    end

    // ---------------------------------------------------------------------
    //  Events of units that rst_core clears
    // ---------------------------------------------------------------------
    // A core reset clears these units at any phase of core_clk after the
    // edge that raises the CONTROL hold, so an event register can be caught
    // half cleared. Their events therefore pass two flops and are dropped
    // while stop is high, which covers every sample taken after that edge.
    // RX_BYTES is taken from the ingress bus in the same way.
    localparam SAMPLED = 113;

    reg stop;

    always @(posedge core_clk or posedge por_core)
        if (por_core)
            stop <= 1'b0;
        else
            stop <= core_stopping;

    wire [7:0] rx_bytes_start = {8{ing_valid && ing_sop}} & (8'd1 << ing_port);

    wire [SAMPLED-1:0] sample_in = {
        ev_fdb_learn, ev_fdb_move, ev_fdb_miss, ev_fdb_full,
        ev_ing_nocell, ev_ing_notready, ev_bad_shim,
        ev_digest_events, ev_digest_drop, ev_report_digest, ev_report_suppressed,
        ev_report_postcard, ev_report_drop, ev_flow_new, ev_flow_evict,
        ev_flow_noroom, ev_bloom_rotate, ev_flow_aged,
        ev_rec_pushed, ev_stack_stripped, ev_skip_limit, ev_skip_size, ev_parity_err,
        ev_cong_drop, rx_bytes_start, ing_len + 12'd4
    };

    wire [SAMPLED-1:0] sample_sync;

    atw_sync_bits #(.WIDTH(SAMPLED)) u_sample (
        .clk(core_clk), .rst(por_core), .d(sample_in), .q(sample_sync)
    );

    // pulses gated, amounts passed
    wire [100:0] sample_pulse = sample_sync[SAMPLED-1:12] & {101{!stop}};

    wire        fdb_learn         = sample_pulse[100];
    wire        fdb_move          = sample_pulse[99];
    wire        fdb_miss          = sample_pulse[98];
    wire        fdb_full          = sample_pulse[97];
    wire        ing_nocell        = sample_pulse[96];
    wire        ing_notready      = sample_pulse[95];
    wire        bad_shim          = sample_pulse[94];
    wire        digest_events     = sample_pulse[93];
    wire        digest_drop       = sample_pulse[92];
    wire        report_digest     = sample_pulse[91];
    wire        report_suppressed = sample_pulse[90];
    wire        report_postcard   = sample_pulse[89];
    wire        report_drop       = sample_pulse[88];
    wire        flow_new          = sample_pulse[87];
    wire        flow_evict        = sample_pulse[86];
    wire        flow_noroom       = sample_pulse[85];
    wire        bloom_rotate      = sample_pulse[84];
    wire [3:0]  flow_aged         = sample_pulse[83:80];
    wire [7:0]  rec_pushed        = sample_pulse[79:72];
    wire [7:0]  stack_stripped    = sample_pulse[71:64];
    wire [7:0]  skip_limit        = sample_pulse[63:56];
    wire [7:0]  skip_size         = sample_pulse[55:48];
    wire [7:0]  parity_err        = sample_pulse[47:40];
    wire [31:0] cong_drop         = sample_pulse[39:8];
    wire [7:0]  rx_bytes_pulse    = sample_pulse[7:0];
    wire [11:0] rx_bytes_amount   = sample_sync[11:0];

    // ---------------------------------------------------------------------
    //  Counter layout
    // ---------------------------------------------------------------------
    // Global counters take indexes 0 to 20 (offset 4j from 0x0100). Port p
    // counter j (offset 4j in its block) takes index 21 + 21p + j. Offset
    // 0x4C is the queue gauge, so RX_ER at 0x50 takes its place as j = 19
    // and TX_LOST at 0x54 is j = 20.
    localparam GLOBALS  = 21;
    localparam COUNTERS = 189;

    reg [COUNTERS-1:0]    event_pulse;
    reg [COUNTERS*12-1:0] event_amount;

    integer p;
    integer q;

    reg        ing_reset;
    reg [11:0] ing_reset_count;
    reg [7:0]  flush_pending;
    reg [95:0] flush_copies;
    reg [2:0]  flush_port;
    always @(*) begin
        event_pulse  = {COUNTERS{1'b0}};
        event_amount = {(COUNTERS*12){1'b0}};
        event_pulse[0] = fdb_learn;
        event_pulse[1] = fdb_move;
        event_pulse[2] = fdb_miss;
        event_pulse[3] = fdb_full;
        event_pulse[4] = ev_fdb_aged;
        event_pulse[5] = ing_nocell;
        event_pulse[6] = ing_notready;
        event_pulse[7] = bad_shim;
        event_pulse[8]  = digest_events;
        event_pulse[9]  = digest_drop;
        event_pulse[10] = report_digest;
        event_pulse[11] = report_suppressed;
        event_pulse[12] = report_postcard;
        event_pulse[13] = report_drop;
        event_pulse[14] = flow_new;
        event_pulse[15] = flow_evict;
        event_pulse[16] = flow_noroom;
        event_pulse[17] = (flow_aged != 4'd0);
        event_amount[17*12 +: 12] = {8'd0, flow_aged};
        event_pulse[18] = bloom_rotate;
        for (p = 0; p < 8; p = p + 1) begin
            event_pulse[GLOBALS + 21*p + 0]  = ev_rx_good[p];
            event_pulse[GLOBALS + 21*p + 1]  = rx_bytes_pulse[p];
            event_amount[(GLOBALS + 21*p + 1)*12 +: 12] = rx_bytes_amount;
            event_pulse[GLOBALS + 21*p + 2]  = ev_rx_fcs_err[p];
            event_pulse[GLOBALS + 21*p + 3]  = ev_rx_runt[p];
            event_pulse[GLOBALS + 21*p + 4]  = ev_rx_oversize[p];
            event_pulse[GLOBALS + 21*p + 5]  = ev_rx_truncated[p];
            event_pulse[GLOBALS + 21*p + 6]  = ev_rx_overflow[p];
            event_pulse[GLOBALS + 21*p + 7]  = ev_tx_frame[p];
            event_pulse[GLOBALS + 21*p + 8]  = ev_tx_frame[p];
            event_amount[(GLOBALS + 21*p + 8)*12 +: 12] = ev_tx_len[p*12 +: 12];
            event_pulse[GLOBALS + 21*p + 9]  = ev_tx_cut[p];
            event_pulse[GLOBALS + 21*p + 10] = rec_pushed[p];
            event_pulse[GLOBALS + 21*p + 11] = stack_stripped[p];
            event_pulse[GLOBALS + 21*p + 12] = skip_limit[p];
            event_pulse[GLOBALS + 21*p + 13] = skip_size[p];
            event_pulse[GLOBALS + 21*p + 14] = parity_err[p];
            event_pulse[GLOBALS + 21*p + 15] = cong_drop[4*p + 0];
            event_pulse[GLOBALS + 21*p + 16] = cong_drop[4*p + 1];
            event_pulse[GLOBALS + 21*p + 17] = cong_drop[4*p + 2];
            event_pulse[GLOBALS + 21*p + 18] = cong_drop[4*p + 3];
            event_pulse[GLOBALS + 21*p + 19] = ev_rx_er[p];
            event_pulse[GLOBALS + 21*p + 20] = ev_tx_lost[p];
        end
        event_pulse[19] = flush_pending[flush_port];
        event_amount[19*12 +: 12] = flush_copies[flush_port*12 +: 12];
        event_pulse[20] = ing_reset;
        event_amount[20*12 +: 12] = ing_reset_count;
    end

    // Frames lost in the RX FIFOs and in the buffer both count in ING_RESET.
    // The two reports of one reset come three cycles apart, and a sum keeps
    // the counter correct if they ever meet.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            ing_reset       <= 1'b0;
            ing_reset_count <= 12'd0;
        end else begin
            ing_reset       <= ev_ing_reset || ev_rx_reset;
            ing_reset_count <= (ev_ing_reset ? {2'd0, ev_ing_reset_count} : 12'd0) +
                               (ev_rx_reset  ? {2'd0, ev_rx_reset_count}  : 12'd0);
        end
    end

    // Queue flushes of all eight ports arrive in one cycle. Their copy counts
    // are held and passed to QUEUE_FLUSHED one port per cycle, which ends
    // long before the next flush, since a flush lasts at least 64 cycles.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            flush_pending <= 8'd0;
            flush_copies  <= 96'd0;
            flush_port    <= 3'd0;
        end else begin
            flush_port <= flush_port + 3'd1;
            for (q = 0; q < 8; q = q + 1) begin
                if (ev_queue_flush[q]) begin
                    flush_pending[q]         <= 1'b1;
                    flush_copies[q*12 +: 12] <= ev_queue_flush_count[q*12 +: 12];
                end else if (flush_port == q[2:0]) begin
                    flush_pending[q] <= 1'b0;
                end
            end
        end
    end

    reg         stats_req;
    reg         stats_write;
    reg  [7:0]  stats_index;
    wire        stats_ack;
    wire [31:0] stats_rdata;
    wire        stats_overflow;

    `include "atw_counter_masks.vh"

    atw_stats #(
        .COUNT (COUNTERS),
        .IBITS (8),
        .WIDE  (counter_wide_mask(0)),
        .BURST (counter_burst_mask(0))
    ) u_stats (
        .clk          (core_clk),
        .por          (por_core),
        .event_pulse  (event_pulse),
        .event_amount (event_amount),
        .acc_req      (stats_req),
        .acc_write    (stats_write),
        .acc_index    (stats_index),
        .acc_ack      (stats_ack),
        .acc_rdata    (stats_rdata),
        .pending_overflow (stats_overflow)
    );

    // ---------------------------------------------------------------------
    //  Address decode
    // ---------------------------------------------------------------------
    wire [15:0] addr = {reg_addr[15:2], 2'b00};

    wire        in_block   = (addr[15:11] == 5'b00010);
    wire        in_global  = (addr[15:8] == 8'h01) && (addr[7:0] <= 8'h50);
    wire        is_rx_er   = in_block && (addr[7:0] == 8'h50);
    wire        is_tx_lost = in_block && (addr[7:0] == 8'h54);
    wire        in_port    = in_block && ((addr[7:0] <= 8'h48) || is_rx_er || is_tx_lost);
    wire        is_gauge   = in_block && (addr[7:0] == 8'h4C);
    wire [2:0]  port_sel   = addr[10:8];
    wire [4:0]  port_slot  = is_rx_er ? 5'd19 : is_tx_lost ? 5'd20 : addr[6:2];
    wire [7:0]  port_index = GLOBALS[7:0] + {port_sel, 4'b0000} + {2'b00, port_sel, 2'b00} +
                             {5'b00000, port_sel} + {3'b000, port_slot};
    wire [7:0]  global_index = {3'd0, addr[6:2]};

    reg [31:0] tod_hi_latch;

    // lock status
    wire [1:0] pll_locked_sync;

    atw_sync_bits #(.WIDTH(2)) u_lock_sync (
        .clk(core_clk), .rst(por_core), .d({pll_b_locked, pll_a_locked}), .q(pll_locked_sync)
    );

    // ---------------------------------------------------------------------
    //  Register access
    // ---------------------------------------------------------------------
    // The access takes two decode stages. The first registers one select
    // bit per readable and writable address from the input registers, the
    // second the read value as an AND-OR of the selects, so that neither
    // stage holds more than the address compare or the value select. The
    // address, data and direction stay in the input registers until the
    // acknowledge, because the register master holds them and takes no
    // command while one is open.
    reg waiting;

    localparam R_ID       = 0,  R_VERSION  = 1,  R_SWITCH_ID = 2,  R_CONTROL   = 3,
               R_HOP      = 4,  R_SINK     = 5,  R_MAX_FRAME = 6,  R_PORT_EN   = 7,
               R_CLASS    = 8,  R_LEARN    = 9,  R_FDB_AGE   = 10, R_DRR0      = 11,
               R_DRR1     = 12, R_DRR2     = 13, R_RESERVE   = 14, R_ALPHA     = 15,
               R_STATUS   = 16, R_TOD_LO   = 17, R_TOD_HI    = 18, R_PPS_LO    = 19,
               R_PPS_HI   = 20, R_CYCLES   = 21, R_FREE      = 22, R_PARITY    = 23,
               R_MDIO_CMD = 24, R_MDIO_DATA = 25, R_PHY_RESET = 26, R_BLOOM    = 27,
               R_SWEEP    = 28, R_POSTCARD = 29, READS       = 30;

    localparam W_SWITCH_ID = 0,  W_CONTROL = 1,  W_HOP_LIMIT = 2,  W_SINK_MASK = 3,
               W_MAX_FRAME = 4,  W_PORT_EN = 5,  W_CLASS     = 6,  W_LEARN     = 7,
               W_FDB_AGE   = 8,  W_DRR0    = 9,  W_DRR1      = 10, W_DRR2      = 11,
               W_RESERVE   = 12, W_ALPHA   = 13, W_PPS_LO    = 14, W_PPS_HI    = 15,
               W_PARITY    = 16, W_MDIO    = 17, W_PHY_RESET = 18, W_BLOOM     = 19,
               W_SWEEP     = 20, W_POSTCARD = 21, WRITES     = 22;

    // address decode
    reg [READS-1:0]  read_sel;
    reg [WRITES-1:0] write_sel;

    always @(*) begin
        read_sel  = {READS{1'b0}};
        write_sel = {WRITES{1'b0}};
        case (addr)
            16'h0000: read_sel[R_ID] = 1'b1;
            16'h0004: read_sel[R_VERSION] = 1'b1;
            16'h0008: begin read_sel[R_SWITCH_ID] = 1'b1; write_sel[W_SWITCH_ID] = 1'b1; end
            16'h000C: begin read_sel[R_CONTROL]   = 1'b1; write_sel[W_CONTROL]   = 1'b1; end
            16'h0010: begin read_sel[R_HOP]       = 1'b1; write_sel[W_HOP_LIMIT] = 1'b1; end
            16'h0014: begin read_sel[R_SINK]      = 1'b1; write_sel[W_SINK_MASK] = 1'b1; end
            16'h0018: begin read_sel[R_MAX_FRAME] = 1'b1; write_sel[W_MAX_FRAME] = 1'b1; end
            16'h001C: begin read_sel[R_PORT_EN]   = 1'b1; write_sel[W_PORT_EN]   = 1'b1; end
            16'h0020: begin read_sel[R_CLASS]     = 1'b1; write_sel[W_CLASS]     = 1'b1; end
            16'h0024: begin read_sel[R_LEARN]     = 1'b1; write_sel[W_LEARN]     = 1'b1; end
            16'h0028: begin read_sel[R_FDB_AGE]   = 1'b1; write_sel[W_FDB_AGE]   = 1'b1; end
            16'h002C: begin read_sel[R_DRR0]      = 1'b1; write_sel[W_DRR0]      = 1'b1; end
            16'h0030: begin read_sel[R_DRR1]      = 1'b1; write_sel[W_DRR1]      = 1'b1; end
            16'h0034: begin read_sel[R_DRR2]      = 1'b1; write_sel[W_DRR2]      = 1'b1; end
            16'h0038: begin read_sel[R_RESERVE]   = 1'b1; write_sel[W_RESERVE]   = 1'b1; end
            16'h003C: begin read_sel[R_ALPHA]     = 1'b1; write_sel[W_ALPHA]     = 1'b1; end
            16'h0044: read_sel[R_STATUS] = 1'b1;
            16'h0050: read_sel[R_TOD_LO] = 1'b1;
            16'h0054: read_sel[R_TOD_HI] = 1'b1;
            16'h0058: begin read_sel[R_PPS_LO]    = 1'b1; write_sel[W_PPS_LO]    = 1'b1; end
            16'h005C: begin read_sel[R_PPS_HI]    = 1'b1; write_sel[W_PPS_HI]    = 1'b1; end
            16'h0060: read_sel[R_CYCLES] = 1'b1;
            16'h0064: read_sel[R_FREE]   = 1'b1;
            16'h0068: begin read_sel[R_PARITY]    = 1'b1; write_sel[W_PARITY]    = 1'b1; end
            16'h0070: begin read_sel[R_MDIO_CMD]  = 1'b1; write_sel[W_MDIO]      = 1'b1; end
            16'h0074: read_sel[R_MDIO_DATA] = 1'b1;
            16'h0078: begin read_sel[R_PHY_RESET] = 1'b1; write_sel[W_PHY_RESET] = 1'b1; end
            16'h0080: begin read_sel[R_BLOOM]     = 1'b1; write_sel[W_BLOOM]     = 1'b1; end
            16'h0084: begin read_sel[R_SWEEP]     = 1'b1; write_sel[W_SWEEP]     = 1'b1; end
            16'h0088: begin read_sel[R_POSTCARD]  = 1'b1; write_sel[W_POSTCARD]  = 1'b1; end
            default: ;
        endcase
    end

    // first stage: selects
    reg              sel_req;
    reg              sel_hit;
    reg              sel_stats;
    reg [7:0]        sel_index;
    reg [READS-1:0]  sel_read;
    reg              sel_gauge;
    reg [2:0]        sel_port;
    reg              sel_tod_lo;
    reg              sel_stats_write;
    reg [WRITES-1:0] sel_write;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            sel_req         <= 1'b0;
            sel_hit         <= 1'b0;
            sel_stats       <= 1'b0;
            sel_index       <= 8'd0;
            sel_read        <= {READS{1'b0}};
            sel_gauge       <= 1'b0;
            sel_port        <= 3'd0;
            sel_tod_lo      <= 1'b0;
            sel_stats_write <= 1'b0;
            sel_write       <= {WRITES{1'b0}};
        end else begin
            sel_req         <= reg_req;
            sel_hit         <= (|read_sel) || is_gauge;
            sel_stats       <= in_global || in_port;
            sel_index       <= in_global ? global_index : port_index;
            // a write returns zero data
            sel_read        <= read_sel & {READS{!reg_write}};
            sel_gauge       <= is_gauge && !reg_write;
            sel_port        <= port_sel;
            sel_tod_lo      <= !reg_write && read_sel[R_TOD_LO];
            sel_stats_write <= reg_write;
            sel_write       <= write_sel & {WRITES{reg_write}};
        end
    end

    // second stage: read value
    wire [READS*32-1:0] read_words = {
        {16'd0, cfg_postcard_period},                                             // R_POSTCARD
        cfg_flow_sweep,                                                           // R_SWEEP
        cfg_bloom_interval,                                                       // R_BLOOM
        {24'd0, cfg_phy_reset},                                                   // R_PHY_RESET
        {16'd0, mdio_rdata},                                                      // R_MDIO_DATA
        {mdio_busy, mdio_bus, mdio_op, 2'b00, mdio_phy, mdio_reg, mdio_wdata},    // R_MDIO_CMD
        32'd0,                                                                    // R_PARITY
        {21'd0, free_cells},                                                      // R_FREE
        cycle_count,                                                              // R_CYCLES
        pps_next[63:32],                                                          // R_PPS_HI
        pps_next[31:0],                                                           // R_PPS_LO
        tod_hi_latch,                                                             // R_TOD_HI
        tod_ns[31:0],                                                             // R_TOD_LO
        {16'd0, rx_clk_present, 4'd0, stats_overflow, tod_aligned, pll_locked_sync}, // R_STATUS
        {29'd0, cfg_alpha_shift},                                                 // R_ALPHA
        {21'd0, cfg_reserve_cells},                                               // R_RESERVE
        {20'd0, cfg_drr_quantum2},                                                // R_DRR2
        {20'd0, cfg_drr_quantum1},                                                // R_DRR1
        {20'd0, cfg_drr_quantum0},                                                // R_DRR0
        {12'd0, cfg_fdb_age},                                                     // R_FDB_AGE
        {31'd0, cfg_learn_enable},                                                // R_LEARN
        {16'd0, cfg_default_class},                                               // R_CLASS
        {24'd0, cfg_port_enable},                                                 // R_PORT_EN
        {20'd0, cfg_max_frame},                                                   // R_MAX_FRAME
        {24'd0, cfg_sink_mask},                                                   // R_SINK
        {28'd0, cfg_hop_limit},                                                   // R_HOP
        32'd0,                                                                    // R_CONTROL
        {16'd0, cfg_switch_id},                                                   // R_SWITCH_ID
        32'h0001_0000,                                                            // R_VERSION
        32'h4154_5731                                                             // R_ID
    };

    reg [31:0] read_value;
    integer    r;

    always @(*) begin
        read_value = sel_gauge ? {21'd0, queue_cells[sel_port*11 +: 11]} : 32'd0;
        for (r = 0; r < READS; r = r + 1)
            read_value = read_value | (read_words[r*32 +: 32] & {32{sel_read[r]}});
    end

    reg        dec_req;
    reg        dec_stats;
    reg [7:0]  dec_index;
    reg        dec_hit;
    reg [31:0] dec_value;
    reg [31:0] dec_tod_hi;
    reg        dec_tod_lo;
    reg        dec_stats_write;
    reg [WRITES-1:0] dec_write;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            dec_req    <= 1'b0;
            dec_stats  <= 1'b0;
            dec_index  <= 8'd0;
            dec_hit    <= 1'b0;
            dec_value  <= 32'd0;
            dec_tod_hi <= 32'd0;
            dec_tod_lo <= 1'b0;
            dec_stats_write <= 1'b0;
            dec_write  <= {WRITES{1'b0}};
        end else begin
            dec_req    <= sel_req;
            dec_stats  <= sel_stats;
            dec_index  <= sel_index;
            dec_hit    <= sel_hit;
            dec_value  <= read_value;
            // the high word of the time of day read at 0x0054 is the one
            // of the cycle whose low word the read at 0x0050 returns
            dec_tod_hi <= tod_ns[63:32];
            dec_tod_lo <= sel_tod_lo;
            dec_stats_write <= sel_stats_write;
            dec_write  <= sel_write;
        end
    end

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            cfg_switch_id     <= 16'h0001;
            cfg_hop_limit     <= 4'd8;
            cfg_sink_mask     <= 8'h00;
            cfg_max_frame     <= 12'd1654;
            cfg_port_enable   <= 8'hFF;
            cfg_default_class <= 16'h0000;
            cfg_learn_enable  <= 1'b1;
            cfg_fdb_age       <= 20'd286102;
            cfg_drr_quantum0  <= 12'd1536;
            cfg_drr_quantum1  <= 12'd1536;
            cfg_drr_quantum2  <= 12'd1536;
            cfg_reserve_cells <= 11'd24;
            cfg_alpha_shift   <= 3'd1;
            cfg_parity_inject <= 1'b0;
            cfg_phy_reset     <= 8'hFF;
            cfg_bloom_interval  <= 32'h0400_0000;
            cfg_flow_sweep      <= 32'h0400_0000;
            cfg_postcard_period <= 16'd1024;
            ctl_reset_core    <= 1'b0;
            ctl_reset_pkt     <= 1'b0;
            ctl_reset_tx      <= 1'b0;
            ctl_reset_bridge  <= 1'b0;
            pps_next_wr_lo    <= 1'b0;
            pps_next_wr_hi    <= 1'b0;
            mdio_start        <= 1'b0;
            mdio_bus          <= 1'b0;
            mdio_op           <= 2'b00;
            mdio_phy          <= 5'd0;
            mdio_reg          <= 5'd0;
            mdio_wdata        <= 16'd0;
            tod_hi_latch      <= 32'd0;
            stats_req         <= 1'b0;
            stats_write       <= 1'b0;
            stats_index       <= 8'd0;
            waiting           <= 1'b0;
            reg_ack           <= 1'b0;
            reg_rdata         <= 32'd0;
            reg_status        <= 4'd0;
        end else begin
            reg_ack           <= 1'b0;
            stats_req         <= 1'b0;
            cfg_parity_inject <= 1'b0;
            ctl_reset_core    <= 1'b0;
            ctl_reset_pkt     <= 1'b0;
            ctl_reset_tx      <= 1'b0;
            ctl_reset_bridge  <= 1'b0;
            pps_next_wr_lo    <= 1'b0;
            pps_next_wr_hi    <= 1'b0;
            mdio_start        <= 1'b0;

            if (waiting) begin
                if (stats_ack) begin
                    waiting    <= 1'b0;
                    reg_ack    <= 1'b1;
                    reg_rdata  <= stats_write ? 32'd0 : stats_rdata;
                    reg_status <= 4'd0;
                end
            end else if (dec_req && dec_stats) begin
                waiting     <= 1'b1;
                stats_req   <= 1'b1;
                stats_write <= dec_stats_write;
                stats_index <= dec_index;
            end else if (dec_req) begin
                reg_ack    <= 1'b1;
                reg_rdata  <= dec_value;
                reg_status <= dec_hit ? 4'd0 : 4'd1;

                if (dec_tod_lo)
                    tod_hi_latch <= dec_tod_hi;

                if (dec_write[W_SWITCH_ID]) cfg_switch_id <= reg_wdata[15:0];
                if (dec_write[W_CONTROL]) begin
                    ctl_reset_core   <= reg_wdata[0];
                    ctl_reset_pkt    <= reg_wdata[1];
                    ctl_reset_tx     <= reg_wdata[2];
                    ctl_reset_bridge <= reg_wdata[3];
                end
                if (dec_write[W_HOP_LIMIT]) cfg_hop_limit     <= reg_wdata[3:0];
                if (dec_write[W_SINK_MASK]) cfg_sink_mask     <= reg_wdata[7:0];
                if (dec_write[W_MAX_FRAME]) cfg_max_frame     <= reg_wdata[11:0];
                if (dec_write[W_PORT_EN])   cfg_port_enable   <= reg_wdata[7:0];
                if (dec_write[W_CLASS])     cfg_default_class <= reg_wdata[15:0];
                if (dec_write[W_LEARN])     cfg_learn_enable  <= reg_wdata[0];
                if (dec_write[W_FDB_AGE])   cfg_fdb_age       <= reg_wdata[19:0];
                if (dec_write[W_DRR0])      cfg_drr_quantum0  <= reg_wdata[11:0];
                if (dec_write[W_DRR1])      cfg_drr_quantum1  <= reg_wdata[11:0];
                if (dec_write[W_DRR2])      cfg_drr_quantum2  <= reg_wdata[11:0];
                if (dec_write[W_RESERVE])   cfg_reserve_cells <= reg_wdata[10:0];
                if (dec_write[W_ALPHA])     cfg_alpha_shift   <= reg_wdata[2:0];
                if (dec_write[W_PPS_LO])    pps_next_wr_lo    <= 1'b1;
                if (dec_write[W_PPS_HI])    pps_next_wr_hi    <= 1'b1;
                if (dec_write[W_PARITY])    cfg_parity_inject <= reg_wdata[0];
                if (dec_write[W_MDIO] && !mdio_busy) begin
                    mdio_start <= reg_wdata[31];
                    mdio_bus   <= reg_wdata[30];
                    mdio_op    <= reg_wdata[29:28];
                    mdio_phy   <= reg_wdata[25:21];
                    mdio_reg   <= reg_wdata[20:16];
                    mdio_wdata <= reg_wdata[15:0];
                end
                if (dec_write[W_PHY_RESET]) cfg_phy_reset       <= reg_wdata[7:0];
                if (dec_write[W_BLOOM])     cfg_bloom_interval  <= reg_wdata;
                if (dec_write[W_SWEEP])     cfg_flow_sweep      <= reg_wdata;
                if (dec_write[W_POSTCARD])  cfg_postcard_period <= reg_wdata[15:0];
            end
        end
    end

endmodule
