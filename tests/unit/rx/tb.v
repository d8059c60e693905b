// =============================================================================
//  tb.v   Receive path unit testbench
// =============================================================================
`timescale 1ns/1ps
`include "atw_timing.vh"

module tb;

    // =====================================================================
    //  Script and results
    // =====================================================================
    localparam K_GOOD     = 0;
    localparam K_BAD_FCS  = 1;
    localparam K_RX_ER    = 2;
    localparam K_STOP_CLK = 3;

    // Clock offset of each PHY. A function, because the PHY models read it
    // at time 0, before any initial block of this module has run.
    function real ppm;
        input integer port;
        case (port)
            0:       ppm = -100.0;
            1:       ppm = 100.0;
            2:       ppm = -50.0;
            3:       ppm = 50.0;
            4:       ppm = 0.0;
            5:       ppm = 80.0;
            6:       ppm = -80.0;
            default: ppm = 30.0;
        endcase
    endfunction

    reg     start [0:7];
    reg     done [0:7];
    integer script_count [0:7];
    integer script_len  [0:4095];
    integer script_kind [0:4095];
    integer script_gap  [0:4095];
    reg     script_wait_present [0:4095];
    reg     script_stop_before [0:4095];
    integer script_preamble [0:4095];
    real    t_pin [0:4095];
    real    t_end [0:4095];
    reg     may_lose [0:4095];
    real    stop_ns;

    integer errors;
    reg [255:0] test;

    // =====================================================================
    //  Clocks and DUT
    // =====================================================================
    reg         core_clk;
    reg         por_core;
    reg         rst_core;
    reg         core_stopping = 1'b0;
    reg  [7:0]  cfg_port_enable;
    reg  [31:0] cycle_count;
    real        cycle_time [0:65535];

    wire [7:0]  rgmii_rxc;
    wire [7:0]  rgmii_rx_ctl;
    wire [31:0] rgmii_rxd;

    wire         ing_valid;
    wire         ing_sop;
    wire         ing_eop;
    wire [3:0]   ing_mod;
    wire [127:0] ing_data;
    wire [2:0]   ing_port;
    wire [11:0]  ing_len;
    wire [31:0]  ing_stamp;
    wire [7:0]   ev_rx_good;
    wire [7:0]   ev_rx_fcs_err;
    wire [7:0]   ev_rx_er;
    wire [7:0]   ev_rx_runt;
    wire [7:0]   ev_rx_oversize;
    wire [7:0]   ev_rx_truncated;
    wire [7:0]   ev_rx_overflow;
    wire [7:0]   rx_clk_present;
    wire         ev_rx_reset;
    wire [9:0]   ev_rx_reset_count;

    initial begin
        core_clk = 1'b0;
        forever #5.0 core_clk = ~core_clk;
    end

    always @(posedge core_clk) begin
        cycle_count <= cycle_count + 32'd1;
        cycle_time[(cycle_count + 32'd1) & 32'hFFFF] <= $realtime;
    end

    // The CONTROL hold that starts a core reset in the device also raises
    // core_stopping one cycle later, so the bench raises it one cycle after
    // rst_core.
    always @(posedge core_clk)
        core_stopping <= rst_core && !por_core;

    atw_rx_path dut (
        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_rxd       (rgmii_rxd),
        .core_clk        (core_clk),
        .por_core        (por_core),
        .rst_core        (rst_core),
        .core_stopping   (core_stopping),
        .cfg_port_enable (cfg_port_enable),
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

    genvar gp;
    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_phy
            tb_rgmii_phy #(.PORT(gp)) u_phy (
                .rxc    (rgmii_rxc[gp]),
                .rx_ctl (rgmii_rx_ctl[gp]),
                .rxd    (rgmii_rxd[4*gp +: 4])
            );
        end
    endgenerate

    // =====================================================================
    //  Frame contents
    // =====================================================================
    function [7:0] frame_byte;
        input integer port;
        input integer seq;
        input integer k;
        begin
            case (k)
                0, 6:    frame_byte = 8'h02;
                5:       frame_byte = port;
                11:      frame_byte = 8'h10 + port;
                12:      frame_byte = seq >> 8;
                13:      frame_byte = seq;
                1, 2, 3, 4, 7, 8, 9, 10: frame_byte = 8'h00;
                default: frame_byte = (seq * 7 + k * 13 + port * 29) & 8'hFF;
            endcase
        end
    endfunction

    function [31:0] crc_next;
        input [31:0] crc;
        input [7:0]  data;
        integer k;
        reg [31:0] c;
        begin
            c = crc;
            for (k = 0; k < 8; k = k + 1)
                c = (c[0] ^ data[k]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_next = c;
        end
    endfunction

    // Frames whose SFD falls inside a disturbance may be lost. A sweep
    // window runs from a frame before the PORT_ENABLE clear to 300 ns after
    // the bit is set again.
    localparam SWEEP_COUNT = 64;

    real    window_start;
    real    window_end;
    real    sweep_from [0:8*SWEEP_COUNT-1];
    real    sweep_to   [0:8*SWEEP_COUNT-1];
    integer sweep_windows [0:7];

    function lossy;
        input integer index;
        integer w;
        integer base;
        begin
            lossy = may_lose[index] ||
                    (t_pin[index] >= window_start && t_pin[index] <= window_end);
            base = (index / 512) * SWEEP_COUNT;
            for (w = 0; w < sweep_windows[index / 512]; w = w + 1)
                if (t_pin[index] >= sweep_from[base + w] - 700.0 &&
                    t_pin[index] <= sweep_to[base + w] + 300.0)
                    lossy = 1'b1;
        end
    endfunction

    function is_good;
        input integer index;
        begin
            is_good = (script_kind[index] == K_GOOD) &&
                      (script_len[index] >= 64) && (script_len[index] <= 2048);
        end
    endfunction

    // =====================================================================
    //  Ingress bus check
    // =====================================================================
    integer expect_next [0:7];
    integer received [0:7];
    integer word_index;
    integer frame_port;
    integer frame_len;
    integer frame_seq;
    integer k;
    integer gap_cycles;
    integer max_gap_waiting;
    reg     in_frame;
    reg [7:0] frame_data [0:4095];
    reg [31:0] frame_stamp;
    real    offset;
    real    offset_min;
    real    offset_max;
    real    offset_sum;
    integer offset_count;
    reg [6:0] committed_history [0:127];
    reg [6:0] taken_history [0:127];
    reg [6:0] taken [0:7];
    reg [55:0] committed_now;
    integer   h;
    reg     waiting;
    reg     blocked;
    reg     gap_blocked;

    initial begin
        for (k = 0; k < 8; k = k + 1) begin
            expect_next[k] = 0;
            received[k]    = 0;
        end
        in_frame        = 1'b0;
        gap_cycles      = 0;
        max_gap_waiting = 0;
        waiting         = 1'b0;
        blocked         = 1'b0;
        gap_blocked     = 1'b0;
        offset_min      = 1.0e9;
        offset_max      = -1.0e9;
        offset_sum      = 0.0;
        offset_count    = 0;
    end

    task check_frame;
        integer base;
        integer s;
        reg [7:0] want;
        begin
            frame_seq = {frame_data[12], frame_data[13]};
            base = frame_port * 512;
            if (frame_seq >= script_count[frame_port] || frame_seq < expect_next[frame_port]) begin
                $display("%t ERROR port %0d: unexpected frame seq %0d (next %0d)",
                         $realtime, frame_port, frame_seq, expect_next[frame_port]);
                errors = errors + 1;
            end else begin
                for (s = expect_next[frame_port]; s < frame_seq; s = s + 1)
                    if (is_good(base + s) && !lossy(base + s)) begin
                        $display("%t ERROR port %0d: frame %0d lost", $realtime, frame_port, s);
                        errors = errors + 1;
                    end
                expect_next[frame_port] = frame_seq + 1;
                if (!is_good(base + frame_seq)) begin
                    $display("%t ERROR port %0d: bad frame %0d forwarded", $realtime,
                             frame_port, frame_seq);
                    errors = errors + 1;
                end
                if (frame_len != script_len[base + frame_seq] - 4) begin
                    $display("%t ERROR port %0d frame %0d: length %0d, want %0d", $realtime,
                             frame_port, frame_seq, frame_len, script_len[base + frame_seq] - 4);
                    errors = errors + 1;
                end
                for (s = 0; s < word_index * 16; s = s + 1) begin
                    want = (s < frame_len) ? frame_byte(frame_port, frame_seq, s) : 8'h00;
                    if (frame_data[s] !== want) begin
                        $display("%t ERROR port %0d frame %0d byte %0d: %h, want %h",
                                 $realtime, frame_port, frame_seq, s, frame_data[s], want);
                        errors = errors + 1;
                        s = word_index * 16;
                    end
                end
                offset = cycle_time[frame_stamp & 32'hFFFF] - t_pin[base + frame_seq];
                if (offset < offset_min) offset_min = offset;
                if (offset > offset_max) offset_max = offset;
                offset_sum   = offset_sum + offset;
                offset_count = offset_count + 1;
                if (offset < `ATW_RX_STAMP_NS - 5.5 || offset > `ATW_RX_STAMP_NS + 5.5) begin
                    $display("%t ERROR port %0d frame %0d: stamp offset %0.2f ns",
                             $realtime, frame_port, frame_seq, offset);
                    errors = errors + 1;
                end
                received[frame_port] = received[frame_port] + 1;
            end
        end
    endtask

    always @(negedge core_clk) begin
        for (h = 15; h > 0; h = h - 1)
            for (k = 0; k < 8; k = k + 1) begin
                committed_history[16*k + h] = committed_history[16*k + h - 1];
                taken_history[16*k + h]     = taken_history[16*k + h - 1];
            end
        for (k = 0; k < 8; k = k + 1) begin
            committed_history[16*k] = committed_now[7*k +: 7];
            taken_history[16*k]     = taken[k];
        end

        if (por_core || rst_core) begin
            in_frame = 1'b0;
            waiting  = 1'b0;
        end else if (ing_valid) begin
            if (ing_sop) begin
                if (in_frame) begin
                    $display("%t ERROR sop inside a frame", $realtime);
                    errors = errors + 1;
                end
                if (waiting && !gap_blocked && gap_cycles > max_gap_waiting)
                    max_gap_waiting = gap_cycles;
                in_frame    = 1'b1;
                word_index  = 0;
                frame_port  = ing_port;
                frame_len   = ing_len;
                frame_stamp = ing_stamp;
            end else if (!in_frame) begin
                $display("%t ERROR word outside a frame", $realtime);
                errors = errors + 1;
            end
            if (ing_port != frame_port || ing_len != frame_len || ing_stamp != frame_stamp) begin
                $display("%t ERROR frame fields changed inside a frame", $realtime);
                errors = errors + 1;
            end
            for (k = 0; k < 16; k = k + 1)
                frame_data[word_index * 16 + k] = ing_data[8*k +: 8];
            word_index = word_index + 1;
            if (ing_eop) begin
                if (ing_mod != frame_len[3:0] || word_index != (frame_len + 15) / 16) begin
                    $display("%t ERROR eop at word %0d, mod %0d, len %0d", $realtime,
                             word_index, ing_mod, frame_len);
                    errors = errors + 1;
                end
                check_frame;
                in_frame   = 1'b0;
                gap_cycles = 0;
                gap_blocked = blocked;
                // A frame was waiting if the core had seen its commit ten
                // cycles before this word and the arbiter had not taken it
                // by five cycles before, when it became free.
                waiting = 1'b0;
                for (k = 0; k < 8; k = k + 1)
                    if (committed_history[16*k + 10] != taken_history[16*k + 5])
                        waiting = 1'b1;
            end
        end else begin
            if (in_frame) begin
                $display("%t ERROR idle cycle inside a frame", $realtime);
                errors = errors + 1;
            end
            gap_cycles = gap_cycles + 1;
            if (blocked)
                gap_blocked = 1'b1;
        end
    end

    // =====================================================================
    //  Event counts
    // =====================================================================
    integer count_good [0:7];
    integer count_fcs [0:7];
    integer count_rx_er [0:7];
    integer count_runt [0:7];
    integer count_oversize [0:7];
    integer count_truncated [0:7];
    integer count_overflow [0:7];
    integer e;

    initial
        for (e = 0; e < 8; e = e + 1) begin
            count_good[e] = 0; count_fcs[e] = 0; count_rx_er[e] = 0; count_runt[e] = 0;
            count_oversize[e] = 0; count_truncated[e] = 0; count_overflow[e] = 0;
        end

    always @(posedge core_clk)
        for (e = 0; e < 8; e = e + 1) begin
            if (ev_rx_good[e])      count_good[e]      = count_good[e] + 1;
            if (ev_rx_fcs_err[e])   count_fcs[e]       = count_fcs[e] + 1;
            if (ev_rx_er[e])        count_rx_er[e]     = count_rx_er[e] + 1;
            if (ev_rx_runt[e])      count_runt[e]      = count_runt[e] + 1;
            if (ev_rx_oversize[e])  count_oversize[e]  = count_oversize[e] + 1;
            if (ev_rx_truncated[e]) count_truncated[e] = count_truncated[e] + 1;
            if (ev_rx_overflow[e])  count_overflow[e]  = count_overflow[e] + 1;
        end

    // committed frames reported lost to a core reset, and good events that
    // the core had not yet seen as a commit when a reset began
    integer reset_lost;
    integer reset_reports;
    integer unseen_at_reset;
    reg [1:0] xfer_hold;

    initial begin
        reset_lost      = 0;
        reset_reports   = 0;
        unseen_at_reset = 0;
    end

    integer reset_age;
    integer latest_good;

    initial begin
        reset_age   = 0;
        latest_good = -1;
    end

    always @(posedge core_clk) begin
        reset_age = rst_core ? reset_age + 1 : 0;
        if (rst_core && ev_rx_good != 8'd0 && reset_age > latest_good)
            latest_good = reset_age;
    end

    always @(posedge core_clk)
        if (ev_rx_reset) begin
            reset_lost    = reset_lost + ev_rx_reset_count;
            reset_reports = reset_reports + 1;
        end

    task expect_count;
        input [8*12-1:0] name;
        input integer port;
        input integer got;
        input integer want;
        begin
            if (got != want) begin
                $display("ERROR port %0d: %0s events %0d, want %0d", port, name, got, want);
                errors = errors + 1;
            end
        end
    endtask

    // =====================================================================
    //  Counts and pointers at the end
    // =====================================================================
    // With every frame read, each count of the write side equals its copy
    // on the read side and the frame index equals the good events since
    // power-up, whatever resets and holds came between.
    reg pointers_due;

    initial pointers_due = 1'b0;

    task check_pointers;
        begin
            pointers_due = 1'b1;
            #1;
        end
    endtask

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_pointers
            always @(posedge pointers_due) begin
                if (dut.g_port[gp].u_port.u_mac.commit_count !== dut.g_port[gp].u_port.committed ||
                    dut.g_port[gp].u_port.u_mac.entry_count !== dut.g_port[gp].u_port.u_mac.commit_count[4:0] ||
                    dut.g_port[gp].u_port.u_mac.frame_index !== count_good[gp] % 32) begin
                    $display("ERROR port %0d: commit count %0d, read side %0d, entry count %0d, frame index %0d after %0d good events",
                             gp, dut.g_port[gp].u_port.u_mac.commit_count, dut.g_port[gp].u_port.committed,
                             dut.g_port[gp].u_port.u_mac.entry_count, dut.g_port[gp].u_port.u_mac.frame_index,
                             count_good[gp]);
                    errors = errors + 1;
                end
                if (dut.g_port[gp].u_port.u_mac.xfer_count !== dut.g_port[gp].u_port.xfer_done ||
                    dut.g_port[gp].u_port.u_mac.xfer_gray !== (dut.g_port[gp].u_port.xfer_done ^
                                                             (dut.g_port[gp].u_port.xfer_done >> 1))) begin
                    $display("ERROR port %0d: transfer count %0d, Gray %b, taken %0d", gp,
                             dut.g_port[gp].u_port.u_mac.xfer_count, dut.g_port[gp].u_port.u_mac.xfer_gray,
                             dut.g_port[gp].u_port.xfer_done);
                    errors = errors + 1;
                end
                if (dut.g_port[gp].u_port.u_mac.commit_ptr !== dut.g_port[gp].u_port.release_ptr ||
                    dut.g_port[gp].u_port.fetched !== dut.g_port[gp].u_port.committed ||
                    dut.g_port[gp].u_port.queued !== 2'd0) begin
                    $display("ERROR port %0d: committed pointer %0d, released %0d, fetched %0d of %0d, %0d queued",
                             gp, dut.g_port[gp].u_port.u_mac.commit_ptr, dut.g_port[gp].u_port.release_ptr,
                             dut.g_port[gp].u_port.fetched, dut.g_port[gp].u_port.committed,
                             dut.g_port[gp].u_port.queued);
                    errors = errors + 1;
                end
            end
        end
    endgenerate

    // =====================================================================
    //  Header queue
    // =====================================================================
    // The arbiter must never take a port whose queue is empty.
    localparam PENDING_LIMIT = 31;

    integer most_pending [0:7];

    initial
        for (e = 0; e < 8; e = e + 1)
            most_pending[e] = 0;

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_queue
            always @(*)
                committed_now[7*gp +: 7] = dut.g_port[gp].u_port.committed;

            always @(posedge core_clk or posedge rst_core)
                if (rst_core)
                    taken[gp] <= 7'd0;
                else if (dut.take[gp])
                    taken[gp] <= taken[gp] + 7'd1;

            // committed frames not yet fetched, as the MAC sees them at an SFD
            always @(posedge rgmii_rxc[gp])
                if (dut.g_port[gp].u_port.u_mac.sfd &&
                    dut.g_port[gp].u_port.u_mac.pending > most_pending[gp])
                    most_pending[gp] = dut.g_port[gp].u_port.u_mac.pending;

            always @(posedge core_clk)
                if (dut.take[gp] && dut.g_port[gp].u_port.queued == 2'd0) begin
                    $display("%t ERROR port %0d taken with no header queued", $realtime, gp);
                    errors = errors + 1;
                end
        end
    endgenerate

    // =====================================================================
    //  Clock return
    // =====================================================================
    // rx_clk_present must rise more than 10,260 ns and at most 10,280 ns
    // after the first rising RXC edge that follows a stop.
    real    t_back [0:7];
    real    delay;
    integer returns;

    initial returns = 0;

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_return
            reg  stopped;
            real t_last;

            initial begin
                stopped  = 1'b0;
                t_last   = 0.0;
                t_back[gp] = -1.0;
            end

            always @(posedge rgmii_rxc[gp]) begin
                if ($realtime - t_last > 1000.0 && t_last > 0.0)
                    t_back[gp] = $realtime;
                t_last = $realtime;
            end

            always @(posedge rx_clk_present[gp])
                if (t_back[gp] > 0.0) begin
                    delay = $realtime - t_back[gp];
                    $display("port %0d: rx_clk_present %0.1f ns after RXC returned", gp, delay);
                    returns = returns + 1;
                    if (delay <= 10255.0 || delay > 10285.0) begin
                        $display("%t ERROR port %0d: rx_clk_present came %0.1f ns after RXC",
                                 $realtime, gp, delay);
                        errors = errors + 1;
                    end
                    t_back[gp] = -1.0;
                end
        end
    endgenerate

    // The SFD of the frame after a stop must reach the MAC while the port
    // is held, or the held cases prove nothing.
    reg held_sfd;
    reg held_seen;

    initial begin
        held_sfd  = 1'b0;
        held_seen = 1'b0;
    end

    always @(posedge rgmii_rxc[5])
        if (dut.g_port[5].u_port.rx_sfd && t_back[5] > 0.0 && !held_seen) begin
            $display("port 5: SFD %0.1f ns after RXC returned, port hold %0d",
                     $realtime - t_back[5], dut.g_port[5].u_port.rx_rst);
            held_seen = 1'b1;
            held_sfd  = dut.g_port[5].u_port.rx_rst;
        end

    // =====================================================================
    //  PORT_ENABLE sweep
    // =====================================================================
    // Every port has its bit cleared for 40 core cycles every 163 cycles,
    // 64 times, in 64-byte traffic at line rate. The 1,630 ns spacing moves
    // each clear 286 ns further into the frame, and the clock offsets of
    // the PHYs move it across the RXC period. At the first edge that sees
    // the hold the MAC is sampled: a frame it has open there and does not
    // commit must count as truncated, and so must one whose SFD it takes
    // there.
    reg     sweep_go;
    integer sweep_index [0:7];
    integer sweep_cut [0:7];
    integer count_sfd [0:7];
    integer phase_bins [0:15];
    integer halt_edges;
    integer halt_commit;
    integer halt_word;
    integer halt_sfd;
    integer halt_open;
    integer b;

    initial begin
        sweep_go    = 1'b0;
        halt_edges  = 0;
        halt_commit = 0;
        halt_word   = 0;
        halt_sfd    = 0;
        halt_open   = 0;
        for (b = 0; b < 16; b = b + 1)
            phase_bins[b] = 0;
        for (b = 0; b < 8; b = b + 1) begin
            sweep_index[b]   = 0;
            sweep_windows[b] = 0;
            sweep_cut[b]     = 0;
            count_sfd[b]     = 0;
        end
    end

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_sweep
            integer n;
            real    rise_time;
            real    phase;
            reg     halt_last;

            initial begin
                rise_time = 0.0;
                halt_last = 1'b1;
                wait (sweep_go === 1'b1);
                #(290.0 * gp);
                for (n = 0; n < SWEEP_COUNT; n = n + 1) begin
                    sweep_index[gp] = n;
                    @(posedge core_clk);
                    cfg_port_enable[gp] <= 1'b0;
                    sweep_from[gp*SWEEP_COUNT + n] = $realtime;
                    repeat (40) @(posedge core_clk);
                    cfg_port_enable[gp] <= 1'b1;
                    sweep_to[gp*SWEEP_COUNT + n] = $realtime;
                    sweep_windows[gp] = n + 1;
                    repeat (122) @(posedge core_clk);
                end
            end

            always @(posedge core_clk)
                if (dut.g_port[gp].u_port.sfd_core)
                    count_sfd[gp] = count_sfd[gp] + 1;

            always @(posedge rgmii_rxc[gp])
                rise_time = $realtime;

            // phase of the hold against the last rising RXC edge
            always @(posedge dut.g_port[gp].u_port.hold)
                if (sweep_go) begin
                    phase = $realtime - rise_time;
                    b = $rtoi(2.0 * phase);
                    phase_bins[b > 15 ? 15 : b] = phase_bins[b > 15 ? 15 : b] + 1;
                end

            always @(posedge rgmii_rxc[gp]) begin
                if (sweep_go && dut.g_port[gp].u_port.rx_rst === 1'b1 && halt_last !== 1'b1) begin
                    halt_edges = halt_edges + 1;
                    if (dut.g_port[gp].u_port.u_mac.commit)
                        halt_commit = halt_commit + 1;
                    if (dut.g_port[gp].u_port.u_mac.word_xfer)
                        halt_word = halt_word + 1;
                    if (dut.g_port[gp].u_port.u_mac.ev_sfd)
                        halt_sfd = halt_sfd + 1;
                    if (dut.g_port[gp].u_port.u_mac.accepted &&
                        (dut.g_port[gp].u_port.u_mac.in_data || dut.g_port[gp].u_port.u_mac.in_end) &&
                        !dut.g_port[gp].u_port.u_mac.commit)
                        halt_open = halt_open + 1;
                    if ((dut.g_port[gp].u_port.u_mac.accepted &&
                         (dut.g_port[gp].u_port.u_mac.in_data || dut.g_port[gp].u_port.u_mac.in_end) &&
                         !dut.g_port[gp].u_port.u_mac.commit) || dut.g_port[gp].u_port.u_mac.ev_sfd)
                        sweep_cut[gp] = sweep_cut[gp] + 1;
                end
                halt_last = dut.g_port[gp].u_port.rx_rst;
            end
        end
    endgenerate

    // =====================================================================
    //  Gray crossings
    // =====================================================================
    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_gray
            tb_gray_check #(.WIDTH(2), .NAME("transfer")) u_transfer (
                .value (dut.g_port[gp].u_port.xfer_gray),
                .reset (dut.g_port[gp].u_port.rx_flush)
            );
            tb_gray_check #(.WIDTH(7), .NAME("consumed")) u_consumed (
                .value (dut.g_port[gp].u_port.consumed_gray),
                .reset (rst_core)
            );
            tb_gray_check #(.WIDTH(10), .NAME("read")) u_read (
                .value (dut.g_port[gp].u_port.read_gray),
                .reset (rst_core)
            );
        end
    endgenerate

    // =====================================================================
    //  Scripts
    // =====================================================================
    task fill_port;
        input integer port;
        input integer count;
        input integer len;
        integer f;
        begin
            script_count[port] = count;
            for (f = 0; f < count; f = f + 1) begin
                script_len[port * 512 + f]          = len;
                script_kind[port * 512 + f]         = K_GOOD;
                script_gap[port * 512 + f]          = 12;
                script_wait_present[port * 512 + f] = 1'b0;
                script_stop_before[port * 512 + f]  = 1'b0;
                script_preamble[port * 512 + f]     = 7;
            end
        end
    endtask

    integer p;
    integer f;
    integer frames;
    integer want_trunc [0:7];
    integer want_fcs [0:7];
    integer want_rx_er [0:7];
    integer want_runt [0:7];
    integer want_oversize [0:7];
    integer want_overflow [0:7];
    integer good_sent;
    integer good_total;
    integer good_min [0:7];
    real    t_timeout;
    real    backlog_ns;
    integer idle_cycles;

    initial begin
        errors = 0;
        if (!$value$plusargs("test=%s", test))
            test = "line64";
        stop_ns = 3000.0;
        for (p = 0; p < 8; p = p + 1) begin
            start[p] = 1'b0;
            done[p]  = 1'b0;
            want_trunc[p] = 0; want_fcs[p] = 0; want_rx_er[p] = 0; want_runt[p] = 0;
            want_oversize[p] = 0; want_overflow[p] = 0;
        end
        for (f = 0; f < 4096; f = f + 1) begin
            may_lose[f] = 1'b0;
            t_pin[f]    = 0.0;
        end
        frames       = 100;
        window_start = 1.0e12;
        window_end   = -1.0;

        // scripts
        for (p = 0; p < 8; p = p + 1)
            fill_port(p, frames, 64);
        if (test == "line65" || test == "graybad")
            for (p = 0; p < 8; p = p + 1)
                fill_port(p, frames, 65);
        if (test == "errors") begin
            for (f = 0; f < frames; f = f + 1) begin
                if (f % 10 == 5)
                    script_len[2*512 + f] = 2048;
                case (f % 6)
                    1: begin script_kind[2*512 + f] = K_BAD_FCS; want_fcs[2] = want_fcs[2] + 1; end
                    2: begin script_kind[2*512 + f] = K_RX_ER;   want_rx_er[2] = want_rx_er[2] + 1; end
                    3: begin script_len[2*512 + f]  = 40;        want_runt[2] = want_runt[2] + 1; end
                    4: begin script_len[2*512 + f]  = 2100;      want_oversize[2] = want_oversize[2] + 1; end
                    default: ;
                endcase
            end
            for (f = 0; f < frames; f = f + 1)
                script_len[3*512 + f] = 64 + (f * 37) % 1455;
        end
        if (test == "backlog1518" || test == "corereset1518")
            for (p = 0; p < 8; p = p + 1)
                fill_port(p, 20, 1518);
        backlog_ns = (test == "backlog1518") ? 80000.0 : 50000.0;
        // Worst round for port 0: it is served first with a long frame, then
        // ports 1 to 7 offer 2,048-byte frames committed at the same time and
        // then frames sized to be ready about 200 ns before each turn, while
        // port 0 sends 64-byte frames. No frame may be refused.
        if (test == "burst") begin
            fill_port(0, frames, 64);
            script_len[0] = 2040;
            for (p = 1; p < 8; p = p + 1) begin
                fill_port(p, 60, 64);
                script_len[p*512] = 2048;
            end
            script_len[1*512+1] = 1251; script_len[1*512+2] = 866; script_len[1*512+3] = 390; script_len[1*512+4] = 150;
            script_len[2*512+1] = 1350; script_len[2*512+2] = 836; script_len[2*512+3] = 353; script_len[2*512+4] = 132;
            script_len[3*512+1] = 1457; script_len[3*512+2] = 795; script_len[3*512+3] = 316; script_len[3*512+4] = 114;
            script_len[4*512+1] = 1572; script_len[4*512+2] = 744; script_len[4*512+3] = 278; script_len[4*512+4] = 98;
            script_len[5*512+1] = 1696; script_len[5*512+2] = 680; script_len[5*512+3] = 242; script_len[5*512+4] = 83;
            script_len[6*512+1] = 1830; script_len[6*512+2] = 601; script_len[6*512+3] = 207; script_len[6*512+4] = 70;
            script_len[7*512+1] = 1975; script_len[7*512+2] = 505; script_len[7*512+3] = 176; script_len[7*512+4] = 66;
        end
        // one port alone, so the arbiter takes it back to back
        if (test == "backlogone") begin
            for (p = 1; p < 8; p = p + 1)
                script_count[p] = 0;
            backlog_ns = 30000.0;
        end
        // The clock of port 5 stops in frame 10 and frames follow as soon as
        // it returns, so those inside the qualification window are refused.
        if (test == "clockreturn") begin
            script_kind[5*512 + 10] = K_STOP_CLK;
            for (f = 11; f < 40; f = f + 1)
                may_lose[5*512 + f] = 1'b1;
            want_trunc[5] = 1;
        end
        // The clock of port 4 stops right after the commit edge of frame 10.
        if (test == "commitstop")
            script_wait_present[4*512 + 11] = 1'b1;
        // The clock of port 5 stops in the gap after frame 10, and frame 11
        // starts with a two-byte preamble as it returns, so its SFD arrives
        // while the port is still held. Frame 12 waits for rx_clk_present.
        if (test == "heldstart" || test == "heldoff") begin
            script_stop_before[5*512 + 11]  = 1'b1;
            script_preamble[5*512 + 11]     = 2;
            may_lose[5*512 + 11]            = 1'b1;
            script_wait_present[5*512 + 12] = 1'b1;
            want_overflow[5] = (test == "heldstart") ? 1 : 0;
        end
        if (test == "disablesweep" || test == "disablebad")
            for (p = 0; p < 8; p = p + 1)
                fill_port(p, 200, 64);
        if (test == "clockstop") begin
            script_kind[5*512 + 10] = K_STOP_CLK;
            script_wait_present[5*512 + 11] = 1'b1;
            want_trunc[5] = 1;
        end

        // power-up
        cycle_count     = 32'd0;
        cfg_port_enable = 8'hFF;
        por_core        = 1'b1;
        rst_core        = 1'b1;
        #200;
        @(posedge core_clk) por_core <= 1'b0;
        repeat (4) @(posedge core_clk);
        rst_core <= 1'b0;
        wait (rx_clk_present == 8'hFF);
        repeat (20) @(posedge core_clk);
        for (p = 0; p < 8; p = p + 1)
            start[p] = 1'b1;

        // disturbances
        if (test == "commitstop") begin
            // the falling edge lets commit settle after frame 9's commit
            wait (dut.g_port[4].u_port.u_mac.frame_index == 6'd10);
            @(negedge rgmii_rxc[4]);
            wait (dut.g_port[4].u_port.u_mac.commit === 1'b1);
            @(posedge rgmii_rxc[4]);
            #1;
            g_phy[4].u_phy.clock_run = 1'b0;
            #(stop_ns);
            g_phy[4].u_phy.clock_run = 1'b1;
        end
        if (test == "portdisable") begin
            #20000;
            @(posedge dut.g_port[6].u_port.u_mac.ev_sfd);
            #200;
            window_start = $realtime - 1000.0;
            window_end   = 1.0e12;
            @(posedge core_clk) cfg_port_enable[6] <= 1'b0;
            #2000;
            @(posedge core_clk) cfg_port_enable[6] <= 1'b1;
            window_end = $realtime + 200.0;
            want_trunc[6] = 1;
        end
        if (test == "corecommit") begin
            #30000;
            window_start = $realtime - 2000.0;
            window_end   = 1.0e12;
            wait (dut.g_port[0].u_port.u_mac.commit === 1'b1);
            @(posedge rgmii_rxc[0]);
            @(posedge core_clk);
            unseen_at_reset = (dut.g_port[0].u_port.u_mac.commit_count -
                               dut.g_port[0].u_port.committed) & 127;
            rst_core <= 1'b1;
            repeat (64) @(posedge core_clk);
            rst_core <= 1'b0;
            window_end = $realtime + 200.0;
        end
        if (test == "corereset" || test == "corereset1518") begin
            #30000;
            // two frames back: the one cut and one committed but unread
            window_start = $realtime - ((test == "corereset1518") ? 26000.0 : 2000.0);
            window_end   = 1.0e12;
            @(posedge core_clk) rst_core <= 1'b1;
            repeat (64) @(posedge core_clk);
            rst_core <= 1'b0;
            window_end = $realtime + 200.0;
        end
        if (test == "backlog64" || test == "backlog1518" || test == "backlogone") begin
            #5000;
            window_start = $realtime;
            window_end   = 1.0e12;
            @(posedge core_clk);
            blocked = 1'b1;
            force dut.ready = 8'h00;
            #(backlog_ns);
            @(posedge core_clk);
            release dut.ready;
            blocked = 1'b0;
        end
        // PORT_ENABLE of port 5 clear from the clock stop until the clock is
        // present again
        if (test == "heldoff") begin
            wait (g_phy[5].u_phy.clock_run === 1'b0);
            @(posedge core_clk) cfg_port_enable[5] <= 1'b0;
            wait (rx_clk_present[5] === 1'b0);
            wait (rx_clk_present[5] === 1'b1);
            @(posedge core_clk) cfg_port_enable[5] <= 1'b1;
        end
        // core_clk stops taking port 0's RX FIFO transfers for 400 ns, so
        // the MAC reuses a slot and reloads its words before they are taken
        if (test == "disablesweep" || test == "disablebad") begin
            #5000;
            sweep_go = 1'b1;
        end
        // At the tenth clear of port 0 the entry and commit counts step by
        // one more, as a hold asserted into a commit edge could leave them.
        if (test == "disablebad") begin
            wait (sweep_index[0] == 9);
            @(posedge dut.g_port[0].u_port.rx_rst);
            @(posedge rgmii_rxc[0]);
            #1;
            force dut.g_port[0].u_port.u_mac.entry_count = dut.g_port[0].u_port.u_mac.entry_count + 5'd1;
            force dut.g_port[0].u_port.u_mac.commit_count = dut.g_port[0].u_port.u_mac.commit_count + 7'd1;
            #1;
            release dut.g_port[0].u_port.u_mac.entry_count;
            release dut.g_port[0].u_port.u_mac.commit_count;
        end
        if (test == "xferbad") begin
            #20000;
            xfer_hold = dut.g_port[0].u_port.xfer_done;
            force dut.g_port[0].u_port.xfer_done = xfer_hold;
            #400;
            release dut.g_port[0].u_port.xfer_done;
        end
        if (test == "graybad") begin
            #20000;
            force dut.g_port[0].u_port.xfer_gray = dut.g_port[0].u_port.xfer_gray ^ 2'b11;
            #100;
            release dut.g_port[0].u_port.xfer_gray;
        end

        // run out
        t_timeout = $realtime + 1500000.0;
        wait ((done[0] & done[1] & done[2] & done[3] & done[4] & done[5] &
               done[6] & done[7]) || $realtime > t_timeout);
        #2000;
        idle_cycles = 0;
        while (idle_cycles < 200 && $realtime < t_timeout) begin
            @(posedge core_clk);
            if (dut.ready == 8'd0 && !dut.u_arbiter.busy && !ing_valid)
                idle_cycles = idle_cycles + 1;
            else
                idle_cycles = 0;
        end

        // results
        for (p = 0; p < 8; p = p + 1) begin
            good_sent = 0;
            for (f = 0; f < script_count[p]; f = f + 1) begin
                if (is_good(p * 512 + f))
                    good_sent = good_sent + 1;
                if (f >= expect_next[p] && is_good(p * 512 + f) && !lossy(p * 512 + f)) begin
                    $display("ERROR port %0d: frame %0d never arrived", p, f);
                    errors = errors + 1;
                end
            end
            $display("port %0d: sent %0d good, received %0d, events good %0d fcs %0d rx_er %0d runt %0d oversize %0d truncated %0d overflow %0d",
                     p, good_sent, received[p], count_good[p], count_fcs[p], count_rx_er[p],
                     count_runt[p], count_oversize[p], count_truncated[p], count_overflow[p]);
            $display("port %0d: most frames pending at an SFD %0d", p, most_pending[p]);
            if (test == "backlogone" && p == 0) begin
                expect_count("good", p, count_good[p], received[p]);
                expect_count("overflow", p, count_overflow[p], good_sent - received[p]);
            end else if (test == "backlog64" || test == "backlog1518") begin
                expect_count("good", p, count_good[p], received[p]);
                expect_count("overflow", p, count_overflow[p], good_sent - received[p]);
                if (count_overflow[p] == 0) begin
                    $display("ERROR port %0d: the backlog never reached its limit", p);
                    errors = errors + 1;
                end
                if (test == "backlog64" && most_pending[p] != PENDING_LIMIT) begin
                    $display("ERROR port %0d: %0d frames pending at most, want the limit of %0d",
                             p, most_pending[p], PENDING_LIMIT);
                    errors = errors + 1;
                end
            end else if (test == "disablesweep" || test == "disablebad") begin
                expect_count("good", p, count_good[p], received[p]);
                expect_count("truncated", p, count_truncated[p], sweep_cut[p]);
                expect_count("sfd", p, count_sfd[p], count_good[p] + count_truncated[p]);
                if (received[p] < 100) begin
                    $display("ERROR port %0d: %0d frames received in the sweep, want 100 or more",
                             p, received[p]);
                    errors = errors + 1;
                end
            end else if ((test == "heldstart" || test == "heldoff") && p == 5) begin
                expect_count("good", p, count_good[p], good_sent - 1);
                expect_count("received", p, received[p], good_sent - 1);
                expect_count("overflow", p, count_overflow[p], want_overflow[p]);
                expect_count("truncated", p, count_truncated[p], 0);
                if (!held_sfd) begin
                    $display("ERROR port %0d: the SFD of frame 11 did not fall in the port hold", p);
                    errors = errors + 1;
                end
            end else if (test == "clockreturn" && p == 5) begin
                expect_count("good", p, count_good[p], received[p]);
                expect_count("overflow", p, count_overflow[p], good_sent - received[p]);
                expect_count("truncated", p, count_truncated[p], want_trunc[p]);
                if (count_overflow[p] == 0) begin
                    $display("ERROR port %0d: no frame fell in the window after the clock returned", p);
                    errors = errors + 1;
                end
            end else if (test != "corereset" && test != "corereset1518" &&
                         test != "corecommit" && test != "portdisable") begin
                expect_count("good", p, count_good[p], good_sent);
                expect_count("overflow", p, count_overflow[p], want_overflow[p]);
                expect_count("truncated", p, count_truncated[p], want_trunc[p]);
            end else begin
                if (count_good[p] < received[p]) begin
                    $display("ERROR port %0d: fewer good events than frames", p);
                    errors = errors + 1;
                end
                if (test == "portdisable")
                    expect_count("truncated", p, count_truncated[p], want_trunc[p]);
                if (test == "corereset1518")
                    expect_count("truncated", p, count_truncated[p], 1);
            end
            expect_count("fcs", p, count_fcs[p], want_fcs[p]);
            expect_count("rx_er", p, count_rx_er[p], want_rx_er[p]);
            expect_count("runt", p, count_runt[p], want_runt[p]);
            expect_count("oversize", p, count_oversize[p], want_oversize[p]);
        end
        // Counts and pointers of both sides agree once every frame is read.
        check_pointers;

        if (test == "disablesweep" || test == "disablebad") begin
            $display("sweep: %0d holds, first held edge at a commit %0d, a word transfer %0d, an SFD %0d, an open frame %0d",
                     halt_edges, halt_commit, halt_word, halt_sfd, halt_open);
            $display("sweep: hold after the last RXC edge, by 0.5 ns from 0 ns: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                     phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3],
                     phase_bins[4], phase_bins[5], phase_bins[6], phase_bins[7],
                     phase_bins[8], phase_bins[9], phase_bins[10], phase_bins[11],
                     phase_bins[12], phase_bins[13], phase_bins[14], phase_bins[15]);
            if (halt_edges != 8 * SWEEP_COUNT || halt_commit == 0 || halt_word == 0 ||
                halt_sfd == 0 || halt_open == 0) begin
                $display("ERROR the sweep missed a hold or a kind of edge");
                errors = errors + 1;
            end
            for (b = 0; b < 16; b = b + 1)
                if (phase_bins[b] == 0) begin
                    $display("ERROR no hold fell %0.1f to %0.1f ns after an RXC edge", 0.5 * b, 0.5 * b + 0.5);
                    errors = errors + 1;
                end
        end

        // Every good event is a frame on the bus or one reported lost.
        good_total = 0;
        for (p = 0; p < 8; p = p + 1)
            good_total = good_total + count_good[p] - received[p];
        $display("frames lost to core resets: %0d reported in %0d reports, %0d good events without a frame",
                 reset_lost, reset_reports, good_total);
        if (good_total != reset_lost) begin
            $display("ERROR %0d good events without a frame on the bus, %0d reported lost",
                     good_total, reset_lost);
            errors = errors + 1;
        end
        if (latest_good >= 0)
            $display("frames lost to core resets: latest good event %0d cycles into a reset", latest_good);
        if ((test == "corereset" || test == "corecommit") && reset_lost == 0) begin
            $display("ERROR the core reset discarded no committed frame");
            errors = errors + 1;
        end
        if (test == "corecommit") begin
            $display("port 0: %0d commits not yet seen by the core when the reset began", unseen_at_reset);
            if (unseen_at_reset < 1) begin
                $display("ERROR the reset did not meet a commit that the core had not seen");
                errors = errors + 1;
            end
        end
        if (offset_count > 0)
            $display("stamp offset over %0d frames: min %0.2f ns, mean %0.2f ns, max %0.2f ns",
                     offset_count, offset_min, offset_sum / offset_count, offset_max);
        $display("largest gap between frames while one waited: %0d idle cycles", max_gap_waiting);
        if (max_gap_waiting > 1) begin
            $display("ERROR more than one idle cycle between waiting frames");
            errors = errors + 1;
        end
        if ((test == "clockstop" || test == "clockreturn" || test == "commitstop" ||
             test == "heldstart" || test == "heldoff") && returns != 1) begin
            $display("ERROR %0d clock returns measured, want 1", returns);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0s", test);
        else
            $display("FAIL %0s with %0d errors", test, errors);
        $finish;
    end

endmodule

// =============================================================================
//  Gray crossing checker
// =============================================================================
module tb_gray_check #(
    parameter WIDTH = 7,
    parameter NAME  = "gray"
) (
    input wire [WIDTH-1:0] value,
    input wire             reset
);

    reg [WIDTH-1:0] last;
    integer ones;
    integer k;

    initial last = {WIDTH{1'b0}};

    always @(value) begin
        ones = 0;
        for (k = 0; k < WIDTH; k = k + 1)
            if (value[k] !== last[k])
                ones = ones + 1;
        if (!reset && ones > 1) begin
            $display("%t ERROR %0s pointer %m changed %0d bits: %b -> %b",
                     $realtime, NAME, ones, last, value);
            tb.errors = tb.errors + 1;
        end
        last = value;
    end

endmodule
