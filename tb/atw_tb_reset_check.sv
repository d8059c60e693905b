// =============================================================================
//  atw_tb_reset_check.sv   No FIFO transfer while either side is in reset
// =============================================================================
`timescale 1ns/1ps
`ifndef ATW_TB_ROOT
`define ATW_TB_ROOT atw_tb_top
`endif

module atw_tb_reset_check #(
    parameter SYNC = 0,
    parameter HOLD = 0
) (
    input wire wr_clk,
    input wire rd_clk,
    input wire wr_rst,
    input wire rd_rst,
    input wire wr_flush,
    input wire rd_flush,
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
    //
    // A held FIFO never writes while the write side's own reset or flush is
    // asserted, and never reads while the read side's reset is asserted or
    // after an edge that took its flush. A read at that edge itself is
    // flushed with its reader. The far side's hold level rises with its
    // reset, or at the first far edge that takes its flush, and crosses
    // through two flops, so a side may still transfer at its first three
    // edges after that.
    integer wr_edges = 0;
    integer rd_edges = 0;
    reg     wr_flush_taken = 1'b0;
    reg     rd_flush_taken = 1'b0;

    wire wr_down  = HOLD ? (wr_rst || wr_flush) : (wr_rst || rd_rst);
    wire rd_down  = HOLD ? (rd_rst || rd_flush_taken) : (wr_rst || rd_rst);
    wire wr_far   = rd_rst || rd_flush_taken;
    wire rd_far   = wr_rst || wr_flush_taken;

    always @(posedge wr_clk) begin
        if (HOLD) begin
            if (push && (wr_down || (wr_far && wr_edges >= 3)))
                flag("write");
            wr_edges = wr_far ? wr_edges + 1 : 0;
        end else begin
            if (push && wr_down && (!SYNC || wr_edges >= 3))
                flag("write");
            wr_edges = wr_down ? wr_edges + 1 : 0;
        end
        wr_flush_taken <= wr_flush;
    end

    always @(posedge rd_clk) begin
        if (HOLD) begin
            if (pop && (rd_down || (rd_far && rd_edges >= 3)))
                flag("read");
            rd_edges = rd_far ? rd_edges + 1 : 0;
        end else begin
            if (pop && rd_down && (!SYNC || rd_edges >= 3))
                flag("read");
            rd_edges = rd_down ? rd_edges + 1 : 0;
        end
        rd_flush_taken <= rd_flush;
    end

endmodule

`ifdef ATW_TB_GRAY_BIND
bind atw_async_fifo atw_tb_reset_check #(.SYNC(SYNC), .HOLD(HOLD)) u_reset_check (
    .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_rst(wr_rst), .rd_rst(rd_rst),
    .wr_flush(wr_flush), .rd_flush(rd_flush),
    .push(wr_en && wr_ready), .pop(rd_en && rd_valid));
`endif
