// =============================================================================
//  atw_tb_mdio.sv   Clause 22 MDIO PHY model for one bus
// =============================================================================
`timescale 1ns/1ps
module atw_tb_mdio #(
    parameter      BUS          = 0,
    parameter      FIRST_PHY    = 0,
    parameter      PHY_COUNT    = 4,
    parameter real OUTPUT_DELAY = 300.0
) (
    input  wire mdc,
    inout  wire mdio,
    input  wire switch_drive
);

    integer errors;
    integer log_fd;

    initial begin
        errors = 0;
        log_fd = 0;
    end

    task report_error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR: %0.3f ns mdio%0d %0s", $realtime, BUS, text);
            if (log_fd != 0)
                $fwrite(log_fd, "ERR %0.3f mdio%0d %0s\n", $realtime, BUS, text);
        end
    endtask

    // =========================================================================
    //  Registers
    // =========================================================================
    // Register r of the PHY at address p holds 0x8001 + 0x100 p + 4 r until it
    // is written, so that both end bits and the address fields show.
    reg [15:0] registers [0:PHY_COUNT-1][0:31];
    integer    phy_index, reg_index;

    initial
        for (phy_index = 0; phy_index < PHY_COUNT; phy_index = phy_index + 1)
            for (reg_index = 0; reg_index < 32; reg_index = reg_index + 1)
                registers[phy_index][reg_index] = 16'h8001 + 16'h100 * (FIRST_PHY + phy_index) + 4 * reg_index;

    function present(input [4:0] address);
        present = (address >= FIRST_PHY) && (address < FIRST_PHY + PHY_COUNT);
    endfunction

    // =========================================================================
    //  PHY output
    // =========================================================================
    reg drive_enable;
    reg drive_value;

    initial begin
        drive_enable = 1'b0;
        drive_value  = 1'b1;
    end

    assign mdio = drive_enable ? drive_value : 1'bz;

    // The PHY answers each rising edge of MDC after its clock-to-output delay
    task drive_after(input enable, input value);
        begin
            if (OUTPUT_DELAY > 0.0)
                #(OUTPUT_DELAY);
            drive_enable = enable;
            drive_value  = value;
        end
    endtask

    // Two drivers resolve without an X in a two-state simulator, so contention
    // is taken from the switch's own output enable
    always @(drive_enable or switch_drive)
        if (drive_enable && switch_drive === 1'b1)
            report_error("MDIO driven by both sides");

    // =========================================================================
    //  MDC and MDIO timing
    // =========================================================================
    // Minimum figures over the run. Setup and hold are taken only on bits the
    // switch drives.
    real    last_rise, last_fall, last_change;
    real    min_period, min_high, min_low, min_setup, min_hold;
    integer rises;
    reg     mdc_level;
    reg     master_bit;

    initial begin
        last_rise   = -1.0;
        last_fall   = -1.0;
        last_change = -1.0;
        min_period  = 1.0e9;
        min_high    = 1.0e9;
        min_low     = 1.0e9;
        min_setup   = 1.0e9;
        min_hold    = 1.0e9;
        rises       = 0;
        mdc_level   = 1'b0;
        master_bit  = 1'b0;
    end

    always @(mdio)
        if (!drive_enable) begin
            if (master_bit && last_rise >= 0.0 && $realtime - last_rise < min_hold)
                min_hold = $realtime - last_rise;
            last_change = $realtime;
        end

    // =========================================================================
    //  Frame receiver
    // =========================================================================
    // ones counts the preamble bits that the switch drives: a rising edge
    // with MDIO released reads high through the pull-up, but the switch has
    // not sent that bit, and the count starts again. position counts the
    // bits from the first bit of ST, or is -1 outside a frame.
    integer    ones;
    integer    position;
    reg [1:0]  op;
    reg [4:0]  phy;
    reg [4:0]  register;
    reg [15:0] data;
    reg [15:0] bus_data;
    real       frame_start;
    integer    preamble_bits;
    reg        next_enable;
    reg        next_value;

    initial begin
        ones     = 0;
        position = -1;
    end

    always @(mdc) begin
        if (mdc === 1'b1 && mdc_level === 1'b0) begin
            mdc_level = 1'b1;
            rises     = rises + 1;
            if (last_rise >= 0.0 && $realtime - last_rise < min_period)
                min_period = $realtime - last_rise;
            if (last_fall >= 0.0 && $realtime - last_fall < min_low)
                min_low = $realtime - last_fall;
            sample_bit(mdio === 1'b0 ? 1'b0 : 1'b1);
            last_rise = $realtime;
        end else if (mdc === 1'b0 && mdc_level === 1'b1) begin
            mdc_level = 1'b0;
            if ($realtime - last_rise < min_high)
                min_high = $realtime - last_rise;
            last_fall = $realtime;
        end else if (mdc !== 1'b0 && mdc !== 1'b1 && rises > 0) begin
            report_error("MDC unknown");
        end
    end

    task sample_bit(input value);
        begin
            // setup of a bit the switch drives, before this edge
            master_bit = (position < 14) || (position < 32 && op == 2'b01);
            if (master_bit && last_change >= 0.0 && $realtime - last_change < min_setup)
                min_setup = $realtime - last_change;
            if (position >= 0 && master_bit && switch_drive !== 1'b1)
                report_error("MDIO released by the switch in a bit it sends");

            if (position < 0) begin
                if (value && switch_drive === 1'b1) begin
                    ones = ones + 1;
                end else if (value) begin
                    ones = 0;
                end else begin
                    if (ones < 32)
                        report_error("frame after fewer than 32 preamble bits");
                    preamble_bits = ones;
                    frame_start   = $realtime;
                    ones          = 0;
                    position      = 1;
                    op            = 2'b00;
                    phy           = 5'd0;
                    register      = 5'd0;
                    data          = 16'd0;
                    bus_data      = 16'd0;
                end
            end else begin
                if (position == 1 && !value)
                    report_error("ST is not 01");
                if (position >= 2 && position <= 3)
                    op = {op[0], value};
                if (position >= 4 && position <= 8)
                    phy = {phy[3:0], value};
                if (position >= 9 && position <= 13)
                    register = {register[3:0], value};
                if (position == 13 && op != 2'b01 && op != 2'b10)
                    report_error("op is neither read nor write");

                // read: the PHY drives 0 in the second turnaround bit and
                // then the data, and releases MDIO after the last bit
                if (op == 2'b10 && position == 14 && !value)
                    report_error("MDIO driven low in the first turnaround bit of a read");
                // The forked drive reads next_enable and next_value when it
                // starts, which is after this task has moved position on.
                if (op == 2'b10 && present(phy)) begin
                    if (position == 13)
                        data = registers[phy - FIRST_PHY][register];
                    if (position >= 14 && position <= 31) begin
                        next_enable = (position != 31);
                        next_value  = (position == 14) ? 1'b0 : (position == 31) ? 1'b1 : data[30 - position];
                        fork drive_after(next_enable, next_value); join_none
                    end
                end

                // write: turnaround 10, then the data
                if (op == 2'b01 && position == 14 && !value)
                    report_error("write turnaround does not start with 1");
                if (op == 2'b01 && position == 15 && value)
                    report_error("write turnaround does not end with 0");
                if (position >= 16)
                    bus_data = {bus_data[14:0], value};

                if (position == 31) begin
                    if (op == 2'b01 && present(phy))
                        registers[phy - FIRST_PHY][register] = bus_data;
                    if (log_fd != 0)
                        $fwrite(log_fd, "MDIO %0.3f %0.3f %0d %0s %0d %0d %04x %0d %0d\n",
                                frame_start, $realtime, BUS, op == 2'b01 ? "W" : "R", phy, register,
                                bus_data, present(phy), preamble_bits);
                    position = -1;
                end else begin
                    position = position + 1;
                end
            end
        end
    endtask

    // =========================================================================
    //  Summary
    // =========================================================================
    task write_timing;
        begin
            if (position >= 0)
                report_error("frame unfinished at the end of the run");
            if (log_fd != 0)
                $fwrite(log_fd, "MDC %0d %0d %0.3f %0.3f %0.3f %0.3f %0.3f\n", BUS, rises,
                        rises > 1 ? min_period : 0.0, rises > 0 ? min_high : 0.0,
                        rises > 0 ? min_low : 0.0, min_setup < 1.0e9 ? min_setup : 0.0,
                        min_hold < 1.0e9 ? min_hold : 0.0);
        end
    endtask

endmodule
