// =============================================================================
//  atw_sync_pulse.v   Toggle synchronizer for single events
// =============================================================================
// The source toggle is reset only by src_rst_keep, never by the source domain's
// own reset, so that resetting one domain alone cannot create a phantom event.
// Events must be at least three destination cycles apart.
module atw_sync_pulse (
    input  wire src_clk,
    input  wire src_rst_keep,
    input  wire src_pulse,
    output wire src_toggle,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    reg toggle;

    always @(posedge src_clk or posedge src_rst_keep) begin
        if (src_rst_keep)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;
    end

    assign src_toggle = toggle;

    (* async_reg = "true" *) reg meta;
    (* async_reg = "true" *) reg sync;
    reg last;
    reg [1:0] settle;

    // Pulses are held off for three cycles after dst_rst releases, while the
    // stages load the present toggle level, so a release never fires one.
    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            meta   <= 1'b0;
            sync   <= 1'b0;
            last   <= 1'b0;
            settle <= 2'd0;
        end else begin
            meta <= toggle;
            sync <= meta;
            last <= sync;
            if (settle != 2'd3)
                settle <= settle + 2'd1;
        end
    end

    assign dst_pulse = (sync ^ last) & (settle == 2'd3);

endmodule
