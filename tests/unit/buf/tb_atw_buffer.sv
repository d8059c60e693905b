// =============================================================================
//  tb_atw_buffer.sv   Unit testbench for the shared buffer
// =============================================================================
`timescale 1ns/1ps

module tb_atw_buffer;

    // =========================================================================
    //  Clocks and resets
    // =========================================================================
    reg core_clk = 1'b0;
    reg pkt_clk  = 1'b0;
    always #5.0  core_clk = ~core_clk;
    // slightly slow of 62.5 MHz so the two clocks drift
    always #8.03 pkt_clk  = ~pkt_clk;

    reg por_core = 1'b1;
    reg rst_core = 1'b1;
    reg por_pkt  = 1'b1;
    reg rst_pkt  = 1'b1;

    // The CONTROL hold that starts a core reset in the device also raises
    // core_stopping one cycle later, so the bench raises it one cycle after
    // rst_core.
    reg core_stopping = 1'b0;

    always @(posedge core_clk)
        core_stopping <= rst_core && !por_core;

    // =========================================================================
    //  DUT
    // =========================================================================
    reg          ing_valid = 1'b0;
    reg          ing_sop   = 1'b0;
    reg          ing_eop   = 1'b0;
    reg  [3:0]   ing_mod   = 4'd0;
    reg  [127:0] ing_data  = 128'd0;
    reg  [2:0]   ing_port  = 3'd0;
    reg  [11:0]  ing_len   = 12'd0;
    reg  [31:0]  ing_stamp = 32'd0;

    reg          lk_valid    = 1'b0;
    reg  [7:0]   lk_dest     = 8'd0;
    reg  [1:0]   lk_class    = 2'd0;
    reg          lk_flood    = 1'b0;
    reg          lk_notready = 1'b0;

    reg  [7:0]   eg_req   = 8'd0;
    reg  [7:0]   eg_ready = 8'd0;
    wire [7:0]   eg_desc_valid;
    wire [7:0]   eg_none;
    wire [95:0]  eg_len;
    wire [15:0]  eg_class;
    wire [23:0]  eg_in_port;
    wire [255:0] eg_stamp;
    wire [127:0] eg_qdepth;
    wire [7:0]   eg_valid;
    wire [7:0]   eg_sop;
    wire [7:0]   eg_eop;
    wire [31:0]  eg_mod;
    wire [1023:0] eg_data;
    wire [7:0]   eg_perr;
    wire         ing_head_valid;
    wire         ing_head_stored;
    wire [10:0]  ing_head_cell;
    wire [87:0]  eg_head;

    reg  [10:0]  cfg_reserve_cells = 11'd24;
    reg  [2:0]   cfg_alpha_shift   = 3'd1;
    reg  [11:0]  cfg_drr_quantum0  = 12'd1536;
    reg  [11:0]  cfg_drr_quantum1  = 12'd1536;
    reg  [11:0]  cfg_drr_quantum2  = 12'd1536;
    reg          cfg_parity_inject = 1'b0;

    wire [10:0]  free_cells;
    wire [87:0]  queue_cells;
    wire         ev_ing_nocell;
    wire         ev_ing_notready;
    wire [31:0]  ev_cong_drop;
    wire [7:0]   ev_queue_flush;
    wire [95:0]  ev_queue_flush_count;
    wire         ev_ing_reset;
    wire [9:0]   ev_ing_reset_count;

    atw_buffer dut (
        .core_clk (core_clk), .por_core (por_core), .rst_core (rst_core),
        .core_stopping (core_stopping),
        .pkt_clk (pkt_clk), .por_pkt (por_pkt), .rst_pkt (rst_pkt),
        .ing_valid (ing_valid), .ing_sop (ing_sop), .ing_eop (ing_eop),
        .ing_mod (ing_mod), .ing_data (ing_data), .ing_port (ing_port),
        .ing_len (ing_len), .ing_stamp (ing_stamp),
        .lk_valid (lk_valid), .lk_dest (lk_dest), .lk_class (lk_class),
        .lk_flood (lk_flood), .lk_notready (lk_notready),
        .eg_req (eg_req), .eg_desc_valid (eg_desc_valid), .eg_none (eg_none),
        .eg_len (eg_len), .eg_class (eg_class), .eg_in_port (eg_in_port),
        .eg_stamp (eg_stamp), .eg_qdepth (eg_qdepth),
        .eg_valid (eg_valid), .eg_ready (eg_ready), .eg_sop (eg_sop),
        .eg_eop (eg_eop), .eg_mod (eg_mod), .eg_data (eg_data), .eg_perr (eg_perr),
        .ing_head_valid (ing_head_valid), .ing_head_stored (ing_head_stored),
        .ing_head_cell (ing_head_cell), .eg_head (eg_head),
        .cfg_reserve_cells (cfg_reserve_cells), .cfg_alpha_shift (cfg_alpha_shift),
        .cfg_drr_quantum0 (cfg_drr_quantum0), .cfg_drr_quantum1 (cfg_drr_quantum1),
        .cfg_drr_quantum2 (cfg_drr_quantum2), .cfg_parity_inject (cfg_parity_inject),
        .free_cells (free_cells), .queue_cells (queue_cells),
        .ev_ing_nocell (ev_ing_nocell), .ev_ing_notready (ev_ing_notready),
        .ev_cong_drop (ev_cong_drop),
        .ev_queue_flush (ev_queue_flush), .ev_queue_flush_count (ev_queue_flush_count),
        .ev_ing_reset (ev_ing_reset), .ev_ing_reset_count (ev_ing_reset_count)
    );

    // =========================================================================
    //  Bookkeeping
    // =========================================================================
    localparam MAXF = 16384;

    // eg_req to eg_desc_valid, and eg_desc_valid to the first eg_valid, for
    // 2,044-byte frames and any quanta, which are scaled to 1,024 bytes or more
    localparam VISIT_BOUND = 3 * 2 + 1;
    localparam DESC_BOUND  = 1 + VISIT_BOUND + 7 + 2;
    // the scheduler alone: first visit by cycle 4, last by cycle 10
    localparam SCHED_BOUND = 1 + 3 + (VISIT_BOUND - 1) + 2;
    localparam WORD_BOUND = 14;

    // enqueue timing trials of the drr_timing test
    localparam TIMING_TRIALS = 60;

    integer errors = 0;
    integer cycle  = 0;

    reg [11:0] f_len   [0:MAXF-1];
    reg [2:0]  f_port  [0:MAXF-1];
    reg [7:0]  f_dest  [0:MAXF-1];
    reg [1:0]  f_class [0:MAXF-1];
    reg [31:0] f_stamp [0:MAXF-1];
    reg        f_nr    [0:MAXF-1];
    integer    f_copies [0:MAXF-1];
    integer    f_perr_word [0:MAXF-1];
    integer    nframes = 0;

    integer cnt_nocell   = 0;
    integer cnt_notready = 0;
    integer cnt_cong     = 0;
    integer cnt_cong_port [0:7];
    integer rx_frames    [0:7];
    integer rx_class     [0:7][0:3];
    integer rx_bytes_cls [0:3];
    integer rx_poisoned  = 0;
    integer rx_perr_words = 0;
    integer max_desc_lat = 0;
    integer max_word_lat = 0;
    integer max_word_gap = 0;
    integer i, j, k;

    // order log of port 0 for the scheduler test
    integer log_class [0:4095];
    integer log_n = 0;

    task fail(input [8*96-1:0] msg);
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR t=%0t cycle %0d: %0s", $time, cycle, msg);
        end
    endtask

    // A miss of the descriptor or visit bound is also counted on its own, so
    // that a test run with +expect=bound can tell it from every other error.
    integer bound_misses = 0;
    reg     expect_bound = 1'b0;

    task bound_miss(input [8*96-1:0] msg);
        begin
            bound_misses = bound_misses + 1;
            fail(msg);
        end
    endtask

    always @(posedge core_clk) cycle <= cycle + 1;

    function [127:0] pattern(input integer id, input integer w);
        pattern = {4{id[15:0], w[7:0], 8'hC3}};
    endfunction

    function integer popcount8(input [7:0] v);
        integer b;
        begin
            popcount8 = 0;
            for (b = 0; b < 8; b = b + 1)
                popcount8 = popcount8 + v[b];
        end
    endfunction

    // =========================================================================
    //  Parity lane move
    // =========================================================================
    // cfg_parity_inject reaches byte 0 only. With move_lanes set, the error of
    // the k-th injected word is moved to lane k mod 16 in its row's RAM once
    // the word has been written, so that a test can hit every lane of every
    // row. The lanes found in error after the move are kept per row.
    reg        move_lanes     = 1'b0;
    integer    injected_words = 0;
    reg [15:0] lanes_hit [0:2];

    initial begin
        lanes_hit[0] = 16'd0;
        lanes_hit[1] = 16'd0;
        lanes_hit[2] = 16'd0;
    end

    function [15:0] lane_errors(input [143:0] word);
        integer lane;
        begin
            for (lane = 0; lane < 16; lane = lane + 1)
                lane_errors[lane] = ^word[8*lane +: 8] ^ word[128 + lane];
        end
    endfunction

    always @(posedge core_clk) begin : lane_move
        reg [12:0]  address;
        reg [143:0] word;
        integer     lane;
        if (dut.st_wr_en && lane_errors(dut.st_wr_data) != 16'd0) begin
            address = dut.st_wr_addr;
            lane    = move_lanes ? injected_words % 16 : 0;
            injected_words = injected_words + 1;

            // the write lands at this edge, so the RAM is changed half a cycle later
            @(negedge core_clk);
            case (address[12:11])
                2'd0:    word = dut.u_store.g_row[0].u_ram.mem[address[10:0]];
                2'd1:    word = dut.u_store.g_row[1].u_ram.mem[address[10:0]];
                default: word = dut.u_store.g_row[2].u_ram.mem[address[10:0]];
            endcase
            if (lane != 0) begin
                word[128]        = ~word[128];
                word[128 + lane] = ~word[128 + lane];
                case (address[12:11])
                    2'd0:    dut.u_store.g_row[0].u_ram.mem[address[10:0]] = word;
                    2'd1:    dut.u_store.g_row[1].u_ram.mem[address[10:0]] = word;
                    default: dut.u_store.g_row[2].u_ram.mem[address[10:0]] = word;
                endcase
            end
            if (address[12:11] < 2'd3)
                lanes_hit[address[12:11]] = lanes_hit[address[12:11]] | lane_errors(word);
        end
    end

    // =========================================================================
    //  Ingress driver
    // =========================================================================
    reg stop_ingress = 1'b0;
    reg refused_edge = 1'b0;

    task send_frame(input integer port, input integer len, input [7:0] dest,
                    input integer cls, input integer gap, input integer inject_word);
        integer id, w, words;
        begin
            id = nframes;
            nframes = nframes + 1;
            f_len[id]   = len;
            f_port[id]  = port;
            f_dest[id]  = dest;
            f_class[id] = cls;
            f_stamp[id] = $random;
            f_nr[id]    = 1'b0;
            f_copies[id] = 0;
            f_perr_word[id] = inject_word;
            words = (len + 15) / 16;
            for (w = 0; w < words && !stop_ingress; w = w + 1) begin
                ing_valid <= 1'b1;
                ing_sop   <= (w == 0);
                ing_eop   <= (w == words - 1);
                ing_mod   <= len % 16;
                ing_data  <= pattern(id, w);
                ing_port  <= port;
                ing_len   <= len;
                ing_stamp <= f_stamp[id];
                cfg_parity_inject <= (w == inject_word);
                if (w == 0 && rst_pkt)
                    f_nr[id] = 1'b1;
                @(posedge core_clk);
            end
            ing_valid <= 1'b0;
            ing_sop   <= 1'b0;
            ing_eop   <= 1'b0;
            cfg_parity_inject <= 1'b0;
            if (!stop_ingress)
                lookup_push(id);
            for (w = 0; w < gap; w = w + 1)
                @(posedge core_clk);
        end
    endtask

    // =========================================================================
    //  Lookup model, fixed latency, in frame order
    // =========================================================================
    integer lk_delay = 30;
    reg     lk_hold  = 1'b0;
    integer res_id  [0:MAXF-1];
    integer res_due [0:MAXF-1];
    integer res_wr = 0;
    integer res_rd = 0;

    task lookup_push(input integer id);
        begin
            res_id[res_wr]  = id;
            res_due[res_wr] = cycle + lk_delay;
            res_wr = res_wr + 1;
        end
    endtask

    always @(posedge core_clk) begin
        lk_valid <= 1'b0;
        if (!rst_core && !lk_hold && res_rd < res_wr && cycle >= res_due[res_rd]) begin
            lk_valid    <= 1'b1;
            lk_notready <= f_nr[res_id[res_rd]] || rst_pkt;
            lk_dest     <= (f_nr[res_id[res_rd]] || rst_pkt) ? 8'd0 : f_dest[res_id[res_rd]];
            lk_class    <= f_class[res_id[res_rd]];
            lk_flood    <= 1'b0;
            res_rd = res_rd + 1;
        end
    end

    // =========================================================================
    //  Egress model
    // =========================================================================
    reg  [7:0] drain = 8'd0;
    reg  [7:0] ready_random = 8'd0;
    reg  [7:0] req_out = 8'd0;
    reg  [7:0] busy = 8'd0;
    integer cur_id   [0:7];
    integer cur_len  [0:7];
    integer cur_word [0:7];
    reg [10:0] cur_head [0:7];
    // head tap result per frame, filled by the head tap monitor
    reg        tap_seen   [0:MAXF-1];
    reg        tap_stored [0:MAXF-1];
    reg [10:0] tap_cell   [0:MAXF-1];
    integer    tap_pulses = 0, tap_stored_n = 0, tap_races = 0, tap_eg_checked = 0;
    reg [31:0] cur_stamp [0:7];
    integer req_at   [0:7];
    integer last_word_at [0:7];
    reg     cur_poison [0:7];
    reg     want_first [0:7];
    reg     req_busy   [0:7];
    reg     allow_poison = 1'b0;

    always @(posedge core_clk) begin : egress
        integer p, id, w;
        reg [127:0] d;
        for (p = 0; p < 8; p = p + 1) begin
            eg_req[p] <= 1'b0;
            if (rst_core) begin
                req_out[p] = 1'b0;
                busy[p]    = 1'b0;
            end else begin
                // descriptor or none
                if (eg_none[p])
                    req_out[p] = 1'b0;
                if (eg_desc_valid[p]) begin
                    req_out[p] = 1'b0;
                    if (busy[p])
                        fail("descriptor while a frame is still arriving");
                    busy[p]       = 1'b1;
                    cur_len[p]    = eg_len[12*p +: 12];
                    cur_stamp[p]  = eg_stamp[32*p +: 32];
                    cur_head[p]   = eg_head[11*p +: 11];
                    cur_word[p]   = 0;
                    cur_poison[p] = 1'b0;
                    want_first[p] = 1'b1;
                    if (!req_busy[p] && cycle - req_at[p] > max_desc_lat)
                        max_desc_lat = cycle - req_at[p];
                    if (!req_busy[p] && cycle - req_at[p] > DESC_BOUND) begin
                        if (bound_misses < 20)
                            $display("port %0d: class %0d descriptor %0d cycles after eg_req",
                                     p, eg_class[2*p +: 2], cycle - req_at[p]);
                        bound_miss("descriptor later than its bound");
                    end
                    if (p == 0) begin
                        log_class[log_n] = eg_class[1:0];
                        log_n = log_n + 1;
                    end
                end

                // words
                if (eg_valid[p] && eg_ready[p]) begin
                    d  = eg_data[128*p +: 128];
                    id = d[31:16];
                    w  = cur_word[p];
                    if (!busy[p])
                        fail("word without a descriptor");
                    if (want_first[p]) begin
                        want_first[p] = 1'b0;
                        if (!req_busy[p] && cycle - req_at[p] > max_word_lat)
                            max_word_lat = cycle - req_at[p];
                        if (!req_busy[p] && !ready_random[p] &&
                            cycle - req_at[p] > DESC_BOUND + WORD_BOUND)
                            fail("first word later than its bound");
                        cur_id[p] = id;
                        if (!eg_perr[p] && tap_seen[id]) begin
                            if (!tap_stored[id])
                                fail("copy read of a frame the head tap called refused");
                            else if (cur_head[p] != tap_cell[id])
                                fail("eg_head differs from the ingress head tap");
                            else
                                tap_eg_checked = tap_eg_checked + 1;
                        end
                    end else if (cycle - last_word_at[p] > max_word_gap && eg_ready[p] && !ready_random[p])
                        max_word_gap = cycle - last_word_at[p];
                    last_word_at[p] = cycle;
                    if (eg_perr[p]) begin
                        rx_perr_words = rx_perr_words + 1;
                        if (f_perr_word[cur_id[p]] == w)
                            ;
                        else if (allow_poison)
                            cur_poison[p] = 1'b1;
                        else
                            fail("parity error on the wrong word");
                    end else if (cur_poison[p]) begin
                        fail("clean word after a poisoned one");
                    end else begin
                        if (d != pattern(cur_id[p], w))
                            fail("data mismatch");
                        if (f_perr_word[cur_id[p]] == w)
                            fail("injected parity error not flagged");
                    end
                    if (eg_sop[p] != (w == 0))
                        fail("sop wrong");
                    if (eg_eop[p] != (w == (cur_len[p] + 15) / 16 - 1))
                        fail("eop wrong");
                    if (eg_eop[p] && eg_mod[4*p +: 4] != cur_len[p] % 16)
                        fail("mod wrong");
                    if (!cur_poison[p] && w == 0) begin
                        if (f_len[cur_id[p]] != cur_len[p])
                            fail("length mismatch");
                        if (!f_dest[cur_id[p]][p])
                            fail("copy at a port not in the destination");
                        if (f_stamp[cur_id[p]] != cur_stamp[p])
                            fail("descriptor stamp of another frame");
                    end
                    cur_word[p] = w + 1;
                    if (eg_eop[p]) begin
                        busy[p] = 1'b0;
                        if (cur_poison[p])
                            rx_poisoned = rx_poisoned + 1;
                        else begin
                            rx_frames[p] = rx_frames[p] + 1;
                            f_copies[cur_id[p]] = f_copies[cur_id[p]] + 1;
                            rx_class[p][f_class[cur_id[p]]] = rx_class[p][f_class[cur_id[p]]] + 1;
                        end
                    end
                end

                // next request, held while a frame is still streaming
                if (drain[p] && !req_out[p] && !(busy[p] && cur_word[p] == 0)) begin
                    eg_req[p]  <= 1'b1;
                    req_out[p] = 1'b1;
                    req_at[p]  = cycle + 1;
                    req_busy[p] = busy[p];
                end
            end
            eg_ready[p] <= ready_random[p] ? $random : 1'b1;
        end
    end

    // =========================================================================
    //  Events
    // =========================================================================
    always @(posedge core_clk) begin
        if (ev_ing_nocell)   cnt_nocell   = cnt_nocell + 1;
        if (ev_ing_notready) cnt_notready = cnt_notready + 1;
        for (i = 0; i < 32; i = i + 1)
            if (ev_cong_drop[i]) begin
                cnt_cong = cnt_cong + 1;
                cnt_cong_port[i/4] = cnt_cong_port[i/4] + 1;
            end
    end

    // =========================================================================
    //  Ingress head tap
    // =========================================================================
    // Every frame end on the ingress bus gives exactly one ing_head_valid, in
    // order, in the cycle after its last bus word (a one-word frame one cycle
    // later). Its stored flag and head cell must be those of the frame's
    // pending entry, and the head cell that of the frame's first word. The
    // flag may read stored for a frame that the writer refuses at its last
    // word, and only when the flush starts in exactly that cycle.
    localparam TAPQ = 65536;
    integer    bus_id   [0:TAPQ-1];
    integer    bus_end  [0:TAPQ-1];
    reg        bus_one  [0:TAPQ-1];
    integer    bus_wr = 0, bus_rd = 0;
    reg        ent_stored [0:TAPQ-1];
    reg [10:0] ent_head   [0:TAPQ-1];
    reg        ent_race   [0:TAPQ-1];
    integer    ent_wr = 0, ent_rd = 0;
    reg        tp_stored  [0:TAPQ-1];
    reg [10:0] tp_head    [0:TAPQ-1];
    integer    tp_cycle   [0:TAPQ-1];
    integer    tp_wr = 0, tp_rd = 0;
    reg [10:0] first_cell;
    reg        in_frame = 1'b0;

    always @(posedge core_clk) begin : head_tap
        integer fid;
        if (rst_core) begin
            // the tap and the writer are cleared together
            bus_rd = bus_wr;
            ent_rd = ent_wr;
            tp_rd  = tp_wr;
            in_frame = 1'b0;
        end else begin
            if (ing_valid && ing_sop)
                in_frame = 1'b1;
            if (ing_valid && ing_eop) begin
                bus_id[bus_wr % TAPQ]  = in_frame ? ing_data[31:16] : -1;
                bus_end[bus_wr % TAPQ] = cycle;
                bus_one[bus_wr % TAPQ] = ing_sop;
                bus_wr = bus_wr + 1;
                in_frame = 1'b0;
            end
            if (dut.in_valid && dut.in_sop && dut.write_word)
                first_cell = dut.pf_head;
            if (dut.frame_end) begin
                ent_stored[ent_wr % TAPQ] = !dut.pend_in[76];
                ent_head[ent_wr % TAPQ]   = dut.pend_in[10:0];
                ent_race[ent_wr % TAPQ]   = dut.live_q && !dut.live;
                if (!dut.pend_in[76] && dut.pend_in[10:0] != first_cell)
                    fail("pending head is not the frame's first cell");
                ent_wr = ent_wr + 1;
            end
            if (ing_head_valid) begin
                tp_stored[tp_wr % TAPQ] = ing_head_stored;
                tp_head[tp_wr % TAPQ]   = ing_head_cell;
                tp_cycle[tp_wr % TAPQ]  = cycle;
                tp_wr = tp_wr + 1;
                tap_pulses = tap_pulses + 1;
                if (ing_head_stored)
                    tap_stored_n = tap_stored_n + 1;
            end
            while (tp_rd < tp_wr && ent_rd < ent_wr && bus_rd < bus_wr) begin
                if (bus_rd != tp_rd || ent_rd != tp_rd)
                    fail("head tap, bus and pending entries out of step");
                fid = bus_id[bus_rd % TAPQ];
                if (tp_cycle[tp_rd % TAPQ] != bus_end[bus_rd % TAPQ] + (bus_one[bus_rd % TAPQ] ? 2 : 1))
                    fail("head tap pulse not in the cycle after the last word");
                if (tp_stored[tp_rd % TAPQ] != ent_stored[ent_rd % TAPQ]) begin
                    if (tp_stored[tp_rd % TAPQ] && ent_race[ent_rd % TAPQ])
                        tap_races = tap_races + 1;
                    else
                        fail("head tap stored flag differs from the pending entry");
                end
                if (ent_stored[ent_rd % TAPQ] && tp_head[tp_rd % TAPQ] != ent_head[ent_rd % TAPQ])
                    fail("head tap cell differs from the pending entry");
                if (fid >= 0) begin
                    tap_seen[fid]   = 1'b1;
                    tap_stored[fid] = ent_stored[ent_rd % TAPQ];
                    tap_cell[fid]   = tp_head[tp_rd % TAPQ];
                end
                tp_rd  = tp_rd + 1;
                ent_rd = ent_rd + 1;
                bus_rd = bus_rd + 1;
            end
            // a frame end is answered within two cycles
            if (bus_rd < bus_wr && cycle > bus_end[bus_rd % TAPQ] + 2)
                fail("frame end without a head tap pulse");
            if (tp_rd < tp_wr && bus_rd >= bus_wr)
                fail("head tap pulse without a frame end");
        end
    end

    task tap_summary;
        begin
            $display("head tap: %0d pulses, %0d stored, %0d flush-edge races, %0d eg_head checks",
                     tap_pulses, tap_stored_n, tap_races, tap_eg_checked);
            if (tap_pulses == 0)
                fail("no head tap pulse");
            if (bus_rd != bus_wr || tp_rd != tp_wr || ent_rd != ent_wr)
                fail("head tap entries left unmatched");
        end
    endtask

    // =========================================================================
    //  Assertions
    // =========================================================================
    // Cell ownership follows every transfer. A read of a cell that is not
    // held by a frame means a stale reference survived a flush or a release.
    localparam C_FREE = 0, C_OUT = 1, C_HELD = 2;
    integer     cell_state [0:2047];
    reg  [10:0] shadow_link [0:2047];

    always @(posedge pkt_clk) begin : own_pkt
        integer c, n;
        if (!dut.pkt_rst) begin
            if (dut.u_freelist.rebuilding && dut.u_freelist.sweep == 11'd0)
                for (c = 0; c < 2048; c = c + 1)
                    cell_state[c] = C_FREE;
            if (dut.u_freelist.alloc_push) begin
                if (cell_state[dut.u_freelist.alloc_cell] != C_FREE)
                    fail("allocated a cell that is not free");
                cell_state[dut.u_freelist.alloc_cell] = C_OUT;
            end
            if (dut.u_freelist.splice) begin
                c = dut.u_freelist.splice_head;
                n = 0;
                while (n < 80) begin
                    if (cell_state[c] != C_HELD)
                        fail("released a cell that is not held");
                    cell_state[c] = C_FREE;
                    if (c == dut.u_freelist.splice_tail)
                        n = 100;
                    else begin
                        c = shadow_link[c];
                        n = n + 1;
                    end
                end
                if (n != 100)
                    fail("release chain does not reach its tail");
            end
            if (dut.u_freelist.link_wr_en)
                shadow_link[dut.u_freelist.link_wr_addr] = dut.u_freelist.link_wr_data;
            if (dut.freelist_error)
                fail("reference count decremented below zero");
        end
    end

    always @(posedge core_clk) begin : own_core
        if (!rst_core) begin
            if (dut.st_wr_en) begin
                if (cell_state[dut.st_wr_addr[12:2]] == C_FREE)
                    fail("wrote a free cell");
                cell_state[dut.st_wr_addr[12:2]] = C_HELD;
            end
            if (dut.r1_valid && cell_state[dut.r1_addr[12:2]] != C_HELD)
                fail("read a cell that is not held by a frame");
            if (lk_valid && dut.lk_full)
                fail("lookup result queue overflow");
            if (dut.pf_level != dut.pf_count)
                fail("prefetch level register differs from the queue count");
            if (dut.pend_level != dut.u_pending.count + dut.pend_push_q)
                fail("pending level register differs from the queue count");
        end
    end

    // freed-cell counter crosses in Gray code, one bit per update
    reg [11:0] gray_prev = 12'd0;
    always @(posedge pkt_clk) begin
        if (!dut.pkt_rst && popcount8(dut.freed_gray[7:0] ^ gray_prev[7:0]) +
            popcount8({4'd0, dut.freed_gray[11:8] ^ gray_prev[11:8]}) > 1)
            fail("freed counter changed more than one Gray bit");
        gray_prev <= dut.freed_gray;
    end

    // A requesting reader is granted within nine cycles, and a reader that
    // keeps requesting is granted exactly once in every eight, in its slot.
    // grant_seen is the arbiter grant one cycle late, as the readers see it.
    reg  [7:0] grant_seen = 8'd0;
    integer    wait_cycles [0:7];
    integer    since_grant [0:7];
    reg        steady      [0:7];
    always @(posedge core_clk) begin : fairness
        integer p;
        for (p = 0; p < 8; p = p + 1) begin
            if (grant_seen[p]) begin
                if (steady[p] && since_grant[p] > 8)
                    fail("continuous reader not granted within eight cycles");
                since_grant[p] = 1;
                steady[p]      = 1'b1;
            end else begin
                since_grant[p] = since_grant[p] + 1;
                if (!dut.rd_req[p])
                    steady[p] = 1'b0;
            end
            if (dut.rd_req[p] && !grant_seen[p])
                wait_cycles[p] = wait_cycles[p] + 1;
            else
                wait_cycles[p] = 0;
            if (wait_cycles[p] > 9)
                fail("reader waited more than nine cycles for a grant");
        end
        grant_seen <= rst_core ? 8'd0 : dut.grant;
    end

    // The reader's own grant register must follow the arbiter's, and no
    // grant may reach a reader whose request history is clear, because the
    // poisoned-word push leaves the grant out.
    genvar gp;
    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : g_grant_check
            always @(posedge core_clk)
                if (!rst_core) begin
                    if (dut.g_port[gp].u_port.grant !== grant_seen[gp])
                        fail("reader grant differs from the arbiter grant");
                    if (dut.g_port[gp].u_port.grant &&
                        dut.g_port[gp].u_port.req_history[1] !== 1'b1)
                        fail("grant without a request two cycles earlier");
                    if (dut.g_port[gp].u_port.committed !==
                        {1'b0, dut.g_port[gp].u_port.fifo_count} + {1'b0, dut.g_port[gp].u_port.inflight})
                        fail("committed count differs from the FIFO count and inflight");
                end
        end
    endgenerate

    // =========================================================================
    //  Scheduler visits
    // =========================================================================
    // A visit is a cycle in which the scheduler looks at one class. Cycles in
    // which it waits for a head refill are not visits. A decision is a serve
    // or an eg_none answer, and it may take at most visit_limit visits, which
    // is VISIT_BOUND unless a test derives V for its own frames and quanta.
    integer visit_limit = VISIT_BOUND;
    integer visits      [0:7];
    integer last_visits [0:7];
    integer max_visits  [0:7];

    initial
        for (i = 0; i < 8; i = i + 1) begin
            visits[i]      = 0;
            last_visits[i] = 0;
            max_visits[i]  = 0;
        end

    genvar gv;
    generate
        for (gv = 0; gv < 8; gv = gv + 1) begin : g_visits
            always @(posedge core_clk)
                if (rst_core)
                    visits[gv] = 0;
                else if (dut.g_port[gv].u_port.serve || dut.g_port[gv].u_port.answer_none ||
                         dut.g_port[gv].u_port.drr_step) begin
                    visits[gv] = visits[gv] + 1;
                    if (visits[gv] == visit_limit + 1) begin
                        if (bound_misses < 20)
                            $display("port %0d: a decision passed V = %0d visits", gv, visit_limit);
                        bound_miss("scheduler decision took more visits than V");
                    end
                    if (dut.g_port[gv].u_port.serve || dut.g_port[gv].u_port.answer_none) begin
                        last_visits[gv] = visits[gv];
                        if (visits[gv] > max_visits[gv])
                            max_visits[gv] = visits[gv];
                        visits[gv] = 0;
                    end
                end
        end
    endgenerate

    // =========================================================================
    //  Scheduler model
    // =========================================================================
    // Deficit round robin over classes 0 to 2 of port 0, with the quanta
    // scaled as the Shared Buffer chapter states. While every class stays
    // backlogged, the order of service depends only on the quanta and the
    // frame lengths of each class, so each descriptor and its visit count
    // are compared with the model.
    localparam MAXQ = 4096;
    integer    model_quantum [0:2];
    integer    model_deficit [0:2];
    integer    model_rr;
    integer    model_head    [0:2];
    integer    fed_len       [0:2][0:MAXQ-1];
    integer    fed           [0:2];
    integer    served        [0:2];
    integer    served_bytes  [0:2];
    integer    modelled      = 0;
    reg        model_on      = 1'b0;
    reg        model_synced  = 1'b1;

    task model_start(input [11:0] q0, input [11:0] q1, input [11:0] q2);
        integer c, shift, smallest;
        begin
            model_quantum[0] = (q0 == 0) ? 1 : q0;
            model_quantum[1] = (q1 == 0) ? 1 : q1;
            model_quantum[2] = (q2 == 0) ? 1 : q2;
            smallest = model_quantum[0];
            for (c = 1; c < 3; c = c + 1)
                if (model_quantum[c] < smallest)
                    smallest = model_quantum[c];
            shift = 0;
            while (smallest * (1 << shift) < 1024)
                shift = shift + 1;
            for (c = 0; c < 3; c = c + 1) begin
                model_quantum[c] = model_quantum[c] * (1 << shift);
                model_deficit[c] = 0;
                model_head[c]    = 0;
                fed[c]           = 0;
                served[c]        = 0;
                served_bytes[c]  = 0;
            end
            model_rr     = 0;
            modelled     = 0;
            model_synced = 1'b1;
        end
    endtask

    // every class of port 0 must hold a frame at every visit the model follows
    always @(posedge core_clk)
        if (model_on && model_synced && !rst_core &&
            (dut.g_port[0].u_port.serve || dut.g_port[0].u_port.drr_step) &&
            dut.g_port[0].u_port.frames_nz[2:0] != 3'b111) begin
            model_synced = 1'b0;
            fail("a class of port 0 ran empty while the model ran");
        end

    always @(posedge core_clk) begin : model_step
        integer c, steps;
        reg     done;
        if (!rst_core && eg_desc_valid[0] && eg_class[1:0] != 2'd3) begin
            c = eg_class[1:0];
            if (model_on && model_synced) begin
                steps = 0;
                done  = 1'b0;
                while (!done) begin
                    steps = steps + 1;
                    if (model_head[model_rr] >= fed[model_rr]) begin
                        done = 1'b1;
                        model_synced = 1'b0;
                        fail("the model ran out of frames");
                    end else if (model_deficit[model_rr] >= fed_len[model_rr][model_head[model_rr]]) begin
                        done = 1'b1;
                        if (c != model_rr || eg_len[11:0] != fed_len[c][model_head[c]] ||
                            last_visits[0] != steps) begin
                            model_synced = 1'b0;
                            $display("model: class %0d length %0d after %0d visits, RTL: class %0d length %0d after %0d visits",
                                     model_rr, fed_len[model_rr][model_head[model_rr]], steps,
                                     c, eg_len[11:0], last_visits[0]);
                            fail("descriptor differs from the scheduler model");
                        end
                        model_deficit[model_rr] = model_deficit[model_rr] - fed_len[model_rr][model_head[model_rr]];
                        model_head[model_rr]    = model_head[model_rr] + 1;
                    end else begin
                        model_deficit[model_rr] = model_deficit[model_rr] + model_quantum[model_rr];
                        model_rr = (model_rr + 1) % 3;
                    end
                end
                if (model_synced) begin
                    modelled        = modelled + 1;
                    served_bytes[c] = served_bytes[c] + eg_len[11:0];
                end
            end
            served[c] = served[c] + 1;
        end
    end

    // Frames of port 0 for the model, kept at least four deep in every class.
    // Most are long, because long frames need the most visits, and the first
    // of each class is 2,044 bytes, which gives the worst first decision.
    integer feed_n    = 0;
    integer feed_seed = 7;

    task feed_one;
        integer c, pick, len, r;
        begin
            pick = 0;
            for (c = 1; c < 3; c = c + 1)
                if (fed[c] - served[c] < fed[pick] - served[pick])
                    pick = c;
            if (fed[pick] - served[pick] >= 4)
                @(posedge core_clk);
            else begin
                r = {$random(feed_seed)} % 8;
                len = (r < 3 || fed[pick] == 0) ? 2044 :
                      (r < 6) ? 1500 + {$random(feed_seed)} % 544 : 60 + {$random(feed_seed)} % 1440;
                fed_len[pick][fed[pick]] = len;
                fed[pick] = fed[pick] + 1;
                send_frame(1 + feed_n % 7, len, 8'h01, pick, 0, -1);
                feed_n = feed_n + 1;
            end
        end
    endtask

    // =========================================================================
    //  Copy accounting
    // =========================================================================
    // Every copy admitted to a port's queues is either handed out with a
    // descriptor, reported discarded by a flush or reset, or still queued.
    integer   cnt_enq     [0:7];
    integer   cnt_desc    [0:7];
    integer   cnt_flushed [0:7];
    integer   flushed_total = 0;
    wire [9:0] queued_now [0:7];

    genvar gq;
    generate
        for (gq = 0; gq < 8; gq = gq + 1) begin : g_queued
            assign queued_now[gq] = {2'd0, dut.g_port[gq].u_port.frames[0]} +
                                    {2'd0, dut.g_port[gq].u_port.frames[1]} +
                                    {2'd0, dut.g_port[gq].u_port.frames[2]} +
                                    {2'd0, dut.g_port[gq].u_port.frames[3]};
        end
    endgenerate

    initial
        for (i = 0; i < 8; i = i + 1) begin
            cnt_enq[i]     = 0;
            cnt_desc[i]    = 0;
            cnt_flushed[i] = 0;
        end

    always @(posedge core_clk) begin : copy_count
        integer p;
        for (p = 0; p < 8; p = p + 1) begin
            if (dut.b_valid && dut.b_admit[p])
                cnt_enq[p] = cnt_enq[p] + 1;
            if (eg_desc_valid[p])
                cnt_desc[p] = cnt_desc[p] + 1;
            if (ev_queue_flush[p]) begin
                cnt_flushed[p] = cnt_flushed[p] + ev_queue_flush_count[12*p +: 12];
                flushed_total  = flushed_total + ev_queue_flush_count[12*p +: 12];
            end
        end
    end

    // =========================================================================
    //  Frame accounting
    // =========================================================================
    // Every frame end that the input register takes is settled once: by the
    // nocell or notready pulse of its result, if that pulse is not cleared
    // by a reset in the next cycle, by leaving the enqueue stage, or by a
    // report on ev_ing_reset.
    integer frames_ended   = 0;
    integer frames_settled = 0;
    integer frames_lost    = 0;
    reg     pulse_taken    = 1'b0;
    reg     admit_taken    = 1'b0;

    always @(posedge core_clk) begin : frame_count
        if (ing_valid && ing_eop)
            frames_ended = frames_ended + 1;
        if (pulse_taken && !rst_core)
            frames_settled = frames_settled + 1;
        if (admit_taken && dut.b_valid)
            frames_settled = frames_settled + 1;
        pulse_taken = dut.adm_start && (!dut.has_cells || dut.r_notready);
        admit_taken = dut.a_valid && !dut.a_notready;
        if (ev_ing_reset)
            frames_lost = frames_lost + ev_ing_reset_count;
    end

    // refused copies as the enqueue stage takes them, each owed one pulse
    integer cnt_refused = 0;

    always @(posedge core_clk) begin : refusal_count
        integer p;
        if (dut.b_valid)
            for (p = 0; p < 8; p = p + 1)
                if (dut.b_refused[p])
                    cnt_refused = cnt_refused + 1;
    end

    task check_copies;
        integer p;
        begin
            if (cnt_refused != cnt_cong) begin
                errors = errors + 1;
                $display("ERROR %0d copies refused, %0d ev_cong_drop pulses", cnt_refused, cnt_cong);
            end
            for (p = 0; p < 8; p = p + 1)
                if (cnt_enq[p] != cnt_desc[p] + cnt_flushed[p] + queued_now[p]) begin
                    errors = errors + 1;
                    $display("ERROR port %0d: %0d copies admitted, %0d handed out, %0d discarded, %0d queued",
                             p, cnt_enq[p], cnt_desc[p], cnt_flushed[p], queued_now[p]);
                end
            $display("copies discarded by flushes and resets %0d", flushed_total);
            if (frames_ended != frames_settled + frames_lost) begin
                errors = errors + 1;
                $display("ERROR %0d frame ends, %0d settled by admission, %0d reported lost to a reset",
                         frames_ended, frames_settled, frames_lost);
            end
            $display("frames lost to core resets %0d", frames_lost);
        end
    endtask

    // =========================================================================
    //  Single requests at port 0
    // =========================================================================
    // The scheduler bound cases raise one eg_req at a known cycle and place
    // the enqueues of port 0 around it. An enqueue is placed by the release
    // cycle of its lookup result, which leads the enqueue by enq_lead cycles.
    integer port_enq_at [0:3];
    integer enq_lead = 0;
    integer one_latency, one_visits;
    reg     one_none;
    integer bound_requests = 0, bound_worst = 0, bound_worst_visits = 0;
    integer worst_t [0:3];
    integer worst_at [0:3];

    // One frame per class, of flen[c] bytes. A class at EARLY is queued
    // with its head entry in place before eg_req, which is raised in cycle
    // R. Any other class is enqueued in cycle R + at[c], or not at all
    // where at[c] is ABSENT.
    localparam ABSENT = 99;
    localparam EARLY  = -99;
    integer at    [0:3];
    integer flen  [0:3];
    integer trial, offset0, offset1, offset3;
    integer order [0:3];

    always @(posedge core_clk)
        if (dut.g_port[0].u_port.enq)
            port_enq_at[dut.g_port[0].u_port.enq_class] = cycle;

    // eg_req is high in cycle at, answered by a descriptor or eg_none
    task one_request(input integer at);
        begin
            while (cycle < at - 1)
                @(negedge core_clk);
            if (cycle != at - 1)
                fail("request cycle already passed");
            drain[0] = 1'b1;
            @(negedge core_clk);
            while (!eg_desc_valid[0] && !eg_none[0] && cycle < at + 100)
                @(negedge core_clk);
            drain[0]    = 1'b0;
            one_none    = eg_none[0];
            one_latency = cycle - req_at[0];
            one_visits  = last_visits[0];
            if (req_at[0] != at)
                fail("eg_req not in its planned cycle");
            if (!eg_desc_valid[0] && !eg_none[0])
                fail("no answer to eg_req");
            bound_requests = bound_requests + 1;
        end
    endtask

    // every queue of port 0 drained and no request left open
    task empty_port0;
        integer t;
        begin
            @(negedge core_clk);
            drain[0] = 1'b1;
            t = 0;
            while ((queue_cells[10:0] != 11'd0 || dut.g_port[0].u_port.frames_nz != 4'd0 ||
                    busy[0] || res_rd != res_wr) && t < 20000) begin
                @(negedge core_clk);
                t = t + 1;
            end
            drain[0] = 1'b0;
            while (req_out[0] && t < 20000) begin
                @(negedge core_clk);
                t = t + 1;
            end
            // every later trial needs an empty port
            if (t >= 20000) begin
                fail("port 0 did not drain");
                $display("FAIL with %0d errors, port 0 stuck", errors);
                $finish;
            end
            wait_cycles_n(4);
        end
    endtask

    task wait_head(input integer cls);
        integer t;
        begin
            t = 0;
            while (!(dut.g_port[0].u_port.frames_nz[cls] && dut.g_port[0].u_port.cache_valid[cls]) &&
                   t < 2000) begin
                @(negedge core_clk);
                t = t + 1;
            end
            if (t >= 2000)
                fail("head entry of port 0 never filled");
        end
    endtask

    task check_bound(input integer bound);
        integer tmp_c;
        begin
            if (!one_none && one_latency > bound_worst) begin
                bound_worst = one_latency;
                for (tmp_c = 0; tmp_c < 4; tmp_c = tmp_c + 1)
                    worst_at[tmp_c] = worst_t[tmp_c];
            end
            if (one_visits > bound_worst_visits)
                bound_worst_visits = one_visits;
            if (!one_none && one_latency > bound) begin
                $display("descriptor %0d cycles after eg_req after %0d visits, enqueues of classes 0 to 3 at %0d %0d %0d %0d",
                         one_latency, one_visits, worst_t[0], worst_t[1], worst_t[2], worst_t[3]);
                fail("descriptor later than the scheduler bound");
            end
            if (!one_none && one_visits > VISIT_BOUND) begin
                $display("%0d visits, descriptor %0d cycles after eg_req, enqueues of classes 0 to 3 at %0d %0d %0d %0d",
                         one_visits, one_latency, worst_t[0], worst_t[1], worst_t[2], worst_t[3]);
                fail("scheduler decision over the visit bound");
            end
        end
    endtask

    // one frame alone in a class, requested once its head entry is in place
    task lone_frame(input integer cls, input integer len);
        begin
            send_frame(1, len, 8'h01, cls, 0, -1);
            wait_head(cls);
            worst_t[0] = ABSENT; worst_t[1] = ABSENT; worst_t[2] = ABSENT; worst_t[3] = ABSENT;
            worst_t[cls] = EARLY;
            one_request(cycle + 4);
            check_bound(SCHED_BOUND);
            empty_port0;
        end
    endtask

    task timed_trial;
        integer c, n, m, tmp, request, first;
        begin
            for (c = 0; c < 4; c = c + 1)
                if (at[c] == EARLY) begin
                    send_frame(1, flen[c], 8'h01, c, 0, -1);
                    wait_head(c);
                end

            n = 0;
            for (c = 0; c < 4; c = c + 1)
                if (at[c] != EARLY && at[c] != ABSENT) begin
                    order[n] = c;
                    n = n + 1;
                end
            for (c = 0; c < n; c = c + 1)
                for (m = c + 1; m < n; m = m + 1)
                    if (at[order[m]] < at[order[c]]) begin
                        tmp = order[c]; order[c] = order[m]; order[m] = tmp;
                    end

            lk_hold = 1'b1;
            first = res_wr;
            for (c = 0; c < n; c = c + 1)
                send_frame(2 + c, flen[order[c]], 8'h01, order[c], 0, -1);
            wait_cycles_n(8);
            @(negedge core_clk);
            request = cycle + 40;
            for (c = 0; c < n; c = c + 1)
                res_due[first + c] = request + at[order[c]] - enq_lead;
            for (c = 0; c < 4; c = c + 1) begin
                port_enq_at[c] = -1;
                worst_t[c]     = at[c];
            end
            lk_hold = 1'b0;

            one_request(request);
            check_bound(SCHED_BOUND);
            wait_cycles_n(30);
            for (c = 0; c < n; c = c + 1)
                if (port_enq_at[order[c]] != request + at[order[c]]) begin
                    $display("class %0d enqueued %0d cycles after eg_req, planned %0d",
                             order[c], port_enq_at[order[c]] - request, at[order[c]]);
                    fail("enqueue not in its planned cycle");
                end
            empty_port0;
        end
    endtask

    // enq_lead from one frame released at a known cycle
    task measure_enq_lead;
        integer release_at;
        begin
            lk_hold = 1'b1;
            send_frame(1, 64, 8'h01, 0, 0, -1);
            wait_cycles_n(8);
            @(negedge core_clk);
            release_at = cycle + 20;
            res_due[res_wr - 1] = release_at;
            port_enq_at[0] = -1;
            lk_hold = 1'b0;
            wait_cycles_n(60);
            enq_lead = port_enq_at[0] - release_at;
            $display("enqueue %0d cycles after the lookup release", enq_lead);
            if (port_enq_at[0] < 0)
                fail("calibration frame not enqueued");
            empty_port0;
        end
    endtask

    // =========================================================================
    //  Helpers
    // =========================================================================
    task wait_cycles_n(input integer n);
        integer c;
        for (c = 0; c < n; c = c + 1) @(posedge core_clk);
    endtask

    task wait_live;
        integer t;
        begin
            t = 0;
            while (!dut.live && t < 20000) begin
                @(posedge core_clk);
                t = t + 1;
            end
            if (!dut.live) fail("buffer never became ready");
            wait_cycles_n(100);
        end
    endtask

    task wait_idle(input integer limit);
        integer t;
        begin
            t = 0;
            while ((res_rd != res_wr || busy != 8'd0 || req_out != drain ||
                    free_cells != 11'd1536) && t < limit) begin
                @(posedge core_clk);
                t = t + 1;
            end
            wait_cycles_n(200);
        end
    endtask

    task check_free(input integer want);
        begin
            if (free_cells != want) begin
                errors = errors + 1;
                $display("ERROR free_cells %0d, expected %0d", free_cells, want);
            end
        end
    endtask

    task pulse_core_reset;
        begin
            @(posedge core_clk);
            stop_ingress = 1'b1;
            rst_core <= 1'b1;
            ing_valid <= 1'b0;
            wait_cycles_n(64);
            res_rd = res_wr;
            rst_core <= 1'b0;
            stop_ingress = 1'b0;
        end
    endtask

    // reset asserted right after the current edge
    task core_reset_now;
        begin
            stop_ingress = 1'b1;
            rst_core <= 1'b1;
            ing_valid <= 1'b0;
            wait_cycles_n(64);
            res_rd = res_wr;
            rst_core <= 1'b0;
            stop_ingress = 1'b0;
        end
    endtask

    task pulse_pkt_reset;
        integer c;
        begin
            @(posedge pkt_clk);
            rst_pkt <= 1'b1;
            for (c = 0; c < 40; c = c + 1) @(posedge pkt_clk);
            rst_pkt <= 1'b0;
        end
    endtask

    integer total_copies;
    integer rx_total;
    integer set, t, share_total, quantum_total;
    reg [35:0] qset   [0:9];
    integer    qbytes [0:9];
    real       rounds [0:2];
    real       spread_low, spread_high;
    integer first_drop, first_late, first_kept, live_at, sent;
    integer drops_before, cong_before, rebuild_lost;
    reg [8*16-1:0] test;

    task send_mixed(input integer n);
        send_frame(n % 8, 60 + (n * 37) % 400,
                   (n % 5 == 0) ? (8'hFF & ~(8'd1 << (n % 8)))
                                : 8'd1 << ((n + 1 + n / 8 % 7) % 8),
                   n % 4, 8, -1);
    endtask

    task summary;
        begin
            rx_total = 0;
            for (i = 0; i < 8; i = i + 1)
                rx_total = rx_total + rx_frames[i];
            $display("frames %0d copies received %0d poisoned %0d nocell %0d notready %0d cong %0d free %0d",
                     nframes, rx_total, rx_poisoned, cnt_nocell, cnt_notready, cnt_cong, free_cells);
            $display("latency eg_req to descriptor max %0d, to first word max %0d cycles, word gap max %0d",
                     max_desc_lat, max_word_lat, max_word_gap);
        end
    endtask


    // =========================================================================
    //  Scheduler bound cases
    // =========================================================================
    // Port 0 alone. A frame is sent from ingress port 1 and waited for until
    // its class at port 0 holds it.
    task queue_frame(input integer cls, input integer len);
        integer queued, t;
        begin
            queued = dut.g_port[0].u_port.frames[cls];
            send_frame(1, len, 8'h01, cls, 0, -1);
            t = 0;
            while (dut.g_port[0].u_port.frames[cls] == queued && t < 2000) begin
                @(posedge core_clk);
                t = t + 1;
            end
            if (t == 2000)
                fail("frame never reached its class queue");
        end
    endtask

    // drain port 0 until n more frames have arrived, then stop requesting
    task drain_port0(input integer n);
        integer want, t;
        begin
            want = rx_frames[0] + n;
            drain[0] = 1'b1;
            t = 0;
            while (rx_frames[0] < want && t < 20000) begin
                @(posedge core_clk);
                t = t + 1;
            end
            if (rx_frames[0] < want)
                fail("port 0 frames missing");
            drain[0] = 1'b0;
            t = 0;
            while ((req_out[0] || busy[0]) && t < 200) begin
                @(posedge core_clk);
                t = t + 1;
            end
        end
    endtask

    integer quantum_min;
    integer alone_len [0:2];

    // Three frames of 1,500 to 2,044 bytes in one class with every other
    // class empty. V is derived for the longest of them.
    task backlog_alone(input integer cls, input [8*24-1:0] how);
        integer k, longest;
        begin
            alone_len[0] = 2044;
            alone_len[1] = 1500 + {$random(feed_seed)} % 545;
            alone_len[2] = 1600;
            longest = 0;
            for (k = 0; k < 3; k = k + 1) begin
                queue_frame(cls, alone_len[k]);
                if (alone_len[k] > longest)
                    longest = alone_len[k];
            end
            wait_cycles_n(20);
            visit_limit   = 3 * ((longest + quantum_min - 1) / quantum_min) + 1;
            max_visits[0] = 0;
            max_desc_lat  = 0;
            drain_port0(3);
            $display("class %0d alone, %0s: frames %0d %0d %0d, Qmin %0d, V %0d, most visits %0d, descriptor at most %0d cycles after eg_req",
                     cls, how, alone_len[0], alone_len[1], alone_len[2], quantum_min,
                     visit_limit, max_visits[0], max_desc_lat);
            visit_limit = VISIT_BOUND;
        end
    endtask

    // Enqueue times of one trial at port 0, by class, and its first
    // descriptor.
    reg     trial_armed = 1'b0;
    integer trial_desc_at;
    integer trial_class;
    integer enq_at [0:3];

    always @(posedge core_clk) begin : trial_watch
        if (trial_armed && dut.b_valid && dut.b_admit[0])
            enq_at[dut.b_class] = cycle;
        if (trial_armed && eg_desc_valid[0] && trial_desc_at < 0) begin
            trial_desc_at = cycle;
            trial_class   = eg_class[1:0];
        end
    end

    // Classes that DRR and the strict priority of class 3 may serve first,
    // from the pointer and deficits at eg_req (cycle 0), with visits from
    // cycle 1. The head of a class enqueued at e is taken as filled at one
    // cycle of e + 1 to e + 8, and every such timing is tried. Before that
    // the class is passed over as empty (mode 0), or, as the bound table of
    // the Shared Buffer chapter allows, the scheduler waits for the refill
    // of a class that is not empty from e + 1 (mode 1) or e + 2 (mode 2).
    integer drr_rr;
    integer drr_deficit [0:2];
    integer drr_len     [0:3];
    integer drr_enq     [0:3];
    reg     drr_has     [0:3];
    reg     drr_late    [0:3];

    task drr_choices(output [3:0] allowed);
        integer mode, combo, combos, rest, c, k, p, served, filled;
        integer at      [0:3];
        integer deficit [0:2];
        reg     nonempty;
        begin
            allowed = 4'd0;
            combos = 1;
            for (c = 0; c < 4; c = c + 1)
                if (drr_late[c])
                    combos = combos * 8;
            for (mode = 0; mode < 3; mode = mode + 1)
                for (combo = 0; combo < combos; combo = combo + 1) begin
                    rest = combo;
                    for (c = 0; c < 4; c = c + 1)
                        if (drr_late[c]) begin
                            at[c] = drr_enq[c] + 1 + rest % 8;
                            rest  = rest / 8;
                        end else
                            at[c] = -1000;
                    for (c = 0; c < 3; c = c + 1)
                        deficit[c] = drr_deficit[c];
                    p = drr_rr;
                    served = -1;
                    for (k = 1; k < 80 && served < 0; k = k + 1) begin
                        filled = drr_has[3] && k >= at[3];
                        nonempty = drr_has[3] && mode != 0 && k >= drr_enq[3] + mode;
                        if (filled)
                            served = 3;
                        else if (nonempty)
                            ;
                        else if (drr_has[p] && k >= at[p]) begin
                            if (deficit[p] >= drr_len[p])
                                served = p;
                            else begin
                                deficit[p] = deficit[p] + model_quantum[p];
                                p = (p + 1) % 3;
                            end
                        end else if (drr_has[p] && mode != 0 && k >= drr_enq[p] + mode)
                            ;
                        else begin
                            deficit[p] = 0;
                            p = (p + 1) % 3;
                        end
                    end
                    if (served >= 0)
                        allowed[served] = 1'b1;
                end
        end
    endtask

    // One trial: a long frame in one class queued ahead, then frames of the
    // other classes whose lookup results are given offset[c] cycles after
    // eg_req, or none where offset[c] is negative.
    integer trial_offset [0:3];
    integer trial_long_class, trial_long_len, trial_pointer;
    integer trial_late_misses = 0;
    integer trial_worst = 0;

    task timing_trial(input integer number);
        integer c, k, n, order_n, start, t, want, wait_for;
        integer order [0:3];
        integer short_len [0:3];
        reg [3:0] allowed;
        begin
            // Short frames of the two classes after trial_pointer are served
            // in turn. The eg_none answer that follows leaves the pointer on
            // trial_pointer, which is read back below with the deficits.
            queue_frame((trial_pointer + 1) % 3, 60);
            drain_port0(1);
            queue_frame((trial_pointer + 2) % 3, 60);
            drain_port0(1);

            queue_frame(trial_long_class, trial_long_len);
            wait_cycles_n(20);

            // late frames in the order of their results
            lk_hold = 1'b1;
            order_n = 0;
            for (t = 0; t <= 20; t = t + 1)
                for (c = 0; c < 4; c = c + 1)
                    if (c != trial_long_class && trial_offset[c] == t) begin
                        order[order_n] = c;
                        order_n = order_n + 1;
                    end
            for (k = 0; k < order_n; k = k + 1) begin
                short_len[order[k]] = 60 + {$random(feed_seed)} % 340;
                send_frame(1 + order[k], short_len[order[k]], 8'h01, order[k], 0, -1);
            end

            // eg_req is high in cycle start + 1, and a result due at start
            // + offset is on lk_valid offset cycles after it
            @(posedge core_clk);
            #1;
            start = cycle;
            drr_rr = dut.g_port[0].u_port.rr_hot[2] ? 2 : dut.g_port[0].u_port.rr_hot[1] ? 1 : 0;
            for (c = 0; c < 3; c = c + 1)
                drr_deficit[c] = dut.g_port[0].u_port.deficit[c];
            for (c = 0; c < 4; c = c + 1)
                enq_at[c] = -1;
            for (k = 0; k < order_n; k = k + 1)
                res_due[res_rd + k] = start + trial_offset[order[k]];
            trial_desc_at = -1;
            trial_armed   = 1'b1;
            lk_hold       = 1'b0;
            drain_port0(order_n + 1);
            trial_armed = 1'b0;

            // first decision against DRR and strict priority
            for (c = 0; c < 4; c = c + 1) begin
                drr_has[c]  = (c == trial_long_class) || trial_offset[c] >= 0;
                drr_late[c] = c != trial_long_class && trial_offset[c] >= 0;
                drr_len[c]  = (c == trial_long_class) ? trial_long_len : short_len[c];
                drr_enq[c]  = enq_at[c] - (start + 1);
                if (drr_late[c] && enq_at[c] < 0)
                    fail("a frame of the trial was never enqueued");
            end
            drr_choices(allowed);
            n = trial_desc_at - (start + 1);
            if (n > trial_worst)
                trial_worst = n;
            if (n > DESC_BOUND)
                trial_late_misses = trial_late_misses + 1;
            if (n > DESC_BOUND || !allowed[trial_class] || number < 4)
                $display("trial %0d: long class %0d of %0d bytes, results at %0d %0d %0d %0d, enqueued at %0d %0d %0d %0d, pointer %0d, deficits %0d %0d %0d: class %0d served, descriptor at %0d, allowed classes %b",
                         number, trial_long_class, trial_long_len,
                         trial_offset[0], trial_offset[1], trial_offset[2], trial_offset[3],
                         drr_late[0] ? drr_enq[0] : -1, drr_late[1] ? drr_enq[1] : -1,
                         drr_late[2] ? drr_enq[2] : -1, drr_late[3] ? drr_enq[3] : -1,
                         drr_rr, drr_deficit[0], drr_deficit[1], drr_deficit[2],
                         trial_class, n, allowed);
            if (!allowed[trial_class])
                fail("first descriptor of a class that DRR and class 3 priority do not give");
        end
    endtask

    // =========================================================================
    //  Tests
    // =========================================================================
    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            rx_frames[i] = 0;
            cnt_cong_port[i] = 0;
            wait_cycles[i] = 0;
            since_grant[i] = 0;
            steady[i] = 1'b0;
            req_at[i] = 0;
            last_word_at[i] = 0;
            for (j = 0; j < 4; j = j + 1)
                rx_class[i][j] = 0;
        end
        for (i = 0; i < MAXF; i = i + 1)
            tap_seen[i] = 1'b0;
        for (i = 0; i < 2048; i = i + 1) begin
            cell_state[i] = C_FREE;
            shadow_link[i] = 11'd0;
        end
        if (!$value$plusargs("test=%s", test))
            test = "rate";
        expect_bound = $test$plusargs("expect=bound");

        wait_cycles_n(10);
        por_core <= 1'b0; rst_core <= 1'b0;
        por_pkt  <= 1'b0; rst_pkt  <= 1'b0;
        wait_live;
        check_free(1536);

        if (test == "rate") begin
            // minimum frames back to back, then with one idle cycle
            drain = 8'hFF;
            total_copies = 0;
            for (k = 0; k < 6000; k = k + 1) begin
                send_frame(k % 8, 60, 8'd1 << ((k % 8 + 1 + (k / 8) % 7) % 8), k % 4,
                           k < 3000 ? 0 : 1, -1);
                total_copies = total_copies + 1;
            end
            wait_idle(20000);
            summary;
            if (rx_total != total_copies || cnt_nocell || cnt_cong || cnt_notready)
                fail("loss at full ingress rate");
            if (max_word_gap > 8)
                fail("a port waited more than eight cycles for a word");
            check_free(1536);
        end

        else if (test == "flood") begin
            // every frame flooded, port 7 not drained
            drain = 8'h7F;
            ready_random = 8'h7F;
            total_copies = 0;
            for (k = 0; k < 1000; k = k + 1) begin
                send_frame(k % 7, 460, 8'hFF & ~(8'd1 << (k % 7)), 0, 200, -1);
            end
            wait_cycles_n(3000);
            summary;
            $display("port 7 holds %0d cells, free %0d, refused at port 7 %0d",
                     queue_cells[87:77], free_cells, cnt_cong_port[7]);
            if (cnt_cong_port[7] == 0)
                fail("congested port refused nothing");
            for (i = 0; i < 7; i = i + 1)
                if (cnt_cong_port[i] != 0)
                    fail("an uncongested port refused copies");
            if (free_cells + queue_cells[87:77] != 1536)
                fail("cells not accounted to the congested queue");
            if (queue_cells[87:77] > 24 + (free_cells >> 1) + 8 ||
                queue_cells[87:77] < 24 + (free_cells >> 1) - 16)
                fail("congested port above its dynamic threshold");
            for (i = 0; i < 7; i = i + 1)
                if (rx_frames[i] != 1000 - 1000 / 7 - (i < 1000 % 7 ? 1 : 0))
                    fail("copies missing at an uncongested port");
            drain = 8'hFF;
            wait_idle(40000);
            summary;
            if (rx_frames[7] != 1000 - cnt_cong_port[7])
                fail("congested port lost admitted copies");
            check_free(1536);
        end

        else if (test == "sched") begin
            // backlog port 0 in four classes, then drain it
            cfg_alpha_shift  = 3'd0;
            cfg_drr_quantum0 = 12'd256;
            cfg_drr_quantum1 = 12'd512;
            cfg_drr_quantum2 = 12'd1024;
            for (k = 0; k < 100; k = k + 1) begin
                send_frame(1 + k % 7, 124, 8'h01, 0, 1, -1);
                send_frame(1 + k % 7, 124, 8'h01, 1, 1, -1);
                send_frame(1 + k % 7, 124, 8'h01, 2, 1, -1);
                if (k % 10 == 0)
                    send_frame(1 + k % 7, 124, 8'h01, 3, 1, -1);
            end
            wait_cycles_n(200);
            if (cnt_cong != 0)
                fail("backlog refused");
            drain = 8'h01;
            wait_idle(40000);
            summary;
            for (k = 0; k < 10; k = k + 1)
                if (log_class[k] != 3)
                    fail("class 3 not served first");
            for (j = 0; j < 4; j = j + 1)
                rx_bytes_cls[j] = 0;
            // three rounds of the quanta as scaled, 1,024, 2,048 and 4,096 bytes
            for (k = 10; k < 182; k = k + 1)
                rx_bytes_cls[log_class[k]] = rx_bytes_cls[log_class[k]] + 1;
            $display("first 172 DRR frames by class: %0d %0d %0d (quanta 256 512 1024)",
                     rx_bytes_cls[0], rx_bytes_cls[1], rx_bytes_cls[2]);
            if (rx_bytes_cls[0] * 7 < 172 - 14 || rx_bytes_cls[0] * 7 > 172 + 14 ||
                rx_bytes_cls[1] * 7 < 344 - 14 || rx_bytes_cls[1] * 7 > 344 + 14 ||
                rx_bytes_cls[2] * 7 < 688 - 14 || rx_bytes_cls[2] * 7 > 688 + 14)
                fail("DRR shares off by more than two frames");
            if (rx_class[0][0] != 100 || rx_class[0][1] != 100 ||
                rx_class[0][2] != 100 || rx_class[0][3] != 10)
                fail("frames missing");
            check_free(1536);
        end

        else if (test == "quanta") begin
            // Each set starts from a core reset, so the model starts with the
            // pointer on class 0 and every deficit cleared. The first seven
            // sets give every class one of the quanta that the scaling treats
            // differently, the last three are ratios.
            qset[0] = {12'd0,    12'd0,    12'd0};    qbytes[0] = 36000;
            qset[1] = {12'd1,    12'd1,    12'd1};    qbytes[1] = 36000;
            qset[2] = {12'd64,   12'd64,   12'd64};   qbytes[2] = 36000;
            qset[3] = {12'd100,  12'd100,  12'd100};  qbytes[3] = 36000;
            qset[4] = {12'd1023, 12'd1023, 12'd1023}; qbytes[4] = 36000;
            qset[5] = {12'd1024, 12'd1024, 12'd1024}; qbytes[5] = 36000;
            qset[6] = {12'd4095, 12'd4095, 12'd4095}; qbytes[6] = 48000;
            qset[7] = {12'd0,    12'd2,    12'd3};    qbytes[7] = 150000;
            qset[8] = {12'd64,   12'd100,  12'd128};  qbytes[8] = 150000;
            qset[9] = {12'd1023, 12'd1024, 12'd4095}; qbytes[9] = 150000;
            drain = 8'h00;
            for (set = 0; set < 10 && errors == 0; set = set + 1) begin
                cfg_drr_quantum0 = qset[set][35:24];
                cfg_drr_quantum1 = qset[set][23:12];
                cfg_drr_quantum2 = qset[set][11:0];
                pulse_core_reset;
                wait_live;
                // the prefetch queue must hold cells for a 2,044-byte frame
                wait_cycles_n(400);
                model_start(cfg_drr_quantum0, cfg_drr_quantum1, cfg_drr_quantum2);
                max_visits[0] = 0;

                // backlog of four frames per class before the drain starts
                for (k = 0; k < 12; k = k + 1)
                    feed_one;
                t = 0;
                while ((dut.g_port[0].u_port.frames[0] < 4 || dut.g_port[0].u_port.frames[1] < 4 ||
                        dut.g_port[0].u_port.frames[2] < 4) && t < 1000) begin
                    @(posedge core_clk);
                    t = t + 1;
                end

                model_on = 1'b1;
                drain    = 8'h01;
                t = cycle;
                while (served_bytes[0] + served_bytes[1] + served_bytes[2] < qbytes[set] &&
                       errors == 0 && cycle - t < 400000)
                    feed_one;
                model_on = 1'b0;
                wait_idle(40000);
                drain = 8'h00;

                spread_low  = 1.0e9;
                spread_high = 0.0;
                for (j = 0; j < 3; j = j + 1) begin
                    rounds[j] = 1.0 * served_bytes[j] / model_quantum[j];
                    if (rounds[j] < spread_low)  spread_low  = rounds[j];
                    if (rounds[j] > spread_high) spread_high = rounds[j];
                end
                share_total = served_bytes[0] + served_bytes[1] + served_bytes[2];
                quantum_total = model_quantum[0] + model_quantum[1] + model_quantum[2];
                $display("quanta %0d %0d %0d: scaled %0d %0d %0d, %0d decisions modelled, at most %0d visits, byte shares %.4f %.4f %.4f against %.4f %.4f %.4f, %.2f to %.2f quanta served",
                         qset[set][35:24], qset[set][23:12], qset[set][11:0],
                         model_quantum[0], model_quantum[1], model_quantum[2],
                         modelled, max_visits[0],
                         1.0 * served_bytes[0] / share_total, 1.0 * served_bytes[1] / share_total,
                         1.0 * served_bytes[2] / share_total,
                         1.0 * model_quantum[0] / quantum_total, 1.0 * model_quantum[1] / quantum_total,
                         1.0 * model_quantum[2] / quantum_total, spread_low, spread_high);
                if (share_total < qbytes[set])
                    fail("too few bytes served while the model ran");
                if (spread_high - spread_low >= 4.0)
                    fail("class byte shares off the quanta ratio by four quanta or more");
                if (served[0] != fed[0] || served[1] != fed[1] || served[2] != fed[2])
                    fail("frames of port 0 missing");
                if (cnt_cong != 0)
                    fail("copies refused in the scheduler test");
                check_free(1536);
            end
            summary;
        end

        else if (test == "parity") begin
            drain = 8'hFF;
            for (k = 0; k < 20; k = k + 1)
                send_frame(k % 8, 200, 8'd1 << ((k + 3) % 8), 0, 3, -1);
            send_frame(2, 300, 8'h10, 1, 3, 5);
            for (k = 0; k < 20; k = k + 1)
                send_frame(k % 8, 200, 8'd1 << ((k + 3) % 8), 0, 3, -1);
            wait_idle(20000);
            summary;
            if (rx_perr_words != 1)
                fail("expected exactly one flagged word");
            check_free(1536);
        end

        else if (test == "parity_rows") begin
            // 64 frames of 24 cells fill the store once in list order, one
            // error in each, so that every row gets an error in every lane
            drain = 8'hFF;
            move_lanes = 1'b1;
            for (k = 0; k < 64; k = k + 1)
                send_frame(k % 8, 1536, 8'd1 << ((k + 3) % 8), k % 4, 3, (k * 37) % 96);
            wait_idle(40000);
            summary;
            $display("injected words %0d, flagged %0d, lanes hit in rows 0 to 2: %h %h %h",
                     injected_words, rx_perr_words, lanes_hit[0], lanes_hit[1], lanes_hit[2]);
            if (injected_words != 64 || rx_perr_words != 64)
                fail("expected 64 injected and 64 flagged words");
            if (lanes_hit[0] != 16'hFFFF || lanes_hit[1] != 16'hFFFF || lanes_hit[2] != 16'hFFFF)
                fail("a lane of a row was never hit");
            check_free(1536);
        end

        else if (test == "reset_core" || test == "reset_pkt") begin
            drain = 8'hFF;
            ready_random = 8'hF0;
            allow_poison = 1'b1;
            fork
                begin
                    for (k = 0; k < 1500; k = k + 1)
                        send_frame(k % 8, 60 + (k * 37) % 400,
                                   (k % 5 == 0) ? (8'hFF & ~(8'd1 << (k % 8)))
                                                : 8'd1 << ((k + 1 + k / 8 % 7) % 8),
                                   k % 4, 2, -1);
                end
                begin
                    wait_cycles_n(3000);
                    if (test == "reset_core")
                        pulse_core_reset;
                    else begin
                        // results held across the rebuild must not enqueue
                        // the cells their frames had before the reset
                        lk_hold = 1'b1;
                        pulse_pkt_reset;
                        wait_live;
                        lk_hold = 1'b0;
                    end
                end
            join
            wait_idle(40000);
            summary;
            check_free(1536);
            check_copies;
            if (flushed_total == 0)
                fail("the reset discarded no queued copy");
            if (test == "reset_core" && frames_lost == 0)
                fail("the reset lost no frame ahead of the queues");

            // first cycle after the reset ends
            if (test == "reset_core") begin
                pulse_core_reset;
            end else
                pulse_pkt_reset;
            send_frame(1, 100, 8'h08, 0, 0, -1);
            wait_live;
            send_frame(1, 100, 8'h08, 0, 0, -1);
            wait_idle(40000);
            summary;
            if (rx_frames[3] == 0)
                fail("no frame delivered after the reset");
            check_free(1536);
            check_copies;
        end

        else if (test == "reset_cong") begin
            // port 7 not drained, and the core reset asserted right after
            // the edge that forms the pulse of a copy refused there
            drain = 8'h7F;
            ready_random = 8'h7F;
            fork
                begin
                    for (k = 0; k < 600; k = k + 1)
                        send_frame(k % 7, 460, 8'hFF & ~(8'd1 << (k % 7)), 0, 200, -1);
                end
                begin
                    wait (cnt_cong_port[7] > 20);
                    refused_edge = 1'b0;
                    while (!refused_edge) begin
                        @(posedge core_clk);
                        refused_edge = dut.b_valid && dut.b_refused != 8'd0;
                    end
                    core_reset_now;
                end
            join
            drain = 8'hFF;
            wait_idle(40000);
            summary;
            $display("copies refused %0d, ev_cong_drop pulses %0d", cnt_refused, cnt_cong);
            check_free(1536);
            check_copies;
        end

        else if (test == "rebuild") begin
            // Frames that start well inside the rebuild must be dropped and
            // counted. Around the end of the rebuild a frame may go either
            // way, but never with a result or descriptor of another frame.
            drain = 8'hFF;
            sent  = 0;
            for (j = 0; j < 2; j = j + 1) begin
                wait_idle(20000);
                drops_before = cnt_nocell + cnt_notready;
                cong_before  = cnt_cong;
                if (j == 0)
                    pulse_core_reset;
                else
                    pulse_pkt_reset;

                first_drop = nframes;
                while (dut.u_freelist.rebuilding && dut.u_freelist.sweep < 11'd1400) begin
                    send_mixed(sent);
                    sent = sent + 1;
                end
                first_late = nframes;
                live_at = -1;
                while (live_at < 0 || cycle < live_at + 100) begin
                    send_mixed(sent);
                    sent = sent + 1;
                    if (live_at < 0 && dut.live)
                        live_at = cycle;
                end
                first_kept = nframes;
                for (k = 0; k < 100; k = k + 1) begin
                    send_mixed(sent);
                    sent = sent + 1;
                end
                wait_idle(40000);
                summary;

                rebuild_lost = 0;
                for (k = first_drop; k < nframes; k = k + 1) begin
                    if (k < first_late && f_copies[k] != 0)
                        fail("frame sent into the rebuild was delivered");
                    if (k >= first_kept && f_copies[k] != popcount8(f_dest[k]))
                        fail("frame after the rebuild lost or duplicated");
                    if (f_copies[k] != 0 && f_copies[k] != popcount8(f_dest[k]))
                        fail("frame delivered to only some of its ports");
                    if (f_copies[k] == 0)
                        rebuild_lost = rebuild_lost + 1;
                end
                $display("reset %0d: %0d frames in the rebuild, %0d near its end, %0d after, %0d dropped",
                         j, first_late - first_drop, first_kept - first_late,
                         nframes - first_kept, rebuild_lost);
                if (first_late - first_drop < 50)
                    fail("too few frames sent into the rebuild");
                if (cnt_nocell + cnt_notready - drops_before != rebuild_lost)
                    fail("dropped frames not counted once each");
                if (cnt_cong != cong_before)
                    fail("congestion drop in the rebuild test");
                check_free(1536);
                check_copies;
            end
        end

        else if (test == "drr_alone") begin
            // One class backlogged alone with the pointer on an empty class,
            // after a core reset and after a serve of another class, under
            // the default quanta and four scaled settings.
            qset[0] = {12'd1536, 12'd1536, 12'd1536};
            qset[1] = {12'd0,    12'd0,    12'd0};
            qset[2] = {12'd64,   12'd64,   12'd64};
            qset[3] = {12'd100,  12'd100,  12'd100};
            qset[4] = {12'd1023, 12'd1023, 12'd1023};
            drain = 8'h00;
            for (set = 0; set < 5; set = set + 1) begin
                cfg_drr_quantum0 = qset[set][35:24];
                cfg_drr_quantum1 = qset[set][23:12];
                cfg_drr_quantum2 = qset[set][11:0];
                if (set < 2) begin
                    pulse_core_reset;
                    wait_live;
                    wait_cycles_n(400);
                end else
                    wait_cycles_n(20);
                model_start(cfg_drr_quantum0, cfg_drr_quantum1, cfg_drr_quantum2);
                quantum_min = model_quantum[0];
                for (j = 1; j < 3; j = j + 1)
                    if (model_quantum[j] < quantum_min)
                        quantum_min = model_quantum[j];
                $display("quanta %0d %0d %0d, scaled %0d %0d %0d",
                         qset[set][35:24], qset[set][23:12], qset[set][11:0],
                         model_quantum[0], model_quantum[1], model_quantum[2]);

                // pointer on class 0, after the reset or after a class 0 serve
                if (set >= 2) begin
                    queue_frame(0, 200);
                    drain_port0(1);
                    backlog_alone(2, "after a class 0 serve");
                end else
                    backlog_alone(2, "after a core reset");

                // pointer on class 2, left there by the last serve
                backlog_alone(1, "after a class 2 serve");
            end
            wait_idle(40000);
            summary;
            check_free(1536);
        end

        else if (test == "drr_timing") begin
            // Enqueue timings of the four classes around eg_req at port 0,
            // with a long frame queued ahead in one class. Every other trial
            // has 2,044 bytes in class 2, the pointer on class 0 and the
            // results of classes 0, 1 and 3 close behind eg_req. The first
            // trial gives those results 1, 5 and 6 cycles after eg_req, so
            // that the classes are enqueued 4, 8 and 11 cycles after it.
            drain = 8'h00;
            // the prefetch queue must hold cells for a 2,044-byte frame
            wait_cycles_n(400);
            model_start(cfg_drr_quantum0, cfg_drr_quantum1, cfg_drr_quantum2);
            for (t = 0; t < TIMING_TRIALS; t = t + 1) begin
                if (t == 0 || t % 2 == 1) begin
                    trial_pointer    = 0;
                    trial_long_class = 2;
                    trial_long_len   = 2044;
                end else begin
                    trial_pointer    = {$random(feed_seed)} % 3;
                    trial_long_class = {$random(feed_seed)} % 3;
                    trial_long_len   = ({$random(feed_seed)} % 2) ? 2044
                                     : 1537 + {$random(feed_seed)} % 507;
                end
                for (j = 0; j < 4; j = j + 1) begin
                    k = {$random(feed_seed)} % 28;
                    trial_offset[j] = (k > 20) ? -1 : k;
                    if (t % 2 == 1)
                        trial_offset[j] = (j == 3) ? 5 + k % 16 : k % 13;
                end
                if (t == 0) begin
                    trial_offset[0] = 1;
                    trial_offset[1] = 5;
                    trial_offset[3] = 6;
                end
                trial_offset[trial_long_class] = -1;
                timing_trial(t);
            end
            $display("%0d trials, descriptor at most %0d cycles after eg_req, %0d trials past %0d cycles",
                     TIMING_TRIALS, trial_worst, trial_late_misses, DESC_BOUND);
            wait_idle(40000);
            summary;
            check_free(1536);
        end

        else if (test == "sched_bounds") begin
            // Port 0 alone. First one long frame at a time, each in a class
            // other than the one served before, so that the pointer starts on
            // an empty class, under quanta that need one or two additions.
            drain = 8'h00;
            qset[0] = {12'd1536, 12'd1536, 12'd1536};
            qset[1] = {12'd1024, 12'd1024, 12'd1024};
            qset[2] = {12'd0,    12'd0,    12'd0};
            qset[3] = {12'd64,   12'd100,  12'd128};
            qset[4] = {12'd1023, 12'd1024, 12'd4095};
            qset[5] = {12'd4095, 12'd4095, 12'd4095};
            for (set = 0; set < 6; set = set + 1) begin
                cfg_drr_quantum0 = qset[set][35:24];
                cfg_drr_quantum1 = qset[set][23:12];
                cfg_drr_quantum2 = qset[set][11:0];
                pulse_core_reset;
                wait_live;
                wait_cycles_n(400);
                for (trial = 0; trial < 9; trial = trial + 1)
                    lone_frame((2 + 2 * trial) % 3, (trial % 3 == 2) ? 2044 : 1600);
            end
            $display("lone frames: %0d requests, descriptor at most %0d cycles after eg_req, at most %0d visits",
                     bound_requests, bound_worst, bound_worst_visits);

            // Then enqueue timings around eg_req under the default quanta.
            // With a 2,044-byte frame queued in class 2, a 64-byte frame of
            // class 0, 1 or 3 alone at every offset from -4 to 16 cycles,
            // then the three on a grid. Admission enqueues at most one frame
            // in three cycles, so the offsets of a trial are 3 or more
            // apart. Then the same near 3, 7 and 14 cycles with 2,044-byte
            // frames in classes 0 and 1. Last, 2,044-byte frames in classes 0
            // to 2 in every order around eg_req, with the class 3 frame after
            // them, so that the first head is still filling and every class
            // needs two additions.
            cfg_drr_quantum0 = 12'd1536;
            cfg_drr_quantum1 = 12'd1536;
            cfg_drr_quantum2 = 12'd1536;
            wait_cycles_n(10);
            measure_enq_lead;
            flen[0] = 64; flen[1] = 64; flen[2] = 2044; flen[3] = 64;
            for (offset0 = -4; offset0 <= 16; offset0 = offset0 + 1)
                for (trial = 0; trial < 4; trial = trial + 1)
                    if (trial != 2) begin
                        at[0] = ABSENT; at[1] = ABSENT; at[2] = EARLY; at[3] = ABSENT;
                        at[trial] = offset0;
                        timed_trial;
                    end
            for (offset0 = -3; offset0 <= 6; offset0 = offset0 + 3)
                for (offset1 = -2; offset1 <= 10; offset1 = offset1 + 3)
                    for (offset3 = -3; offset3 <= 16; offset3 = offset3 + 1)
                        if ((offset0 - offset1) * (offset0 - offset1) >= 9 &&
                            (offset0 - offset3) * (offset0 - offset3) >= 9 &&
                            (offset1 - offset3) * (offset1 - offset3) >= 9) begin
                            at[0] = offset0; at[1] = offset1; at[2] = EARLY; at[3] = offset3;
                            timed_trial;
                        end
            flen[0] = 2044; flen[1] = 2044;
            for (offset0 = 2; offset0 <= 3; offset0 = offset0 + 1)
                for (offset1 = 6; offset1 <= 7; offset1 = offset1 + 1)
                    for (offset3 = 10; offset3 <= 16; offset3 = offset3 + 1) begin
                        at[0] = offset0; at[1] = offset1; at[2] = EARLY; at[3] = offset3;
                        timed_trial;
                    end
            for (trial = 0; trial < 6; trial = trial + 1)
                for (offset0 = -8; offset0 <= -2; offset0 = offset0 + 2) begin
                    // permutation trial of three offsets 3 cycles apart
                    at[0] = offset0 + 3 * (trial / 2);
                    at[1] = offset0 + 3 * ((trial / 2 + 1 + trial % 2) % 3);
                    at[2] = offset0 + 3 * ((trial / 2 + 2 - trial % 2) % 3);
                    at[3] = offset0 + 9;
                    timed_trial;
                end
            $display("all requests: %0d, descriptor at most %0d cycles after eg_req (enqueues of classes 0 to 3 at %0d %0d %0d %0d), at most %0d visits, bound %0d cycles and %0d visits",
                     bound_requests, bound_worst, worst_at[0], worst_at[1], worst_at[2], worst_at[3],
                     bound_worst_visits, SCHED_BOUND, VISIT_BOUND);
        end

        else begin
            fail("unknown test");
        end

        check_copies;
        tap_summary;
        if (errors == 0)
            $display("PASS %0s", test);
        else if (expect_bound && errors == bound_misses)
            $display("XFAIL %0s with %0d bound misses and no other error", test, bound_misses);
        else
            $display("FAIL %0s with %0d errors, %0d of them bound misses", test, errors, bound_misses);
        $finish;
    end

    // run limit
    initial begin
        #20_000_000;
        $display("FAIL %0s timed out", test);
        $finish;
    end

endmodule
