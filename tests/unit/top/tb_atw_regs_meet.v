// =============================================================================
//  tb_atw_regs_meet.v   Register accesses against counter, PPS and MDIO events
// =============================================================================
`timescale 1ns / 1ps

module tb_atw_regs_meet;

    // -------------------------------------------------------------------------
    //  Clock and power-up reset
    // -------------------------------------------------------------------------
    reg     core_clk = 1'b0;
    reg     por_core = 1'b1;
    integer cycle    = 0;

    always #5.0 core_clk = !core_clk;
    always @(posedge core_clk) cycle <= cycle + 1;

    // -------------------------------------------------------------------------
    //  Register file, time counter and MDIO master
    // -------------------------------------------------------------------------
    reg         req   = 1'b0;
    reg         write = 1'b0;
    reg  [15:0] addr  = 16'd0;
    reg  [31:0] wdata = 32'd0;
    wire        ack;
    wire [31:0] rdata;
    wire [3:0]  status;

    reg         ev_digest_drop = 1'b0;
    reg         ev_report_drop = 1'b0;
    reg  [7:0]  ev_rx_good     = 8'd0;
    reg  [7:0]  ev_tx_frame    = 8'd0;
    reg  [95:0] ev_tx_len      = 96'd0;
    reg         ing_valid      = 1'b0;
    reg         ing_sop        = 1'b0;
    reg  [2:0]  ing_port       = 3'd0;
    reg  [11:0] ing_len        = 12'd0;

    reg         pps_in = 1'b0;
    wire        pps_next_wr_lo, pps_next_wr_hi;
    wire [63:0] pps_next;
    wire [31:0] cycle_count;
    wire [63:0] tod_ns;
    wire        tod_aligned;

    wire        mdio_start, mdio_bus, mdio_busy;
    wire [1:0]  mdio_op;
    wire [4:0]  mdio_phy, mdio_reg;
    wire [15:0] mdio_wdata, mdio_rdata;
    wire [1:0]  mdc, mdio_oe;
    wire        mdio_out;

    atw_regs dut (
        .core_clk (core_clk), .por_core (por_core), .core_stopping (1'b0),
        .reg_req_in (req), .reg_write_in (write), .reg_addr_in (addr), .reg_wdata_in (wdata),
        .reg_ack (ack), .reg_rdata (rdata), .reg_status (status),
        .cfg_switch_id (), .cfg_hop_limit (), .cfg_sink_mask (), .cfg_max_frame (),
        .cfg_port_enable (), .cfg_default_class (), .cfg_learn_enable (), .cfg_fdb_age (),
        .cfg_drr_quantum0 (), .cfg_drr_quantum1 (), .cfg_drr_quantum2 (),
        .cfg_reserve_cells (), .cfg_alpha_shift (), .cfg_parity_inject (), .cfg_phy_reset (),
        .cfg_bloom_interval (), .cfg_flow_sweep (), .cfg_postcard_period (),
        .ctl_reset_core (), .ctl_reset_pkt (), .ctl_reset_tx (), .ctl_reset_bridge (),
        .cycle_count (cycle_count), .tod_ns (tod_ns), .tod_aligned (tod_aligned),
        .pps_next (pps_next), .pps_next_wr_lo (pps_next_wr_lo), .pps_next_wr_hi (pps_next_wr_hi),
        .pll_a_locked (1'b1), .pll_b_locked (1'b1), .rx_clk_present (8'hFF),
        .free_cells (11'd1536), .queue_cells (88'd0),
        .mdio_start (mdio_start), .mdio_bus (mdio_bus), .mdio_op (mdio_op), .mdio_phy (mdio_phy),
        .mdio_reg (mdio_reg), .mdio_wdata (mdio_wdata), .mdio_busy (mdio_busy),
        .mdio_rdata (mdio_rdata),
        .ev_fdb_learn (1'b0), .ev_fdb_move (1'b0), .ev_fdb_miss (1'b0), .ev_fdb_full (1'b0),
        .ev_fdb_aged (1'b0), .ev_ing_nocell (1'b0), .ev_ing_notready (1'b0), .ev_bad_shim (1'b0),
        .ing_valid (ing_valid), .ing_sop (ing_sop), .ing_port (ing_port), .ing_len (ing_len),
        .ev_rx_good (ev_rx_good), .ev_rx_fcs_err (8'd0), .ev_rx_runt (8'd0),
        .ev_rx_oversize (8'd0), .ev_rx_truncated (8'd0), .ev_rx_overflow (8'd0),
        .ev_tx_frame (ev_tx_frame), .ev_tx_len (ev_tx_len), .ev_tx_cut (8'd0),
        .ev_rec_pushed (8'd0), .ev_stack_stripped (8'd0), .ev_skip_limit (8'd0),
        .ev_skip_size (8'd0), .ev_parity_err (8'd0), .ev_cong_drop (32'd0), .ev_rx_er (8'd0),
        .ev_tx_lost (8'd0), .ev_queue_flush (8'd0), .ev_queue_flush_count (96'd0),
        .ev_ing_reset (1'b0), .ev_ing_reset_count (10'd0), .ev_rx_reset (1'b0),
        .ev_rx_reset_count (10'd0), .ev_digest_events (1'b0), .ev_digest_drop (ev_digest_drop),
        .ev_report_digest (1'b0), .ev_report_suppressed (1'b0), .ev_report_postcard (1'b0),
        .ev_report_drop (ev_report_drop), .ev_flow_new (1'b0), .ev_flow_evict (1'b0),
        .ev_flow_noroom (1'b0), .ev_flow_aged (4'd0), .ev_bloom_rotate (1'b0)
    );

    atw_time u_time (
        .core_clk (core_clk), .por_core (por_core), .rst_core (por_core),
        .pps_in (pps_in), .pps_next_wr_lo (pps_next_wr_lo), .pps_next_wr_hi (pps_next_wr_hi),
        .pps_next_wdata (wdata), .pps_next (pps_next),
        .cycle_count (cycle_count), .tod_ns (tod_ns), .tod_aligned (tod_aligned)
    );

    atw_mdio u_mdio (
        .clk (core_clk), .rst (por_core),
        .start (mdio_start), .bus (mdio_bus), .op (mdio_op), .phy (mdio_phy),
        .reg_address (mdio_reg), .wdata (mdio_wdata), .busy (mdio_busy), .rdata (mdio_rdata),
        .mdc (mdc), .mdio_oe (mdio_oe), .mdio_out (mdio_out), .mdio_in (2'b11)
    );

    // -------------------------------------------------------------------------
    //  Scoreboard
    // -------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*96-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $realtime, what);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    //  Register bus master
    // -------------------------------------------------------------------------
    // Like the bridge's register master, the request is one cycle long and
    // address and data are held until the next request.
    integer     req_at = 0;
    integer     ack_at = 0;
    integer     acks   = 0;
    reg  [31:0] ack_rdata;
    reg  [3:0]  ack_status;

    always @(posedge core_clk) begin
        if (req)
            req_at <= cycle;
        if (ack) begin
            ack_at     <= cycle;
            acks       <= acks + 1;
            ack_rdata  <= rdata;
            ack_status <= status;
        end
    end

    // latency of every access, by kind
    integer other_min = 1000000, other_max = -1, other_count = 0;
    integer counter_min = 1000000, counter_max = -1, counter_count = 0;

    function is_counter(input [15:0] address);
        is_counter = (address >= 16'h0100 && address <= 16'h0150) ||
                     (address >= 16'h1000 && address < 16'h1800 &&
                      (address[7:0] <= 8'h48 || address[7:0] == 8'h50 || address[7:0] == 8'h54));
    endfunction

    task request(input is_write, input [15:0] address, input [31:0] data);
        begin
            req   = 1'b1;
            write = is_write;
            addr  = address;
            wdata = data;
            @(negedge core_clk);
            req = 1'b0;
        end
    endtask

    task finish_access(input integer mark, output [31:0] value, output [3:0] answer,
                       output integer latency);
        begin
            while (acks == mark)
                @(negedge core_clk);
            value   = ack_rdata;
            answer  = ack_status;
            latency = ack_at - req_at;
            if (is_counter(addr)) begin
                counter_count = counter_count + 1;
                if (latency < counter_min) counter_min = latency;
                if (latency > counter_max) counter_max = latency;
            end else begin
                other_count = other_count + 1;
                if (latency < other_min) other_min = latency;
                if (latency > other_max) other_max = latency;
            end
        end
    endtask

    task access(input is_write, input [15:0] address, input [31:0] data, output [31:0] value);
        integer mark, latency;
        reg [3:0] answer;
        begin
            @(negedge core_clk);
            mark = acks;
            request(is_write, address, data);
            finish_access(mark, value, answer, latency);
            check(answer == 4'h0, "access status");
        end
    endtask

    // -------------------------------------------------------------------------
    //  Counter events placed by the sweep
    // -------------------------------------------------------------------------
    localparam COUNTERS = 189;

    localparam K_REPORT_DROP = 0, K_DIGEST_DROP = 1, K_RX_FRAMES = 2, K_RX_BYTES = 3,
               K_TX_BYTES = 4;

    // Pulses start when the sweep reaches fire_at and last fire_count
    // cycles. RX_BYTES reaches the statistics a cycle after the ingress bus,
    // so its bus is driven a cycle ahead.
    reg     fire_armed = 1'b0;
    integer fire_kind  = 0;
    integer fire_at    = 0;
    integer fire_left  = 0;
    reg     firing     = 1'b0;

    // +event_shift=n moves every counter event and PPS edge n cycles later,
    // so that the meetings are missed and their checks must fail
    integer event_shift = 0;

    initial
        if (!$value$plusargs("event_shift=%d", event_shift))
            event_shift = 0;

    wire [7:0] sweep = dut.u_stats.sweep_index;

    always @(negedge core_clk) begin
        ev_report_drop = 1'b0;
        ev_digest_drop = 1'b0;
        ev_rx_good     = 8'd0;
        ev_tx_frame    = 8'd0;
        ing_valid      = 1'b0;
        ing_sop        = 1'b0;
        if (fire_armed && !firing && sweep == fire_at)
            firing = 1'b1;
        if (firing) begin
            case (fire_kind)
                K_REPORT_DROP: ev_report_drop = 1'b1;
                K_DIGEST_DROP: ev_digest_drop = 1'b1;
                K_RX_FRAMES:   ev_rx_good[3]  = 1'b1;
                K_RX_BYTES: begin
                    ing_valid = 1'b1;
                    ing_sop   = 1'b1;
                    ing_port  = 3'd3;
                    ing_len   = 12'd60;
                end
                default: begin
                    ev_tx_frame[5]    = 1'b1;
                    ev_tx_len[60 +: 12] = 12'd1518;
                end
            endcase
            fire_left = fire_left - 1;
            if (fire_left == 0) begin
                firing     = 1'b0;
                fire_armed = 1'b0;
            end
        end
    end

    // a host access served at a sweep visit that takes an event of its own
    // counter
    reg met = 1'b0;

    always @(posedge core_clk)
        if (dut.u_stats.host_hit && dut.u_stats.event_pulse[dut.u_stats.host_index])
            met <= 1'b1;

    function integer wrap(input integer index);
        wrap = ((index % COUNTERS) + COUNTERS) % COUNTERS;
    endfunction

    // RX_BYTES, REPORT_DROP and DIGEST_DROP pass the two event stages of
    // the register file, so they are fired two cycles earlier
    task fire(input integer kind, input integer at_index, input integer count);
        begin
            fire_kind  = kind;
            fire_at    = wrap((kind == K_RX_BYTES || kind == K_REPORT_DROP || kind == K_DIGEST_DROP ?
                               at_index - 2 : at_index) + event_shift);
            fire_left  = count;
            fire_armed = 1'b1;
        end
    endtask

    task wait_fired;
        while (fire_armed)
            @(negedge core_clk);
    endtask

    // A read or clear whose sweep visit falls at offset -first from the
    // first of count events, after preload events counted earlier. The read
    // returns the events before the visit, and the events of the visit cycle
    // and later are counted after it.
    task counter_meet(input [8*24-1:0] name, input integer kind, input [15:0] address,
                      input integer index, input integer amount, input integer first,
                      input integer count, input clear);
        integer     preload, earlier, after, latency;
        integer     acks_before;
        reg  [31:0] value, total;
        reg  [3:0]  answer;
        begin
            access(1'b1, address, 32'd0, value);
            preload = 2;
            fire(kind, index + 60, preload);
            wait_fired;

            // The request is made 30 counters past the visit, so that the
            // visit comes about 155 cycles later and the events ahead of it
            // fall in the same pass.
            while (sweep != wrap(index + 30))
                @(negedge core_clk);
            met = 1'b0;
            acks_before = acks;
            request(clear, address, 32'd0);
            fire(kind, index + first, count);
            finish_access(acks_before, value, answer, latency);
            wait_fired;
            repeat (2 * COUNTERS) @(negedge core_clk);
            access(1'b0, address, 32'd0, total);

            earlier = (first >= 0) ? 0 : (-first < count ? -first : count);
            after   = count - earlier;
            check(answer == 4'h0, {name, " status"});
            if (first <= 0 && first + count > 0)
                check(met, {name, " event in the visit cycle"});
            if (clear) begin
                check(value == 32'd0, {name, " clear answers zero"});
                check(total == after * amount, {name, " clear keeps the visit cycle and later"});
            end else begin
                check(value == (preload + earlier) * amount, {name, " read returns events before the visit"});
                check(total == (preload + count) * amount, {name, " read loses and repeats nothing"});
            end
            $display("%-24s first %4d count %3d %0s: returned %0d, then %0d (%0d before the visit, met %0d, %0d cycles)",
                     name, first, count, clear ? "clear" : "read ", value, total, earlier, met, latency);
        end
    endtask

    // -------------------------------------------------------------------------
    //  PPS edge monitor
    // -------------------------------------------------------------------------
    integer     edge_at = -1;
    integer     write_at = -1;
    reg  [63:0] tod_loaded;

    always @(posedge core_clk) begin
        if (u_time.pps_edge)
            edge_at <= cycle;
        if (pps_next_wr_lo)
            write_at <= cycle;
    end

    always @(negedge core_clk)
        if (edge_at == cycle - 1 && u_time.pps_edge == 1'b0)
            tod_loaded = tod_ns;

    localparam [63:0] NEXT_OLD = 64'h0000_0001_F000_0000;
    localparam [31:0] NEXT_LO  = 32'h1000_0000;

    // A PPS_NEXT_LO write whose write cycle falls offset cycles before the
    // PPS edge (after it when negative). NEXT_OLD carries into the upper half
    // when it advances, so all three outcomes differ.
    task pps_meet(input integer offset);
        integer     step, mark, latency;
        reg  [31:0] value, low, high;
        reg  [63:0] want_next, want_tod, advanced;
        reg  [3:0]  answer;
        begin
            advanced = NEXT_OLD + 64'd1_000_000_000;
            access(1'b1, 16'h005C, NEXT_OLD[63:32], value);
            access(1'b1, 16'h0058, NEXT_OLD[31:0], value);
            repeat (8) @(negedge core_clk);

            // the edge reaches the time counter three cycles after the pin,
            // the write four cycles after the request
            mark = acks;
            for (step = -4; step <= 10; step = step + 1) begin
                if (step == 2 + offset + event_shift)
                    pps_in = 1'b1;
                if (step == 0)
                    request(1'b1, 16'h0058, {NEXT_LO});
                else
                    @(negedge core_clk);
            end
            finish_access(mark, value, answer, latency);
            repeat (20) @(negedge core_clk);
            pps_in = 1'b0;
            access(1'b0, 16'h0058, 32'd0, low);
            access(1'b0, 16'h005C, 32'd0, high);

            if (edge_at < write_at) begin
                want_next = {advanced[63:32], NEXT_LO};
                want_tod  = NEXT_OLD + 64'd25;
            end else if (edge_at == write_at) begin
                want_next = {NEXT_OLD[63:32], NEXT_LO};
                want_tod  = NEXT_OLD + 64'd25;
            end else begin
                want_next = {NEXT_OLD[63:32], NEXT_LO} + 64'd1_000_000_000;
                want_tod  = {NEXT_OLD[63:32], NEXT_LO} + 64'd25;
            end
            check(edge_at - write_at == offset, "PPS edge at the intended cycle of the write");
            check({high, low} == want_next, "PPS_NEXT after a write against the edge");
            check(tod_loaded == want_tod, "time of day loaded at the edge");
            $display("pps edge %2d cycles after the write: PPS_NEXT %016h, time of day loaded %016h",
                     edge_at - write_at, {high, low}, tod_loaded);
        end
    endtask

    // -------------------------------------------------------------------------
    //  MDIO monitor
    // -------------------------------------------------------------------------
    integer     frames = 0;
    integer     rise_at = 0;
    integer     free_at = 0;
    reg  [63:0] frame_bits;
    reg         busy_last = 1'b0;
    integer     decide_at = -1;
    reg         decide_busy;

    always @(posedge core_clk) begin
        busy_last <= mdio_busy;
        if (mdio_busy && !busy_last) begin
            frames     <= frames + 1;
            rise_at    <= cycle;
            frame_bits <= u_mdio.shift;
        end
        if (!mdio_busy && busy_last)
            free_at <= cycle;
        if (dut.dec_req && dut.dec_write[17]) begin
            decide_at   <= cycle;
            decide_busy <= mdio_busy;
        end
    end

    function [63:0] frame_of(input [31:0] command);
        frame_of = {32'hFFFF_FFFF, 2'b01, command[29:28], command[25:21], command[20:16],
                    2'b10, command[15:0]};
    endfunction

    localparam [31:0] MDIO_FIRST  = 32'hA044_0000;
    localparam [31:0] MDIO_SECOND = 32'hA062_0000;

    integer mdio_length = 0;

    // returns once the monitor has taken the fall of busy
    task mdio_idle;
        begin
            while (mdio_busy)
                @(negedge core_clk);
            repeat (2) @(negedge core_clk);
        end
    endtask

    // A write while the master is busy is answered 0x0 and changes nothing.
    task mdio_busy_write;
        integer     count;
        reg  [31:0] value;
        begin
            count = frames;
            access(1'b1, 16'h0070, MDIO_FIRST, value);
            repeat (3) @(negedge core_clk);
            check(mdio_busy, "MDIO busy after a start");
            access(1'b1, 16'h0070, 32'hD0FF_1234, value);
            check(value == 32'd0, "write while busy answers zero data");
            access(1'b0, 16'h0070, 32'd0, value);
            check(value == MDIO_FIRST, "write while busy leaves MDIO_CMD");
            mdio_idle;
            mdio_length = free_at - rise_at;
            repeat (200) @(negedge core_clk);
            check(frames == count + 1, "one frame for a start and a write while busy");
            check(frame_bits == frame_of(MDIO_FIRST), "the frame is that of the first start");
            access(1'b0, 16'h0070, 32'd0, value);
            check(value == {1'b0, MDIO_FIRST[30:0]}, "MDIO_CMD after the frame");
            $display("mdio: write while busy ignored, frame of %0d cycles", mdio_length);
        end
    endtask

    // A start whose write decision falls offset cycles after the first cycle
    // in which busy reads 0 (before it when negative).
    task mdio_edge(input integer offset);
        integer     count, free_cycle;
        reg  [31:0] value;
        begin
            access(1'b1, 16'h0070, MDIO_FIRST, value);
            repeat (3) @(negedge core_clk);
            free_cycle = rise_at + mdio_length;
            while (cycle != free_cycle + offset - 3)
                @(negedge core_clk);
            count = frames;
            request(1'b1, 16'h0070, MDIO_SECOND);
            repeat (8) @(negedge core_clk);
            check(decide_at - free_at == offset, "MDIO start decided at the intended cycle");
            repeat (4) @(negedge core_clk);
            access(1'b0, 16'h0070, 32'd0, value);
            if (offset < 0) begin
                check(frames == count, "start in the last busy cycle is ignored");
                check(value == {1'b0, MDIO_FIRST[30:0]}, "MDIO_CMD keeps the first command");
            end else begin
                check(frames == count + 1, "start in the first free cycle is taken");
                check(frame_bits == frame_of(MDIO_SECOND), "frame of the second command");
                check(value == MDIO_SECOND, "MDIO_CMD holds the second command");
            end
            $display("mdio: start decided %2d cycles after busy fell, busy %0d, %0s",
                     decide_at - free_at, decide_busy, frames == count ? "ignored" : "taken");
            mdio_idle;
            repeat (50) @(negedge core_clk);
        end
    endtask

    // -------------------------------------------------------------------------
    //  Sequence
    // -------------------------------------------------------------------------
    integer     offset, phase, latency, mark;
    reg  [31:0] value;
    reg  [3:0]  answer;
    integer     phase_min = 1000000, phase_max = -1;

    initial begin
        repeat (4) @(negedge core_clk);
        por_core = 1'b0;
        // the first sweep clears the counter RAM
        repeat (COUNTERS + 20) @(negedge core_clk);

        // other registers
        access(1'b0, 16'h0000, 32'd0, value);
        check(value == 32'h4154_5731, "ID");
        access(1'b1, 16'h0008, 32'h0000_1234, value);
        access(1'b0, 16'h0008, 32'd0, value);
        check(value == 32'h0000_1234, "SWITCH_ID read back");

        // counters: single events before, in and after the visit cycle
        for (offset = -2; offset <= 2; offset = offset + 1) begin
            counter_meet("RX_FRAMES[3]", K_RX_FRAMES, 16'h1300, 84, 1, offset, 1, 1'b0);
            counter_meet("RX_FRAMES[3]", K_RX_FRAMES, 16'h1300, 84, 1, offset, 1, 1'b1);
            counter_meet("RX_BYTES[3]", K_RX_BYTES, 16'h1304, 85, 64, offset, 1, 1'b0);
            counter_meet("RX_BYTES[3]", K_RX_BYTES, 16'h1304, 85, 64, offset, 1, 1'b1);
            counter_meet("TX_BYTES[5]", K_TX_BYTES, 16'h1520, 134, 1518, offset, 1, 1'b0);
            counter_meet("TX_BYTES[5]", K_TX_BYTES, 16'h1520, 134, 1518, offset, 1, 1'b1);
        end

        // drop counters take a pulse in every cycle of a backlog or flush
        for (offset = -3; offset <= 0; offset = offset + 3) begin
            counter_meet("REPORT_DROP", K_REPORT_DROP, 16'h0134, 13, 1, offset, 7, 1'b0);
            counter_meet("REPORT_DROP", K_REPORT_DROP, 16'h0134, 13, 1, offset, 7, 1'b1);
            counter_meet("DIGEST_DROP", K_DIGEST_DROP, 16'h0124, 9, 1, offset, 7, 1'b0);
            counter_meet("DIGEST_DROP", K_DIGEST_DROP, 16'h0124, 9, 1, offset, 7, 1'b1);
        end
        counter_meet("REPORT_DROP", K_REPORT_DROP, 16'h0134, 13, 1, -100, 400, 1'b0);
        counter_meet("REPORT_DROP", K_REPORT_DROP, 16'h0134, 13, 1, -100, 400, 1'b1);
        counter_meet("DIGEST_DROP", K_DIGEST_DROP, 16'h0124, 9, 1, -100, 255, 1'b1);

        // PPS_NEXT write against the PPS edge
        for (offset = -2; offset <= 2; offset = offset + 1)
            pps_meet(offset);

        // an edge between the two halves advances the low half as written
        access(1'b1, 16'h0058, NEXT_LO, value);
        pps_in = 1'b1;
        repeat (10) @(negedge core_clk);
        pps_in = 1'b0;
        access(1'b1, 16'h005C, 32'h0000_0007, value);
        access(1'b0, 16'h0058, 32'd0, value);
        check(value == NEXT_LO + 32'd1_000_000_000, "edge between the halves advances the low half");
        access(1'b0, 16'h005C, 32'd0, value);
        check(value == 32'h0000_0007, "upper half as written after the edge");

        // MDIO_CMD writes while busy and at the end of busy
        mdio_busy_write;
        for (offset = -2; offset <= 1; offset = offset + 1)
            mdio_edge(offset);

        // counter latency at every phase of the sweep
        for (phase = 0; phase < COUNTERS; phase = phase + 1) begin
            while (sweep != wrap(84 + phase))
                @(negedge core_clk);
            mark = acks;
            request(1'b0, 16'h1300, 32'd0);
            finish_access(mark, value, answer, latency);
            if (latency < phase_min) phase_min = latency;
            if (latency > phase_max) phase_max = latency;
        end

        // Register Map bounds
        $display("latency: other registers %0d to %0d cycles over %0d accesses, counters %0d to %0d over %0d",
                 other_min, other_max, other_count, counter_min, counter_max, counter_count);
        $display("latency: counter read at each of the %0d sweep phases %0d to %0d cycles",
                 COUNTERS, phase_min, phase_max);
        check(other_min == 4 && other_max == 4, "other registers acknowledged four cycles after reg_req");
        check(counter_min >= 9 && counter_max <= 197, "counters acknowledged within 197 cycles");
        check(phase_min == 9 && phase_max == 197, "sweep phases reach 9 and 197 cycles");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
