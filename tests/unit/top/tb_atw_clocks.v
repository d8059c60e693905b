// =============================================================================
//  tb_atw_clocks.v   PLL output frequencies, bridge phase and lock
// =============================================================================
`timescale 1ns / 1ps

module tb_atw_clocks;

    // 180 degrees, the setting chosen by the bridge I/O budget
    localparam BRIDGE_PHASE = 24;

    reg ref_clk_25 = 1'b0;
    reg fx3_pclk = 1'b0;
    reg ifclk_running = 1'b1;

    always #20.0 ref_clk_25 = !ref_clk_25;
    always #5.0 if (ifclk_running) fx3_pclk = !fx3_pclk; else fx3_pclk = 1'b0;

    wire tx_clk, core_clk, pkt_clk, bridge_clk, pll_a_locked, pll_b_locked;

    atw_clocks dut (
        .ref_clk_25   (ref_clk_25),
        .fx3_pclk     (fx3_pclk),
        .tx_clk       (tx_clk),
        .core_clk     (core_clk),
        .pkt_clk      (pkt_clk),
        .bridge_clk   (bridge_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    // -------------------------------------------------------------------------
    //  Scoreboard
    // -------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $realtime, what);
            end
        end
    endtask

    // Mean period over 100 rising edges
    task period(output real value, input integer which);
        realtime first;
        integer n;
        begin
            case (which)
                0: @(posedge tx_clk);
                1: @(posedge core_clk);
                2: @(posedge pkt_clk);
                default: @(posedge bridge_clk);
            endcase
            first = $realtime;
            for (n = 0; n < 100; n = n + 1)
                case (which)
                    0: @(posedge tx_clk);
                    1: @(posedge core_clk);
                    2: @(posedge pkt_clk);
                    default: @(posedge bridge_clk);
                endcase
            value = ($realtime - first) / 100.0;
        end
    endtask

    function close(input real value, input real target);
        close = (value > target - 0.001) && (value < target + 0.001);
    endfunction

    // -------------------------------------------------------------------------
    //  Sequence
    // -------------------------------------------------------------------------
    real value;
    realtime ifclk_edge;
    real delay;

    initial begin
        $timeformat(-9, 3, " ns", 0);

        wait (pll_a_locked === 1'b1 && pll_b_locked === 1'b1);
        #1000;

        // frequencies
        period(value, 0);
        check(close(value, 8.0), "tx_clk at 125 MHz");
        period(value, 1);
        check(close(value, 10.0), "core_clk at 100 MHz");
        period(value, 2);
        check(close(value, 16.0), "pkt_clk at 62.5 MHz");
        period(value, 3);
        check(close(value, 10.0), "bridge_clk at 100 MHz");

        // static phase of bridge_clk after IFCLK
        @(posedge fx3_pclk);
        ifclk_edge = $realtime;
        @(posedge bridge_clk);
        delay = $realtime - ifclk_edge;
        $display("bridge_clk follows fx3_pclk by %0.3f ns", delay);
        check(close(delay, BRIDGE_PHASE * 10.0 / 48.0) || close(delay, BRIDGE_PHASE * 10.0 / 48.0 - 10.0),
              "bridge_clk lags fx3_pclk by the default BRIDGE_PHASE");

        // IFCLK stop drops PLL B lock only
        ifclk_running = 1'b0;
        #200;
        check(pll_b_locked === 1'b0, "PLL B unlocks when IFCLK stops");
        check(pll_a_locked === 1'b1, "PLL A stays locked when IFCLK stops");
        ifclk_running = 1'b1;
        wait (pll_b_locked === 1'b1);
        check(1'b1, "PLL B locks again when IFCLK returns");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
