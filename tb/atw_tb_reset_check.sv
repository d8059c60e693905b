// =============================================================================
//  atw_tb_reset_check.sv   No FIFO transfer while either side is in reset
// =============================================================================
`timescale 1ns/1ps
`ifndef ATW_TB_ROOT
`define ATW_TB_ROOT atw_tb_top
`endif

module atw_tb_reset_check (
    input wire wr_clk,
    input wire rd_clk,
    input wire wr_rst,
    input wire rd_rst,
    input wire push,
    input wire pop
);

    task flag(input [8*8-1:0] side);
        begin
            `ATW_TB_ROOT.reset_errors = `ATW_TB_ROOT.reset_errors + 1;
            $display("ERROR: %0.3f ns reset %m %0s accepted in reset", $realtime, side);
            if (`ATW_TB_ROOT.log_fd != 0)
                $fwrite(`ATW_TB_ROOT.log_fd, "ERR %0.3f reset %m %0s accepted in reset\n",
                        $realtime, side);
        end
    endtask

    // The domain resets are taken before their synchronizers, so a transfer
    // in the cycles that the release takes to cross is also an error.
    always @(posedge wr_clk)
        if (push && (wr_rst || rd_rst))
            flag("write");

    always @(posedge rd_clk)
        if (pop && (wr_rst || rd_rst))
            flag("read");

endmodule

`ifdef ATW_TB_GRAY_BIND
bind atw_async_fifo atw_tb_reset_check u_reset_check (
    .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_rst(wr_rst), .rd_rst(rd_rst),
    .push(wr_en && wr_ready), .pop(rd_en && rd_valid));
`endif
