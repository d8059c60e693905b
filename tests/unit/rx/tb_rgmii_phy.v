// =============================================================================
//  tb_rgmii_phy.v   RGMII PHY model driving scripted frames
// =============================================================================
// Data changes 2 ns after each RXC edge, as seen at the pins of a PHY with
// its internal RX delay enabled. Frames come from the script arrays of the
// testbench top, one port per instance.
module tb_rgmii_phy #(
    parameter PORT = 0
) (
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd
);

    localparam BASE = PORT * 512;

    // frame kinds
    localparam K_GOOD     = 0;
    localparam K_BAD_FCS  = 1;
    localparam K_RX_ER    = 2;
    localparam K_STOP_CLK = 3;

    real    half_ns;
    real    edge_ns;
    reg     clock_run;

    reg [7:0] line_byte [0:4095];
    reg       line_er   [0:4095];
    integer   line_len;
    integer   head;

    reg [7:0] cur_byte;
    reg       cur_dv;
    reg       cur_er;

    // ---------------------------------------------------------------------
    //  Clock
    // ---------------------------------------------------------------------
    // Each edge is placed at its exact time from the start, because a delay
    // of half_ns alone is rounded to the 1 ps precision and would lose the
    // offset in ppm.
    initial begin
        half_ns   = 4.0 * (1.0 + tb.ppm(PORT) * 1.0e-6);
        clock_run = 1'b1;
        rxc       = 1'b0;
        edge_ns   = 1.3 * PORT;
        #(edge_ns);
        forever begin
            edge_ns = edge_ns + half_ns;
            #(edge_ns - $realtime);
            if (clock_run)
                rxc = ~rxc;
        end
    end

    // ---------------------------------------------------------------------
    //  Pins
    // ---------------------------------------------------------------------
    initial begin
        cur_byte = 8'h00;
        cur_dv   = 1'b0;
        cur_er   = 1'b0;
        rx_ctl   = 1'b0;
        rxd      = 4'h0;
    end

    always @(negedge rxc) begin
        #(half_ns / 2.0);
        rx_ctl <= cur_dv;
        rxd    <= cur_byte[3:0];
    end

    always @(posedge rxc) begin
        #(half_ns / 2.0);
        rx_ctl <= cur_dv ^ cur_er;
        rxd    <= cur_byte[7:4];
    end

    // ---------------------------------------------------------------------
    //  Frame build
    // ---------------------------------------------------------------------
    task build_frame;
        input integer seq;
        input integer len;
        input integer kind;
        input integer preamble;
        integer k;
        reg [31:0] crc;
        reg [7:0]  data;
        begin
            for (k = 0; k < preamble; k = k + 1) begin
                line_byte[k] = 8'h55;
                line_er[k]   = 1'b0;
            end
            line_byte[preamble] = 8'hD5;
            line_er[preamble]   = 1'b0;
            head = preamble + 1;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < len - 4; k = k + 1) begin
                data = tb.frame_byte(PORT, seq, k);
                line_byte[head + k] = data;
                line_er[head + k]   = (kind == K_RX_ER) && (k == 20);
                crc = tb.crc_next(crc, data);
            end
            crc = ~crc;
            if (kind == K_BAD_FCS)
                crc = crc ^ 32'h0000_0100;
            for (k = 0; k < 4; k = k + 1) begin
                line_byte[head + len - 4 + k] = crc[8*k +: 8];
                line_er[head + len - 4 + k]   = 1'b0;
            end
            line_len = head + len;
        end
    endtask

    // ---------------------------------------------------------------------
    //  Script
    // ---------------------------------------------------------------------
    integer frame;
    integer pos;
    integer idle;
    integer kind;

    initial begin
        wait (tb.start[PORT] === 1'b1);
        for (frame = 0; frame < tb.script_count[PORT]; frame = frame + 1) begin
            kind = tb.script_kind[BASE + frame];
            build_frame(frame, tb.script_len[BASE + frame], kind,
                        tb.script_preamble[BASE + frame]);

            // gap before the frame, on the clock
            for (idle = 0; idle < tb.script_gap[BASE + frame]; idle = idle + 1) begin
                @(negedge rxc);
                cur_dv = 1'b0;
                cur_er = 1'b0;
            end
            if (tb.script_wait_present[BASE + frame])
                wait (tb.rx_clk_present[PORT] === 1'b1);

            // clock stopped in the gap, the frame follows as it returns
            if (tb.script_stop_before[BASE + frame]) begin
                @(posedge rxc);
                #1;
                clock_run = 1'b0;
                #(tb.stop_ns);
                clock_run = 1'b1;
            end

            for (pos = 0; pos < line_len; pos = pos + 1) begin
                @(negedge rxc);
                cur_byte = line_byte[pos];
                cur_dv   = 1'b1;
                cur_er   = line_er[pos];
                if (pos == head)
                    tb.t_pin[BASE + frame] = $realtime + half_ns;
                if (kind == K_STOP_CLK && pos == head + 30) begin
                    @(posedge rxc);
                    #1;
                    clock_run = 1'b0;
                    #(tb.stop_ns);
                    cur_dv    = 1'b0;
                    cur_er    = 1'b0;
                    clock_run = 1'b1;
                    pos       = line_len;
                end
            end
            @(negedge rxc);
            cur_dv = 1'b0;
            cur_er = 1'b0;
            tb.t_end[BASE + frame] = $realtime;
        end
        tb.done[PORT] = 1'b1;
        forever begin
            @(negedge rxc);
            cur_dv = 1'b0;
        end
    end

endmodule
