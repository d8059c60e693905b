// =============================================================================
//  tb_bridge.v   Unit testbench for atw_bridge_top
// =============================================================================
`timescale 1ns/1ps
module tb_bridge;

    // =========================================================================
    //  Clocks and resets
    // =========================================================================
    reg ifclk_run = 0;
    reg ifclk = 0;
    reg core_clk = 0;

    always #5.0 ifclk = ifclk_run ? ~ifclk : 1'b0;
    always #4.8 core_clk = ~core_clk;

    wire bridge_clk = ifclk;

    reg por = 1;
    reg soft_bridge = 0;
    reg soft_core = 0;
    reg pllb_locked = 0;

    wire rst_core;

    atw_reset_sync u_rst_core (.clk(core_clk), .rst_in(por | soft_core), .rst_out(rst_core));

    // =========================================================================
    //  Report port and register answer
    // =========================================================================
    reg         reg_ack = 0;
    reg  [31:0] reg_rdata = 0;
    reg  [3:0]  reg_status = 0;

    reg         rpt_valid = 0;
    reg  [31:0] rpt_data = 0;
    reg         rpt_first = 0;
    reg         rpt_last = 0;
    wire        rpt_ready;

`include "bridge_harness.vh"

    // =========================================================================
    //  FX3 model
    // =========================================================================
    // The model is clocked by ifclk itself, a delta cycle ahead of bridge_clk,
    // so it stays out of bridge_harness.vh.
    fx3_model fx3 (
        .ifclk(ifclk), .dq(fx3_dq), .slcs_n(fx3_slcs_n), .slwr_n(fx3_slwr_n),
        .slrd_n(fx3_slrd_n), .sloe_n(fx3_sloe_n), .pktend_n(fx3_pktend_n),
        .a(fx3_a), .flaga(fx3_flaga), .flagb(fx3_flagb), .flagc(fx3_flagc),
        .fpga_drives(!dut.u_bridge.g_dq[0].t_q)
    );

    // =========================================================================
    //  FX3 power and IFCLK
    // =========================================================================
    // The FX3 stops IFCLK while in reset and boots for a while after it.
    // PLL B locks some time after IFCLK starts and unlocks when it stops.
    integer boot_count = 0;
    integer lock_count = 0;
    integer fx3_pulses = 0;
    reg     ifclk_hold = 0;
    reg     fx3_reset_seen = 0;

    always @(posedge core_clk) begin
        if (!fx3_reset_n) begin
            ifclk_run <= 0;
            boot_count <= 0;
            fx3.in_reset = 1;
            fx3.clear_sockets;
            if (!fx3_reset_seen) fx3_pulses = fx3_pulses + 1;
            fx3_reset_seen <= 1;
        end else begin
            fx3_reset_seen <= 0;
            if (boot_count < 100) begin
                boot_count <= boot_count + 1;
            end else begin
                fx3.in_reset = 0;
                ifclk_run <= !ifclk_hold;
            end
        end
        if (ifclk_run && !ifclk_hold) begin
            if (lock_count < 50) lock_count <= lock_count + 1;
            pllb_locked <= (lock_count >= 50);
        end else begin
            lock_count <= 0;
            pllb_locked <= 0;
        end
    end

    // =========================================================================
    //  Register file
    // =========================================================================
    reg  [31:0] switch_id = 32'h1;
    reg  [31:0] hop_limit = 32'h8;
    integer     reg_delay = 0;
    integer     reg_slow = 0;
    integer     reg_busy = 0;
    integer     reg_errors = 0;
    reg  [15:0] held_addr;
    reg  [31:0] held_wdata;
    reg         held_write;

    always @(posedge core_clk) begin
        reg_ack <= 0;
        if (rst_core) begin
            reg_busy = 0;
        end else if (reg_busy) begin
            if (reg_addr != held_addr || reg_wdata != held_wdata || reg_write != held_write)
                reg_errors = reg_errors + 1;
            if (reg_req)
                reg_errors = reg_errors + 1;
            reg_delay = reg_delay - 1;
            if (reg_delay == 0) begin
                reg_busy = 0;
                reg_ack <= 1;
                reg_status <= 0;
                reg_rdata <= 0;
                case (reg_addr & 16'hFFFC)
                    16'h0000: if (!reg_write) reg_rdata <= 32'h41545731;
                    16'h0004: if (!reg_write) reg_rdata <= 32'h00010000;
                    16'h0008: if (reg_write) switch_id = reg_wdata & 32'hFFFF; else reg_rdata <= switch_id;
                    16'h0010: if (reg_write) hop_limit = reg_wdata & 32'hF; else reg_rdata <= hop_limit;
                    default:  reg_status <= 1;
                endcase
            end
        end else if (reg_req) begin
            reg_busy = 1;
            reg_delay = reg_slow ? 16 : 1 + ($urandom % 16);
            held_addr = reg_addr;
            held_wdata = reg_wdata;
            held_write = reg_write;
        end
    end

    // =========================================================================
    //  Host commands and responses
    // =========================================================================
    reg        got      [0:255];
    reg [3:0]  got_status [0:255];
    reg [31:0] got_data [0:255];
    reg [15:0] got_addr [0:255];
    integer    response_errors = 0;
    reg [31:0] response_word0;
    reg        have_word0 = 0;
    integer    t;

    initial for (t = 0; t < 256; t = t + 1) got[t] = 0;

    always @(posedge ifclk) begin : host_responses
        reg [31:0] word;
        if (fx3.response_count > 0) begin
            fx3.host_response(word);
            if (!have_word0) begin
                if (word[31:28] != 4'hD) response_errors = response_errors + 1;
                response_word0 = word;
                have_word0 = 1;
            end else begin
                have_word0 = 0;
                if (got[response_word0[23:16]]) response_errors = response_errors + 1;
                got[response_word0[23:16]] = 1;
                got_status[response_word0[23:16]] = response_word0[27:24];
                got_addr[response_word0[23:16]] = response_word0[15:0];
                got_data[response_word0[23:16]] = word;
            end
        end
        if (fx3.in_reset) have_word0 = 0;
    end

    task automatic send_raw(input [31:0] word0, input [31:0] word1);
        begin
            got[word0[23:16]] = 0;
            @(negedge ifclk);
            fx3.host_command(word0, word1);
        end
    endtask

    task automatic send_read(input [7:0] tag, input [15:0] addr);
        send_raw({4'hC, 4'h1, tag, addr}, 32'h0);
    endtask

    task automatic send_write(input [7:0] tag, input [15:0] addr, input [31:0] data);
        send_raw({4'hC, 4'h2, tag, addr}, data);
    endtask

    task automatic expect_response(input [7:0] tag, input [3:0] status, input [31:0] data,
                                   input integer max_cycles, input [8*64-1:0] name);
        integer n;
        begin
            n = 0;
            while (!got[tag] && n < max_cycles) begin
                @(posedge ifclk);
                n = n + 1;
            end
            check(got[tag] && got_status[tag] == status && got_data[tag] == data, name);
            if (got[tag])
                $display("     tag %0d status %h data %h after %0d cycles",
                         tag, got_status[tag], got_data[tag], n);
            else
                $display("     tag %0d no response after %0d cycles", tag, n);
        end
    endtask

    // =========================================================================
    //  Report source
    // =========================================================================
    // A report cut by rst_bridge is counted as dropped and its number is not
    // reused, as the ordered buffer does.
    integer    src_pending = 0;
    integer    src_fixed_len = 0;
    reg [31:0] src_seq = 0;
    integer    src_index = 0;
    integer    src_len = 8;
    reg        src_active = 0;
    reg        src_dropped [0:4095];
    integer    src_drops = 0;

    initial for (t = 0; t < 4096; t = t + 1) src_dropped[t] = 0;

    function automatic [31:0] report_word(input [31:0] seq, input integer index, input integer len);
        if (index == 0)
            report_word = {8'hA5, 8'h01, 8'h00, len[7:0]};
        else if (index == 1)
            report_word = seq;
        else
            report_word = {seq[15:0], index[15:0]};
    endfunction

    reg manual = 0;

    always @(posedge bridge_clk) begin
        if (manual) begin
            // the test drives the port itself
        end else if (rst_bridge) begin
            if (src_active && src_index > 0) begin
                src_dropped[src_seq % 4096] = 1;
                src_drops = src_drops + 1;
                src_seq = src_seq + 1;
                src_pending = src_pending - 1;
            end
            src_active = 0;
            src_index = 0;
            rpt_valid <= 0;
        end else begin
            if (rpt_valid && rpt_ready) begin
                src_index = src_index + 1;
                if (src_index == src_len) begin
                    src_active = 0;
                    src_index = 0;
                    src_seq = src_seq + 1;
                    src_pending = src_pending - 1;
                end
            end
            if (!src_active && src_pending > 0) begin
                src_active = 1;
                src_index = 0;
                src_len = src_fixed_len ? src_fixed_len : 8 * (1 + ($urandom % 4));
            end
            rpt_valid <= src_active;
            rpt_data  <= report_word(src_seq, src_index, src_len);
            rpt_first <= (src_index == 0);
            rpt_last  <= (src_index == src_len - 1);
        end
    end

    task automatic drive_word(input [31:0] data, input first, input last);
        begin
            @(negedge bridge_clk);
            rpt_valid = 1; rpt_data = data; rpt_first = first; rpt_last = last;
            @(posedge bridge_clk);
            while (!rpt_ready) @(posedge bridge_clk);
            @(negedge bridge_clk);
            rpt_valid = 0;
        end
    endtask

    // =========================================================================
    //  Host report stream check
    // =========================================================================
    integer stream_pos = 0;
    integer stream_reports = 0;
    integer stream_errors = 0;
    reg [31:0] stream_last_seq = 32'hFFFF_FFFF;

    task automatic check_stream;
        integer len, k, s, more;
        reg [31:0] seq;
        begin
            more = 1;
            while (more && stream_pos + 2 <= fx3.host_words) begin
                len = fx3.host_word[stream_pos][7:0];
                if (fx3.host_word[stream_pos][31:24] != 8'hA5 ||
                    !(len == 8 || len == 16 || len == 24 || len == 32)) begin
                    stream_errors = stream_errors + 1;
                    $display("     stream: bad report start %h at word %0d",
                             fx3.host_word[stream_pos], stream_pos);
                    stream_pos = fx3.host_words;
                end else if (stream_pos + len <= fx3.host_words) begin
                    seq = fx3.host_word[stream_pos + 1];
                    if (stream_last_seq != 32'hFFFF_FFFF) begin
                        if (seq <= stream_last_seq) stream_errors = stream_errors + 1;
                        for (s = stream_last_seq + 1; s < seq; s = s + 1)
                            if (!src_dropped[s % 4096]) begin
                                stream_errors = stream_errors + 1;
                                $display("     stream: gap at %0d not counted", s);
                            end
                    end
                    for (k = 2; k < len; k = k + 1)
                        if (fx3.host_word[stream_pos + k] != {seq[15:0], k[15:0]})
                            stream_errors = stream_errors + 1;
                    stream_last_seq = seq;
                    stream_reports = stream_reports + 1;
                    stream_pos = stream_pos + len;
                end else begin
                    more = 0;
                end
            end
        end
    endtask

    task automatic wait_reports_done(input integer limit);
        integer n;
        begin
            n = 0;
            while ((src_pending > 0 || dut.u_bridge.report_ready || fx3.report_count > 0) && n < limit) begin
                @(posedge ifclk);
                n = n + 1;
            end
            repeat (20) @(posedge ifclk);
            check_stream;
        end
    endtask

    // =========================================================================
    //  Tests
    // =========================================================================
    integer reports_before, words_before, cycles, start_seq, pkt_before, pulses_before;
    integer errors_before, overflows_before, n, offset, sweep_bad;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_bridge.vcd");
            $dumpvars(0, tb_bridge);
        end

        // power-up
        repeat (5) @(posedge core_clk);
        por = 0;
        n = 0;
        while (bridge_resync && n < 5000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        check(!bridge_resync && fx3_pulses == 1, "power-up gives one FX3 reset pulse");
        check(^{fx3_slcs_n, fx3_slwr_n, fx3_slrd_n, fx3_sloe_n, fx3_pktend_n, fx3_a,
                fx3_reset_n, reg_req, reg_write, rpt_ready, export_stalled,
                bridge_resync, dut.u_bridge.g_dq[0].t_q} !== 1'bx,
              "no unknown control output after reset");
        repeat (20) @(posedge ifclk);

        // -------------------------------------------------------------------
        //  Register access
        // -------------------------------------------------------------------
        send_read(1, 16'h0000);
        expect_response(1, 4'h0, 32'h41545731, 200, "read ID");
        send_write(2, 16'h0008, 32'h0000_1234);
        expect_response(2, 4'h0, 32'h0, 200, "write SWITCH_ID");
        send_read(3, 16'h0008);
        expect_response(3, 4'h0, 32'h0000_1234, 200, "read back SWITCH_ID");
        send_read(4, 16'h0300);
        expect_response(4, 4'h1, 32'h0, 200, "read of an unmapped address");
        send_raw(32'h1134_0000, 32'h0);
        expect_response(8'h34, 4'hE, 32'h0, 200, "bad marker refused");
        send_raw(32'hC335_0008, 32'h1234_5678);
        expect_response(8'h35, 4'hE, 32'h0, 200, "bad opcode refused");
        send_read(5, 16'h0008);
        expect_response(5, 4'h0, 32'h0000_1234, 200, "refused write left SWITCH_ID alone");
        send_read(6, 16'h0004);
        send_read(7, 16'h0010);
        expect_response(6, 4'h0, 32'h00010000, 300, "two commands queued, first");
        expect_response(7, 4'h0, 32'h8, 300, "two commands queued, second");

        // -------------------------------------------------------------------
        //  Report stream and rate
        // -------------------------------------------------------------------
        src_fixed_len = 8;
        src_pending = 400;
        repeat (200) @(posedge ifclk);
        words_before = fx3.words_written;
        repeat (1000) @(posedge ifclk);
        $display("     bus words per cycle with 8-word reports: %0d/1000",
                 fx3.words_written - words_before);
        check(fx3.words_written - words_before >= 990, "8-word reports run back to back");
        src_fixed_len = 0;
        wait_reports_done(20000);
        check(stream_errors == 0 && src_pending == 0 && stream_reports == 400,
              "400 reports framed, numbered and in order");
        check(fx3.errors == 0 && fx3.overflows == 0, "no bus errors or overflows");

        // an incomplete report is dropped by the next first word, and a word
        // outside any report is ignored
        manual = 1;
        reports_before = stream_reports;
        drive_word(32'h1234_5678, 0, 0);
        for (n = 0; n < 5; n = n + 1)
            drive_word(report_word(src_seq, n, 8), n == 0, 0);
        src_dropped[src_seq % 4096] = 1;
        src_seq = src_seq + 1;
        for (n = 0; n < 8; n = n + 1)
            drive_word(report_word(src_seq, n, 8), n == 0, n == 7);
        src_seq = src_seq + 1;
        manual = 0;
        repeat (100) @(posedge ifclk);
        wait_reports_done(2000);
        check(stream_reports == reports_before + 1 && stream_errors == 0,
              "incomplete report and stray word discarded by the staging");

        // PKTEND after the idle interval
        repeat (1200) @(posedge ifclk);
        pkt_before = fx3.pktends;
        words_before = fx3.words_written;
        src_fixed_len = 8;
        src_pending = 1;
        wait (fx3.words_written == words_before + 8);
        cycles = 0;
        while (fx3.pktends == pkt_before && cycles < 2000) begin
            @(posedge ifclk);
            cycles = cycles + 1;
        end
        $display("     PKTEND %0d cycles after the last report word", cycles);
        check(cycles >= 1020 && cycles <= 1040, "one PKTEND after the idle interval");
        repeat (1200) @(posedge ifclk);
        check(fx3.pktends == pkt_before + 1, "no second PKTEND while idle");
        src_fixed_len = 0;
        check_stream;

        // -------------------------------------------------------------------
        //  Threshold case from the models
        // -------------------------------------------------------------------
        // The host stops draining just after a report starts with little
        // room left. A read must still complete, and the report must finish.
        fx3.report_depth = 72;
        fx3.drain_on = 1;
        src_fixed_len = 32;
        src_pending = 6;
        repeat (60) @(posedge ifclk);
        fx3.drain_on = 0;
        send_read(10, 16'h0000);
        expect_response(10, 4'h0, 32'h41545731, 600, "read answered while the report socket is full");
        check(dut.u_bridge.state == 4'd0, "port idle at a report boundary while stalled");
        repeat (3000) @(posedge ifclk);
        fx3.drain_on = 1;
        wait_reports_done(20000);
        check(stream_errors == 0 && fx3.overflows == 0 && src_pending == 0,
              "stalled reports resume whole and in order");

        // minimum threshold, second report starts with exactly 32 words free
        fx3.report_depth = 64;
        fx3.report_threshold = 38;
        fx3.drain_on = 0;
        src_pending = 3;
        repeat (2000) @(posedge ifclk);
        check(fx3.overflows == 0 && fx3.report_count == 64, "threshold 38 fills the socket exactly");
        fx3.drain_on = 1;
        wait_reports_done(20000);
        check(stream_errors == 0 && src_pending == 0, "threshold 38 stream intact");

        // -------------------------------------------------------------------
        //  Bridge reset mid-command, then a command at once
        // -------------------------------------------------------------------
        fx3.report_depth = 32768;
        fx3.report_threshold = 40;
        send_read(20, 16'h0000);
        wait (dut.u_bridge.state == 4'd5);
        @(negedge ifclk);
        soft_bridge = 1;
        repeat (16) @(posedge ifclk);
        soft_bridge = 0;
        @(posedge ifclk);
        while (rst_bridge) @(posedge ifclk);
        send_read(21, 16'h0004);
        expect_response(21, 4'h0, 32'h00010000, 600, "command right after a bridge reset");
        check(!got[20], "command cut by a bridge reset gets no response");
        check(fx3.command_count == 0 && fx3.errors == 0, "command socket left aligned");

        // reset at every offset through a command read, with reports flowing
        errors_before = fx3.errors + stream_errors + response_errors;
        sweep_bad = 0;
        src_fixed_len = 8;
        for (offset = 0; offset <= 20; offset = offset + 1) begin
            repeat (20) @(posedge ifclk);
            send_read(60 + offset, 16'h0000);
            repeat (offset) @(posedge ifclk);
            @(negedge ifclk);
            soft_bridge = 1;
            repeat (16) @(posedge ifclk);
            soft_bridge = 0;
            @(posedge ifclk);
            while (rst_bridge) @(posedge ifclk);
            words_before = fx3.words_written;
            src_pending = 1;
            n = 0;
            while (fx3.words_written < words_before + 8 && n < 600) begin
                @(posedge ifclk);
                n = n + 1;
            end
            send_read(100 + offset, 16'h0004);
            n = 0;
            while (!got[100 + offset] && n < 600) begin
                @(posedge ifclk);
                n = n + 1;
            end
            if (!got[100 + offset] || got_data[100 + offset] != 32'h00010000)
                sweep_bad = sweep_bad + 1;
            if (got[60 + offset] && got_data[60 + offset] != 32'h41545731)
                sweep_bad = sweep_bad + 1;
        end
        src_fixed_len = 0;
        wait_reports_done(40000);
        check(sweep_bad == 0 && fx3.errors + stream_errors + response_errors == errors_before &&
              fx3.command_count == 0,
              "bridge reset at every offset of a command read");

        // -------------------------------------------------------------------
        //  Bridge reset mid-report
        // -------------------------------------------------------------------
        src_fixed_len = 32;
        src_pending = 8;
        wait (dut.u_bridge.state == 4'd1);
        repeat (5) @(posedge ifclk);
        reports_before = src_drops;
        @(negedge ifclk);
        soft_bridge = 1;
        send_read(22, 16'h0000);
        repeat (16) @(posedge ifclk);
        soft_bridge = 0;
        wait_reports_done(20000);
        expect_response(22, 4'h0, 32'h41545731, 600, "command sent during a bridge reset");
        check(stream_errors == 0 && fx3.errors == 0, "reports whole and gaps counted after a mid-report reset");
        $display("     reports dropped by the source during the reset: %0d", src_drops - reports_before);

        // -------------------------------------------------------------------
        //  Core reset mid-access
        // -------------------------------------------------------------------
        reg_slow = 1;
        send_read(30, 16'h0008);
        wait (reg_req);
        repeat (5) @(posedge core_clk);
        soft_core = 1;
        repeat (64) @(posedge core_clk);
        soft_core = 0;
        expect_response(30, 4'hD, 32'h0, 600, "access cut by a core reset answered 0xD");
        while (rst_core) @(posedge core_clk);
        send_read(31, 16'h0008);
        expect_response(31, 4'h0, 32'h0000_1234, 600, "command right after a core reset");

        // a short bridge reset while the access is in the core
        send_read(32, 16'h0008);
        wait (reg_req);
        repeat (3) @(posedge core_clk);
        @(negedge ifclk);
        soft_bridge = 1;
        @(negedge ifclk);
        soft_bridge = 0;
        repeat (600) @(posedge ifclk);
        check(!got[32], "access cut by a bridge reset gets no response");
        send_read(33, 16'h0004);
        expect_response(33, 4'h0, 32'h00010000, 600, "command after a bridge reset during an access");
        reg_slow = 0;

        // -------------------------------------------------------------------
        //  Stall past the export timeout
        // -------------------------------------------------------------------
        fx3.report_depth = 256;
        fx3.drain_on = 0;
        src_fixed_len = 0;
        src_pending = 40;
        repeat (17000) @(posedge ifclk);
        check(export_stalled, "export_stalled after 16,384 cycles of FLAGA");
        send_read(40, 16'h0000);
        expect_response(40, 4'h0, 32'h41545731, 600, "read during the stall");
        send_write(41, 16'h0010, 32'h5);
        expect_response(41, 4'h0, 32'h0, 600, "write during the stall");
        send_read(42, 16'h0010);
        expect_response(42, 4'h0, 32'h5, 600, "read back during the stall");
        fx3.drain_on = 1;
        wait_reports_done(40000);
        check(!export_stalled && stream_errors == 0 && src_pending == 0 && fx3.overflows == 0,
              "stream resumes in order after the stall");

        // -------------------------------------------------------------------
        //  PLL B unlock and FX3 restart
        // -------------------------------------------------------------------
        fx3.report_depth = 32768;
        src_fixed_len = 32;
        src_pending = 4;
        wait (dut.u_bridge.state == 4'd1);
        pulses_before = fx3_pulses;
        ifclk_hold = 1;
        repeat (40) @(posedge core_clk);
        ifclk_hold = 0;
        n = 0;
        while ((bridge_resync || n < 100) && n < 20000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        check(fx3_pulses == pulses_before + 1, "one FX3 reset pulse per unlock");
        // restart the host's sequence check, as after any FX3 reset
        stream_pos = fx3.host_words;
        stream_last_seq = 32'hFFFF_FFFF;
        repeat (50) @(posedge ifclk);
        send_read(50, 16'h0000);
        expect_response(50, 4'h0, 32'h41545731, 1000, "read after the FX3 restart");
        wait_reports_done(20000);
        check(stream_errors == 0 && fx3.errors == 0, "reports after the FX3 restart are whole");

        // lock glitch while qualifying gives no second pulse
        pulses_before = fx3_pulses;
        ifclk_hold = 1;
        repeat (20) @(posedge core_clk);
        ifclk_hold = 0;
        wait (bridge_resync == 1);
        wait (fx3_reset_n == 1);
        repeat (250) @(posedge core_clk);
        check(pllb_locked && bridge_resync, "lock regained, qualifying");
        ifclk_hold = 1;
        repeat (10) @(posedge core_clk);
        ifclk_hold = 0;
        n = 0;
        while (bridge_resync && n < 20000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        check(fx3_pulses == pulses_before + 1, "lock lost while qualifying gives no second pulse");

        // -------------------------------------------------------------------
        //  Checks that must see a fault
        // -------------------------------------------------------------------
        // Threshold one word below the minimum must overflow in the model.
        repeat (50) @(posedge ifclk);
        overflows_before = fx3.overflows;
        fx3.report_depth = 63;
        fx3.report_threshold = 37;
        fx3.drain_on = 0;
        src_fixed_len = 32;
        src_pending = 3;
        repeat (2000) @(posedge ifclk);
        check(fx3.overflows > overflows_before, "threshold 37 is caught as an overflow");

        check(reg_errors == 0, "register bus held its request stable");
        check(response_errors == 0, "every response framed and answered once");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
