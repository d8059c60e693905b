// =============================================================================
//  atw_tb_fx3.sv   FX3 synchronous slave-FIFO model and USB host
// =============================================================================
`timescale 1ns/1ps
module atw_tb_fx3 (
    output reg         ifclk,
    inout  wire [31:0] dq,
    input  wire        slcs_n,
    input  wire        slwr_n,
    input  wire        slrd_n,
    input  wire        sloe_n,
    input  wire        pktend_n,
    input  wire [1:0]  a,
    output reg         flaga,
    output reg         flagb,
    output reg         flagc,
    input  wire        reset_n,
    input  wire        fpga_drive
);

    // =========================================================================
    //  Configuration
    // =========================================================================
    // Interface timing, assumed: FX3 inputs need 2.0 ns setup and 0.5 ns hold,
    // FX3 outputs change between 1.0 ns and 3.5 ns after IFCLK.
    localparam real PERIOD     = 10.0;
    localparam real SETUP      = 2.0;
    localparam real HOLD       = 0.5;
    localparam real OUT_MIN    = 1.0;
    localparam real OUT_MAX    = 3.5;
    localparam      REPORT_MAX = 65536;

    integer report_depth;
    integer report_threshold;
    integer response_depth;
    integer response_threshold;
    integer command_depth;
    integer command_threshold;
    integer flag_latency;
    integer packet_words;
    integer commit_interval;
    integer commit_per_command;
    integer commit_slack;
    reg     drain_on;
    reg     overflow_allowed;
    real    ppm_offset;
    real    boot_ns;
    integer seed;

    integer errors;
    integer log_fd;

    initial begin
        report_depth       = 32768;
        report_threshold   = 40;
        response_depth     = 16;
        response_threshold = 8;
        command_depth      = 16;
        command_threshold  = 2;
        flag_latency       = 3;
        packet_words       = 4096;
        commit_interval    = 1024;
        commit_per_command = 14;
        commit_slack       = 16;
        drain_on           = 1'b1;
        overflow_allowed   = 1'b0;
        ppm_offset         = 0.0;
        boot_ns            = 2000.0;
        seed               = 1;
        errors             = 0;
        log_fd             = 0;
    end

    task report_error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR: %0.3f ns fx3 %0s", $realtime, text);
            if (log_fd != 0)
                $fwrite(log_fd, "ERR %0.3f fx3 %0s\n", $realtime, text);
        end
    endtask

    // =========================================================================
    //  IFCLK
    // =========================================================================
    // The FX3 stops IFCLK while it is held in reset and during a requested
    // stop, and restarts it boot_ns after reset is released.
    real next_edge;
    real stop_until;
    reg  clock_running;
    reg  in_reset;
    integer restarts;

    initial begin
        ifclk         = 1'b0;
        next_edge     = 0.0;
        stop_until    = -1.0;
        clock_running = 1'b1;
        in_reset      = 1'b1;
        restarts      = 0;
    end

    always begin
        next_edge = next_edge + 0.5 * PERIOD / (1.0 + 1.0e-6 * ppm_offset);
        if (next_edge > $realtime)
            #(next_edge - $realtime);
        if (ifclk == 1'b0 && (stop_until > $realtime || in_reset)) begin
            clock_running = 1'b0;
            wait (!in_reset);
            if (stop_until > $realtime)
                #(stop_until - $realtime);
            clock_running = 1'b1;
            next_edge     = $realtime;
        end else
            ifclk = ~ifclk;
    end

    task stop_clock(input integer cycles);
        begin
            stop_until = $realtime + cycles * PERIOD;
            if (log_fd != 0)
                $fwrite(log_fd, "IFSTOP %0.3f %0d\n", $realtime, cycles);
        end
    endtask

    // =========================================================================
    //  Sockets
    // =========================================================================
    // Counters are free-running word counts. written and committed belong to
    // the FPGA side, taken to the host side.
    reg [31:0] report_mem   [0:REPORT_MAX-1];
    reg [31:0] response_mem [0:63];
    reg [31:0] command_mem  [0:63];

    integer report_written, report_committed, report_taken;
    integer response_written, response_committed, response_taken;
    integer command_written, command_read;

    // Values of the FPGA-side counters after each of the last edges
    integer report_history   [0:7];
    integer response_history [0:7];
    integer command_history  [0:7];

    integer index;

    // Host-side report framing
    integer    reports;
    integer    report_words;
    integer    report_length;
    integer    report_position;
    reg [31:0] report_sequence;
    reg        sequence_valid;
    reg [31:0] report_first;
    integer    sequence_gaps;

    // Write-side framing, for triggers in the bridge cases
    integer write_position;
    integer write_length;
    integer taken_position;
    integer read_position;
    event   report_word_written;
    event   command_word_read;

    task clear_sockets;
        begin
            write_position     = 0;
            write_length       = 0;
            report_position    = 0;
            sequence_valid     = 1'b0;
            report_written     = 0;
            report_committed   = 0;
            report_taken       = 0;
            response_written   = 0;
            response_committed = 0;
            response_taken     = 0;
            command_written    = 0;
            command_read       = 0;
            for (index = 0; index < 8; index = index + 1) begin
                report_history[index]   = 0;
                response_history[index] = 0;
                command_history[index]  = 0;
            end
        end
    endtask

    initial clear_sockets;

    // =========================================================================
    //  FX3 reset
    // =========================================================================
    // The FX3 boots boot_ns after reset_n is seen high. Entering reset, it
    // loses everything its sockets hold.
    always begin
        wait (reset_n === 1'b1);
        #(boot_ns);
        if (reset_n === 1'b1) begin
            clear_sockets;
            in_reset = 1'b0;
            if (log_fd != 0)
                $fwrite(log_fd, "FX3RST %0.3f 0\n", $realtime);
            wait (reset_n !== 1'b1);
            in_reset = 1'b1;
            clear_sockets;
            restarts = restarts + 1;
            if (log_fd != 0)
                $fwrite(log_fd, "FX3RST %0.3f 1\n", $realtime);
        end
    end

    // =========================================================================
    //  Bus driver
    // =========================================================================
    reg [31:0] drive_value;
    reg        drive_enable;
    reg        oe_sampled;
    reg [31:0] read_pipe  [0:7];
    reg        read_valid [0:7];

    initial begin
        drive_value  = 32'h0;
        drive_enable = 1'b0;
        oe_sampled   = 1'b0;
        for (index = 0; index < 8; index = index + 1)
            read_valid[index] = 1'b0;
    end

    assign dq = drive_enable ? drive_value : 32'bz;

    // =========================================================================
    //  Pin timing at the FX3
    // =========================================================================
    real last_control_change;
    real last_dq_change;
    real last_edge;

    initial begin
        last_control_change = -100.0;
        last_dq_change      = -100.0;
        last_edge           = -100.0;
    end

    always @(slcs_n or slwr_n or slrd_n or sloe_n or pktend_n or a) begin
        if (clock_running && $realtime - last_edge < HOLD && $realtime > 100.0)
            report_error("hold violation on a control pin");
        last_control_change = $realtime;
    end

    always @(dq) begin
        if (!drive_enable) begin
            if (clock_running && !slwr_n && $realtime - last_edge < HOLD && $realtime > 100.0)
                report_error("hold violation on DQ");
            last_dq_change = $realtime;
        end
    end

    // =========================================================================
    //  Host side state
    // =========================================================================
    reg        response_seen   [0:255];
    reg [3:0]  response_status [0:255];
    reg [15:0] response_addr   [0:255];
    reg [31:0] response_data   [0:255];
    real       response_time   [0:255];
    integer    responses;


    initial begin
        for (index = 0; index < 256; index = index + 1)
            response_seen[index] = 1'b0;
        responses       = 0;
        reports         = 0;
        report_words    = 0;
        report_position = 0;
        report_length   = 0;
        sequence_valid  = 1'b0;
        sequence_gaps   = 0;
    end

    // =========================================================================
    //  Edge processing
    // =========================================================================
    integer    drain_phase;
    reg [1:0]  a_previous;
    reg        strobe_previous;
    reg [31:0] word;
    integer    level;
    integer    lag;
    real       out_delay;
    reg        contention_reported;

    initial begin
        drain_phase         = 0;
        a_previous          = 2'b11;
        strobe_previous     = 1'b0;
        contention_reported = 1'b0;
    end

    function [31:0] junk(input integer salt);
        begin
            junk = 32'hA5C3_0000 ^ (salt * 32'h9E37_79B9);
        end
    endfunction

    // After an overflow the host stream has lost a word, so framing is only
    // checked again from the next word that starts a report.
    integer resync_at;
    initial resync_at = -1;

    function valid_header(input [31:0] value);
        begin
            valid_header = value[31:24] == 8'hA5 &&
                           (value[7:0] == 8 || value[7:0] == 16 || value[7:0] == 24 || value[7:0] == 32);
        end
    endfunction

    real       last_report_take;
    real       report_start;
    reg [31:0] report_buffer [0:31];
    integer    report_index;
    initial last_report_take = 0.0;

    task take_report_word(input [31:0] value);
        begin
            last_report_take = $realtime;
            if (resync_at >= 0 && report_taken >= resync_at && report_position == 0 &&
                !valid_header(value)) begin
                report_words = report_words + 1;
            end else begin
                if (resync_at >= 0 && report_taken >= resync_at && report_position == 0)
                    resync_at = -1;
                if (report_position == 0) begin
                    report_first  = value;
                    report_length = value[7:0];
                    if (value[31:24] != 8'hA5)
                        report_error("report does not start with marker 0xA5");
                    if (value[7:0] != 8 && value[7:0] != 16 && value[7:0] != 24 && value[7:0] != 32)
                        report_error("report length not 8, 16, 24 or 32 words");
                    report_start = $realtime;
                end else begin
                    if (report_position == 1) begin
                        // the restart flag marks numbering that a core reset
                        // started again from zero
                        if (report_first[8])
                            sequence_valid = 1'b0;
                        if (sequence_valid && value <= report_sequence)
                            report_error("report sequence number not increasing");
                        if (sequence_valid && value != report_sequence + 1)
                            sequence_gaps = sequence_gaps + 1;
                        report_sequence = value;
                        sequence_valid  = 1'b1;
                    end
                end
                if (report_position < 32)
                    report_buffer[report_position] = value;
                report_position = report_position + 1;
                report_words    = report_words + 1;

                // The whole report goes out in one line from one process,
                // so that other capture lines cannot split it.
                if (report_position >= report_length || report_length < 2) begin
                    if (log_fd != 0) begin
                        $fwrite(log_fd, "REP %0.3f", report_start);
                        for (report_index = 0; report_index < report_position && report_index < 32;
                             report_index = report_index + 1)
                            $fwrite(log_fd, " %08x", report_buffer[report_index]);
                        $fwrite(log_fd, "\n");
                    end
                    report_position = 0;
                    reports         = reports + 1;
                end
            end
        end
    endtask

    reg [31:0] response_word0;

    task take_response_word(input [31:0] value);
        reg [7:0] tag;
        begin
            if ((response_taken % 2) == 0) begin
                response_word0 = value;
                if (value[31:28] != 4'hD)
                    report_error("response does not start with marker 0xD");
            end else begin
                tag = response_word0[23:16];
                if (response_seen[tag])
                    report_error("second response for one tag");
                response_seen[tag]   = 1'b1;
                response_status[tag] = response_word0[27:24];
                response_addr[tag]   = response_word0[15:0];
                response_data[tag]   = value;
                response_time[tag]   = $realtime;
                responses            = responses + 1;
                if (log_fd != 0)
                    $fwrite(log_fd, "RSP %0.3f %0d %0x %04x %08x\n", $realtime, tag,
                            response_word0[27:24], response_word0[15:0], value);
            end
        end
    endtask

    // IFCLK edges since power-up, the time base of the commit records
    integer edge_count;
    integer last_word_edge;
    real    last_word_time;
    integer commands_due;
    reg     commit_late;

    initial begin
        edge_count     = 0;
        last_word_edge = 0;
        last_word_time = 0.0;
        commands_due   = 0;
        commit_late    = 1'b0;
    end

    always @(posedge ifclk) begin : edge_work
        reg strobe;
        last_edge  = $realtime;
        edge_count = edge_count + 1;

        // setup of everything sampled at this edge
        if ($realtime - last_control_change < SETUP && $realtime > 100.0)
            report_error("setup violation on a control pin");
        if (!slwr_n && $realtime - last_dq_change < SETUP)
            report_error("setup violation on DQ");

        // contention while the FX3 drives
        if (drive_enable && dq !== drive_value) begin
            if (!contention_reported)
                report_error("DQ driven by both sides");
            contention_reported = 1'b1;
        end else
            contention_reported = 1'b0;

        strobe = !slcs_n && (!slwr_n || !slrd_n || !pktend_n);
        if ((!slwr_n || !slrd_n || !pktend_n) && slcs_n)
            report_error("strobe asserted without SLCS#");
        if (strobe && a == 2'b11)
            report_error("strobe with address 11");
        if (strobe && a != a_previous)
            report_error("address not stable one edge before its strobe");
        if (!slwr_n && !slrd_n)
            report_error("SLWR# and SLRD# asserted together");
        if (!slwr_n && (oe_sampled || !sloe_n))
            report_error("write while the FX3 output is enabled");

        // writes
        if (!slcs_n && !slwr_n && !in_reset) begin
            if (^dq === 1'bx)
                report_error("write with unknown DQ");
            if (a == 2'b00) begin
                if (report_written - report_taken >= report_depth) begin
                    if (!overflow_allowed)
                        report_error("write to a full report socket");
                    if (log_fd != 0)
                        $fwrite(log_fd, "OVF %0.3f report\n", $realtime);
                    if (resync_at < 0)
                        resync_at = report_written;
                end else begin
                    if (write_position == 0)
                        write_length = dq[7:0];
                    -> report_word_written;
                    taken_position = write_position;
                    write_position = (write_position + 1 >= write_length || write_length < 2) ? 0 : write_position + 1;
                    report_mem[report_written % REPORT_MAX] = dq;
                    report_written = report_written + 1;
                    last_word_edge = edge_count;
                    last_word_time = $realtime;
                    commands_due   = 0;
                    commit_late    = 1'b0;
                    if (report_written - report_committed >= packet_words)
                        report_committed = report_written;
                end
            end else if (a == 2'b01) begin
                if (response_written - response_taken >= response_depth) begin
                    if (!overflow_allowed)
                        report_error("write to a full response socket");
                    if (log_fd != 0)
                        $fwrite(log_fd, "OVF %0.3f response\n", $realtime);
                end else begin
                    response_mem[response_written % 64] = dq;
                    response_written = response_written + 1;
                    if (log_fd != 0 && (response_written % 2) == 0)
                        $fwrite(log_fd, "RSPWR %0.3f %0d\n", $realtime,
                                response_mem[(response_written - 2) % 64][23:16]);
                end
            end else
                report_error("write to the command socket");
        end

        // packet end, with or without a word
        // a commit of report words goes to the capture with the edge of the
        // last word, for the commit interval check
        if (!slcs_n && !pktend_n && !in_reset) begin
            if (a == 2'b00) begin
                if (report_written != report_committed && log_fd != 0)
                    $fwrite(log_fd, "PKTE %0d %0d %0d\n", edge_count, last_word_edge,
                            report_written - report_committed);
                report_committed = report_written;
            end
            else if (a == 2'b01)
                response_committed = response_written;
            else
                report_error("PKTEND# on the command socket");
        end

        // reads
        for (index = 7; index > 0; index = index - 1) begin
            read_pipe[index]  = read_pipe[index-1];
            read_valid[index] = read_valid[index-1];
        end
        read_valid[0] = 1'b0;
        if (!slcs_n && !slrd_n && !in_reset) begin
            if (a != 2'b10)
                report_error("read from a socket other than the command socket");
            else if (command_written - command_read <= 0)
                report_error("read from an empty command socket");
            else begin
                read_pipe[0]  = command_mem[command_read % 64];
                read_valid[0] = 1'b1;
                read_position = command_read % 2;
                if (log_fd != 0 && read_position == 0)
                    $fwrite(log_fd, "CMDRD %0.3f %0d %04x\n", $realtime, read_pipe[0][23:16],
                            read_pipe[0][15:0]);
                if (read_position == 0 && log_fd != 0)
                    $fwrite(log_fd, "CMDR %0d\n", edge_count);
                if (read_position == 0 && edge_count > last_word_edge + commit_interval - commit_per_command)
                    commands_due = commands_due + 1;
                -> command_word_read;
                command_read  = command_read + 1;
            end
        end

        // flags, each from counters flag_latency edges old, so that a transfer
        // sampled at edge n changes the flag pin at edge n + flag_latency
        for (index = 7; index > 0; index = index - 1) begin
            report_history[index]   = report_history[index-1];
            response_history[index] = response_history[index-1];
            command_history[index]  = command_history[index-1];
        end
        report_history[0]   = report_written;
        response_history[0] = response_written;
        command_history[0]  = command_read;
        lag = (flag_latency > 7) ? 7 : flag_latency;

        // Uncommitted report words must be committed within the interval
        // after the last of them, plus the command sequences that the port
        // may serve first (bridge chapter, section 10).
        if (report_written != report_committed && !commit_late &&
            edge_count - last_word_edge > commit_interval + commit_slack + commit_per_command * commands_due) begin
            report_error("report words left uncommitted past the PKTEND interval");
            commit_late = 1'b1;
        end

        // host side: drain 4 words in every 5 cycles, take responses at once
        drain_phase = (drain_phase + 1) % 5;
        if (drain_on && drain_phase != 0 && report_committed - report_taken > 0) begin
            take_report_word(report_mem[report_taken % REPORT_MAX]);
            report_taken = report_taken + 1;
        end
        if (response_committed - response_taken > 0) begin
            take_response_word(response_mem[response_taken % 64]);
            response_taken = response_taken + 1;
        end

        // outputs after the clock-to-out delay
        out_delay   = OUT_MIN + (OUT_MAX - OUT_MIN) * (($urandom(seed) % 1000) / 1000.0);
        seed        = seed + 1;
        oe_sampled  = !slcs_n && !sloe_n && !in_reset;
        a_previous      = a;
        strobe_previous = strobe;
        fork
            drive_outputs(out_delay, oe_sampled, read_valid[2], read_pipe[2],
                          report_depth - (report_history[lag] - report_taken) < report_threshold,
                          response_depth - (response_history[lag] - response_taken) < response_threshold,
                          command_written - command_history[lag] < command_threshold);
        join_none
    end

    // A released bus goes undriven after the hold time. A newly enabled bus
    // gets junk until real read data arrives, so an early capture shows up.
    task drive_outputs(input real delay, input oe, input data_valid, input [31:0] data,
                       input flag_a, input flag_b, input flag_c);
        begin
            if (!oe && drive_enable) begin
                #(OUT_MIN);
                drive_enable = 1'b0;
                #(delay - OUT_MIN);
            end else
                #(delay);
            flaga = in_reset ? 1'b1 : flag_a;
            flagb = in_reset ? 1'b1 : flag_b;
            flagc = in_reset ? 1'b1 : flag_c;
            if (oe) begin
                drive_enable = 1'b1;
                drive_value  = data_valid ? data : junk(seed);
            end else if (data_valid)
                report_error("read data due while SLOE# is deasserted");
        end
    endtask

    // Turnaround: an IFCLK edge with neither side driving must separate the
    // two sides. fpga_drive can be X at the start of a four-state run.
    reg idle_edge_seen;
    initial idle_edge_seen = 1'b1;

    always @(posedge ifclk)
        if (!drive_enable && fpga_drive !== 1'b1)
            idle_edge_seen = 1'b1;

    always @(posedge drive_enable) begin
        if (fpga_drive === 1'b1)
            report_error("FX3 drives DQ while the FPGA drives it");
        else if (!idle_edge_seen)
            report_error("no idle cycle before the FX3 drives DQ");
        idle_edge_seen = 1'b0;
    end

    always @(posedge fpga_drive) begin
        if (drive_enable)
            report_error("FPGA drives DQ while the FX3 drives it");
        else if (!idle_edge_seen)
            report_error("no idle cycle before the FPGA drives DQ");
        idle_edge_seen = 1'b0;
    end

    always @(negedge ifclk)
        if (drive_enable && dq !== drive_value && !contention_reported) begin
            report_error("DQ driven by both sides");
            contention_reported = 1'b1;
        end

    initial begin
        flaga = 1'b1;
        flagb = 1'b1;
        flagc = 1'b1;
    end

    // Report words still uncommitted at the end of the run
    task write_commits;
        if (log_fd != 0 && report_written != report_committed)
            $fwrite(log_fd, "PKTO %0d %0d %0d\n", edge_count, last_word_edge,
                    report_written - report_committed);
    endtask

    // =========================================================================
    //  Host register access
    // =========================================================================
    reg [7:0] next_tag;
    initial next_tag = 8'd1;

    task host_send(input [31:0] word0, input [31:0] word1);
        begin
            wait (command_depth - (command_written - command_read) >= 2 && !in_reset);
            command_mem[command_written % 64]       = word0;
            command_mem[(command_written + 1) % 64] = word1;
            command_written = command_written + 2;
            if (log_fd != 0)
                $fwrite(log_fd, "CMDPOST %0.3f %0d\n", $realtime, word0[23:16]);
        end
    endtask

    task host_post(input write, input [15:0] address, input [31:0] wdata);
        reg [7:0] tag;
        begin
            tag                = next_tag;
            next_tag           = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
            response_seen[tag] = 1'b0;
            host_send({4'hC, write ? 4'h2 : 4'h1, tag, address}, write ? wdata : 32'h0);
        end
    endtask

    // Issues one register access and waits for its response. status is 15 on
    // a time-out.
    task host_access(input write, input [15:0] address, input [31:0] wdata, input real timeout_ns,
                     output [3:0] status, output [31:0] rdata);
        reg [7:0] tag;
        real      deadline;
        begin
            tag                = next_tag;
            next_tag           = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
            response_seen[tag] = 1'b0;
            host_send({4'hC, write ? 4'h2 : 4'h1, tag, address}, write ? wdata : 32'h0);
            deadline = $realtime + timeout_ns;
            while (!response_seen[tag] && $realtime < deadline)
                #(PERIOD);
            if (response_seen[tag]) begin
                status = response_status[tag];
                rdata  = response_data[tag];
                if (response_addr[tag] != address)
                    report_error("response carries another address");
            end else begin
                status = 4'hF;
                rdata  = 32'h0;
            end
        end
    endtask

    // Commands with a bad opcode or marker, sent back to back as fast as the
    // command socket takes them, each of which must be answered with 0xE
    task host_bad(input integer count, input real timeout_ns);
        reg [7:0] tags [0:255];
        integer   sent, wrong, missing;
        real      deadline;
        begin
            for (sent = 0; sent < count; sent = sent + 1) begin
                tags[sent]               = next_tag;
                response_seen[next_tag]  = 1'b0;
                host_send(sent % 2 ? {4'h3, 4'h1, next_tag, 16'h0000} : {4'hC, 4'h7, next_tag, 16'h0000},
                          32'h0);
                next_tag = (next_tag == 8'd255) ? 8'd1 : next_tag + 8'd1;
            end
            deadline = $realtime + timeout_ns;
            missing = count;
            while (missing != 0 && $realtime < deadline) begin
                #(PERIOD);
                missing = 0;
                for (sent = 0; sent < count; sent = sent + 1)
                    if (!response_seen[tags[sent]])
                        missing = missing + 1;
            end
            wrong = 0;
            for (sent = 0; sent < count; sent = sent + 1)
                if (response_seen[tags[sent]] &&
                    (response_status[tags[sent]] != 4'hE || response_data[tags[sent]] != 32'h0))
                    wrong = wrong + 1;
            if (log_fd != 0)
                $fwrite(log_fd, "BADCMD %0.3f %0d %0d %0d\n", $realtime, count, count - missing, wrong);
            if (missing != 0)
                report_error("bad command without a response");
            if (wrong != 0)
                report_error("bad command answered other than 0xE with data zero");
        end
    endtask

endmodule
