// =============================================================================
//  atw_tb_gray.sv   One-bit-step check on Gray-coded crossings
// =============================================================================
`timescale 1ns/1ps
`ifndef ATW_TB_ROOT
`define ATW_TB_ROOT atw_tb_top
`endif

module atw_tb_gray_check #(
    parameter WIDTH = 4
) (
    input wire             clk,
    input wire             rst,
    input wire [WIDTH-1:0] value
);

    reg [WIDTH-1:0] last;

    function integer bits_set(input [WIDTH-1:0] word);
        integer index;
        begin
            bits_set = 0;
            for (index = 0; index < WIDTH; index = index + 1)
                bits_set = bits_set + word[index];
        end
    endfunction
    reg             primed;
    reg             reset_seen;

    initial begin
        primed     = 1'b0;
        reset_seen = 1'b0;
    end

    always @(posedge rst)
        reset_seen = 1'b1;

    // Sampled on the falling edge, half a cycle after the register moves. A
    // change made while the owning side was in reset is a flush, not a step.
    always @(negedge clk) begin
        if (primed && !reset_seen && !rst && value != last) begin
            `ATW_TB_ROOT.gray_checks = `ATW_TB_ROOT.gray_checks + 1;
            if (bits_set(value ^ last) != 1) begin
                `ATW_TB_ROOT.gray_errors = `ATW_TB_ROOT.gray_errors + 1;
                $display("ERROR: %0.3f ns gray %m stepped %h -> %h", $realtime, last, value);
                if (`ATW_TB_ROOT.log_fd != 0)
                    $fwrite(`ATW_TB_ROOT.log_fd, "ERR %0.3f gray %m %h->%h\n", $realtime, last, value);
            end
        end
        last       = value;
        primed     = 1'b1;
        reset_seen = rst;
    end

endmodule

`ifdef ATW_TB_GRAY_BIND
// Crossings found by hierarchy. Each binding names the register that is
// sampled in the other domain and the reset of the side that owns it.
bind atw_async_fifo atw_tb_gray_check #(.WIDTH(ABITS+1)) u_gray_wr (
    .clk(wr_clk), .rst(w_arst || w_clear), .value(wr_gray));
bind atw_async_fifo atw_tb_gray_check #(.WIDTH(ABITS+1)) u_gray_rd (
    .clk(rd_clk), .rst(r_arst || r_clear), .value(rd_gray_r));
bind atw_rx_mac atw_tb_gray_check #(.WIDTH(2)) u_gray_xfer (
    .clk(clk), .rst(rst_flush), .value(xfer_gray));
bind atw_rx_port atw_tb_gray_check #(.WIDTH(10)) u_gray_read (
    .clk(core_clk), .rst(rst_core), .value(read_gray));
bind atw_rx_port atw_tb_gray_check #(.WIDTH(7)) u_gray_consumed (
    .clk(core_clk), .rst(rst_core), .value(consumed_gray));
bind atw_buf_freelist atw_tb_gray_check #(.WIDTH(12)) u_gray_freed (
    .clk(clk), .rst(rst), .value(freed_gray));
bind atw_lookup_table atw_tb_gray_check #(.WIDTH(8)) u_gray_aged (
    .clk(clk), .rst(rst), .value(aged_gray));
bind atw_report atw_tb_gray_check #(.WIDTH(12)) u_gray_commit (
    .clk(core_clk), .rst(buffer_rst_core), .value(commit_gray));
bind atw_report atw_tb_gray_check #(.WIDTH(14)) u_gray_read (
    .clk(bridge_clk), .rst(buffer_rst_bridge), .value(read_gray));
bind atw_report atw_tb_gray_check #(.WIDTH(12)) u_gray_delivered (
    .clk(bridge_clk), .rst(count_rst_bridge), .value(delivered_gray));
`endif
