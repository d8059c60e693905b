// =============================================================================
//  tb_egress.v   Egress path testbench driven by a case file
// =============================================================================
`timescale 1ps/1ps

module tb_egress;

    localparam MAX_FRAMES = 1024;
    localparam MAX_BYTES  = 262144;
    localparam PORT_SLOTS = 256;

    // =========================================================================
    //  Clocks, resets and time
    // =========================================================================
    // By default tx_clk runs 250 ppm slow against core_clk so the sync phase
    // drifts. +TX_HALF=4000 locks five tx cycles to four core cycles, and
    // +TX_FIRST sets the time of the first tx_clk rise (core_clk rises at
    // 5,000 ps).
    reg core_clk = 1'b0;
    reg tx_clk   = 1'b0;
    always #5000 core_clk = ~core_clk;

    integer tx_half     = 4001;
    integer tx_first    = 4001;
    integer count_delay = 0;

    initial begin
        if (!$value$plusargs("TX_HALF=%d", tx_half))
            tx_half = 4001;
        if (!$value$plusargs("TX_FIRST=%d", tx_first))
            tx_first = 4001;
        if (!$value$plusargs("COUNT_DELAY=%d", count_delay))
            count_delay = 0;
        #(tx_first);
        forever begin
            tx_clk = 1'b1;
            #(tx_half);
            tx_clk = 1'b0;
            #(tx_half);
        end
    end

    reg por_core = 1'b1;
    reg rst_core = 1'b1;
    reg por_tx   = 1'b1;
    reg rst_tx   = 1'b1;

    // The CONTROL hold that starts a core reset in the device also raises
    // core_stopping one cycle later, so the bench raises it one cycle after
    // rst_core.
    reg core_stopping = 1'b0;

    always @(posedge core_clk)
        core_stopping <= rst_core && !por_core;

    reg [31:0] cycle_count = 32'd0;
    reg [63:0] tod_ns      = 64'd1_000_000_000;
    reg        tod_aligned = 1'b0;

    always @(posedge core_clk) begin
        cycle_count <= cycle_count + 32'd1;
        tod_ns      <= tod_ns + 64'd10;
    end

    // =========================================================================
    //  Case file
    // =========================================================================
    integer case_fd;
    integer log_fd;
    integer status;
    reg [1023:0] case_name;
    reg [1023:0] log_name;

    integer sink_mask, hop_limit, max_frame, switch_id;
    integer gap_min, gap_max, tx_reset_at, core_reset_at, end_cycle, aligned;
    integer answer_delay, first_delay;
    integer frame_count;

    integer f_port    [0:MAX_FRAMES-1];
    integer f_len     [0:MAX_FRAMES-1];
    integer f_class   [0:MAX_FRAMES-1];
    integer f_in_port [0:MAX_FRAMES-1];
    integer f_stamp   [0:MAX_FRAMES-1];
    integer f_qdepth  [0:MAX_FRAMES-1];
    integer f_perr    [0:MAX_FRAMES-1];
    integer f_release [0:MAX_FRAMES-1];
    integer f_offset  [0:MAX_FRAMES-1];
    reg [7:0] frame_bytes [0:MAX_BYTES-1];

    integer port_count [0:7];
    integer port_list  [0:8*PORT_SLOTS-1];

    integer n, k, b, total, value;

    initial begin
        if (!$value$plusargs("CASE=%s", case_name)) begin
            $display("FATAL no +CASE");
            $finish;
        end
        if (!$value$plusargs("LOG=%s", log_name)) begin
            $display("FATAL no +LOG");
            $finish;
        end
        case_fd = $fopen(case_name, "r");
        log_fd  = $fopen(log_name, "w");
        if (case_fd == 0 || log_fd == 0) begin
            $display("FATAL cannot open case or log");
            $finish;
        end

        status = $fscanf(case_fd, "%d %d %d %d %d %d %d %d %d %d %d %d\n",
                         sink_mask, hop_limit, max_frame, switch_id, gap_min, gap_max,
                         tx_reset_at, core_reset_at, end_cycle, aligned, answer_delay, first_delay);
        status = $fscanf(case_fd, "%d\n", frame_count);
        for (k = 0; k < 8; k = k + 1)
            port_count[k] = 0;
        total = 0;
        for (n = 0; n < frame_count; n = n + 1) begin
            status = $fscanf(case_fd, "%d %d %d %d %d %d %d %d",
                             f_port[n], f_len[n], f_class[n], f_in_port[n], f_stamp[n],
                             f_qdepth[n], f_perr[n], f_release[n]);
            f_offset[n] = total;
            for (b = 0; b < f_len[n]; b = b + 1) begin
                status = $fscanf(case_fd, "%h", value);
                frame_bytes[total + b] = value[7:0];
            end
            total = total + f_len[n];
            port_list[f_port[n]*PORT_SLOTS + port_count[f_port[n]]] = n;
            port_count[f_port[n]] = port_count[f_port[n]] + 1;
        end
        $fclose(case_fd);
        tod_aligned = (aligned != 0);
    end

    // =========================================================================
    //  Reset sequence
    // =========================================================================
    initial begin
        #1;
        repeat (20) @(posedge core_clk);
        por_core <= 1'b0;
        rst_core <= 1'b0;
        @(posedge tx_clk);
        por_tx <= 1'b0;
        rst_tx <= 1'b0;
    end

    // a domain reset lasts 64 core cycles and releases on its own clock
    always @(posedge core_clk) begin
        if (tx_reset_at > 0 && cycle_count == tx_reset_at) begin
            #1300 rst_tx = 1'b1;
            $fwrite(log_fd, "X tx %0d\n", cycle_count);
            repeat (64) @(posedge core_clk);
            @(posedge tx_clk);
            rst_tx <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset_at > 0 && cycle_count == core_reset_at) begin
            #1700 rst_core = 1'b1;
            $fwrite(log_fd, "X core %0d\n", cycle_count);
            repeat (64) @(posedge core_clk);
            rst_core <= 1'b0;
        end
    end

    // =========================================================================
    //  Buffer model
    // =========================================================================
    wire [7:0]    eg_req;
    wire [7:0]    eg_ready;
    reg  [7:0]    eg_desc_valid = 8'd0;
    reg  [7:0]    eg_none       = 8'd0;
    reg  [95:0]   eg_len        = 96'd0;
    reg  [15:0]   eg_class      = 16'd0;
    reg  [23:0]   eg_in_port    = 24'd0;
    reg  [255:0]  eg_stamp      = 256'd0;
    reg  [127:0]  eg_qdepth     = 128'd0;
    reg  [7:0]    eg_valid      = 8'd0;
    reg  [7:0]    eg_sop        = 8'd0;
    reg  [7:0]    eg_eop        = 8'd0;
    reg  [31:0]   eg_mod        = 32'd0;
    reg  [1023:0] eg_data       = 1024'd0;
    reg  [7:0]    eg_perr       = 8'd0;

    integer model_state [0:7];
    integer model_wait  [0:7];
    integer model_head  [0:7];
    integer model_word  [0:7];
    integer model_frame [0:7];
    integer p, lane, words, fi;

    initial begin
        for (p = 0; p < 8; p = p + 1) begin
            model_state[p] = 0;
            model_head[p]  = 0;
        end
    end

    // a core_clk reset flushes the queues, so a frame being read is lost
    always @(posedge core_clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            eg_desc_valid[p] <= 1'b0;
            eg_none[p]       <= 1'b0;

            if (rst_core && !por_core) begin
                if (model_state[p] == 2)
                    model_head[p] = model_head[p] + 1;
                model_state[p] = 0;
                eg_valid[p]   <= 1'b0;
            end else

            case (model_state[p])
                0: if (eg_req[p]) begin
                    model_wait[p]  = answer_delay > 0 ? answer_delay : 1 + ($urandom % 17);
                    model_state[p] = 1;
                end

                1: begin
                    model_wait[p] = model_wait[p] - 1;
                    if (model_wait[p] == 0) begin
                        fi = model_head[p] < port_count[p] ? port_list[p*PORT_SLOTS + model_head[p]] : -1;
                        if (fi >= 0 && f_release[fi] <= cycle_count) begin
                            model_frame[p]           = fi;
                            eg_desc_valid[p]        <= 1'b1;
                            eg_len[12*p +: 12]      <= f_len[fi];
                            eg_class[2*p +: 2]      <= f_class[fi];
                            eg_in_port[3*p +: 3]    <= f_in_port[fi];
                            eg_stamp[32*p +: 32]    <= f_stamp[fi];
                            eg_qdepth[16*p +: 16]   <= f_qdepth[fi];
                            model_word[p]            = 0;
                            model_wait[p]            = first_delay > 0 ? first_delay : 1 + ($urandom % 14);
                            model_state[p]           = 2;
                        end else begin
                            eg_none[p]     <= 1'b1;
                            model_state[p]  = 0;
                        end
                    end
                end

                default: begin
                    fi    = model_frame[p];
                    words = (f_len[fi] + 15) / 16;
                    if (eg_valid[p] && eg_ready[p]) begin
                        eg_valid[p]   <= 1'b0;
                        model_word[p]  = model_word[p] + 1;
                        model_wait[p]  = gap_min + ($urandom % (gap_max - gap_min + 1));
                        if (model_word[p] == words) begin
                            model_head[p]  = model_head[p] + 1;
                            model_state[p] = 0;
                        end
                    end else if (!eg_valid[p]) begin
                        if (model_wait[p] > 0)
                            model_wait[p] = model_wait[p] - 1;
                        if (model_wait[p] == 0) begin
                            eg_valid[p] <= 1'b1;
                            eg_sop[p]   <= (model_word[p] == 0);
                            eg_eop[p]   <= (model_word[p] == words - 1);
                            eg_mod[4*p +: 4] <= f_len[fi] % 16;
                            eg_perr[p]  <= (model_word[p] == f_perr[fi]);
                            for (lane = 0; lane < 16; lane = lane + 1)
                                eg_data[128*p + 8*lane +: 8] <=
                                    (16*model_word[p] + lane < f_len[fi]) ?
                                    frame_bytes[f_offset[fi] + 16*model_word[p] + lane] : 8'h00;
                        end
                    end
                end
            endcase
        end
    end

    // =========================================================================
    //  Device under test
    // =========================================================================
    wire [7:0]  rgmii_txc;
    wire [7:0]  rgmii_tx_ctl;
    wire [31:0] rgmii_txd;
    wire [7:0]  ev_tx_frame, ev_tx_cut, ev_tx_lost, ev_rec_pushed, ev_stack_stripped;
    wire [7:0]  ev_skip_limit, ev_skip_size, ev_parity_err;
    wire [95:0] ev_tx_len;
    wire [7:0]    tel_rec_valid, tel_cut;
    wire [1023:0] tel_record;

    atw_egress_path dut (
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .core_stopping(core_stopping),
        .tx_clk(tx_clk), .por_tx_request(por_tx), .rst_tx_request(rst_tx),
        .eg_req(eg_req), .eg_desc_valid(eg_desc_valid), .eg_none(eg_none),
        .eg_len(eg_len), .eg_class(eg_class), .eg_in_port(eg_in_port),
        .eg_stamp(eg_stamp), .eg_qdepth(eg_qdepth),
        .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_sop(eg_sop), .eg_eop(eg_eop),
        .eg_mod(eg_mod), .eg_data(eg_data), .eg_perr(eg_perr),
        .cfg_switch_id(switch_id[15:0]), .cfg_hop_limit(hop_limit[3:0]),
        .cfg_sink_mask(sink_mask[7:0]), .cfg_max_frame(max_frame[11:0]),
        .cycle_count(cycle_count), .tod_ns(tod_ns), .tod_aligned(tod_aligned),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .ev_tx_frame(ev_tx_frame), .ev_tx_len(ev_tx_len), .ev_tx_cut(ev_tx_cut), .ev_tx_lost(ev_tx_lost),
        .ev_rec_pushed(ev_rec_pushed), .ev_stack_stripped(ev_stack_stripped),
        .ev_skip_limit(ev_skip_limit), .ev_skip_size(ev_skip_size),
        .ev_parity_err(ev_parity_err),
        .tel_rec_valid(tel_rec_valid), .tel_record(tel_record), .tel_cut(tel_cut)
    );

    // =========================================================================
    //  Monitors
    // =========================================================================
    real last_core_edge = 0.0;

    always @(posedge core_clk) begin
        #1 last_core_edge = $realtime - 1;
    end

    always @(posedge core_clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (ev_tx_frame[p])       $fwrite(log_fd, "E frame %0d %0d\n", p, ev_tx_len[12*p +: 12]);
            if (ev_tx_cut[p])         $fwrite(log_fd, "E cut %0d 0\n", p);
            if (ev_tx_lost[p])        $fwrite(log_fd, "E lost %0d 0\n", p);
            if (eg_desc_valid[p])     $fwrite(log_fd, "D %0d %0d %0d\n", p, cycle_count, model_frame[p]);
            if (ev_rec_pushed[p])     $fwrite(log_fd, "E pushed %0d 0\n", p);
            if (ev_stack_stripped[p]) $fwrite(log_fd, "E stripped %0d 0\n", p);
            if (ev_skip_limit[p])     $fwrite(log_fd, "E limit %0d 0\n", p);
            if (ev_skip_size[p])      $fwrite(log_fd, "E size %0d 0\n", p);
            if (ev_parity_err[p])     $fwrite(log_fd, "E parity %0d 0\n", p);
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_mon
            tb_rgmii_sink #(.PORT(g)) u_sink (
                .txc(rgmii_txc[g]), .tx_ctl(rgmii_tx_ctl[g]), .txd(rgmii_txd[4*g +: 4])
            );

            // +COUNT_DELAY (ps) holds back the tx cycle count on its way to
            // the port's sampling flops only, as a long routed count path
            // would. The grant toggle and the grant count are not delayed.
            // The Gray copy is rebuilt here from the binary count, as the MAC
            // registers it, because the simulator may join the forced wire to
            // the MAC's own output.
            reg  [3:0] count_copy = 4'd0;
            reg  [3:0] count_late = 4'd0;
            wire [3:0] count_binary = dut.g_port[g].u_port.u_mac.count_binary;

            always @(posedge tx_clk)
                count_copy <= count_binary ^ {1'b0, count_binary[3:1]};

            always @(count_copy)
                count_late <= #(count_delay) count_copy;

            initial begin
                #1;
                if (count_delay > 0)
                    force dut.g_port[g].u_port.tx_count_gray = count_late;
            end

            // Each take names the frame of the descriptor before it. A
            // descriptor that a core_clk reset clears before the take has
            // no take at all, so the checker must not pair takes with frames
            // by their order alone.
            integer desc_frame = -1;

            // the stamp cycle is the one in which the grant pulse is high
            always @(posedge core_clk) begin
                if (dut.g_port[g].u_port.core_grant && !dut.g_port[g].u_port.tx_held)
                    // the port's time copy is one cycle late, so its stamp
                    // names the cycle before the grant edge
                    $fwrite(log_fd, "S %0d %0d %0.0f\n", g, dut.g_port[g].port_cycle,
                            last_core_edge - 10000.0);
                if (dut.g_port[g].u_port.u_rewrite.take_desc) begin
                    if (desc_frame < 0)
                        $fwrite(log_fd, "A take_without_desc %0d %0d\n", cycle_count, g);
                    $fwrite(log_fd, "G %0d %0d %0d %0d %0d %0d\n", g,
                            dut.g_port[g].u_port.u_rewrite.egress_stamp,
                            dut.g_port[g].u_port.u_rewrite.egress_pin_tod,
                            dut.g_port[g].u_port.u_rewrite.egress_aligned,
                            dut.g_port[g].u_port.u_rewrite.egress_sum, desc_frame);
                    desc_frame = -1;
                end
                if (rst_core)
                    desc_frame = -1;
                if (eg_desc_valid[g])
                    desc_frame = model_frame[g];
            end

            // One telemetry record per descriptor taken, after it and no
            // later than the cycle after the frame's last word is taken at
            // the port, or at a sink port two cycles after the frame's start
            // pulse. A descriptor lost to a core_clk reset is logged with
            // cut 2 so the records stay paired with the descriptors.
            reg     tel_pending = 1'b0;
            reg     tel_last_seen = 1'b0;
            integer tel_last_cycle = 0;
            reg     tel_start_seen = 1'b0;
            integer tel_start_cycle = 0;
            wire    port_sink = sink_mask[g];

            always @(posedge core_clk) begin
                if (rst_core) begin
                    if (tel_pending)
                        $fwrite(log_fd, "T %0d 2 %0d 0\n", g, cycle_count);
                    tel_pending   = 1'b0;
                    tel_last_seen = 1'b0;
                end else begin
                    if (tel_rec_valid[g]) begin
                        if (!tel_pending)
                            $fwrite(log_fd, "A tel_extra %0d %0d\n", cycle_count, g);
                        $fwrite(log_fd, "T %0d %0d %0d %032x\n", g, tel_cut[g], cycle_count,
                                tel_record[128*g +: 128]);
                        tel_pending   = 1'b0;
                        tel_last_seen = 1'b0;
                    end
                    if (tel_pending && !port_sink && tel_last_seen && cycle_count > tel_last_cycle + 1) begin
                        $fwrite(log_fd, "A tel_late %0d %0d\n", cycle_count, g);
                        tel_pending = 1'b0;
                    end
                    if (tel_pending && port_sink && tel_start_seen && cycle_count > tel_start_cycle + 2) begin
                        $fwrite(log_fd, "A tel_late %0d %0d\n", cycle_count, g);
                        tel_pending = 1'b0;
                    end
                    if (dut.g_port[g].u_port.u_rewrite.take_desc) begin
                        if (tel_pending)
                            $fwrite(log_fd, "A tel_missing %0d %0d\n", cycle_count, g);
                        tel_pending    = 1'b1;
                        tel_last_seen  = 1'b0;
                        tel_start_seen = 1'b0;
                    end
                    if (tel_pending && dut.g_port[g].u_port.core_started) begin
                        tel_start_seen  = 1'b1;
                        tel_start_cycle = cycle_count;
                    end
                    if (tel_pending && eg_valid[g] && eg_ready[g] && eg_eop[g]) begin
                        tel_last_seen  = 1'b1;
                        tel_last_cycle = cycle_count;
                    end
                end
            end

            // the FIFO must never hold more entries than its depth, which
            // is counted while neither side is being flushed
            always @(posedge core_clk) begin
                if (!dut.g_port[g].u_port.u_fifo.w_clear && !dut.g_port[g].u_port.u_fifo.r_clear &&
                    dut.g_port[g].u_port.u_fifo.wr_bin - dut.g_port[g].u_port.u_fifo.rd_bin > 10'd512)
                    $fwrite(log_fd, "A fifo_over %0d %0d\n", cycle_count, g);
            end

            // every start with the tx cycles it came after its lead
            always @(posedge core_clk)
                if (dut.g_port[g].u_port.core_started)
                    $fwrite(log_fd, "K %0d %0d %0d\n", g, cycle_count,
                            dut.g_port[g].u_port.tx_start_late);

            always @(posedge tx_clk) begin
                if (dut.g_port[g].u_port.late_start)
                    $fwrite(log_fd, "L %0d %0.0f\n", g, $realtime);
                if (dut.g_port[g].u_port.u_mac.take_byte == 1'b0 &&
                    dut.g_port[g].u_port.u_mac.state == 3'd2 && !rst_tx && !rst_core)
                    $fwrite(log_fd, "U %0d %0.0f\n", g, $realtime);
            end
        end
    endgenerate

    // no transfer is accepted while the logic behind the port is in reset
    integer tx_reset_cycles = 0;

    always @(posedge core_clk) begin
        tx_reset_cycles = rst_tx ? tx_reset_cycles + 1 : 0;
        if (!por_core && rst_core && (eg_ready != 8'd0 || eg_req != 8'd0))
            $fwrite(log_fd, "A core %0d %02x %02x\n", cycle_count, eg_ready, eg_req);
        if (!por_tx && tx_reset_cycles > 4 && (eg_req != 8'd0 || eg_ready != 8'd0))
            $fwrite(log_fd, "A tx %0d %02x %02x\n", cycle_count, eg_ready, eg_req);
    end

    // no unknown control output once both domains are out of power-up reset
    always @(posedge core_clk) begin
        if (!por_core && !por_tx && cycle_count > 40 &&
            ^{eg_req, eg_ready, rgmii_txc, rgmii_tx_ctl, ev_tx_frame, ev_tx_cut, ev_tx_lost, ev_rec_pushed,
              ev_stack_stripped, ev_skip_limit, ev_skip_size, ev_parity_err} === 1'bx)
            $fwrite(log_fd, "A unknown %0d\n", cycle_count);
    end

    // =========================================================================
    //  End of run
    // =========================================================================
    always @(posedge core_clk) begin
        if (end_cycle > 0 && cycle_count == end_cycle) begin
            $fwrite(log_fd, "END %0d\n", cycle_count);
            $fclose(log_fd);
            $finish;
        end
    end

endmodule
