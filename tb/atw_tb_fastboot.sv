// =============================================================================
//  atw_tb_fastboot.sv   Short FX3 reset timers for the short suite
// =============================================================================
`timescale 1ns/1ps
module atw_tb_fastboot #(
    parameter [17:0] SKIP_TO = 18'd126976
) (
    input wire       clk,
    input wire [1:0] state,
    input wire       locked,
    input wire [17:0] count
);

    // The FX3 reset pulse and the PLL B lock qualification each last 1.31 ms,
    // which would dominate every short case. Their counter is moved ahead to
    // leave 4,096 cycles (40.96 us) of each. Verilator takes no defparam below
    // one level, so the count is written with force and release. The
    // pll_b_unlock case runs a build without this module.
    always @(negedge clk)
        if (count == 18'd8 && (state == 2'd0 || (state == 2'd1 && locked))) begin
            force atw_tb_top.dut.u_bridge.u_fx3_reset.count = SKIP_TO;
            release atw_tb_top.dut.u_bridge.u_fx3_reset.count;
        end

endmodule

bind atw_fx3_reset atw_tb_fastboot u_fastboot (
    .clk(clk), .state(state), .locked(locked), .count(count));
