// =============================================================================
//  ram_read_reset_tb.v   RTL against netlist of ram_read_reset
// =============================================================================
`timescale 1ns/1ps
module ram_read_reset_tb;

    reg         clk        = 1'b0;
    reg         write_en   = 1'b0;
    reg  [8:0]  write_addr = 9'd0;
    reg  [71:0] write_data = 72'd0;
    reg         read_en    = 1'b0;
    reg  [8:0]  read_addr  = 9'd0;
    wire [71:0] rtl_data;
    wire [71:0] net_data;
    integer     cycle;
    integer     compared   = 0;
    integer     mismatches = 0;
    integer     seed       = 7;

    ram_read_reset u_rtl (
        .clk        (clk),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (rtl_data)
    );

    ram_read_reset_net u_net (
        .clk        (clk),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (net_data)
    );

    always #5 clk = ~clk;

    // Every entry is written once. Single reads, runs of four reads and
    // idle cycles then follow, with writes among them.
    initial begin
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 520) begin
                compared = compared + 1;
                if (rtl_data !== net_data) begin
                    if (mismatches < 4)
                        $display("cycle %0d: rtl %h netlist %h", cycle, rtl_data, net_data);
                    mismatches = mismatches + 1;
                end
            end

            write_en   = (cycle < 512) || ($random(seed) % 8 == 0);
            write_addr = (cycle < 512) ? cycle[8:0] : $random(seed);
            write_data = {$random(seed), $random(seed), $random(seed)};
            read_en    = (cycle >= 512) && ((($random(seed) & 3) == 0) || (cycle % 64 < 4));
            read_addr  = $random(seed);

            // the RAM is never read where it is written
            if (write_en && read_en && write_addr == read_addr)
                read_addr = read_addr + 9'd1;
        end

        if (mismatches == 0)
            $display("RESULT PASS %0d cycles compared", compared);
        else
            $display("RESULT FAIL %0d of %0d cycles differ", mismatches, compared);
        $finish;
    end

endmodule
