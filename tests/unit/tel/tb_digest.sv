// =============================================================================
//  tb_digest.sv   Event driver and verdict monitor for atw_digest_top
// =============================================================================
`timescale 1ns/1ps

module tb_digest;

    // =========================================================================
    //  Clocks and resets
    // =========================================================================
    // pkt_clk runs 80 ppm slow so that its phase drifts against core_clk
    reg core_clk = 1'b0;
    reg pkt_clk  = 1'b0;
    always #5.0 core_clk = ~core_clk;
    initial begin
        #3.3;
        forever #8.00064 pkt_clk = ~pkt_clk;
    end

    reg por_core = 1'b1;
    reg rst_core = 1'b1;
    reg por_pkt  = 1'b1;
    reg rst_pkt  = 1'b1;

    // =========================================================================
    //  DUT
    // =========================================================================
    reg  [15:0] cfg_switch_id      = 16'h0001;
    reg  [31:0] cfg_bloom_interval = 32'd0;
    reg  [31:0] cfg_flow_sweep     = 32'd0;

    reg         dg_ev_valid     = 1'b0;
    wire        dg_ev_accept;
    reg  [31:0] dg_ev_flow_hash = 32'd0;
    reg  [2:0]  dg_ev_port      = 3'd0;
    reg  [2:0]  dg_ev_in_port   = 3'd0;
    reg  [31:0] dg_ev_path_crc  = 32'd0;
    reg  [31:0] dg_ev_latency   = 32'd0;
    reg  [7:0]  dg_ev_tag       = 8'd0;

    wire        dg_vd_valid;
    wire [7:0]  dg_vd_tag;
    wire        dg_vd_release;
    wire [5:0]  dg_vd_bin;
    wire        dg_vd_new;
    wire        dg_vd_noentry;

    wire        ev_digest_events;
    wire        ev_report_digest;
    wire        ev_report_suppressed;
    wire        ev_flow_new;
    wire        ev_flow_evict;
    wire        ev_flow_noroom;
    wire [3:0]  ev_flow_aged;
    wire        ev_bloom_rotate;

    atw_digest_top dut (
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .pkt_clk(pkt_clk), .por_pkt(por_pkt), .rst_pkt(rst_pkt),
        .cfg_switch_id(cfg_switch_id), .cfg_bloom_interval(cfg_bloom_interval),
        .cfg_flow_sweep(cfg_flow_sweep),
        .dg_ev_valid(dg_ev_valid), .dg_ev_accept(dg_ev_accept),
        .dg_ev_flow_hash(dg_ev_flow_hash), .dg_ev_port(dg_ev_port),
        .dg_ev_in_port(dg_ev_in_port), .dg_ev_path_crc(dg_ev_path_crc),
        .dg_ev_latency(dg_ev_latency), .dg_ev_tag(dg_ev_tag),
        .dg_vd_valid(dg_vd_valid), .dg_vd_tag(dg_vd_tag),
        .dg_vd_release(dg_vd_release), .dg_vd_bin(dg_vd_bin),
        .dg_vd_new(dg_vd_new), .dg_vd_noentry(dg_vd_noentry),
        .ev_digest_events(ev_digest_events), .ev_report_digest(ev_report_digest),
        .ev_report_suppressed(ev_report_suppressed), .ev_flow_new(ev_flow_new),
        .ev_flow_evict(ev_flow_evict), .ev_flow_noroom(ev_flow_noroom),
        .ev_flow_aged(ev_flow_aged), .ev_bloom_rotate(ev_bloom_rotate)
    );

    // =========================================================================
    //  Stimulus
    // =========================================================================
    localparam MAX_LINES = 65536;

    localparam [3:0] OP_EVENT   = 4'd1;
    localparam [3:0] OP_WAIT    = 4'd2;
    localparam [3:0] OP_IDLE    = 4'd3;
    localparam [3:0] OP_AGED    = 4'd4;
    localparam [3:0] OP_AT_REF  = 4'd5;
    localparam [3:0] OP_PKT_RST = 4'd6;
    localparam [3:0] OP_MODEL   = 4'd7;
    localparam [3:0] OP_CONFIG  = 4'd8;
    localparam [3:0] OP_PERSIST = 4'd9;
    localparam [3:0] OP_DUE     = 4'd10;
    localparam [3:0] OP_BOTH    = 4'd11;

    reg [3:0]  op      [0:MAX_LINES-1];
    reg [31:0] arg_a   [0:MAX_LINES-1];
    reg [31:0] arg_b   [0:MAX_LINES-1];
    reg [31:0] arg_c   [0:MAX_LINES-1];
    reg [31:0] arg_d   [0:MAX_LINES-1];
    reg [31:0] arg_e   [0:MAX_LINES-1];
    reg [31:0] arg_f   [0:MAX_LINES-1];
    integer    lines = 0;

    string  case_path;
    string  text;
    integer stim_file;
    integer log_file;
    integer scanned;
    integer limit_cycles;
    reg [31:0] v0, v1, v2, v3, v4, v5, v6;

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("ERR no +case");
            $finish;
        end
        if (!$value$plusargs("cycles=%d", limit_cycles))
            limit_cycles = 2000000;
        stim_file = $fopen({case_path, "/stim.txt"}, "r");
        log_file  = $fopen({case_path, "/out.txt"}, "w");
        if (stim_file == 0 || log_file == 0) begin
            $display("ERR cannot open the case files");
            $finish;
        end
        while (!$feof(stim_file)) begin
            scanned = $fgets(text, stim_file);
            v0 = 0; v1 = 0; v2 = 0; v3 = 0; v4 = 0; v5 = 0; v6 = 0;
            scanned = $sscanf(text, "%h %h %h %h %h %h %h", v0, v1, v2, v3, v4, v5, v6);
            if (scanned >= 1 && v0 != 0) begin
                op[lines]    = v0[3:0];
                arg_a[lines] = v1;
                arg_b[lines] = v2;
                arg_c[lines] = v3;
                arg_d[lines] = v4;
                arg_e[lines] = v5;
                arg_f[lines] = v6;
                if (v0[3:0] == OP_CONFIG) begin
                    cfg_switch_id      = v1[15:0];
                    cfg_bloom_interval = v2;
                    cfg_flow_sweep     = v3;
                end
                lines = lines + 1;
            end
        end
        $fclose(stim_file);
    end

    // =========================================================================
    //  Power-up reset
    // =========================================================================
    initial begin
        #200;
        @(posedge pkt_clk);
        por_pkt <= 1'b0;
        rst_pkt <= 1'b0;
        @(posedge core_clk);
        por_core <= 1'b0;
        rst_core <= 1'b0;
    end

    // =========================================================================
    //  Cycle count and pkt_clk reset
    // =========================================================================
    integer cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;

    reg        pkt_reset_go = 1'b0;
    integer    pkt_reset_length = 0;
    integer    pkt_reset_delay = 0;
    integer    pkt_reset_phase = 0;

    // Asserted after a core_clk edge, by pkt_reset_phase tenths of a ns, so
    // asynchronous to pkt_clk, and released at a pkt_clk edge
    initial begin
        forever begin
            @(posedge pkt_reset_go);
            #(pkt_reset_phase * 0.1);
            rst_pkt = 1'b1;
            $fdisplay(log_file, "RP %0d 1", cycle);
            repeat (pkt_reset_length) @(posedge pkt_clk);
            rst_pkt <= 1'b0;
            @(posedge core_clk);
            $fdisplay(log_file, "RP %0d 0", cycle);
        end
    end

    // =========================================================================
    //  Monitors
    // =========================================================================
    integer accepted = 0;
    integer verdicts = 0;
    integer aged_total = 0;
    integer aged_reached [0:4095];
    integer index;

    initial for (index = 0; index < 4096; index = index + 1) aged_reached[index] = -1;

    always @(posedge core_clk) begin
        if (dg_vd_valid) begin
            $fdisplay(log_file, "V %0d %0d %0d %0d %0d %0d", cycle, dg_vd_tag, dg_vd_release,
                      dg_vd_bin, dg_vd_new, dg_vd_noentry);
            verdicts <= verdicts + 1;
        end
        if (ev_digest_events | ev_report_digest | ev_report_suppressed | ev_flow_new |
            ev_flow_evict | ev_flow_noroom | (|ev_flow_aged) | ev_bloom_rotate)
            $fdisplay(log_file, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
                      ev_digest_events, ev_report_digest, ev_report_suppressed, ev_flow_new,
                      ev_flow_evict, ev_flow_noroom, ev_flow_aged, ev_bloom_rotate);
        if (|ev_flow_aged) begin
            for (index = aged_total + 1; index <= aged_total + ev_flow_aged; index = index + 1)
                if (index < 4096) aged_reached[index] = cycle;
            aged_total <= aged_total + ev_flow_aged;
        end
    end

    // =========================================================================
    //  Timer rotation against an insert
    // =========================================================================
    // The k-th event result of the digest stage belongs to the k-th event
    // accepted since the last pkt_clk reset. An insert in the cycle of a
    // timer rotation is logged with the number of its event, which counts
    // the result of the event ahead of it, still in the output register.
    integer event_results = 0;

    always @(posedge pkt_clk) begin
        if (rst_pkt)
            event_results <= 0;
        else begin
            if (dut.u_digest.insert && dut.u_digest.rotate_timer)
                $fdisplay(log_file, "M %0d %0d %0d", cycle,
                          event_results + (dut.u_digest.res_push && dut.u_digest.res_data[17]),
                          dut.u_digest.rotate_count);
            if (dut.u_digest.res_push && dut.u_digest.res_data[17])
                event_results <= event_results + 1;
        end
    end

    // =========================================================================
    //  Bloom timer started against the insert count
    // =========================================================================
    // With events offered back to back and no sweep, every pkt_clk cycle
    // inserts, so the insert that ends the count comes a known number of
    // cycles ahead. BLOOM_INTERVAL is written from zero when that insert is
    // both_lead cycles away, less the two cycles of the configuration
    // synchronizer, and set back to zero at the next rotation so that the
    // timer falls due once. +both_shift moves it off that insert.
    localparam [12:0] ROTATE_LAST = 13'd8191;
    localparam        CFG_SYNC    = 2;

    reg     both_request = 1'b0;
    reg     both_started = 1'b0;
    reg     both_stopped = 1'b0;
    integer both_lead    = 0;
    integer both_shift   = 0;

    initial
        if (!$value$plusargs("both_shift=%d", both_shift))
            both_shift = 0;

    // the count is taken from the first rotation after the request
    reg both_armed = 1'b0;

    always @(posedge pkt_clk) begin
        if (both_request && dut.u_digest.rotate)
            both_armed <= 1'b1;
        if (both_armed && !both_started && !rst_pkt && !dut.u_digest.rotate &&
            dut.u_digest.insert_count + {12'd0, dut.u_digest.insert} ==
            ROTATE_LAST - both_lead[12:0]) begin
            cfg_bloom_interval <= both_lead - CFG_SYNC + both_shift;
            both_started <= 1'b1;
            $fdisplay(log_file, "BT %0d %0d", cycle, both_lead - CFG_SYNC + both_shift);
        end
        if (both_started && !both_stopped && dut.u_digest.rotate) begin
            cfg_bloom_interval <= 32'd0;
            both_stopped <= 1'b1;
        end
    end

    // =========================================================================
    //  Command sequencer
    // =========================================================================
    integer pc = 0;
    integer countdown = 0;
    integer reference = 0;
    integer event_index = 0;
    integer started = 0;
    integer waited = 0;
    reg     offering = 1'b0;
    reg     persist = 1'b0;
    reg     finished = 1'b0;

    always @(posedge core_clk) begin
        // result of the event offered in the cycle that ends here
        if (dg_ev_valid) begin
            if (dg_ev_accept) begin
                $fdisplay(log_file, "A %0d %0d", cycle, event_index);
                accepted <= accepted + 1;
            end else begin
                $fdisplay(log_file, "N %0d %0d", cycle, event_index);
            end
        end
        dg_ev_valid <= 1'b0;

        if (dg_ev_valid && (dg_ev_accept || !persist))
            event_index <= event_index + 1;

        if (cycle >= limit_cycles && !finished) begin
            $fdisplay(log_file, "ERR cycle limit at line %0d", pc);
            $fdisplay(log_file, "END %0d", cycle);
            $fclose(log_file);
            $finish;
        end

        if (por_core || finished) begin
            // wait for the power-up reset
        end else if (dg_ev_valid && persist && !dg_ev_accept) begin
            // offer the same event again
            dg_ev_valid <= 1'b1;
            waited <= waited + 1;
            if (waited >= arg_f[pc - 1]) begin
                $fdisplay(log_file, "ERR event %0d never accepted", event_index);
                finished <= 1'b1;
            end
        end else if (countdown > 0) begin
            countdown <= countdown - 1;
        end else if (pc >= lines) begin
            if (accepted == verdicts && started == 0) begin
                started <= 1;
                countdown <= 64;
            end else if (accepted == verdicts) begin
                $fdisplay(log_file, "END %0d", cycle);
                $fclose(log_file);
                finished <= 1'b1;
                $finish;
            end
        end else begin
            case (op[pc])
                OP_EVENT, OP_PERSIST: begin
                    if (arg_a[pc] != 0 && !offering) begin
                        countdown <= arg_a[pc] - 1;
                        offering <= 1'b1;
                    end else begin
                        offering        <= 1'b0;
                        dg_ev_valid     <= 1'b1;
                        dg_ev_flow_hash <= arg_b[pc];
                        dg_ev_port      <= arg_c[pc][2:0];
                        dg_ev_in_port   <= arg_c[pc][6:4];
                        dg_ev_path_crc  <= arg_d[pc];
                        dg_ev_latency   <= arg_e[pc];
                        dg_ev_tag       <= event_index[7:0] + ((dg_ev_valid &&
                                           (dg_ev_accept || !persist)) ? 8'd1 : 8'd0);
                        persist         <= (op[pc] == OP_PERSIST);
                        waited          <= 0;
                        pc <= pc + 1;
                    end
                end
                OP_WAIT: begin
                    countdown <= arg_a[pc];
                    pc <= pc + 1;
                end
                OP_IDLE: begin
                    if (accepted == verdicts && !dg_ev_valid) begin
                        if (!offering) begin
                            countdown <= 32;
                            offering <= 1'b1;
                        end else begin
                            offering <= 1'b0;
                            $fdisplay(log_file, "I %0d", cycle);
                            pc <= pc + 1;
                        end
                    end
                end
                OP_AGED: begin
                    if (aged_total >= arg_a[pc]) begin
                        reference <= aged_reached[arg_a[pc]];
                        $fdisplay(log_file, "G %0d %0d", cycle, aged_reached[arg_a[pc]]);
                        waited <= 0;
                        pc <= pc + 1;
                    end else if (waited >= arg_b[pc]) begin
                        $fdisplay(log_file, "ERR aged count %0d, waited for %0d", aged_total,
                                  arg_a[pc]);
                        finished <= 1'b1;
                    end else begin
                        waited <= waited + 1;
                    end
                end
                OP_AT_REF: begin
                    if (cycle >= reference + arg_a[pc])
                        pc <= pc + 1;
                end
                OP_DUE: begin
                    // until the Bloom timer is this many pkt_clk cycles from due
                    if (dut.u_digest.interval_due ||
                        dut.u_digest.interval_count + arg_a[pc] >= cfg_bloom_interval)
                        pc <= pc + 1;
                end
                OP_BOTH: begin
                    both_lead <= arg_a[pc];
                    both_request <= 1'b1;
                    pc <= pc + 1;
                end
                OP_PKT_RST: begin
                    pkt_reset_length <= arg_b[pc];
                    pkt_reset_delay <= arg_a[pc] + 1;
                    pkt_reset_phase <= arg_c[pc];
                    pc <= pc + 1;
                end
                default: pc <= pc + 1;
            endcase
        end
        // the reset fires in the background while the commands go on
        if (pkt_reset_delay > 0)
            pkt_reset_delay <= pkt_reset_delay - 1;
        if (pkt_reset_delay == 1)
            pkt_reset_go <= 1'b1;
        if (pkt_reset_go && rst_pkt)
            pkt_reset_go <= 1'b0;
    end

endmodule
