// =============================================================================
//  tb_time.v   PPS input delay and time-of-day load testbench
// =============================================================================
`timescale 1ns/1ps

module tb_time;

    parameter SYNC_NS = 25;

    reg         core_clk;
    reg         por_core;
    reg         rst_core;
    reg         pps_in;
    reg         wr_lo;
    reg         wr_hi;
    reg  [31:0] wdata;
    wire [63:0] pps_next;
    wire [31:0] cycle_count;
    wire [63:0] tod_ns;
    wire        tod_aligned;

    integer errors;
    integer edges;
    real    t_pin;
    real    t_load;
    real    lag;
    real    error_ns;
    real    error_min;
    real    error_max;
    reg [63:0] loaded;

    initial begin
        core_clk = 1'b0;
        forever #5.0 core_clk = ~core_clk;
    end

    atw_time #(.PPS_SYNC_NS(SYNC_NS)) dut (
        .core_clk       (core_clk),
        .por_core       (por_core),
        .rst_core       (rst_core),
        .pps_in         (pps_in),
        .pps_next_wr_lo (wr_lo),
        .pps_next_wr_hi (wr_hi),
        .pps_next_wdata (wdata),
        .pps_next       (pps_next),
        .cycle_count    (cycle_count),
        .tod_ns         (tod_ns),
        .tod_aligned    (tod_aligned)
    );

    // =====================================================================
    //  Load check
    // =====================================================================
    // tod_ns names the time of day at the rising edge that starts its cycle.
    // The edge that loads it must come 20 to 30 ns after the pin, and the
    // loaded value must be within 5 ns of the time since the pin.
    task rise;
        input real phase;
        input      aligned_want;
        reg [63:0] want;
        integer    waited;
        begin
            @(posedge core_clk);
            #(phase);
            want   = pps_next;
            pps_in = 1'b1;
            t_pin  = $realtime;
            waited = 0;
            // sampled just after each edge, so the load is seen at its own edge
            @(posedge core_clk);
            #0.1;
            while (tod_ns != want + SYNC_NS && waited < 8) begin
                @(posedge core_clk);
                #0.1;
                waited = waited + 1;
            end
            t_load   = $realtime - 0.1;
            lag      = t_load - t_pin;
            error_ns = SYNC_NS - lag;
            if (tod_ns != want + SYNC_NS) begin
                $display("ERROR pin at %0.2f ns, no time of day loaded", t_pin);
                errors = errors + 1;
            end else begin
                if (error_ns < error_min) error_min = error_ns;
                if (error_ns > error_max) error_max = error_ns;
                if (lag <= 20.0 || lag > 30.0) begin
                    $display("ERROR pin at %0.2f ns, time of day loaded %0.2f ns later", t_pin, lag);
                    errors = errors + 1;
                end
                if (error_ns < -5.0 || error_ns > 5.0) begin
                    $display("ERROR loaded time %0.2f ns off the time since the pin", error_ns);
                    errors = errors + 1;
                end
            end
            if (pps_next != want + 64'd1_000_000_000) begin
                $display("ERROR PPS_NEXT did not advance by one second");
                errors = errors + 1;
            end
            if (tod_aligned !== aligned_want) begin
                $display("ERROR tod_aligned %0d after a PPS edge, %0d expected", tod_aligned, aligned_want);
                errors = errors + 1;
            end
        end
    endtask

    task pulse;
        input real phase;
        begin
            rise(phase, 1'b1);
            repeat (20) @(posedge core_clk);
            pps_in = 1'b0;
            repeat (20) @(posedge core_clk);
            edges = edges + 1;
        end
    endtask

    // =====================================================================
    //  Pin held high across a reset
    // =====================================================================
    // Called at a core edge, that of the release for a reset. Until the pin
    // has read low nothing may load the time of day, step PPS_NEXT or set
    // tod_aligned.
    task quiet;
        input [8*24-1:0] label;
        input integer    cycles;
        reg   [63:0]     start;
        reg   [63:0]     next_held;
        begin
            #0.1;
            start     = tod_ns;
            next_held = pps_next;
            repeat (cycles) @(posedge core_clk);
            #0.1;
            if (tod_ns != start + 10 * cycles) begin
                $display("ERROR %0s: time of day loaded with no edge at the pin", label);
                errors = errors + 1;
            end
            if (pps_next != next_held) begin
                $display("ERROR %0s: PPS_NEXT advanced with no edge at the pin", label);
                errors = errors + 1;
            end
            if (tod_aligned !== 1'b0) begin
                $display("ERROR %0s: tod_aligned set with no edge at the pin", label);
                errors = errors + 1;
            end
        end
    endtask

    task core_reset_start;
        begin
            @(posedge core_clk);
            #2.0;
            rst_core = 1'b1;
        end
    endtask

    task write_next;
        input [63:0] value;
        begin
            @(posedge core_clk) begin wr_lo <= 1'b1; wdata <= value[31:0]; end
            @(posedge core_clk) begin wr_lo <= 1'b0; wr_hi <= 1'b1; wdata <= value[63:32]; end
            @(posedge core_clk) wr_hi <= 1'b0;
        end
    endtask

    task pin_low;
        begin
            @(posedge core_clk);
            #2.0;
            pps_in = 1'b0;
            repeat (20) @(posedge core_clk);
        end
    endtask

    integer    k;
    reg [31:0] count_start;

    initial begin
        errors    = 0;
        edges     = 0;
        error_min = 1.0e9;
        error_max = -1.0e9;
        pps_in    = 1'b0;
        wr_lo     = 1'b0;
        wr_hi     = 1'b0;
        wdata     = 32'd0;
        por_core  = 1'b1;
        rst_core  = 1'b1;
        #100;
        @(posedge core_clk) por_core <= 1'b0;
        @(posedge core_clk) rst_core <= 1'b0;
        repeat (4) @(posedge core_clk);

        // a starting value from the register bus
        write_next(64'h0000_0017_0123_4000);
        repeat (4) @(posedge core_clk);

        // the pin swept across the core cycle in 0.25 ns steps
        for (k = 0; k < 40; k = k + 1)
            pulse(0.125 + 0.25 * k);

        // core reset released with the pin high, the time running on
        rise(2.5, 1'b1);
        repeat (20) @(posedge core_clk);
        core_reset_start;
        count_start = cycle_count;
        repeat (64) @(posedge core_clk);
        rst_core <= 1'b0;
        #0.1;
        if (cycle_count != count_start + 32'd64) begin
            $display("ERROR cycle_count stopped by a core reset");
            errors = errors + 1;
        end
        quiet("core reset", 40);
        pin_low;
        rise(2.5, 1'b1);
        pin_low;

        // edge inside a core reset, taken but not aligned
        core_reset_start;
        repeat (20) @(posedge core_clk);
        rise(2.5, 1'b0);
        repeat (40) @(posedge core_clk);
        rst_core <= 1'b0;
        quiet("edge in a core reset", 40);
        pin_low;
        rise(2.5, 1'b1);
        pin_low;

        // power-up released with the pin high
        @(posedge core_clk);
        #2.0;
        pps_in   = 1'b1;
        por_core = 1'b1;
        rst_core = 1'b1;
        repeat (10) @(posedge core_clk);
        por_core <= 1'b0;
        rst_core <= 1'b0;
        quiet("power-up", 40);
        write_next(64'h0000_0023_4567_8000);
        @(posedge core_clk);
        quiet("power-up, PPS_NEXT set", 40);
        pin_low;
        rise(2.5, 1'b1);
        pin_low;

        $display("PPS edges %0d, loaded time minus time since the pin: %0.2f to %0.2f ns",
                 edges, error_min, error_max);
        if (errors == 0)
            $display("PASS time");
        else
            $display("FAIL time with %0d errors", errors);
        $finish;
    end

endmodule
