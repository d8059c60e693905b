// =============================================================================
//  atw_bridge_top.v   Bridge port, register master and FX3 reset
// =============================================================================
module atw_bridge_top #(
    parameter PKTEND_IDLE    = 1024,
    parameter EXPORT_TIMEOUT = 16384,
    parameter PULSE_CYCLES   = 131072,
    parameter STABLE_CYCLES  = 131072
) (
    // FX3 pins, fx3_pclk goes to PLL B
    inout  wire [31:0] fx3_dq,
    output wire        fx3_slcs_n,
    output wire        fx3_slwr_n,
    output wire        fx3_slrd_n,
    output wire        fx3_sloe_n,
    output wire        fx3_pktend_n,
    output wire [1:0]  fx3_a,
    input  wire        fx3_flaga,
    input  wire        fx3_flagb,
    input  wire        fx3_flagc,
    output wire        fx3_reset_n,

    // bridge_clk domain
    input  wire        bridge_clk,
    input  wire        por_bridge,
    input  wire        rst_bridge,
    input  wire        pllb_locked,

    // core_clk domain
    input  wire        core_clk,
    input  wire        por_core,
    input  wire        rst_core,

    // register bus, core_clk
    output wire        reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire [3:0]  reg_status,

    // report input, bridge_clk
    input  wire        rpt_valid,
    input  wire [31:0] rpt_data,
    input  wire        rpt_first,
    input  wire        rpt_last,
    output wire        rpt_ready,

    output wire        export_stalled,
    output wire        bridge_resync
);

    // =========================================================================
    //  Resets
    // =========================================================================
    // bridge_resync comes from a core_clk register, so it can assert the
    // bridge reset asynchronously without glitches.
    wire rst_hard;

    atw_reset_sync u_rst_hard (
        .clk(bridge_clk), .rst_in(por_bridge | bridge_resync), .rst_out(rst_hard)
    );

    // =========================================================================
    //  Command and response FIFOs
    // =========================================================================
    wire        cmd_push;
    wire [56:0] cmd_wr_data;
    wire        cmd_wr_ready;
    wire        cmd_rd_valid;
    wire [56:0] cmd_rd_data;
    wire        cmd_take;

    wire        rsp_push;
    wire [59:0] rsp_wr_data;
    wire        rsp_wr_ready;
    wire        rsp_rd_valid;
    wire [59:0] rsp_rd_data;
    wire        rsp_take;

    // Both FIFOs flush synchronously on rst_bridge and rst_core, so that no
    // reset reaches the port or the register master at an arbitrary phase.
    // rst_core joins the flush through the bridge side's reset input, and the
    // core_clk sides take only por_core at once.
    /* verilator lint_off PINCONNECTEMPTY */
    atw_async_fifo #(.WIDTH(57), .ABITS(2), .FLUSH("SYNC"), .OWN_ASYNC(2'b10)) u_cmd_fifo (
        .wr_clk(bridge_clk), .wr_rst(rst_bridge | rst_core), .wr_flush(1'b0),
        .wr_en(cmd_push), .wr_data(cmd_wr_data), .wr_ready(cmd_wr_ready),
        .wr_used(), .wr_far(),
        .rd_clk(core_clk), .rd_rst(por_core), .rd_flush(1'b0),
        .rd_en(cmd_take), .rd_data(cmd_rd_data), .rd_valid(cmd_rd_valid), .rd_far()
    );

    atw_async_fifo #(.WIDTH(60), .ABITS(2), .FLUSH("SYNC"), .OWN_ASYNC(2'b01)) u_rsp_fifo (
        .wr_clk(core_clk), .wr_rst(por_core), .wr_flush(1'b0),
        .wr_en(rsp_push), .wr_data(rsp_wr_data), .wr_ready(rsp_wr_ready),
        .wr_used(), .wr_far(),
        .rd_clk(bridge_clk), .rd_rst(rst_bridge | rst_core), .rd_flush(1'b0),
        .rd_en(rsp_take), .rd_data(rsp_rd_data), .rd_valid(rsp_rd_valid), .rd_far()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    //  Units
    // =========================================================================
    atw_bridge #(
        .PKTEND_IDLE(PKTEND_IDLE),
        .EXPORT_TIMEOUT(EXPORT_TIMEOUT)
    ) u_bridge (
        .clk(bridge_clk),
        .rst_hard(rst_hard),
        .rst_bridge(rst_bridge),
        .fx3_dq(fx3_dq),
        .fx3_slcs_n(fx3_slcs_n),
        .fx3_slwr_n(fx3_slwr_n),
        .fx3_slrd_n(fx3_slrd_n),
        .fx3_sloe_n(fx3_sloe_n),
        .fx3_pktend_n(fx3_pktend_n),
        .fx3_a(fx3_a),
        .fx3_flaga(fx3_flaga),
        .fx3_flagb(fx3_flagb),
        .fx3_flagc(fx3_flagc),
        .rpt_valid(rpt_valid),
        .rpt_data(rpt_data),
        .rpt_first(rpt_first),
        .rpt_last(rpt_last),
        .rpt_ready(rpt_ready),
        .cmd_push(cmd_push),
        .cmd_data(cmd_wr_data),
        .cmd_ready(cmd_wr_ready),
        .rsp_valid(rsp_rd_valid),
        .rsp_data(rsp_rd_data),
        .rsp_take(rsp_take),
        .export_stalled(export_stalled)
    );

    // The master is cleared synchronously, as the FIFO sides are, because the
    // register file and the time counter keep what it drives through a core
    // reset. The write that starts a core reset gets no acknowledge, so the
    // master is busy with it until the clear arrives. rst_core passes a
    // reset synchronizer first, since yosys merges a flop that samples
    // rst_core itself with the other units' release detectors.
    wire master_reset;
    wire master_flush;

    atw_reset_sync u_master_reset (
        .clk(core_clk), .rst_in(rst_core), .rst_out(master_reset)
    );

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_master_flush (
        .clk(core_clk), .rst(por_core), .d(master_reset), .q(master_flush)
    );

    atw_reg_master u_reg_master (
        .clk(core_clk),
        .rst(por_core),
        .flush(master_flush),
        .cmd_valid(cmd_rd_valid),
        .cmd_data(cmd_rd_data),
        .cmd_take(cmd_take),
        .rsp_push(rsp_push),
        .rsp_data(rsp_wr_data),
        .rsp_ready(rsp_wr_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_status(reg_status)
    );

    atw_fx3_reset #(
        .PULSE_CYCLES(PULSE_CYCLES),
        .STABLE_CYCLES(STABLE_CYCLES)
    ) u_fx3_reset (
        .clk(core_clk),
        .rst(por_core),
        .pllb_locked(pllb_locked),
        .fx3_reset_n(fx3_reset_n),
        .bridge_resync(bridge_resync)
    );

endmodule
