// =============================================================================
//  tb_export_reset.v   Bridge reset at every phase of a report end
// =============================================================================
`timescale 1ns/1ps
module tb_export_reset;

    // =========================================================================
    //  Clocks and resets
    // =========================================================================
    // core_clk runs 4 % fast, so the two clocks slide past each other. With
    // +slow, bridge_clk runs at a quarter of its rate, so that the flush
    // accounting must wait for the reader to stop.
    reg  bridge_clk = 0;
    reg  core_clk   = 0;
    real period     = 10.0;

    initial if ($test$plusargs("slow")) period = 40.0;

    always #(period / 2.0) bridge_clk = ~bridge_clk;
    always #4.8 core_clk = ~core_clk;

    reg por         = 1;
    reg soft_bridge = 0;
    reg pllb_locked = 1;

    wire por_core;
    wire rst_core;

    atw_reset_sync u_por_core (.clk(core_clk), .rst_in(por), .rst_out(por_core));
    atw_reset_sync u_rst_core (.clk(core_clk), .rst_in(por), .rst_out(rst_core));

    // =========================================================================
    //  Report port and register answer
    // =========================================================================
    wire        rpt_valid;
    wire [31:0] rpt_data;
    wire        rpt_first;
    wire        rpt_last;
    wire        rpt_ready;

    wire        reg_ack = 1'b0;
    wire [31:0] reg_rdata = 32'd0;
    wire [3:0]  reg_status = 4'd0;

`include "bridge_harness.vh"

    // =========================================================================
    //  FX3 model
    // =========================================================================
    fx3_model fx3 (
        .ifclk(bridge_clk), .dq(fx3_dq), .slcs_n(fx3_slcs_n), .slwr_n(fx3_slwr_n),
        .slrd_n(fx3_slrd_n), .sloe_n(fx3_sloe_n), .pktend_n(fx3_pktend_n),
        .a(fx3_a), .flaga(fx3_flaga), .flagb(fx3_flagb), .flagc(fx3_flagc),
        .fpga_drives(!dut.u_bridge.g_dq[0].t_q)
    );

    // =========================================================================
    //  Ordered buffer
    // =========================================================================
    reg         rq_valid = 0;
    wire        rq_ready;
    reg  [2:0]  rq_port  = 0;
    reg         rq_slot  = 0;
    reg  [5:0]  rq_words = 8;
    reg  [31:0] rq_word2 = 0;
    wire [2:0]  rd_port;
    wire        rd_slot;
    wire [2:0]  rd_row;
    reg  [127:0] rd_data = 0;
    wire        rq_done;
    wire [2:0]  rq_done_port;
    wire        rq_done_slot;
    wire        rpt_closed;
    wire        ev_report_drop;
    wire        ev_report_postcard;

    atw_report u_report (
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .bridge_clk(bridge_clk), .por_bridge(por_bridge), .rst_bridge(rst_bridge),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_port(rq_port), .rq_slot(rq_slot),
        .rq_type(2'd1), .rq_words(rq_words), .rq_word2(rq_word2),
        .rd_port(rd_port), .rd_slot(rd_slot), .rd_row(rd_row), .rd_data(rd_data),
        .rq_done(rq_done), .rq_done_port(rq_done_port), .rq_done_slot(rq_done_slot),
        .rq_clear(),
        .rq_skip(5'd0), .rq_skip_postcard(4'd0),
        .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_first(rpt_first),
        .rpt_last(rpt_last), .rpt_ready(rpt_ready), .rpt_closed(rpt_closed),
        .ev_report_drop(ev_report_drop), .ev_report_postcard(ev_report_postcard)
    );

    // =========================================================================
    //  Requests and staging slots, core_clk
    // =========================================================================
    // Request n is numbered n by the builder, so its slot words carry n.
    // A row of four words is read three edges after rd_row, as from a capture unit.
    localparam SLOTS = 16;

    reg        requests_on = 0;
    integer    taken = 0;
    integer    drops = 0;
    reg [31:0] slot_number [0:SLOTS-1];
    reg        slot_busy   [0:SLOTS-1];
    integer    next_slot = 0;
    integer    s;

    initial for (s = 0; s < SLOTS; s = s + 1) slot_busy[s] = 0;

    function automatic [31:0] body_word(input [31:0] number, input integer index);
        body_word = (index == 2) ? {16'hB0D7, number[15:0]} : {number[15:0], index[15:0]};
    endfunction

    reg [127:0] read_first;
    reg [127:0] read_second;

    always @(posedge core_clk) begin
        read_first  <= {body_word(slot_number[{rd_port, rd_slot}], {rd_row, 2'd3}),
                        body_word(slot_number[{rd_port, rd_slot}], {rd_row, 2'd2}),
                        body_word(slot_number[{rd_port, rd_slot}], {rd_row, 2'd1}),
                        body_word(slot_number[{rd_port, rd_slot}], {rd_row, 2'd0})};
        read_second <= read_first;
        rd_data     <= read_second;
    end

    always @(posedge core_clk) begin
        if (ev_report_drop)
            drops = drops + 1;
        if (rq_done)
            slot_busy[{rq_done_port, rq_done_slot}] = 0;
        if (rq_valid && rq_ready) begin
            taken = taken + 1;
            rq_valid <= 0;
        end else if (!rq_valid && requests_on && !rst_core && !slot_busy[next_slot]) begin
            slot_busy[next_slot]   = 1;
            slot_number[next_slot] = taken;
            rq_valid <= 1;
            rq_port  <= next_slot[3:1];
            rq_slot  <= next_slot[0];
            rq_word2 <= body_word(taken, 2);
            next_slot = (next_slot + 1) % SLOTS;
        end
    end

    // =========================================================================
    //  Report input port monitor, bridge_clk
    // =========================================================================
    // Every report whose last word the port takes is staged whole and must
    // reach the host, and is not owed as a drop.
    reg        delivered   [0:65535];
    integer    delivered_count = 0;
    integer    port_index = 0;
    reg [31:0] port_number = 0;

    // the report aimed at: when its last word was taken, or the first edge
    // at which the flow stopped before it
    reg        target_open = 0;
    realtime   target_last = -1;
    realtime   target_bubble = -1;

    initial for (s = 0; s < 65536; s = s + 1) delivered[s] = 0;

    always @(posedge bridge_clk) begin
        if (rpt_valid && rpt_ready) begin
            if (rpt_first)
                port_index = 0;
            if (port_index == 1)
                port_number = rpt_data;
            port_index = port_index + 1;
            if (rpt_last) begin
                delivered[port_number[15:0]] = 1;
                delivered_count = delivered_count + 1;
            end
        end
        if (target_open) begin
            if (rpt_valid && rpt_ready && rpt_last) begin
                target_last = $realtime;
                target_open = 0;
            end else if (!(rpt_valid && rpt_ready)) begin
                target_bubble = $realtime;
                target_open = 0;
            end
        end
    end

    // =========================================================================
    //  Host stream check
    // =========================================================================
    integer    stream_pos = 0;
    integer    stream_reports = 0;
    integer    stream_errors = 0;
    integer    stream_gaps = 0;
    integer    kept_errors = 0;
    reg [31:0] stream_last = 32'hFFFF_FFFF;

    task automatic check_stream;
        integer length, k, more;
        reg [31:0] number;
        begin
            more = 1;
            while (more && stream_pos + 2 <= fx3.host_words) begin
                length = fx3.host_word[stream_pos][7:0];
                if (fx3.host_word[stream_pos][31:24] != 8'hA5 || length != rq_words ||
                    fx3.host_word[stream_pos][8] != (stream_last == 32'hFFFF_FFFF)) begin
                    stream_errors = stream_errors + 1;
                    $display("     stream: bad report start %h at word %0d",
                             fx3.host_word[stream_pos], stream_pos);
                    stream_pos = fx3.host_words;
                end else if (stream_pos + length <= fx3.host_words) begin
                    number = fx3.host_word[stream_pos + 1];
                    if (stream_last == 32'hFFFF_FFFF) begin
                        stream_gaps = stream_gaps + number;
                    end else if (number <= stream_last) begin
                        stream_errors = stream_errors + 1;
                        $display("     stream: number %0d after %0d", number, stream_last);
                    end else begin
                        stream_gaps = stream_gaps + number - stream_last - 1;
                    end
                    for (k = 2; k < length; k = k + 1)
                        if (fx3.host_word[stream_pos + k] != body_word(number, k))
                            stream_errors = stream_errors + 1;
                    for (k = (stream_last == 32'hFFFF_FFFF) ? 0 : stream_last + 1;
                         k < number; k = k + 1)
                        if (delivered[k % 65536]) begin
                            kept_errors = kept_errors + 1;
                            $display("     report %0d taken whole by the port never sent", k);
                        end
                    stream_last = number;
                    stream_reports = stream_reports + 1;
                    stream_pos = stream_pos + length;
                end else begin
                    more = 0;
                end
            end
        end
    endtask

    // =========================================================================
    //  Sweep
    // =========================================================================
    // The report whose first word the port takes at edge E has its last word
    // taken at E + 7 cycles while the flow runs back to back. The reset
    // request is placed from two cycles before that edge to three after it,
    // in steps of an eighth of a cycle, and once just before and just after
    // each edge.
    integer    point = 0;
    integer    aligned = 0;
    integer    count_misses = 0;
    integer    missing;
    integer    wait_cycles;
    integer    quiet;
    integer    step;
    integer    edge_offset;
    realtime   last_edge;
    realtime   first_edge;
    realtime   reset_time;

    // no request, report or host word for 100 bridge cycles, then time for
    // the last drop pulses
    task automatic drain;
        begin
            requests_on = 0;
            quiet = 0;
            wait_cycles = 0;
            while (quiet < 100 && wait_cycles < 100000) begin
                @(posedge bridge_clk);
                if (rq_valid || rpt_valid || rpt_closed || dut.u_bridge.report_ready ||
                    fx3.report_count > 0)
                    quiet = 0;
                else
                    quiet = quiet + 1;
                wait_cycles = wait_cycles + 1;
            end
            repeat (50) @(posedge core_clk);
            check_stream;
        end
    endtask

    task automatic reset_at(input integer cycles, input real fraction);
        begin
            requests_on = 1;
            repeat (300) @(posedge bridge_clk);
            @(posedge bridge_clk);
            while (!(rpt_valid && rpt_ready && rpt_first)) @(posedge bridge_clk);
            first_edge    = $realtime;
            last_edge     = first_edge + 7 * period;
            reset_time    = last_edge + cycles * period + fraction;
            target_last   = -1;
            target_bubble = -1;
            target_open   = 1;
            #(7 * period + cycles * period + fraction);
            soft_bridge = 1;
            repeat (10) @(posedge bridge_clk);
            if (target_last == last_edge || target_bubble > reset_time)
                aligned = aligned + 1;
            else
                $display("     point %0d: flow stopped at %0t before the reset at %0t",
                         point, target_bubble, reset_time);
            repeat (64) @(posedge core_clk);
            soft_bridge = 0;

            // every number given out so far is at the host or counted
            drain;
            missing = stream_gaps + taken - 1 - stream_last;
            if (missing != drops) begin
                count_misses = count_misses + 1;
                $display("     point %0d (edge %0d, %0.3f ns): %0d numbers missing, %0d drops",
                         point, cycles, fraction, missing, drops);
            end
            point = point + 1;
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_export_reset.vcd");
            $dumpvars(0, tb_export_reset);
        end

        repeat (5) @(posedge core_clk);
        por = 0;
        wait_cycles = 0;
        while (bridge_resync && wait_cycles < 5000) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (50) @(posedge bridge_clk);
        check(!bridge_resync && !rst_bridge, "bridge out of reset");

        requests_on = 1;
        repeat (400) @(posedge bridge_clk);
        check(delivered_count > 30, "reports flow to the host");

        for (edge_offset = -2; edge_offset <= 3; edge_offset = edge_offset + 1) begin
            reset_at(edge_offset, -0.001);
            reset_at(edge_offset, 0.0);
            reset_at(edge_offset, 0.001);
            for (step = 1; step < 8; step = step + 1)
                reset_at(edge_offset, step * period / 8.0);
        end
        $display("     %0d reset points, %0d with the last word taken at the expected edge",
                 point, aligned);
        check(aligned == point, "every reset placed against a report's last word");

        drain;
        for (s = stream_last + 1; s < taken; s = s + 1)
            if (delivered[s % 65536]) kept_errors = kept_errors + 1;
        missing = stream_gaps + taken - 1 - stream_last;
        $display("     %0d requests, %0d reports at the host, %0d numbers missing, %0d drops counted, %0d taken whole by the port",
                 taken, stream_reports, missing, drops, delivered_count);
        check(stream_errors == 0, "reports framed, in order, with their own words");
        check(kept_errors == 0 && delivered_count == stream_reports,
              "every report staged whole is written after the hold");
        check(count_misses == 0 && missing == drops && drops > 0,
              "missing numbers equal REPORT_DROP after every reset");
        check(fx3.errors == 0 && fx3.overflows == 0, "no bus errors or overflows");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
