// =============================================================================
//  tb_report.sv   Staging slots and bridge port around atw_report
// =============================================================================
`timescale 1ns/1ps

module tb_report;

    // =========================================================================
    //  Clocks and resets
    // =========================================================================
    // bridge_clk runs 250 ppm fast with its own phase
    reg core_clk   = 1'b0;
    reg bridge_clk = 1'b0;
    always #5.0 core_clk = ~core_clk;
    initial begin
        #2.1;
        forever #4.99875 bridge_clk = ~bridge_clk;
    end

    reg por_core   = 1'b1;
    reg rst_core   = 1'b1;
    reg por_bridge = 1'b1;
    reg rst_bridge = 1'b1;

    // =========================================================================
    //  DUT
    // =========================================================================
    reg         rq_valid = 1'b0;
    wire        rq_ready;
    reg  [2:0]  rq_port  = 3'd0;
    reg         rq_slot  = 1'b0;
    reg  [1:0]  rq_type  = 2'd0;
    reg  [5:0]  rq_words = 6'd0;
    reg  [31:0] rq_word2 = 32'd0;
    reg  [4:0]  rq_skip          = 5'd0;
    reg  [3:0]  rq_skip_postcard = 4'd0;
    wire [2:0]   rd_port;
    wire         rd_slot;
    wire [2:0]   rd_row;
    reg  [127:0] rd_data  = 128'd0;
    wire        rq_done;
    wire [2:0]  rq_done_port;
    wire        rq_done_slot;
    wire        rq_clear;

    wire        rpt_valid;
    wire [31:0] rpt_data;
    wire        rpt_first;
    wire        rpt_last;
    reg         rpt_ready = 1'b0;

    wire        ev_report_drop;
    wire        ev_report_postcard;
    wire        rpt_closed;

    atw_report dut (
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .bridge_clk(bridge_clk), .por_bridge(por_bridge), .rst_bridge(rst_bridge),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_port(rq_port), .rq_slot(rq_slot),
        .rq_type(rq_type), .rq_words(rq_words), .rq_word2(rq_word2),
        .rd_port(rd_port), .rd_slot(rd_slot), .rd_row(rd_row), .rd_data(rd_data),
        .rq_done(rq_done), .rq_done_port(rq_done_port), .rq_done_slot(rq_done_slot),
        .rq_clear(rq_clear),
        .rq_skip(rq_skip), .rq_skip_postcard(rq_skip_postcard),
        .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_first(rpt_first),
        .rpt_last(rpt_last), .rpt_ready(rpt_ready), .rpt_closed(rpt_closed),
        .ev_report_drop(ev_report_drop), .ev_report_postcard(ev_report_postcard)
    );

    // =========================================================================
    //  Stimulus
    // =========================================================================
    localparam MAX_LINES    = 16384;
    localparam MAX_REQUESTS = 8192;

    localparam [3:0] OP_REQUEST    = 4'd1;
    localparam [3:0] OP_WAIT       = 4'd2;
    localparam [3:0] OP_READY      = 4'd3;
    localparam [3:0] OP_CORE_RST   = 4'd4;
    localparam [3:0] OP_BRIDGE_MID = 4'd5;
    localparam [3:0] OP_IDLE       = 4'd6;
    localparam [3:0] OP_MARK       = 4'd7;
    localparam [3:0] OP_BRIDGE_RST = 4'd8;
    localparam [3:0] OP_SKIP_RATE  = 4'd9;

    // reports given up in the stage, per mille of cycles
    integer    skip_rate = 0;
    integer    skip_count;

    reg [3:0]  op    [0:MAX_LINES-1];
    reg [31:0] arg_a [0:MAX_LINES-1];
    reg [31:0] arg_b [0:MAX_LINES-1];
    reg [31:0] arg_c [0:MAX_LINES-1];
    reg [31:0] arg_d [0:MAX_LINES-1];
    integer    lines = 0;

    // report words of every request, 32 per request
    reg [31:0] words [0:MAX_REQUESTS*32-1];

    string  case_path;
    string  text;
    integer stim_file;
    integer log_file;
    integer scanned;
    integer limit_cycles;
    reg [31:0] v0, v1, v2, v3, v4;

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("ERR no +case");
            $finish;
        end
        if (!$value$plusargs("cycles=%d", limit_cycles))
            limit_cycles = 1000000;
        $readmemh({case_path, "/words.hex"}, words);
        stim_file = $fopen({case_path, "/stim.txt"}, "r");
        log_file  = $fopen({case_path, "/out.txt"}, "w");
        if (stim_file == 0 || log_file == 0) begin
            $display("ERR cannot open the case files");
            $finish;
        end
        while (!$feof(stim_file)) begin
            scanned = $fgets(text, stim_file);
            v0 = 0; v1 = 0; v2 = 0; v3 = 0; v4 = 0;
            scanned = $sscanf(text, "%h %h %h %h %h", v0, v1, v2, v3, v4);
            if (scanned >= 1 && v0 != 0) begin
                op[lines]    = v0[3:0];
                arg_a[lines] = v1;
                arg_b[lines] = v2;
                arg_c[lines] = v3;
                arg_d[lines] = v4;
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
        @(posedge bridge_clk);
        por_bridge <= 1'b0;
        rst_bridge <= 1'b0;
    end

    integer cycle = 0;
    reg     closed_last = 1'bx;
    integer bridge_cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;
    always @(posedge bridge_clk) bridge_cycle <= bridge_cycle + 1;

    // =========================================================================
    //  Staging slots
    // =========================================================================
    // A free slot holds a marker pattern, so that a read of the wrong slot or
    // after rq_done shows in the report
    reg [31:0] slot_mem  [0:511];
    reg        slot_busy [0:15];
    integer    index;

    initial begin
        for (index = 0; index < 512; index = index + 1)
            slot_mem[index] = 32'hDEAD0000 | index;
        for (index = 0; index < 16; index = index + 1)
            slot_busy[index] = 1'b0;
    end

    // a row of four words, read at the address edge and out three edges later
    reg [127:0] read_first;
    reg [127:0] read_second;

    always @(posedge core_clk) begin
        read_first  <= {slot_mem[{rd_port, rd_slot, rd_row, 2'd3}], slot_mem[{rd_port, rd_slot, rd_row, 2'd2}],
                        slot_mem[{rd_port, rd_slot, rd_row, 2'd1}], slot_mem[{rd_port, rd_slot, rd_row, 2'd0}]};
        read_second <= read_first;
        rd_data     <= read_second;
    end

    // =========================================================================
    //  Bridge side, the report input port
    // =========================================================================
    // The port drops rpt_ready at once, inside the three cycles it may take
    reg  [1:0] ready_mode = 2'd1;
    reg        bridge_mid_go = 1'b0;
    reg        bridge_now_go = 1'b0;
    integer    bridge_length = 0;
    integer    bridge_count = 0;
    integer    quiet = 0;

    always @(posedge bridge_clk) begin
        if (rpt_valid && rpt_ready)
            $fdisplay(log_file, "W %0d %08x %0d %0d", bridge_cycle, rpt_data, rpt_first,
                      rpt_last);
        // the reader stops by the fourth edge after rst_bridge asserts
        if (rpt_valid && rst_bridge && bridge_count < bridge_length - 3)
            $fdisplay(log_file, "ERR rpt_valid at bridge cycle %0d inside rst_bridge",
                      bridge_cycle);
        if (rpt_valid)
            quiet <= 0;
        else
            quiet <= quiet + 1;

        if (bridge_count > 0) begin
            if (bridge_count == 1) begin
                rst_bridge <= 1'b0;
                $fdisplay(log_file, "RB %0d 0", bridge_cycle + 1);
            end
            bridge_count <= bridge_count - 1;
        end else if (!rst_bridge && (bridge_now_go || (bridge_mid_go && rpt_valid &&
                     rpt_ready && !rpt_first && !rpt_last))) begin
            rst_bridge <= 1'b1;
            bridge_count <= bridge_length;
            $fdisplay(log_file, "RB %0d 1", bridge_cycle + 1);
        end

        // ready again in the first cycle after the release
        if (por_bridge || (rst_bridge && bridge_count != 1) ||
            (!rst_bridge && (bridge_now_go || (bridge_mid_go && rpt_valid && rpt_ready &&
             !rpt_first && !rpt_last))))
            rpt_ready <= 1'b0;
        else if (ready_mode == 2'd0)
            rpt_ready <= 1'b0;
        else if (ready_mode == 2'd1)
            rpt_ready <= 1'b1;
        else
            rpt_ready <= ($urandom % 4) != 0;
    end

    // =========================================================================
    //  Core side: monitors, command sequencer and core reset
    // =========================================================================
    integer taken = 0;
    integer done  = 0;
    integer pc = 0;
    integer countdown = 0;
    integer base = 0;
    integer waited = 0;
    integer serial = 0;
    integer core_count = 0;
    reg     finished = 1'b0;
    reg [3:0] slot_index;
    reg       done_late = 1'b0;
    reg [2:0] done_late_port;
    reg       done_late_slot;

    always @(posedge core_clk) begin
        if (cycle >= limit_cycles && !finished) begin
            $fdisplay(log_file, "ERR cycle limit at line %0d", pc);
            $fdisplay(log_file, "END %0d", cycle);
            $fclose(log_file);
            $finish;
        end
        if (bridge_mid_go && rst_bridge)
            bridge_mid_go <= 1'b0;
        if (bridge_now_go && rst_bridge)
            bridge_now_go <= 1'b0;

        // monitors
        if (rpt_closed !== closed_last) begin
            $fdisplay(log_file, "X %0d %0d", cycle, rpt_closed);
            closed_last <= rpt_closed;
        end
        if (ev_report_drop)
            $fdisplay(log_file, "D %0d", cycle);
        if (ev_report_postcard)
            $fdisplay(log_file, "C %0d", cycle);
        if (rq_done && !rst_core)
            $fdisplay(log_file, "F %0d %0d %0d", cycle, rq_done_port, rq_done_slot);
        // the slot is free for writes from the cycle after rq_done
        if (done_late && !rst_core) begin
            if (!slot_busy[{done_late_port, done_late_slot}])
                $fdisplay(log_file, "ERR rq_done for free slot %0d.%0d at %0d", done_late_port,
                          done_late_slot, cycle - 1);
            slot_busy[{done_late_port, done_late_slot}] = 1'b0;
            for (index = 0; index < 32; index = index + 1)
                slot_mem[{done_late_port, done_late_slot, index[4:0]}] = 32'hDEAD0000 |
                    {done_late_port, done_late_slot, index[4:0]};
            done = done + 1;
        end
        done_late      <= rq_done && !rst_core;
        done_late_port <= rq_done_port;
        done_late_slot <= rq_done_slot;
        // reports given up in the stage, at most 16 with 8 postcards
        if (rq_skip != 5'd0 && !rst_core)
            $fdisplay(log_file, "K %0d %0d %0d", cycle, rq_skip, rq_skip_postcard);
        rq_skip          <= 5'd0;
        rq_skip_postcard <= 4'd0;
        if (!rst_core && cycle > 20 && ($urandom % 1000) < skip_rate) begin
            skip_count = 1 + ($urandom % 16);
            rq_skip          <= skip_count[4:0];
            rq_skip_postcard <= ($urandom % ((skip_count > 8 ? 8 : skip_count) + 1));
        end
        if (rq_valid && rq_ready && !rst_core) begin
            rq_valid <= 1'b0;
            taken = taken + 1;
            $fdisplay(log_file, "Q %0d %0d %0d %0d", cycle, serial, rq_port, rq_slot);
        end

        // power-up release in the same edge as the first command
        if (cycle == 20) begin
            por_core <= 1'b0;
            rst_core <= 1'b0;
        end

        // core reset, which also abandons every staged request
        if (core_count == 1) begin
            rst_core <= 1'b0;
            for (index = 0; index < 16; index = index + 1)
                slot_busy[index] = 1'b0;
            taken = 0;
            done = 0;
            $fdisplay(log_file, "RC %0d 0", cycle + 1);
        end
        if (core_count > 0)
            core_count <= core_count - 1;

        // a request may start in the first cycle after the core reset
        if (core_count > 1 || cycle < 20 || finished || (rst_core && core_count == 0 &&
                                                          cycle > 20)) begin
            // wait
        end else if (rq_valid && !rq_ready) begin
            // hold the request
        end else if (countdown > 0) begin
            countdown <= countdown - 1;
        end else if (pc >= lines) begin
            if (taken == done && !rq_valid) begin
                $fdisplay(log_file, "END %0d", cycle);
                $fclose(log_file);
                finished <= 1'b1;
                $finish;
            end
        end else begin
            case (op[pc])
                OP_REQUEST: begin
                    slot_index = {arg_c[pc][2:0], 1'b0};
                    if (slot_busy[slot_index])
                        slot_index = {arg_c[pc][2:0], 1'b1};
                    if (cycle >= base + arg_a[pc] && !slot_busy[slot_index]) begin
                        serial = arg_b[pc];
                        slot_busy[slot_index] = 1'b1;
                        for (index = 0; index < 32; index = index + 1)
                            slot_mem[{slot_index, index[4:0]}] = words[arg_b[pc] * 32 + index];
                        rq_valid <= 1'b1;
                        rq_port  <= slot_index[3:1];
                        rq_slot  <= slot_index[0];
                        rq_type  <= arg_d[pc][1:0];
                        rq_words <= words[arg_b[pc] * 32][5:0];
                        rq_word2 <= words[arg_b[pc] * 32 + 2];
                        pc <= pc + 1;
                    end
                end
                OP_WAIT: begin
                    countdown <= arg_a[pc];
                    pc <= pc + 1;
                end
                OP_READY: begin
                    ready_mode <= arg_a[pc][1:0];
                    $fdisplay(log_file, "RY %0d %0d %0d", cycle, bridge_cycle, arg_a[pc]);
                    pc <= pc + 1;
                end
                OP_CORE_RST: begin
                    rst_core <= 1'b1;
                    rq_valid <= 1'b0;
                    core_count <= arg_a[pc];
                    $fdisplay(log_file, "RC %0d 1", cycle + 1);
                    pc <= pc + 1;
                end
                OP_BRIDGE_MID, OP_BRIDGE_RST: begin
                    bridge_length <= arg_a[pc];
                    if (op[pc] == OP_BRIDGE_MID)
                        bridge_mid_go <= 1'b1;
                    else
                        bridge_now_go <= 1'b1;
                    pc <= pc + 1;
                end
                OP_IDLE: begin
                    if (taken == done && !rq_valid && !bridge_mid_go && !bridge_now_go &&
                        !rst_bridge && quiet > 300) begin
                        $fdisplay(log_file, "I %0d", cycle);
                        waited <= 0;
                        pc <= pc + 1;
                    end else if (waited >= arg_a[pc]) begin
                        $fdisplay(log_file, "ERR not idle after %0d cycles, %0d taken, %0d done",
                                  waited, taken, done);
                        $fdisplay(log_file, "END %0d", cycle);
                        $fclose(log_file);
                        finished <= 1'b1;
                        $finish;
                    end else begin
                        waited <= waited + 1;
                    end
                end
                OP_MARK: begin
                    base <= cycle;
                    pc <= pc + 1;
                end
                OP_SKIP_RATE: begin
                    skip_rate = arg_a[pc];
                    pc <= pc + 1;
                end
                default: pc <= pc + 1;
            endcase
        end
    end

endmodule
