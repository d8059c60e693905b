// =============================================================================
//  tb_atw_lookup.sv   Self-checking testbench for atw_lookup
// =============================================================================
`timescale 1ns/1ps

module tb_atw_lookup;

    // ---------------------------------------------------------------------
    //  Clocks and resets
    // ---------------------------------------------------------------------
    // pkt_clk runs slightly slow so that the two clocks drift in phase
    reg core_clk = 1'b0;
    reg pkt_clk  = 1'b0;
    always #5.0  core_clk = ~core_clk;
    always #8.05 pkt_clk  = ~pkt_clk;

    reg por_core = 1'b1;
    reg rst_core = 1'b1;
    reg por_pkt  = 1'b1;
    reg rst_pkt  = 1'b1;

    // ---------------------------------------------------------------------
    //  DUT
    // ---------------------------------------------------------------------
    reg          ing_valid = 1'b0;
    reg          ing_sop   = 1'b0;
    reg          ing_eop   = 1'b0;
    reg  [3:0]   ing_mod   = 4'd0;
    reg  [127:0] ing_data  = 128'd0;
    reg  [2:0]   ing_port  = 3'd0;
    reg  [11:0]  ing_len   = 12'd0;
    reg  [31:0]  ing_stamp = 32'd0;

    reg          cfg_learn_enable  = 1'b1;
    reg  [19:0]  cfg_fdb_age       = 20'd0;
    reg  [15:0]  cfg_default_class = 16'd0;
    reg  [7:0]   cfg_port_enable   = 8'hFF;

    wire         lk_valid;
    wire [7:0]   lk_dest;
    wire [1:0]   lk_class;
    wire         lk_flood;
    wire         lk_notready;
    wire         pr_valid;
    wire [2:0]   pr_port;
    wire [31:0]  pr_flow_hash;
    wire [31:0]  pr_path_hash;
    wire [31:0]  pr_latency_sum;
    wire [3:0]   pr_hop_count;
    wire         pr_has_shim;
    wire [1:0]   pr_key_type;
    wire [319:0] pr_flow_key;
    wire         ev_fdb_learn;
    wire         ev_fdb_move;
    wire         ev_fdb_miss;
    wire         ev_fdb_full;
    wire         ev_fdb_aged;
    wire         ev_bad_shim;

    atw_lookup dut (
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .pkt_clk(pkt_clk), .por_pkt(por_pkt), .rst_pkt(rst_pkt),
        .ing_valid(ing_valid), .ing_sop(ing_sop), .ing_eop(ing_eop),
        .ing_mod(ing_mod), .ing_data(ing_data), .ing_port(ing_port),
        .ing_len(ing_len), .ing_stamp(ing_stamp),
        .lk_valid(lk_valid), .lk_dest(lk_dest), .lk_class(lk_class),
        .lk_flood(lk_flood), .lk_notready(lk_notready),
        .cfg_learn_enable(cfg_learn_enable), .cfg_fdb_age(cfg_fdb_age),
        .cfg_default_class(cfg_default_class),
        .cfg_port_enable(cfg_port_enable),
        .pr_valid(pr_valid), .pr_port(pr_port),
        .pr_flow_hash(pr_flow_hash), .pr_path_hash(pr_path_hash),
        .pr_latency_sum(pr_latency_sum), .pr_hop_count(pr_hop_count),
        .pr_has_shim(pr_has_shim), .pr_key_type(pr_key_type),
        .pr_flow_key(pr_flow_key),
        .ev_fdb_learn(ev_fdb_learn), .ev_fdb_move(ev_fdb_move),
        .ev_fdb_miss(ev_fdb_miss), .ev_fdb_full(ev_fdb_full),
        .ev_fdb_aged(ev_fdb_aged), .ev_bad_shim(ev_bad_shim)
    );

    // ---------------------------------------------------------------------
    //  Expected results
    // ---------------------------------------------------------------------
    localparam MAX_FRAMES = 16384;

    reg [7:0]   exp_dest     [0:MAX_FRAMES-1];
    reg [1:0]   exp_class    [0:MAX_FRAMES-1];
    reg         exp_flood    [0:MAX_FRAMES-1];
    reg         exp_notready [0:MAX_FRAMES-1];
    reg [3:0]   exp_events   [0:MAX_FRAMES-1];
    reg [1:0]   exp_mode     [0:MAX_FRAMES-1];
    reg         exp_timed    [0:MAX_FRAMES-1];

    reg [2:0]   exp_port     [0:MAX_FRAMES-1];
    reg [31:0]  exp_flow     [0:MAX_FRAMES-1];
    reg [31:0]  exp_path     [0:MAX_FRAMES-1];
    reg [31:0]  exp_latency  [0:MAX_FRAMES-1];
    reg [3:0]   exp_hops     [0:MAX_FRAMES-1];
    reg         exp_shim     [0:MAX_FRAMES-1];
    reg [1:0]   exp_type     [0:MAX_FRAMES-1];
    reg         exp_bad      [0:MAX_FRAMES-1];
    reg [319:0] exp_key      [0:MAX_FRAMES-1];

    real        sop_time     [0:MAX_FRAMES-1];
    real        eop_time     [0:MAX_FRAMES-1];

    reg [8*64-1:0]  case_name;
    reg [8*256-1:0] path;
    reg [8*512-1:0] line;
    integer fd;
    integer count;
    integer expected_frames;

    integer errors      = 0;
    integer frames_sent = 0;
    integer lk_seen     = 0;
    integer pr_seen     = 0;
    integer aged_seen   = 0;
    integer notready_seen = 0;
    integer bypass_hits = 0;
    integer bypass_required = 0;
    real    latency_max = 0.0;
    real    latency_all = 0.0;
    real    parse_latency = 0.0;

    // Idle lookup latency limit, sop to lk_valid
    localparam real IDLE_LATENCY_NS = 250.0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    task load_expected;
        reg [31:0] f0, f1, f2, f3, f4, f5, f6, f7, f8, f9;
        reg [319:0] key;
        begin
            $sformat(path, "%0s.lk", case_name);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("ERROR cannot open %0s", path);
                $finish;
            end
            count = $fgets(line, fd);
            expected_frames = 0;
            while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h",
                           f0, f1, f2, f3, f4, f5, f6, f7, f8, f9) == 10) begin
                if (expected_frames >= MAX_FRAMES) begin
                    $display("ERROR more than %0d frames", MAX_FRAMES);
                    $finish;
                end
                exp_dest[expected_frames]     = f0[7:0];
                exp_class[expected_frames]    = f1[1:0];
                exp_flood[expected_frames]    = f2[0];
                exp_notready[expected_frames] = f3[0];
                exp_events[expected_frames]   = {f4[0], f5[0], f6[0], f7[0]};
                exp_mode[expected_frames]     = f8[1:0];
                exp_timed[expected_frames]    = f9[0];
                expected_frames = expected_frames + 1;
            end
            $fclose(fd);

            $sformat(path, "%0s.pr", case_name);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("ERROR cannot open %0s", path);
                $finish;
            end
            count = $fgets(line, fd);
            count = 0;
            while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h",
                           f0, f1, f2, f3, f4, f5, f6, f7, key) == 9) begin
                exp_port[count]    = f0[2:0];
                exp_flow[count]    = f1;
                exp_path[count]    = f2;
                exp_latency[count] = f3;
                exp_hops[count]    = f4[3:0];
                exp_shim[count]    = f5[0];
                exp_type[count]    = f6[1:0];
                exp_bad[count]     = f7[0];
                exp_key[count]     = key;
                count = count + 1;
            end
            $fclose(fd);
            if (count != expected_frames) begin
                $display("ERROR %0d lookup and %0d parse lines", expected_frames,
                         count);
                $finish;
            end
        end
    endtask

    // ---------------------------------------------------------------------
    //  Requests taken while the pkt_clk side is in reset
    // ---------------------------------------------------------------------
    // The request FIFO takes requests until the pkt_clk flush has crossed.
    // Each pending entry carries a flag for a request taken while rst_pkt
    // or its two-flop copy was high, and every such frame must be answered
    // not ready. The span is counted in core cycles from the first core
    // edge that sees rst_pkt.
    reg     late_flag [0:63];
    integer late_wr      = 0;
    integer late_rd      = 0;
    integer late_taken   = 0;
    integer late_span    = 0;
    integer late_cycles  = 0;
    wire    pkt_down     = rst_pkt || dut.pkt_reset;

    always @(posedge core_clk) begin
        late_cycles = pkt_down ? late_cycles + 1 : 0;
        if (rst_core) begin
            late_wr = 0;
            late_rd = 0;
        end else begin
            if (lk_valid) begin
                if (late_rd == late_wr)
                    fail("result without a pending flag");
                else begin
                    if (late_flag[late_rd % 64] && !lk_notready)
                        fail("request taken in a pkt_clk reset answered");
                    late_rd = late_rd + 1;
                end
            end
            if (dut.pending_push) begin
                late_flag[late_wr % 64] = dut.req_ready && pkt_down;
                late_wr = late_wr + 1;
                if (dut.req_ready && pkt_down) begin
                    late_taken = late_taken + 1;
                    if (late_cycles > late_span)
                        late_span = late_cycles;
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Lookup result check
    // ---------------------------------------------------------------------
    wire [3:0] lk_events = {ev_fdb_learn, ev_fdb_move, ev_fdb_miss, ev_fdb_full};
    real latency;

    always @(posedge core_clk) begin
        if (!rst_core && ^{lk_valid, lk_notready, lk_flood, lk_dest, lk_class,
                           pr_valid, ev_bad_shim, ev_fdb_aged, lk_events} === 1'bx)
            fail("unknown control output");
        if (!lk_valid && |lk_events)
            fail("lookup event without a result");
        if (lk_valid) begin
            if (lk_seen >= frames_sent) begin
                fail("result without a frame");
            end else begin
                if (lk_notready)
                    notready_seen = notready_seen + 1;
                if (lk_class != exp_class[lk_seen])
                    fail("lk_class");
                if (lk_notready && (lk_dest != 8'd0 || lk_flood || |lk_events))
                    fail("not-ready result carries a destination or event");
                case (exp_mode[lk_seen])
                    2'd2: if (!lk_notready)
                              fail("expected not ready");
                    2'd1: if (!lk_notready &&
                              (lk_dest != exp_dest[lk_seen] ||
                               lk_flood != exp_flood[lk_seen] ||
                               lk_events != exp_events[lk_seen]))
                              fail("lookup result in reset window");
                    default:
                        if (lk_notready || lk_dest != exp_dest[lk_seen] ||
                            lk_flood != exp_flood[lk_seen] ||
                            lk_events != exp_events[lk_seen]) begin
                            $display("  frame %0d got %h %b %b %b want %h %b %b",
                                     lk_seen, lk_dest, lk_flood, lk_notready,
                                     lk_events, exp_dest[lk_seen],
                                     exp_flood[lk_seen], exp_events[lk_seen]);
                            fail("lookup result");
                        end
                endcase
                latency = $realtime - sop_time[lk_seen];
                if (!lk_notready && latency > latency_all)
                    latency_all = latency;
                if (exp_timed[lk_seen] && latency > latency_max)
                    latency_max = latency;
            end
            lk_seen = lk_seen + 1;
        end
    end

    // ---------------------------------------------------------------------
    //  Parse result check
    // ---------------------------------------------------------------------
    always @(posedge core_clk) begin
        if (ev_bad_shim && !pr_valid)
            fail("bad shim event without a parse result");
        if (pr_valid) begin
            if (pr_seen >= frames_sent) begin
                fail("parse result without a frame");
            end else if ($realtime - eop_time[pr_seen] > parse_latency) begin
                parse_latency = $realtime - eop_time[pr_seen];
            end
            if (pr_seen < frames_sent &&
                (pr_port != exp_port[pr_seen] ||
                         pr_flow_hash != exp_flow[pr_seen] ||
                         pr_path_hash != exp_path[pr_seen] ||
                         pr_latency_sum != exp_latency[pr_seen] ||
                         pr_hop_count != exp_hops[pr_seen] ||
                         pr_has_shim != exp_shim[pr_seen] ||
                         pr_key_type != exp_type[pr_seen] ||
                         ev_bad_shim != exp_bad[pr_seen] ||
                         pr_flow_key != exp_key[pr_seen])) begin
                $display("  frame %0d got %h %h %h %h %h %b %h %b", pr_seen,
                         pr_port, pr_flow_hash, pr_path_hash, pr_latency_sum,
                         pr_hop_count, pr_has_shim, pr_key_type, ev_bad_shim);
                $display("  want          %h %h %h %h %h %b %h %b",
                         exp_port[pr_seen], exp_flow[pr_seen],
                         exp_path[pr_seen], exp_latency[pr_seen],
                         exp_hops[pr_seen], exp_shim[pr_seen],
                         exp_type[pr_seen], exp_bad[pr_seen]);
                $display("  key  %h", pr_flow_key);
                $display("  want %h", exp_key[pr_seen]);
                fail("parse result");
            end
            pr_seen = pr_seen + 1;
        end
        if (ev_fdb_aged)
            aged_seen = aged_seen + 1;
    end

    // ---------------------------------------------------------------------
    //  Assertions on internal timing assumptions
    // ---------------------------------------------------------------------
    // Core side: no request may be dropped for lack of FIFO or queue space
    always @(posedge core_clk) begin
        if (dut.u_parser.rec_valid && dut.u_parser.chunk_busy &&
            !dut.u_parser.chunk_last)
            fail("flow hash still busy with the previous frame");
        if (dut.req_valid && dut.pending_full)
            fail("pending queue overflow");
        if (dut.req_valid && dut.u_req_fifo.wr_used[4] && !dut.u_req_fifo.w_clear)
            fail("request FIFO full");
    end

    // pkt side: sweep isolation, DA and SA adjacency, single-step Gray count
    reg [7:0] gray_last = 8'd0;
    reg       da_last   = 1'b0;
    integer   in_flight;

    always @(posedge pkt_clk) begin
        in_flight = dut.u_table.r1_valid + dut.u_table.r2_valid +
                    dut.u_table.r3_valid;
        if (((dut.u_table.r1_valid && dut.u_table.r1_kind == 2'd2) ||
             (dut.u_table.r2_valid && dut.u_table.r2_kind == 2'd2) ||
             (dut.u_table.r3_valid && dut.u_table.r3_kind == 2'd2)) &&
            in_flight > 1)
            fail("sweep shares the pipeline");
        if (dut.u_table.is_sweep &&
            |(dut.u_table.r4_way | dut.u_table.r5_way | dut.u_table.r6_way))
            fail("sweep behind a pending learn");
        if (dut.u_table.is_sa != da_last && !dut.u_table.pipe_flush)
            fail("SA op not directly behind its DA op");
        da_last = dut.u_table.is_da && !dut.u_table.pipe_flush;
        if (dut.pkt_res_push && dut.u_res_fifo.wr_used[4] && !dut.u_res_fifo.w_clear)
            fail("result FIFO full");
        if (((dut.pkt_aged_gray ^ gray_last) & ((dut.pkt_aged_gray ^ gray_last)
                                               - 8'd1)) != 8'd0)
            fail("aged count stepped more than one Gray bit");
        gray_last = dut.pkt_aged_gray;
        if (dut.u_table.r3_valid &&
            ((dut.u_table.r3_set_same[0] && |dut.u_table.r4_way) ||
             (dut.u_table.r3_set_same[1] && |dut.u_table.r5_way) ||
             (dut.u_table.r3_set_same[2] && |dut.u_table.r6_way)))
            bypass_hits = bypass_hits + 1;
    end

    // ---------------------------------------------------------------------
    //  pkt_clk reset pulses
    // ---------------------------------------------------------------------
    event   reset_go;
    integer reset_cycles;
    integer reset_delay = 0;

    initial forever begin
        @(reset_go);
        #(reset_delay * 0.1);
        rst_pkt = 1'b1;
        repeat (reset_cycles) @(posedge pkt_clk);
        #0.1 rst_pkt = 1'b0;
    end

    // ---------------------------------------------------------------------
    //  Stimulus
    // ---------------------------------------------------------------------
    reg [7:0]   command;
    reg [31:0]  arg0, arg1, arg2, arg3;
    reg [127:0] data;
    integer     word, wait_cycles;

    task idle_cycle;
        begin
            @(negedge core_clk);
            ing_valid = 1'b0;
            ing_sop   = 1'b0;
            ing_eop   = 1'b0;
            ing_data  = {4{32'hDEADBEEF}};
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("ERROR no +case=");
            $finish;
        end
        load_expected;

        repeat (4) @(posedge pkt_clk);
        por_pkt = 1'b0;
        #0.1 rst_pkt = 1'b0;
        repeat (4) @(posedge core_clk);
        por_core = 1'b0;
        #0.1 rst_core = 1'b0;
        wait (!dut.u_table.clearing);
        repeat (10) @(posedge core_clk);

        $sformat(path, "%0s.cmd", case_name);
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %0s", path);
            $finish;
        end
        count = $fgets(line, fd);

        while ($fscanf(fd, " %c", command) == 1) begin
            case (command)
                "C": begin
                    count = $fscanf(fd, "%h %h %h %h", arg0, arg1, arg2, arg3);
                    idle_cycle;
                    cfg_learn_enable  = arg0[0];
                    cfg_fdb_age       = arg1[19:0];
                    cfg_default_class = arg2[15:0];
                    cfg_port_enable   = arg3[7:0];
                end
                "G": begin
                    count = $fscanf(fd, "%d", arg0);
                    repeat (arg0) idle_cycle;
                end
                "F": begin
                    count = $fscanf(fd, "%h %h %d %d", arg0, arg1, arg2, arg3);
                    for (word = 0; word < arg3; word = word + 1) begin
                        count = $fscanf(fd, " D %h", data);
                        @(negedge core_clk);
                        if (word == 0) begin
                            sop_time[frames_sent] = $realtime + 5.0;
                            frames_sent = frames_sent + 1;
                        end
                        if (word == arg3 - 1)
                            eop_time[frames_sent-1] = $realtime + 5.0;
                        ing_valid = 1'b1;
                        ing_sop   = word == 0;
                        ing_eop   = word == arg3 - 1;
                        ing_mod   = arg1[3:0];
                        ing_data  = data;
                        ing_port  = arg0[2:0];
                        ing_len   = arg1[11:0];
                    end
                    repeat (arg2) idle_cycle;
                end
                "R": begin
                    count = $fscanf(fd, "%d", arg0);
                    reset_cycles = arg0;
                    reset_delay  = 0;
                    -> reset_go;
                end
                "P": begin
                    // rst_pkt after arg1 tenths of a ns
                    count = $fscanf(fd, "%d %d", arg0, arg1);
                    reset_cycles = arg0;
                    reset_delay  = arg1;
                    -> reset_go;
                end
                "J": begin
                    // rst_core after arg1 tenths of a ns, as K
                    count = $fscanf(fd, "%d %d", arg0, arg1);
                    idle_cycle;
                    #(arg1 * 0.1);
                    rst_core = 1'b1;
                    lk_seen  = frames_sent;
                    pr_seen  = frames_sent;
                    repeat (arg0) @(posedge core_clk);
                    #0.1 rst_core = 1'b0;
                end
                "K": begin
                    // Results of frames before a core reset may be lost
                    count = $fscanf(fd, "%d", arg0);
                    idle_cycle;
                    rst_core = 1'b1;
                    lk_seen  = frames_sent;
                    pr_seen  = frames_sent;
                    repeat (arg0) @(posedge core_clk);
                    #0.1 rst_core = 1'b0;
                end
                "W": begin
                    wait_cycles = 0;
                    while ((lk_seen < frames_sent || pr_seen < frames_sent) &&
                           wait_cycles < 100000) begin
                        idle_cycle;
                        wait_cycles = wait_cycles + 1;
                    end
                    if (wait_cycles >= 100000)
                        fail("timeout waiting for results");
                    repeat (200) idle_cycle;
                end
                "E": begin
                    count = $fscanf(fd, "%d", arg0);
                    if (aged_seen != arg0) begin
                        $display("  aged events %0d, want %0d", aged_seen, arg0);
                        fail("aged event count");
                    end
                end
                "B": bypass_required = 1;
                "Q": begin
                    if (frames_sent != expected_frames)
                        fail("frame count differs from expected file");
                    if (lk_seen != frames_sent || pr_seen != frames_sent)
                        fail("result count differs from frame count");
                    if (bypass_required && bypass_hits == 0)
                        fail("write-stage bypass never exercised");
                    if (latency_max > IDLE_LATENCY_NS)
                        fail("idle lookup latency over limit");
                    $display("case %0s: %0d frames, %0d lookup, %0d parse, %0d not ready, %0d aged, %0d bypass, latency max idle %0.1f ns, loaded %0.1f ns, parse %0.1f ns",
                             case_name, frames_sent, lk_seen, pr_seen,
                             notready_seen, aged_seen, bypass_hits, latency_max,
                             latency_all, parse_latency);
                    $display("  %0d requests taken in a pkt_clk reset, the last at core edge %0d of the reset",
                             late_taken, late_span);
                    if (errors == 0)
                        $display("RESULT PASS %0s", case_name);
                    else
                        $display("RESULT FAIL %0s (%0d errors)", case_name, errors);
                    $finish;
                end
                "#": count = $fgets(line, fd);
                default: begin
                    $display("ERROR unknown command %c", command);
                    $finish;
                end
            endcase
        end
        $display("ERROR command file ended without Q");
        $finish;
    end

endmodule
