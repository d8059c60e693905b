// =============================================================================
//  atw_rx_clock_monitor.v   RX clock presence check in core_clk
// =============================================================================
module atw_rx_clock_monitor #(
    parameter LOSS_CYCLES    = 64,
    parameter RESTORE_CYCLES = 1024,
    parameter EDGE_GAP       = 8
) (
    input  wire clk,
    input  wire rst,
    input  wire divided,
    output reg  lost,
    output reg  present
);

    reg        last;
    reg [6:0]  silent;
    reg [10:0] steady;

    wire edge_seen = divided ^ last;

    // The clock counts as lost from reset until its first edge.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            last    <= 1'b0;
            silent  <= LOSS_CYCLES;
            steady  <= 11'd0;
            lost    <= 1'b1;
            present <= 1'b0;
        end else begin
            last <= divided;

            if (edge_seen)
                silent <= 7'd0;
            else if (silent != LOSS_CYCLES)
                silent <= silent + 7'd1;

            // loss after LOSS_CYCLES without an edge
            if (edge_seen)
                lost <= 1'b0;
            else if (silent == LOSS_CYCLES - 1)
                lost <= 1'b1;

            // present after RESTORE_CYCLES with edges at most EDGE_GAP apart
            if (present) begin
                if (!edge_seen && silent == LOSS_CYCLES - 1)
                    present <= 1'b0;
                steady <= 11'd0;
            end else begin
                if (silent >= EDGE_GAP)
                    steady <= 11'd0;
                else if (steady == RESTORE_CYCLES - 1)
                    present <= 1'b1;
                else
                    steady <= steady + 11'd1;
            end
        end
    end

endmodule
