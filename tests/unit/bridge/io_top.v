// =============================================================================
//  io_top.v   Pin wrapper for the bridge IOLOGIC packing check
// =============================================================================
module io_top (
    input  wire        fx3_pclk,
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
    input  wire        core_clk,
    input  wire        por,
    input  wire        pllb_locked
);

    // register bus answered in the next cycle, so the master is kept
    reg        reg_ack;
    reg [31:0] reg_rdata;
    wire       reg_req;
    wire       reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;

    always @(posedge core_clk) begin
        reg_ack   <= reg_req;
        reg_rdata <= reg_wdata ^ {16'd0, reg_addr} ^ {31'd0, reg_write};
    end

    /* verilator lint_off PINCONNECTEMPTY */
    atw_bridge_top u_bridge_top (
        .fx3_dq(fx3_dq), .fx3_slcs_n(fx3_slcs_n), .fx3_slwr_n(fx3_slwr_n),
        .fx3_slrd_n(fx3_slrd_n), .fx3_sloe_n(fx3_sloe_n),
        .fx3_pktend_n(fx3_pktend_n), .fx3_a(fx3_a),
        .fx3_flaga(fx3_flaga), .fx3_flagb(fx3_flagb), .fx3_flagc(fx3_flagc),
        .fx3_reset_n(fx3_reset_n),
        .bridge_clk(fx3_pclk), .por_bridge(por), .rst_bridge(por),
        .pllb_locked(pllb_locked),
        .core_clk(core_clk), .por_core(por), .rst_core(por),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .reg_status(4'd0),
        .rpt_valid(1'b0), .rpt_data(32'd0), .rpt_first(1'b0), .rpt_last(1'b0),
        .rpt_ready(),
        .export_stalled(), .bridge_resync()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
