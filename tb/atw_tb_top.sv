// =============================================================================
//  atw_tb_top.sv   Top-level testbench of the switch
// =============================================================================
`timescale 1ns/1ps
module atw_tb_top;

    // =========================================================================
    //  Run control
    // =========================================================================
    reg [8*512-1:0] case_dir;
    integer         log_fd;
    integer         host_fd;
    integer         errors;
    integer         gray_errors;
    integer         gray_checks;
    integer         reset_errors;
    reg [255:0]     tb_events;
    real            timeout_ns;

    initial begin
        errors      = 0;
        gray_errors = 0;
        gray_checks = 0;
        reset_errors = 0;
        tb_events   = 256'd0;
        if (!$value$plusargs("case_dir=%s", case_dir))
            case_dir = ".";
        if (!$value$plusargs("timeout_us=%f", timeout_ns))
            timeout_ns = 5000.0;
        timeout_ns = timeout_ns * 1000.0;
    end

    task report_error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR: %0.3f ns tb %0s", $realtime, text);
            if (log_fd != 0)
                $fwrite(log_fd, "ERR %0.3f tb %0s\n", $realtime, text);
        end
    endtask

    // =========================================================================
    //  Board
    // =========================================================================
    reg         ref_clk_25;
    reg         pps_in;
    wire [7:0]  rgmii_rxc;
    wire [7:0]  rgmii_rx_ctl;
    wire [31:0] rgmii_rxd;
    wire [7:0]  rgmii_txc;
    wire [7:0]  rgmii_tx_ctl;
    wire [31:0] rgmii_txd;
    wire [1:0]  mdc;
    tri1 [1:0]  mdio;
    wire [7:0]  phy_reset_n;
    wire        fx3_pclk;
    wire [31:0] fx3_dq;
    wire        fx3_slcs_n;
    wire        fx3_slwr_n;
    wire        fx3_slrd_n;
    wire        fx3_sloe_n;
    wire        fx3_pktend_n;
    wire [1:0]  fx3_a;
    wire        fx3_flaga;
    wire        fx3_flagb;
    wire        fx3_flagc;
    wire        fx3_reset_n;

    atwater_top dut (
        .ref_clk_25   (ref_clk_25),
        .pps_in       (pps_in),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .fx3_pclk     (fx3_pclk),
        .fx3_dq       (fx3_dq),
        .fx3_slcs_n   (fx3_slcs_n),
        .fx3_slwr_n   (fx3_slwr_n),
        .fx3_slrd_n   (fx3_slrd_n),
        .fx3_sloe_n   (fx3_sloe_n),
        .fx3_pktend_n (fx3_pktend_n),
        .fx3_a        (fx3_a),
        .fx3_flaga    (fx3_flaga),
        .fx3_flagb    (fx3_flagb),
        .fx3_flagc    (fx3_flagc),
        .fx3_reset_n  (fx3_reset_n)
    );

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_phy
            atw_tb_phy #(.PORT(port)) u_phy (
                .rxc     (rgmii_rxc[port]),
                .rx_ctl  (rgmii_rx_ctl[port]),
                .rxd     (rgmii_rxd[4*port +: 4]),
                .txc     (rgmii_txc[port]),
                .tx_ctl  (rgmii_tx_ctl[port]),
                .txd     (rgmii_txd[4*port +: 4]),
                .reset_n (phy_reset_n[port])
            );
        end
    endgenerate

    // Management buses: the PHYs of ports 0 to 3 on bus 0 at addresses 0 to 3
    // with the slowest clause 22 output delay, those of ports 4 to 7 on bus 1
    // at addresses 4 to 7 with the fastest
`ifdef ATW_NETLIST
    wire [1:0] switch_mdio_drive = {!dut.\g_mdio[1].u_pad .T, !dut.\g_mdio[0].u_pad .T};
`else
    wire [1:0] switch_mdio_drive = dut.mdio_oe;
`endif

    atw_tb_mdio #(.BUS(0), .FIRST_PHY(0), .PHY_COUNT(4), .OUTPUT_DELAY(300.0)) u_mdio0 (
        .mdc          (mdc[0]),
        .mdio         (mdio[0]),
        .switch_drive (switch_mdio_drive[0])
    );

    atw_tb_mdio #(.BUS(1), .FIRST_PHY(4), .PHY_COUNT(4), .OUTPUT_DELAY(0.0)) u_mdio1 (
        .mdc          (mdc[1]),
        .mdio         (mdio[1]),
        .switch_drive (switch_mdio_drive[1])
    );

    // All 32 DQ enable registers of the bridge hold the same value, so bit 0
    // stands for the bus. A netlist keeps the pad cell's instance name but
    // not always the register's, so its T input is taken there.
`ifdef ATW_NETLIST
    wire fpga_dq_drive = !dut.\u_bridge.u_bridge.g_dq[0].u_pad .T;
`else
    wire fpga_dq_drive = ~dut.u_bridge.u_bridge.g_dq[0].t_q;
`endif

    wire        fx3_ifclk;
    wire [31:0] link_dq;
    wire        link_slcs_n, link_slwr_n, link_slrd_n, link_sloe_n, link_pktend_n;
    wire [1:0]  link_a;
    wire        link_flaga, link_flagb, link_flagc, link_reset_n, link_fpga_drive;

    atw_tb_fx3_link u_link (
        .fx3_ifclk      (fx3_ifclk),
        .fx3_drive      (u_fx3.drive_enable),
        .fx3_value      (u_fx3.drive_value),
        .fx3_dq         (link_dq),
        .fx3_slcs_n     (link_slcs_n),
        .fx3_slwr_n     (link_slwr_n),
        .fx3_slrd_n     (link_slrd_n),
        .fx3_sloe_n     (link_sloe_n),
        .fx3_pktend_n   (link_pktend_n),
        .fx3_a          (link_a),
        .fx3_flaga      (link_flaga),
        .fx3_flagb      (link_flagb),
        .fx3_flagc      (link_flagc),
        .fx3_reset_n    (link_reset_n),
        .fx3_fpga_drive (link_fpga_drive),
        .pin_pclk       (fx3_pclk),
        .pin_dq         (fx3_dq),
        .pin_slcs_n     (fx3_slcs_n),
        .pin_slwr_n     (fx3_slwr_n),
        .pin_slrd_n     (fx3_slrd_n),
        .pin_sloe_n     (fx3_sloe_n),
        .pin_pktend_n   (fx3_pktend_n),
        .pin_a          (fx3_a),
        .pin_flaga      (fx3_flaga),
        .pin_flagb      (fx3_flagb),
        .pin_flagc      (fx3_flagc),
        .pin_reset_n    (fx3_reset_n),
        .pin_drive      (fpga_dq_drive)
    );

    atw_tb_fx3 u_fx3 (
        .ifclk      (fx3_ifclk),
        .dq         (link_dq),
        .slcs_n     (link_slcs_n),
        .slwr_n     (link_slwr_n),
        .slrd_n     (link_slrd_n),
        .sloe_n     (link_sloe_n),
        .pktend_n   (link_pktend_n),
        .a          (link_a),
        .flaga      (link_flaga),
        .flagb      (link_flagb),
        .flagc      (link_flagc),
        .reset_n    (link_reset_n),
        .fpga_drive (link_fpga_drive)
    );

    // =========================================================================
    //  Receive port reset release
    // =========================================================================
    // Toggles when the rx_clk reset of a port is released, so that a PHY can
    // start a frame in the first cycles after the release.
    reg [7:0] rx_release;
    initial rx_release = 8'd0;

`ifndef ATW_NETLIST
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_release
            always @(negedge dut.u_rx.g_port[port].u_port.rx_rst)
                rx_release[port] = ~rx_release[port];
        end
    endgenerate
`endif

    // counter a MEET loop watches, whether a read and a clear of it met an
    // increment in the visit cycle, and the tries of a loop left open
    reg [15:0] meet_address   = 16'hFFFF;
    reg        meet_read_met  = 1'b0;
    reg        meet_clear_met = 1'b0;
    integer    meet_tries     = 0;
    integer    meet_open      = 0;

    // core cycles from the take of the next PPS_NEXT_LO write to the PPS pin
    integer    pps_lead       = -1;
    integer    pps_wait       = 0;
    integer    pps_shift      = 0;

    // +pps_shift=N moves every placed pulse N cycles off its lead
    initial
        if (!$value$plusargs("pps_shift=%d", pps_shift))
            pps_shift = 0;

    // =========================================================================
    //  Domain resets and register bus
    // =========================================================================
    // Reset edges and register requests go to the capture, so that the
    // checker can measure how soon after each release an access is served.
    task log_reset(input [8*16-1:0] name, input level);
        if (log_fd != 0)
            $fwrite(log_fd, "RSTX %0.3f %0s %0d\n", $realtime, name, level);
    endtask

    // A flat netlist keeps the names of the top-level reset nets, so that
    // the checker sees the core_clk reset that starts the report numbering.
    always @(dut.por_core)       log_reset("por", dut.por_core);
    always @(dut.rst_core)       log_reset("core", dut.rst_core);
    always @(dut.rst_pkt)        log_reset("pkt", dut.rst_pkt);
    always @(dut.rst_bridge)     log_reset("bridge", dut.rst_bridge);
    always @(dut.rst_tx_request) log_reset("tx", dut.rst_tx_request);

`ifndef ATW_NETLIST
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_rx_reset
            always @(dut.u_rx.g_port[port].u_port.rx_rst) begin
                case (port)
                    0: log_reset("rx0", dut.u_rx.g_port[port].u_port.rx_rst);
                    1: log_reset("rx1", dut.u_rx.g_port[port].u_port.rx_rst);
                    2: log_reset("rx2", dut.u_rx.g_port[port].u_port.rx_rst);
                    3: log_reset("rx3", dut.u_rx.g_port[port].u_port.rx_rst);
                    4: log_reset("rx4", dut.u_rx.g_port[port].u_port.rx_rst);
                    5: log_reset("rx5", dut.u_rx.g_port[port].u_port.rx_rst);
                    6: log_reset("rx6", dut.u_rx.g_port[port].u_port.rx_rst);
                    default: log_reset("rx7", dut.u_rx.g_port[port].u_port.rx_rst);
                endcase
            end
        end
    endgenerate

    // Digest events as the telemetry stage offers them, ahead of the gate
    // that refuses them while the ordered buffer is closed. The pins place an
    // event only to a few hundred nanoseconds, which is too coarse against a
    // bridge reset of 64 core cycles.
    always @(posedge dut.core_clk)
        if (dut.dg_ev_valid && log_fd != 0)
            $fwrite(log_fd, "DGEV %0.3f %0d %08x\n", $realtime, dut.dg_ev_port, dut.dg_ev_flow_hash);

    // Frame ends on the ingress bus as the buffer's input register takes
    // them, so that the checker can tell a frame lost in an RX FIFO from one
    // lost inside the buffer. At each rise of rst_core the frames that the
    // buffer held at the edge before are logged: those whose result it had
    // not yet taken, and those in the admit and enqueue stages.
    reg [9:0] census_waiting;
    reg [1:0] census_admission;

    always @(posedge dut.core_clk) begin
        if (dut.ing_valid && dut.ing_eop && log_fd != 0)
            $fwrite(log_fd, "INGE %0.3f %0d\n", $realtime, dut.ing_port);
        census_waiting   = dut.u_buffer.frame_seq - dut.u_buffer.result_seq;
        census_admission = {1'b0, dut.u_buffer.a_valid} + {1'b0, dut.u_buffer.b_valid};
    end

    // The power-up reset comes before the buffer has run, and its flops are
    // still unknown in a four-state simulation, so it is not logged.
    reg core_released = 1'b0;
    always @(negedge dut.rst_core)
        core_released = 1'b1;

    always @(posedge dut.rst_core)
        if (log_fd != 0 && core_released)
            $fwrite(log_fd, "RSTQ %0.3f %0d %0d\n", $realtime, census_waiting, census_admission);

    always @(posedge dut.core_clk)
        if (dut.reg_req) begin
            if (log_fd != 0)
                $fwrite(log_fd, "REGREQ %0.3f %04x\n", $realtime, dut.reg_addr);
            if (dut.rst_core)
                report_error("register access accepted while core_clk is in reset");
        end

    always @(posedge dut.core_clk)
        if (dut.reg_ack && log_fd != 0)
            $fwrite(log_fd, "REGACK %0.3f %04x %0x\n", $realtime, dut.reg_addr, dut.reg_status);

    always @(fx3_flaga)
        if (log_fd != 0)
            $fwrite(log_fd, "FLAGA %0.3f %0d\n", $realtime, fx3_flaga);

    // PPS edges and PPS_NEXT writes at the cycle in which the time counter
    // takes them, so that the checker can tell which came first
    always @(posedge dut.core_clk) begin
        if (dut.u_time.pps_edge && log_fd != 0)
            $fwrite(log_fd, "PPSE %0.3f\n", $realtime);
        if ((dut.pps_next_wr_lo || dut.pps_next_wr_hi) && log_fd != 0)
            $fwrite(log_fd, "PPSW %0.3f %0d %08x\n", $realtime, dut.pps_next_wr_hi, dut.reg_wdata);
    end

    // =========================================================================
    //  Counter scoreboard
    // =========================================================================
    // Every counter is rebuilt from the event pulses and amounts at the
    // statistics block's input. A host access takes the events before its
    // sweep visit, and a clear keeps those of the visit cycle and later. Each
    // access is logged with the value the events give, whether an event of
    // its own counter came in the visit cycle, and for a clear the amount it
    // discarded, which the checker adds back to compare totals.
    localparam STAT_COUNTERS = 189;

    reg [31:0] stat_shadow [0:STAT_COUNTERS-1];
    reg [31:0] stat_expect;
    reg        stat_met;
    reg        stat_write;
    integer    stat_index;

    initial
        for (stat_index = 0; stat_index < STAT_COUNTERS; stat_index = stat_index + 1)
            stat_shadow[stat_index] = 32'd0;

    always @(posedge dut.core_clk) begin : stat_score
        integer counter;
        if (dut.u_regs.u_stats.por) begin
            for (counter = 0; counter < STAT_COUNTERS; counter = counter + 1)
                stat_shadow[counter] = 32'd0;
        end else begin
            // the first sweep after power-up clears each counter at its visit
            if (dut.u_regs.u_stats.clearing)
                stat_shadow[dut.u_regs.u_stats.sweep_index] = 32'd0;
            if (dut.u_regs.u_stats.host_hit) begin
                counter     = dut.u_regs.u_stats.host_index;
                stat_expect = stat_shadow[counter];
                stat_write  = dut.u_regs.u_stats.host_write;
                stat_met    = dut.u_regs.u_stats.event_pulse[counter];
                if (stat_write)
                    stat_shadow[counter] = 32'd0;
            end
            for (counter = 0; counter < STAT_COUNTERS; counter = counter + 1)
                if (dut.u_regs.u_stats.event_pulse[counter])
                    stat_shadow[counter] = stat_shadow[counter] +
                        (dut.u_regs.u_stats.WIDE[counter] ?
                         {20'd0, dut.u_regs.u_stats.event_amount[counter*12 +: 12]} : 32'd1);
        end
        if (dut.u_regs.u_stats.acc_ack) begin
            if (log_fd != 0)
                $fwrite(log_fd, "STV %0.3f %04x %0d %0d %0d %0d\n", $realtime, dut.reg_addr, stat_write,
                        stat_met, dut.u_regs.u_stats.acc_rdata, stat_expect);
            if (!stat_write && dut.u_regs.u_stats.acc_rdata != stat_expect)
                report_error("counter read differs from the events before its sweep visit");
            if (dut.reg_addr == meet_address && stat_met) begin
                if (stat_write)
                    meet_clear_met = 1'b1;
                else
                    meet_read_met = 1'b1;
            end
        end
    end

    // =========================================================================
    //  DIGEST_DROP sources
    // =========================================================================
    // Losses are counted where they enter the backlog, so that the checker
    // can hold the counter's total against them.
    integer digest_drop_sources = 0;
    integer digest_drop_pulses  = 0;

    always @(posedge dut.core_clk) begin : drop_sources
        integer unit;
        if (!dut.rst_core) begin
            for (unit = 0; unit < 8; unit = unit + 1)
                digest_drop_sources = digest_drop_sources + dut.u_tel_stage.port_drops[unit];
            digest_drop_sources = digest_drop_sources + dut.u_tel_stage.refused;
            digest_drop_pulses  = digest_drop_pulses + dut.u_tel_stage.ev_digest_drop;
        end
    end

    // =========================================================================
    //  PPS against a PPS_NEXT_LO write
    // =========================================================================
    // Once armed, the take of the next PPS_NEXT_LO write by the register
    // master raises the PPS pin 1 ns after the core_clk edge pps_lead cycles
    // after the edge that samples the take. The write is logged at the fifth
    // edge after that one and the PPS edge three edges after the pin, so the
    // edge falls pps_lead - 2 cycles after the write. The checker holds each
    // try to that offset.
    task pps_after(input integer cycles);
        begin
            repeat (cycles) @(posedge dut.core_clk);
            #(1.0);
            pps_edge;
        end
    endtask

    always @(posedge dut.core_clk)
        if (pps_lead >= 0 && dut.u_bridge.cmd_take && dut.u_bridge.cmd_rd_data[56] &&
            dut.u_bridge.cmd_rd_data[47:32] == 16'h0058) begin
            if (log_fd != 0)
                $fwrite(log_fd, "PPSR %0.3f %0d\n", $realtime, pps_lead);
            pps_wait = pps_lead + pps_shift;
            pps_lead = -1;
            fork
                pps_after(pps_wait);
            join_none
        end

    always @(dut.u_bridge.export_stalled)
        if (log_fd != 0)
            $fwrite(log_fd, "EXPST %0.3f %0d\n", $realtime, dut.u_bridge.export_stalled);
`endif

    // =========================================================================
    //  Buffer parity errors
    // =========================================================================
    // Every word written to the cell store with a parity error goes to the
    // capture with its store address and the lanes in error. ERR_INJECT
    // reaches byte 0 only, so +atw_parity_lanes moves the error of the k-th
    // injected word to lane k mod 16 in its row's RAM half a cycle after the
    // write, which no read can reach that early. The lanes are logged as the
    // RAM holds them after the move.
`ifndef ATW_NETLIST
    reg     parity_lanes;
    integer parity_words;

    initial begin
        parity_lanes = $test$plusargs("atw_parity_lanes");
        parity_words = 0;
    end

    function [15:0] lane_errors(input [143:0] word);
        integer lane;
        begin
            for (lane = 0; lane < 16; lane = lane + 1)
                lane_errors[lane] = ^word[8*lane +: 8] ^ word[128 + lane];
        end
    endfunction

    always @(posedge dut.core_clk) begin : parity_move
        reg [12:0]  address;
        reg [143:0] word;
        integer     lane;
        if (dut.u_buffer.st_wr_en && lane_errors(dut.u_buffer.st_wr_data) != 16'd0) begin
            address = dut.u_buffer.st_wr_addr;
            lane    = parity_lanes ? parity_words % 16 : 0;
            parity_words = parity_words + 1;
            @(negedge dut.core_clk);
            case (address[12:11])
                2'd0:    word = dut.u_buffer.u_store.g_row[0].u_ram.mem[address[10:0]];
                2'd1:    word = dut.u_buffer.u_store.g_row[1].u_ram.mem[address[10:0]];
                default: word = dut.u_buffer.u_store.g_row[2].u_ram.mem[address[10:0]];
            endcase
            if (lane != 0) begin
                word[128]        = ~word[128];
                word[128 + lane] = ~word[128 + lane];
                case (address[12:11])
                    2'd0:    dut.u_buffer.u_store.g_row[0].u_ram.mem[address[10:0]] = word;
                    2'd1:    dut.u_buffer.u_store.g_row[1].u_ram.mem[address[10:0]] = word;
                    default: dut.u_buffer.u_store.g_row[2].u_ram.mem[address[10:0]] = word;
                endcase
            end
            if (log_fd != 0)
                $fwrite(log_fd, "PINJ %0.3f %04x %04x\n", $realtime, address, lane_errors(word));
        end
    end
`endif

    // =========================================================================
    //  Egress handshake timing
    // =========================================================================
    // Per port, in core cycles: eg_req to eg_desc_valid, the descriptor to
    // the first eg_valid, and the gap between two grants of one frame when the
    // reader requested in every cycle between them. Late starts are counted
    // at the MAC. One EGT line per port goes to the capture at the end.
    //
    // Every frame that a MAC starts also gets an EGS line: the time of its
    // grant edge, the tx cycles from the grant to the frame header at the MAC
    // head and to the start, and the descriptor and first word times of the
    // descriptor that it answers. Descriptors are paired with starts in order
    // through a ring, which a core_clk or tx_clk reset empties, because a
    // reset can take a descriptor whose frame never starts.
`ifndef ATW_NETLIST
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_egress_timing
            integer cycle, request_at, desc_at, grant_at;
            integer descriptors, desc_min, desc_max;
            integer firsts, first_max, first_at_max;
            integer gaps, gap_min, gap_max;
            integer late_starts;
            reg     requested;
            integer desc_last;
            integer ring_desc [0:63];
            integer ring_first [0:63];
            integer ring_written, ring_read;
            integer tx_cycle, tx_grant_at, tx_header_at;
            real    tx_grant_time;

            initial begin
                cycle        = 0;
                request_at   = -1;
                desc_at      = -1;
                grant_at     = -1;
                descriptors  = 0;
                desc_min     = 1000000;
                desc_max     = 0;
                firsts       = 0;
                first_max    = 0;
                first_at_max = 0;
                gaps         = 0;
                gap_min      = 1000000;
                gap_max      = 0;
                late_starts  = 0;
                requested    = 1'b0;
                desc_last    = -1;
                ring_written = 0;
                ring_read    = 0;
                tx_cycle     = 0;
                tx_grant_at  = -1;
                tx_header_at = -1;
                tx_grant_time = 0.0;
            end

            always @(posedge dut.core_clk) begin
                cycle = cycle + 1;
                if (dut.rst_core) begin
                    request_at = -1;
                    desc_at    = -1;
                    grant_at   = -1;
                end else begin
                    if (dut.u_buffer.eg_req[port])
                        request_at = cycle;
                    if (dut.u_buffer.eg_desc_valid[port])
                        desc_last = request_at >= 0 ? cycle - request_at : -1;
                    if (dut.u_buffer.eg_desc_valid[port] && request_at >= 0) begin
                        descriptors = descriptors + 1;
                        if (cycle - request_at < desc_min) desc_min = cycle - request_at;
                        if (cycle - request_at > desc_max) desc_max = cycle - request_at;
                    end
                    if (dut.u_buffer.eg_desc_valid[port] || dut.u_buffer.eg_none[port])
                        request_at = -1;
                    if (dut.u_buffer.eg_desc_valid[port]) begin
                        desc_at  = cycle;
                        grant_at = -1;
                    end
                    if (dut.u_buffer.eg_valid[port] && desc_at >= 0) begin
                        firsts = firsts + 1;
                        if (cycle - desc_at > first_max) begin
                            first_max    = cycle - desc_at;
                            first_at_max = 0;
                        end
                        if (cycle - desc_at == first_max)
                            first_at_max = first_at_max + 1;
                        if (ring_written - ring_read < 64) begin
                            ring_desc[ring_written % 64]  = desc_last;
                            ring_first[ring_written % 64] = cycle - desc_at;
                            ring_written = ring_written + 1;
                        end
                        desc_at = -1;
                    end

                    // a grant gap counts only while the reader kept requesting
                    if (dut.u_buffer.grant[port]) begin
                        if (grant_at >= 0 && requested) begin
                            gaps = gaps + 1;
                            if (cycle - grant_at < gap_min) gap_min = cycle - grant_at;
                            if (cycle - grant_at > gap_max) gap_max = cycle - grant_at;
                        end
                        grant_at  = cycle;
                        requested = 1'b1;
                    end else if (!dut.u_buffer.rd_req[port]) begin
                        requested = 1'b0;
                    end
                end
            end

            always @(posedge dut.u_egress.g_port[port].u_port.tx_clk)
                if (dut.u_egress.g_port[port].u_port.late_start)
                    late_starts = late_starts + 1;

            // start of each frame against its grant, in tx cycles
            always @(posedge dut.u_egress.g_port[port].u_port.tx_clk) begin : start_timing
                integer desc_value, first_value;
                tx_cycle = tx_cycle + 1;
                if (dut.rst_core || dut.u_egress.g_port[port].u_port.u_mac.mac_rst) begin
                    ring_read   = ring_written;
                    tx_grant_at = -1;
                end else begin
                    if (dut.u_egress.g_port[port].u_port.u_mac.grant) begin
                        tx_grant_at   = tx_cycle;
                        tx_grant_time = $realtime;
                        tx_header_at  = -1;
                    end
                    if (dut.u_egress.g_port[port].u_port.u_mac.outstanding &&
                        dut.u_egress.g_port[port].u_port.u_mac.head_header &&
                        !dut.u_egress.g_port[port].u_port.u_mac.head_none && tx_header_at < 0)
                        tx_header_at = tx_cycle;
                    if (dut.u_egress.g_port[port].u_port.u_mac.start && tx_grant_at >= 0) begin
                        desc_value  = -1;
                        first_value = -1;
                        if (ring_read < ring_written) begin
                            desc_value  = ring_desc[ring_read % 64];
                            first_value = ring_first[ring_read % 64];
                            ring_read   = ring_read + 1;
                        end
                        if (log_fd != 0)
                            $fwrite(log_fd, "EGS %0d %0.3f %0d %0d %0d %0d\n", port, tx_grant_time,
                                    tx_header_at - tx_grant_at, tx_cycle - tx_grant_at,
                                    desc_value, first_value);
                    end
                end
            end

            task write_timing;
                $fwrite(log_fd, "EGT %0d desc %0d %0d %0d first %0d %0d %0d gaps %0d %0d %0d late %0d\n",
                        port, descriptors, descriptors ? desc_min : 0, desc_max,
                        firsts, first_max, first_at_max,
                        gaps, gaps ? gap_min : 0, gap_max, late_starts);
            endtask
        end
    endgenerate
`endif

    // =========================================================================
    //  Class queue log
    // =========================================================================
    // Under the plusarg atw_queue_log every port logs the copies written into
    // its class queues (QENQ), the classes that its scheduler serves (QDEQ),
    // its answers of no frame (QNONE) and the changes of its flush register
    // (QFLUSH). The lines carry the port's own core cycle count, because the
    // class 3 check counts head entry fills in cycles.
`ifndef ATW_NETLIST
    reg queue_log_on;

    initial queue_log_on = $test$plusargs("atw_queue_log");

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_queue_log
            integer queue_cycle;
            reg     flush_seen;
            reg     deciding;
            reg [1:0]  decided_class;
            reg [65:0] decided_entry;

            initial begin
                queue_cycle = 0;
                flush_seen  = 1'b1;
            end

            always @(posedge dut.core_clk) begin
                queue_cycle   = queue_cycle + 1;
                deciding      = dut.u_buffer.g_port[port].u_port.state == 3'd1 &&
                                dut.u_buffer.g_port[port].u_port.serve;
                decided_class = dut.u_buffer.g_port[port].u_port.serve_class;
                decided_entry = dut.u_buffer.g_port[port].u_port.head_ram[decided_class];
                if (log_fd != 0 && queue_log_on) begin
                    if (dut.u_buffer.g_port[port].u_port.flush_r !== flush_seen &&
                        dut.u_buffer.g_port[port].u_port.flush_r !== 1'bx) begin
                        flush_seen = dut.u_buffer.g_port[port].u_port.flush_r;
                        $fwrite(log_fd, "QFLUSH %0.3f %0d %0d %0d\n", $realtime, queue_cycle, port,
                                flush_seen);
                    end
                    if (!dut.rst_core && dut.u_buffer.g_port[port].u_port.enq_r === 1'b1 &&
                        dut.u_buffer.g_port[port].u_port.flush_r === 1'b0)
                        $fwrite(log_fd, "QENQ %0.3f %0d %0d %0d %0d %0d\n", $realtime, queue_cycle, port,
                                dut.u_buffer.g_port[port].u_port.enq_class_r,
                                dut.u_buffer.g_port[port].u_port.enq_entry_r[25:23],
                                dut.u_buffer.g_port[port].u_port.enq_entry_r[22:11]);
                    if (!dut.rst_core && deciding === 1'b1)
                        $fwrite(log_fd, "QDEQ %0.3f %0d %0d %0d %0d %0d\n", $realtime, queue_cycle, port,
                                decided_class, decided_entry[25:23], decided_entry[22:11]);
                    if (!dut.rst_core && dut.u_buffer.g_port[port].u_port.answer_none === 1'b1 &&
                        dut.u_buffer.g_port[port].u_port.flush_r === 1'b0)
                        $fwrite(log_fd, "QNONE %0.3f %0d %0d\n", $realtime, queue_cycle, port);
                end
            end
        end
    endgenerate
`endif

    // =========================================================================
    //  Reference clock and PPS
    // =========================================================================
    real ref_ppm;
    real ref_next;
    real ref_stop_until;

    initial begin
        ref_clk_25     = 1'b0;
        pps_in         = 1'b0;
        ref_ppm        = 0.0;
        ref_next       = 0.0;
        ref_stop_until = -1.0;
    end

    // A stopped reference stays low, so that PLL A loses lock and relocks
    // once it runs again
    always begin
        ref_next = ref_next + 20.0 / (1.0 + 1.0e-6 * ref_ppm);
        #(ref_next - $realtime);
        if ($realtime < ref_stop_until) begin
            ref_clk_25 = 1'b0;
            #(ref_stop_until - $realtime);
            ref_next = $realtime;
        end else
            ref_clk_25 = ~ref_clk_25;
    end

    // =========================================================================
    //  Transmit activity
    // =========================================================================
    real last_tx_activity;

    task update_activity;
        begin
            last_tx_activity = g_phy[0].u_phy.last_activity;
            if (g_phy[1].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[1].u_phy.last_activity;
            if (g_phy[2].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[2].u_phy.last_activity;
            if (g_phy[3].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[3].u_phy.last_activity;
            if (g_phy[4].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[4].u_phy.last_activity;
            if (g_phy[5].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[5].u_phy.last_activity;
            if (g_phy[6].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[6].u_phy.last_activity;
            if (g_phy[7].u_phy.last_activity > last_tx_activity) last_tx_activity = g_phy[7].u_phy.last_activity;
        end
    endtask

    // =========================================================================
    //  Host program
    // =========================================================================
    reg [8*16-1:0] command;
    reg [8*64-1:0] label;
    integer        count;
    integer        value;
    integer        address;
    integer        data;
    integer        mask;
    integer        expected_status;
    integer        index;
    real           real_value;
    real           deadline;
    real           time_base;
    reg            xcheck_on;
    reg            xcheck_reported;
    reg [3:0]      status;
    reg [31:0]     rdata;
    reg            all_done;
    reg [8*512-1:0] path;

    task access(input write, input [15:0] addr, input [31:0] wdata, output [3:0] st, output [31:0] rd);
        begin
            u_fx3.host_access(write, addr, wdata, 100000.0, st, rd);
            $fwrite(log_fd, "REG %0.3f %0s %04x %08x %0x\n", $realtime, write ? "W" : "R",
                    addr, write ? wdata : rd, st);
        end
    endtask

    task pps_pulse(input real at_ns);
        begin
            if (at_ns > $realtime)
                #(at_ns - $realtime);
            pps_edge;
        end
    endtask

    // PPS pin level, logged at every rise and fall
    task pps_level(input level);
        begin
            if (level && !pps_in)
                $fwrite(log_fd, "PPS %0.3f\n", $realtime);
            else if (!level && pps_in)
                $fwrite(log_fd, "PPSL %0.3f\n", $realtime);
            pps_in = level;
        end
    endtask

    // one 1 us PPS pulse from now
    task pps_edge;
        begin
            pps_level(1'b1);
            #(1000.0);
            pps_level(1'b0);
        end
    endtask

    task finish_run;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                case (index)
                    0: g_phy[0].u_phy.flush;
                    1: g_phy[1].u_phy.flush;
                    2: g_phy[2].u_phy.flush;
                    3: g_phy[3].u_phy.flush;
                    4: g_phy[4].u_phy.flush;
                    5: g_phy[5].u_phy.flush;
                    6: g_phy[6].u_phy.flush;
                    default: g_phy[7].u_phy.flush;
                endcase
            end
            u_mdio0.write_timing;
            u_mdio1.write_timing;
            u_fx3.write_commits;
            errors = errors + gray_errors + reset_errors + u_fx3.errors + u_mdio0.errors + u_mdio1.errors
                   + g_phy[0].u_phy.errors + g_phy[1].u_phy.errors
                   + g_phy[2].u_phy.errors + g_phy[3].u_phy.errors
                   + g_phy[4].u_phy.errors + g_phy[5].u_phy.errors
                   + g_phy[6].u_phy.errors + g_phy[7].u_phy.errors;
`ifndef ATW_NETLIST
            g_egress_timing[0].write_timing;
            g_egress_timing[1].write_timing;
            g_egress_timing[2].write_timing;
            g_egress_timing[3].write_timing;
            g_egress_timing[4].write_timing;
            g_egress_timing[5].write_timing;
            g_egress_timing[6].write_timing;
            g_egress_timing[7].write_timing;
`endif
            $fwrite(log_fd, "GRAY %0d %0d\n", gray_checks, gray_errors);
            $fwrite(log_fd, "REPORTS %0d %0d\n", u_fx3.reports, u_fx3.sequence_gaps);
`ifndef ATW_NETLIST
            $fwrite(log_fd, "DDROP %0d %0d\n", digest_drop_sources, digest_drop_pulses);
`endif
            $fwrite(log_fd, "END %0.3f %0d\n", $realtime, errors);
            $fclose(log_fd);
            $display("TB_RESULT %0s errors=%0d time_ns=%0.1f gray_checks=%0d",
                     errors == 0 ? "PASS" : "FAIL", errors, $realtime, gray_checks);
            $finish;

            // $finish takes effect at the end of the time step, so the
            // calling process must not run on in zero time meanwhile.
            forever #(1000.0);
        end
    endtask

    initial begin
        log_fd    = 0;
        time_base = 0.0;
        $sformat(path, "%0s/capture.txt", case_dir);
        log_fd = $fopen(path, "w");
        u_fx3.log_fd = log_fd;
        u_mdio0.log_fd = log_fd;
        u_mdio1.log_fd = log_fd;
        $sformat(path, "%0s/phy0.txt", case_dir);
        g_phy[0].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy1.txt", case_dir);
        g_phy[1].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy2.txt", case_dir);
        g_phy[2].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy3.txt", case_dir);
        g_phy[3].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy4.txt", case_dir);
        g_phy[4].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy5.txt", case_dir);
        g_phy[5].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy6.txt", case_dir);
        g_phy[6].u_phy.start(path, log_fd);
        $sformat(path, "%0s/phy7.txt", case_dir);
        g_phy[7].u_phy.start(path, log_fd);
        $sformat(path, "%0s/host.txt", case_dir);
        host_fd = $fopen(path, "r");
        if (host_fd == 0) begin
            report_error("cannot open host program");
            finish_run;
        end

        forever begin
            count = $fscanf(host_fd, "%s", command);
            if (count != 1) begin
                report_error("host program ends without END");
                finish_run;
            end

            // configuration
            if (command == "REFPPM") begin
                count = $fscanf(host_fd, "%f", ref_ppm);
            end else if (command == "FX3PPM") begin
                count = $fscanf(host_fd, "%f", real_value);
                u_fx3.ppm_offset = real_value;
            end else if (command == "FX3") begin
                count = $fscanf(host_fd, "%s %d", label, value);
                if (label == "threshold")      u_fx3.report_threshold = value;
                else if (label == "depth")     u_fx3.report_depth     = value;
                else if (label == "latency")   u_fx3.flag_latency     = value;
                else if (label == "drain")     u_fx3.drain_on         = value[0];
                else if (label == "boot_ns")   u_fx3.boot_ns          = value;
                else if (label == "packet")    u_fx3.packet_words     = value;
                else report_error("unknown FX3 setting");

            // register access
            end else if (command == "W" || command == "WS") begin
                expected_status = 0;
                if (command == "W")
                    count = $fscanf(host_fd, "%h %h", address, data);
                else
                    count = $fscanf(host_fd, "%h %h %h", address, data, expected_status);
                access(1'b1, address[15:0], data, status, rdata);
                if (status != expected_status[3:0])
                    report_error("register write status");
            end else if (command == "WA") begin
                // a write whose response a reset may abandon or answer with 0xD
                count = $fscanf(host_fd, "%h %h", address, data);
                u_fx3.host_access(1'b1, address[15:0], data, 20000.0, status, rdata);
                $fwrite(log_fd, "REG %0.3f W %04x %08x %0x\n", $realtime, address[15:0], data, status);
            end else if (command == "WN") begin
                // a write sent without waiting for its response, so that the
                // next command is already queued when a bridge reset ends
                count = $fscanf(host_fd, "%h %h", address, data);
                u_fx3.host_post(1'b1, address[15:0], data);
                $fwrite(log_fd, "REG %0.3f W %04x %08x f\n", $realtime, address[15:0], data);
            end else if (command == "R" || command == "RS") begin
                expected_status = 0;
                if (command == "R")
                    count = $fscanf(host_fd, "%h %h %h", address, data, mask);
                else begin
                    count = $fscanf(host_fd, "%h %h", address, expected_status);
                    data = 0;
                    mask = 0;
                end
                access(1'b0, address[15:0], 32'h0, status, rdata);
                if (status != expected_status[3:0])
                    report_error("register read status");
                else if ((rdata & mask) != (data & mask))
                    report_error("register read value");
            end else if (command == "CTR") begin
                count = $fscanf(host_fd, "%h %s", address, label);
                access(1'b0, address[15:0], 32'h0, status, rdata);
                $fwrite(log_fd, "CTR %0s %0d %0x\n", label, rdata, status);
                if (status != 4'h0)
                    report_error("counter read status");
            end else if (command == "POLL") begin
                count = $fscanf(host_fd, "%h %h %h %f", address, data, mask, real_value);
                deadline = $realtime + real_value;
                status   = 4'hF;
                rdata    = ~data;
                while ((status != 4'h0 || (rdata & mask) != (data & mask)) && $realtime < deadline) begin
                    access(1'b0, address[15:0], 32'h0, status, rdata);
                    if (status != 4'h0)
                        #(1000.0);
                end
                if (status != 4'h0 || (rdata & mask) != (data & mask))
                    report_error("register poll timed out");

            // time
            end else if (command == "WAITNS") begin
                count = $fscanf(host_fd, "%f", real_value);
                #(real_value);
            end else if (command == "AT") begin
                count = $fscanf(host_fd, "%f", real_value);
                if (time_base + real_value > $realtime)
                    #(time_base + real_value - $realtime);
            end else if (command == "IDLE") begin
                count = $fscanf(host_fd, "%f", real_value);
                all_done = 1'b0;
                while (!all_done) begin
                    #(100.0);
                    update_activity;
                    all_done = (g_phy[0].u_phy.stim_done || g_phy[0].u_phy.waiting) &&
                               (g_phy[1].u_phy.stim_done || g_phy[1].u_phy.waiting) &&
                               (g_phy[2].u_phy.stim_done || g_phy[2].u_phy.waiting) &&
                               (g_phy[3].u_phy.stim_done || g_phy[3].u_phy.waiting) &&
                               (g_phy[4].u_phy.stim_done || g_phy[4].u_phy.waiting) &&
                               (g_phy[5].u_phy.stim_done || g_phy[5].u_phy.waiting) &&
                               (g_phy[6].u_phy.stim_done || g_phy[6].u_phy.waiting) &&
                               (g_phy[7].u_phy.stim_done || g_phy[7].u_phy.waiting) &&
                               ($realtime - last_tx_activity > real_value) &&
                               (!u_fx3.drain_on ||
                                (u_fx3.report_written == u_fx3.report_taken &&
                                 $realtime - u_fx3.last_report_take > real_value));
                end
            end else if (command == "SET") begin
                count = $fscanf(host_fd, "%d", value);
                tb_events[value] = 1'b1;
                if (value == 255)
                    time_base = $realtime;
            end else if (command == "WAIT") begin
                count = $fscanf(host_fd, "%d", value);
                wait (tb_events[value] == 1'b1);

            // board events
            end else if (command == "PPS") begin
                count = $fscanf(host_fd, "%f", real_value);
                pps_level(1'b1);
                #(real_value);
                pps_level(1'b0);
            end else if (command == "PPSPIN") begin
                // the pin held at a level while the host goes on
                count = $fscanf(host_fd, "%d", value);
                pps_level(value[0]);
            end else if (command == "REFSTOP") begin
                count = $fscanf(host_fd, "%f", real_value);
                ref_stop_until = $realtime + real_value;
                $fwrite(log_fd, "REFSTOP %0.3f %0.3f\n", $realtime, real_value);
            end else if (command == "PPSAT") begin
                // a PPS pulse at a time from the start of traffic, while the
                // host goes on
                count = $fscanf(host_fd, "%f", real_value);
                fork
                    pps_pulse(time_base + real_value);
                join_none
            end else if (command == "STALL") begin
                count = $fscanf(host_fd, "%f", real_value);
                u_fx3.drain_on = 1'b0;
                $fwrite(log_fd, "STALL %0.3f %0.3f\n", $realtime, real_value);
                #(real_value);
                u_fx3.drain_on = 1'b1;
            end else if (command == "DRAIN") begin
                count = $fscanf(host_fd, "%d", value);
                u_fx3.drain_on = value[0];
                $fwrite(log_fd, "DRAIN %0.3f %0d\n", $realtime, value);
            end else if (command == "MEET") begin
                // A read and a clear of one counter, again and again until
                // each has met an increment in its visit cycle. A loop left
                // open goes on at the next MEET of the same counter, so that
                // other commands can run between its parts, and only its
                // last part logs the loop.
                count = $fscanf(host_fd, "%h %d %d", address, value, meet_open);
                if (count != 3)
                    report_error("MEET without its counter, tries and open flag");
                if (meet_address != 16'hFFFF && address[15:0] != meet_address)
                    report_error("MEET of another counter while a loop is open");
                if (address[15:0] != meet_address) begin
                    meet_address   = address[15:0];
                    meet_read_met  = 1'b0;
                    meet_clear_met = 1'b0;
                    meet_tries     = 0;
                end
                for (index = 0; index < value && !(meet_read_met && meet_clear_met); index = index + 1) begin
                    if (!meet_read_met)
                        access(1'b0, address[15:0], 32'h0, status, rdata);
                    if (!meet_clear_met)
                        access(1'b1, address[15:0], 32'h0, status, rdata);
                end
                meet_tries = meet_tries + index;
                if (meet_open == 0) begin
                    $fwrite(log_fd, "MEET %0.3f %04x %0d %0d %0d\n", $realtime, address[15:0], meet_tries,
                            meet_read_met, meet_clear_met);
                    meet_address = 16'hFFFF;
                end
            end else if (command == "PPSWR") begin
                count = $fscanf(host_fd, "%d", value);
                pps_lead = value;
            end else if (command == "RBURST") begin
                // reads back to back, each either correct or abandoned (0xD)
                count = $fscanf(host_fd, "%h %h %h %d", address, data, mask, value);
                for (index = 0; index < value; index = index + 1) begin
                    access(1'b0, address[15:0], 32'h0, status, rdata);
                    if (status != 4'h0 && status != 4'hD)
                        report_error("register read status in a burst");
                    else if (status == 4'h0 && (rdata & mask) != (data & mask))
                        report_error("register read value in a burst");
                end
            end else if (command == "BAD") begin
                count = $fscanf(host_fd, "%d", value);
                u_fx3.host_bad(value, 200000.0);
            end else if (command == "RQUIET") begin
                // report words written since this line and left uncommitted,
                // none for a while
                count = $fscanf(host_fd, "%f", real_value);
                value = u_fx3.report_written;
                while (u_fx3.report_written == value || u_fx3.report_written == u_fx3.report_committed ||
                       $realtime - u_fx3.last_word_time < real_value)
                    #(10.0);
                $fwrite(log_fd, "NOTE %0.3f reports_quiet\n", $realtime);
            end else if (command == "IFSTOP") begin
                count = $fscanf(host_fd, "%d", value);
                u_fx3.stop_clock(value);
            end else if (command == "XCHECK") begin
                xcheck_on = 1'b1;
                $fwrite(log_fd, "NOTE %0.3f output_check_on\n", $realtime);
            end else if (command == "NOTE") begin
                count = $fscanf(host_fd, "%s", label);
                $fwrite(log_fd, "NOTE %0.3f %0s\n", $realtime, label);
            end else if (command == "END") begin
                if (meet_address != 16'hFFFF)
                    report_error("MEET loop left open at the end");
                finish_run;
            end else begin
                report_error("unknown host command");
                finish_run;
            end
        end
    end

    // =========================================================================
    //  Known outputs
    // =========================================================================
    // Once enabled, every output of the top that is not a bidirectional data
    // pin must be 0 or 1 at every sample.
    initial begin
        xcheck_on       = 1'b0;
        xcheck_reported = 1'b0;
    end

    // +xcheck_demo drives X onto one output for 100 ns to show the check firing
    initial
        if ($test$plusargs("xcheck_demo")) begin
            wait (xcheck_on);
            #(1000.0);
            force fx3_slwr_n = 1'bx;
            #(100.0);
            release fx3_slwr_n;
        end

    always #(3.7) begin
        if (xcheck_on && !xcheck_reported &&
            ^{rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, fx3_slcs_n, fx3_slwr_n,
              fx3_slrd_n, fx3_sloe_n, fx3_pktend_n, fx3_a, fx3_reset_n} === 1'bx) begin
            report_error("unknown value on a top-level output");
            $fwrite(log_fd, "XVAL %0.3f txc %b ctl %b txd %h mdc %b prst %b fx3 %b%b%b%b%b %b %b\n",
                    $realtime, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, fx3_slcs_n,
                    fx3_slwr_n, fx3_slrd_n, fx3_sloe_n, fx3_pktend_n, fx3_a, fx3_reset_n);
            xcheck_reported = 1'b1;
        end
    end

    // =========================================================================
    //  Watchdog
    // =========================================================================
    initial begin
        #(1.0);
        #(timeout_ns);
        report_error("time-out");
        $display("TB_RESULT TIMEOUT");
        finish_run;
    end

endmodule
