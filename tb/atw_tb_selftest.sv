// =============================================================================
//  atw_tb_selftest.sv   Checks of the testbench models on known inputs
// =============================================================================
`timescale 1ns/1ps
module atw_tb_selftest;

    integer errors;
    integer log_fd;
    integer gray_errors;
    integer gray_checks;
    integer reset_errors;
    reg [255:0] tb_events;
    reg [7:0]   rx_release;
    reg [8*512-1:0] work_dir;
    reg [8*512-1:0] path;

    initial begin
        errors      = 0;
        gray_errors = 0;
        gray_checks = 0;
        reset_errors = 0;
        tb_events   = 256'd0;
        rx_release  = 8'd0;
        log_fd      = 0;
        if (!$value$plusargs("case_dir=%s", work_dir))
            work_dir = ".";
    end

    task expect_true(input condition, input [8*80-1:0] text);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("SELFTEST FAIL %0s", text);
            end else
                $display("SELFTEST ok   %0s", text);
        end
    endtask

    // =========================================================================
    //  PHY loopback through the DDR registers
    // =========================================================================
    wire       rxc;
    wire       rx_ctl;
    wire [3:0] rxd;
    wire [3:0] rx_rise, rx_fall;
    wire       ctl_rise, ctl_fall;
    wire       txc;
    wire       tx_ctl;
    wire [3:0] txd;
    reg        phy_reset_n;

    atw_tb_phy #(.PORT(0)) u_phy (
        .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
        .txc(txc), .tx_ctl(tx_ctl), .txd(txd), .reset_n(phy_reset_n)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_loop
            IDDRX1F u_in (.D(rxd[bit_index]), .SCLK(rxc), .RST(1'b0),
                          .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index]));
            ODDRX1F u_out (.SCLK(rxc), .RST(1'b0), .D0(rx_rise[bit_index]),
                           .D1(rx_fall[bit_index]), .Q(txd[bit_index]));
        end
    endgenerate

    IDDRX1F u_ctl_in  (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));
    ODDRX1F u_ctl_out (.SCLK(rxc), .RST(1'b0), .D0(ctl_rise), .D1(ctl_fall), .Q(tx_ctl));
    ODDRX1F u_txc     (.SCLK(rxc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

    // =========================================================================
    //  MDIO PHY model on hand-driven frames
    // =========================================================================
    // Frames run at a 100 ns bit time against a 20 ns PHY delay, faster than
    // clause 22 allows, because the model measures MDC and does not judge it.
    reg        test_mdc;
    reg        test_drive;
    reg        test_value;
    tri1       test_mdio;
    reg [15:0] test_read;
    reg        test_sampled;
    reg        mdio_done;
    integer    mdio_base;
    integer    bit_index_mdio;

    assign test_mdio = test_drive ? test_value : 1'bz;

    atw_tb_mdio #(.BUS(0), .FIRST_PHY(0), .PHY_COUNT(4), .OUTPUT_DELAY(20.0)) u_mdio (
        .mdc(test_mdc), .mdio(test_mdio), .switch_drive(test_drive)
    );

    // One bit: driven (or released) 50 ns ahead of the MDC rise and sampled at it
    task mdio_bit(input drive, input value, output sampled);
        begin
            test_drive = drive;
            test_value = value;
            #50;
            test_mdc = 1'b1;
            sampled  = test_mdio;
            #50;
            test_mdc = 1'b0;
        end
    endtask

    // preamble, ST, op, PHY, register, turnaround and data; a read releases
    // MDIO from the turnaround on unless contend is set. released names the
    // frame bit left to the pull-up (31 for the first bit of ST), or -1.
    task mdio_frame(input integer preamble, input [1:0] op, input [4:0] phy, input [4:0] register,
                    input [1:0] turnaround, input [15:0] data, input contend, input integer released);
        reg [31:0] frame;
        reg        sampled;
        begin
            frame = {2'b01, op, phy, register, turnaround, data};
            for (bit_index_mdio = 0; bit_index_mdio < preamble; bit_index_mdio = bit_index_mdio + 1)
                mdio_bit(1'b1, 1'b1, sampled);
            for (bit_index_mdio = 31; bit_index_mdio >= 0; bit_index_mdio = bit_index_mdio - 1) begin
                if (op == 2'b10 && bit_index_mdio <= 17)
                    mdio_bit(contend && bit_index_mdio < 16, ~frame[bit_index_mdio], sampled);
                else
                    mdio_bit(bit_index_mdio != released, frame[bit_index_mdio], sampled);
                if (bit_index_mdio < 16)
                    test_read[bit_index_mdio] = sampled;
            end
            test_drive = 1'b0;
            #200;
        end
    endtask

    initial begin
        test_mdc   = 1'b0;
        test_drive = 1'b0;
        test_value = 1'b1;
        mdio_done  = 1'b0;
        #1000;
        mdio_frame(32, 2'b01, 5'd1, 5'd5, 2'b10, 16'h1234, 1'b0, -1);
        mdio_frame(32, 2'b10, 5'd1, 5'd5, 2'b00, 16'h0000, 1'b0, -1);
        expect_true(u_mdio.errors == 0 && test_read == 16'h1234, "MDIO model writes and reads back a register");
        mdio_frame(32, 2'b10, 5'd9, 5'd5, 2'b00, 16'h0000, 1'b0, -1);
        expect_true(u_mdio.errors == 0 && test_read == 16'hFFFF, "MDIO model leaves an absent PHY high");
        // two edges on the released bus, then a whole frame
        mdio_bit(1'b0, 1'b1, test_sampled);
        mdio_bit(1'b0, 1'b1, test_sampled);
        mdio_frame(32, 2'b10, 5'd1, 5'd5, 2'b00, 16'h0000, 1'b0, -1);
        expect_true(u_mdio.errors == 0 && u_mdio.preamble_bits == 32 && test_read == 16'h1234,
                    "MDIO model takes a frame after edges on the released bus");
        mdio_base = u_mdio.errors;
        mdio_frame(20, 2'b01, 5'd1, 5'd5, 2'b10, 16'h1234, 1'b0, -1);
        expect_true(u_mdio.errors > mdio_base, "MDIO model flags a short preamble");
        // the first preamble bit on the released bus, the other 31 driven
        mdio_base = u_mdio.errors;
        mdio_bit(1'b0, 1'b1, test_sampled);
        mdio_frame(31, 2'b01, 5'd1, 5'd5, 2'b10, 16'h1234, 1'b0, -1);
        expect_true(u_mdio.errors > mdio_base && u_mdio.preamble_bits == 31,
                    "MDIO model flags a preamble bit the switch does not drive");
        // a one of the PHY address and a one of the write data released
        mdio_base = u_mdio.errors;
        mdio_frame(32, 2'b10, 5'd1, 5'd5, 2'b00, 16'h0000, 1'b0, 23);
        expect_true(u_mdio.errors > mdio_base, "MDIO model flags a released address bit");
        mdio_base = u_mdio.errors;
        mdio_frame(32, 2'b01, 5'd1, 5'd5, 2'b10, 16'h1234, 1'b0, 2);
        expect_true(u_mdio.errors > mdio_base, "MDIO model flags a released write data bit");
        mdio_base = u_mdio.errors;
        mdio_frame(32, 2'b01, 5'd1, 5'd5, 2'b11, 16'h1234, 1'b0, -1);
        expect_true(u_mdio.errors > mdio_base, "MDIO model flags a bad write turnaround");
        mdio_base = u_mdio.errors;
        mdio_frame(32, 2'b10, 5'd2, 5'd5, 2'b00, 16'h0000, 1'b1, -1);
        expect_true(u_mdio.errors > mdio_base, "MDIO model flags the switch driving read data");
        expect_true(u_mdio.rises == 10 * 64 - 10 && u_mdio.min_high > 49.9 && u_mdio.min_period > 99.9,
                    "MDIO model counts and times MDC");
        mdio_done = 1'b1;
    end

    // =========================================================================
    //  PLL A as the top level sets it
    // =========================================================================
    reg  ref_clk;
    reg  ref_running;
    wire pll_op, pll_os, pll_os2, pll_lock;
    real ref_next;

    initial begin
        ref_clk     = 1'b0;
        ref_running = 1'b1;
        ref_next    = 0.0;
    end

    always begin
        ref_next = ref_next + 20.0 / (1.0 + 30.0e-6);
        #(ref_next - $realtime);
        if (ref_running)
            ref_clk = ~ref_clk;
    end

    EHXPLLL #(
        .FEEDBK_PATH("INT_OP"), .CLKI_DIV(1), .CLKFB_DIV(5),
        .CLKOP_DIV(4), .CLKOP_CPHASE(3),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7)
    ) u_pll (
        .CLKI(ref_clk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(pll_os2), .CLKOS3(), .LOCK(pll_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL B with a 7.5 ns phase on CLKOS
    reg  ifclk;
    wire b_op, b_os, b_lock;
    initial ifclk = 1'b0;
    always #5.0 ifclk = ~ifclk;

    EHXPLLL #(
        .FEEDBK_PATH("INT_OP"), .CLKI_DIV(1), .CLKFB_DIV(1),
        .CLKOP_DIV(6), .CLKOP_CPHASE(5),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(9), .CLKOS_FPHASE(4)
    ) u_pll_b (
        .CLKI(ifclk), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(b_op), .CLKOS(b_os), .CLKOS2(), .CLKOS3(), .LOCK(b_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    real op_first, op_last, os_first, os_last, os2_first, os2_last;
    integer op_count, os_count, os2_count;
    real ifclk_rise, b_os_rise;
    initial ifclk_rise = 0.0;

    initial begin
        op_count  = 0;
        os_count  = 0;
        os2_count = 0;
    end

    always @(posedge pll_op)  begin if (op_count == 0)  op_first  = $realtime; op_last  = $realtime; op_count  = op_count + 1;  end
    always @(posedge pll_os)  begin if (os_count == 0)  os_first  = $realtime; os_last  = $realtime; os_count  = os_count + 1;  end
    always @(posedge pll_os2) begin if (os2_count == 0) os2_first = $realtime; os2_last = $realtime; os2_count = os2_count + 1; end
    always @(posedge ifclk) ifclk_rise = $realtime;
    always @(posedge b_os)  b_os_rise  = $realtime - ifclk_rise;

    // =========================================================================
    //  DELAYG
    // =========================================================================
    reg  delay_in;
    wire delay_out;
    real delay_seen;
    initial delay_in = 1'b0;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) u_delay (.A(delay_in), .Z(delay_out));
    always @(posedge delay_out) delay_seen = $realtime;

    // =========================================================================
    //  Gray step check on a bad input, and on a real FIFO
    // =========================================================================
    reg       gray_clk;
    reg       gray_rst;
    reg [3:0] gray_value;

    initial begin
        gray_clk   = 1'b0;
        gray_rst   = 1'b0;
        gray_value = 4'd0;
    end

    atw_tb_gray_check #(.WIDTH(4)) u_gray (.clk(gray_clk), .rst(gray_rst), .value(gray_value));

    reg        fifo_wr_clk, fifo_rd_clk, fifo_wr_en, fifo_rd_en, fifo_rst;
    reg [7:0]  fifo_wr_data;
    wire [7:0] fifo_rd_data;
    wire       fifo_wr_ready, fifo_rd_valid;
    wire [4:0] fifo_used;

    initial begin
        fifo_wr_clk  = 1'b0;
        fifo_rd_clk  = 1'b0;
        fifo_wr_en   = 1'b0;
        fifo_rst     = 1'b0;
        fifo_rd_en   = 1'b0;
        fifo_wr_data = 8'd0;
    end
    always #4.0 fifo_wr_clk = ~fifo_wr_clk;
    always #5.1 fifo_rd_clk = ~fifo_rd_clk;

    atw_async_fifo #(.WIDTH(8), .ABITS(4)) u_fifo (
        .wr_clk(fifo_wr_clk), .wr_rst(fifo_rst), .wr_flush(1'b0), .wr_en(fifo_wr_en),
        .wr_data(fifo_wr_data), .wr_ready(fifo_wr_ready), .wr_used(fifo_used), .wr_far(),
        .rd_clk(fifo_rd_clk), .rd_rst(1'b0), .rd_flush(1'b0), .rd_en(fifo_rd_en),
        .rd_data(fifo_rd_data), .rd_valid(fifo_rd_valid), .rd_far()
    );

    // =========================================================================
    //  Reset check of a held FIFO, on a trace and on a running FIFO
    // =========================================================================
    reg trace_wr_clk, trace_rd_clk, trace_wr_rst, trace_wr_flush;
    reg trace_rd_rst, trace_rd_flush, trace_push, trace_pop;

    initial
        {trace_wr_clk, trace_rd_clk, trace_wr_rst, trace_wr_flush,
         trace_rd_rst, trace_rd_flush, trace_push, trace_pop} = 8'd0;

    atw_tb_reset_check #(.HOLD(1)) u_trace_check (
        .wr_clk(trace_wr_clk), .rd_clk(trace_rd_clk), .wr_rst(trace_wr_rst), .rd_rst(trace_rd_rst),
        .wr_flush(trace_wr_flush), .rd_flush(trace_rd_flush), .push(trace_push), .pop(trace_pop));

    reg        held_wr_clk, held_rd_clk, held_wr_en, held_rd_flush;
    reg [7:0]  held_wr_data;
    wire [7:0] held_rd_data;
    wire       held_wr_ready, held_rd_valid;

    initial begin
        held_wr_clk   = 1'b0;
        held_rd_clk   = 1'b0;
        held_wr_en    = 1'b0;
        held_rd_flush = 1'b0;
        held_wr_data  = 8'd0;
    end
    always #5.0 held_wr_clk = ~held_wr_clk;
    always #8.0 held_rd_clk = ~held_rd_clk;

    /* verilator lint_off PINCONNECTEMPTY */
    atw_async_fifo #(.WIDTH(8), .ABITS(4), .FLUSH("HOLD")) u_held_fifo (
        .wr_clk(held_wr_clk), .wr_rst(1'b0), .wr_flush(1'b0), .wr_en(held_wr_en),
        .wr_data(held_wr_data), .wr_ready(held_wr_ready), .wr_used(), .wr_far(),
        .rd_clk(held_rd_clk), .rd_rst(1'b0), .rd_flush(held_rd_flush), .rd_en(1'b1),
        .rd_data(held_rd_data), .rd_valid(held_rd_valid), .rd_far()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    task trace_edge(input is_write);
        begin
            #1;
            if (is_write)
                trace_wr_clk = 1'b1;
            else
                trace_rd_clk = 1'b1;
            #1;
            trace_wr_clk = 1'b0;
            trace_rd_clk = 1'b0;
            #1;
        end
    endtask

    // Every line must parse, and the file must give its expected count.
    task run_reset_trace;
        integer         fd;
        integer         fields;
        integer         wanted;
        integer         base;
        integer         bad_lines;
        integer         wr_rst_bit, wr_flush_bit, rd_rst_bit, rd_flush_bit, push_bit, pop_bit;
        reg [8*512-1:0] trace_path;
        string          line;
        reg [8*16-1:0]  word;
        begin
            wanted    = -1;
            bad_lines = 0;
            base      = reset_errors;
            if (!$value$plusargs("reset_trace=%s", trace_path))
                trace_path = "tests/cases/selftest/reset_check_hold.txt";
            fd = $fopen(trace_path, "r");
            if (fd == 0) begin
                expect_true(1'b0, "reset check trace of a held FIFO opened");
            end else begin
                while ($fgets(line, fd) != 0) begin
                    word   = "";
                    fields = $sscanf(line, "%s", word);
                    if (fields <= 0 || word[7:0] == "#" || word[15:0] == "#") begin
                    end else if (word == "expect") begin
                        if ($sscanf(line, "%s %d", word, wanted) != 2)
                            bad_lines = bad_lines + 1;
                    end else if ((word == "W" || word == "R") &&
                                 $sscanf(line, "%s %d %d %d %d %d %d", word, wr_rst_bit, wr_flush_bit,
                                         rd_rst_bit, rd_flush_bit, push_bit, pop_bit) == 7) begin
                        trace_wr_rst   = wr_rst_bit[0];
                        trace_wr_flush = wr_flush_bit[0];
                        trace_rd_rst   = rd_rst_bit[0];
                        trace_rd_flush = rd_flush_bit[0];
                        trace_push     = push_bit[0];
                        trace_pop      = pop_bit[0];
                        trace_edge(word == "W");
                    end else begin
                        bad_lines = bad_lines + 1;
                        $display("SELFTEST unparsed trace line: %0s", line);
                    end
                end
                $fclose(fd);
                expect_true(bad_lines == 0 && wanted >= 0, "reset check trace of a held FIFO parsed");
                expect_true(reset_errors - base == wanted,
                            "reset check of a held FIFO flags the late write of its trace");
            end
        end
    endtask

    // =========================================================================
    //  Sequence
    // =========================================================================
    integer index;
    integer stim_fd;
    integer base_errors;

    task gray_step(input [3:0] value);
        begin
            gray_value = value;
            #2 gray_clk = 1'b1;
            #5 gray_clk = 1'b0;
            #3;
        end
    endtask

    initial begin
        phy_reset_n = 1'b1;
        $sformat(path, "%0s/selftest_capture.txt", work_dir);
        log_fd = $fopen(path, "w");

        // PHY program: good, bad FCS, long, RX_ER, then RXC stopped mid-frame
        $sformat(path, "%0s/selftest_phy.txt", work_dir);
        stim_fd = $fopen(path, "w");
        $fwrite(stim_fd, "CLOCK 80.0 15.0 20000.0\n");
        $fwrite(stim_fd, "F 1 1000.0 96.0 64 0 0 0.0 12 02 00 00 00 00 02 02 00 00 00 00 01\n");
        $fwrite(stim_fd, "F 2 0.0 96.0 65 1 0 0.0 0\n");
        $fwrite(stim_fd, "F 3 0.0 96.0 1518 0 0 0.0 0\n");
        $fwrite(stim_fd, "F 4 0.0 96.0 64 2 20 0.0 0\n");
        $fwrite(stim_fd, "F 5 0.0 200.0 100 3 30 500.0 0\n");
        $fwrite(stim_fd, "F 6 0.0 96.0 64 0 0 0.0 0\n");
        $fwrite(stim_fd, "END\n");
        $fclose(stim_fd);
        u_phy.start(path, log_fd);

        // gray: good steps, then one two-bit step
        gray_step(4'b0000);
        gray_step(4'b0001);
        gray_step(4'b0011);
        gray_step(4'b0010);
        gray_step(4'b0110);
        expect_true(gray_errors == 0 && gray_checks == 4, "gray check passes single-bit steps");
        gray_step(4'b0101);
        expect_true(gray_errors == 1, "gray check flags a two-bit step");
        gray_rst = 1'b1;
        gray_step(4'b0000);
        gray_rst = 1'b0;
        gray_step(4'b0000);
        expect_true(gray_errors == 1, "gray check ignores a flush in reset");
        base_errors = gray_errors;

        // FIFO traffic, then a forced two-bit jump of its write pointer
        repeat (40) begin
            @(posedge fifo_wr_clk);
            fifo_wr_en   <= 1'b1;
            fifo_wr_data <= fifo_wr_data + 8'd1;
            fifo_rd_en   <= 1'b1;
        end
        @(posedge fifo_wr_clk);
        fifo_wr_en <= 1'b0;
        #200;
`ifdef ATW_TB_GRAY_BIND
        expect_true(gray_errors == base_errors && gray_checks > 40, "gray check on a running FIFO");
        @(negedge fifo_wr_clk);
        force u_fifo.wr_gray = u_fifo.wr_gray ^ 5'b00011;
        @(negedge fifo_wr_clk);
        @(negedge fifo_wr_clk);
        release u_fifo.wr_gray;
        expect_true(gray_errors > base_errors, "gray check flags a forced two-bit pointer step");

        // reset check: a write held ready through a reset must be flagged
        expect_true(reset_errors == 0, "reset check passes a FIFO out of reset");
        @(negedge fifo_wr_clk);
        force u_fifo.wr_ready = 1'b1;
        fifo_rst   = 1'b1;
        fifo_wr_en = 1'b1;
        @(negedge fifo_wr_clk);
        @(negedge fifo_wr_clk);
        fifo_wr_en = 1'b0;
        release u_fifo.wr_ready;
        fifo_rst = 1'b0;
        expect_true(reset_errors > 0, "reset check flags a write accepted in reset");

        // a held FIFO through a read-side flush in traffic, then forced to
        // keep accepting through the next one
        base_errors = reset_errors;
        held_wr_en = 1'b1;
        repeat (3) begin
            repeat (20) begin
                @(posedge held_wr_clk);
                held_wr_data <= held_wr_data + 8'd1;
            end
            @(negedge held_rd_clk);
            held_rd_flush = 1'b1;
            repeat (4) @(negedge held_rd_clk);
            held_rd_flush = 1'b0;
        end
        expect_true(reset_errors == base_errors, "reset check passes a held FIFO through read flushes");
        @(negedge held_wr_clk);
        force u_held_fifo.wr_ready = 1'b1;
        @(negedge held_rd_clk);
        held_rd_flush = 1'b1;
        repeat (4) @(negedge held_rd_clk);
        held_rd_flush = 1'b0;
        @(negedge held_wr_clk);
        release u_held_fifo.wr_ready;
        held_wr_en = 1'b0;
        expect_true(reset_errors > base_errors, "reset check flags a held FIFO writing through a far flush");
`endif
        run_reset_trace;

        // PLL frequencies, phase and lock
        wait (pll_lock == 1'b1);
        #20000;
        expect_true((op_last - op_first) / (op_count - 1) > 7.9997 && (op_last - op_first) / (op_count - 1) < 7.9999,
                    "PLL A CLKOP 125 MHz with the reference offset");
        expect_true((os_last - os_first) / (os_count - 1) > 9.9996 && (os_last - os_first) / (os_count - 1) < 9.9998,
                    "PLL A CLKOS 100 MHz");
        expect_true((os2_last - os2_first) / (os2_count - 1) > 15.9994 && (os2_last - os2_first) / (os2_count - 1) < 15.9997,
                    "PLL A CLKOS2 62.5 MHz");
        @(posedge b_os);
        #1;
        expect_true(b_os_rise > 7.49 && b_os_rise < 7.51,
                    "PLL B CLKOS static phase 7.5 ns");
        ref_running = 1'b0;
        #200;
        expect_true(pll_lock == 1'b0, "PLL lock drops when the reference stops");
        ref_running = 1'b1;
        #5000;
        expect_true(pll_lock == 1'b1, "PLL relocks when the reference returns");

        // DELAYG
        delay_in = 1'b1;
        #5;
        expect_true(delay_seen > 20000.0 && $realtime - delay_seen > 3.99 && $realtime - delay_seen < 4.01,
                    "DELAYG 40 taps give 1.0 ns");

        // PHY loopback results
        wait (u_phy.stim_done);
        wait (mdio_done);
        #3000;
        expect_true(u_phy.tx_frames == 6, "loopback returns six frames");
        expect_true(u_phy.sent_frames == 6, "PHY sends six frames");
        $fclose(log_fd);
        $display("SELFTEST %0s errors=%0d", errors == 0 ? "PASS" : "FAIL", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("SELFTEST FAIL time-out");
        $finish;
    end

endmodule
