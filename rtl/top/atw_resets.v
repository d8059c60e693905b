// =============================================================================
//  atw_resets.v   Per-domain power-up and domain resets
// =============================================================================
module atw_resets #(
    // power-up release after 2^SETTLE_BITS core cycles of steady PLL A lock
    parameter SETTLE_BITS = 12,
    parameter STRETCH     = 64
) (
    input  wire pll_a_locked,
    input  wire pll_b_locked,
    input  wire bridge_request,

    input  wire core_clk,
    input  wire ctl_reset_core,
    input  wire ctl_reset_pkt,
    input  wire ctl_reset_tx,
    input  wire ctl_reset_bridge,
    output wire por_core,
    output wire rst_core,
    output reg  core_stopping,

    input  wire pkt_clk,
    output wire por_pkt,
    output wire rst_pkt,

    output wire por_tx_request,
    output wire rst_tx_request,

    input  wire bridge_clk,
    output wire por_bridge,
    output wire rst_bridge
);

    localparam                  COUNT_BITS = $clog2(STRETCH + 1);
    localparam [COUNT_BITS-1:0] FULL_COUNT = STRETCH;
    localparam [COUNT_BITS-1:0] ONE_COUNT  = 1;

    // -------------------------------------------------------------------------
    //  Power-up and PLL A lock
    // -------------------------------------------------------------------------
    // A lock loss sets por_hold asynchronously, because the PLL A clocks may
    // already have stopped. Both registers have an asynchronous set or reset,
    // so the configuration wake-up loads por_hold as 1 even when PLL A is
    // locked by then.
    wire lock_wait;

    atw_reset_sync u_lock (.clk(core_clk), .rst_in(!pll_a_locked), .rst_out(lock_wait));

    reg [SETTLE_BITS-1:0] settle;
    // por_hold also feeds the tx_clk request register as data
    /* verilator lint_off SYNCASYNCNET */
    reg                   por_hold;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge core_clk or posedge lock_wait) begin
        if (lock_wait) begin
            settle   <= {SETTLE_BITS{1'b0}};
            por_hold <= 1'b1;
        end else begin
            if (!(&settle))
                settle <= settle + 1'b1;
            por_hold <= !(&settle);
        end
    end

    // -------------------------------------------------------------------------
    //  CONTROL pulse stretch
    // -------------------------------------------------------------------------
    // The counters run on por_core, never on rst_core, so that the core
    // request is not cut short by the reset it starts.
    wire [3:0] ctl_pulse = {ctl_reset_bridge, ctl_reset_tx, ctl_reset_pkt, ctl_reset_core};
    wire [3:0] ctl_hold;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : g_stretch
            reg [COUNT_BITS-1:0] remaining;
            reg                  hold;

            always @(posedge core_clk or posedge por_core) begin
                if (por_core) begin
                    remaining <= {COUNT_BITS{1'b0}};
                    hold      <= 1'b0;
                end else begin
                    if (ctl_pulse[d])
                        remaining <= FULL_COUNT;
                    else if (remaining != {COUNT_BITS{1'b0}})
                        remaining <= remaining - 1'b1;
                    hold <= ctl_pulse[d] || (remaining > ONE_COUNT);
                end
            end

            assign ctl_hold[d] = hold;
        end
    endgenerate

    // -------------------------------------------------------------------------
    //  Core reset notice
    // -------------------------------------------------------------------------
    // A CONTROL core reset reaches the core_clk logic at some phase after
    // the edge that raises ctl_hold[0]. core_stopping follows that edge by
    // one cycle, and every unit that counts what the reset discards registers
    // its own copy of it, so its stop rises two cycles after that edge, the
    // latency of the two-flop stages through which it samples the cleared
    // units.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core)
            core_stopping <= 1'b0;
        else
            core_stopping <= ctl_hold[0];
    end

    // -------------------------------------------------------------------------
    //  Domain reset synchronizers
    // -------------------------------------------------------------------------
    wire bridge_hold = ctl_hold[3] | !pll_b_locked | bridge_request;

    wire por_core_sync;
    wire rst_core_sync;
    wire rst_pkt_sync;

    atw_reset_sync u_por_core   (.clk(core_clk),   .rst_in(por_hold),                  .rst_out(por_core_sync));
    atw_reset_sync u_rst_core   (.clk(core_clk),   .rst_in(por_hold | ctl_hold[0]),    .rst_out(rst_core_sync));

    atw_reset_sync u_por_pkt    (.clk(pkt_clk),    .rst_in(por_hold),                  .rst_out(por_pkt));
    atw_reset_sync u_rst_pkt    (.clk(pkt_clk),    .rst_in(por_hold | ctl_hold[1]),    .rst_out(rst_pkt_sync));

    // The tx_clk side spans both edges of the device, so every egress port
    // synchronizes these core_clk requests itself.
    reg tx_request;

    always @(posedge core_clk or posedge lock_wait) begin
        if (lock_wait)
            tx_request <= 1'b1;
        else
            tx_request <= por_hold | ctl_hold[2];
    end

    assign por_tx_request = por_hold;

    // -------------------------------------------------------------------------
    //  Reset distribution
    // -------------------------------------------------------------------------
    // The three widest resets drive the spare primary clock nets through DCCA
    // buffers, because a fabric net across the device misses a core_clk
    // period. nextpnr gives the global network zero delay and no figure for
    // it exists, so the recovery of their release is not shown (Clock and
    // Reset Plan, Reset Release).
    DCCA u_por_core_net (.CLKI(por_core_sync), .CE(1'b1), .CLKO(por_core));
    DCCA u_rst_core_net (.CLKI(rst_core_sync), .CE(1'b1), .CLKO(rst_core));
    DCCA u_rst_pkt_net  (.CLKI(rst_pkt_sync),  .CE(1'b1), .CLKO(rst_pkt));

    // On a fabric net, router1 looped on the tx request's own arcs into the
    // LSR pins of one tile that held two ports' synchronizers, so the request
    // takes the sixteenth global net.
    DCCA u_rst_tx_net   (.CLKI(tx_request),    .CE(1'b1), .CLKO(rst_tx_request));

    atw_reset_sync u_por_bridge (.clk(bridge_clk), .rst_in(por_hold),                  .rst_out(por_bridge));
    atw_reset_sync u_rst_bridge (.clk(bridge_clk), .rst_in(por_hold | bridge_hold),    .rst_out(rst_bridge));

endmodule
