// =============================================================================
//  tb_stage.sv   Buffer, egress, digest and builder around atw_tel_stage
// =============================================================================
`timescale 1ns/1ps

module tb_stage;

    // =========================================================================
    //  Clock and reset
    // =========================================================================
    reg core_clk = 1'b0;
    always #5.0 core_clk = ~core_clk;

    reg por_core = 1'b1;
    reg rst_core = 1'b1;

    // =========================================================================
    //  DUT
    // =========================================================================
    reg          pr_valid       = 1'b0;
    reg  [31:0]  pr_flow_hash   = 32'd0;
    reg  [31:0]  pr_path_hash   = 32'd0;
    reg  [31:0]  pr_latency_sum = 32'd0;
    reg  [3:0]   pr_hop_count   = 4'd0;
    reg          pr_has_shim    = 1'b0;
    reg  [1:0]   pr_key_type    = 2'd0;
    reg          pr_bad_shim    = 1'b0;

    reg          lk_in_valid    = 1'b0;
    reg  [7:0]   lk_in_dest     = 8'd0;
    reg  [1:0]   lk_in_class    = 2'd0;
    reg          lk_in_flood    = 1'b0;
    reg          lk_in_notready = 1'b0;
    wire         lk_valid;
    wire [7:0]   lk_dest;
    wire [1:0]   lk_class;
    wire         lk_flood;
    wire         lk_notready;

    reg          ing_head_valid  = 1'b0;
    reg          ing_head_stored = 1'b0;
    reg  [10:0]  ing_head_cell   = 11'd0;
    reg  [87:0]  eg_head         = 88'd0;

    reg  [7:0]    eg_desc_valid = 8'd0;
    reg  [95:0]   eg_len        = 96'd0;
    reg  [7:0]    eg_valid      = 8'd0;
    reg  [7:0]    eg_ready      = 8'd0;
    reg  [7:0]    eg_sop        = 8'd0;
    reg  [7:0]    eg_eop        = 8'd0;
    reg  [31:0]   eg_mod        = 32'd0;
    reg  [1023:0] eg_data       = 1024'd0;

    reg  [7:0]    tel_rec_valid = 8'd0;
    reg  [1023:0] tel_record    = 1024'd0;
    reg  [7:0]    tel_cut       = 8'd0;

    reg  [15:0]  cfg_postcard_period = 16'd0;

    wire         dg_ev_valid;
    wire         dg_ev_accept;
    wire [31:0]  dg_ev_flow_hash;
    wire [2:0]   dg_ev_port;
    wire [2:0]   dg_ev_in_port;
    wire [31:0]  dg_ev_path_crc;
    wire [31:0]  dg_ev_latency;
    wire [7:0]   dg_ev_tag;

    reg          dg_vd_valid   = 1'b0;
    reg  [7:0]   dg_vd_tag     = 8'd0;
    reg          dg_vd_release = 1'b0;
    reg  [5:0]   dg_vd_bin     = 6'd0;
    reg          dg_vd_new     = 1'b0;
    reg          dg_vd_noentry = 1'b0;

    wire         rq_valid;
    reg          rq_ready = 1'b0;
    wire [2:0]   rq_port;
    wire         rq_slot;
    wire [1:0]   rq_type;
    wire [5:0]   rq_words;
    wire [31:0]  rq_word2;
    reg  [2:0]   rd_port = 3'd0;
    reg          rd_slot = 1'b0;
    reg  [2:0]   rd_row  = 3'd0;
    wire [127:0] rd_data;
    reg          rq_done      = 1'b0;
    reg  [2:0]   rq_done_port = 3'd0;
    reg          rq_done_slot = 1'b0;
    wire [4:0]   rq_skip;
    wire [3:0]   rq_skip_postcard;

    wire         ev_digest_drop;

    atw_tel_stage dut (
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .pr_valid(pr_valid), .pr_flow_hash(pr_flow_hash), .pr_path_hash(pr_path_hash),
        .pr_latency_sum(pr_latency_sum), .pr_hop_count(pr_hop_count),
        .pr_has_shim(pr_has_shim), .pr_key_type(pr_key_type), .pr_bad_shim(pr_bad_shim),
        .lk_in_valid(lk_in_valid), .lk_in_dest(lk_in_dest), .lk_in_class(lk_in_class),
        .lk_in_flood(lk_in_flood), .lk_in_notready(lk_in_notready),
        .lk_valid(lk_valid), .lk_dest(lk_dest), .lk_class(lk_class), .lk_flood(lk_flood),
        .lk_notready(lk_notready),
        .ing_head_valid(ing_head_valid), .ing_head_stored(ing_head_stored),
        .ing_head_cell(ing_head_cell), .eg_head(eg_head),
        .eg_desc_valid(eg_desc_valid), .eg_len(eg_len), .eg_valid(eg_valid),
        .eg_ready(eg_ready), .eg_sop(eg_sop), .eg_eop(eg_eop), .eg_mod(eg_mod),
        .eg_data(eg_data),
        .tel_rec_valid(tel_rec_valid), .tel_record(tel_record), .tel_cut(tel_cut),
        .cfg_postcard_period(cfg_postcard_period),
        .dg_ev_valid(dg_ev_valid), .dg_ev_accept(dg_ev_accept),
        .dg_ev_flow_hash(dg_ev_flow_hash), .dg_ev_port(dg_ev_port),
        .dg_ev_in_port(dg_ev_in_port), .dg_ev_path_crc(dg_ev_path_crc),
        .dg_ev_latency(dg_ev_latency), .dg_ev_tag(dg_ev_tag),
        .dg_vd_valid(dg_vd_valid), .dg_vd_tag(dg_vd_tag), .dg_vd_release(dg_vd_release),
        .dg_vd_bin(dg_vd_bin), .dg_vd_new(dg_vd_new), .dg_vd_noentry(dg_vd_noentry),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_port(rq_port), .rq_slot(rq_slot),
        .rq_type(rq_type), .rq_words(rq_words), .rq_word2(rq_word2),
        .rd_port(rd_port), .rd_slot(rd_slot), .rd_row(rd_row), .rd_data(rd_data),
        .rq_done(rq_done), .rq_done_port(rq_done_port), .rq_done_slot(rq_done_slot),
        .rq_clear(rst_core), .rq_skip(rq_skip), .rq_skip_postcard(rq_skip_postcard),
        .ev_digest_drop(ev_digest_drop)
    );

    // =========================================================================
    //  Case files
    // =========================================================================
    localparam MAX_FRAMES   = 1024;
    localparam MAX_COPIES   = 2048;
    localparam MAX_SCHEDULE = 3 * MAX_FRAMES;
    localparam MAX_WORDS    = 32;

    localparam MAX_PERIODS  = 64;

    reg [127:0] frame_data [0:MAX_FRAMES*MAX_WORDS-1];

    reg [31:0]  period_cycle [0:MAX_PERIODS-1];
    reg [15:0]  period_value [0:MAX_PERIODS-1];
    integer     periods     = 0;
    integer     period_next = 0;

    reg [11:0]  frame_len      [0:MAX_FRAMES-1];
    reg         frame_stored   [0:MAX_FRAMES-1];
    reg [10:0]  frame_head     [0:MAX_FRAMES-1];
    reg [31:0]  frame_flow     [0:MAX_FRAMES-1];
    reg [31:0]  frame_path     [0:MAX_FRAMES-1];
    reg [31:0]  frame_latency  [0:MAX_FRAMES-1];
    reg [3:0]   frame_hops     [0:MAX_FRAMES-1];
    reg         frame_shim     [0:MAX_FRAMES-1];
    reg [1:0]   frame_type     [0:MAX_FRAMES-1];
    reg         frame_bad      [0:MAX_FRAMES-1];
    reg [7:0]   frame_dest     [0:MAX_FRAMES-1];
    reg [1:0]   frame_class    [0:MAX_FRAMES-1];
    reg         frame_flood    [0:MAX_FRAMES-1];
    reg         frame_notready [0:MAX_FRAMES-1];
    integer     frames = 0;

    reg [15:0]  copy_frame    [0:MAX_COPIES-1];
    reg [2:0]   copy_port     [0:MAX_COPIES-1];
    reg         copy_cut      [0:MAX_COPIES-1];
    reg [127:0] copy_record   [0:MAX_COPIES-1];
    reg [15:0]  copy_gap      [0:MAX_COPIES-1];
    reg [7:0]   copy_rec_at   [0:MAX_COPIES-1];
    reg [4:0]   copy_flags    [0:MAX_COPIES-1];
    integer     copies = 0;

    integer     port_copy  [0:8*MAX_COPIES-1];
    integer     port_total [0:7];

    integer     sched_cycle [0:MAX_SCHEDULE-1];
    reg [1:0]   sched_kind  [0:MAX_SCHEDULE-1];
    integer     sched_frame [0:MAX_SCHEDULE-1];
    integer     scheduled = 0;

    integer refuse_rate;
    integer stall_rate;
    integer verdict_min;
    integer verdict_max;
    integer builder_rate;

    localparam [1:0] EG_WAIT  = 2'd0;
    localparam [1:0] EG_WORDS = 2'd1;

    reg [1:0]  eg_state   [0:7];
    integer    eg_next    [0:7];
    integer    eg_copy    [0:7];
    integer    eg_taken   [0:7];
    integer    eg_gap     [0:7];
    integer    eg_lead    [0:7];
    reg        rec_due    [0:7];
    integer    sent = 0;
    reg        hold = 1'b0;
    reg        hold_builder = 1'b0;
    integer    hold_end = -1;
    integer    copy_index;
    integer    frame_index;
    integer    words;
    reg        start;

    string  case_path;
    string  text;
    integer handle;
    integer log_file;
    integer scanned;
    integer limit_cycles;
    integer index;
    reg [127:0] f [0:13];

    task open_case(input string name, output integer file);
        begin
            file = $fopen({case_path, "/", name}, "r");
            if (file == 0) begin
                $display("ERR cannot open %s", name);
                $finish;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("ERR no +case");
            $finish;
        end
        if (!$value$plusargs("cycles=%d", limit_cycles))
            limit_cycles = 400000;
        log_file = $fopen({case_path, "/out.txt"}, "w");
        $readmemh({case_path, "/frames.hex"}, frame_data);

        // frames
        open_case("info.txt", handle);
        while (!$feof(handle)) begin
            scanned = $fgets(text, handle);
            scanned = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2],
                              f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12],
                              f[13]);
            if (scanned == 14) begin
                frame_len[frames]      = f[0][11:0];
                frame_stored[frames]   = f[1][0];
                frame_head[frames]     = f[2][10:0];
                frame_flow[frames]     = f[3][31:0];
                frame_path[frames]     = f[4][31:0];
                frame_latency[frames]  = f[5][31:0];
                frame_hops[frames]     = f[6][3:0];
                frame_shim[frames]     = f[7][0];
                frame_type[frames]     = f[8][1:0];
                frame_bad[frames]      = f[9][0];
                frame_dest[frames]     = f[10][7:0];
                frame_class[frames]    = f[11][1:0];
                frame_flood[frames]    = f[12][0];
                frame_notready[frames] = f[13][0];
                frames = frames + 1;
            end
        end
        $fclose(handle);

        // copies, queued per port
        for (index = 0; index < 8; index = index + 1)
            port_total[index] = 0;
        open_case("copies.txt", handle);
        while (!$feof(handle)) begin
            scanned = $fgets(text, handle);
            scanned = $sscanf(text, "%h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5],
                              f[6]);
            if (scanned == 7) begin
                copy_frame[copies]  = f[0][15:0];
                copy_port[copies]   = f[1][2:0];
                copy_cut[copies]    = f[2][0];
                copy_record[copies] = f[3];
                copy_gap[copies]    = f[4][15:0];
                copy_rec_at[copies] = f[5][7:0];
                copy_flags[copies]  = f[6][4:0];
                port_copy[f[1][2:0] * MAX_COPIES + port_total[f[1][2:0]]] = copies;
                port_total[f[1][2:0]] = port_total[f[1][2:0]] + 1;
                copies = copies + 1;
            end
        end
        $fclose(handle);

        for (index = 0; index < 8; index = index + 1) begin
            eg_state[index] = EG_WAIT;
            eg_next[index]  = 0;
            eg_copy[index]  = 0;
            eg_taken[index] = 0;
            eg_gap[index]   = port_total[index] ? copy_gap[port_copy[index * MAX_COPIES]] : 0;
            eg_lead[index]  = 0;
            rec_due[index]  = 1'b0;
        end

        // ingress timing
        open_case("ingress.txt", handle);
        while (!$feof(handle)) begin
            scanned = $fgets(text, handle);
            scanned = $sscanf(text, "%h %h %h", f[0], f[1], f[2]);
            if (scanned == 3) begin
                sched_cycle[scheduled] = f[0][31:0];
                sched_kind[scheduled]  = f[1][1:0];
                sched_frame[scheduled] = f[2][31:0];
                scheduled = scheduled + 1;
            end
        end
        $fclose(handle);

        // rates, per mille, and the verdict delay
        open_case("control.txt", handle);
        scanned = 0;
        while (!$feof(handle) && scanned != 6) begin
            scanned = $fgets(text, handle);
            scanned = $sscanf(text, "%h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5]);
        end
        $fclose(handle);
        cfg_postcard_period = f[0][15:0];
        refuse_rate  = f[1][31:0];
        stall_rate   = f[2][31:0];
        verdict_min  = f[3][31:0];
        verdict_max  = f[4][31:0];
        builder_rate = f[5][31:0];

        // POSTCARD_PERIOD writes in traffic, only in the cases that have them
        handle = $fopen({case_path, "/periods.txt"}, "r");
        if (handle != 0) begin
            while (!$feof(handle)) begin
                scanned = $fgets(text, handle);
                scanned = $sscanf(text, "%h %h", f[0], f[1]);
                if (scanned == 2 && periods < MAX_PERIODS) begin
                    period_cycle[periods] = f[0][31:0];
                    period_value[periods] = f[1][15:0];
                    periods = periods + 1;
                end
            end
            $fclose(handle);
        end
    end

    initial begin
        #105;
        @(posedge core_clk);
        por_core <= 1'b0;
        rst_core <= 1'b0;
    end

    integer cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;

    // logged with the cycle in which the stage first sees the new value, as
    // the records are
    always @(posedge core_clk)
        if (period_next < periods && cycle >= period_cycle[period_next]) begin
            cfg_postcard_period <= period_value[period_next];
            $fdisplay(log_file, "W %0d %0d", cycle + 1, period_value[period_next]);
            period_next <= period_next + 1;
        end

    function automatic [5:0] quantize(input [31:0] latency);
        integer msb;
        integer bin;
        begin
            msb = 0;
            for (bin = 0; bin < 32; bin = bin + 1)
                if (latency[bin]) msb = bin;
            if (latency < 32'd1024)
                quantize = 6'd0;
            else begin
                bin = 1 + 4 * (msb - 10) + ((latency >> (msb - 2)) & 3);
                quantize = (bin > 63) ? 6'd63 : bin[5:0];
            end
        end
    endfunction

    function automatic chance(input integer per_mille);
        chance = ($urandom % 1000) < per_mille;
    endfunction

    // =========================================================================
    //  Monitors, in the cycle that ends at each edge
    // =========================================================================
    integer lk_seen = 0;
    integer port;

    always @(posedge core_clk) begin
        if (!por_core) begin
            if (lk_valid) begin
                $fdisplay(log_file, "L %0d %0d %0d %0d %0d", cycle, lk_dest, lk_class, lk_flood,
                          lk_notready);
                lk_seen <= lk_seen + 1;
            end
            if (ev_digest_drop)
                $fdisplay(log_file, "X %0d", cycle);
            if (rq_skip != 5'd0)
                $fdisplay(log_file, "K %0d %0d %0d", cycle, rq_skip, rq_skip_postcard);
            if (dg_ev_valid)
                $fdisplay(log_file, "E %0h %0h %0h %0h %0h %0h %0h %0h", cycle, dg_ev_accept,
                          dg_ev_tag, dg_ev_port, dg_ev_in_port, dg_ev_flow_hash, dg_ev_path_crc,
                          dg_ev_latency);
            if (dg_vd_valid)
                $fdisplay(log_file, "V %0h %0h %0h %0h %0h %0h", cycle, dg_vd_tag, dg_vd_release,
                          dg_vd_bin, dg_vd_new, dg_vd_noentry);
            if (rq_done)
                $fdisplay(log_file, "D %0d %0d %0d", cycle, rq_done_port, rq_done_slot);
        end
    end

    // slots given up to a new copy, read inside each capture unit
    genvar probe;
    generate
        for (probe = 0; probe < 8; probe = probe + 1) begin : g_evict_log
            always @(posedge core_clk)
                if (!por_core && dut.g_port[probe].u_capture.evict)
                    $fdisplay(log_file, "G %0d %0d", cycle, probe);
        end
    endgenerate

    // =========================================================================
    //  Ingress: head cells, parse results and lookup results
    // =========================================================================
    integer sched_next = 0;
    integer base = -1;
    integer slot;
    integer target;

    always @(posedge core_clk) begin
        ing_head_valid <= 1'b0;
        pr_valid       <= 1'b0;
        lk_in_valid    <= 1'b0;

        // fields are random outside their valid cycles
        ing_head_stored <= $urandom;
        ing_head_cell   <= $urandom;
        pr_flow_hash    <= $urandom;
        pr_path_hash    <= $urandom;
        pr_latency_sum  <= $urandom;
        pr_hop_count    <= $urandom;
        pr_has_shim     <= $urandom;
        pr_key_type     <= $urandom;
        pr_bad_shim     <= $urandom;
        lk_in_dest      <= $urandom;
        lk_in_class     <= $urandom;
        lk_in_flood     <= $urandom;
        lk_in_notready  <= $urandom;

        if (ing_head_valid)
            $fdisplay(log_file, "H %0d %0d", cycle, ing_head_cell);

        if (!por_core && base < 0)
            base <= cycle + 20;
        target = cycle + 1 - base;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            if (base >= 0 && sched_next + slot < scheduled &&
                sched_cycle[sched_next + slot] == target) begin
                index = sched_frame[sched_next + slot];
                case (sched_kind[sched_next + slot])
                    2'd1: begin
                        ing_head_valid  <= 1'b1;
                        ing_head_stored <= frame_stored[index];
                        ing_head_cell   <= frame_head[index];
                    end
                    2'd2: begin
                        pr_valid       <= 1'b1;
                        pr_flow_hash   <= frame_flow[index];
                        pr_path_hash   <= frame_path[index];
                        pr_latency_sum <= frame_latency[index];
                        pr_hop_count   <= frame_hops[index];
                        pr_has_shim    <= frame_shim[index];
                        pr_key_type    <= frame_type[index];
                        pr_bad_shim    <= frame_bad[index];
                        $fdisplay(log_file, "P %0d %0d", cycle + 1, index);
                    end
                    default: begin
                        lk_in_valid    <= 1'b1;
                        lk_in_dest     <= frame_dest[index];
                        lk_in_class    <= frame_class[index];
                        lk_in_flood    <= frame_flood[index];
                        lk_in_notready <= frame_notready[index];
                    end
                endcase
            end
        end
        while (base >= 0 && sched_next < scheduled && sched_cycle[sched_next] <= target)
            sched_next = sched_next + 1;
    end

    // =========================================================================
    //  Egress ports
    // =========================================================================

    reg [7:0] refuse_port = 8'd0;
    reg       accept_now  = 1'b1;

    always @(posedge core_clk) begin
        if (hold_end >= 0 && cycle >= hold_end) begin
            hold <= 1'b0;
            hold_builder <= 1'b0;
            hold_end <= -1;
        end
        for (port = 0; port < 8; port = port + 1) begin
            copy_index  = eg_copy[port];
            frame_index = copy_frame[copy_index];
            words = (frame_len[frame_index] + 15) / 16;

            // defaults, with random fields outside their valid cycles
            eg_desc_valid[port] <= 1'b0;
            tel_rec_valid[port] <= 1'b0;
            tel_cut[port]       <= $urandom;
            eg_len[12*port +: 12] <= $urandom;
            eg_head[11*port +: 11] <= $urandom;

            // descriptor seen in the cycle that ends here
            if (eg_desc_valid[port]) begin
                $fdisplay(log_file, "C %0d %0d", cycle, copy_index);
                if (copy_rec_at[copy_index] == 0)
                    rec_due[port] = 1'b1;
            end

            // word taken in the cycle that ends here
            if (eg_state[port] == EG_WORDS && eg_valid[port] && eg_ready[port]) begin
                eg_taken[port] = eg_taken[port] + 1;
                if (eg_taken[port] == copy_rec_at[copy_index])
                    rec_due[port] = 1'b1;
                if (eg_taken[port] == words) begin
                    $fdisplay(log_file, "T %0d %0d", cycle, copy_index);
                    eg_state[port] = EG_WAIT;
                    sent = sent + 1;
                    eg_next[port] = eg_next[port] + 1;
                    eg_gap[port] = 0;
                    if (eg_next[port] < port_total[port])
                        eg_gap[port] = copy_gap[port_copy[port * MAX_COPIES + eg_next[port]]] - 1;
                end
            end

            // record of the copy
            if (rec_due[port]) begin
                tel_rec_valid[port] <= 1'b1;
                tel_cut[port] <= copy_cut[copy_index];
                tel_record[128*port +: 128] <= copy_record[copy_index];
                $fdisplay(log_file, "B %0d %0d", cycle + 1, copy_index);
                rec_due[port] = 1'b0;
            end else begin
                tel_record[128*port +: 128] <= {$urandom, $urandom, $urandom, $urandom};
            end

            // next descriptor once the lookup result of its frame has passed
            start = 1'b0;
            if (eg_state[port] == EG_WAIT && eg_next[port] < port_total[port]) begin
                copy_index  = port_copy[port * MAX_COPIES + eg_next[port]];
                frame_index = copy_frame[copy_index];
                if (eg_gap[port] > 0)
                    eg_gap[port] = eg_gap[port] - 1;
                else if (lk_seen > frame_index) begin
                    start = 1'b1;
                    eg_copy[port]  = copy_index;
                    eg_state[port] = EG_WORDS;
                    eg_taken[port] = 0;
                    eg_desc_valid[port] <= 1'b1;
                    eg_len[12*port +: 12] <= frame_len[frame_index];
                    eg_head[11*port +: 11] <= frame_head[frame_index];
                    // the first word eight cycles after the descriptor, as
                    // the egress path gives it at the earliest
                    eg_lead[port] = copy_flags[copy_index][3] ? 8 : 0;
                    if (copy_flags[copy_index][0])
                        refuse_port[port] <= 1'b1;
                    if (copy_flags[copy_index][1])
                        hold <= 1'b1;
                    if (copy_flags[copy_index][2])
                        hold_end <= cycle + 30;
                    if (copy_flags[copy_index][4])
                        hold_builder <= 1'b1;
                end
            end

            // words, with gaps from the buffer and stalls from the rewrite unit
            copy_index  = eg_copy[port];
            frame_index = copy_frame[copy_index];
            words = (frame_len[frame_index] + 15) / 16;
            if (eg_valid[port] && !eg_ready[port]) begin
                // an offered word stays until it is taken
            end else if (eg_state[port] == EG_WORDS && eg_lead[port] > 0) begin
                eg_lead[port] = eg_lead[port] - 1;
                eg_valid[port] <= 1'b0;
                eg_sop[port]   <= 1'b0;
                eg_eop[port]   <= 1'b0;
                eg_data[128*port +: 128] <= {$urandom, $urandom, $urandom, $urandom};
            end else if (eg_state[port] == EG_WORDS && !start && eg_taken[port] < words &&
                         !chance(stall_rate)) begin
                eg_valid[port] <= 1'b1;
                eg_sop[port]   <= (eg_taken[port] == 0);
                eg_eop[port]   <= (eg_taken[port] == words - 1);
                eg_mod[4*port +: 4] <= (eg_taken[port] == words - 1) ?
                                       frame_len[frame_index][3:0] : 4'd0;
                eg_data[128*port +: 128] <= frame_data[frame_index * MAX_WORDS +
                                                       eg_taken[port]];
            end else begin
                eg_valid[port] <= 1'b0;
                eg_sop[port]   <= 1'b0;
                eg_eop[port]   <= 1'b0;
                eg_data[128*port +: 128] <= {$urandom, $urandom, $urandom, $urandom};
            end
            eg_ready[port] <= !chance(stall_rate);
        end

        // the digest refuses the next event of a marked port
        if (dg_ev_valid && !dg_ev_accept)
            refuse_port[dg_ev_port] <= 1'b0;
        accept_now <= !chance(refuse_rate);
    end

    assign dg_ev_accept = accept_now && !refuse_port[dg_ev_port];

    // =========================================================================
    //  Digest: one verdict per accepted event, in order
    // =========================================================================
    localparam MAX_PENDING = 64;

    integer    vd_due     [0:MAX_PENDING-1];
    reg [7:0]  vd_tag     [0:MAX_PENDING-1];
    reg [31:0] vd_latency [0:MAX_PENDING-1];
    integer    vd_head = 0;
    integer    vd_tail = 0;
    integer    last_due = 0;
    integer    due;

    always @(posedge core_clk) begin
        dg_vd_valid <= 1'b0;
        dg_vd_tag <= $urandom;
        if (dg_ev_valid && dg_ev_accept) begin
            due = cycle + verdict_min + ($urandom % (verdict_max - verdict_min + 1));
            if (due < last_due)
                due = last_due;
            last_due = due;
            vd_due[vd_tail % MAX_PENDING] = due;
            vd_tag[vd_tail % MAX_PENDING] = dg_ev_tag;
            vd_latency[vd_tail % MAX_PENDING] = dg_ev_latency;
            vd_tail = vd_tail + 1;
        end
        if (vd_head < vd_tail && vd_due[vd_head % MAX_PENDING] <= cycle && !hold) begin
            dg_vd_valid   <= 1'b1;
            dg_vd_tag     <= vd_tag[vd_head % MAX_PENDING];
            dg_vd_release <= vd_latency[vd_head % MAX_PENDING][0];
            dg_vd_new     <= vd_latency[vd_head % MAX_PENDING][1];
            dg_vd_noentry <= vd_latency[vd_head % MAX_PENDING][2];
            dg_vd_bin     <= quantize(vd_latency[vd_head % MAX_PENDING]);
            vd_head = vd_head + 1;
        end
    end

    // =========================================================================
    //  Report builder: one request at a time, a row of four words per read
    // =========================================================================
    // rq_done comes with the address of the last row, as from the builder,
    // so a slot that is written again too early shows in the words read.
    reg        reading = 1'b0;
    reg [2:0]  read_port;
    reg        read_slot;
    reg [5:0]  read_words;
    integer    read_next;
    integer    requested = 0;
    reg        pipe1_valid = 1'b0;
    reg [2:0]  pipe1_row;
    integer    pipe1_request;
    reg        pipe2_valid = 1'b0;
    reg [2:0]  pipe2_row;
    integer    pipe2_request;
    reg        pipe3_valid = 1'b0;
    reg [2:0]  pipe3_row;
    integer    pipe3_request;
    reg        pipe4_valid = 1'b0;
    reg [2:0]  pipe4_row;
    integer    pipe4_request;
    integer    lane;
    integer    quiet = 0;

    always @(posedge core_clk) begin
        rq_done <= 1'b0;
        rq_done_port <= $urandom;
        rq_done_slot <= $urandom;

        // read data of the address four edges back
        pipe4_valid   <= pipe3_valid;
        pipe4_row     <= pipe3_row;
        pipe4_request <= pipe3_request;
        pipe3_valid   <= pipe2_valid;
        pipe3_row     <= pipe2_row;
        pipe3_request <= pipe2_request;
        pipe2_valid   <= pipe1_valid;
        pipe2_row     <= pipe1_row;
        pipe2_request <= pipe1_request;
        pipe1_valid   <= 1'b0;
        if (pipe4_valid)
            for (lane = 0; lane < 4; lane = lane + 1)
                $fdisplay(log_file, "R %0h %0h %0h %0h", cycle, pipe4_request,
                          {pipe4_row, lane[1:0]}, rd_data[32*lane +: 32]);

        if (rq_valid && rq_ready) begin
            $fdisplay(log_file, "Q %0h %0h %0h %0h %0h %0h", cycle, rq_port, rq_slot, rq_type,
                      rq_words, rq_word2);
            reading <= 1'b1;
            read_port = rq_port;
            read_slot = rq_slot;
            read_words = rq_words;
            read_next = 0;
            requested = requested + 1;
            if (rq_words < 6'd8 || rq_words > 6'd32 || rq_words[2:0] != 3'd0) begin
                $fdisplay(log_file, "ERR request of %0d words at %0d", rq_words, cycle);
                read_words = 6'd8;
            end
        end else if (reading && !chance(builder_rate)) begin
            rd_port <= read_port;
            rd_slot <= read_slot;
            rd_row  <= read_next[2:0];
            pipe1_valid   <= 1'b1;
            pipe1_row     <= read_next[2:0];
            pipe1_request <= requested - 1;
            read_next = read_next + 1;
            if (read_next == read_words / 4) begin
                rq_done <= 1'b1;
                rq_done_port <= read_port;
                rq_done_slot <= read_slot;
                reading <= 1'b0;
            end
        end else begin
            rd_port <= $urandom;
            rd_slot <= $urandom;
            rd_row  <= $urandom;
        end
        rq_ready <= !reading && !(rq_valid && rq_ready) && !hold && !hold_builder &&
                    !chance(builder_rate);

        // end once every copy has gone and every report is taken
        if (!rq_valid && !reading && vd_head == vd_tail && sent == copies && lk_seen >= frames)
            quiet <= quiet + 1;
        else
            quiet <= 0;
        if (quiet == 500) begin
            $fdisplay(log_file, "END %0d", cycle);
            $fclose(log_file);
            $finish;
        end
        if (cycle >= limit_cycles) begin
            $fdisplay(log_file, "ERR cycle limit, %0d of %0d copies sent, %0d of %0d lookups",
                      sent, copies, lk_seen, frames);
            $fdisplay(log_file, "END %0d", cycle);
            $fclose(log_file);
            $finish;
        end
    end

endmodule
