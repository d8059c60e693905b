// =============================================================================
//  atw_tb_reset_check.sv   No FIFO transfer while either side is in reset
// =============================================================================
`timescale 1ns/1ps
`ifndef ATW_TB_ROOT
`define ATW_TB_ROOT atw_tb_top
`endif

module atw_tb_reset_check #(
    parameter SYNC = 0
) (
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
    // in the cycles that the release takes to cross is also an error. A FIFO
    // that flushes synchronously sees the reset through two flops after its
    // reset synchronizer, so each side may still take a transfer at the first
    // three edges of its own clock after a reset asserts.
    integer wr_edges = 0;
    integer rd_edges = 0;

    always @(posedge wr_clk) begin
        if (push && (wr_rst || rd_rst) && (!SYNC || wr_edges >= 3))
            flag("write");
        wr_edges = (wr_rst || rd_rst) ? wr_edges + 1 : 0;
    end

    always @(posedge rd_clk) begin
        if (pop && (wr_rst || rd_rst) && (!SYNC || rd_edges >= 3))
            flag("read");
        rd_edges = (wr_rst || rd_rst) ? rd_edges + 1 : 0;
    end

endmodule

`ifdef ATW_TB_GRAY_BIND
bind atw_async_fifo atw_tb_reset_check #(.SYNC(SYNC_FLUSH)) u_reset_check (
    .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_rst(wr_rst), .rd_rst(rd_rst),
    .push(wr_en && wr_ready), .pop(rd_en && rd_valid));
`endif
