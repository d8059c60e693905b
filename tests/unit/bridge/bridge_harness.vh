// =============================================================================
//  bridge_harness.vh   Bridge port, its resets and the scoreboard
// =============================================================================
// Included in the body of a bench, which declares the clocks, por,
// soft_bridge, pllb_locked, rst_core, the register answer and the report port
// ahead of it.

    // =========================================================================
    //  Bridge resets
    // =========================================================================
    wire bridge_resync;
    wire por_bridge;
    wire rst_bridge;

    // the reset unit's part, as the bridge expects it
    atw_reset_sync u_por_bridge (.clk(bridge_clk), .rst_in(por), .rst_out(por_bridge));
    atw_reset_sync u_rst_bridge (.clk(bridge_clk),
                                 .rst_in(por | soft_bridge | bridge_resync | !pllb_locked),
                                 .rst_out(rst_bridge));

    // =========================================================================
    //  Device under test
    // =========================================================================
    wire [31:0] fx3_dq;
    wire        fx3_slcs_n, fx3_slwr_n, fx3_slrd_n, fx3_sloe_n, fx3_pktend_n;
    wire [1:0]  fx3_a;
    wire        fx3_flaga, fx3_flagb, fx3_flagc;
    wire        fx3_reset_n;

    wire        reg_req, reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        export_stalled;

    atw_bridge_top #(
        .PULSE_CYCLES(200),
        .STABLE_CYCLES(300)
    ) dut (
        .fx3_dq(fx3_dq), .fx3_slcs_n(fx3_slcs_n), .fx3_slwr_n(fx3_slwr_n),
        .fx3_slrd_n(fx3_slrd_n), .fx3_sloe_n(fx3_sloe_n),
        .fx3_pktend_n(fx3_pktend_n), .fx3_a(fx3_a),
        .fx3_flaga(fx3_flaga), .fx3_flagb(fx3_flagb), .fx3_flagc(fx3_flagc),
        .fx3_reset_n(fx3_reset_n),
        .bridge_clk(bridge_clk), .por_bridge(por_bridge), .rst_bridge(rst_bridge),
        .pllb_locked(pllb_locked),
        .core_clk(core_clk), .por_core(por), .rst_core(rst_core),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .reg_status(reg_status),
        .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_first(rpt_first),
        .rpt_last(rpt_last), .rpt_ready(rpt_ready),
        .export_stalled(export_stalled), .bridge_resync(bridge_resync)
    );

    // =========================================================================
    //  Scoreboard
    // =========================================================================
    integer passed = 0;
    integer failed = 0;

    task automatic check(input integer ok, input [8*64-1:0] name);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask
