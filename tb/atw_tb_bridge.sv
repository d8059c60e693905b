// =============================================================================
//  atw_tb_bridge.sv   Bridge port harness for the bridge case files
// =============================================================================
`timescale 1ns/1ps
module atw_tb_bridge;

    // =========================================================================
    //  Run control
    // =========================================================================
    reg [8*512-1:0] case_path;
    reg [8*512-1:0] case_dir;
    reg [8*512-1:0] path;
    integer         log_fd;
    integer         errors;
    integer         gray_errors;
    integer         gray_checks;
    integer         reset_errors;
    reg [255:0]     tb_events;

    initial begin
        errors      = 0;
        gray_errors = 0;
        gray_checks = 0;
        reset_errors = 0;
        tb_events   = 256'd0;
        if (!$value$plusargs("case=%s", case_path))
            case_path = "";
        if (!$value$plusargs("case_dir=%s", case_dir))
            case_dir = ".";
    end

    task report_error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR: %0.3f ns bridge case %0s", $realtime, text);
            if (log_fd != 0)
                $fwrite(log_fd, "ERR %0.3f case %0s\n", $realtime, text);
        end
    endtask

    // =========================================================================
    //  Clocks and resets as the top level makes them
    // =========================================================================
    reg  ref_clk_25;
    wire tx_clk, core_clk, pkt_clk, bridge_clk, pll_a_locked, pll_b_locked;
    wire fx3_pclk;

    initial ref_clk_25 = 1'b0;
    always #20.0 ref_clk_25 = ~ref_clk_25;

    atw_clocks u_clocks (
        .ref_clk_25   (ref_clk_25),
        .fx3_pclk     (fx3_pclk),
        .tx_clk       (tx_clk),
        .core_clk     (core_clk),
        .pkt_clk      (pkt_clk),
        .bridge_clk   (bridge_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    reg  soft_bridge;
    reg  soft_core;
    wire bridge_resync;
    wire por = !pll_a_locked;
    wire por_core, rst_core, por_bridge, rst_bridge;

    initial begin
        soft_bridge = 1'b0;
        soft_core   = 1'b0;
    end

    atw_reset_sync u_por_core   (.clk(core_clk),   .rst_in(por),             .rst_out(por_core));
    atw_reset_sync u_rst_core   (.clk(core_clk),   .rst_in(por | soft_core), .rst_out(rst_core));
    atw_reset_sync u_por_bridge (.clk(bridge_clk), .rst_in(por),             .rst_out(por_bridge));
    atw_reset_sync u_rst_bridge (.clk(bridge_clk),
                                 .rst_in(por | soft_bridge | bridge_resync | !pll_b_locked),
                                 .rst_out(rst_bridge));

    // =========================================================================
    //  Bridge and FX3
    // =========================================================================
    wire [31:0] fx3_dq;
    wire        fx3_slcs_n, fx3_slwr_n, fx3_slrd_n, fx3_sloe_n, fx3_pktend_n;
    wire [1:0]  fx3_a;
    wire        fx3_flaga, fx3_flagb, fx3_flagc, fx3_reset_n;
    wire        reg_req, reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    reg         reg_ack;
    reg  [31:0] reg_rdata;
    reg  [3:0]  reg_status;
    reg         rpt_valid;
    reg  [31:0] rpt_data;
    reg         rpt_first;
    reg         rpt_last;
    wire        rpt_ready;
    wire        export_stalled;

    atw_bridge_top #(
        .PULSE_CYCLES  (4096),
        .STABLE_CYCLES (4096)
    ) dut (
        .fx3_dq(fx3_dq), .fx3_slcs_n(fx3_slcs_n), .fx3_slwr_n(fx3_slwr_n),
        .fx3_slrd_n(fx3_slrd_n), .fx3_sloe_n(fx3_sloe_n), .fx3_pktend_n(fx3_pktend_n),
        .fx3_a(fx3_a), .fx3_flaga(fx3_flaga), .fx3_flagb(fx3_flagb), .fx3_flagc(fx3_flagc),
        .fx3_reset_n(fx3_reset_n),
        .bridge_clk(bridge_clk), .por_bridge(por_bridge), .rst_bridge(rst_bridge),
        .pllb_locked(pll_b_locked),
        .core_clk(core_clk), .por_core(por_core), .rst_core(rst_core),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_status(reg_status),
        .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_first(rpt_first), .rpt_last(rpt_last),
        .rpt_ready(rpt_ready), .export_stalled(export_stalled), .bridge_resync(bridge_resync)
    );

    wire fpga_dq_drive = ~dut.u_bridge.g_dq[0].t_q;

    wire        fx3_ifclk;
    wire [31:0] link_dq;
    wire        link_slcs_n, link_slwr_n, link_slrd_n, link_sloe_n, link_pktend_n;
    wire [1:0]  link_a;
    wire        link_flaga, link_flagb, link_flagc, link_reset_n, link_fpga_drive;

    atw_tb_fx3_link u_link (
        .fx3_ifclk(fx3_ifclk), .fx3_drive(u_fx3.drive_enable), .fx3_value(u_fx3.drive_value),
        .fx3_dq(link_dq), .fx3_slcs_n(link_slcs_n), .fx3_slwr_n(link_slwr_n),
        .fx3_slrd_n(link_slrd_n), .fx3_sloe_n(link_sloe_n), .fx3_pktend_n(link_pktend_n),
        .fx3_a(link_a), .fx3_flaga(link_flaga), .fx3_flagb(link_flagb), .fx3_flagc(link_flagc),
        .fx3_reset_n(link_reset_n), .fx3_fpga_drive(link_fpga_drive),
        .pin_pclk(fx3_pclk), .pin_dq(fx3_dq), .pin_slcs_n(fx3_slcs_n), .pin_slwr_n(fx3_slwr_n),
        .pin_slrd_n(fx3_slrd_n), .pin_sloe_n(fx3_sloe_n), .pin_pktend_n(fx3_pktend_n),
        .pin_a(fx3_a), .pin_flaga(fx3_flaga), .pin_flagb(fx3_flagb), .pin_flagc(fx3_flagc),
        .pin_reset_n(fx3_reset_n), .pin_drive(fpga_dq_drive)
    );

    atw_tb_fx3 u_fx3 (
        .ifclk(fx3_ifclk), .dq(link_dq), .slcs_n(link_slcs_n), .slwr_n(link_slwr_n),
        .slrd_n(link_slrd_n), .sloe_n(link_sloe_n), .pktend_n(link_pktend_n), .a(link_a),
        .flaga(link_flaga), .flagb(link_flagb), .flagc(link_flagc), .reset_n(link_reset_n),
        .fpga_drive(link_fpga_drive)
    );

    // =========================================================================
    //  Register file stand-in
    // =========================================================================
    // ID, VERSION, SWITCH_ID and HOP_LIMIT as the register map gives them,
    // counters read zero after up to 172 cycles, and every other address
    // answers status 1.
    reg [15:0] switch_id;
    reg [3:0]  hop_limit;
    integer    reg_delay;
    reg        reg_busy;

    initial begin
        reg_ack    = 1'b0;
        reg_rdata  = 32'd0;
        reg_status = 4'd0;
        reg_busy   = 1'b0;
        switch_id  = 16'h0001;
        hop_limit  = 4'd8;
    end

    always @(posedge core_clk) begin
        reg_ack <= 1'b0;
        if (rst_core && !reg_busy) begin
            reg_busy = 1'b0;
        end else if (reg_busy) begin
            if (reg_req)
                report_error("reg_req during an access");
            reg_delay = reg_delay - 1;
            if (reg_delay == 0) begin
                reg_busy   = 1'b0;
                reg_ack    <= 1'b1;
                reg_status <= 4'd0;
                reg_rdata  <= 32'd0;
                casez (reg_addr & 16'hFFFC)
                    16'h0000: if (!reg_write) reg_rdata <= 32'h41545731;
                    16'h0004: if (!reg_write) reg_rdata <= 32'h00010000;
                    16'h0008: if (reg_write) switch_id = reg_wdata[15:0]; else reg_rdata <= {16'd0, switch_id};
                    16'h0010: if (reg_write) hop_limit = reg_wdata[3:0]; else reg_rdata <= {28'd0, hop_limit};
                    16'h01??, 16'h1???: ;
                    default:  reg_status <= 4'd1;
                endcase
            end
        end else if (reg_req) begin
            reg_busy  = 1'b1;
            reg_delay = ((reg_addr & 16'hF000) == 16'h1000 || (reg_addr & 16'hFF00) == 16'h0100)
                      ? 1 + ($urandom % 172) : 1 + ($urandom % 16);
        end
    end

    // =========================================================================
    //  Report source
    // =========================================================================
    integer queued_reports;
    integer report_length;
    integer report_word;
    reg [31:0] source_sequence;

    initial begin
        rpt_valid       = 1'b0;
        rpt_data        = 32'd0;
        rpt_first       = 1'b0;
        rpt_last        = 1'b0;
        queued_reports  = 0;
        report_length   = 8;
        report_word     = 0;
        source_sequence = 32'd0;
    end

    always @(posedge bridge_clk) begin
        if (rpt_valid && rpt_ready) begin
            if (rpt_last) begin
                queued_reports  = queued_reports - 1;
                source_sequence = source_sequence + 1;
                report_word     = 0;
            end else
                report_word = report_word + 1;
        end
        if (queued_reports > 0) begin
            rpt_valid <= 1'b1;
            rpt_first <= (report_word == 0);
            rpt_last  <= (report_word == report_length - 1);
            rpt_data  <= (report_word == 0) ? {8'hA5, 8'h01, 8'h00, report_length[7:0]} :
                         (report_word == 1) ? source_sequence :
                                              {source_sequence[15:0], report_word[15:0]};
        end else
            rpt_valid <= 1'b0;
    end

    // =========================================================================
    //  Case program
    // =========================================================================
    reg        expect_seen   [0:255];
    reg [3:0]  expect_status [0:255];
    reg [31:0] expect_data   [0:255];
    integer    expect_within [0:255];
    real       sent_time     [0:255];
    reg        no_response   [0:255];
    integer    expect_reports;
    reg        expect_overflow;
    integer    overflows;

    string  line;
    string  word_a, word_b;
    integer case_fd, count, value_a, value_b, value_c, value_d, index;

    task send_command(input [31:0] word0, input [31:0] word1, input [7:0] tag);
        begin
            sent_time[tag] = $realtime;
            u_fx3.host_send(word0, word1);
        end
    endtask

    task cycles(input integer count_cycles);
        begin
            #(10.0 * count_cycles);
        end
    endtask

    // Triggered resets
    integer report_trigger;
    integer command_trigger;

    initial begin
        report_trigger  = -1;
        command_trigger = -1;
        overflows       = 0;
    end

    always @(u_fx3.report_word_written)
        if (report_trigger >= 0 && u_fx3.taken_position == report_trigger) begin
            report_trigger = -1;
            pulse_bridge_reset;
        end

    always @(u_fx3.command_word_read)
        if (command_trigger >= 0 && u_fx3.read_position == command_trigger) begin
            command_trigger = -1;
            pulse_bridge_reset;
        end

    task pulse_bridge_reset;
        begin
            soft_bridge = 1'b1;
            repeat (16) @(posedge bridge_clk);
            soft_bridge = 1'b0;
        end
    endtask

    initial begin
        log_fd = 0;
        for (index = 0; index < 256; index = index + 1) begin
            expect_seen[index] = 1'b0;
            no_response[index] = 1'b0;
        end
        expect_reports  = -1;
        expect_overflow = 1'b0;
        $sformat(path, "%0s/capture.txt", case_dir);
        log_fd = $fopen(path, "w");
        u_fx3.log_fd = log_fd;
        case_fd = $fopen(case_path, "r");
        if (case_fd == 0) begin
            report_error("cannot open the case file");
            finish_case;
        end

        // an expected overflow must not count before its line is reached
        while (!$feof(case_fd)) begin
            count = $fgets(line, case_fd);
            count = $sscanf(line, "%s %s", word_a, word_b);
            if (count == 2 && word_a == "expect" && word_b == "overflow") begin
                expect_overflow        = 1'b1;
                u_fx3.overflow_allowed = 1'b1;
            end
        end
        $fclose(case_fd);
        case_fd = $fopen(case_path, "r");

        // the port is usable once the FX3 has been reset and PLL B qualified
        wait (bridge_resync === 1'b1);
        wait (bridge_resync === 1'b0 && rst_bridge === 1'b0);

        while (!$feof(case_fd)) begin
            count  = $fgets(line, case_fd);
            word_a = "";
            word_b = "";
            count  = $sscanf(line, "%s %s", word_a, word_b);
            if (count < 1 || word_a.substr(0, 0) == "#")
                ;
            else if (word_a == "fx3") begin
                count = $sscanf(line, "%s %s %d", word_a, word_b, value_a);
                if (word_b == "threshold")    u_fx3.report_threshold = value_a;
                else if (word_b == "depth")   u_fx3.report_depth     = value_a;
                else if (word_b == "latency") u_fx3.flag_latency     = value_a;
                else report_error("unknown fx3 setting");
            end else if (word_a == "source") begin
                count = $sscanf(line, "%s %d %d", word_a, value_a, value_b);
                @(posedge bridge_clk);
                if (queued_reports == 0)
                    report_length = value_b;
                queued_reports = queued_reports + value_a;
            end else if (word_a == "drain") begin
                u_fx3.drain_on = (word_b == "on");
            end else if (word_a == "stall") begin
                count = $sscanf(line, "%s %d", word_a, value_a);
                u_fx3.drain_on = 1'b0;
                cycles(value_a);
                u_fx3.drain_on = 1'b1;
            end else if (word_a == "wait") begin
                count = $sscanf(line, "%s %d", word_a, value_a);
                cycles(value_a);
            end else if (word_a == "read") begin
                count = $sscanf(line, "%s %d %h", word_a, value_a, value_b);
                send_command({4'hC, 4'h1, value_a[7:0], value_b[15:0]}, 32'h0, value_a[7:0]);
            end else if (word_a == "write") begin
                count = $sscanf(line, "%s %d %h %h", word_a, value_a, value_b, value_c);
                send_command({4'hC, 4'h2, value_a[7:0], value_b[15:0]}, value_c, value_a[7:0]);
            end else if (word_a == "raw") begin
                count = $sscanf(line, "%s %h %h", word_a, value_a, value_b);
                send_command(value_a, value_b, value_a[23:16]);
            end else if (word_a == "reset") begin
                count = $sscanf(line, "%s %s %d", word_a, word_b, value_a);
                if (word_b == "report")       report_trigger  = value_a;
                else if (word_b == "command") command_trigger = value_a;
                else if (word_b == "core") begin
                    soft_core = 1'b1;
                    repeat (value_a) @(posedge core_clk);
                    soft_core = 1'b0;
                end else report_error("unknown reset");
            end else if (word_a == "ifclk") begin
                count = $sscanf(line, "%s %s %d", word_a, word_b, value_a);
                u_fx3.stop_clock(value_a);
            end else if (word_a == "expect") begin
                if (word_b == "response") begin
                    value_d = -1;
                    count = $sscanf(line, "%s %s %d %h %h %d", word_a, word_b, value_a, value_b, value_c, value_d);
                    expect_seen[value_a[7:0]]   = 1'b1;
                    expect_status[value_a[7:0]] = value_b[3:0];
                    expect_data[value_a[7:0]]   = value_c;
                    expect_within[value_a[7:0]] = (count == 6) ? value_d : -1;
                end else if (word_b == "noresponse") begin
                    count = $sscanf(line, "%s %s %d", word_a, word_b, value_a);
                    no_response[value_a[7:0]] = 1'b1;
                end else if (word_b == "reports") begin
                    count = $sscanf(line, "%s %s %d", word_a, word_b, value_a);
                    expect_reports = value_a;
                end else if (word_b == "overflow") begin
                    expect_overflow        = 1'b1;
                    u_fx3.overflow_allowed = 1'b1;
                end else
                    report_error("unknown expectation");
            end else
                report_error("unknown case line");
        end

        // final checks after the run-out with draining on
        u_fx3.drain_on = 1'b1;
        cycles(20000);
        for (index = 0; index < 256; index = index + 1) begin
            if (expect_seen[index]) begin
                if (!u_fx3.response_seen[index])
                    report_error("expected response missing");
                else if (u_fx3.response_status[index] != expect_status[index] ||
                         u_fx3.response_data[index] != expect_data[index])
                    report_error("response status or data differs");
                else if (expect_within[index] >= 0 &&
                         u_fx3.response_time[index] - sent_time[index] > 10.0 * expect_within[index])
                    report_error("response later than allowed");
            end
            if (no_response[index] && u_fx3.response_seen[index])
                report_error("response arrived where none was expected");
        end
        if (expect_reports >= 0 && u_fx3.reports != expect_reports)
            report_error("number of whole reports differs");
        finish_case;
    end

    always @(posedge fx3_ifclk)
        if (!link_slcs_n && !link_slwr_n && link_a == 2'b00 &&
            u_fx3.report_written - u_fx3.report_taken >= u_fx3.report_depth)
            overflows = overflows + 1;

    task finish_case;
        begin
            if (expect_overflow && overflows == 0)
                report_error("expected overflow did not happen");
            errors = errors + u_fx3.errors + gray_errors + reset_errors;
            $fwrite(log_fd, "END %0.3f %0d\n", $realtime, errors);
            $fclose(log_fd);
            $display("TB_RESULT %0s errors=%0d reports=%0d", errors == 0 ? "PASS" : "FAIL",
                     errors, u_fx3.reports);
            $finish;
            forever #(1000.0);
        end
    endtask

    initial begin
        #(50000000.0);
        report_error("time-out");
        finish_case;
    end

endmodule
