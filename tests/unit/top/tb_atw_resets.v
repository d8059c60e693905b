// =============================================================================
//  tb_atw_resets.v   Domain reset sources and synchronous release
// =============================================================================
`timescale 1ns / 1ps

module tb_atw_resets;

    // -------------------------------------------------------------------------
    //  Clocks
    // -------------------------------------------------------------------------
    reg pll_a_running = 1'b1;
    reg bridge_running = 1'b1;
    reg core_clk = 1'b0;
    reg pkt_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg bridge_clk = 1'b0;

    always #5.0 if (pll_a_running) core_clk = !core_clk; else core_clk = 1'b0;
    always #8.0 if (pll_a_running) pkt_clk = !pkt_clk; else pkt_clk = 1'b0;
    always #4.0 if (pll_a_running) tx_clk = !tx_clk; else tx_clk = 1'b0;
    initial begin
        #3.3;
        forever #5.0 if (bridge_running) bridge_clk = !bridge_clk; else bridge_clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    //  Unit
    // -------------------------------------------------------------------------
    reg pll_a_locked = 1'b0;
    reg pll_b_locked = 1'b0;
    reg bridge_request = 1'b0;
    reg ctl_reset_core = 1'b0;
    reg ctl_reset_pkt = 1'b0;
    reg ctl_reset_tx = 1'b0;
    reg ctl_reset_bridge = 1'b0;

    wire por_core, rst_core, por_pkt, rst_pkt, por_tx, rst_tx, por_bridge, rst_bridge;

    localparam SETTLE_BITS = 4;

    wire por_tx_request, rst_tx_request;

    atw_resets #(.SETTLE_BITS(SETTLE_BITS)) dut (
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .bridge_request   (bridge_request),
        .core_clk         (core_clk),
        .ctl_reset_core   (ctl_reset_core),
        .ctl_reset_pkt    (ctl_reset_pkt),
        .ctl_reset_tx     (ctl_reset_tx),
        .ctl_reset_bridge (ctl_reset_bridge),
        .por_core         (por_core),
        .rst_core         (rst_core),
        .pkt_clk          (pkt_clk),
        .por_pkt          (por_pkt),
        .rst_pkt          (rst_pkt),
        .por_tx_request   (por_tx_request),
        .rst_tx_request   (rst_tx_request),
        .bridge_clk       (bridge_clk),
        .por_bridge       (por_bridge),
        .rst_bridge       (rst_bridge)
    );

    // the tx_clk resets are released in each egress port, as here
    atw_reset_sync u_por_tx (.clk(tx_clk), .rst_in(por_tx_request), .rst_out(por_tx));
    atw_reset_sync u_rst_tx (.clk(tx_clk), .rst_in(rst_tx_request), .rst_out(rst_tx));

    wire [7:0] resets = {rst_bridge, por_bridge, rst_tx, por_tx, rst_pkt, por_pkt, rst_core, por_core};

    // -------------------------------------------------------------------------
    //  Scoreboard
    // -------------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $realtime, what);
            end
        end
    endtask

    // Every release must fall on an edge of its own clock.
    realtime core_edge, pkt_edge, tx_edge, bridge_edge;
    integer  release_faults = 0;
    integer  releases = 0;

    always @(posedge core_clk)   core_edge   = $realtime;
    always @(posedge pkt_clk)    pkt_edge    = $realtime;
    always @(posedge tx_clk)     tx_edge     = $realtime;
    always @(posedge bridge_clk) bridge_edge = $realtime;

    task note_release(input realtime last_edge, input [8*12-1:0] name);
        begin
            releases = releases + 1;
            if (last_edge != $realtime) begin
                release_faults = release_faults + 1;
                $display("FAIL at %0t: %0s released off its clock edge", $realtime, name);
            end
        end
    endtask

    always @(negedge por_core)   note_release(core_edge,   "por_core");
    always @(negedge rst_core)   note_release(core_edge,   "rst_core");
    always @(negedge por_pkt)    note_release(pkt_edge,    "por_pkt");
    always @(negedge rst_pkt)    note_release(pkt_edge,    "rst_pkt");
    always @(negedge por_tx)     note_release(tx_edge,     "por_tx");
    always @(negedge rst_tx)     note_release(tx_edge,     "rst_tx");
    always @(negedge por_bridge) note_release(bridge_edge, "por_bridge");
    always @(negedge rst_bridge) note_release(bridge_edge, "rst_bridge");

    // Rising edges of each output, por_* should see one per PLL A loss.
    integer rises [0:7];
    integer i;
    initial for (i = 0; i < 8; i = i + 1) rises[i] = 0;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_rise
            always @(posedge resets[g]) rises[g] = rises[g] + 1;
        end
    endgenerate

    integer baseline [0:7];

    task snapshot;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) baseline[k] = rises[k];
        end
    endtask

    function [7:0] risen;
        input dummy;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) risen[k] = (rises[k] != baseline[k]);
        end
    endfunction

    // -------------------------------------------------------------------------
    //  Stimulus tasks
    // -------------------------------------------------------------------------
    realtime started, ended;

    task pulse_control(input integer domain);
        begin
            @(posedge core_clk);
            #1;
            case (domain)
                0: ctl_reset_core = 1'b1;
                1: ctl_reset_pkt = 1'b1;
                2: ctl_reset_tx = 1'b1;
                default: ctl_reset_bridge = 1'b1;
            endcase
            @(posedge core_clk);
            #1;
            {ctl_reset_bridge, ctl_reset_tx, ctl_reset_pkt, ctl_reset_core} = 4'b0000;
        end
    endtask

    task measure(input integer bit_index);
        begin
            wait (resets[bit_index] === 1'b1);
            started = $realtime;
            wait (resets[bit_index] === 1'b0);
            ended = $realtime;
        end
    endtask

    // -------------------------------------------------------------------------
    //  Sequence
    // -------------------------------------------------------------------------
    integer domain;
    reg [7:0] expected;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $dumpfile("tb_atw_resets.vcd");
        $dumpvars(0, tb_atw_resets);

        // power-up, outputs are unknown until the first edge of each clock
        #20;
        check(resets === 8'hFF, "every reset asserted before PLL A lock");
        #200;
        check(resets === 8'hFF, "resets held while PLL A is unlocked");
        pll_b_locked = 1'b1;
        pll_a_locked = 1'b1;
        started = $realtime;
        wait (por_core === 1'b0);
        check($realtime - started >= 10.0 * ((1 << SETTLE_BITS) + 3), "por_core waits for steady lock");
        #200;
        check(resets === 8'h00, "every reset released after power-up");

        // CONTROL bits, one domain at a time
        for (domain = 0; domain < 4; domain = domain + 1) begin
            #333;
            snapshot;
            fork
                pulse_control(domain);
                measure(2 * domain + 1);
            join
            #300;
            expected = 8'd1 << (2 * domain + 1);
            check(risen(0) === expected, "CONTROL bit resets its own domain alone");
            check(ended - started >= 640.0, "CONTROL reset lasts at least 64 core cycles");
            check(ended - started <= 640.0 + 100.0, "CONTROL reset ends within 100 ns of the stretch");
            check(resets === 8'h00, "released after CONTROL reset");
        end

        // retrigger during a reset extends it
        #500;
        fork
            begin
                pulse_control(1);
                #300;
                pulse_control(1);
            end
            measure(3);
        join
        check(ended - started >= 300.0 + 640.0, "second CONTROL pulse extends rst_pkt");

        // PLL B unlock with IFCLK stopped
        #500;
        snapshot;
        bridge_running = 1'b0;
        #20;
        pll_b_locked = 1'b0;
        #1;
        check(rst_bridge === 1'b1, "rst_bridge asserts at once on PLL B unlock, clock stopped");
        #3000;
        check(rst_bridge === 1'b1, "rst_bridge held while PLL B is unlocked");
        bridge_running = 1'b1;
        #500;
        check(rst_bridge === 1'b1, "rst_bridge held while PLL B is unlocked, clock running");
        pll_b_locked = 1'b1;
        #100;
        check(rst_bridge === 1'b0, "rst_bridge released after PLL B lock");
        check(risen(0) === 8'b1000_0000, "PLL B unlock resets the bridge domain alone");

        // bridge request from the FX3 reset sequencer
        #500;
        snapshot;
        bridge_request = 1'b1;
        #1;
        check(rst_bridge === 1'b1, "bridge request asserts rst_bridge at once");
        #700;
        bridge_request = 1'b0;
        #100;
        check(rst_bridge === 1'b0, "rst_bridge released after the bridge request");
        check(risen(0) === 8'b1000_0000, "bridge request resets the bridge domain alone");

        // PLL A unlock with its clocks stopped
        #500;
        snapshot;
        pll_a_running = 1'b0;
        #20;
        pll_a_locked = 1'b0;
        #1;
        check(resets === 8'hFF, "PLL A unlock asserts every reset at once, clocks stopped");
        #2000;
        check(resets === 8'hFF, "every reset held while PLL A is unlocked");
        pll_a_running = 1'b1;
        #400;
        check(resets === 8'hFF, "every reset held until PLL A locks");
        pll_a_locked = 1'b1;
        started = $realtime;
        wait (por_core === 1'b0);
        check($realtime - started >= 10.0 * ((1 << SETTLE_BITS) + 3), "por_core waits for steady lock again");
        #200;
        check(resets === 8'h00, "every reset released after PLL A relock");
        check(risen(0) === 8'hFF, "PLL A unlock raises every por and rst once");

        // lock chatter restarts the settle count
        #500;
        pll_a_locked = 1'b0;
        #30;
        pll_a_locked = 1'b1;
        #(10.0 * (1 << SETTLE_BITS) / 2);
        pll_a_locked = 1'b0;
        #30;
        pll_a_locked = 1'b1;
        started = $realtime;
        wait (por_core === 1'b0);
        check($realtime - started >= 10.0 * ((1 << SETTLE_BITS) + 3), "lock chatter restarts the settle count");
        #200;

        // power-up and PLL A loss are the only por sources
        check(rises[0] == 3 && rises[2] == 3 && rises[4] == 3 && rises[6] == 3,
              "por asserted only at power-up, PLL A loss and lock chatter");

        check(release_faults == 0, "every release on an edge of its own clock");
        $display("%0d releases seen", releases);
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
