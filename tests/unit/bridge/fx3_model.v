// =============================================================================
//  fx3_model.v   FX3 slave-FIFO behaviour for bridge unit tests
// =============================================================================
`timescale 1ns/1ps
module fx3_model (
    input  wire        ifclk,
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
    input  wire        fpga_drives
);

    // =========================================================================
    //  Settings, changed by the testbench
    // =========================================================================
    integer report_depth     = 32768;
    integer report_threshold = 40;
    integer drain_on         = 1;
    integer flag_latency     = 3;
    integer in_reset         = 0;

    localparam RESPONSE_DEPTH     = 16;
    localparam RESPONSE_THRESHOLD = 8;
    localparam COMMAND_DEPTH      = 64;

    // =========================================================================
    //  Sockets
    // =========================================================================
    integer report_count;
    integer response_count;
    integer command_count;
    reg [31:0] response_fifo [0:RESPONSE_DEPTH-1];
    integer response_head;
    reg [31:0] command_fifo [0:COMMAND_DEPTH-1];
    integer command_head;

    integer report_history   [0:7];
    integer response_history [0:7];
    integer command_history  [0:7];

    // checks seen by the testbench
    integer errors;
    integer overflows;
    integer empty_reads;
    integer contentions;
    integer address_errors;
    integer pktends;
    integer words_written;

    // host side of the report stream
    integer host_words;
    reg [31:0] host_word [0:262143];
    integer drain_phase;

    // read pipeline
    reg [31:0] read_stage1, read_stage2, read_stage3;
    reg        stage1_valid, stage2_valid, stage3_valid;
    reg        fx3_drive, fx3_drive_prev, fpga_prev;
    reg [1:0]  a_sampled;

    assign #1 dq = fx3_drive ? (stage3_valid ? read_stage3 : 32'hDEAD_BEEF) : 32'hzzzz_zzzz;

    integer i;

    task automatic clear_sockets;
        begin
            report_count = 0; response_count = 0; command_count = 0;
            response_head = 0; command_head = 0;
            for (i = 0; i < 8; i = i + 1) begin
                report_history[i] = 0; response_history[i] = 0; command_history[i] = 0;
            end
            stage1_valid = 0; stage2_valid = 0; stage3_valid = 0;
            fx3_drive = 0; fx3_drive_prev = 0;
        end
    endtask

    initial begin
        clear_sockets;
        errors = 0; overflows = 0; empty_reads = 0; contentions = 0;
        address_errors = 0; pktends = 0; words_written = 0;
        host_words = 0; drain_phase = 0; fpga_prev = 0; a_sampled = 2'b00;
        flaga = 1; flagb = 1; flagc = 1;
    end

    // host puts one command in the command socket
    task automatic host_command(input [31:0] word0, input [31:0] word1);
        begin
            command_fifo[(command_head + command_count) % COMMAND_DEPTH] = word0;
            command_fifo[(command_head + command_count + 1) % COMMAND_DEPTH] = word1;
            command_count = command_count + 2;
        end
    endtask

    // host takes one response word
    task automatic host_response(output [31:0] word);
        begin
            word = response_fifo[response_head];
            response_head = (response_head + 1) % RESPONSE_DEPTH;
            response_count = response_count - 1;
        end
    endtask

    // =========================================================================
    //  IFCLK edge
    // =========================================================================
    always @(posedge ifclk) begin
        if (!in_reset) begin
            // contention in the cycle just ended, counted conservatively
            if ((fpga_drives || fpga_prev) && (fx3_drive || fx3_drive_prev)) begin
                contentions = contentions + 1;
                errors = errors + 1;
            end

            if (!slcs_n && (!slwr_n || !slrd_n || !pktend_n) && a != a_sampled) begin
                address_errors = address_errors + 1;
                errors = errors + 1;
            end

            // writes
            if (!slcs_n && !slwr_n) begin
                words_written = words_written + 1;
                if (!fpga_drives || fx3_drive) begin
                    contentions = contentions + 1;
                    errors = errors + 1;
                end
                if (a == 2'b00) begin
                    if (report_count >= report_depth) begin
                        overflows = overflows + 1;
                    end else begin
                        report_count = report_count + 1;
                        host_word[host_words % 262144] = dq;
                        host_words = host_words + 1;
                    end
                end else if (a == 2'b01) begin
                    if (response_count >= RESPONSE_DEPTH) begin
                        overflows = overflows + 1;
                        errors = errors + 1;
                    end else begin
                        response_fifo[(response_head + response_count) % RESPONSE_DEPTH] = dq;
                        response_count = response_count + 1;
                    end
                end else begin
                    errors = errors + 1;
                end
            end
            if (!slcs_n && !pktend_n)
                pktends = pktends + 1;

            // read pipeline
            read_stage3 = read_stage2; stage3_valid = stage2_valid;
            read_stage2 = read_stage1; stage2_valid = stage1_valid;
            stage1_valid = 0;
            if (!slcs_n && !slrd_n) begin
                if (a != 2'b10 || command_count == 0) begin
                    empty_reads = empty_reads + 1;
                    errors = errors + 1;
                end else begin
                    read_stage1 = command_fifo[command_head];
                    stage1_valid = 1;
                    command_head = (command_head + 1) % COMMAND_DEPTH;
                    command_count = command_count - 1;
                end
            end
            fx3_drive_prev = fx3_drive;
            fx3_drive = !slcs_n && !sloe_n;
            fpga_prev = fpga_drives;
            a_sampled = a;

            // host drains four words in every five cycles
            drain_phase = (drain_phase + 1) % 5;
            if (drain_on && drain_phase != 0 && report_count > 0)
                report_count = report_count - 1;
        end

        // flags from the occupancy flag_latency edges ago
        for (i = 7; i > 0; i = i - 1) begin
            report_history[i]   = report_history[i-1];
            response_history[i] = response_history[i-1];
            command_history[i]  = command_history[i-1];
        end
        report_history[0]   = report_count;
        response_history[0] = response_count;
        command_history[0]  = command_count;
        flaga <= #1 (report_depth - report_history[flag_latency] < report_threshold);
        flagb <= #1 (RESPONSE_DEPTH - response_history[flag_latency] < RESPONSE_THRESHOLD);
        flagc <= #1 (command_history[flag_latency] < 2);
    end

endmodule
